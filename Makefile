# Augite-PFP: build, test and sign-off entry points.

NUM_CORES ?= 8
SIGNOFF   ?= signoff
CI_OUT    := build/signoff_ci

PART_RESULTS := build/flow_part/results/asap7/pfp_part/base
TOP_RESULTS  := build/flow_top/results/asap7/pfp_top/base

.PHONY: test ci function-ci early-ci part-place part-check part-targets part-cts top-place top-check \
        signoff-part signoff-top signoff

include tb/vectors.mk
include scripts/checks.mk

# CI
test: ci

ci: model-test vectors-check fourstate function-ci part-check part-targets early-ci

function-ci:
	$(SIGNOFF) run signoff/pfp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/pfp_top -j $(NUM_CORES)
	$(SIGNOFF) run signoff/pfp_part.toml --only lock,design,bench --out $(CI_OUT)/pfp_part -j $(NUM_CORES)

early-ci: part-check
	$(SIGNOFF) run signoff/pfp_part.toml --early $(PART_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/pfp_part.early -j $(NUM_CORES)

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
signoff-part:
	$(SIGNOFF) run signoff/pfp_part.toml -j $(NUM_CORES)

signoff-top:
	$(SIGNOFF) run signoff/pfp_top.toml -j $(NUM_CORES)

signoff: signoff-part signoff-top scan-sim-part scan-sim-top fourstate flat-timing
