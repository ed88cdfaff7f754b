# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/pre_global_route.tcl

# The ASAP7 technology LEF has no antenna rules, so repair would find
# nothing. check_antennas still runs after detailed routing.
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL
# The final report's layout pictures need a display.
export QT_QPA_PLATFORM = offscreen
