# Included ahead of the root Makefile's own targets, so the default goal is
# handed back at the end.
survivor_proofs_goal := $(.DEFAULT_GOAL)

.PHONY: survivor-proofs

# SURVIVING MUTANTS
# Proofs for the mutants that survive signoff, 13 and 98 (row buffer read
# register) and 28 (cut_pending). Each mutant is written from the frozen RTL
# at run time. Every run must end with the verdict given here, and a run
# without its assumptions must give a counterexample, which shows that the
# check can fail.
SURVIVOR_WORK    ?= build/survivor_proofs
SURVIVOR_TIMEOUT ?= 300
SURVIVOR_JOBS    ?= 2
SURVIVOR_MUTANTS  = $(abspath $(SURVIVOR_WORK))/mutants
SURVIVOR_RUNS    ?= m13/m13.sby:prove:proof m13/m13.sby:cover:cover m13/m13.sby:unconstrained:counterexample \
                    m13/schedule.sby::proof \
                    m28/m28.sby:prove:proof m28/m28.sby:cover:cover m28/m28.sby:unconstrained:counterexample

survivor-proofs:
	@rm -rf $(SURVIVOR_WORK) && mkdir -p $(SURVIVOR_MUTANTS)
	@command -v sby > /dev/null || { echo "survivor-proofs: FAIL, sby is not on the PATH"; exit 1; }
	@python3 formal/survivors/mutate.py rtl/pfp_row_buffer.sv $(SURVIVOR_MUTANTS)/pfp_row_buffer_mutant.sv \
	  --module pfp_row_buffer_mutant --line 73 --find 'if (issued) begin' --replace "if (1'b1) begin"
	@python3 formal/survivors/mutate.py rtl/pfp_input_stage.sv $(SURVIVOR_MUTANTS)/pfp_input_stage_mutant.sv \
	  --module pfp_input_stage_mutant --line 116 --find '& ~row_start;' --replace "& ~1'b0;"
	@failed=0; \
	for run in $(SURVIVOR_RUNS); do \
	  file=$${run%%:*}; task=$${run#*:}; task=$${task%%:*}; verdict=$${run##*:}; \
	  name=$$(basename $$file .sby)$${task:+_$$task}; \
	  log=$(SURVIVOR_WORK)/$$name.log; \
	  SURVIVOR_MUTANTS=$(SURVIVOR_MUTANTS) timeout $(SURVIVOR_TIMEOUT) \
	    sby -f -j $(SURVIVOR_JOBS) -d $(SURVIVOR_WORK)/$$name formal/survivors/$$file $$task > $$log 2>&1; \
	  rc=$$?; \
	  status=$$(cut -d' ' -f1 $(SURVIVOR_WORK)/$$name/status 2>/dev/null); \
	  case $$verdict in \
	    proof)          want_rc=0; want_status=PASS; evidence="successful proof by k-induction";; \
	    cover)          want_rc=0; want_status=PASS; evidence="reached cover statement";; \
	    counterexample) want_rc=2; want_status=FAIL; evidence="failed assertion";; \
	    *) echo "survivor-proofs: FAIL, $$name expects an unknown verdict $$verdict"; failed=1; continue;; \
	  esac; \
	  detail=$$(grep -h "summary: *$$evidence" $$log | tail -n 1 | sed 's/.*summary: *//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "survivor-proofs: FAIL, $$name timed out after $(SURVIVOR_TIMEOUT) s, see $$log"; failed=1; \
	  elif [ $$rc -ne $$want_rc ] || [ "$$status" != $$want_status ] || [ -z "$$detail" ]; then \
	    grep -h "ERROR\|summary:" $$log | tail -n 4; \
	    echo "survivor-proofs: FAIL, $$name ended $${status:-without a status} (exit $$rc), expected a $$verdict, see $$log"; \
	    failed=1; \
	  else \
	    echo "survivor-proofs: PASS, $$name, expected $$verdict, $$detail"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "survivor-proofs: FAIL"; exit 1; fi; \
	echo "survivor-proofs: PASS, every run gave its expected verdict"

.DEFAULT_GOAL := $(survivor_proofs_goal)
