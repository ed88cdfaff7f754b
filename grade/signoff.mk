# Included at the end of the root Makefile, after make signoff's judge.
grade_signoff_goal := $(.DEFAULT_GOAL)

# RELEASE
GRADE_RELEASE_STEPS := grade-handoff grade-handoff-note grade-layout-image
$(eval $(call judge,grade-handoff,so-grade-top))
$(eval $(call judge,grade-handoff-note,so-grade-handoff so-signoff-part-1100 so-signoff-top-1100))
$(eval $(call judge,grade-layout-image,so-grade-top))

# SIGN-OFF
# make signoff's driver with the grade's steps, in a run file and a list of
# failures of their own, so that release 1.1's records stay as they are.
# Extra steps (make grade-release) come in SIGNOFF_EXTRA, which the flows'
# stamps leave out.
.PHONY: signoff-part-1100 signoff-top-1100 signoff-part-1050 signoff-top-1050 grade-signoff grade-release so-grade-all \
  so-grade-sources so-grade-part so-grade-top

signoff-part-1100:
	$(SIGNOFF) run signoff/pfp_part_1100.toml --out $(GRADE_SIGNOFF_PART) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top-1100:
	$(SIGNOFF) run signoff/pfp_top_1100.toml --out $(GRADE_SIGNOFF_TOP) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

# The same die at 952 ps against release 1.1's limits
signoff-part-1050:
	$(SIGNOFF) run signoff/pfp_part_1050.toml --out build/signoff/pfp_part_1050 -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top-1050:
	$(SIGNOFF) run signoff/pfp_top_1050.toml --out build/signoff/pfp_top_1050 -j $(NUM_CORES) $(SIGNOFF_FLAGS)

so-grade-sources:
	$(SUBMAKE) grade-sources || { echo grade-sources >> $(SIGNOFF_FAILED); exit 1; }
so-grade-part: so-grade-sources
	$(SUBMAKE) grade-part NUM_CORES=$(NUM_CORES) || { echo grade-part-build >> $(SIGNOFF_FAILED); exit 1; }
so-grade-top: so-grade-part
	$(SUBMAKE) grade-top NUM_CORES=$(NUM_CORES) || { echo grade-top-build >> $(SIGNOFF_FAILED); exit 1; }

$(eval $(call judge,grade-fourstate,so-grade-sources))
$(eval $(call judge,signoff-part-1100,so-grade-part))
$(eval $(call judge,grade-scan-sim-part,so-grade-part))
$(eval $(call judge,grade-part-targets-routed,so-grade-part))
$(eval $(call judge,signoff-top-1100,so-grade-top so-signoff-part-1100))
$(eval $(call judge,signoff-part-1050,so-grade-part))
$(eval $(call judge,signoff-top-1050,so-grade-top so-signoff-part-1050))
$(eval $(call judge,grade-scan-sim-top,so-grade-top))
$(eval $(call judge,grade-vt-mix,so-grade-top))
$(eval $(call judge,grade-top-targets-routed,so-grade-top))
$(eval $(call judge,grade-banned-check,so-grade-top))
$(eval $(call judge,grade-floorplan-check,so-grade-top))
$(eval $(call judge,grade-flat-timing,so-signoff-part-1100 so-signoff-top-1100))
$(eval $(call judge,grade-scan-enable-timing,so-signoff-part-1100 so-signoff-top-1100))
$(eval $(call judge,grade-flat-timing-1050,so-signoff-part-1050 so-signoff-top-1050))
$(eval $(call judge,grade-scan-enable-timing-1050,so-signoff-part-1050 so-signoff-top-1050))

GRADE_STEPS := grade-fourstate signoff-part-1100 grade-scan-sim-part grade-part-targets-routed signoff-top-1100 \
  signoff-part-1050 signoff-top-1050 \
  grade-scan-sim-top grade-vt-mix grade-top-targets-routed grade-banned-check grade-floorplan-check \
  grade-flat-timing grade-scan-enable-timing grade-flat-timing-1050 grade-scan-enable-timing-1050
so-grade-all: $(addprefix so-,$(GRADE_STEPS) $(SIGNOFF_EXTRA))

# ORFS passes command-line values on inside single quotes, so none may
# hold an apostrophe (the first release run's floorplan stopped on one).
grade-signoff:
	@$(MAKE) --no-print-directory signoff SIGNOFF_GOAL=so-grade-all SIGNOFF_RUN=build/signoff/grade_run.txt \
	  SIGNOFF_FAILED=build/signoff/grade_failed.txt SIGNOFF_DONE="both levels of the grade and every own check passed"

grade-release:
	@$(MAKE) --no-print-directory grade-signoff SIGNOFF_FLAGS=--release SIGNOFF_EXTRA="$(GRADE_RELEASE_STEPS)"

.DEFAULT_GOAL := $(grade_signoff_goal)
