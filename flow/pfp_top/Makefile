TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO     := $(abspath $(TOP_FLOW)/../..)
WORK     ?= $(REPO)/build/flow_top
STAMPS    = $(WORK)/stamps
RESULTS   = $(WORK)/results/asap7/pfp_top/base

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES  = 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
       WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# The RTL and the partition's views are set in config.mk, or on this make's
# command line (PART_VIEWS, PART_LEF, PART_LIB_SLOW, PART_LIB_FAST), which
# reaches ORFS as well. Their values are read back for the stamps.
CONFIG_NAMES = TOP_VERILOG_FILES PART_LEF PART_LIB_SLOW PART_LIB_FAST PART_GDS
$(shell mkdir -p $(STAMPS) && $(ORFS) $(addprefix print-,$(CONFIG_NAMES)) 2>/dev/null \
  | sed -n 's/^\([A-Z_]*\): /\1 := /p' > $(STAMPS)/config_values.mk)
include $(STAMPS)/config_values.mk
# NUM_CORES is fixed here, so it is left out of the command line's part:
# given there or not, it must not change a stamp.
# The root Makefile's sign-off and hand-off settings (SIGNOFF_JOBS,
# SIGNOFF_FLAGS, SIGNOFF_EXTRA, FIX_SIGNOFF_FLAGS, HANDOFF_*) reach this make
# through make signoff's command line and change no stage either: with them
# in, a direct call after a make signoff built the top again from synthesis
# (clean-checkout run 2).
# Each command-line variable is taken by name with its whole value. Filtering
# the words of MAKEOVERRIDES split a value with spaces: SIGNOFF_EXTRA's list
# of steps left all but its first word in the stamps, and FIX_SIGNOFF_FLAGS
# matched no pattern, so a make release whose list of steps had changed
# built the top again from synthesis (the second invocation of the release
# run of 1.1).
SETTINGS_IGNORED = NUM_CORES SIGNOFF_% FIX_SIGNOFF_% HANDOFF_%
SETTINGS_NAMES   = $(sort $(foreach v,$(.VARIABLES),$(if $(filter command line,$(origin $(v))),$(v))))
SETTINGS = NUM_CORES=$(NUM_CORES) DONT_USE_CELLS=$(DONT_USE) \
           $(foreach v,$(filter-out $(SETTINGS_IGNORED),$(SETTINGS_NAMES)),$(v)=$(value $(v)))

# STAGE INPUTS
SYNTH_INPUTS     = $(TOP_VERILOG_FILES) $(PART_LIB_SLOW) $(TOP_FLOW)/config.mk $(TOP_FLOW)/synth.mk \
                   $(TOP_FLOW)/constraints/pfp_top.sdc
FLOORPLAN_INPUTS = $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST) \
                   $(REPO)/flow/scripts/scan_swap.tcl \
                   $(addprefix $(TOP_FLOW)/,floorplan.mk geometry.tcl pins.tcl floorplan.tcl macros.tcl pdn.tcl pdn_slivers.tcl)
PLACE_INPUTS     = $(addprefix $(TOP_FLOW)/,place.mk place_keepout.tcl region_members.tcl) \
                   $(REPO)/flow/scripts/connect_supplies.tcl
CTS_INPUTS       = $(addprefix $(TOP_FLOW)/,cts.mk pre_cts.tcl clock_trunk.tcl post_cts.tcl clock_balance.tcl scan_stitch.tcl \
                     clock_procs.tcl placement_reach.tcl)
ROUTE_INPUTS     = $(addprefix $(TOP_FLOW)/,route.mk placement_reach.tcl)
ECO_INPUTS       = $(addprefix $(TOP_FLOW)/,route.mk eco.mk eco.tcl eco_procs.tcl clock_procs.tcl placement_reach.tcl \
                     final_layer_rc.tcl) $(REPO)/flow/scripts/incremental_route.tcl $(REPO)/flow/scripts/route_attempts.sh \
                   $(REPO)/flow/scripts/flavour_swap.tcl
# The last stage's own sessions
ECO_REPORT_INPUTS = $(ECO_INPUTS) $(addprefix $(TOP_FLOW)/,eco_report.tcl eco_mend.tcl eco_report.sh)
FINAL_INPUTS     = $(TOP_FLOW)/route.mk $(TOP_FLOW)/final_layer_rc.tcl $(PART_GDS)

# STAGES
# A stage runs again only when the sha256 of its inputs, of its settings or of
# the stage before it has changed, because the build folder may be restored
# with new dates. Arguments: stage, stage before, inputs, result, ORFS
# targets, and a command that runs the ORFS call (optional).
define stage
.PHONY: $(1)
$(1): $(2)
	@{ $(if $(2),cat $(STAMPS)/$(2).sha256;) sha256sum $(3); echo '$(SETTINGS)'; } | sha256sum > $(STAMPS)/$(1).want
	@if cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1).sha256 && [ -f $(RESULTS)/$(4) ]; then \
	  echo "$(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 && $(6) $(ORFS) $(5) && mv $(STAMPS)/$(1).want $(STAMPS)/$(1).sha256; \
	fi
endef

$(eval $(call stage,synth,,$(SYNTH_INPUTS),1_synth.odb,clean_synth do-yosys-canonicalize do-yosys do-1_synth))
$(eval $(call stage,floorplan,synth,$(FLOORPLAN_INPUTS),2_floorplan.odb,do-floorplan))
$(eval $(call stage,place,floorplan,$(PLACE_INPUTS),3_place.odb,do-place))
$(eval $(call stage,cts,place,$(CTS_INPUTS),4_cts.odb,do-cts))
$(eval $(call stage,grt,cts,$(ROUTE_INPUTS),5_1_grt.odb,do-5_1_grt))
# Detailed routing, then filler cells in every gap of the rows
$(eval $(call stage,route,grt,$(ROUTE_INPUTS),5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
# ECO on the routed top in six sessions (eco.tcl): extraction, clock taps,
# route of the changed clock nets, clock trim and repair, route of the
# changed nets (each route again with the nets of pins that the router found
# without access point, route_attempts.sh), and report, with a route and a
# report more when the report repairs a slew (eco_report.sh). The last writes
# 6_1_fill.odb in place of the stock fill step, which has nothing to fill on
# this platform.
LOGS = $(WORK)/logs/asap7/pfp_top/base
$(eval $(call stage,eco_extract,route,$(ECO_INPUTS),5_4_eco_before.spef,\
  ECO_STEP=extract ECO_INPUT=5_route.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run))
$(eval $(call stage,eco_clock,eco_extract,$(ECO_INPUTS),5_4_eco_clock.odb,\
  ECO_STEP=clock ECO_INPUT=5_route.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_clock run))
$(eval $(call stage,eco_clock_route,eco_clock,$(ECO_INPUTS),5_4_eco_clock_routed.odb,\
  ECO_STEP=clock_route ECO_INPUT=5_4_eco_clock.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_route run,\
  sh $(REPO)/flow/scripts/route_attempts.sh 4 $(LOGS)/5_4_eco_clock_route.log $(RESULTS)/5_4_eco_clock_route.pins))
$(eval $(call stage,eco_repair,eco_clock_route,$(ECO_INPUTS),5_5_eco_placed.odb,\
  ECO_STEP=repair ECO_INPUT=5_4_eco_clock_routed.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_repair run))
$(eval $(call stage,eco_route,eco_repair,$(ECO_INPUTS),5_5_eco_routed.odb,\
  ECO_STEP=route ECO_INPUT=5_5_eco_placed.odb RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_route run,\
  sh $(REPO)/flow/scripts/route_attempts.sh 4 $(LOGS)/5_5_eco_route.log $(RESULTS)/5_5_eco_route.pins))
$(eval $(call stage,eco,eco_route,$(ECO_REPORT_INPUTS),6_1_fill.odb,,\
  rm -f $(RESULTS)/6_1_fill.odb && sh $(TOP_FLOW)/eco_report.sh $(TOP_FLOW) $(LOGS) $(RESULTS)))
# Final report, then the GDS with the partitions' own GDS merged in
$(eval $(call stage,final,eco,$(FINAL_INPUTS),6_final.gds,do-6_final.sdc do-6_report do-gds))

# CHECKS AND VIEWS
.PHONY: check image route_image power_sources $(addsuffix _report,place cts grt final)
check: place
	ODB_FILE=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

image: place
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(RESULTS)/3_place.odb IMAGE=$(WORK)/floorplan.png \
	  $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=image

# Timing per corner, size and clock arrival at the partitions, in reports/
REPORTS = $(WORK)/reports/asap7/pfp_top/base
define report
$(1)_report: $(1)
	TOP_STAGE_DB=$(2) TOP_REPORT=$(REPORTS)/$(basename $(2)) \
	  $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=$(basename $(2))_report
endef
$(eval $(call report,place,3_place.odb))
$(eval $(call report,cts,4_cts.odb))
$(eval $(call report,grt,5_1_grt.odb))
$(eval $(call report,final,6_final.odb))

# The routed top for the README
route_image: final
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(RESULTS)/6_final.odb IMAGE=$(WORK)/route.png IMAGE_RESOLUTION=0.5 \
	  $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/image.tcl RUN_LOG_NAME_STEM=route_image
	cp $(WORK)/route.png $(REPO)/doc/images/pfp_top_route.png

# Bump feed points for the [power] table of the sign-off configuration
power_sources: floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb POWER_SOURCES=$(WORK)/power_sources.toml \
	  $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/power_sources.tcl RUN_LOG_NAME_STEM=power_sources
