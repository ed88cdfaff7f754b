# SCAN CHAINS
# The top's scan flops are stitched per clock into the chains of SCAN_CHAINS
# (clock port:first:last), in a serpentine over 20 um columns so that each chain
# stays local. SDFH has only QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20 * $dbu}]

# The clock port behind a flop, through any buffer, inverter or clock gate
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "CLK" || $net eq "NULL")} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan: no clock port drives [$inst getName]"
}

# A port net whose driver was only a tie or a port buffer loses that driver
proc free_output_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set key [expr {$column % 2 ? -$y : $y}]
    dict lappend flops [clock_port_of $inst] [list $column $key $inst]
  }
}

foreach chain_spec $::env(SCAN_CHAINS) {
  lassign [split $chain_spec :] clock first last
  set members {}
  if {[dict exists $flops $clock]} {
    set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
    dict unset flops $clock
  }
  set count [expr {$last - $first + 1}]
  set length [expr {int(ceil([llength $members] / double($count)))}]
  if {$length > $::env(SCAN_CHAIN_MAX)} {
    error "scan: $clock needs chains of $length flops, more than $::env(SCAN_CHAIN_MAX)"
  }
  for {set chain $first} {$chain <= $last} {incr chain} {
    set start [expr {($chain - $first) * $length}]
    set stages [lrange $members $start [expr {$start + $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach stage $stages {
      set si [[lindex $stage 2] findITerm SI]
      $si disconnect
      $si connect $net
      set net [[[lindex $stage 2] findITerm QN] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    free_output_port $scan_out
    $scan_out connect $net
    puts "scan: chain $chain on $clock, [llength $stages] flops"
  }
}

if {[dict size $flops]} {
  error "scan: no chain for the flops of [dict keys $flops]"
}
