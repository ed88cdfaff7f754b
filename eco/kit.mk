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
