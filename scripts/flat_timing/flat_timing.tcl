set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set stem $reports/${mode}_$corner

proc stop {message} {
  puts "flat-timing: FAIL, $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    stop "missing $what '$path'"
  }
  if {$what ne "Liberty"} {
    puts "flat-timing: read $what $path"
  }
}

# LIBERTY
# Cells at the corner of this session, in all three flavours. The SRAM views
# are typical only, and the SDC derates them. The kit's timing groups on
# output pins (message 1212) are harmless and fill the log.
suppress_msg 1212
set library_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
if {![dict exists {slow SS fast FF} $corner]} {
  stop "unknown corner $corner"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    set found [lindex [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_*.lib*]] 0]
    if {$found eq ""} {
      stop "no $corner_tag Liberty of $family $flavour in $library_dir"
    }
    lappend libraries $found
  }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  lappend libraries $library_dir/$macro.lib
}
foreach library $libraries {
  require $library Liberty
  read_liberty $library
}
puts "flat-timing: read [llength $libraries] Liberty files at $corner_tag from $library_dir"

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  require $netlist netlist
  read_verilog $netlist
}
link_design $top
puts "flat-timing: $top linked, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Each copy of the block takes the block's SPEF of this corner under its own path.
set block_cell $::env(FLAT_BLOCK)
set block_spef [string map [list CORNER $corner] $::env(FLAT_BLOCK_SPEF)]
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set copies {}
if {$block_cell ne ""} {
  set copies [get_cells -filter "ref_name == $block_cell" *]
  if {![llength $copies]} {
    stop "no instance of $block_cell in $top"
  }
  puts "flat-timing: [llength $copies] copies of $block_cell: [join [lsort [lmap copy $copies {get_full_name $copy}]]]"
}
if {$::env(FLAT_PARASITICS) eq "none"} {
  puts "flat-timing: no parasitics read, wires are not modelled and every figure is an estimate"
} else {
  foreach copy $copies {
    require $block_spef "SPEF of [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $block_spef
  }
  require $top_spef "SPEF of $top"
  read_spef $top_spef
  report_parasitic_annotation > $stem.annotation.rpt
  set annotation [open $stem.annotation.rpt r]
  foreach line [split [string trim [read $annotation]] "\n"] {
    puts "flat-timing: $line"
  }
  close $annotation
}

# CONSTRAINTS
# With the tree built, the SDC's port budgets count from the propagated clock arrival.
if {$::env(FLAT_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
require $::env(FLAT_SDC) "$mode SDC"
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
puts "flat-timing: clocks [join [lmap clock [all_clocks] {format "%s %.0f" [get_name $clock] [get_property $clock period]}] {, }]"

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $stem.hold.rpt
check_setup -verbose > $stem.check_setup.rpt

puts [format "flat-timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (paths in %s.*.rpt)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $stem]
if {$setup_wns < 0 || $hold_wns < 0} {
  stop "$mode $corner has negative slack"
}
puts "flat-timing: PASS $mode $corner"
exit 0
