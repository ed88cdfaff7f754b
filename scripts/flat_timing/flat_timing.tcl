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
  report_parasitic_annotation -report_unannotated > $stem.annotation.rpt

  # A driver without parasitics must drive nothing (dummy clock loads, unused
  # ports). A partly annotated driver must sit on a net that crosses into or
  # out of a block copy: sta keeps each level's SPEF on its own side of the
  # block's pin, so the block's side of such a net carries no wire.
  set prefixes [lmap copy $copies {string cat [get_full_name $copy] /}]
  set section ""
  set crossing 0
  set wrong {}
  set annotation [open $stem.annotation.rpt r]
  foreach line [split [read $annotation] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section none
      puts "flat-timing: $count drivers without parasitics"
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section part
      puts "flat-timing: $count drivers partly annotated"
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      set driver [string trim $driver]
      if {$section eq "none"} {
        set loads -1
        catch {
          if {[string first / $driver] < 0} {
            set net [get_nets $driver]
          } else {
            set net [get_nets -of_objects [get_pins $driver]]
          }
          set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
          if {[llength $net] == 0 && [llength [get_pins $driver]] != 1} {
            set loads -1
          }
        }
        if {$loads != 0} {
          lappend wrong "$driver has no parasitics ([expr {$loads < 0 ? "not found" : "$loads loads"}])"
        }
      } elseif {$section eq "part"} {
        set driver_side ""
        foreach prefix $prefixes {
          if {[string first $prefix [string map {\\ {}} $driver]] == 0} { set driver_side $prefix }
        }
      } else {
        lappend wrong "unparsed line '$line'"
      }
    } elseif {[regexp {^  (\S.*)$} $line -> load] && $section eq "part"} {
      set load_side ""
      foreach prefix $prefixes {
        if {[string first $prefix [string map {\\ {}} [string trim $load]]] == 0} { set load_side $prefix }
      }
      if {$load_side eq $driver_side} {
        lappend wrong "load [string trim $load] of $driver is on the driver's own side"
      } else {
        incr crossing
      }
    } elseif {[string trim $line] ne ""} {
      lappend wrong "unparsed line '$line'"
    }
  }
  close $annotation
  if {$section eq ""} {
    stop "no annotation summary in $stem.annotation.rpt"
  }
  puts "flat-timing: $crossing block-side loads of crossing nets carry no wire"
  if {[llength $wrong]} {
    foreach item [lrange $wrong 0 19] {
      puts "flat-timing: $item"
    }
    stop "[llength $wrong] annotation faults, see $stem.annotation.rpt"
  }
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
