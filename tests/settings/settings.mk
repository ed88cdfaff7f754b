# Directed tests of the settings apply path (design review G7) on the RTL
# with the crossing fix, the copy that fix-sources writes. Included at the
# end of the root Makefile, so its default goal is kept.
settings_including_goal := $(.DEFAULT_GOAL)

SETTINGS_WORK  := build/settings_probe
SETTINGS_RTL    = $(FIX_SRC)/rtl
SETTINGS_FLAGS := -g2012 -Wall -Wno-timescale
SETTINGS_TIMEOUT := 300

# Runs and the verdict that each must give: a control must pass, and a G7
# run passes only on RTL that keeps one set per row.
SETTINGS_RUNS := \
  unit:control:+sequence=control \
  unit:g7:+sequence=g7 \
  top:control:+sequence=control,+period_ps=952 \
  top:control:+sequence=control,+period_ps=909,+stream7=late,+row_period=78 \
  top:g7:+sequence=g7,+period_ps=952 \
  top:g7:+sequence=g7,+period_ps=952,+stream7=late,+row_period=78 \
  top:g7:+sequence=g7,+period_ps=909 \
  top:g7:+sequence=g7,+period_ps=952,+host=poll

.PHONY: settings-probe

# A run with no result line fails, whatever its exit status.
settings-probe: fix-sources
	@for tool in iverilog vvp timeout; do \
	  command -v $$tool > /dev/null || { echo "settings-probe: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@mkdir -p $(SETTINGS_WORK)
	@rm -f $(SETTINGS_WORK)/unit.vvp $(SETTINGS_WORK)/top.vvp
	@iverilog $(SETTINGS_FLAGS) -s settings_probe_tb -o $(SETTINGS_WORK)/unit.vvp \
	  tests/settings/settings_probe_tb.sv $(SETTINGS_RTL)/pfp_part_settings.sv $(SETTINGS_RTL)/pfp_clock_gate.sv \
	  scripts/fourstate/ICGx1_ASAP7_75t_L.v > $(SETTINGS_WORK)/unit.build.log 2>&1 || \
	  { tail -20 $(SETTINGS_WORK)/unit.build.log; echo "settings-probe: FAIL, the unit testbench does not build"; exit 1; }
	@iverilog $(SETTINGS_FLAGS) -s settings_top_tb -o $(SETTINGS_WORK)/top.vvp \
	  tests/settings/settings_top_tb.sv $(FIX_MODELS) $(patsubst rtl/%,$(SETTINGS_RTL)/%,$(FIX_FILES)) \
	  > $(SETTINGS_WORK)/top.build.log 2>&1 || \
	  { grep -v sorry $(SETTINGS_WORK)/top.build.log | tail -20; echo "settings-probe: FAIL, the top testbench does not build"; exit 1; }
	@control_failed=0; g7_failed=0; \
	for run in $(SETTINGS_RUNS); do \
	  bench=$${run%%:*}; rest=$${run#*:}; kind=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	  log=$(SETTINGS_WORK)/$$bench$$(echo $${rest#*:} | sed 's/[+=,]/./g').log; \
	  timeout $(SETTINGS_TIMEOUT) vvp -n $(SETTINGS_WORK)/$$bench.vvp $$args > $$log 2>&1; status=$$?; \
	  result=$$(grep -E '^SETTINGS (PROBE|TOP) (PASS|FAIL)' $$log | tail -1); \
	  grep -E ': FAIL$$|^(u_part7:|pending low|window:)' $$log | sed "s/^/  /"; \
	  if [ -z "$$result" ]; then \
	    verdict="FAIL, no result line (exit status $$status, $$log)"; passed=0; \
	  elif [ $$status -eq 0 ] && echo "$$result" | grep -q ' PASS$$'; then \
	    verdict="pass"; passed=1; \
	  else \
	    verdict="FAIL, $$result"; passed=0; \
	  fi; \
	  echo "settings-probe $$bench $$kind $$args: $$verdict"; \
	  if [ $$passed -eq 0 ] && [ $$kind = control ]; then control_failed=1; fi; \
	  if [ $$passed -eq 0 ] && [ $$kind = g7 ]; then g7_failed=1; fi; \
	done; \
	if [ $$control_failed -ne 0 ]; then echo "settings-probe: FAIL, a control sequence failed"; fi; \
	if [ $$g7_failed -ne 0 ]; then echo "settings-probe: FAIL, G7 reproduced: a row takes its first pass settings from one set and its second pass settings from another"; fi; \
	exit $$(( control_failed | g7_failed ))

.DEFAULT_GOAL := $(settings_including_goal)
