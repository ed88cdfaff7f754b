# Functional fix of the settings and status crossings: the frozen RTL and
# testbench with eco/fix's patches, in copies under build/fix/src, and their
# judgement. Included from the root Makefile, so its default goal is kept.
fix_including_goal := $(.DEFAULT_GOAL)

FIX_DIR       := build/fix
FIX_SRC       := $(FIX_DIR)/src
FIX_WORK      := build/fix_func
FIX_DESIGN    := $(FIX_DIR)/design.json
FIX_RUNS      := eco/fix/bench_runs.txt
FIX_SIGNOFF   ?= $(FIX_WORK)/pfp_top_fix_function.toml
FIX_OLD_RTL   ?= rtl
FIX_SEEDS     ?= 1 2 3 4 5 6 7 8 9 10 11 12
SIGNOFF       ?= signoff

FIX_MODELS     = scripts/fourstate/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/sram_models/*.v))
FIX_FLAGS     := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
FIX_FILES      = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FIX_NEW_RUNS   = $(shell grep -v '^\#' $(FIX_RUNS) | tr ' ' ',')
FIX_ALL_RUNS   = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(FIX_DESIGN)'))['bench']['plusargs']))")

.PHONY: fix-sources fix-bench-old fix-probes fix-bench fix-function

# SOURCES
# A hunk that needs an offset or fuzz stops the build as well, because the
# patches are written against the frozen files. Arguments: folder, patch,
# and the step that the messages name.
define source_patch
	@out=$$(patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(1) < $(2) 2>&1); status=$$?; \
	echo "$$out" | sed 's/^/$(3): /'; \
	if [ $$status -ne 0 ] || echo "$$out" | grep -qi "offset\|fuzz\|failed\|reject\|reversed\|skipping"; then \
	  echo "$(3): FAIL, $(2) does not apply cleanly to $(1)"; exit 1; \
	fi
endef

# The copies are made in a folder of their own and take the place of the
# last ones only when they differ, so that steps reading build/fix/src while
# another step calls fix-sources see no change.
fix-sources:
	mkdir -p $(FIX_DIR)
	$(eval fix_new := $(FIX_DIR)/src.$(shell echo $$$$))
	rm -rf $(fix_new)
	mkdir -p $(fix_new)
	cp -r rtl tb $(fix_new)/
	$(call source_patch,$(fix_new)/rtl,eco/fix/rtl.patch,fix-sources)
	$(call source_patch,$(fix_new)/tb,eco/fix/bench.patch,fix-sources)
	@if [ -d $(FIX_SRC) ] && diff -r -q $(fix_new) $(FIX_SRC) > /dev/null; then \
	  rm -rf $(fix_new); echo "fix-sources: $(FIX_SRC) is up to date"; \
	else \
	  rm -rf $(FIX_SRC) && mv -T $(fix_new) $(FIX_SRC); \
	fi
	python3 eco/fix/design_json.py --design design.json --src $(FIX_SRC) --runs $(FIX_RUNS) --out $(FIX_DESIGN).$$$$ && \
	  mv $(FIX_DESIGN).$$$$ $(FIX_DESIGN)

# PROBE BENCH
# The patched testbench with the crossing checks bound into the handshakes,
# built on a given copy of the RTL. Runs go on past a failed check, so that
# a log shows every failure and its end.
define fix_probe_build
	@mkdir -p $(FIX_WORK)
	@verilator $(FIX_FLAGS) --top-module pfp_tb --Mdir $(2) -o bench $(FIX_MODELS) \
	  $(patsubst rtl/%,$(1)/%,$(FIX_FILES)) $(FIX_SRC)/tb/pfp_tb.sv $(FIX_SRC)/tb/pfp_crossing_checks.sv \
	  > $(2).build.log 2>&1 || { tail -20 $(2).build.log; echo "$(3): FAIL, the bench does not build on $(1)"; exit 1; }
endef

# The patched bench on the frozen RTL must fail, and only in the expected
# way: the core copies after commit_busy has fallen, the register port
# copies a status snapshot that the core has just written or that predates
# its request, and the crossing run's own commit checks fail
# (eco/fix/old_failures.txt). FIX_OLD_RTL may name another copy of the RTL.
FIX_OLD_RUNS   = $(FIX_NEW_RUNS) +test=transfer_core

fix-bench-old: fix-sources
	$(call fix_probe_build,$(FIX_OLD_RTL),$(FIX_WORK)/old,fix-bench-old)
	@logs=""; \
	for run in $(FIX_OLD_RUNS); do \
	  log=$(FIX_WORK)/old$$(echo $$run | sed 's/[+=,]/./g').log; logs="$$logs $$log"; \
	  echo "fix-bench-old: $(FIX_WORK)/old/bench $$(echo $$run | tr ',' ' ') +period_ns=0.952 +verilator+error+limit+100000"; \
	  $(FIX_WORK)/old/bench $$(echo $$run | tr ',' ' ') +period_ns=0.952 +verilator+error+limit+100000 > $$log 2>&1; \
	done; \
	python3 eco/fix/expect_failure.py --expect-file eco/fix/old_failures.txt $$logs

# The patched bench with the crossing checks on the fixed RTL: every run of
# the fix's design, and the crossing run over FIX_SEEDS.
fix-probes: fix-sources
	$(call fix_probe_build,$(FIX_SRC)/rtl,$(FIX_WORK)/fixed,fix-probes)
	@failed=0; \
	for run in $(FIX_ALL_RUNS) $(addprefix +test=crossings$(fix_comma)+verilator+seed+,$(FIX_SEEDS)); do \
	  log=$(FIX_WORK)/fixed$$(echo $$run | sed 's/[+=,]/./g').log; \
	  $(FIX_WORK)/fixed/bench $$(echo $$run | tr ',' ' ') +period_ns=0.952 > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "%Error\|BENCH FAIL" $$log; then \
	    grep "BENCH FAIL\|%Error" $$log | head -5; echo "fix-probes $$run: FAIL"; failed=1; \
	  else \
	    echo "fix-probes $$run: pass, $$(grep -h 'crossing: [0-9]' $$log | sed 's/ crossing: /: /' | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$failed

# SIGN-OFF BENCH
# signoff/pfp_top_fix.toml extracts every corner with the late kit's rules,
# which its design check reads too, so the bench is judged here under a
# configuration of the top's limits, the fix's design.json and the SRAM
# models alone. FIX_SIGNOFF may name the full configuration once
# build/kit_update exists.
$(FIX_WORK)/pfp_top_fix_function.toml: eco/fix/function.mk
	mkdir -p $(FIX_WORK)
	printf '%s\n' 'include = "signoff/pfp_top.limits.toml"' 'design = "$(FIX_DESIGN)"' 'patience = 6' > $@
	for name in fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64; do \
	  printf '\n[[macro]]\nname = "%s"\nmodel = ["rtl/sram_models/%s.v"]\n' $$name $$name >> $@; \
	done

fix-bench: fix-sources $(FIX_SIGNOFF)
	$(SIGNOFF) run $(FIX_SIGNOFF) --only lock,design,bench --out $(FIX_WORK)/signoff_bench

fix-function: fix-bench-old fix-probes fix-bench

fix_comma := ,

.DEFAULT_GOAL := $(fix_including_goal)
