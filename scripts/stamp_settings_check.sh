#!/bin/sh
# Settings in the top flow's stage stamps (SETTINGS in flow/pfp_top/Makefile).
# make release and make signoff reach the top flow with the root Makefile's
# sign-off and hand-off settings on the command line (SIGNOFF_EXTRA holds a
# list of steps, with spaces). Those change no stage, so the settings string
# must be the same as in a direct call; a flow setting given the same way
# (PART_VIEWS) must change it. The settings come through MAKEFLAGS, as they
# do from a parent make. Prints one line per case and exits 1 on any miss.
# Usage: scripts/stamp_settings_check.sh [TOP_MAKEFILE]
set -u
makefile=${1:-flow/pfp_top/Makefile}
[ -f "$makefile" ] || { echo "stamp-settings: FAIL, no $makefile"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

settings() {
  env MAKEFLAGS="$1" make --no-print-directory -f "$makefile" WORK="$work" \
    --eval 'print-stamp-settings: ; @echo "settings [$(SETTINGS)]"' print-stamp-settings 2>"$work/err" \
    | sed -n 's/^settings //p'
}

plain=$(settings "")
[ -n "$plain" ] || { echo "stamp-settings: FAIL, no settings string from $makefile"; cat "$work/err"; exit 1; }
status=0
check() { # name, MAKEFLAGS, same|differs
  got=$(settings "$2")
  if [ -z "$got" ]; then verdict=FAIL; why="no settings string"
  elif [ "$3" = same ] && [ "$got" = "$plain" ]; then verdict=PASS; why="same as a direct call"
  elif [ "$3" = differs ] && [ "$got" != "$plain" ]; then verdict=PASS; why="differs from a direct call"
  else verdict=FAIL; why="expected $3, got $got against $plain"
  fi
  [ $verdict = PASS ] || status=1
  echo "stamp-settings: $verdict $1: $why"
}
check "make signoff" " -- NUM_CORES=8 SIGNOFF_JOBS=2" same
check "make release" " -- NUM_CORES=8 SIGNOFF_JOBS=2 SIGNOFF_FLAGS=--release SIGNOFF_EXTRA=handoff-first\\ handoff-eco\\ layout-image FIX_SIGNOFF_FLAGS=--record HANDOFF_NOTE_RUN=the\\ release\\ run" same
check "a flow setting" " -- NUM_CORES=8 PART_VIEWS=/nonexistent/views" differs
exit $status
