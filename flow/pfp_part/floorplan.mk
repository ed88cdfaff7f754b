# FLOORPLAN
# Outline, fixed at RTL freeze. The routed partition is to sit at 54%.
# The first outline came from trial synthesis (2,926 um2 of cells grown by
# 1.12 for scan and 1.15 for the tree and repair, 1,885 um2 of macros, 10,468
# um2 of core) and routed at 50.7% in partition run 6, with 5,307 um2 of
# cells and macros. That area over 0.5375 gives 9,873 um2. The core is 90.72
# x 108.81 um (1,680 sites by 403 rows, 9,871 um2, aspect 1.20), still tall
# enough for the two 42 um row buffers stacked on the west edge. The core
# stands two rows (0.54 um) inside the die on every side, since a rail on the
# die edge loses its vias (PDN-0195), so the die is 91.80 x 109.89 um.
export DIE_AREA         = 0 0 91.80 109.89
export CORE_AREA        = 0.54 0.54 91.26 109.35

# Signals on M2 to M6, the locked top layer of the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(PART_CONFIG_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PART_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PART_CONFIG_DIR)/pdn_vias.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
