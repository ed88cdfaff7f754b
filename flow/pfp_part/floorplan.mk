# FLOORPLAN
# Outline, fixed at RTL freeze. The routed partition is to sit at 54%.
# Trial synthesis of pfp_part gave 4,811 um2, of which the four macros are
# 1,885 and the standard cells 2,926 (23,385 cells, 2,808 flops). Allowing
# 12% for scan and 15% for the tree, repair and hold buffers, the cells grow
# to 2,926 x 1.12 x 1.15 = 3,769 um2, and with the macros (which don't grow)
# the core needs (3,769 + 1,885) / 0.54 = 10,470 um2. It is 93.420 x 112.05
# um (1,730 sites by 415 rows, 10,468 um2, aspect 1.20), tall enough for the
# two 42 um row buffers stacked on the west edge. The core stands two rows
# (0.54 um) inside the die on every side, since a rail on the die edge
# loses its vias (PDN-0195), so the die is 94.50 x 113.13 um.
export DIE_AREA         = 0 0 94.50 113.13
export CORE_AREA        = 0.54 0.54 93.96 112.59

# Signals on M2 to M6, the locked top layer of the partition
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(PART_CONFIG_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(PART_CONFIG_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
