# Timing and size report of one stage of the partition, at the slow corner,
# with the scan flops, clock gates, OCV derates and uncertainty of the SDC.
# PART_STAGE_DB names the stage database, PART_REPORT the file stem.

# The committed SDC is read, not the stage's canonical copy, which after the
# tree holds reference pins that OpenSTA can't replace.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PART_STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stem $::env(PART_REPORT)
file mkdir [file dirname $stem]

# Before the tree, clocks are ideal and wires are estimated from placement.
# After it, the clocks propagate, and with PART_REPORT_ROUTE a trial global
# route (not saved) gives the overflow and the wire parasitics. A globally
# routed stage is timed on its own routes, and with PART_SPEF the routed
# partition on the extracted parasitics of each corner.
if {![string match 3_* $::env(PART_STAGE_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PART_SDC_FILE)
if {[info exists ::env(PART_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PART_SPEF)_$corner.spef
  }
  set parasitics "extracted, one SPEF a corner"
} elseif {[info exists ::env(PART_REPORT_ROUTE)] && $::env(PART_REPORT_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file ${stem}_congestion.rpt
  estimate_parasitics -global_routing
  set parasitics "trial global route"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]

# SIZE
set cells 0
set area 0.0
set flops 0
set scan_flops 0
set gates 0
set buffers 0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[string match TAPCELL* $name] || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match SDFH* $name]} { incr scan_flops }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[string match ICG* $name]} { incr gates }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# SLACK
proc path_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first "/" [get_full_name $pin]] >= 0} {
      incr depth
    }
  }
  return [expr {max(0, $depth - 1)}]
}

proc register_group {name} {
  # Drop bit indices and the synthesis suffix, so that a bus is one group.
  set name [regsub {/[A-Z]+[0-9]*$} $name {}]
  set name [regsub {\$_[A-Z0-9_]+$} $name {}]
  set name [regsub -all {\\\[[0-9]+\\\]} $name {}]
  return [regsub -all {\[[0-9]+\]} $name {}]
}

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]

# Path ends die with the next timing update: use them before anything else.
# Endpoints within 50 ps of failing, the worst first.
set near_margin 50
set setup_ends [find_timing_paths -path_delay max -corner slow -group_path_count 3000 -endpoint_path_count 1 -slack_max $near_margin]

set summary [open ${stem}_timing.rpt w]
puts $summary "stage            $::env(PART_STAGE_DB)"
puts $summary "corner           slow for setup, both for hold"
puts $summary "parasitics       $parasitics"
puts $summary [format "cells            %d (no taps, fill or macros)" $cells]
puts $summary [format "cell area        %.1f um2" $area]
puts $summary [format "macro area       %.1f um2" $macro_area]
puts $summary [format "core area        %.1f um2" $core_area]
puts $summary [format "utilization      %.1f %% (cells and macros over the core)" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary "flops            $flops, of which scan $scan_flops"
puts $summary "clock gates      $gates"
puts $summary "buffers          $buffers"
puts $summary [format "setup WNS        %.1f ps" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup TNS        %.1f ps" [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold WNS         %.1f ps" [sta::time_sta_ui $hold_wns]]
puts $summary [format "hold TNS         %.1f ps" [sta::time_sta_ui $hold_tns]]
if {[info exists ::clock_tree_built]} {
  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
  }
  puts $summary [format "clock pin slew   %.1f ps at most, over both corners" $clock_slew]
}
set failing 0
foreach path_end $setup_ends {
  if {[get_property $path_end slack] < 0} {
    incr failing
  }
}
puts $summary "failing endpoints $failing"
puts $summary "endpoints within $near_margin ps [llength $setup_ends]"
puts $summary ""
puts $summary "worst setup paths (slow corner)"
puts $summary [format "%-9s %-6s %-60s %s" slack depth startpoint endpoint]
set groups [dict create]
foreach path_end $setup_ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set depth [path_depth $path_end]
  set key [list [register_group $start] [register_group $end]]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count deepest
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $depth)}]]
  } else {
    dict set groups $key [list $slack 1 $depth]
  }
}
foreach path_end [lrange $setup_ends 0 29] {
  puts $summary [format "%-9.1f %-6d %-60s %s" [get_property $path_end slack] \
    [path_depth $path_end] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
puts $summary ""
puts $summary "endpoints within $near_margin ps by register group (start group -> end group)"
puts $summary [format "%-9s %-6s %-6s %-45s %s" worst count depth from to]
set rows {}
dict for {key value} $groups {
  lappend rows [concat $value $key]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst count depth from to
  puts $summary [format "%-9.1f %-6d %-6d %-45s %s" $worst $count $depth $from $to]
}
close $summary

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${stem}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${stem}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt

puts [exec cat ${stem}_timing.rpt]
