# Hand-off views of the routed partition that don't depend on the corner:
# parasitics, abstract, netlist and constraints. PART_VIEWS names the
# folder. The Liberty views are written by write_timing_model.tcl, one
# session a corner.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(PART_VIEWS)
set design $::env(DESIGN_NAME)
file mkdir $views

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast typical} {
  write_spef $views/${design}_$corner.spef
}

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

# CONSTRAINTS
# The functional mode as the partition was closed, with the port budgets
# counted from this layout's mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
write_sdc -no_timestamp $views/$design.sdc
