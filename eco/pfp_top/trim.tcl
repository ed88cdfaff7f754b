# CELL FLAVOUR ON THE ROUTED TOP, LATE KIT UPDATE
# Between the route and the final stage of the top's late kit ECO. The
# routed top is extracted with the raised capacitance, and setup and slew
# that the route leaves short are mended by faster flavours of the same
# cells (flow/scripts/flavour_swap.tcl), which moves no wire. A probe of
# this session on top ECO 1 (clean-checkout run 3) read -40.5 ps of setup
# after the route and +6.2 ps after 21 swaps, with hold unchanged at +7.5 ps.
# No swap takes a banned cell: the SLVT twin of an allowed cell has its
# drive and inputs, and the session fails on any banned instance.
# ECO_TRIM_STEP=extract extracts the routed top into 4_trim.spef in a
# session that writes no database, and ECO_TRIM_STEP=swap reads that SPEF,
# makes the swaps and writes 4_trim.odb. Extraction rewrites the routed
# wires in memory: in clean-checkout run 4 the database written after it in
# the same session had lost the router's patches (18,402 minimum-area
# and 1,525 corner-spacing markers in sign-off's routing check, and three
# M2 shapes missing from the GDS in its lvs check).
# ECO_TRIM_INPUT names the routed database and ECO_TRIM_OUTPUT the stem of
# the SPEF and database written: 4_route.odb and 4_trim for the flavour
# stage, and 4_mend_routed.odb and 4_mend for the mend stage, which runs
# the same two sessions after its own route (eco/pfp_top/mend.sh).
if {$::env(ECO_TRIM_STEP) ni {extract swap}} {
  error "eco: unknown ECO_TRIM_STEP $::env(ECO_TRIM_STEP)"
}
set input $::env(RESULTS_DIR)/$::env(ECO_TRIM_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_TRIM_OUTPUT)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(ECO_KIT)/setRC.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
source_env_var_if_exists ECO_LEVEL_TCL
source $::env(ECO_REPO)/flow/scripts/flavour_swap.tcl
eco_read_kit
set_thread_count $::env(NUM_CORES)
set ::block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::eco_dont_use

if {$::env(ECO_TRIM_STEP) eq "extract"} {
  eco_extract $output.spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $output.spef
}
eco_report routed
flavour_after_route $::env(ECO_SETUP_MARGIN)
eco_report trimmed
eco_require_no_banned trimmed
orfs_write_db $output.odb
