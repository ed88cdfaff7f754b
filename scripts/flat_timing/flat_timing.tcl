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

# signoff times with its own copies of some of the kit's files (the clock
# gates' arcs without their 'when', so that a held test enable still passes
# the clock). They are used here too, or in shift mode the gated registers
# would drop out of the mean clock arrival that places the port budgets.
set copies_used 0
if {$::env(FLAT_LIBERTY_COPIES) ne ""} {
  if {![file isdirectory $::env(FLAT_LIBERTY_COPIES)]} {
    stop "missing Liberty copies '$::env(FLAT_LIBERTY_COPIES)'"
  }
  set libraries [lmap library $libraries {
    if {[file exists $::env(FLAT_LIBERTY_COPIES)$library]} {
      incr copies_used
      string cat $::env(FLAT_LIBERTY_COPIES) $library
    } else {
      set library
    }
  }]
}
foreach library $libraries {
  require $library Liberty
  read_liberty $library
}
puts "flat-timing: read [llength $libraries] Liberty files at $corner_tag from $library_dir, $copies_used of them signoff's copies"

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  require $netlist netlist
  read_verilog $netlist
}
link_design $top
puts "flat-timing: $top linked, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Each copy of the block takes the block's SPEF under its own path, and then
# the top's SPEF with the block's port nets stitched in (stitch_spef.py).
# sta holds one parasitic network per net and a later read replaces it, so
# the top is read last. Read first, its crossing nets would lose the block's side.
set block_cell $::env(FLAT_BLOCK)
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
    require $::env(FLAT_BLOCK_SPEF) "SPEF of [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
  }
  require $::env(FLAT_TOP_SPEF) "SPEF of $top"
  read_spef $::env(FLAT_TOP_SPEF)
  report_parasitic_annotation -report_unannotated > $stem.annotation.rpt

  # ANNOTATION
  # Only a driver that drives nothing may go without parasitics (dummy clock
  # loads, unused outputs and ports). A partly annotated driver is always a fault.
  proc loads_of {driver} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
      set pin [sta::find_pin $driver]
    }
    if {$pin eq "NULL" || $pin eq ""} {
      return -1
    }
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    return $loads
  }

  set section ""
  set counts {}
  set unloaded 0
  set faults {}
  set annotation [open $stem.annotation.rpt r]
  foreach line [split [read $annotation] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section none
      dict set counts none $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section part
      dict set counts part $count
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "none"} {
      set loads [loads_of $driver]
      if {$loads == 0} {
        incr unloaded
      } elseif {$loads < 0} {
        lappend faults "driver $driver without parasitics is not found"
      } else {
        lappend faults "driver $driver has $loads loads and no parasitics"
      }
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $section eq "part"} {
      lappend faults "driver $driver is partly annotated"
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "part"} {
      lappend faults "load $load of $driver carries no wire"
    } elseif {[string trim $line] ne ""} {
      lappend faults "unparsed line '$line' in the annotation report"
    }
  }
  close $annotation
  if {![dict exists $counts none] || ![dict exists $counts part]} {
    stop "no annotation summary in $stem.annotation.rpt"
  }
  puts "flat-timing: [dict get $counts none] drivers without parasitics, $unloaded of them unloaded;\
    [dict get $counts part] drivers partly annotated"
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "flat-timing: $fault"
    }
    stop "[llength $faults] annotation faults, see $stem.annotation.rpt"
  }
  puts "flat-timing: every loaded net is annotated"
}

# CONSTRAINTS
# With the tree built, the SDC's port budgets count from the propagated clock arrival.
if {$::env(FLAT_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
require $::env(FLAT_SDC) "$mode SDC"

# REFERENCE REGISTERS
# The top's port budgets count from the mean arrival at the top's own
# registers, as at the top's sign-off, where the blocks are cells. Flat, the
# blocks' flops and memories would join that mean, so the clock is stopped at
# each copy's clock pins while the SDC picks its reference registers.
set clock_entries {}
foreach copy $copies {
  foreach clock_pin {core_clk apb_pclk} {
    set inner [get_nets -quiet [get_full_name $copy]/$clock_pin]
    if {![llength $inner]} continue
    set pins [$inner connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ![$pin is_hierarchical] && [string first [get_full_name $copy]/ [get_full_name $pin]] == 0} {
        lappend clock_entries $pin
      }
    }
    $pins finish
  }
}
if {[llength $copies] && ![llength $clock_entries]} {
  stop "no clock pin found inside the copies of $block_cell"
}
if {[llength $clock_entries]} {
  set_disable_timing $clock_entries
}
read_sdc $::env(FLAT_SDC)
if {[llength $clock_entries]} {
  unset_disable_timing $clock_entries
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $chosen ,] clock reference
  foreach copy $copies {
    if {[string first [get_full_name $copy]/ $reference] == 0} {
      stop "the reference register $reference of $clock is inside [get_full_name $copy]"
    }
  }
  puts "flat-timing: port budgets of $clock count from $reference"
}
if {$::env(FLAT_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}
puts "flat-timing: clocks [join [lmap clock [all_clocks] {format "%s %.0f" [get_name $clock] [get_property $clock period]}] {, }]"

# CLOCK GATES IN SHIFT
# With a constant on its test pin, sta disables the clock gate's CLK to GCLK
# arc, and every register behind the gate loses its clock. The constant is
# moved from scan_en to the scan flops' SE pins, so the gates stay transparent
# to the clock and their test pins are not timed, since scan_en is held.
set gate_test_pins {}
if {$mode eq "shift"} {
  set scan_enable [get_ports scan_en]
  if {[sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]] ne "1"} {
    stop "the shift SDC does not hold scan_en at 1"
  }
  unset_case_analysis $scan_enable
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    lappend gate_test_pins [string map {\\ {}} [get_full_name $gate]/SE]
  }
  puts "flat-timing: scan_en held at the SE pins of [llength $scan_flops] scan flops, not at [llength $gates] clock gates"
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $stem.hold.rpt

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $stem.unconstrained.rpt
set unconstrained {}
set gate_pins_seen 0
set report [open $stem.unconstrained.rpt r]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*$} $line] || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  set endpoint [string map {\\ {}} [string trim $line]]
  if {$endpoint in $gate_test_pins} {
    incr gate_pins_seen
  } else {
    lappend unconstrained $endpoint
  }
}
close $report
puts "flat-timing: [llength $unconstrained] unconstrained endpoints, $gate_pins_seen clock-gate test pins left untimed"
if {[llength $unconstrained]} {
  puts "flat-timing: first unconstrained: [join [lrange $unconstrained 0 9] {, }]"
}

puts [format "flat-timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps (paths in %s.*.rpt)" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $stem]
if {[llength $unconstrained]} {
  stop "$mode $corner has [llength $unconstrained] unconstrained endpoints"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  stop "$mode $corner has negative slack"
}
puts "flat-timing: PASS $mode $corner"
exit 0
