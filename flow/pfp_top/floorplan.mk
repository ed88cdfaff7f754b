# FLOORPLAN
export TOP_CHANNEL_MAX = 12
export TOP_STRIP       = 10
export TOP_HALO        = 2
export DIE_AREA  := $(shell python3 $(TOP_FLOW)/die_size.py die $(PART_LEF) $(TOP_CHANNEL_MAX) $(TOP_STRIP))
export CORE_AREA := $(shell python3 $(TOP_FLOW)/die_size.py core $(PART_LEF) $(TOP_CHANNEL_MAX) $(TOP_STRIP))

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = $(TOP_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_HALO)
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
