# ECO of the routed partition for the late kit release, on the frozen first
# closure. A stage runs again only when the content of its inputs changes
# (flow/scripts/stage.py).

# Included from the root Makefile, so its default goal is kept
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_REPO         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_PART         ?= $(ECO_REPO)/build/eco_part
ECO_PART_INPUT   ?= $(ECO_REPO)/build/flow_part/results/asap7/pfp_part/base/6_final.odb
ECO_KIT          ?= $(ECO_REPO)/build/kit_update
ECO_PART_VIEWS   ?= $(ECO_REPO)/build/views_eco
NUM_CORES        ?= 8
FLOW_HOME        ?= /opt/orfs/flow

# incremental or full (eco/pfp_part/route.tcl). The incremental route
# takes the nets of cells within ECO_NEIGHBOUR_X um on either side of a
# changed cell, and of the rows that abut it, as the top's ECO does
# (flow/pfp_top/eco.mk), and runs again on a pin without access point, at
# most four times (flow/scripts/route_attempts.sh). On the partition it
# stalled at 7 violations in two runs, with 1,370 nets on new guides and
# 24,008 on their first ones, so the partition is routed again in full: its
# clock nets are short, and its full reroute kept +9.0 ps of setup and
# +7.7 ps of fast hold (partition ECO 1).
ECO_PART_ROUTE_MODE ?= full
ECO_NEIGHBOUR       := ECO_NEIGHBOUR_X=0.5 ECO_NEIGHBOUR_Y=0 ECO_KEEP_WIRES=0

ECO_PART_SCRIPTS := $(ECO_REPO)/eco/pfp_part
ECO_PART_STAMPS  := $(ECO_PART)/stamps
ECO_PART_CONFIG  := $(ECO_REPO)/flow/pfp_part

# The partition flow's own barred cells (flow/Makefile), to which the
# sessions add the kit's dont_use.txt
ECO_PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ECO_PART_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_PART_CONFIG)/config.mk WORK_HOME=$(ECO_PART)/work RESULTS_DIR=$(ECO_PART) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ECO_PART_DONT_USE)" \
  ECO_KIT=$(ECO_KIT) ECO_SCRIPTS=$(ECO_PART_SCRIPTS) ECO_SDC=$(ECO_PART_CONFIG)/constraints.sdc
ECO_STAGE = python3 $(ECO_REPO)/flow/scripts/stage.py

ECO_KIT_FILES     = $(addprefix $(ECO_KIT)/,READY banned_cells.txt dont_use.txt rcx_patterns.rules setRC.tcl)
ECO_PART_COMMON   = $(ECO_PART_SCRIPTS)/eco_procs.tcl $(ECO_REPO)/flow/scripts/incremental_route.tcl $(ECO_PART_CONFIG)/config.mk $(ECO_KIT_FILES)
ECO_PART_SDC      = $(ECO_PART_CONFIG)/constraints.sdc
ECO_PART_CORNERS  = slow fast typical

.PHONY: eco-part eco-part-swap eco-part-place eco-part-repair eco-part-route eco-part-final \
  eco-part-views eco-part-report

eco-part: eco-part-views

# STAGES
eco-part-swap:
	$(ECO_STAGE) --name eco-swap --stamp $(ECO_PART_STAMPS)/swap \
	  --inputs $(ECO_PART_INPUT) $(ECO_PART_COMMON) $(ECO_PART_SDC) $(ECO_PART_SCRIPTS)/swap.tcl \
	  --outputs $(ECO_PART)/1_swap.odb $(ECO_PART)/1_swap.insts -- \
	  $(ECO_PART_ORFS) ECO_INPUT=$(ECO_PART_INPUT) \
	    run RUN_SCRIPT=$(ECO_PART_SCRIPTS)/swap.tcl RUN_LOG_NAME_STEM=eco_1_swap

eco-part-place: eco-part-swap
	$(ECO_STAGE) --name eco-place --stamp $(ECO_PART_STAMPS)/place --after $(ECO_PART_STAMPS)/swap \
	  --inputs $(ECO_PART_COMMON) $(ECO_PART_SCRIPTS)/place.tcl \
	  --outputs $(ECO_PART)/2_place.odb $(ECO_PART)/2_place.nets $(ECO_PART)/2_place.spef -- \
	  $(ECO_PART_ORFS) run RUN_SCRIPT=$(ECO_PART_SCRIPTS)/place.tcl RUN_LOG_NAME_STEM=eco_2_place

# Repair margins come from the flow's place.mk and cts.mk
eco-part-repair: eco-part-place
	$(ECO_STAGE) --name eco-repair --stamp $(ECO_PART_STAMPS)/repair --after $(ECO_PART_STAMPS)/place \
	  --inputs $(ECO_PART_COMMON) $(ECO_PART_SDC) $(ECO_PART_SCRIPTS)/repair.tcl \
	    $(ECO_PART_CONFIG)/place.mk $(ECO_PART_CONFIG)/cts.mk \
	  --outputs $(ECO_PART)/3_repair.odb $(ECO_PART)/3_repair.insts $(ECO_PART)/3_repair.nets -- \
	  $(ECO_PART_ORFS) run RUN_SCRIPT=$(ECO_PART_SCRIPTS)/repair.tcl RUN_LOG_NAME_STEM=eco_3_repair

eco-part-route: eco-part-repair
	$(ECO_STAGE) --name eco-route --stamp $(ECO_PART_STAMPS)/route --after $(ECO_PART_STAMPS)/repair \
	  --inputs $(ECO_PART_COMMON) $(ECO_PART_SCRIPTS)/route.tcl $(ECO_PART_CONFIG)/route.mk \
	    $(ECO_REPO)/flow/scripts/incremental_route.tcl $(ECO_REPO)/flow/scripts/route_attempts.sh \
	  --outputs $(ECO_PART)/4_route.odb -- \
	  sh $(ECO_REPO)/flow/scripts/route_attempts.sh 4 $(ECO_PART)/work/logs/asap7/pfp_part/base/eco_4_route.log \
	    $(ECO_PART)/4_route.pins \
	  $(ECO_PART_ORFS) ECO_ROUTE_MODE=$(ECO_PART_ROUTE_MODE) $(ECO_NEIGHBOUR) \
	    run RUN_SCRIPT=$(ECO_PART_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=eco_4_route

# Fill and the final products, then the GDS merged from the DEF as the
# flow's own final stage does it. The stage fails unless outline, rows,
# pins, macros, blockages and power grid equal those of its input.
eco-part-final: eco-part-route
	$(ECO_STAGE) --name eco-final --stamp $(ECO_PART_STAMPS)/final --after $(ECO_PART_STAMPS)/route \
	  --inputs $(ECO_PART_COMMON) $(ECO_PART_SDC) $(ECO_PART_SCRIPTS)/final.tcl $(ECO_PART_SCRIPTS)/check_frozen.tcl \
	  --outputs $(addprefix $(ECO_PART)/6_final.,odb v def sdc gds) -- sh -c '\
	  $(ECO_PART_ORFS) run RUN_SCRIPT=$(ECO_PART_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=eco_6_final && \
	  { ECO_START=$(ECO_PART_INPUT) ECO_RESULT=$(ECO_PART)/6_final.odb \
	      openroad -no_init -exit $(ECO_PART_SCRIPTS)/check_frozen.tcl > $(ECO_PART)/6_final_frozen.log 2>&1 || \
	    { tail -5 $(ECO_PART)/6_final_frozen.log; exit 1; }; } && \
	  $(ECO_PART_ORFS) do-gds'

# VIEWS
# The flow's own view scripts on the ECO database, with the raised
# extraction rules, each Liberty corner in a session of its own, at the
# flow's input slew (flow/Makefile)
ECO_PART_INPUT_SLEW := $(shell sed -n 's/^PART_INPUT_SLEW *= *//p' $(ECO_REPO)/flow/Makefile)

eco-part-views: eco-part-final
	$(ECO_STAGE) --name eco-views --stamp $(ECO_PART_STAMPS)/views --after $(ECO_PART_STAMPS)/final \
	  --inputs $(ECO_PART_CONFIG)/constraints.sdc $(ECO_REPO)/flow/scripts/write_views.tcl \
	    $(ECO_REPO)/flow/scripts/write_timing_model.tcl $(ECO_REPO)/flow/scripts/view_pin_limits.py \
	    $(ECO_KIT)/rcx_patterns.rules \
	  --outputs $(foreach c,$(ECO_PART_CORNERS),$(ECO_PART_VIEWS)/pfp_part_$(c).lib $(ECO_PART_VIEWS)/pfp_part_$(c).spef) \
	    $(addprefix $(ECO_PART_VIEWS)/pfp_part.,lef v sdc gds) -- sh -c '\
	  test -n "$(ECO_PART_INPUT_SLEW)" || { echo "no PART_INPUT_SLEW in flow/Makefile"; exit 1; }; \
	  $(ECO_PART_ORFS) PART_VIEWS=$(ECO_PART_VIEWS) RCX_RULES=$(ECO_KIT)/rcx_patterns.rules PFP_TEST_PINS_FREE=0 \
	    run RUN_SCRIPT=$(ECO_REPO)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=eco_7_views && \
	  for corner in $(ECO_PART_CORNERS); do \
	    $(ECO_PART_ORFS) PART_VIEWS=$(ECO_PART_VIEWS) PART_VIEW_CORNER=$$corner PFP_VIEW_SDC=1 PFP_TEST_PINS_FREE=1 \
	      PART_INPUT_SLEW=$(ECO_PART_INPUT_SLEW) \
	      run RUN_SCRIPT=$(ECO_REPO)/flow/scripts/write_timing_model.tcl RUN_LOG_NAME_STEM=eco_7_view_$$corner || exit 1; \
	    python3 $(ECO_REPO)/flow/scripts/view_pin_limits.py $(ECO_PART_VIEWS)/pfp_part_$$corner.lib \
	      --max-transition $(ECO_PART_INPUT_SLEW) || exit 1; \
	  done && \
	  cp $(ECO_PART)/6_final.gds $(ECO_PART_VIEWS)/pfp_part.gds'
	$(MAKE) --no-print-directory -f $(ECO_REPO)/eco/pfp_part.mk eco-part-report

# REPORT
# The flow's timing report of the ECO database on its raised extraction
eco-part-report:
	$(ECO_STAGE) --name eco-report --stamp $(ECO_PART_STAMPS)/report --after $(ECO_PART_STAMPS)/views \
	  --inputs $(ECO_REPO)/flow/scripts/report_timing.tcl \
	  --outputs $(ECO_PART)/reports/6_final_timing.rpt -- \
	  $(ECO_PART_ORFS) PART_STAGE_DB=6_final.odb PART_REPORT=$(ECO_PART)/reports/6_final \
	    PART_SPEF=$(ECO_PART_VIEWS)/pfp_part PFP_TEST_PINS_FREE=0 \
	    run RUN_SCRIPT=$(ECO_REPO)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=eco_6_final_report

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
