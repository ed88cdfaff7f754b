# Augite-PFP: build, test and sign-off entry points.

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff
CI_OUT    := build/signoff_ci

PART_RESULTS := build/flow_part/results/asap7/pfp_part/base
TOP_RESULTS  := build/flow_top/results/asap7/pfp_top/base

.PHONY: test ci function-ci fix-ci early-ci top-synth-ci part-place part-check part-targets part-cts top-place top-check \
        signoff-part signoff-top signoff

include tb/vectors.mk
include scripts/checks.mk
include eco/kit.mk
include flow/handoff.mk
include eco/pfp_part.mk
include eco/pfp_top.mk
include eco/fix/function.mk
include eco/pfp_top_fix.mk
include scripts/scan_enable.mk
include scripts/survivor_proofs.mk
include grade/grade.mk
include grade/floorplan.mk

# CI
test: ci

ci: model-test vectors-check mend-bench-old mend-bench-give-up fourstate survivor-proofs eco-guards stamp-settings settings-probe function-ci fix-ci part-check part-targets early-ci grade-ci

function-ci:
	$(SIGNOFF) run signoff/pfp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pfp_top -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_part.toml --only lock,design,bench,mutants --out $(CI_OUT)/pfp_part -j $(NUM_CORES)
	$(MAKE) --no-print-directory bench-probes

# The fix's testbench on its RTL, and on the RTL of release 1.0, where it
# must fail. Its sign-off configuration reads the late kit's extraction
# rules, which kit-update writes in seconds.
fix-ci: kit-update fix-sources
	$(SIGNOFF) run signoff/pfp_top_fix.toml --only lock,design,bench --out $(CI_OUT)/pfp_top_fix -j $(NUM_CORES)
	$(MAKE) --no-print-directory fix-bench-old fourstate-fix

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
# those databases, then the functional fix of the top on its late kit ECO.
# Every judgement then runs even when one before it has failed, so that one
# run lists every miss.
SIGNOFF_OUT    := build/signoff
SIGNOFF_FLAGS  ?=
ECO_FIX        ?= build/eco_fix
FIRST_CHECKS   := scan-sim-part scan-sim-top fourstate flat-timing vt-mix part-targets-routed top-targets-routed \
                  scan-enable-timing
ECO_CHECKS     := eco-banned-check eco-floorplan-check scan-sim-part-eco scan-sim-top-eco flat-timing-eco vt-mix-eco \
                  part-targets-routed-eco top-targets-routed-eco scan-enable-timing-eco
FIX_CHECKS     := fix-bench-old fourstate-fix eco-banned-check-fix eco-floorplan-check-fix scan-sim-top-fix \
                  flat-timing-fix vt-mix-fix top-targets-routed-fix scan-enable-timing-fix
SIGNOFF_CONFIGS := pfp_part pfp_top pfp_part_eco pfp_top_eco pfp_top_fix

signoff-part:
	$(SIGNOFF) run signoff/pfp_part.toml --out $(SIGNOFF_OUT)/pfp_part -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/pfp_top.toml --out $(SIGNOFF_OUT)/pfp_top -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-part-eco:
	$(SIGNOFF) run signoff/pfp_part_eco.toml --out $(SIGNOFF_OUT)/pfp_part_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco:
	$(SIGNOFF) run signoff/pfp_top_eco.toml --out $(SIGNOFF_OUT)/pfp_top_eco -j $(NUM_CORES) $(SIGNOFF_FLAGS)

FIX_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff-top-fix:
	$(SIGNOFF) run signoff/pfp_top_fix.toml --out $(SIGNOFF_OUT)/pfp_top_fix -j $(NUM_CORES) $(FIX_SIGNOFF_FLAGS)

# POST-ECO AND FIX BUILDS
# The first closure's scripts, pointed at the later databases
.PHONY: vt-mix-eco vt-mix-fix part-targets-routed-eco top-targets-routed-eco top-targets-routed-fix \
        scan-sim-part-eco scan-sim-top-eco scan-sim-top-fix flat-timing-eco flat-timing-fix \
        eco-banned-check-fix eco-floorplan-check-fix fourstate-fix

scan-sim-part-eco:
	$(MAKE) --no-print-directory scan-sim-part SCAN_PART_DB=$(ECO_PART)/6_final.odb CHECKS=build/checks/eco

scan-sim-top-eco:
	$(MAKE) --no-print-directory scan-sim-top SCAN_PART_DB=$(ECO_PART)/6_final.odb SCAN_TOP_DB=$(ECO_TOP)/6_final.odb \
	  CHECKS=build/checks/eco

# The fix's chains as its database holds them (make eco-fix-chains)
scan-sim-top-fix:
	$(MAKE) --no-print-directory scan-sim-top SCAN_PART_DB=$(ECO_PART)/6_final.odb SCAN_TOP_DB=$(ECO_FIX)/6_final.odb \
	  SCAN_TOP_CHAINS=$(ECO_FIX)/scan_chains.txt SCAN_TOP_LOG=$(ECO_FIX)/scan_chains.log CHECKS=build/checks/fix

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing SIGNOFF_PART=$(SIGNOFF_OUT)/pfp_part_eco SIGNOFF_TOP=$(SIGNOFF_OUT)/pfp_top_eco \
	  FLAT_REPORTS=build/checks/eco/flat_timing

flat-timing-fix:
	$(MAKE) --no-print-directory flat-timing SIGNOFF_PART=$(SIGNOFF_OUT)/pfp_part_eco SIGNOFF_TOP=$(SIGNOFF_OUT)/pfp_top_fix \
	  FLAT_REPORTS=build/checks/fix/flat_timing

vt-mix-eco:
	$(MAKE) --no-print-directory vt-mix VT_NETLISTS="$(ECO_PART)/6_final.v $(ECO_TOP)/6_final.v"

vt-mix-fix:
	$(MAKE) --no-print-directory vt-mix VT_NETLISTS="$(ECO_PART)/6_final.v $(ECO_FIX)/6_final.v"

part-targets-routed-eco:
	$(MAKE) --no-print-directory part-targets-routed ROUTED_PART_DB=$(ECO_PART)/6_final.odb CHECKS=build/checks/eco

top-targets-routed-eco:
	$(MAKE) --no-print-directory top-targets-routed ROUTED_TOP_DB=$(ECO_TOP)/6_final.odb \
	  TOP_PART_VIEWS=$(CURDIR)/build/views_eco TARGETS_WORK=$(CURDIR)/build/checks/eco/targets

top-targets-routed-fix:
	$(MAKE) --no-print-directory top-targets-routed ROUTED_TOP_DB=$(ECO_FIX)/6_final.odb \
	  TOP_PART_VIEWS=$(CURDIR)/build/views_eco TARGETS_WORK=$(CURDIR)/build/checks/fix/targets

eco-banned-check-fix:
	$(MAKE) --no-print-directory eco-banned-check ECO_TOP_DB=$(ECO_FIX)/6_final.odb

# The fix's floorplan against the first closure and against the late kit ECO
eco-floorplan-check-fix:
	$(MAKE) --no-print-directory eco-floorplan-check ECO_LEVELS=top ECO_TOP_DB=$(ECO_FIX)/6_final.odb
	$(MAKE) --no-print-directory eco-floorplan-check ECO_LEVELS=top FIRST_TOP_DB=$(ECO_TOP)/6_final.odb \
	  ECO_TOP_DB=$(ECO_FIX)/6_final.odb

fourstate-fix: fix-sources
	$(MAKE) --no-print-directory fourstate FOURSTATE_RTL=build/fix/src/rtl CHECKS=build/checks/fix

# STEPS
# The steps run side by side where one doesn't need another
# (SIGNOFF_JOBS at a time): the partition's judgements and its ECO while the
# top is built, the top's judgements while the top's ECO runs. Each build
# step and sub-make runs its own stages in order (-j1). A build step that
# fails stops what needs it, and a judgement that fails is listed; the run
# fails at the end if anything is listed in build/signoff/failed.txt.
# Two at a time: a top's detailed route takes about 17 GB, and a second
# route beside it with the judgements ran the machine out of memory.
SIGNOFF_JOBS   ?= 2
SIGNOFF_FAILED ?= $(SIGNOFF_OUT)/failed.txt
SIGNOFF_RUN    ?= $(SIGNOFF_OUT)/run.txt
SIGNOFF_GOAL   ?= so-all
SIGNOFF_DONE   ?= both levels, all three builds and every own check passed
SUBMAKE        := $(MAKE) -j1 --no-print-directory

.PHONY: so-all so-part so-top so-kit so-eco-part so-eco-top so-fix-sources so-fix-synth so-fix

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
so-fix-sources:
	$(SUBMAKE) fix-sources || { echo fix-sources >> $(SIGNOFF_FAILED); exit 1; }
so-fix-synth: so-part so-fix-sources
	$(SUBMAKE) eco-fix-synth NUM_CORES=$(NUM_CORES) || { echo fix-synth >> $(SIGNOFF_FAILED); exit 1; }
so-fix: so-eco-top so-fix-synth
	$(SUBMAKE) eco-fix NUM_CORES=$(NUM_CORES) || { echo fix-build >> $(SIGNOFF_FAILED); exit 1; }

# A judgement and the steps that it needs. Judgements run at a lower
# priority than the builds, which are the run's longest path.
define judge
.PHONY: so-$(1)
so-$(1): $(2)
	@echo "signoff: $(1)"
	@nice -n 10 $(SUBMAKE) $(1) || echo $(1) >> $(SIGNOFF_FAILED)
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
$(eval $(call judge,scan-enable-timing,so-signoff-part so-signoff-top))
$(eval $(call judge,signoff-part-eco,so-eco-part))
$(eval $(call judge,scan-sim-part-eco,so-eco-part))
$(eval $(call judge,part-targets-routed-eco,so-eco-part))
$(eval $(call judge,signoff-top-eco,so-eco-top))
$(eval $(call judge,scan-sim-top-eco,so-eco-top))
$(eval $(call judge,vt-mix-eco,so-eco-top))
$(eval $(call judge,top-targets-routed-eco,so-eco-top))
$(eval $(call judge,eco-banned-check,so-eco-top))
$(eval $(call judge,eco-floorplan-check,so-eco-top))
$(eval $(call judge,flat-timing-eco,so-signoff-part-eco so-signoff-top-eco))
$(eval $(call judge,scan-enable-timing-eco,so-signoff-part-eco so-signoff-top-eco))
$(eval $(call judge,fix-bench-old,so-fix-sources))
$(eval $(call judge,fourstate-fix,so-fix-sources))
$(eval $(call judge,signoff-top-fix,so-fix so-signoff-part-eco))
$(eval $(call judge,scan-sim-top-fix,so-fix))
$(eval $(call judge,vt-mix-fix,so-fix))
$(eval $(call judge,top-targets-routed-fix,so-fix))
$(eval $(call judge,eco-banned-check-fix,so-fix))
$(eval $(call judge,eco-floorplan-check-fix,so-fix))
$(eval $(call judge,flat-timing-fix,so-signoff-part-eco so-signoff-top-fix))
$(eval $(call judge,scan-enable-timing-fix,so-signoff-part-eco so-signoff-top-fix))

SIGNOFF_STEPS := $(FIRST_CHECKS) $(ECO_CHECKS) $(FIX_CHECKS) \
                 signoff-part signoff-top signoff-part-eco signoff-top-eco signoff-top-fix
SIGNOFF_EXTRA ?=
so-all: $(addprefix so-,$(SIGNOFF_STEPS) $(SIGNOFF_EXTRA))

# The run writes its commit, start, end and exit status to build/signoff/run.txt.
# A commit that moves while it runs is a failure of the run.
signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED) && touch $(SIGNOFF_FAILED)
	@{ echo "commit $$(git rev-parse HEAD 2>/dev/null || echo none)"; \
	   echo "changed files at start: $$(git status --porcelain --untracked-files=no 2>/dev/null | wc -l)"; \
	   echo "flags: NUM_CORES=$(NUM_CORES) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) FIX_SIGNOFF_FLAGS=$(FIX_SIGNOFF_FLAGS)"; \
	   echo "extra steps: $(SIGNOFF_EXTRA)"; \
	   echo "started $$(date -u +%FT%TZ)"; } > $(SIGNOFF_RUN)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_GOAL) || true
	@grep -q "^commit $$(git rev-parse HEAD 2>/dev/null || echo none)$$" $(SIGNOFF_RUN) || echo commit-moved >> $(SIGNOFF_FAILED)
	@status=0; [ -s $(SIGNOFF_FAILED) ] && status=1; \
	  { echo "ended $$(date -u +%FT%TZ)"; echo "failed: $$(cat $(SIGNOFF_FAILED) | tr '\n' ' ')"; echo "exit status $$status"; } >> $(SIGNOFF_RUN); \
	  if [ $$status -ne 0 ]; then echo "signoff: FAIL in" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "signoff: $(SIGNOFF_DONE)"

# RELEASE
# make signoff with the release bars, which compare the figures with
# runs/signoff.csv, and with the hand-off views of each build and the layout
# picture as steps of the same run. The four configurations of release 1.0
# are judged against its records, and the fix against the record of fix
# run 3.
.PHONY: release layout-image
RELEASE_STEPS := handoff-first handoff-eco handoff-fix handoff-note layout-image
$(eval $(call judge,handoff-note,so-handoff-fix so-signoff-part-eco so-signoff-top-fix))

# The integration note's clock and power tables, from the released build
.PHONY: handoff-note
HANDOFF_NOTE_RUN ?= the release run of 1.1
handoff-note:
	$(MAKE) --no-print-directory handoff-clock-table handoff-power-table HANDOFF_TABLE_BUILD=fix \
	  HANDOFF_CLOCK_RUN="the fix build, $(HANDOFF_NOTE_RUN)" HANDOFF_POWER_RUN="$(HANDOFF_NOTE_RUN)"
$(eval $(call judge,handoff-first,so-part so-top))
$(eval $(call judge,handoff-eco,so-eco-part so-eco-top))
$(eval $(call judge,handoff-fix,so-eco-part so-fix))
$(eval $(call judge,layout-image,so-fix))

release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_EXTRA="$(RELEASE_STEPS)"

# The routed top of the fix build, as the README shows it
layout-image:
	mkdir -p build/image
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(abspath $(ECO_FIX))/6_final.odb IMAGE=$(CURDIR)/build/image/pfp_top_route.png \
	  IMAGE_RESOLUTION=0.5 $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pfp_top/config.mk \
	  WORK_HOME=$(CURDIR)/build/image/work NUM_CORES=4 PART_VIEWS=$(CURDIR)/build/views_eco \
	  run RUN_SCRIPT=$(CURDIR)/flow/pfp_top/image.tcl RUN_LOG_NAME_STEM=route_image
	cp build/image/pfp_top_route.png doc/images/pfp_top_route.png

include grade/signoff.mk
include tests/settings/settings.mk
