# FLOORPLAN
export TOP_CHANNEL_MAX = 12
export TOP_STRIP       = 10
export TOP_HALO        = 2
# The frozen outline. Five column pitches of 100.656 um (the partition's
# 91.80 um and a plain channel of 8.856 um, on the 0.432 um grid common to
# the site and the M3 and M5 pitches), and half as high. The core is inset
# by 20 sites and 4 rows.
export DIE_AREA  = 0 0 503.28 251.64
export CORE_AREA = 1.08 1.08 502.2 250.56

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = $(TOP_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_HALO)
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/pdn_slivers.tcl
