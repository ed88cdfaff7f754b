# ECO of the routed top for the late kit release, on the frozen first
# closure and the partition's ECO views. The sessions are the partition's
# (eco/pfp_part), run with the top's configuration. A stage runs again only
# when the content of its inputs changes (flow/scripts/stage.py).

# Included from the root Makefile, so its default goal is kept
ECO_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_REPO         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_TOP          ?= $(ECO_REPO)/build/eco_top
ECO_TOP_INPUT    ?= $(ECO_REPO)/build/flow_top/results/asap7/pfp_top/base/6_final.odb
ECO_KIT          ?= $(ECO_REPO)/build/kit_update
ECO_PART_VIEWS   ?= $(ECO_REPO)/build/views_eco
NUM_CORES        ?= 8
FLOW_HOME        ?= /opt/orfs/flow

# incremental or full (eco/pfp_part/route.tcl). Incremental keeps the clock
# routes that the first closure was balanced on; its reach around a changed
# cell is the top flow's (ECO_NEIGHBOUR_X and _Y in flow/pfp_top/eco.mk).
ECO_TOP_ROUTE_MODE ?= incremental

ECO_TOP_SCRIPTS  := $(ECO_REPO)/eco/pfp_top
ECO_TOP_SESSIONS := $(ECO_REPO)/eco/pfp_part
ECO_TOP_STAMPS   := $(ECO_TOP)/stamps
ECO_TOP_FLOW     := $(ECO_REPO)/flow/pfp_top

# The top flow's own barred cells (flow/pfp_top/Makefile)
ECO_TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ECO_TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_TOP_FLOW)/config.mk WORK_HOME=$(ECO_TOP)/work RESULTS_DIR=$(ECO_TOP) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ECO_TOP_DONT_USE)" PART_VIEWS=$(ECO_PART_VIEWS) \
  ECO_KIT=$(ECO_KIT) ECO_REPO=$(ECO_REPO) ECO_SCRIPTS=$(ECO_TOP_SESSIONS) ECO_SDC=$(ECO_TOP_FLOW)/constraints/pfp_top.sdc \
  ECO_LEVEL_TCL=$(ECO_TOP_SCRIPTS)/level.tcl ECO_PRE_PLACE_TCL=$(ECO_TOP_FLOW)/region_members.tcl
ECO_TOP_STAGE = python3 $(ECO_REPO)/flow/scripts/stage.py

ECO_TOP_KIT      = $(addprefix $(ECO_KIT)/,READY banned_cells.txt dont_use.txt rcx_patterns.rules setRC.tcl)
ECO_TOP_PART     = $(addprefix $(ECO_PART_VIEWS)/pfp_part,.lef _slow.lib _fast.lib .gds)
ECO_TOP_COMMON   = $(ECO_TOP_SESSIONS)/eco_procs.tcl $(ECO_REPO)/flow/scripts/incremental_route.tcl $(ECO_TOP_SCRIPTS)/level.tcl $(ECO_TOP_FLOW)/config.mk \
  $(ECO_TOP_FLOW)/placement_reach.tcl $(ECO_TOP_FLOW)/region_members.tcl $(ECO_TOP_KIT) $(ECO_TOP_PART)
ECO_TOP_SDC      = $(ECO_TOP_FLOW)/constraints/pfp_top.sdc

.PHONY: eco-top eco-top-swap eco-top-place eco-top-repair eco-top-route eco-top-trim eco-top-mend eco-top-final

eco-top: eco-top-final

# STAGES
eco-top-swap:
	$(ECO_TOP_STAGE) --name eco-top-swap --stamp $(ECO_TOP_STAMPS)/swap \
	  --inputs $(ECO_TOP_INPUT) $(ECO_TOP_COMMON) $(ECO_TOP_SDC) $(ECO_TOP_SESSIONS)/swap.tcl \
	  --outputs $(ECO_TOP)/1_swap.odb $(ECO_TOP)/1_swap.insts -- \
	  $(ECO_TOP_ORFS) ECO_INPUT=$(ECO_TOP_INPUT) \
	    run RUN_SCRIPT=$(ECO_TOP_SESSIONS)/swap.tcl RUN_LOG_NAME_STEM=eco_1_swap

eco-top-place: eco-top-swap
	$(ECO_TOP_STAGE) --name eco-top-place --stamp $(ECO_TOP_STAMPS)/place --after $(ECO_TOP_STAMPS)/swap \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SESSIONS)/place.tcl \
	  --outputs $(ECO_TOP)/2_place.odb $(ECO_TOP)/2_place.nets $(ECO_TOP)/2_place.spef -- \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_SESSIONS)/place.tcl RUN_LOG_NAME_STEM=eco_2_place

# Repair margins come from the top flow's place.mk, cts.mk and eco.mk
eco-top-repair: eco-top-place
	$(ECO_TOP_STAGE) --name eco-top-repair --stamp $(ECO_TOP_STAMPS)/repair --after $(ECO_TOP_STAMPS)/place \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SDC) $(ECO_TOP_SESSIONS)/repair.tcl \
	    $(ECO_TOP_FLOW)/place.mk $(ECO_TOP_FLOW)/cts.mk $(ECO_TOP_FLOW)/eco.mk \
	  --outputs $(ECO_TOP)/3_repair.odb $(ECO_TOP)/3_repair.insts $(ECO_TOP)/3_repair.nets -- \
	  $(ECO_TOP_ORFS) run RUN_SCRIPT=$(ECO_TOP_SESSIONS)/repair.tcl RUN_LOG_NAME_STEM=eco_3_repair

eco-top-route: eco-top-repair
	$(ECO_TOP_STAGE) --name eco-top-route --stamp $(ECO_TOP_STAMPS)/route --after $(ECO_TOP_STAMPS)/repair \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SESSIONS)/route.tcl $(ECO_TOP_FLOW)/route.mk $(ECO_TOP_FLOW)/eco.mk \
	    $(ECO_REPO)/flow/scripts/incremental_route.tcl $(ECO_REPO)/flow/scripts/route_attempts.sh \
	  --outputs $(ECO_TOP)/4_route.odb -- \
	  sh $(ECO_REPO)/flow/scripts/route_attempts.sh 4 $(ECO_TOP)/work/logs/asap7/pfp_top/base/eco_4_route.log \
	    $(ECO_TOP)/4_route.pins \
	  $(ECO_TOP_ORFS) ECO_ROUTE_MODE=$(ECO_TOP_ROUTE_MODE) \
	    run RUN_SCRIPT=$(ECO_TOP_SESSIONS)/route.tcl RUN_LOG_NAME_STEM=eco_4_route

# Setup and slew that the route leaves, by cell flavour on the extracted
# routed top (eco/pfp_top/trim.tcl), in two sessions: extraction, then the
# swaps; the setup margin is the top flow's ECO_SETUP_MARGIN
# (flow/pfp_top/eco.mk)
eco-top-trim: eco-top-route
	$(ECO_TOP_STAGE) --name eco-top-trim --stamp $(ECO_TOP_STAMPS)/trim --after $(ECO_TOP_STAMPS)/route \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SDC) $(ECO_TOP_SCRIPTS)/trim.tcl $(ECO_REPO)/flow/scripts/flavour_swap.tcl \
	    $(ECO_TOP_FLOW)/eco.mk \
	  --outputs $(ECO_TOP)/4_trim.odb $(ECO_TOP)/4_trim.spef -- sh -c '\
	  $(ECO_TOP_ORFS) ECO_TRIM_STEP=extract ECO_TRIM_INPUT=4_route.odb ECO_TRIM_OUTPUT=4_trim \
	    run RUN_SCRIPT=$(ECO_TOP_SCRIPTS)/trim.tcl RUN_LOG_NAME_STEM=eco_5_trim_extract && \
	  $(ECO_TOP_ORFS) ECO_TRIM_STEP=swap ECO_TRIM_INPUT=4_route.odb ECO_TRIM_OUTPUT=4_trim \
	    run RUN_SCRIPT=$(ECO_TOP_SCRIPTS)/trim.tcl RUN_LOG_NAME_STEM=eco_5_trim'

# Slew that flavour leaves: a buffer half way along the net's route, the
# changed nets routed again, and the flavour stage's two sessions on the
# result (eco/pfp_top/mend.tcl, mend.sh). With nothing to mend the stage
# writes the flavour stage's database again.
eco-top-mend: eco-top-trim
	$(ECO_TOP_STAGE) --name eco-top-mend --stamp $(ECO_TOP_STAMPS)/mend --after $(ECO_TOP_STAMPS)/trim \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SDC) $(ECO_TOP_SCRIPTS)/mend.tcl $(ECO_TOP_SCRIPTS)/mend.sh \
	    $(ECO_TOP_SCRIPTS)/trim.tcl $(ECO_REPO)/flow/scripts/flavour_swap.tcl $(ECO_TOP_FLOW)/eco_mend.tcl \
	    $(ECO_TOP_FLOW)/eco.mk $(ECO_TOP_FLOW)/route.mk $(ECO_REPO)/flow/scripts/route_attempts.sh \
	  --outputs $(ECO_TOP)/4_mend.odb -- \
	  sh $(ECO_TOP_SCRIPTS)/mend.sh $(ECO_TOP_SCRIPTS) $(ECO_TOP)/work/logs/asap7/pfp_top/base $(ECO_TOP) $(ECO_REPO) \
	  $(ECO_TOP_ORFS)

# Fill and the final products, then the GDS with the partition's ECO GDS
# merged in, as the top flow's final stage does it. The stage fails unless
# die, rows, pins, partitions, macros, keep-out and power grid equal those
# of its input.
eco-top-final: eco-top-mend
	$(ECO_TOP_STAGE) --name eco-top-final --stamp $(ECO_TOP_STAMPS)/final --after $(ECO_TOP_STAMPS)/mend \
	  --inputs $(ECO_TOP_COMMON) $(ECO_TOP_SDC) $(ECO_TOP_SESSIONS)/final.tcl $(ECO_TOP_SESSIONS)/check_frozen.tcl \
	  --outputs $(addprefix $(ECO_TOP)/6_final.,odb v def sdc gds) -- sh -c '\
	  $(ECO_TOP_ORFS) ECO_FINAL_INPUT=4_mend.odb run RUN_SCRIPT=$(ECO_TOP_SESSIONS)/final.tcl RUN_LOG_NAME_STEM=eco_6_final && \
	  { ECO_START=$(ECO_TOP_INPUT) ECO_RESULT=$(ECO_TOP)/6_final.odb \
	      openroad -no_init -exit $(ECO_TOP_SESSIONS)/check_frozen.tcl > $(ECO_TOP)/6_final_frozen.log 2>&1 || \
	    { tail -5 $(ECO_TOP)/6_final_frozen.log; exit 1; }; } && \
	  $(ECO_TOP_ORFS) do-gds'

.DEFAULT_GOAL := $(ECO_DEFAULT_GOAL)
