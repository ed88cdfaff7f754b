# WHAT THE RAISED CAPACITANCE COSTS
# Times a first-closure database, unchanged, on the flow's constraints with
# one set of extraction rules: ECO_COST_RULES=stock takes the platform's,
# raised the late kit's (build/kit_update). make eco-rc-cost runs it once
# with each, in sessions of their own, at both levels, and compares the
# slack. The session writes no database.
if {$::env(ECO_COST_RULES) ni {stock raised}} {
  error "rc_cost: unknown ECO_COST_RULES $::env(ECO_COST_RULES)"
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_COST_DB)
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(ECO_COST_SDC)
set_propagated_clock [all_clocks]
set rules [expr {$::env(ECO_COST_RULES) eq "stock" ? "$::env(PLATFORM_DIR)/rcx_patterns.rules" : "$::env(ECO_KIT)/rcx_patterns.rules"}]
set spef $::env(ECO_COST_OUT)/$::env(ECO_COST_RULES).spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  set slacks {}
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      error "rc_cost: no $delay path at the $corner corner"
    }
    lappend slacks [format %.1f $worst]
  }
  puts "rc_cost: $::env(ECO_COST_RULES) rules, $corner setup [lindex $slacks 0] ps, hold [lindex $slacks 1] ps"
}
