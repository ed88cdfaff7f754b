# After the tree: the port budgets count from the mean clock arrival, which
# exists only now, so the SDC is read again before timing is repaired.
# ORFS has unset SDC_FILE by this step, hence PART_SDC_FILE.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
source $::env(PART_FLOW_SCRIPTS)/connect_supplies.tcl
estimate_parasitics -placement
