# Implementation of the hardened partition pfp_part with OpenROAD-flow-scripts.
#
#   make -C flow part-place       synthesis through detailed placement
#   make -C flow part-route       clock tree, global and detailed routing
#   make -C flow part-final       fill, final report and GDS
#   make -C flow part-views       hand-off views in build/views
#   make -C flow part-check       the CI checks on the globally placed partition
#
# Variables: RTL_DIR (default rtl/), PART_WORK (default build/flow_part),
# NUM_CORES (8). A stage runs again only when the content of its inputs
# changes (scripts/stage.py keeps a SHA-256 stamp for each stage).

REPO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(REPO_ROOT)/flow
PART_CONFIG := $(FLOW_DIR)/pfp_part
ORFS_FLOW   ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)

RTL_DIR     ?= $(REPO_ROOT)/rtl
PART_WORK   ?= $(REPO_ROOT)/build/flow_part
NUM_CORES   ?= 8

RESULTS     := $(PART_WORK)/results/asap7/pfp_part/base
STAMPS      := $(PART_WORK)/stamps
REPORTS     := $(PART_WORK)/reports
VIEWS       ?= $(REPO_ROOT)/build/views
IMAGES      := $(REPO_ROOT)/doc/images

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; SDF and ICG cells come from our own scan
# script and the RTL's clock-gate wrapper.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_MAKE    = $(MAKE) --no-print-directory -C $(ORFS_FLOW) \
  DESIGN_CONFIG=$(PART_CONFIG)/config.mk WORK_HOME=$(PART_WORK) \
  RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
STAGE        = python3 $(FLOW_DIR)/scripts/stage.py
OPENROAD     = openroad -no_init -threads $(NUM_CORES) -exit

COMMON_INPUTS    = $(PART_CONFIG)/config.mk
YOSYS_INPUTS     = $(COMMON_INPUTS) $(PART_CONFIG)/synth.mk \
  $(FLOW_DIR)/scripts/keep_synchronizers.tcl $(sort $(wildcard $(RTL_DIR)/*.sv))
SYNTH_INPUTS     = $(PART_CONFIG)/constraints.sdc
FLOORPLAN_INPUTS = $(COMMON_INPUTS) $(PART_CONFIG)/floorplan.mk $(PART_CONFIG)/macros.tcl \
  $(PART_CONFIG)/pdn.tcl $(PART_CONFIG)/pdn_vias.tcl $(FLOW_DIR)/scripts/scan_swap.tcl
GP_INPUTS        = $(COMMON_INPUTS) $(PART_CONFIG)/place.mk $(PART_CONFIG)/pins.tcl \
  $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/post_global_place.tcl \
  $(FLOW_DIR)/scripts/connect_supplies.tcl
PLACE_INPUTS     = $(COMMON_INPUTS) $(PART_CONFIG)/place.mk
CTS_INPUTS       = $(COMMON_INPUTS) $(PART_CONFIG)/cts.mk $(FLOW_DIR)/scripts/pre_cts.tcl \
  $(FLOW_DIR)/scripts/post_cts.tcl
ROUTE_INPUTS     = $(COMMON_INPUTS) $(PART_CONFIG)/route.mk $(FLOW_DIR)/scripts/pre_global_route.tcl
REPORT_INPUTS    = $(FLOW_DIR)/scripts/report_timing.tcl
VIEW_INPUTS      = $(PART_CONFIG)/constraints.sdc $(FLOW_DIR)/scripts/write_views.tcl \
  $(FLOW_DIR)/scripts/write_timing_model.tcl $(FLOW_DIR)/scripts/view_pin_limits.py
VIEW_CORNERS     = slow fast typical
# Slew the top may bring to a partition's data input, a third of the 320 ps
# limit: the views carry it as each input's max_transition, and the slow
# view's arcs are written at it
PART_INPUT_SLEW  = 100
CHECK_INPUTS     = $(FLOW_DIR)/scripts/check_flow.tcl

.PHONY: part-yosys part-synth part-floorplan part-global-place part-place part-cts \
  part-grt part-route part-final part-views part-place-report part-cts-report \
  part-grt-report part-final-report part-image part-route-image part-check part-clean

# STAGES
# Yosys doesn't read the SDC (ABC_CLOCK_PERIOD_IN_PS is set), so an SDC
# edit reruns only the netlist load and the stages after it.
part-yosys:
	$(STAGE) --name yosys --stamp $(STAMPS)/yosys --inputs $(YOSYS_INPUTS) \
	  --outputs $(RESULTS)/1_2_yosys.v -- \
	  $(ORFS_MAKE) do-yosys-canonicalize do-yosys

part-synth: part-yosys
	$(STAGE) --name synth --stamp $(STAMPS)/synth --after $(STAMPS)/yosys --inputs $(SYNTH_INPUTS) \
	  --outputs $(RESULTS)/1_synth.odb -- \
	  sh -c 'cp $(PART_CONFIG)/constraints.sdc $(RESULTS)/1_2_yosys.sdc && $(ORFS_MAKE) do-1_synth'

part-floorplan: part-synth
	$(STAGE) --name floorplan --stamp $(STAMPS)/floorplan --after $(STAMPS)/synth \
	  --inputs $(FLOORPLAN_INPUTS) --outputs $(RESULTS)/2_floorplan.odb -- \
	  $(ORFS_MAKE) do-floorplan

part-global-place: part-floorplan
	$(STAGE) --name global-place --stamp $(STAMPS)/global-place --after $(STAMPS)/floorplan \
	  --inputs $(GP_INPUTS) --outputs $(RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

part-place: part-global-place
	$(STAGE) --name place --stamp $(STAMPS)/place --after $(STAMPS)/global-place \
	  --inputs $(PLACE_INPUTS) --outputs $(RESULTS)/3_place.odb -- \
	  $(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile part-place-report

part-cts: part-place
	$(STAGE) --name cts --stamp $(STAMPS)/cts --after $(STAMPS)/place \
	  --inputs $(CTS_INPUTS) --outputs $(RESULTS)/4_cts.odb -- \
	  $(ORFS_MAKE) do-cts
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile part-cts-report

part-grt: part-cts
	$(STAGE) --name grt --stamp $(STAMPS)/grt --after $(STAMPS)/cts \
	  --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_1_grt.odb -- \
	  $(ORFS_MAKE) do-5_1_grt
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile part-grt-report

# Detailed routing, then filler cells in every gap of the rows
part-route: part-grt
	$(STAGE) --name route --stamp $(STAMPS)/route --after $(STAMPS)/grt \
	  --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/5_route.odb -- \
	  $(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-final: part-route
	$(STAGE) --name final --stamp $(STAMPS)/final --after $(STAMPS)/route \
	  --inputs $(ROUTE_INPUTS) --outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds -- \
	  $(ORFS_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# VIEWS
# Parasitics, abstract, netlist and constraints in one session, then each
# corner's Liberty in a session of its own. The top flow reads the abstract,
# the Liberty and the GDS beside the partition's results, so they are
# linked there too.
part-views: part-final
	$(STAGE) --name views --stamp $(STAMPS)/views --after $(STAMPS)/final --inputs $(VIEW_INPUTS) \
	  --outputs $(foreach c,$(VIEW_CORNERS),$(VIEWS)/pfp_part_$(c).lib $(VIEWS)/pfp_part_$(c).spef) \
	  $(addprefix $(VIEWS)/pfp_part.,lef v sdc gds) -- sh -c '\
	  $(ORFS_MAKE) PART_VIEWS=$(VIEWS) PFP_TEST_PINS_FREE=0 \
	    run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views && \
	  for corner in $(VIEW_CORNERS); do \
	    $(ORFS_MAKE) PART_VIEWS=$(VIEWS) PART_VIEW_CORNER=$$corner PFP_VIEW_SDC=1 PFP_TEST_PINS_FREE=1 \
	      PART_INPUT_SLEW=$(PART_INPUT_SLEW) \
	      run RUN_SCRIPT=$(FLOW_DIR)/scripts/write_timing_model.tcl RUN_LOG_NAME_STEM=7_view_$$corner || exit 1; \
	    python3 $(FLOW_DIR)/scripts/view_pin_limits.py $(VIEWS)/pfp_part_$$corner.lib \
	      --max-transition $(PART_INPUT_SLEW) || exit 1; \
	  done && \
	  cp $(RESULTS)/6_final.gds $(VIEWS)/pfp_part.gds && \
	  for view in pfp_part.lef pfp_part_slow.lib pfp_part_fast.lib pfp_part_typical.lib; do \
	    ln -sf $(VIEWS)/$$view $(RESULTS)/$$view || exit 1; \
	  done'
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile part-final-report

# REPORTS
part-place-report:
	$(STAGE) --name place-report --stamp $(STAMPS)/place-report --after $(STAMPS)/place \
	  --inputs $(REPORT_INPUTS) --outputs $(REPORTS)/3_place_timing.rpt -- \
	  $(ORFS_MAKE) PART_STAGE_DB=3_place.odb PART_REPORT=$(REPORTS)/3_place PFP_TEST_PINS_FREE=0 \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_place_report

part-cts-report:
	$(STAGE) --name cts-report --stamp $(STAMPS)/cts-report --after $(STAMPS)/cts \
	  --inputs $(REPORT_INPUTS) --outputs $(REPORTS)/4_cts_timing.rpt -- \
	  $(ORFS_MAKE) PART_STAGE_DB=4_cts.odb PART_REPORT=$(REPORTS)/4_cts PART_REPORT_ROUTE=1 PFP_TEST_PINS_FREE=0 \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=4_cts_report

part-grt-report:
	$(STAGE) --name grt-report --stamp $(STAMPS)/grt-report --after $(STAMPS)/grt \
	  --inputs $(REPORT_INPUTS) --outputs $(REPORTS)/5_1_grt_timing.rpt -- \
	  $(ORFS_MAKE) PART_STAGE_DB=5_1_grt.odb PART_REPORT=$(REPORTS)/5_1_grt PFP_TEST_PINS_FREE=0 \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_report

# The routed partition against the extracted parasitics of its views
part-final-report:
	$(STAGE) --name final-report --stamp $(STAMPS)/final-report --after $(STAMPS)/views \
	  --inputs $(REPORT_INPUTS) --outputs $(REPORTS)/6_final_timing.rpt -- \
	  $(ORFS_MAKE) PART_STAGE_DB=6_final.odb PART_REPORT=$(REPORTS)/6_final PART_SPEF=$(VIEWS)/pfp_part \
	  PFP_TEST_PINS_FREE=0 run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=6_final_report

# PICTURES
# Placed and routed partition, for the README
part-image: part-place
	QT_QPA_PLATFORM=offscreen $(ORFS_MAKE) PART_STAGE_DB=3_place.odb PART_IMAGE=$(IMAGES)/pfp_part_place.png \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_place_image

part-route-image: part-final
	QT_QPA_PLATFORM=offscreen $(ORFS_MAKE) PART_STAGE_DB=6_final.odb PART_IMAGE=$(IMAGES)/pfp_part_route.png \
	  run RUN_SCRIPT=$(FLOW_DIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=6_final_image

# CI CHECK
# Fails on an unconstrained endpoint, an SDC object that matches nothing, an
# illegal macro or an unconnected supply, on the globally placed partition.
# CHECK_SDC may name another SDC to check against the same database.
CHECK_SDC ?= $(PART_CONFIG)/constraints.sdc
part-check: part-global-place
	for mode in func shift; do \
	  $(ORFS_MAKE) PART_STAGE_DB=3_3_place_gp.odb PART_CHECK_SDC=$(CHECK_SDC) PFP_MODE=$$mode PFP_TEST_PINS_FREE=0 \
	    run RUN_SCRIPT=$(FLOW_DIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_3_check_$$mode || exit 1; \
	done

part-clean:
	rm -rf $(PART_WORK)
