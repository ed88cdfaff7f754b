source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The top's late kit ECO ends on its flavour session (ECO_FINAL_INPUT)
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_FINAL_INPUT)] ? $::env(ECO_FINAL_INPUT) : "4_route.odb"}]
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
eco_read_kit

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_require_no_banned final

# RESULTS
# As the flow's final report writes them, so that the GDS merge reads the
# DEF beside the database
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
