# Functional ECO of the routed top: the patched RTL (eco/fix/rtl.patch,
# copied by make fix-sources) synthesized with the top's own recipe, its
# changed cones copied into top ECO 3 under the updated kit, then the late
# kit ECO's own sessions (eco/pfp_part, eco/pfp_top) on the result, in a
# results folder of its own. A stage runs again only when the content of
# its inputs changes (flow/scripts/stage.py).

# Included from the root Makefile, so its default goal is kept
ECO_FIX_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ECO_FIX_REPO        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_FIX             ?= $(ECO_FIX_REPO)/build/eco_fix
ECO_FIX_START       ?= $(ECO_FIX_REPO)/build/eco_top/6_final.odb
ECO_FIX_SOURCES     ?= $(ECO_FIX_REPO)/build/fix/src/rtl
ECO_FIX_SYNTH       ?= $(ECO_FIX_REPO)/build/fix_top_synth
ECO_FIX_OLD_NETLIST ?= $(ECO_FIX_REPO)/build/flow_top/results/asap7/pfp_top/base/1_2_yosys.v
ECO_FIX_SYNTH_VIEWS ?= $(ECO_FIX_REPO)/build/views
ECO_KIT             ?= $(ECO_FIX_REPO)/build/kit_update
ECO_PART_VIEWS      ?= $(ECO_FIX_REPO)/build/views_eco
NUM_CORES           ?= 8
FLOW_HOME           ?= /opt/orfs/flow

# incremental or full (eco/pfp_part/route.tcl), as the late kit ECO routes
# the top
ECO_FIX_ROUTE_MODE  ?= incremental

ECO_FIX_SCRIPTS  := $(ECO_FIX_REPO)/eco/pfp_top_fix
ECO_FIX_SESSIONS := $(ECO_FIX_REPO)/eco/pfp_part
ECO_FIX_LEVEL    := $(ECO_FIX_REPO)/eco/pfp_top
ECO_FIX_FLOW     := $(ECO_FIX_REPO)/flow/pfp_top
ECO_FIX_STAMPS   := $(ECO_FIX)/stamps
ECO_FIX_NETLIST  := $(ECO_FIX_SYNTH)/results/asap7/pfp_top/base/1_2_yosys.v
ECO_FIX_STAGE     = python3 $(ECO_FIX_REPO)/flow/scripts/stage.py

# The top flow's own barred cells (flow/pfp_top/Makefile), for its synthesis
# and, with the kit's list, for every ECO session
ECO_FIX_DONT_USE := $(shell sed -n 's/^DONT_USE *= *//p' $(ECO_FIX_FLOW)/Makefile)

# SYNTHESIS
# The top flow's synthesis (config.mk, synth.mk) on the patched copy of its
# RTL units, with the partition's first-closure view as the black box, as
# the first closure was synthesized. The unit list is the flow's own. The
# netlist is copied to 1_synth.v, the fix's reference for equivalence.
ECO_FIX_SYNTH_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_FIX_FLOW)/config.mk WORK_HOME=$(ECO_FIX_SYNTH) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ECO_FIX_DONT_USE)" PART_VIEWS=$(ECO_FIX_SYNTH_VIEWS)
ECO_FIX_UNITS = $(shell $(ECO_FIX_SYNTH_ORFS) print-TOP_VERILOG_FILES 2>/dev/null | sed -n 's/^TOP_VERILOG_FILES: //p')
ECO_FIX_RTL   = $(patsubst $(ECO_FIX_REPO)/rtl/%,$(ECO_FIX_SOURCES)/%,$(ECO_FIX_UNITS))

# SESSIONS
ECO_FIX_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_FIX_FLOW)/config.mk WORK_HOME=$(ECO_FIX)/work RESULTS_DIR=$(ECO_FIX) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ECO_FIX_DONT_USE)" PART_VIEWS=$(ECO_PART_VIEWS) \
  ECO_KIT=$(ECO_KIT) ECO_REPO=$(ECO_FIX_REPO) ECO_SCRIPTS=$(ECO_FIX_SESSIONS) ECO_SDC=$(ECO_FIX_FLOW)/constraints/pfp_top.sdc \
  ECO_LEVEL_TCL=$(ECO_FIX_LEVEL)/level.tcl ECO_PRE_PLACE_TCL=$(ECO_FIX_FLOW)/region_members.tcl \
  ECO_FIX_SCRIPTS=$(ECO_FIX_SCRIPTS)
ECO_FIX_LOGS = $(ECO_FIX)/work/logs/asap7/pfp_top/base

ECO_FIX_KIT    = $(addprefix $(ECO_KIT)/,READY banned_cells.txt dont_use.txt rcx_patterns.rules setRC.tcl)
ECO_FIX_PART   = $(addprefix $(ECO_PART_VIEWS)/pfp_part,.lef _slow.lib _fast.lib .gds)
ECO_FIX_COMMON = $(ECO_FIX_SESSIONS)/eco_procs.tcl $(ECO_FIX_REPO)/flow/scripts/incremental_route.tcl \
  $(ECO_FIX_LEVEL)/level.tcl $(ECO_FIX_FLOW)/config.mk $(ECO_FIX_FLOW)/placement_reach.tcl \
  $(ECO_FIX_FLOW)/region_members.tcl $(ECO_FIX_KIT) $(ECO_FIX_PART)
ECO_FIX_SDC    = $(ECO_FIX_FLOW)/constraints/pfp_top.sdc

# The patched copy of the RTL comes from eco/fix/function.mk
ECO_FIX_SOURCES_TARGET ?= fix-sources

.PHONY: eco-fix eco-fix-synth eco-fix-cone eco-fix-swap eco-fix-place eco-fix-repair eco-fix-route \
  eco-fix-trim eco-fix-mend eco-fix-final eco-fix-chains eco-fix-changes

eco-fix: eco-fix-changes

# STAGES
eco-fix-synth: $(ECO_FIX_SOURCES_TARGET)
	@test -n "$(ECO_FIX_RTL)" || { echo "eco-fix-synth: the top flow gives no RTL units"; exit 1; }
	$(ECO_FIX_STAGE) --name eco-fix-synth --stamp $(ECO_FIX_STAMPS)/synth \
	  --inputs $(ECO_FIX_RTL) $(ECO_FIX_SYNTH_VIEWS)/pfp_part_slow.lib $(ECO_FIX_FLOW)/config.mk $(ECO_FIX_FLOW)/synth.mk \
	    $(ECO_FIX_SDC) \
	  --outputs $(ECO_FIX_NETLIST) $(ECO_FIX)/1_synth.v -- sh -c '\
	  $(ECO_FIX_SYNTH_ORFS) TOP_VERILOG_FILES="$(ECO_FIX_RTL)" clean_synth do-yosys-canonicalize do-yosys && \
	  mkdir -p $(ECO_FIX) && cp $(ECO_FIX_NETLIST) $(ECO_FIX)/1_synth.v'

# The changed cones into top ECO 3 (eco/pfp_top_fix/cone.tcl), with the
# netlist comparison (netlist_diff.py) run inside the session, since it
# reads the database's instances
eco-fix-cone: eco-fix-synth
	$(ECO_FIX_STAGE) --name eco-fix-cone --stamp $(ECO_FIX_STAMPS)/cone --after $(ECO_FIX_STAMPS)/synth \
	  --inputs $(ECO_FIX_START) $(ECO_FIX_OLD_NETLIST) $(ECO_FIX)/1_synth.v $(ECO_FIX_COMMON) \
	    $(addprefix $(ECO_FIX_SCRIPTS)/,cone.tcl scan_chains.tcl netlist_diff.py) \
	  --outputs $(addprefix $(ECO_FIX)/1_cone.,odb insts removed nets clock scan patch) $(ECO_FIX)/1_cone_changes.rpt -- \
	  $(ECO_FIX_ORFS) ECO_FIX_START=$(ECO_FIX_START) ECO_FIX_OLD_NETLIST=$(ECO_FIX_OLD_NETLIST) \
	    ECO_FIX_NEW_NETLIST=$(ECO_FIX)/1_synth.v run RUN_SCRIPT=$(ECO_FIX_SCRIPTS)/cone.tcl RUN_LOG_NAME_STEM=eco_1_cone

# Banned cells among the copied ones, resized or rebuilt by the late kit
# ECO's swap session; the place and route sessions then read the copied
# cells with the swapped ones in 1_swap.insts
eco-fix-swap: eco-fix-cone
	$(ECO_FIX_STAGE) --name eco-fix-swap --stamp $(ECO_FIX_STAMPS)/swap --after $(ECO_FIX_STAMPS)/cone \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SDC) $(ECO_FIX_SESSIONS)/swap.tcl \
	  --outputs $(ECO_FIX)/1_swap.odb $(ECO_FIX)/1_swap.insts -- sh -c '\
	  $(ECO_FIX_ORFS) ECO_INPUT=$(ECO_FIX)/1_cone.odb \
	    run RUN_SCRIPT=$(ECO_FIX_SESSIONS)/swap.tcl RUN_LOG_NAME_STEM=eco_1_swap && \
	  sort -u $(ECO_FIX)/1_swap.insts $(ECO_FIX)/1_cone.insts | sed "/^$$/d" > $(ECO_FIX)/1_swap.insts.all && \
	  mv $(ECO_FIX)/1_swap.insts.all $(ECO_FIX)/1_swap.insts'

eco-fix-place: eco-fix-swap
	$(ECO_FIX_STAGE) --name eco-fix-place --stamp $(ECO_FIX_STAMPS)/place --after $(ECO_FIX_STAMPS)/swap \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SESSIONS)/place.tcl \
	  --outputs $(ECO_FIX)/2_place.odb $(ECO_FIX)/2_place.nets $(ECO_FIX)/2_place.spef -- \
	  $(ECO_FIX_ORFS) run RUN_SCRIPT=$(ECO_FIX_SESSIONS)/place.tcl RUN_LOG_NAME_STEM=eco_2_place

# Repair margins come from the top flow's place.mk, cts.mk and eco.mk
eco-fix-repair: eco-fix-place
	$(ECO_FIX_STAGE) --name eco-fix-repair --stamp $(ECO_FIX_STAMPS)/repair --after $(ECO_FIX_STAMPS)/place \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SDC) $(ECO_FIX_SESSIONS)/repair.tcl \
	    $(ECO_FIX_FLOW)/place.mk $(ECO_FIX_FLOW)/cts.mk $(ECO_FIX_FLOW)/eco.mk \
	  --outputs $(ECO_FIX)/3_repair.odb $(ECO_FIX)/3_repair.insts $(ECO_FIX)/3_repair.nets -- \
	  $(ECO_FIX_ORFS) run RUN_SCRIPT=$(ECO_FIX_SESSIONS)/repair.tcl RUN_LOG_NAME_STEM=eco_3_repair

eco-fix-route: eco-fix-repair
	$(ECO_FIX_STAGE) --name eco-fix-route --stamp $(ECO_FIX_STAMPS)/route --after $(ECO_FIX_STAMPS)/repair \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SESSIONS)/route.tcl $(ECO_FIX_FLOW)/route.mk $(ECO_FIX_FLOW)/eco.mk \
	    $(ECO_FIX_REPO)/flow/scripts/route_attempts.sh \
	  --outputs $(ECO_FIX)/4_route.odb -- \
	  sh $(ECO_FIX_REPO)/flow/scripts/route_attempts.sh 4 $(ECO_FIX_LOGS)/eco_4_route.log $(ECO_FIX)/4_route.pins \
	  $(ECO_FIX_ORFS) ECO_ROUTE_MODE=$(ECO_FIX_ROUTE_MODE) \
	    run RUN_SCRIPT=$(ECO_FIX_SESSIONS)/route.tcl RUN_LOG_NAME_STEM=eco_4_route

# Setup and slew that the route leaves, by cell flavour on the extracted
# routed top, in the late kit ECO's two sessions (eco/pfp_top/trim.tcl)
eco-fix-trim: eco-fix-route
	$(ECO_FIX_STAGE) --name eco-fix-trim --stamp $(ECO_FIX_STAMPS)/trim --after $(ECO_FIX_STAMPS)/route \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SDC) $(ECO_FIX_LEVEL)/trim.tcl $(ECO_FIX_REPO)/flow/scripts/flavour_swap.tcl \
	    $(ECO_FIX_FLOW)/eco.mk \
	  --outputs $(ECO_FIX)/4_trim.odb $(ECO_FIX)/4_trim.spef -- sh -c '\
	  $(ECO_FIX_ORFS) ECO_TRIM_STEP=extract ECO_TRIM_INPUT=4_route.odb ECO_TRIM_OUTPUT=4_trim \
	    run RUN_SCRIPT=$(ECO_FIX_LEVEL)/trim.tcl RUN_LOG_NAME_STEM=eco_5_trim_extract && \
	  $(ECO_FIX_ORFS) ECO_TRIM_STEP=swap ECO_TRIM_INPUT=4_route.odb ECO_TRIM_OUTPUT=4_trim \
	    run RUN_SCRIPT=$(ECO_FIX_LEVEL)/trim.tcl RUN_LOG_NAME_STEM=eco_5_trim'

# Slew that flavour leaves: a buffer half way along the net's route
# (eco/pfp_top/mend.sh)
eco-fix-mend: eco-fix-trim
	$(ECO_FIX_STAGE) --name eco-fix-mend --stamp $(ECO_FIX_STAMPS)/mend --after $(ECO_FIX_STAMPS)/trim \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SDC) $(ECO_FIX_LEVEL)/mend.tcl $(ECO_FIX_LEVEL)/mend.sh \
	    $(ECO_FIX_LEVEL)/trim.tcl $(ECO_FIX_REPO)/flow/scripts/flavour_swap.tcl $(ECO_FIX_FLOW)/eco_mend.tcl \
	    $(ECO_FIX_FLOW)/eco.mk $(ECO_FIX_FLOW)/route.mk $(ECO_FIX_REPO)/flow/scripts/route_attempts.sh \
	  --outputs $(ECO_FIX)/4_mend.odb -- \
	  sh $(ECO_FIX_LEVEL)/mend.sh $(ECO_FIX_LEVEL) $(ECO_FIX_LOGS) $(ECO_FIX) $(ECO_FIX_REPO) \
	  $(ECO_FIX_ORFS)

# Fill, the final products and the GDS as the late kit ECO writes them. The
# stage fails unless die, rows, pins, partitions, macros, keep-out and power
# grid equal those of top ECO 3.
eco-fix-final: eco-fix-mend
	$(ECO_FIX_STAGE) --name eco-fix-final --stamp $(ECO_FIX_STAMPS)/final --after $(ECO_FIX_STAMPS)/mend \
	  --inputs $(ECO_FIX_COMMON) $(ECO_FIX_SDC) $(ECO_FIX_SESSIONS)/final.tcl $(ECO_FIX_SESSIONS)/check_frozen.tcl \
	  --outputs $(addprefix $(ECO_FIX)/6_final.,odb v def sdc gds) -- sh -c '\
	  $(ECO_FIX_ORFS) ECO_FINAL_INPUT=4_mend.odb run RUN_SCRIPT=$(ECO_FIX_SESSIONS)/final.tcl RUN_LOG_NAME_STEM=eco_6_final && \
	  { ECO_START=$(ECO_FIX_START) ECO_RESULT=$(ECO_FIX)/6_final.odb \
	      openroad -no_init -exit $(ECO_FIX_SESSIONS)/check_frozen.tcl > $(ECO_FIX)/6_final_frozen.log 2>&1 || \
	    { tail -5 $(ECO_FIX)/6_final_frozen.log; exit 1; }; } && \
	  $(ECO_FIX_ORFS) do-gds'

# The top's own scan chains of the fix build, read from its database, for
# scripts/scan/scan_sim.py (--chains scan_chains.txt, --chains-log
# scan_chains.log)
eco-fix-chains: eco-fix-final
	$(ECO_FIX_STAGE) --name eco-fix-chains --stamp $(ECO_FIX_STAMPS)/chains --after $(ECO_FIX_STAMPS)/final \
	  --inputs $(ECO_FIX_SCRIPTS)/chains.tcl $(ECO_FIX_SCRIPTS)/scan_chains.tcl \
	  --outputs $(ECO_FIX)/scan_chains.txt $(ECO_FIX)/scan_chains.log -- sh -c '\
	  ECO_FIX_CHAINS_DB=$(ECO_FIX)/6_final.odb ECO_FIX_CHAINS=$(ECO_FIX)/scan_chains.txt \
	    openroad -no_init -exit $(ECO_FIX_SCRIPTS)/chains.tcl > $(ECO_FIX)/scan_chains.log 2>&1 || \
	    { tail -5 $(ECO_FIX)/scan_chains.log; rm -f $(ECO_FIX)/scan_chains.txt; exit 1; }'

# Cells added, removed, resized and moved and nets rerouted against top
# ECO 3, with the removed cells and the new clock sinks by name, for
# sign-off's [frozen] table
eco-fix-changes: eco-fix-chains
	$(ECO_FIX_STAGE) --name eco-fix-changes --stamp $(ECO_FIX_STAMPS)/changes --after $(ECO_FIX_STAMPS)/chains \
	  --inputs $(ECO_FIX_SCRIPTS)/changes.tcl $(ECO_FIX_START) \
	  --outputs $(ECO_FIX)/6_final_changes.rpt -- sh -c '\
	  ECO_START=$(ECO_FIX_START) ECO_RESULT=$(ECO_FIX)/6_final.odb ECO_CHANGES=$(ECO_FIX)/6_final_changes.rpt \
	    openroad -no_init -exit $(ECO_FIX_SCRIPTS)/changes.tcl > $(ECO_FIX)/6_final_changes.log 2>&1 || \
	    { tail -5 $(ECO_FIX)/6_final_changes.log; rm -f $(ECO_FIX)/6_final_changes.rpt; exit 1; }'

.DEFAULT_GOAL := $(ECO_FIX_DEFAULT_GOAL)
