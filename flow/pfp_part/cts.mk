# CLOCK TREE
# Port budgets follow the tree, so the SDC is read again once the tree is
# built, and timing is repaired after that (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

