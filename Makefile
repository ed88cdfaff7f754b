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

ci: model-test vectors-check fourstate eco-guards function-ci part-check part-targets early-ci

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

# The steps run side by side where one doesn't need another
# (SIGNOFF_JOBS at a time): the partition's judgements and its ECO while the
# top is built, the top's judgements while the top's ECO runs. Each build
# step and sub-make runs its own stages in order (-j1). A build step that
# fails stops what needs it, and a judgement that fails is listed; the run
# fails at the end if anything is listed in build/signoff/failed.txt.
SIGNOFF_JOBS   ?= 3
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SUBMAKE        := $(MAKE) -j1 --no-print-directory

.PHONY: so-all so-part so-top so-kit so-eco-part so-eco-top

so-part:
	$(SUBMAKE) -f flow/Makefile part-views NUM_CORES=$(NUM_CORES) || { echo part-build >> $(SIGNOFF_FAILED); exit 1; }
so-top: so-part
	$(SUBMAKE) -f flow/pfp_top/Makefile final NUM_CORES=$(NUM_CORES) || { echo top-build >> $(SIGNOFF_FAILED); exit 1; }
so-kit:
	$(SUBMAKE) kit-update || { echo kit-update >> $(SIGNOFF_FAILED); exit 1; }
so-eco-part: so-part so-kit
	$(SUBMAKE) eco-part NUM_CORES=$(NUM_CORES) || { echo eco-part-build >> $(SIGNOFF_FAILED); exit 1; }
so-eco-top: so-top so-eco-part
	$(SUBMAKE) eco-top NUM_CORES=$(NUM_CORES) || { echo eco-top-build >> $(SIGNOFF_FAILED); exit 1; }

# A judgement and the steps that it needs
define judge
.PHONY: so-$(1)
so-$(1): $(2)
	@echo "signoff: $(1)"
	@$(SUBMAKE) $(1) || echo $(1) >> $(SIGNOFF_FAILED)
endef
$(eval $(call judge,fourstate,))
$(eval $(call judge,signoff-part,so-part))
$(eval $(call judge,scan-sim-part,so-part))
$(eval $(call judge,part-targets-routed,so-part))
$(eval $(call judge,signoff-top,so-top))
$(eval $(call judge,scan-sim-top,so-top))
$(eval $(call judge,vt-mix,so-top))
$(eval $(call judge,top-targets-routed,so-top))
$(eval $(call judge,flat-timing,so-signoff-part so-signoff-top))
$(eval $(call judge,signoff-part-eco,so-eco-part))
$(eval $(call judge,scan-sim-part-eco,so-eco-part))
$(eval $(call judge,signoff-top-eco,so-eco-top))
$(eval $(call judge,scan-sim-top-eco,so-eco-top))
$(eval $(call judge,eco-banned-check,so-eco-top))
$(eval $(call judge,eco-floorplan-check,so-eco-top))
$(eval $(call judge,flat-timing-eco,so-signoff-part-eco so-signoff-top-eco))

SIGNOFF_STEPS := $(FIRST_CHECKS) $(ECO_CHECKS) signoff-part signoff-top signoff-part-eco signoff-top-eco
so-all: $(addprefix so-,$(SIGNOFF_STEPS))

signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) so-all || true
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: both levels, both builds and every own check passed"
