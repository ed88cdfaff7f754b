source $::env(SCRIPTS_DIR)/util.tcl

set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
file mkdir $out

# DESIGN
# The slow libraries only serve to tell logic cells from physical-only ones.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The kit has one set of extraction rules, so each corner's SPEF is the same
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
foreach corner {slow fast typical} {
  write_spef $out/${design}_$corner.spef
}

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $out/$design.lef
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
