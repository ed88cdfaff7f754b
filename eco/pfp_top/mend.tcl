# SLEW THAT CELL FLAVOUR LEAVES ON THE ROUTED TOP, LATE KIT UPDATE
# Between the flavour stage and the final stage of the top's late kit ECO,
# in sessions that eco/pfp_top/mend.sh runs. In clean-checkout run 4 the
# flavour stage left two pins over the 320 ps slew limit at the slow corner
# (place5448/A at 337.8 ps and wire7476/A at 322.6 ps): long routed nets
# whose drivers (BUFx16f, BUFx12f) had already taken their SLVT twin. Such
# a net gets a buffer half way along its route, as in the first-closure
# ECO's mend (flow/pfp_top/eco_mend.tcl); the buffer is its driver's
# master, an allowed cell.
# ECO_MEND_STEP=edit reads the flavour stage's database and SPEF. With no
# pin over its limit it writes that database again as 4_mend.odb and the
# stage ends. Otherwise it inserts the buffers, legalizes them with every
# other cell locked, and writes 4_mend_edit.odb and the nets to route again
# (4_mend.nets). ECO_MEND_STEP=route routes those nets again as the ECO's
# route does (every other net on its guides with ECO_KEEP_WIRES=0) and
# writes 4_mend_routed.odb; the flavour sessions (trim.tcl) then extract it
# and trim setup and slew again into 4_mend.odb.
if {$::env(ECO_MEND_STEP) ni {edit route}} {
  error "eco: unknown ECO_MEND_STEP $::env(ECO_MEND_STEP)"
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {$::env(ECO_MEND_STEP) eq "edit" ? "4_trim.odb" : "4_mend_edit.odb"}]
source $::env(ECO_KIT)/setRC.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
source $::env(ECO_REPO)/flow/scripts/flavour_swap.tcl
source $::env(ECO_REPO)/flow/pfp_top/eco_mend.tcl
eco_read_kit
set_thread_count $::env(NUM_CORES)
set ::block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::eco_dont_use

if {$::env(ECO_MEND_STEP) eq "route"} {
  set nets [concat [incremental_route_read $::env(RESULTS_DIR)/4_mend.nets] \
    [incremental_route_pin_nets $::env(RESULTS_DIR)/4_mend_route.pins]]
  source $::env(PLATFORM_DIR)/fastroute.tcl
  incremental_route $nets [list -output_drc $::env(REPORTS_DIR)/eco_5_mend_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1] $::env(ECO_KEEP_WIRES)
  if {![design_is_routed]} {
    error "eco: nets are left unrouted"
  }
  orfs_write_db $::env(RESULTS_DIR)/4_mend_routed.odb
  exit
}

# EDIT
# Routed nets time on the flavour stage's SPEF; an edit stops on a net
# with extracted parasitics (EST-0104) unless the placement estimate is the
# parasitics' source, as in the first-closure ECO's report session.
file delete $::env(RESULTS_DIR)/4_mend.nets
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/4_trim.spef
}
est::set_parasitics_src placement
eco_report flavoured
set over [eco_slew_violators]
if {[llength $over] == 0} {
  puts "eco: no pin over its slew limit, nothing to mend"
  orfs_write_db $::env(RESULTS_DIR)/4_mend.odb
  exit
}
set before [incremental_route_state]
eco_mend_slew $over
lassign [incremental_route_changes $before] insts nets
eco_place_only $insts
lassign [incremental_route_changes $before] insts nets
puts "eco: mend, [llength $insts] instances changed, [llength $nets] nets to route again: $insts"
if {[llength $insts] == 0} {
  # Sign-off's electrical check then fails on these pins
  puts "eco: no mend was possible; the slew at $over stays"
  orfs_write_db $::env(RESULTS_DIR)/4_mend.odb
  exit
}
foreach name $insts {
  if {![eco_allowed [[[$::block findInst $name] getMaster] getName]]} {
    error "eco: mend cell $name is not an allowed cell"
  }
}
eco_report mend
eco_require_no_banned mend
incremental_route_write $::env(RESULTS_DIR)/4_mend.nets $nets
orfs_write_db $::env(RESULTS_DIR)/4_mend_edit.odb
