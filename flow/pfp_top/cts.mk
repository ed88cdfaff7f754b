# CLOCK TREE
# The tree reads the partitions' insertion delay from the clock tree path
# arcs of their Liberty views, so the top's flops are balanced against the
# partitions' own registers. BUFx12 throughout, as in the partition.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
# Trunks cross up to 400 um of die to reach the partitions. Unrepeated, the
# tree builder's segments took the partitions' pins to 410 ps, and the
# register tree was delayed by as much to balance them.
export CTS_BUF_DISTANCE       = 60
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
# Hold is repaired 10 ps past the limit, as in the partition, to cover the
# placement estimate before extraction. The SDC's 8 ps of uncertainty
# comes on top.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
# Layers for the global routes that clock_balance.tcl measures the taps on
export TOP_SIGNAL_LAYERS      = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS       = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
