#!/bin/sh
# The mend stage of the top's late kit ECO (eco/pfp_top/mend.tcl): the edit
# session, and when it leaves nets to route again (4_mend.nets), their
# route, then the flavour stage's extraction and swap sessions
# (eco/pfp_top/trim.tcl) on the routed result. Ends with 4_mend.odb.
# Usage: mend.sh SCRIPTS LOGS RESULTS REPO orfs-command...
scripts=$1 logs=$2 results=$3 repo=$4
shift 4
set -e
rm -f "$results/4_mend.odb" "$results/4_mend.nets"
"$@" ECO_MEND_STEP=edit run RUN_SCRIPT="$scripts/mend.tcl" RUN_LOG_NAME_STEM=eco_5_mend
if [ -f "$results/4_mend.nets" ]; then
  sh "$repo/flow/scripts/route_attempts.sh" 4 "$logs/eco_5_mend_route.log" "$results/4_mend_route.pins" \
    "$@" ECO_MEND_STEP=route run RUN_SCRIPT="$scripts/mend.tcl" RUN_LOG_NAME_STEM=eco_5_mend_route
  "$@" ECO_TRIM_STEP=extract ECO_TRIM_INPUT=4_mend_routed.odb ECO_TRIM_OUTPUT=4_mend \
    run RUN_SCRIPT="$scripts/trim.tcl" RUN_LOG_NAME_STEM=eco_5_mend_extract
  "$@" ECO_TRIM_STEP=swap ECO_TRIM_INPUT=4_mend_routed.odb ECO_TRIM_OUTPUT=4_mend \
    run RUN_SCRIPT="$scripts/trim.tcl" RUN_LOG_NAME_STEM=eco_5_mend_swap
fi
if [ ! -f "$results/4_mend.odb" ]; then
  echo "mend: no 4_mend.odb was written" >&2
  exit 1
fi
