set corner $::env(SCAN_ENABLE_CORNER)
set top $::env(SCAN_ENABLE_TOP)
set reports $::env(SCAN_ENABLE_REPORTS)
file mkdir $reports
set stem $reports/${top}_$corner

proc stop {message} {
  puts "scan-enable: FAIL, $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file exists $path]} {
    stop "missing $what '$path'"
  }
  if {$what ne "Liberty"} {
    puts "scan-enable: read $what $path"
  }
}

# Lines that also go to the report
set notes {}
proc note {text} {
  puts "scan-enable: $text"
  lappend ::notes $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# LIBERTY
# As in flat timing: the kit's cells at this corner, the SRAM views, and
# signoff's copies where it keeps one (clock gates without their 'when').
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
set copies_used 0
if {$::env(SCAN_ENABLE_LIBERTY_COPIES) ne ""} {
  if {![file isdirectory $::env(SCAN_ENABLE_LIBERTY_COPIES)]} {
    stop "missing Liberty copies '$::env(SCAN_ENABLE_LIBERTY_COPIES)'"
  }
  set libraries [lmap library $libraries {
    if {[file exists $::env(SCAN_ENABLE_LIBERTY_COPIES)$library]} {
      incr copies_used
      string cat $::env(SCAN_ENABLE_LIBERTY_COPIES) $library
    } else {
      set library
    }
  }]
}
foreach library $libraries {
  require $library Liberty
  read_liberty $library
}
puts "scan-enable: read [llength $libraries] Liberty files at $corner_tag, $copies_used of them signoff's copies"

# NETLISTS
foreach netlist $::env(SCAN_ENABLE_NETLISTS) {
  require $netlist netlist
  read_verilog $netlist
}
link_design $top
puts "scan-enable: $top linked, [llength [get_cells -hierarchical *]] instances"

# PARASITICS
# Each copy of the block takes the block's SPEF under its own path, then the
# top's SPEF stitched with the block's port nets, read last as in flat timing.
set block_cell $::env(SCAN_ENABLE_BLOCK)
set copies {}
if {$block_cell ne ""} {
  set copies [get_cells -filter "ref_name == $block_cell" *]
  if {![llength $copies]} {
    stop "no instance of $block_cell in $top"
  }
  puts "scan-enable: [llength $copies] copies of $block_cell"
}
if {$::env(SCAN_ENABLE_PARASITICS) eq "none"} {
  puts "scan-enable: no parasitics read, wires are not modelled and every figure is an estimate"
} else {
  foreach copy $copies {
    require $::env(SCAN_ENABLE_BLOCK_SPEF) "SPEF of [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $::env(SCAN_ENABLE_BLOCK_SPEF)
  }
  require $::env(SCAN_ENABLE_TOP_SPEF) "SPEF of $top"
  read_spef $::env(SCAN_ENABLE_TOP_SPEF)
  report_parasitic_annotation -report_unannotated > $stem.annotation.rpt

  # Only a driver with no load may go without parasitics.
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
      if {$loads < 0} {
        lappend faults "driver $driver without parasitics is not found"
      } elseif {$loads > 0} {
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
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
      puts "scan-enable: $fault"
    }
    stop "[llength $faults] annotation faults, see $stem.annotation.rpt"
  }
  puts "scan-enable: every loaded net is annotated"
}

# CONSTRAINTS
# The top's port budgets count from its own registers, so the clock is
# stopped at each copy's clock pins while the SDC picks them (flat timing).
if {$::env(SCAN_ENABLE_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
require $::env(SCAN_ENABLE_SDC) "shift SDC"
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

# write_sdc leaves out -reference_pin, so each set_input_delay is recorded
# as the SDC gives it, to be given again to scan_en.
set input_delays {}
proc record_input_delay {command operation} {
  lappend ::input_delays [lrange $command 1 end]
}
set ::env(PFP_MODE) shift
trace add execution set_input_delay enter record_input_delay
read_sdc $::env(SCAN_ENABLE_SDC)
trace remove execution set_input_delay enter record_input_delay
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
}
if {$::env(SCAN_ENABLE_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
set scan_enable [get_ports -quiet scan_en]
if {![llength $scan_enable]} {
  stop "$top has no port scan_en"
}
foreach {port value} {scan_en 1 test_mode 1} {
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne $value} {
    stop "$::env(SCAN_ENABLE_SDC) does not hold $port at $value, so it is not a shift SDC"
  }
}
unset_case_analysis $scan_enable
puts "scan-enable: scan_en released, test_mode held at 1"

# ENABLE LAUNCH
# scan_en keeps an input delay that the SDC gives it. Otherwise it takes the
# delays of a scan input, since the tester launches the enable with the chain
# data (scan_in[0] is on core_clk, which clocks every chain but the top's last).
set model_port $::env(SCAN_ENABLE_LAUNCH_LIKE)
set own {}
set modelled {}
foreach call $input_delays {
  set names [lmap object [lindex $call end] {get_full_name $object}]
  if {"scan_en" in $names} {
    lappend own $call
  }
  if {$model_port in $names} {
    lappend modelled $call
  }
}
if {[llength $own]} {
  set launch $own
  set launch_source "the SDC's own input delay on scan_en"
} elseif {[llength $modelled]} {
  foreach call $modelled {
    set_input_delay {*}[lrange $call 0 end-1] $scan_enable
  }
  set launch $modelled
  set launch_source "the input delay of $model_port"
} else {
  # With no budget on the scan ports, the enable counts from the tester's
  # shift edge at the clock port, which is where the tester launches it.
  set_input_delay 0 -clock $::env(SCAN_ENABLE_LAUNCH_CLOCK) $scan_enable
  set launch [list [list -clock $::env(SCAN_ENABLE_LAUNCH_CLOCK) 0 $scan_enable]]
  set launch_source "the tester's edge, since the SDC gives neither scan_en nor $model_port an input delay"
}
set launch_clocks {}
foreach call $launch {
  set arguments [lrange $call 0 end-1]
  set index [lsearch -exact $arguments -clock]
  if {$index < 0} {
    stop "an input delay of scan_en has no clock"
  }
  set edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
  dict set launch_clocks [lindex $arguments $index+1] $edge 1
  set type [expr {"-min" in $arguments ? "min" : ("-max" in $arguments ? "max" : "min and max")}]
  set value [lindex $arguments end]
  set reference [lsearch -exact $arguments -reference_pin]
  set from [expr {$reference < 0 ? "the clock's $edge edge" : "the clock at [get_full_name [lindex $arguments $reference+1]]"}]
  note "scan_en $type input delay $value after $from, [lindex $arguments $index+1], from $launch_source"
}
if {[dict size $launch_clocks] != 1 || [dict size [lindex [dict values $launch_clocks] 0]] != 1} {
  stop "scan_en is launched by more than one clock edge ([dict keys $launch_clocks])"
}
set launch_clock [lindex [dict keys $launch_clocks] 0]
set launch_edge [lindex [dict keys [dict get $launch_clocks $launch_clock]] 0]

# SETTLE LIMIT
# The period and the setup uncertainty of the launching clock, as the SDC set them.
write_sdc -no_timestamp $stem.constraints.sdc
set uncertainty ""
set written [open $stem.constraints.sdc r]
foreach line [split [read $written] "\n"] {
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value target] &&
      [string trim $target "{}"] eq $launch_clock} {
    set uncertainty $value
  }
}
close $written
if {$uncertainty eq ""} {
  stop "no setup uncertainty of $launch_clock in $stem.constraints.sdc"
}
set clock [sta::find_clock $launch_clock]
set period [get_property [get_clocks $launch_clock] period]
set edge_time [sta::time_sta_ui [$clock time $launch_edge]]
set settle_limit [expr {$period - $uncertainty}]
note [format "%s period %.1f ps, setup uncertainty %.1f ps, settle limit %.1f ps after its %s edge at %.1f ps" \
  $launch_clock $period $uncertainty $settle_limit $launch_edge $edge_time]

# ENABLE PINS
# The SE pin of every scan flop and of every clock gate.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $scan_flops]} {
  stop "no scan flop in $top"
}
set targets {}
foreach pin [get_pins -of_objects [concat $scan_flops $gates] -filter "lib_pin_name == SE"] {
  dict set targets [plain [get_full_name $pin]] $pin
}
if {[dict size $targets] != [llength $scan_flops] + [llength $gates]} {
  stop "[dict size $targets] SE pins on [llength $scan_flops] scan flops and [llength $gates] clock gates"
}

# REACH
set reached {}
set others {}
foreach pin [get_fanout -from $scan_enable -flat -endpoints_only] {
  set name [plain [get_full_name $pin]]
  if {[dict exists $targets $name]} {
    dict set reached $name 1
  } else {
    lappend others $name
  }
}
set missing [lmap name [dict keys $targets] {
  if {[dict exists $reached $name]} continue
  set name
}]
set sources [lmap pin [get_fanin -to [dict values $targets] -flat -startpoints_only] {get_full_name $pin}]
puts "scan-enable: scan_en reaches [dict size $reached] of [dict size $targets] SE pins\
  ([llength $scan_flops] scan flops, [llength $gates] clock gates) and [llength $others] other endpoints"

# ARRIVAL AND SLEW
# The tree's pins, the port itself left out
set tree_pins {}
set tree_nets {}
foreach pin [get_fanout -from $scan_enable -flat] {
  set net [get_nets -of_objects $pin]
  if {$net eq "NULL" || $net eq ""} continue
  lappend tree_pins $pin
  dict set tree_nets [get_full_name $net] 1
}
file delete $stem.slew_checks.rpt
foreach net [dict keys $tree_nets] {
  report_check_types -max_slew -net [get_nets $net] -max_count 1000000 >> $stem.slew_checks.rpt
}
set limits {}
set unparsed {}
set report [open $stem.slew_checks.rpt r]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> name limit slew]} {
    set name [plain $name]
    if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
      dict set limits $name $limit
    }
  } elseif {$line ni {"" "max slew"} && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] && ![regexp {^-+$} $line]} {
    lappend unparsed $line
  }
}
close $report
if {[llength $unparsed]} {
  stop "[llength $unparsed] unparsed lines in $stem.slew_checks.rpt, the first '[lindex $unparsed 0]'"
}
if {![dict size $limits]} {
  stop "no slew limit in $stem.slew_checks.rpt"
}
set tightened [expr {$::env(SCAN_ENABLE_SLEW_LIMIT) ne ""}]
if {$tightened} {
  puts "scan-enable: slew limit tightened to $::env(SCAN_ENABLE_SLEW_LIMIT) ps"
}

proc slew_limit {name} {
  if {![dict exists $::limits $name]} {
    stop "no slew limit for $name in $::stem.slew_checks.rpt"
  }
  set limit [dict get $::limits $name]
  if {$::tightened} {
    set limit [expr {min($limit, $::env(SCAN_ENABLE_SLEW_LIMIT))}]
  }
  return $limit
}

proc level_of {name} {
  foreach copy $::copy_names {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return $::top
}

# Behind an input delay with a reference pin, a pin's arrival property reads
# -INF on the routed tree until every arrival has been searched, so a full
# search runs first.
worst_slack -max

set copy_names [lsort -dictionary [lmap copy $copies {plain [get_full_name $copy]}]]
set rows {}
set unclocked {}
foreach name [dict keys $reached] {
  set pin [dict get $targets $name]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e9 || abs($fall) > 1e9} {
    lappend unclocked $name
    continue
  }
  set arrival [expr {max($rise, $fall) - $edge_time}]
  set slew [get_property $pin slew_max]
  set limit [slew_limit $name]
  lappend rows [list $name [level_of $name] $arrival $slew $limit [expr {$settle_limit - $arrival}]]
}
set rows [lsort -real -decreasing -index 2 $rows]

set tree_over {}
set tree_worst {}
foreach pin $tree_pins {
  set name [plain [get_full_name $pin]]
  if {[dict exists $targets $name]} continue
  set slew [get_property $pin slew_max]
  set limit [slew_limit $name]
  if {$tree_worst eq "" || $limit - $slew < [lindex $tree_worst 2] - [lindex $tree_worst 1]} {
    set tree_worst [list $name $slew $limit]
  }
  if {$slew > $limit} {
    lappend tree_over [list $name $slew $limit]
  }
}

# REPORTS
set pins_report [open $stem.pins.rpt w]
puts $pins_report [format "%-12s %10s %9s %9s %10s  %s" level arrival slew limit settle pin]
foreach row $rows {
  lassign $row name level arrival slew limit settle
  puts $pins_report [format "%-12s %10.1f %9.1f %9.1f %10.1f  %s" $level $arrival $slew $limit $settle $name]
}
close $pins_report
if {![llength $rows]} {
  stop "no arrival of scan_en at any SE pin"
}

# The latest pin's paths, rising and falling, must end at the arrival found
# above. The summary repeats each arrival with a minus sign, which is skipped.
set latest_pin [dict get $targets [lindex $rows 0 0]]
report_checks -from $scan_enable -rise_to $latest_pin -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $stem.path.rpt
report_checks -from $scan_enable -fall_to $latest_pin -path_delay max \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $stem.path.rpt
set path_arrivals {}
set path_report [open $stem.path.rpt r]
foreach line [split [read $path_report] "\n"] {
  if {[regexp {^\s+([\d.]+)\s+data arrival time$} $line -> time]} {
    lappend path_arrivals $time
  }
}
close $path_report
if {[llength $path_arrivals] != 2} {
  stop "[llength $path_arrivals] paths from scan_en to [lindex $rows 0 0] in $stem.path.rpt, not a rising and a falling one"
}
set path_latest [expr {max([lindex $path_arrivals 0], [lindex $path_arrivals 1]) - $edge_time}]
if {abs($path_latest - [lindex $rows 0 2]) > 0.01} {
  stop [format "the latest path in %s arrives at %.2f ps, the pin's arrival is %.2f ps" $stem.path.rpt $path_latest [lindex $rows 0 2]]
}

note "latest pins (arrival after the launching edge, slew, settle slack, in ps)"
foreach row [lrange $rows 0 $::env(SCAN_ENABLE_WORST)-1] {
  lassign $row name level arrival slew limit settle
  note [format "  %8.1f %6.1f %8.1f  %s" $arrival $slew $settle $name]
}
set by_slew [lsort -real -increasing -index 0 [lmap row $rows {list [expr {[lindex $row 4] - [lindex $row 3]}] {*}$row}]]
note "worst slews at the SE pins (slew, limit, in ps)"
foreach row [lrange $by_slew 0 4] {
  lassign $row margin name level arrival slew limit
  note [format "  %6.1f %6.1f  %s" $slew $limit $name]
}
if {[llength $tree_worst]} {
  note [format "[llength $tree_pins] pins in the tree on [dict size $tree_nets] nets, worst slew %.1f ps (limit %.1f) at %s" \
    [lindex $tree_worst 1] [lindex $tree_worst 2] [lindex $tree_worst 0]]
}

# LEVELS
set expected {}
foreach name [dict keys $targets] {
  dict incr expected [level_of $name]
}
set levels_file [open $stem.levels w]
foreach level [list $top {*}$copy_names] {
  set members [lsearch -all -inline -exact -index 1 $rows $level]
  set wanted [expr {[dict exists $expected $level] ? [dict get $expected $level] : 0}]
  if {![llength $members]} {
    set line [format "%-9s %-5s %-10s %8d %8d %10s %8s %10s" $top $corner $level 0 $wanted - - -]
  } else {
    set latest [lindex $members 0]
    set worst_slew [lindex [lsort -real -decreasing -index 3 $members] 0]
    set line [format "%-9s %-5s %-10s %8d %8d %10.1f %8.1f %10.1f %8.1f %8.1f" $top $corner $level \
      [llength $members] $wanted [lindex $latest 2] $settle_limit [lindex $latest 5] [lindex $worst_slew 3] [lindex $worst_slew 4]]
  }
  puts $levels_file $line
  puts "scan-enable: level $line"
}
close $levels_file
set notes_file [open $stem.notes w]
puts $notes_file [join $notes "\n"]
close $notes_file

# VERDICT
set failures {}
if {[llength $missing]} {
  puts "scan-enable: not reached: [join [lrange $missing 0 9] {, }]"
  lappend failures "[llength $missing] SE pins not reached by scan_en"
}
if {[llength $others]} {
  puts "scan-enable: other endpoints: [join [lrange $others 0 9] {, }]"
  lappend failures "scan_en reaches [llength $others] endpoints that are not SE pins"
}
if {$sources ne "scan_en"} {
  puts "scan-enable: the SE pins' startpoints: [join [lrange $sources 0 9] {, }]"
  lappend failures "the SE pins are driven from [llength $sources] startpoints, not from scan_en alone"
}
if {[llength $unclocked]} {
  puts "scan-enable: no arrival at: [join [lrange $unclocked 0 9] {, }]"
  lappend failures "[llength $unclocked] SE pins without an arrival from scan_en"
}
set late [lmap row $rows {
  if {[lindex $row 5] >= 0} continue
  set row
}]
if {[llength $late]} {
  lappend failures "[llength $late] SE pins settle after the limit of [format %.1f $settle_limit] ps"
}
set over [lmap row $rows {
  if {[lindex $row 3] <= [lindex $row 4]} continue
  set row
}]
if {[llength $over]} {
  lappend failures "[llength $over] SE pins over their slew limit"
}
if {[llength $tree_over]} {
  lappend failures "[llength $tree_over] pins of the tree over their slew limit, first [lindex $tree_over 0 0]"
}
puts "scan-enable: per-pin figures in $stem.pins.rpt, the latest path in $stem.path.rpt"
if {[llength $failures]} {
  stop "$top $corner: [join $failures {; }]"
}
puts "scan-enable: PASS $top $corner"
exit 0
