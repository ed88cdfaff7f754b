set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/clock_balance.tcl

# Scan is stitched by clock leaf once the leaves exist
source $::env(TOP_FLOW)/scan_stitch.tcl

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the SDC is read again before timing
# is repaired. ORFS has unset SDC_FILE by now, hence TOP_SDC. Reading it
# defines the clocks anew, and they are ideal until propagated again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars SDF cells to keep them out of synthesis. The scan flops
# placed by scan_swap.tcl may be sized here like any other flop.
unset_dont_use [get_lib_cells */SDFH*]
# The platform's *xp* pattern also bars the hold cells. One HB4xp67 gives
# about three BUFx2s' delay at the fast corner (41 against 14 ps), so hold
# repair may use the four of them.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# The new scan links include the wires from the scan ports to the chains'
# ends, up to 470 ps long unbuffered, so they are buffered before timing
# is repaired
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
