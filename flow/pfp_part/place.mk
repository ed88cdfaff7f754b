# PLACEMENT
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PRE_IO_PLACEMENT_TCL  = $(PART_CONFIG_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair margins, read by repair_design here and after global route. The
# last run repaired its slew just under the 320 ps limit on estimates, and
# extraction took 26 pins on a 126-load net over it.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
