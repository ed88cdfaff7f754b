# HAND-OFF VIEWS
# One folder a level for each build, in build/handoff/BUILD/LEVEL. Each
# OpenROAD session is a stage of flow/scripts/stage.py, so it runs again when
# the content of its inputs or of the stage before it changes. The thread
# count reaches the sessions through the environment, to keep it out of the
# stamps. The default goal of the including Makefile is handed back at the end.
handoff_including_goal := $(.DEFAULT_GOAL)

.PHONY: handoff-first handoff-eco handoff-fix handoff-check handoff-check-first handoff-check-eco handoff-check-fix

FLOW_HOME       ?= /opt/orfs/flow
HANDOFF         ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_SCRIPTS := $(CURDIR)/flow/handoff
HANDOFF_STAGE   := NUM_CORES=$(HANDOFF_THREADS) python3 $(CURDIR)/flow/scripts/stage.py
HANDOFF_LEVELS  := pfp_part pfp_top
HANDOFF_BUILDS  := first eco fix
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift

# BUILDS
# The post-ECO build extracts with the late kit's raised wire capacitance.
handoff_first_pfp_part := $(CURDIR)/build/flow_part/results/asap7/pfp_part/base/6_final
handoff_first_pfp_top  := $(CURDIR)/build/flow_top/results/asap7/pfp_top/base/6_final
handoff_first_views    := $(CURDIR)/build/views
handoff_first_rules    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
handoff_first_title    := first closure

handoff_eco_pfp_part   := $(CURDIR)/build/eco_part/6_final
handoff_eco_pfp_top    := $(CURDIR)/build/eco_top/6_final
handoff_eco_views      := $(CURDIR)/build/views_eco
handoff_eco_rules      := $(CURDIR)/build/kit_update/rcx_patterns.rules
handoff_eco_title      := post-ECO build

# The fix build is the functional ECO of the post-ECO top, over the post-ECO
# partition.
handoff_fix_pfp_part   := $(handoff_eco_pfp_part)
handoff_fix_pfp_top    := $(CURDIR)/build/eco_fix/6_final
handoff_fix_views      := $(handoff_eco_views)
handoff_fix_rules      := $(handoff_eco_rules)
handoff_fix_title      := fix build

# Sign-off configuration of each level in each build
handoff_first_signoff_pfp_part := pfp_part
handoff_first_signoff_pfp_top  := pfp_top
handoff_eco_signoff_pfp_part   := pfp_part_eco
handoff_eco_signoff_pfp_top    := pfp_top_eco
handoff_fix_signoff_pfp_part   := pfp_part_eco
handoff_fix_signoff_pfp_top    := pfp_top_fix

# CONSTRAINTS BY MODE
handoff_pfp_part_func_sdc  := $(CURDIR)/flow/pfp_part/constraints.sdc
handoff_pfp_part_shift_sdc := $(CURDIR)/flow/pfp_part/constraints.sdc
handoff_pfp_top_func_sdc   := $(CURDIR)/flow/pfp_top/constraints/pfp_top.sdc
handoff_pfp_top_shift_sdc  := $(CURDIR)/flow/pfp_top/constraints/pfp_top_shift.sdc

# Arguments: build, level
handoff_views_libs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_$(1)_views)/pfp_part_$(corner).lib)
# A build may name a flow folder of its own (handoff_BUILD_flow), settings
# of its own (handoff_BUILD_settings) and SDCs of its own
# (handoff_BUILD_LEVEL_MODE_sdc).
handoff_sdc = $(or $(handoff_$(1)_$(2)_$(3)_sdc),$(handoff_$(2)_$(3)_sdc))
handoff_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(or $(handoff_$(1)_flow),$(CURDIR)/flow)/$(2)/config.mk $(handoff_$(1)_settings) \
  WORK_HOME=$(HANDOFF)/work/$(1)/$(2) PART_VIEWS=$(handoff_$(1)_views) \
  HANDOFF_DB=$(handoff_$(1)_$(2)).odb HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)

# INPUTS
# The kit update is made ahead of the post-ECO build, whose SPEF reads its
# extraction rules.
# Arguments: build
define handoff_inputs
.PHONY: handoff-$(1)-inputs
handoff-$(1)-inputs: $(if $(filter eco fix,$(1)),kit-update)
	@missing=""; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(handoff_$(1)_$(level)).odb $(handoff_$(1)_$(level)).gds) \
	  $(call handoff_views_libs,$(1)) $(handoff_$(1)_rules); do \
	  [ -s $$$$file ] || missing="$$$$missing $$$$file"; \
	done; \
	if [ -n "$$$$missing" ]; then \
	  echo "handoff-$(1): the $(handoff_$(1)_title) is not complete, missing:$$$$missing"; exit 1; \
	fi
endef

# STAGES
# Parasitics, abstract, netlist and GDS first, then one session for each
# mode's SDC, which reads that SPEF. The partition's Liberty views are copied
# from the views written with its flow. The top's are written here, one
# corner a session, from the functional SDC. Each corner's session also
# measures the clock arrivals at every kind of sink of its level.
# Arguments: build, level
define handoff_level
.PHONY: handoff-$(1)-$(2) handoff-$(1)-$(2)-views $(foreach mode,$(HANDOFF_MODES),handoff-$(1)-$(2)-$(mode)) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-$(corner))

handoff-$(1)-$(2)-views: handoff-$(1)-inputs
	$(HANDOFF_STAGE) --name handoff-$(1)-$(2)-views --stamp $(HANDOFF)/stamps/$(1)-$(2)-views \
	  --inputs $(handoff_$(1)_$(2)).odb $(handoff_$(1)_$(2)).gds $(handoff_$(1)_rules) $(HANDOFF_SCRIPTS)/views.tcl \
	    $(if $(filter pfp_part,$(2)),$(call handoff_views_libs,$(1))) \
	  --outputs $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)) -- \
	  sh -c '$(call handoff_orfs,$(1),$(2)) HANDOFF_RULES=$(handoff_$(1)_rules) \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=views && \
	  cp $(handoff_$(1)_$(2)).gds $(HANDOFF)/$(1)/$(2)/$(2).gds \
	  $(if $(filter pfp_part,$(2)),&& cp $(call handoff_views_libs,$(1)) $(HANDOFF)/$(1)/$(2)/)'

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))

handoff-$(1)-$(2): $(foreach mode,$(HANDOFF_MODES),handoff-$(1)-$(2)-$(mode)) \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-$(1)-$(2)-$(corner))
endef

# Arguments: build, level, mode
define handoff_mode
handoff-$(1)-$(2)-$(3): handoff-$(1)-$(2)-views
	$(HANDOFF_STAGE) --name handoff-$(1)-$(2)-$(3) --stamp $(HANDOFF)/stamps/$(1)-$(2)-$(3) \
	  --after $(HANDOFF)/stamps/$(1)-$(2)-views \
	  --inputs $(call handoff_sdc,$(1),$(2),$(3)) $(HANDOFF_SCRIPTS)/constraints.tcl /opt/signoff/sdc.tcl \
	  --outputs $(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc -- \
	  $(call handoff_orfs,$(1),$(2)) HANDOFF_MODE=$(3) HANDOFF_SDC=$(call handoff_sdc,$(1),$(2),$(3)) \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/constraints.tcl RUN_LOG_NAME_STEM=sdc_$(3)
endef

# The partition's session checks its copied view against the arrivals.
# Arguments: build, level, corner
define handoff_corner
handoff-$(1)-$(2)-$(3): handoff-$(1)-$(2)-func
	$(HANDOFF_STAGE) --name handoff-$(1)-$(2)-$(3) --stamp $(HANDOFF)/stamps/$(1)-$(2)-$(3) \
	  --after $(HANDOFF)/stamps/$(1)-$(2)-func \
	  --inputs $(HANDOFF_SCRIPTS)/timing_model.tcl $(handoff_$(1)_views)/pfp_part_$(3).lib \
	  --outputs $(if $(filter pfp_top,$(2)),$(HANDOFF)/$(1)/$(2)/$(2)_$(3).lib) $(HANDOFF)/$(1)/$(2)/$(2)_$(3)_clocks.tsv -- \
	  $(call handoff_orfs,$(1),$(2)) HANDOFF_CORNER=$(3) \
	    $(if $(filter pfp_top,$(2)),HANDOFF_WRITE_MODEL=1 HANDOFF_TYPICAL_LIBS=$(handoff_$(1)_views)/pfp_part_typical.lib,HANDOFF_WRITE_MODEL=0) \
	    run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/timing_model.tcl RUN_LOG_NAME_STEM=lib_$(3)
endef

$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_inputs,$(build))))
$(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(build),$(level)))))

# CHECK
# Every file present and not empty, then each Liberty view and each SPEF read
# back in a fresh sta session. A folder is named after its level, and the
# top's folder needs the partition's beside it.
# Arguments: folders
define handoff_check
	@mkdir -p $(HANDOFF)/work; \
	failed=""; \
	for folder in $(abspath $(1)); do \
	  level=$$(basename $$folder); \
	  for step in files parasitics; do \
	    timeout $(HANDOFF_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	      DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk WORK_HOME=$(HANDOFF)/work/check NUM_CORES=$(HANDOFF_THREADS) \
	      OPENROAD_EXE=$$(command -v sta) HANDOFF_FOLDER=$$folder HANDOFF_CHECK_STEP=$$step \
	      run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/check.tcl RUN_LOG_NAME_STEM=check_$$step >$(HANDOFF)/work/check.log 2>&1; \
	    status=$$?; \
	    grep '^handoff-check:' $(HANDOFF)/work/check.log; \
	    if [ $$status -ne 0 ]; then \
	      failed="$$failed $$folder:$$step"; \
	      grep -q '^handoff-check:' $(HANDOFF)/work/check.log || tail -5 $(HANDOFF)/work/check.log; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed"; exit 1; fi; \
	echo "handoff-check: every folder is complete and its Liberty and SPEF parse"
endef

HANDOFF_CHECK ?= $(foreach build,$(HANDOFF_BUILDS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(build)/$(level)))
handoff-check:
	$(call handoff_check,$(HANDOFF_CHECK))

handoff-check-first:
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/first/$(level)))

handoff-check-eco:
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/eco/$(level)))

handoff-check-fix:
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/fix/$(level)))

# BUILDS
handoff-first: $(foreach level,$(HANDOFF_LEVELS),handoff-first-$(level))
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/first/$(level)))

handoff-eco: $(foreach level,$(HANDOFF_LEVELS),handoff-eco-$(level))
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/eco/$(level)))

handoff-fix: $(foreach level,$(HANDOFF_LEVELS),handoff-fix-$(level))
	$(call handoff_check,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/fix/$(level)))

# CLOCK TABLE
# The integration note's table of clock arrivals, from the timing-model
# sessions of one build. It is written into that build's folder and between
# the table's marks in the note, which is committed with it. An empty
# HANDOFF_NOTE leaves the note alone.
HANDOFF_TABLE_BUILD ?= first
HANDOFF_NOTE        ?= $(CURDIR)/doc/integration.rst
HANDOFF_CLOCK_RUN   ?= the $(handoff_$(HANDOFF_TABLE_BUILD)_title)
HANDOFF_CLOCK_MARK  ?= clock table

.PHONY: handoff-clock-table
handoff-clock-table:
	python3 $(HANDOFF_SCRIPTS)/clock_table.py $(HANDOFF)/$(HANDOFF_TABLE_BUILD) --run "$(HANDOFF_CLOCK_RUN)" \
	  --out $(HANDOFF)/$(HANDOFF_TABLE_BUILD)/clock_arrivals.rst $(if $(HANDOFF_NOTE),--note $(HANDOFF_NOTE) --mark "$(HANDOFF_CLOCK_MARK)")

# POWER TABLE
# The note's power and supply tables, from each level's sign-off folder of
# the same build, the abstracts of its hand-off folders and the top's bump
# feed points. HANDOFF_POWER_RUN names the run in the note.
HANDOFF_SIGNOFF   ?= $(CURDIR)/build/signoff
HANDOFF_POWER_RUN ?= the $(handoff_$(HANDOFF_TABLE_BUILD)_title)
HANDOFF_POWER_MARK ?= power table

.PHONY: handoff-power-table
handoff-power-table:
	python3 $(CURDIR)/scripts/handoff_power/power_table.py \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF_SIGNOFF)/$(handoff_$(HANDOFF_TABLE_BUILD)_signoff_$(level)),$(HANDOFF)/$(HANDOFF_TABLE_BUILD)/$(level)/$(level).lef) \
	  --sources $(CURDIR)/signoff/$(handoff_$(HANDOFF_TABLE_BUILD)_signoff_pfp_top).toml --run "$(HANDOFF_POWER_RUN)" \
	  --out $(HANDOFF)/$(HANDOFF_TABLE_BUILD)/power.rst $(if $(HANDOFF_NOTE),--note $(HANDOFF_NOTE) --mark "$(HANDOFF_POWER_MARK)")

.DEFAULT_GOAL := $(handoff_including_goal)
