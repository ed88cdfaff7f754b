# Setup and hold per corner, size, and the clock arrival at the partitions
# against the top's own flops, on one stage database (TOP_STAGE_DB). The
# committed SDC is read in the functional mode, with both test pins held at 0.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set stem $::env(TOP_REPORT)

if {![string match 3_* $::env(TOP_STAGE_DB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TOP_SDC)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PARASITICS
# One extraction serves both corners: the kit has one set of rules.
if {[string match 6_* $::env(TOP_STAGE_DB)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef ${stem}.spef
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}.spef
  }
  set parasitics "extracted"
} elseif {[string match 5_* $::env(TOP_STAGE_DB)]} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file ${stem}_congestion.rpt
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set report [open ${stem}_timing.rpt w]
puts $report "stage       $::env(TOP_STAGE_DB), $parasitics"

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts $report [format "cells       %d, %.1f um2 (no taps, fill or partitions)" $cells $area]

# SLACK
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
    puts $report [format "%-5s %-5s WNS %8.1f ps  TNS %9.1f ps  failing %d" $corner $check \
      [get_property $worst slack] $tns [llength $paths]]
  }
}

# CLOCK ARRIVAL
# Latest arrival over the corners, which is the slow one. A partition's
# registers are clocked at its pin's arrival plus the insertion delay of its
# Liberty view.
if {[info exists ::clock_tree_built]} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "direction == input && is_clock"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "core_clk    flops, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
  foreach inst [get_cells -filter "ref_name == pfp_part"] {
    set pin [get_pins [get_full_name $inst]/core_clk]
    puts $report [format "%-11s clock arrival %.1f ps, slew %.1f ps" [get_full_name $inst] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  set clock_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
  }
  puts $report [format "clock pins  slew at most %.1f ps" $clock_slew]
}
close $report

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${stem}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > ${stem}_hold_paths.rpt
report_clock_skew > ${stem}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.rpt
puts [exec cat ${stem}_timing.rpt]
