# CLOCK TREE
# BUFx12 throughout: the stock choice of BUFx24 at every level gave 5 delay
# buffers at the root and more insertion delay than the partition needs.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl

# Port budgets follow the tree, so the SDC is read again once the tree is
# built, and timing is repaired after that (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# Hold is repaired 10 ps past the fast corner's limit: 4 to 6 ps are lost
# in flat timing of the top, and the rest covers the estimate before
# extraction.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
