set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/clock_balance.tcl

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
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
