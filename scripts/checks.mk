# Project checks outside signoff: scan shift simulation, X after reset and
# flat timing across the hierarchy. Each writes under build/checks.

CHECKS          := build/checks
PART_BASE       := build/flow_part/results/asap7/pfp_part/base
TOP_BASE        := build/flow_top/results/asap7/pfp_top/base
SRAM_MODELS     := $(sort $(wildcard rtl/sram_models/*.v))

.PHONY: scan-sim-part scan-sim-top fourstate flat-timing

# SCAN SHIFT SIMULATION
# Set SCAN_PART_DB and SCAN_TOP_DB to 6_final.odb once the levels are routed.
SCAN_PART_DB     ?= $(PART_BASE)/3_place.odb
SCAN_PART_CHAINS ?= $(PART_BASE)/scan_chains.txt
SCAN_TOP_DB      ?= $(TOP_BASE)/3_place.odb
SCAN_TOP_LOG     ?= build/flow_top/logs/asap7/pfp_top/base/3_3_place_gp.log

scan-sim-part:
	mkdir -p $(CHECKS)/scan_part
	CHECK_DB=$(SCAN_PART_DB) CHECK_NETLIST=$(CHECKS)/scan_part/pfp_part.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_part/write_netlist.log
	python3 scripts/scan/scan_sim.py --top pfp_part --netlist $(CHECKS)/scan_part/pfp_part.v \
	  $(addprefix --model ,$(SRAM_MODELS)) --chains $(SCAN_PART_CHAINS) --work $(CHECKS)/scan_part

# The top flow lists its own chains only in its log; chains 0 to 31 are the
# partitions' four chains in instance order.
scan-sim-top:
	mkdir -p $(CHECKS)/scan_top
	CHECK_DB=$(SCAN_PART_DB) CHECK_NETLIST=$(CHECKS)/scan_top/pfp_part.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_top/write_part_netlist.log
	CHECK_DB=$(SCAN_TOP_DB) CHECK_NETLIST=$(CHECKS)/scan_top/pfp_top.v \
	  openroad -no_init -exit scripts/scan/write_netlist.tcl > $(CHECKS)/scan_top/write_top_netlist.log
	python3 scripts/scan/scan_sim.py --top pfp_top --netlist $(CHECKS)/scan_top/pfp_top.v \
	  --netlist $(CHECKS)/scan_top/pfp_part.v $(addprefix --model ,$(SRAM_MODELS)) \
	  --partition-chains $(SCAN_PART_CHAINS) --partitions 8 --chains-log $(SCAN_TOP_LOG) \
	  --work $(CHECKS)/scan_top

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
