# Included ahead of the root Makefile's own targets, so the default goal is
# handed back at the end.
including_goal := $(.DEFAULT_GOAL)

CHECKS          := build/checks
PART_BASE       := build/flow_part/results/asap7/pfp_part/base
TOP_BASE        := build/flow_top/results/asap7/pfp_top/base
SRAM_MODELS     := $(sort $(wildcard rtl/sram_models/*.v))

.PHONY: scan-sim-part scan-sim-top fourstate flat-timing vt-mix part-targets-routed top-targets-routed eco-guards stamp-settings

# GUARDS OF THE ECO SCRIPTS
# The footprint and added-cell guards and the slew-report reader of
# flow/scripts/flavour_swap.tcl, and the route midpoint of
# flow/pfp_top/eco_mend.tcl, each fed a bad input and a good one on a
# two-buffer design (tests/eco/guards.tcl). Needs no build.
eco-guards:
	@mkdir -p $(CHECKS)
	timeout 300 openroad -no_splash -no_init -exit tests/eco/guards.tcl > $(CHECKS)/eco_guards.log 2>&1; \
	  status=$$?; grep '^guards:' $(CHECKS)/eco_guards.log; exit $$status

# SETTINGS IN THE TOP FLOW'S STAMPS
# The root Makefile's sign-off and hand-off settings, given as make release
# gives them, must leave the top flow's stamps as a direct call makes them,
# and a flow setting must change them (scripts/stamp_settings_check.sh). Seen
# failing on the top flow Makefile of 904e1a8, whose stamps took in
# FIX_SIGNOFF_FLAGS and all but the first word of SIGNOFF_EXTRA. Needs no
# build.
stamp-settings:
	timeout 120 sh scripts/stamp_settings_check.sh

# SCAN SHIFT SIMULATION
# On the routed databases. A placed level can be given as 3_place.odb.
SCAN_PART_DB     ?= $(PART_BASE)/6_final.odb
SCAN_PART_CHAINS ?= $(PART_BASE)/scan_chains.txt
SCAN_TOP_DB      ?= $(TOP_BASE)/6_final.odb
SCAN_TOP_LOG     ?= build/flow_top/logs/asap7/pfp_top/base/4_1_cts.log
SCAN_TOP_CHAINS  ?= $(TOP_BASE)/scan_chains.txt

scan-sim-part:
	mkdir -p $(CHECKS)/scan_part
	CHECK_DB=$(SCAN_PART_DB) CHECK_NETLIST=$(CHECKS)/scan_part/pfp_part.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_part/write_netlist.log
	python3 scripts/scan/scan_sim.py --top pfp_part --netlist $(CHECKS)/scan_part/pfp_part.v \
	  $(addprefix --model ,$(SRAM_MODELS)) --chains $(SCAN_PART_CHAINS) --work $(CHECKS)/scan_part

# Chains 0 to 31 are the partitions' four chains in instance order. The top
# stitches its own after the clock tree, and lists them in scan_chains.txt
# and by length in the tree stage's log.
scan-sim-top:
	mkdir -p $(CHECKS)/scan_top
	CHECK_DB=$(SCAN_PART_DB) CHECK_NETLIST=$(CHECKS)/scan_top/pfp_part.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_top/write_part_netlist.log
	CHECK_DB=$(SCAN_TOP_DB) CHECK_NETLIST=$(CHECKS)/scan_top/pfp_top.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_top/write_top_netlist.log
	python3 scripts/scan/scan_sim.py --top pfp_top --netlist $(CHECKS)/scan_top/pfp_top.v \
	  --netlist $(CHECKS)/scan_top/pfp_part.v $(addprefix --model ,$(SRAM_MODELS)) \
	  --partition-chains $(SCAN_PART_CHAINS) --partitions 8 --chains-log $(SCAN_TOP_LOG) \
	  $(addprefix --chains ,$(SCAN_TOP_CHAINS)) --work $(CHECKS)/scan_top

# FOUR-STATE RESET SIMULATION
# Every register starts at X in Icarus. FOURSTATE_RTL may name a copy of rtl/.
FOURSTATE_RTL     ?= rtl
FOURSTATE_SOURCES  = $(sort $(wildcard $(FOURSTATE_RTL)/*.sv)) $(sort $(wildcard $(FOURSTATE_RTL)/sram_models/*.v)) \
                     scripts/fourstate/ICGx1_ASAP7_75t_L.v

fourstate:
	mkdir -p $(CHECKS)/fourstate
	@echo "fourstate: read $(words $(FOURSTATE_SOURCES)) files from $(FOURSTATE_RTL)"
	@for level in pfp_top pfp_part; do \
	  iverilog -g2012 -o $(CHECKS)/fourstate/$$level.vvp -s $${level}_reset_tb $(FOURSTATE_SOURCES) \
	    scripts/fourstate/$${level}_reset_tb.sv > $(CHECKS)/fourstate/$$level.iverilog.log 2>&1 \
	    || { cat $(CHECKS)/fourstate/$$level.iverilog.log; echo "fourstate: FAIL, $$level does not elaborate"; exit 1; }; \
	  vvp -n $(CHECKS)/fourstate/$$level.vvp || exit 1; \
	done

# FLAT TIMING
# Each corner and mode in a session of its own, on each level's netlist and
# parasitics as signoff extracted them, with signoff's copies of the kit's
# Liberty. The SPEF paths hold CORNER, which becomes signoff's SS or FF. The
# top's SPEF is stitched to the block's once a corner. FLAT_PARASITICS=none
# and FLAT_CLOCK_TREE=0 time a placed netlist with ideal clocks and no wires.
SIGNOFF_PART    ?= build/signoff/pfp_part
SIGNOFF_TOP     ?= build/signoff/pfp_top
FLAT_TOP        ?= pfp_top
FLAT_BLOCK      ?= pfp_part
FLAT_NETLISTS   ?= $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_PART)/layout/final.v
FLAT_BLOCK_SPEF ?= $(SIGNOFF_PART)/parasitics/CORNER.spef
FLAT_TOP_SPEF   ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
FLAT_LIBERTY    ?= $(SIGNOFF_TOP)/liberty
FLAT_SDC_FUNC   ?= flow/pfp_top/constraints/pfp_top.sdc
FLAT_SDC_SHIFT  ?= flow/pfp_top/constraints/pfp_top_shift.sdc
FLAT_PARASITICS ?= spef
FLAT_CLOCK_TREE ?= 1
FLAT_CORNERS    ?= slow fast
FLAT_MODES      ?= func shift
FLAT_THREADS    ?= 4
FLAT_REPORTS    ?= $(CHECKS)/flat_timing

flat-timing:
	mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  case $$corner in slow) tag=SS;; fast) tag=FF;; *) echo "flat-timing: FAIL, unknown corner $$corner"; exit 1;; esac; \
	  block_spef=$$(echo $(FLAT_BLOCK_SPEF) | sed "s/CORNER/$$tag/"); \
	  top_spef=$(FLAT_REPORTS)/$(FLAT_TOP)_$$tag.spef; \
	  if [ $(FLAT_PARASITICS) != none ]; then \
	    python3 scripts/flat_timing/stitch_spef.py --top $$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$tag/") \
	      --block $$block_spef --cell $(FLAT_BLOCK) --output $$top_spef || { failed=1; continue; }; \
	  fi; \
	  for mode in $(FLAT_MODES); do \
	    sdc=$(FLAT_SDC_FUNC); [ $$mode = shift ] && sdc=$(FLAT_SDC_SHIFT); \
	    log=$(FLAT_REPORTS)/$${mode}_$$corner.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode PFP_MODE=$$mode FLAT_SDC=$$sdc FLAT_TOP=$(FLAT_TOP) \
	      FLAT_BLOCK=$(FLAT_BLOCK) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_BLOCK_SPEF=$$block_spef \
	      FLAT_TOP_SPEF=$$top_spef FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	      FLAT_LIBERTY_COPIES=$(FLAT_LIBERTY) FLAT_REPORTS=$(FLAT_REPORTS) \
	      sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep "^flat-timing:" $$log || { echo "flat-timing: FAIL, no result from sta, see $$log"; failed=1; }; \
	    grep -q "^flat-timing: PASS" $$log || failed=1; \
	  done; \
	done; \
	exit $$failed

# SLVT SHARE
# Each level's final netlist, and the whole die with its eight partitions
VT_NETLISTS ?= $(PART_BASE)/6_final.v $(TOP_BASE)/6_final.v

vt-mix:
	python3 scripts/check_vt_mix.py $(VT_NETLISTS)

# ROUTED FLOORPLAN TARGETS
# The CI runs the partition's check on the globally placed database; these
# run both levels' checks on the routed ones. The top's check takes its
# settings from the top flow's configuration, read through ORFS, which
# writes its log under TARGETS_WORK.
ROUTED_PART_DB     ?= $(PART_BASE)/6_final.odb
ROUTED_PART_CHAINS ?= $(PART_BASE)/scan_chains.txt
ROUTED_TOP_DB      ?= $(TOP_BASE)/6_final.odb
TOP_PART_VIEWS     ?= $(CURDIR)/build/views
TARGETS_WORK       ?= $(CURDIR)/$(CHECKS)/targets
FLOW_HOME          ?= /opt/orfs/flow

ROUTED_PART_FLOOR_MK ?= flow/pfp_part/floorplan.mk
ROUTED_TOP_CONFIG    ?= $(CURDIR)/flow/pfp_top/config.mk
ROUTED_TOP_SETTINGS  ?=
part-targets-routed:
	mkdir -p $(CHECKS)/targets
	PART_DB=$(ROUTED_PART_DB) PART_CHAINS=$(ROUTED_PART_CHAINS) PART_FLOOR_MK=$(ROUTED_PART_FLOOR_MK) PART_ROUTED=1 \
	  openroad -exit -no_init -threads 4 scripts/check_part_targets.tcl > $(CHECKS)/targets/part_routed.log 2>&1; \
	  status=$$?; cat $(CHECKS)/targets/part_routed.log; exit $$status

top-targets-routed:
	mkdir -p $(TARGETS_WORK)
	ODB_FILE=$(abspath $(ROUTED_TOP_DB)) TOP_ROUTED=1 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROUTED_TOP_CONFIG) WORK_HOME=$(TARGETS_WORK) NUM_CORES=4 \
	  PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) $(ROUTED_TOP_SETTINGS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_routed

.DEFAULT_GOAL := $(including_goal)
