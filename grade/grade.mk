# SPEED GRADE 1.10 GHz (release 1.2)
# A new first closure of both levels at a core clock of 909 ps, on the
# updated kit from synthesis on, in build folders of its own. The grade
# builds release 1.1's RTL (the frozen RTL with eco/fix/rtl.patch, from make
# fix-sources) and release 1.1's flow, each copied and changed by the
# grade's patches:
#
#   grade/flow.patch   periods, the kit's banned cells and its files as
#                      stage inputs, on a copy of flow/
#   grade/rtl.patch    the grade's RTL changes, on a copy of release 1.1's
#                      RTL (absent: none)
#
# Release 1.1's files are not changed by any of it. The updated kit's wire
# estimates (setRC.tcl) and extraction rules come in through a run-time
# platform folder, the kit's own with those two files taken from make
# kit-update. Included from the root Makefile, so its default goal is kept.
grade_including_goal := $(.DEFAULT_GOAL)

GRADE          ?= build/grade
GRADE_ABS       = $(abspath $(GRADE))
GRADE_SRC       = $(GRADE)/src
GRADE_PLATFORMS = $(GRADE_ABS)/platforms
GRADE_KIT_DIR   = $(abspath $(KIT_UPDATE))
GRADE_RTL_PATCH = grade/rtl.patch
# Units that the RTL patch adds, ahead of the top in the design files
GRADE_ADDED_UNITS = pfp_cfg_stage.sv pfp_event_stage.sv
GRADE_PART_RESULTS = $(GRADE)/flow_part/results/asap7/pfp_part/base
GRADE_TOP_RESULTS  = $(GRADE)/flow_top/results/asap7/pfp_top/base

# The settings of both flows in the grade, on the flow's own command line
GRADE_FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) GRADE_KIT=$(GRADE_KIT_DIR) PLATFORM_HOME=$(GRADE_PLATFORMS)
GRADE_PART_MAKE = $(MAKE) --no-print-directory -f $(GRADE_SRC)/flow/Makefile $(GRADE_FLOW_SETTINGS) \
  PART_WORK=$(GRADE_ABS)/flow_part VIEWS=$(GRADE_ABS)/views
# The top reads the grade's partition views. A trial of the top may name
# another build's views and a work folder of its own.
GRADE_PART_VIEWS ?= $(GRADE_ABS)/views
GRADE_TOP_WORK   ?= $(GRADE_ABS)/flow_top
GRADE_TOP_MAKE  = $(MAKE) --no-print-directory -f $(GRADE_SRC)/flow/pfp_top/Makefile $(GRADE_FLOW_SETTINGS) \
  WORK=$(GRADE_TOP_WORK) PART_VIEWS=$(GRADE_PART_VIEWS)

.PHONY: grade-sources grade-platform grade-designs grade-part-place grade-part-grt grade-part-check grade-part \
  grade-top-place grade-top-grt grade-top

# SOURCES
# The copies are made in a folder of their own and take the place of the
# last ones only when they differ, so that a stage's inputs keep their
# content, whatever their dates.
grade-sources: fix-sources kit-update
	mkdir -p $(GRADE)
	$(eval grade_new := $(GRADE)/src.$(shell echo $$$$))
	rm -rf $(grade_new)
	mkdir -p $(grade_new)
	cp -r $(FIX_SRC)/rtl flow $(grade_new)/
	$(call source_patch,$(grade_new),grade/flow.patch,grade-sources)
	cp $(GRADE_PART_FLOOR_REFERENCE) $(grade_new)/flow/pfp_part/released_floorplan.json
	cp -r $(grade_new)/rtl $(grade_new)/rtl_top
	$(call source_patch,$(grade_new)/rtl_top,$(GRADE_RTL_PATCH),grade-sources)
	@for file in $(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pfp_part.json'))['files']))")); do \
	  cmp -s $(grade_new)/rtl/$$file $(grade_new)/rtl_top/$$file || \
	    { echo "grade-sources: FAIL, $(GRADE_RTL_PATCH) changes $$file, a unit of the partition"; exit 1; }; \
	done
	@if [ -d $(GRADE_SRC) ] && diff -r -q $(grade_new) $(GRADE_SRC) > /dev/null; then \
	  rm -rf $(grade_new); echo "grade-sources: $(GRADE_SRC) is up to date"; \
	else \
	  rm -rf $(GRADE_SRC) && mv -T $(grade_new) $(GRADE_SRC); \
	fi
	$(MAKE) --no-print-directory grade-platform grade-designs

# The kit's platform folder as links, with the updated kit's wire estimates
# and extraction rules in place of the stock ones. Judges of a release run
# call this side by side while flows read the folder, so a new copy is built
# apart and takes the old one's place only when a link differs.
grade-platform: kit-update
	$(eval platform_new := $(GRADE_PLATFORMS).new.$(shell echo $$$$))
	rm -rf $(platform_new)
	mkdir -p $(platform_new)/asap7
	for entry in $(FLOW_HOME)/platforms/asap7/*; do \
	  ln -s $$entry $(platform_new)/asap7/ || exit 1; \
	done
	for file in setRC.tcl rcx_patterns.rules; do \
	  test -f $(GRADE_KIT_DIR)/$$file || { echo "grade-platform: $(GRADE_KIT_DIR)/$$file is missing"; exit 1; }; \
	  rm $(platform_new)/asap7/$$file && ln -s $(GRADE_KIT_DIR)/$$file $(platform_new)/asap7/$$file || exit 1; \
	done
	@links() { (cd $$1 && find . -printf '%p %l\n' | sort); }; \
	if [ -d $(GRADE_PLATFORMS) ] && [ "$$(links $(platform_new))" = "$$(links $(GRADE_PLATFORMS))" ]; then \
	  rm -rf $(platform_new); echo "grade-platform: $(GRADE_PLATFORMS) is up to date"; \
	else \
	  rm -rf $(GRADE_PLATFORMS) && mv -T $(platform_new) $(GRADE_PLATFORMS); \
	fi

# The grade's design files for sign-off, on the grade's RTL and at its
# period. The partition's takes release 1.1's bench, as make fix-sources
# gives it to the top. Each file is written apart and moved in only when it
# differs, for the same reason as the platform folder. The same die is also
# judged at 952 ps against release 1.1's limits (signoff/pfp_*_1050.toml),
# with design files at that period. Of the constraints, only the top's
# functional ones differ from release 1.1's beyond the period, so they are
# copied with the period changed.
grade_keep_or_move = { cmp -s $(1).$$$$ $(1) && rm $(1).$$$$ || mv $(1).$$$$ $(1); }
grade-designs:
	python3 grade/design_json.py --design $(FIX_DESIGN) --rtl $(GRADE_SRC)/rtl_top --period-ns 0.909 \
	  --add $(GRADE_ADDED_UNITS) --out $(GRADE)/design.json.$$$$ && $(call grade_keep_or_move,$(GRADE)/design.json)
	python3 eco/fix/design_json.py --design designs/pfp_part.json --src $(FIX_SRC) --runs $(FIX_RUNS) \
	  --out $(GRADE)/pfp_part_fix.json.$$$$ && $(call grade_keep_or_move,$(GRADE)/pfp_part_fix.json)
	python3 grade/design_json.py --design $(GRADE)/pfp_part_fix.json --rtl $(GRADE_SRC)/rtl --period-ns 0.909 \
	  --out $(GRADE)/pfp_part.json.$$$$ && $(call grade_keep_or_move,$(GRADE)/pfp_part.json)
	python3 grade/design_json.py --design $(FIX_DESIGN) --rtl $(GRADE_SRC)/rtl_top --period-ns 0.952 \
	  --add $(GRADE_ADDED_UNITS) --out $(GRADE)/design_1050.json.$$$$ && $(call grade_keep_or_move,$(GRADE)/design_1050.json)
	python3 grade/design_json.py --design $(GRADE)/pfp_part_fix.json --rtl $(GRADE_SRC)/rtl --period-ns 0.952 \
	  --out $(GRADE)/pfp_part_1050.json.$$$$ && $(call grade_keep_or_move,$(GRADE)/pfp_part_1050.json)
	mkdir -p $(GRADE)/sdc_1050
	sed 's/^set core_period 909$$/set core_period 952/' $(GRADE_SRC)/flow/pfp_top/constraints/pfp_top.sdc \
	  > $(GRADE)/sdc_1050/pfp_top.sdc.$$$$ && \
	test "$$(diff $(GRADE_SRC)/flow/pfp_top/constraints/pfp_top.sdc $(GRADE)/sdc_1050/pfp_top.sdc.$$$$ | grep -c '^>')" = 1 || \
	  { echo "grade-designs: FAIL, the top's constraints do not set core_period 909 on one line"; exit 1; }; \
	$(call grade_keep_or_move,$(GRADE)/sdc_1050/pfp_top.sdc)

# PARTITION
grade-part-place: grade-sources
	$(GRADE_PART_MAKE) part-place

grade-part-grt: grade-sources
	$(GRADE_PART_MAKE) part-grt

grade-part-check: grade-sources
	$(GRADE_PART_MAKE) part-check

grade-part: grade-sources
	$(GRADE_PART_MAKE) part-views

# TOP
grade-top-place: grade-sources
	$(GRADE_TOP_MAKE) place place_report

grade-top-grt: grade-sources
	$(GRADE_TOP_MAKE) grt grt_report

grade-top: grade-part
	$(GRADE_TOP_MAKE) final final_report

# HAND-OFF VIEWS
# The hand-off of flow/handoff.mk for the grade's build, with the grade's
# flow, platform and constraints
handoff_grade_pfp_part := $(GRADE_ABS)/flow_part/results/asap7/pfp_part/base/6_final
handoff_grade_pfp_top  := $(GRADE_ABS)/flow_top/results/asap7/pfp_top/base/6_final
handoff_grade_views    := $(GRADE_ABS)/views
handoff_grade_rules    := $(GRADE_KIT_DIR)/rcx_patterns.rules
handoff_grade_title    := speed grade
handoff_grade_flow     := $(abspath $(GRADE_SRC))/flow
handoff_grade_settings := PLATFORM_HOME=$(GRADE_PLATFORMS)
handoff_grade_signoff_pfp_part := pfp_part_1100
handoff_grade_signoff_pfp_top  := pfp_top_1100
handoff_grade_pfp_part_func_sdc  := $(handoff_grade_flow)/pfp_part/constraints.sdc
handoff_grade_pfp_part_shift_sdc := $(handoff_grade_flow)/pfp_part/constraints.sdc
handoff_grade_pfp_top_func_sdc   := $(handoff_grade_flow)/pfp_top/constraints/pfp_top.sdc
handoff_grade_pfp_top_shift_sdc  := $(handoff_grade_flow)/pfp_top/constraints/pfp_top_shift.sdc

$(eval $(call handoff_inputs,grade))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,grade,$(level))))

.PHONY: grade-handoff grade-layout-image
grade-handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-grade-$(level))
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/grade/$(level)))

# The integration note's clock and power tables of the grade, between marks
# of their own
GRADE_NOTE_RUN ?= the grade's build
.PHONY: grade-handoff-note
grade-handoff-note:
	$(MAKE) --no-print-directory handoff-clock-table handoff-power-table HANDOFF_TABLE_BUILD=grade \
	  HANDOFF_CLOCK_MARK="grade clock table" HANDOFF_POWER_MARK="grade power table" \
	  HANDOFF_CLOCK_RUN="$(GRADE_NOTE_RUN)" HANDOFF_POWER_RUN="$(GRADE_NOTE_RUN)"

# The grade's routed top, as the README shows it
grade-layout-image:
	mkdir -p $(GRADE)/image
	QT_QPA_PLATFORM=offscreen ODB_FILE=$(GRADE_ABS)/flow_top/results/asap7/pfp_top/base/6_final.odb \
	  IMAGE=$(GRADE_ABS)/image/pfp_top_1100_route.png IMAGE_RESOLUTION=0.5 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(handoff_grade_flow)/pfp_top/config.mk PLATFORM_HOME=$(GRADE_PLATFORMS) \
	  WORK_HOME=$(GRADE_ABS)/image/work NUM_CORES=4 PART_VIEWS=$(GRADE_ABS)/views \
	  run RUN_SCRIPT=$(handoff_grade_flow)/pfp_top/image.tcl RUN_LOG_NAME_STEM=route_image
	cp $(GRADE)/image/pfp_top_1100_route.png doc/images/pfp_top_1100_route.png

# CI
# The grade's lock, design and bench, the lock and design of its
# configurations at 952 ps, and its partition through global placement with
# the early sign-off on it
.PHONY: grade-ci
grade-ci: grade-sources
	$(SIGNOFF) run signoff/pfp_top_1100.toml --only lock,design,bench --out $(CI_OUT)/pfp_top_1100 -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_part_1100.toml --only lock,design,bench --out $(CI_OUT)/pfp_part_1100 -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_top_1050.toml --only lock,design --out $(CI_OUT)/pfp_top_1050 -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_part_1050.toml --only lock,design --out $(CI_OUT)/pfp_part_1050 -j $(NUM_CORES)
	$(GRADE_PART_MAKE) part-check
	$(SIGNOFF) run signoff/pfp_part_1100.toml --early $(GRADE_PART_RESULTS)/3_3_place_gp.odb \
	  --out $(CI_OUT)/pfp_part_1100.early -j $(NUM_CORES)

# OWN CHECKS
# Release 1.1's checks, pointed at the grade's build, its constraints and
# its sign-off folders
GRADE_CHECKS       = build/checks/grade
GRADE_SIGNOFF_PART = build/signoff/pfp_part_1100
GRADE_SIGNOFF_TOP  = build/signoff/pfp_top_1100
GRADE_TOP_SDC      = $(GRADE_SRC)/flow/pfp_top/constraints

.PHONY: grade-fourstate grade-scan-sim-part grade-scan-sim-top grade-flat-timing grade-vt-mix \
  grade-part-targets-routed grade-top-targets-routed grade-scan-enable-timing grade-banned-check \
  grade-flat-timing-1050 grade-scan-enable-timing-1050

grade-fourstate: grade-sources
	$(MAKE) --no-print-directory fourstate FOURSTATE_RTL=$(GRADE_SRC)/rtl_top CHECKS=$(GRADE_CHECKS)

grade-scan-sim-part:
	$(MAKE) --no-print-directory scan-sim-part SCAN_PART_DB=$(GRADE_PART_RESULTS)/6_final.odb \
	  SCAN_PART_CHAINS=$(GRADE_PART_RESULTS)/scan_chains.txt CHECKS=$(GRADE_CHECKS)

grade-scan-sim-top:
	$(MAKE) --no-print-directory scan-sim-top SCAN_PART_DB=$(GRADE_PART_RESULTS)/6_final.odb \
	  SCAN_PART_CHAINS=$(GRADE_PART_RESULTS)/scan_chains.txt SCAN_TOP_DB=$(GRADE_TOP_RESULTS)/6_final.odb \
	  SCAN_TOP_CHAINS=$(GRADE_TOP_RESULTS)/scan_chains.txt \
	  SCAN_TOP_LOG=$(GRADE)/flow_top/logs/asap7/pfp_top/base/4_1_cts.log CHECKS=$(GRADE_CHECKS)

grade-flat-timing:
	$(MAKE) --no-print-directory flat-timing SIGNOFF_PART=$(GRADE_SIGNOFF_PART) SIGNOFF_TOP=$(GRADE_SIGNOFF_TOP) \
	  FLAT_SDC_FUNC=$(GRADE_TOP_SDC)/pfp_top.sdc FLAT_SDC_SHIFT=$(GRADE_TOP_SDC)/pfp_top_shift.sdc \
	  FLAT_REPORTS=$(GRADE_CHECKS)/flat_timing

# The same checks at 952 ps, on the sign-off folders of pfp_part_1050 and
# pfp_top_1050 and with the constraints that those read
grade-flat-timing-1050:
	$(MAKE) --no-print-directory flat-timing SIGNOFF_PART=build/signoff/pfp_part_1050 \
	  SIGNOFF_TOP=build/signoff/pfp_top_1050 FLAT_SDC_FUNC=$(GRADE)/sdc_1050/pfp_top.sdc \
	  FLAT_SDC_SHIFT=flow/pfp_top/constraints/pfp_top_shift.sdc FLAT_REPORTS=$(GRADE_CHECKS)/flat_timing_1050

grade-scan-enable-timing-1050:
	$(MAKE) --no-print-directory scan-enable-timing SIGNOFF_PART=build/signoff/pfp_part_1050 \
	  SIGNOFF_TOP=build/signoff/pfp_top_1050 SCAN_ENABLE_PART_SDC=flow/pfp_part/constraints.sdc \
	  SCAN_ENABLE_TOP_SDC=flow/pfp_top/constraints/pfp_top_shift.sdc \
	  SCAN_ENABLE_REPORTS=$(GRADE_CHECKS)/scan_enable_1050

grade-vt-mix:
	$(MAKE) --no-print-directory vt-mix VT_NETLISTS="$(GRADE_PART_RESULTS)/6_final.v $(GRADE_TOP_RESULTS)/6_final.v"

# The partition's utilization follows from the released outline, at most 60%
grade-part-targets-routed:
	PART_UTILIZATION_LIMIT=60 $(MAKE) --no-print-directory part-targets-routed \
	  ROUTED_PART_DB=$(GRADE_PART_RESULTS)/6_final.odb ROUTED_PART_CHAINS=$(GRADE_PART_RESULTS)/scan_chains.txt \
	  ROUTED_PART_FLOOR_MK=$(GRADE_SRC)/flow/pfp_part/floorplan.mk CHECKS=$(GRADE_CHECKS)

grade-top-targets-routed:
	$(MAKE) --no-print-directory top-targets-routed ROUTED_TOP_DB=$(GRADE_TOP_RESULTS)/6_final.odb \
	  ROUTED_TOP_CONFIG=$(abspath $(GRADE_SRC))/flow/pfp_top/config.mk ROUTED_TOP_SETTINGS="PLATFORM_HOME=$(GRADE_PLATFORMS)" \
	  TOP_PART_VIEWS=$(GRADE_ABS)/views TARGETS_WORK=$(CURDIR)/$(GRADE_CHECKS)/targets

grade-scan-enable-timing:
	$(MAKE) --no-print-directory scan-enable-timing SIGNOFF_PART=$(GRADE_SIGNOFF_PART) SIGNOFF_TOP=$(GRADE_SIGNOFF_TOP) \
	  SCAN_ENABLE_PART_SDC=$(GRADE_SRC)/flow/pfp_part/constraints.sdc SCAN_ENABLE_TOP_SDC=$(GRADE_TOP_SDC)/pfp_top_shift.sdc \
	  SCAN_ENABLE_REPORTS=$(GRADE_CHECKS)/scan_enable

grade-banned-check:
	$(MAKE) --no-print-directory eco-banned-check ECO_PART_DB=$(GRADE_PART_RESULTS)/6_final.odb \
	  ECO_TOP_DB=$(GRADE_TOP_RESULTS)/6_final.odb

.DEFAULT_GOAL := $(grade_including_goal)
