# Included ahead of the root Makefile's own targets, so the default goal is
# handed back at the end.
kit_including_goal := $(.DEFAULT_GOAL)

FLOW_HOME    ?= /opt/orfs/flow
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE   ?= build/kit_update
KIT_TECH_LEF ?= $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: kit-update eco-floorplan-check eco-banned-check

# LATE KIT UPDATE
# READY holds the checksums of the four generated files, for sha256sum -c.
KIT_OUTPUTS := banned_cells.txt dont_use.txt rcx_patterns.rules setRC.tcl

kit-update: $(KIT_UPDATE)/READY

$(KIT_UPDATE)/READY: eco/kit/banned_cells.py eco/kit/scale_capacitance.py \
                     $(KIT_PLATFORM)/config.mk $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl
	rm -f $@
	mkdir -p $(KIT_UPDATE)
	python3 eco/kit/banned_cells.py --platform $(KIT_PLATFORM) --vt LVT RVT SLVT --out $(KIT_UPDATE)
	python3 eco/kit/scale_capacitance.py --rules $(KIT_PLATFORM)/rcx_patterns.rules \
	  --setrc $(KIT_PLATFORM)/setRC.tcl --tech-lef $(KIT_TECH_LEF) --out $(KIT_UPDATE)
	cd $(KIT_UPDATE) && sha256sum $(KIT_OUTPUTS) > READY.tmp && mv READY.tmp READY

# WHAT THE RAISED CAPACITANCE COSTS
# Each level's first closure, unchanged, timed on its flow constraints with
# the platform's extraction rules and then with the late kit's, one session
# each (eco/check/rc_cost.tcl); prints the slack of both and the difference.
# A measurement for the ECO records, not a pass or fail of the design; it
# fails when a session fails or prints no figure.
ECO_COST     ?= build/checks/eco/rc_cost
ECO_COST_THREADS ?= 4
ECO_COST_VIEWS ?= build/views

.PHONY: eco-rc-cost
eco-rc-cost: kit-update
	@set -e; for level in part top; do \
	  db=$$( [ $$level = part ] && echo $(abspath $(FIRST_PART_DB)) || echo $(abspath $(FIRST_TOP_DB)) ); \
	  sdc=$$( [ $$level = part ] && echo $(CURDIR)/flow/pfp_part/constraints.sdc || echo $(CURDIR)/flow/pfp_top/constraints/pfp_top.sdc ); \
	  [ -s $$db ] || { echo "eco-rc-cost: $$db is missing"; exit 1; }; \
	  for rules in stock raised; do \
	    out=$(CURDIR)/$(ECO_COST)/$$level; mkdir -p $$out; \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/pfp_$$level/config.mk \
	      WORK_HOME=$$out/work NUM_CORES=$(ECO_COST_THREADS) PART_VIEWS=$(abspath $(ECO_COST_VIEWS)) \
	      ECO_KIT=$(CURDIR)/$(KIT_UPDATE) ECO_COST_DB=$$db ECO_COST_SDC=$$sdc ECO_COST_RULES=$$rules \
	      ECO_COST_OUT=$$out run RUN_SCRIPT=$(CURDIR)/eco/check/rc_cost.tcl RUN_LOG_NAME_STEM=rc_cost_$$rules \
	      > $$out/$$rules.log 2>&1 || { tail -5 $$out/$$rules.log; exit 1; }; \
	    grep "^rc_cost: " $$out/$$rules.log > $$out/$$rules.txt || { echo "eco-rc-cost: no figure in $$out/$$rules.log"; exit 1; }; \
	  done; \
	  python3 $(CURDIR)/eco/check/rc_cost.py pfp_$$level $$out/stock.txt $$out/raised.txt; \
	done

# ECO CHECKS
# First-closure and post-ECO databases of both levels. ECO_LEVELS picks the
# levels that eco-floorplan-check compares.
FIRST_PART_DB ?= build/flow_part/results/asap7/pfp_part/base/6_final.odb
FIRST_TOP_DB  ?= build/flow_top/results/asap7/pfp_top/base/6_final.odb
ECO_PART_DB   ?= build/eco_part/6_final.odb
ECO_TOP_DB    ?= build/eco_top/6_final.odb
ECO_LEVELS    ?= part top
ECO_CHECK_TIMEOUT ?= 900

eco-floorplan-check:
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	  case $$level in \
	    part) start=$(FIRST_PART_DB); final=$(ECO_PART_DB) ;; \
	    top)  start=$(FIRST_TOP_DB);  final=$(ECO_TOP_DB) ;; \
	    *)    echo "eco-floorplan-check: unknown level $$level"; exit 2 ;; \
	  esac; \
	  timeout $(ECO_CHECK_TIMEOUT) openroad -python -exit eco/check/floorplan_check.py \
	    --level $$level --start $$start --final $$final || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-floorplan-check: FAIL in$$failed"; exit 1; fi

eco-banned-check: $(KIT_UPDATE)/READY
	timeout $(ECO_CHECK_TIMEOUT) openroad -python -exit eco/check/banned_check.py \
	  --banned $(KIT_UPDATE)/banned_cells.txt --part $(ECO_PART_DB) --top $(ECO_TOP_DB)

.DEFAULT_GOAL := $(kit_including_goal)
