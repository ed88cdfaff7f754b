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
PART_GDS      ?= $(PART_VIEWS)/pfp_part.gds

export ADDITIONAL_LEFS = $(PART_LEF)
export ADDITIONAL_LIBS = $(PART_LIB_SLOW)
export ADDITIONAL_GDS  = $(PART_GDS)

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_LIB_FAST)

# Stage settings, one file a stage so that each stage is hashed on its own
include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
include $(TOP_FLOW)/eco.mk
