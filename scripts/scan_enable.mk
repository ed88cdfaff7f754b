# Included ahead of the root Makefile's own targets, so the default goal is
# handed back at the end.
scan_enable_goal := $(.DEFAULT_GOAL)

.PHONY: scan-enable-timing scan-enable-timing-eco scan-enable-timing-fix

# SCAN ENABLE TIMING
# Shift mode with scan_en released and test_mode held, on sign-off's netlists
# and parasitics: the arrival and slew of the enable at the SE pin of every
# scan flop and clock gate, the partition alone from its own port and then the
# top flat with every copy. SCAN_ENABLE_SLEW_LIMIT (ps) can only tighten the
# kit's and the SDC's slew limit. SCAN_ENABLE_PARASITICS=none and
# SCAN_ENABLE_CLOCK_TREE=0 time a placed netlist with ideal clocks and no wires.
SIGNOFF_PART             ?= build/signoff/pfp_part
SIGNOFF_TOP              ?= build/signoff/pfp_top
SCAN_ENABLE_REPORTS      ?= build/checks/scan_enable
SCAN_ENABLE_LEVELS       ?= part top
SCAN_ENABLE_CORNERS      ?= slow fast
SCAN_ENABLE_PART_NETLIST ?= $(SIGNOFF_PART)/layout/final.v
SCAN_ENABLE_TOP_NETLIST  ?= $(SIGNOFF_TOP)/layout/final.v
SCAN_ENABLE_PART_SPEF    ?= $(SIGNOFF_PART)/parasitics/CORNER.spef
SCAN_ENABLE_TOP_SPEF     ?= $(SIGNOFF_TOP)/parasitics/CORNER.spef
SCAN_ENABLE_PART_LIBERTY ?= $(SIGNOFF_PART)/liberty
SCAN_ENABLE_TOP_LIBERTY  ?= $(SIGNOFF_TOP)/liberty
SCAN_ENABLE_PART_SDC     ?= flow/pfp_part/constraints.sdc
SCAN_ENABLE_TOP_SDC      ?= flow/pfp_top/constraints/pfp_top_shift.sdc
SCAN_ENABLE_PARASITICS   ?= spef
SCAN_ENABLE_CLOCK_TREE   ?= 1
SCAN_ENABLE_SLEW_LIMIT   ?=
SCAN_ENABLE_LAUNCH_LIKE  ?= scan_in[0]
SCAN_ENABLE_LAUNCH_CLOCK ?= core_clk
SCAN_ENABLE_WORST        ?= 5
SCAN_ENABLE_THREADS      ?= 4
SCAN_ENABLE_TIMEOUT      ?= 5400
SCAN_ENABLE_SUMMARY       = $(SCAN_ENABLE_REPORTS)/report.txt

scan-enable-timing:
	mkdir -p $(SCAN_ENABLE_REPORTS)
	@rm -f $(SCAN_ENABLE_REPORTS)/*.levels $(SCAN_ENABLE_REPORTS)/*.notes $(SCAN_ENABLE_REPORTS)/*.log $(SCAN_ENABLE_SUMMARY); \
	failed=0; sessions=; \
	for level in $(SCAN_ENABLE_LEVELS); do \
	  case $$level in \
	    part) design=pfp_part; block=; netlists="$(SCAN_ENABLE_PART_NETLIST)"; \
	          sdc=$(SCAN_ENABLE_PART_SDC); liberty=$(SCAN_ENABLE_PART_LIBERTY);; \
	    top)  design=pfp_top; block=pfp_part; netlists="$(SCAN_ENABLE_TOP_NETLIST) $(SCAN_ENABLE_PART_NETLIST)"; \
	          sdc=$(SCAN_ENABLE_TOP_SDC); liberty=$(SCAN_ENABLE_TOP_LIBERTY);; \
	    *)    echo "scan-enable: FAIL, unknown level $$level"; exit 1;; \
	  esac; \
	  for corner in $(SCAN_ENABLE_CORNERS); do \
	    case $$corner in slow) tag=SS;; fast) tag=FF;; *) echo "scan-enable: FAIL, unknown corner $$corner"; exit 1;; esac; \
	    log=$(SCAN_ENABLE_REPORTS)/$${design}_$$corner.log; \
	    sessions="$$sessions $(SCAN_ENABLE_REPORTS)/$${design}_$$corner"; \
	    block_spef=$$(echo '$(SCAN_ENABLE_PART_SPEF)' | sed "s/CORNER/$$tag/"); \
	    top_spef=$$block_spef; \
	    if [ $$level = top ]; then \
	      top_spef=$(SCAN_ENABLE_REPORTS)/pfp_top_$$tag.spef; \
	      if [ $(SCAN_ENABLE_PARASITICS) != none ]; then \
	        python3 scripts/flat_timing/stitch_spef.py --top $$(echo '$(SCAN_ENABLE_TOP_SPEF)' | sed "s/CORNER/$$tag/") \
	          --block $$block_spef --cell pfp_part --output $$top_spef > $$log 2>&1 \
	          || { cat $$log; echo "scan-enable: FAIL, $$design $$corner, the SPEF is not stitched"; failed=1; continue; }; \
	      fi; \
	    fi; \
	    SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_TOP=$$design SCAN_ENABLE_BLOCK=$$block SCAN_ENABLE_NETLISTS="$$netlists" \
	      SCAN_ENABLE_BLOCK_SPEF=$$block_spef SCAN_ENABLE_TOP_SPEF=$$top_spef SCAN_ENABLE_SDC=$$sdc \
	      SCAN_ENABLE_LIBERTY_COPIES=$$liberty SCAN_ENABLE_PARASITICS=$(SCAN_ENABLE_PARASITICS) \
	      SCAN_ENABLE_CLOCK_TREE=$(SCAN_ENABLE_CLOCK_TREE) SCAN_ENABLE_SLEW_LIMIT=$(SCAN_ENABLE_SLEW_LIMIT) \
	      SCAN_ENABLE_LAUNCH_LIKE='$(SCAN_ENABLE_LAUNCH_LIKE)' SCAN_ENABLE_LAUNCH_CLOCK=$(SCAN_ENABLE_LAUNCH_CLOCK) SCAN_ENABLE_WORST=$(SCAN_ENABLE_WORST) \
	      SCAN_ENABLE_REPORTS=$(SCAN_ENABLE_REPORTS) \
	      timeout $(SCAN_ENABLE_TIMEOUT) sta -no_init -no_splash -threads $(SCAN_ENABLE_THREADS) -exit \
	      scripts/scan_enable/scan_enable.tcl >> $$log 2>&1 || failed=1; \
	    grep "^scan-enable:" $$log || { echo "scan-enable: FAIL, $$design $$corner gave no result, see $$log"; failed=1; }; \
	    grep -q "^scan-enable: \(PASS\|FAIL\)" $$log \
	      || { grep -v "^scan-enable:" $$log | tail -3; echo "scan-enable: FAIL, $$design $$corner stopped without a verdict, see $$log"; }; \
	    grep -q "^scan-enable: PASS" $$log || failed=1; \
	  done; \
	done; \
	{ echo "Scan enable in shift mode"; \
	  echo "Partition netlist $(SCAN_ENABLE_PART_NETLIST), top netlist $(SCAN_ENABLE_TOP_NETLIST), parasitics $(SCAN_ENABLE_PARASITICS)"; \
	  [ -z "$(SCAN_ENABLE_SLEW_LIMIT)" ] || echo "Slew limit tightened to $(SCAN_ENABLE_SLEW_LIMIT) ps"; \
	  echo "Times in ps. The arrival is the latest at an SE pin after the launching clock edge, settle is the period less the setup uncertainty, and the slack is settle less arrival."; \
	  echo; \
	  printf "%-9s %-5s %-10s %8s %8s %10s %8s %10s %8s %8s\n" run corner level reached expected arrival settle slack slew "max slew"; \
	  for session in $$sessions; do cat $$session.levels 2>/dev/null; done; \
	  echo; \
	  for session in $$sessions; do \
	    grep -h "^scan-enable: \(PASS\|FAIL\)" $$session.log || echo "scan-enable: FAIL, no verdict in $$session.log"; \
	  done; \
	  for session in $$sessions; do \
	    [ -f $$session.notes ] && { echo; echo "$$(basename $$session)"; cat $$session.notes; }; \
	  done; \
	} > $(SCAN_ENABLE_SUMMARY); \
	echo "scan-enable: report in $(SCAN_ENABLE_SUMMARY)"; \
	exit $$failed

# The post-ECO build through the same script
scan-enable-timing-eco:
	$(MAKE) --no-print-directory scan-enable-timing SIGNOFF_PART=build/signoff/pfp_part_eco \
	  SIGNOFF_TOP=build/signoff/pfp_top_eco SCAN_ENABLE_REPORTS=build/checks/eco/scan_enable

scan-enable-timing-fix:
	$(MAKE) --no-print-directory scan-enable-timing SIGNOFF_PART=build/signoff/pfp_part_eco \
	  SIGNOFF_TOP=build/signoff/pfp_top_fix SCAN_ENABLE_REPORTS=build/checks/fix/scan_enable

.DEFAULT_GOAL := $(scan_enable_goal)
