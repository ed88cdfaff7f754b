# Included ahead of the root Makefile's own targets, so the default goal is
# handed back at the end.
grade_floorplan_including_goal := $(.DEFAULT_GOAL)

GRADE_FLOOR_TIMEOUT ?= 900
GRADE_FLOOR_LEVELS  ?= part top
GRADE_PART_FLOOR_DB ?= build/grade/flow_part/results/asap7/pfp_part/base/6_final.odb
GRADE_TOP_FLOOR_DB  ?= build/grade/flow_top/results/asap7/pfp_top/base/6_final.odb
GRADE_FLOOR_BAD_DB  ?= $(GRADE_PART_FLOOR_DB)
GRADE_PART_FLOOR_REFERENCE = grade/reference/pfp_part.floorplan.json
GRADE_TOP_FLOOR_REFERENCE  = grade/reference/pfp_top.floorplan.json
# Changes from release 1.1's top floorplan that a report calls for, each with
# its cause (grade/floorplan_reference.py, NAMED CHANGES)
GRADE_TOP_FLOOR_CHANGES    = grade/reference/pfp_top.changes.json

.PHONY: grade-floorplan-check grade-floorplan-bad grade-floorplan-reference

# RELEASED FLOORPLAN
# The grade's databases against release 1.1's floorplan figures, kept in
# grade/reference because the grade builds in an empty folder.
grade-floorplan-check:
	@failed=""; \
	for level in $(GRADE_FLOOR_LEVELS); do \
	  case $$level in \
	    part) db=$(GRADE_PART_FLOOR_DB); reference=$(GRADE_PART_FLOOR_REFERENCE); changes="" ;; \
	    top)  db=$(GRADE_TOP_FLOOR_DB);  reference=$(GRADE_TOP_FLOOR_REFERENCE); \
	          changes="--changes $(GRADE_TOP_FLOOR_CHANGES)" ;; \
	    *)    echo "grade-floorplan-check: unknown level $$level"; exit 2 ;; \
	  esac; \
	  timeout $(GRADE_FLOOR_TIMEOUT) openroad -python -exit grade/floorplan_reference.py check \
	    --level $$level --reference $$reference --db $$db $$changes || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-floorplan-check: FAIL in$$failed"; exit 1; fi

# The check must fail on a partition database with one pin moved and on one
# with a wider die. The test's last line is required as well as its exit
# status, because a test that stopped early has shown nothing.
grade-floorplan-bad:
	@output=$$(timeout $(GRADE_FLOOR_TIMEOUT) openroad -python -exit tests/grade/floorplan_bad.py \
	  --reference $(GRADE_PART_FLOOR_REFERENCE) --db $(GRADE_FLOOR_BAD_DB) 2>&1); status=$$?; \
	printf '%s\n' "$$output"; \
	if [ $$status -ne 0 ] || ! printf '%s\n' "$$output" | grep -qx "grade-floorplan-bad: PASS"; then \
	  echo "grade-floorplan-bad: FAIL (exit $$status)"; exit 1; \
	fi

# REFERENCE FILES
# Rewrites both files. Point the databases at release 1.1's first closure and
# say which build it is in GRADE_REFERENCE_NOTE, which the files keep.
GRADE_REFERENCE_PART_DB ?= build/flow_part/results/asap7/pfp_part/base/6_final.odb
GRADE_REFERENCE_TOP_DB  ?= build/flow_top/results/asap7/pfp_top/base/6_final.odb
GRADE_REFERENCE_NOTE    ?=

grade-floorplan-reference:
	timeout $(GRADE_FLOOR_TIMEOUT) openroad -python -exit grade/floorplan_reference.py write --level part \
	  --db $(GRADE_REFERENCE_PART_DB) --out $(GRADE_PART_FLOOR_REFERENCE) \
	  $(if $(GRADE_REFERENCE_NOTE),--note "$(GRADE_REFERENCE_NOTE)")
	timeout $(GRADE_FLOOR_TIMEOUT) openroad -python -exit grade/floorplan_reference.py write --level top \
	  --db $(GRADE_REFERENCE_TOP_DB) --out $(GRADE_TOP_FLOOR_REFERENCE) \
	  $(if $(GRADE_REFERENCE_NOTE),--note "$(GRADE_REFERENCE_NOTE)")

.DEFAULT_GOAL := $(grade_floorplan_including_goal)
