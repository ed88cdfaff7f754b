source [file dirname [info script]]/scan_chains.tcl
read_db $::env(ECO_FIX_CHAINS_DB)
set block [ord::get_db_block]

set chains [fix_scan_chains]
if {[dict size $chains] == 0} {
  error "chains: no chain of the top's own in $::env(ECO_FIX_CHAINS_DB)"
}
set file [open $::env(ECO_FIX_CHAINS) w]
puts $file "# chain scan_in scan_out length; then the flops from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock members
  # A chain ends on a scan flop, never on a synchronizer's first stage
  foreach name $members {
    set master [[[$block findInst $name] getMaster] getName]
    if {![string match SDFH* $master]} {
      error "chains: $name ($master) on chain $chain is not a scan flop"
    }
  }
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach name $members {
    puts $file $name
  }
  puts "scan: chain $chain on $clock, [llength $members] flops, from [lindex $members 0] to [lindex $members end]"
}
close $file
