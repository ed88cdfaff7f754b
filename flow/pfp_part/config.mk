# ORFS design configuration of the hardened partition pfp_part.
# Read by the ORFS Makefile through DESIGN_CONFIG. The stage settings live in
# the files included at the end, so that each stage can be hashed on its own.

PART_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_SCRIPTS    := $(abspath $(PART_CONFIG_DIR)/../scripts)
REPO_ROOT       := $(abspath $(PART_CONFIG_DIR)/../..)

# DESIGN
export PLATFORM         = asap7
export DESIGN_NAME      = pfp_part
export DESIGN_NICKNAME  = pfp_part

RTL_DIR               ?= $(REPO_ROOT)/rtl
export VERILOG_FILES   = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE        = $(PART_CONFIG_DIR)/constraints.sdc

# MACROS
# The fakeram and fakeregfile views are typical-only, so the same Liberty
# file serves both corners and the SDC derates them by 10%.
PART_MACROS            = fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT first: the first flavour gives the flops, ties and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# RUN
export NUM_CORES      ?= 8
export OR_SEED         = 42

# Scripts shared by the flow hooks and the reports
export PART_FLOW_SCRIPTS = $(FLOW_SCRIPTS)
export PART_SDC_FILE     = $(SDC_FILE)

# The flow times scan_en and test_mode as free inputs (constraints.sdc)
export PFP_TEST_PINS_FREE ?= 1

include $(PART_CONFIG_DIR)/synth.mk
include $(PART_CONFIG_DIR)/floorplan.mk
include $(PART_CONFIG_DIR)/place.mk
include $(PART_CONFIG_DIR)/cts.mk
include $(PART_CONFIG_DIR)/route.mk
