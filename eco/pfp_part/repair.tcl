source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/2_place.odb
source $::env(ECO_KIT)/setRC.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
eco_read_kit
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The kit's barred cells and the flow's own list, which the platform would
# otherwise replace
set_dont_use $::eco_dont_use

# PARASITICS
eco_read_parasitics $::env(RESULTS_DIR)/2_place.spef
eco_report placed
set before [eco_inst_state]

# REPAIR
# Slew and capacitance with the placement stage's margins, then setup, then
# hold with the clock tree stage's margin.
# A level whose flow has its own ECO settings (the top's eco.mk: a wider
# slew margin and a setup margin for the reroute) repairs with those, as its
# first-closure ECO did. No repeater spacing is asked for: in a trial on top
# run 8 a repeater every 100 um put 103 buffers on 92 routed nets, which then
# went to the route on placement estimates, and scan_in[17] into u_part4
# read +5.4 ps of setup at repair and -51.2 ps at sign-off after the route.
proc eco_setting {name fallback} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $::env($fallback)}]
}
repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN SLEW_MARGIN] -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN SETUP_SLACK_MARGIN] -repair_tns 100 \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set wire_buffer BUFx6f_ASAP7_75t_L
if {![eco_allowed $wire_buffer]} {
  error "eco: $wire_buffer is not allowed"
}
eco_split_slow_wires $wire_buffer
if {$::eco_wire_buffers > 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
eco_report repaired
eco_require_no_banned repaired

# LEGALIZATION
# Only added and resized cells move. The placer runs last, since repair
# stops on cells moved in its own session while their nets keep extracted
# parasitics (EST-0104).
set changed [eco_changed_insts $before]
eco_place_only $changed
global_connect
set moved [eco_changed_insts $before]
puts "eco: [llength $moved] cells added, resized or moved by repair"
eco_write_list $::env(RESULTS_DIR)/3_repair.insts $moved
eco_write_list $::env(RESULTS_DIR)/3_repair.nets [eco_inst_nets $moved]
orfs_write_db $::env(RESULTS_DIR)/3_repair.odb
