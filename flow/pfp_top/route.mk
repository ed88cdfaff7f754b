# ROUTING
# Signals and the tree stay on M2 to M7 (MIN and MAX_ROUTING_LAYER in floorplan.mk).
# The kit has no antenna rules, so repair would find nothing.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_GLOBAL_ROUTE_TCL         = $(TOP_FLOW)/placement_reach.tcl
export OR_SEED = 7

# FINAL REPORT AND GDS
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
export QT_QPA_PLATFORM      = offscreen
# The partitions' GDS holds the fakeregfile SRAMs as empty cells, which the
# merge refuses otherwise.
export GDS_ALLOW_EMPTY      = fake.*
