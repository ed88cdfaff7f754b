# PLACEMENT
export PLACE_DENSITY        = 0.55
# Repair works to 80% of the slew and capacitance limits. Without margins the
# bank nets that run to the north row were repaired on estimates and came out
# at up to 444 ps of slew on routed wires (limit 320).
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_keepout.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/region_members.tcl
export POST_RESIZE_TCL        = $(REPO)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(REPO)/flow/scripts/connect_supplies.tcl
# Repeaters that repair places over a partition may be 47 um from the nearest
# row (half its width), beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {60 70}
export TOP_DETAIL_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)
export SCAN_CHAINS           = core_clk:32:34 apb_pclk:35:35
export SCAN_CHAIN_MAX        = 3000
