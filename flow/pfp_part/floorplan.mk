# FLOORPLAN
# Outline, fixed at RTL freeze. The core is a whole number of sites
# (0.054 um) wide and of rows (0.27 um) tall. It stands two rows inside the
# die on every side: a rail on the die edge loses its vias (PDN-0195). The
# sizing is derived in doc/partition_floorplan.rst.
export DIE_AREA         = 0 0 94.122 117.18
export CORE_AREA        = 0.54 0.54 93.582 116.64

# Signals on M2 to M6, the locked top layer of the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(PART_CONFIG_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PART_CONFIG_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
