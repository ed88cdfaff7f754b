# Runs the top's ORFS flow stage by stage. A stage runs again only when the
# sha256 of its inputs, its settings or the stage before it has changed, so a
# restored build folder with new dates is not rebuilt.

TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO     := $(abspath $(TOP_FLOW)/../..)
WORK     ?= $(REPO)/build/flow_top
STAMPS    = $(WORK)/stamps
RESULTS   = $(WORK)/results/asap7/pfp_top/base

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES  = 8
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# PARTITION VIEWS
PART_VIEWS    ?= $(REPO)/build/flow_part/results/asap7/pfp_part/base
PART_LEF      ?= $(PART_VIEWS)/pfp_part.lef
PART_LIB_SLOW ?= $(PART_VIEWS)/pfp_part_slow.lib
PART_LIB_FAST ?= $(PART_VIEWS)/pfp_part_fast.lib
PART_GDS      ?= $(PART_VIEWS)/6_final.gds
TOP_VERILOG_FILES ?= $(wildcard $(REPO)/rtl/*.sv)

SETTINGS = NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE)" \
           PART_LEF=$(PART_LEF) \
           PART_LIB_SLOW=$(PART_LIB_SLOW) \
           PART_LIB_FAST=$(PART_LIB_FAST) \
           PART_GDS=$(PART_GDS) \
           TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)"

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(WORK) $(SETTINGS)

# STAGE INPUTS
SYNTH_INPUTS     = $(TOP_VERILOG_FILES) $(PART_LIB_SLOW) $(TOP_FLOW)/config.mk \
                   $(TOP_FLOW)/constraints/pfp_top.sdc
FLOORPLAN_INPUTS = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST) $(TOP_FLOW)/die_size.py \
                   $(addprefix $(TOP_FLOW)/,geometry.tcl scan_swap.tcl pins.tcl floorplan.tcl macros.tcl pdn.tcl)
PLACE_INPUTS     = $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/region_members.tcl
CTS_INPUTS       = $(TOP_FLOW)/post_cts.tcl

# stage name, stage before, inputs, result, ORFS targets
define stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2).sha256;) sha256sum $(3); echo '$(SETTINGS)'; } | sha256sum > $(STAMPS)/$(1).want
	@if cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1).sha256 && [ -f $(RESULTS)/$(4) ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 && $(ORFS) $(5) && mv $(STAMPS)/$(1).want $(STAMPS)/$(1).sha256; \
	fi
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,do-place))
$(eval $(call stage,cts,place,$(CTS_INPUTS),4_cts.odb,do-cts))

# CHECKS AND PICTURES
.PHONY: check image power_sources
check: place
	$(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/check_floorplan.tcl ODB_FILE=$(RESULTS)/3_place.odb

image: place
	$(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/image.tcl ODB_FILE=$(RESULTS)/3_place.odb IMAGE=$(WORK)/floorplan.png

power_sources: floorplan
	python3 $(TOP_FLOW)/power_sources.py $(RESULTS)/2_floorplan.def > $(WORK)/power_sources.toml
