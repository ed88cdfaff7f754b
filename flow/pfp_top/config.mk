# DESIGN
export DESIGN_NAME     = pfp_top
export DESIGN_NICKNAME = pfp_top
export PLATFORM        = asap7

export TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO     := $(abspath $(TOP_FLOW)/../..)

# The partition's files are read too, but its Liberty view turns pfp_part into a black box.
TOP_VERILOG_FILES ?= $(wildcard $(REPO)/rtl/*.sv)
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE      = $(TOP_FLOW)/constraints/pfp_top.sdc
export TOP_SDC       = $(SDC_FILE)
export SDC_TEST_PINS = free

# PARTITION VIEWS
PART_VIEWS    ?= $(REPO)/build/flow_part/results/asap7/pfp_part/base
PART_LEF      ?= $(PART_VIEWS)/pfp_part.lef
PART_LIB_SLOW ?= $(PART_VIEWS)/pfp_part_slow.lib
PART_LIB_FAST ?= $(PART_VIEWS)/pfp_part_fast.lib
PART_GDS      ?= $(PART_VIEWS)/6_final.gds

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)
export ADDITIONAL_GDS  = $(PART_GDS)

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# SYNTHESIS
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES        = pfp_part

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
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/scan_swap.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = $(TOP_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_HALO)
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY        = 0.55
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/region_members.tcl
# Repeaters that repair places over a partition may be 47 um from the nearest
# row (half its width), beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1000 250}
export SCAN_CHAINS           = core_clk:32:34 apb_pclk:35:35
export SCAN_CHAIN_MAX        = 3000

# CLOCK TREE
# The tree reads the partitions' insertion delay from their Liberty views,
# so the top's flops are balanced against the partitions' own registers.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export OR_SEED = 7
