# DESIGN
export DESIGN_NAME     = pfp_top
export DESIGN_NICKNAME = pfp_top
export PLATFORM        = asap7

export TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export REPO := $(abspath $(TOP_FLOW)/../..)

# pfp_part comes in through its Liberty view as a black box
TOP_UNITS = pfp_sync pfp_reset_sync pfp_reset_pipe pfp_clock_gate pfp_input_bank pfp_frame_ctrl \
            pfp_merge_fifo pfp_merge pfp_skid_buffer pfp_apb_regs pfp_settings_xfer \
            pfp_status_xfer pfp_status pfp_top
TOP_VERILOG_FILES ?= $(foreach unit,$(TOP_UNITS),$(REPO)/rtl/$(unit).sv)
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE      = $(TOP_FLOW)/constraints/pfp_top.sdc
export TOP_SDC       = $(SDC_FILE)
export SDC_TEST_PINS = free

# PARTITION VIEWS
# Written by the partition flow, each Liberty view in a session of its own
PART_VIEWS    ?= $(REPO)/build/views
PART_LEF      ?= $(PART_VIEWS)/pfp_part.lef
PART_LIB_SLOW ?= $(PART_VIEWS)/pfp_part_slow.lib
PART_LIB_FAST ?= $(PART_VIEWS)/pfp_part_fast.lib
PART_GDS      ?= $(REPO)/build/flow_part/results/asap7/pfp_part/base/6_final.gds

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)
export ADDITIONAL_GDS  = $(PART_GDS)

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# SYNTHESIS
export SYNTH_HDL_FRONTEND      = slang
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_BLACKBOXES        = pfp_part
export ABC_CLOCK_PERIOD_IN_PS  = 952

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

# PLACEMENT
export PLACE_DENSITY        = 0.55
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/place_keepout.tcl
export PRE_DETAIL_PLACE_TCL   = $(TOP_FLOW)/region_members.tcl
export POST_RESIZE_TCL        = $(REPO)/flow/scripts/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL  = $(REPO)/flow/scripts/connect_supplies.tcl
# Repeaters that repair places over a partition may be 47 um from the nearest
# row (half its width), beyond the legalizer's default reach.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {60 70}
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

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layer_rc.tcl
