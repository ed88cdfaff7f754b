# Augite-PFP: build, test and sign-off entry points.

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff
CI_OUT    := build/signoff_ci

PART_RESULTS := build/flow_part/results/asap7/pfp_part/base
TOP_RESULTS  := build/flow_top/results/asap7/pfp_top/base

.PHONY: test ci function-ci early-ci top-synth-ci part-place part-check part-targets part-cts top-place top-check \
        signoff-part signoff-top signoff

include tb/vectors.mk
include scripts/checks.mk
include eco/kit.mk
include flow/handoff.mk
include eco/pfp_part.mk
include eco/pfp_top.mk

# CI
test: ci

ci: model-test vectors-check fourstate function-ci part-check part-targets early-ci

function-ci:
	$(SIGNOFF) run signoff/pfp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pfp_top -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_part.toml --only lock,design,bench,mutants --out $(CI_OUT)/pfp_part -j $(NUM_CORES)
	$(MAKE) --no-print-directory bench-probes

early-ci: part-check top-synth-ci
	$(SIGNOFF) run signoff/pfp_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/pfp_part.early -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_top.toml --early $(TOP_CI_RESULTS)/1_2_yosys_early.v --out $(CI_OUT)/pfp_top.early -j $(NUM_CORES)

# The top's netlist for CI, synthesized with pfp_part as a black box: the
# partition's own views exist only after its routing, which CI does not run.
# The SRAM views stand in for PART_LIB_SLOW, so that the partition's RTL
# elaborates around its macros. The black box keeps the RTL's parameters,
# which STA cannot read, so they are dropped from the copy that is judged.
TOP_CI_WORK    := $(CURDIR)/build/flow_top_ci
TOP_CI_RESULTS := $(TOP_CI_WORK)/results/asap7/pfp_top/base
SRAM_LIBS      := $(foreach m,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

top-synth-ci:
	rm -rf $(TOP_CI_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pfp_top/config.mk \
	  WORK_HOME=$(TOP_CI_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
	  TOP_VERILOG_FILES="$(sort $(wildcard $(CURDIR)/rtl/*.sv))" \
	  PART_LIB_SLOW="$(SRAM_LIBS)" PART_LIB_FAST= PART_LEF= PART_GDS= \
	  do-yosys-canonicalize do-yosys
	python3 scripts/strip_blackbox_params.py pfp_part $(TOP_CI_RESULTS)/1_2_yosys.v $(TOP_CI_RESULTS)/1_2_yosys_early.v

# PARTITION
part-place:
	$(MAKE) -f flow/Makefile part-place NUM_CORES=$(NUM_CORES)

part-check:
	$(MAKE) -f flow/Makefile part-check NUM_CORES=$(NUM_CORES)

part-targets: part-check
	PART_DB=$(PART_RESULTS)/3_3_place_gp.odb PART_CHAINS=$(PART_RESULTS)/scan_chains.txt \
	  PART_FLOOR_MK=flow/pfp_part/floorplan.mk openroad -exit -no_init scripts/check_part_targets.tcl

part-cts:
	$(MAKE) -f flow/Makefile part-cts NUM_CORES=$(NUM_CORES)

# TOP
top-place:
	$(MAKE) -f flow/pfp_top/Makefile place

top-check:
	$(MAKE) -f flow/pfp_top/Makefile check

# SIGN-OFF
# The first closure of both levels is built to GDS first, the partition with
# its views, which the top reads, then the late kit ECO of both levels on
# those databases. Every judgement then runs even when one before it has
# failed, so that one run lists every miss.
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  ?=
FIRST_CHECKS   := scan-sim-part scan-sim-top fourstate flat-timing vt-mix part-targets-routed top-targets-routed
ECO_CHECKS     := eco-banned-check eco-floorplan-check scan-sim-part-eco scan-sim-top-eco flat-timing-eco

signoff-part:
	$(SIGNOFF) run signoff/pfp_part.toml --out $(SIGNOFF_OUT)/pfp_part -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/pfp_top.toml --out $(SIGNOFF_OUT)/pfp_top -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-part-eco:
	$(SIGNOFF) run signoff/pfp_part_eco.toml --out $(SIGNOFF_OUT)/pfp_part_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco:
	$(SIGNOFF) run signoff/pfp_top_eco.toml --out $(SIGNOFF_OUT)/pfp_top_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# The post-ECO databases through the same scripts
scan-sim-part-eco:
	$(MAKE) --no-print-directory scan-sim-part SCAN_PART_DB=$(ECO_PART)/6_final.odb CHECKS=build/checks/eco

scan-sim-top-eco:
	$(MAKE) --no-print-directory scan-sim-top SCAN_PART_DB=$(ECO_PART)/6_final.odb SCAN_TOP_DB=$(ECO_TOP)/6_final.odb \
	  CHECKS=build/checks/eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing SIGNOFF_PART=$(SIGNOFF_OUT)/pfp_part_eco SIGNOFF_TOP=$(SIGNOFF_OUT)/pfp_top_eco \
	  FLAT_REPORTS=build/checks/eco/flat_timing

signoff:
	$(MAKE) -f flow/Makefile part-views NUM_CORES=$(NUM_CORES)
	$(MAKE) -f flow/pfp_top/Makefile final NUM_CORES=$(NUM_CORES)
	@failed=""; \
	$(MAKE) --no-print-directory kit-update eco-part eco-top NUM_CORES=$(NUM_CORES) || failed=" eco-build"; \
	for step in signoff-part signoff-top $(FIRST_CHECKS) signoff-part-eco signoff-top-eco $(ECO_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: both levels, both builds and every own check passed"
