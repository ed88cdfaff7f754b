# Liberty view of the routed partition at one corner (PART_VIEW_CORNER).
# Only that corner's libraries are loaded: with several, every view gets
# the slow clock-to-output, which hides hold misses at the top. The SDC is
# read without its driving cell (PFP_VIEW_SDC), because write_timing_model
# would count the clock port's driver into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(PART_VIEW_CORNER)
set design $::env(DESIGN_NAME)

# LIBRARIES
switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "write_timing_model: unknown corner $corner" }
}
foreach library $libraries {
  read_liberty $library
}

# DESIGN
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(PART_VIEWS)/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]

# The model holds the clock tree's latency from the clock pin, and no
# source latency.
set_clock_latency -source 0 [all_clocks]

# INPUT SLEW
# The model's arcs are single values at one input slew. The slow view is
# written at the slew that the top may bring to a data input (the
# max_transition that view_pin_limits.py gives each input pin), so its
# setup arcs hold for any edge the top delivers. The fast and typical views
# are written at a sharp edge, which makes their hold arcs the longest.
if {$corner eq "slow"} {
  set_input_transition $::env(PART_INPUT_SLEW) [all_inputs -no_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(PART_VIEWS)/${design}_$corner.lib
