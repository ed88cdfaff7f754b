#!/bin/sh
# The last stage of the top's ECO (eco.tcl): the report session, and when it
# leaves a slew repair behind (5_6_eco_mend.nets), the route of the repaired
# nets and a second report session, which then writes the stage's database.
# Usage: eco_report.sh TOP_FLOW LOGS RESULTS orfs-command...
top_flow=$1 logs=$2 results=$3
shift 3
set -e
"$@" ECO_STEP=report ECO_INPUT=5_5_eco_routed.odb RUN_SCRIPT="$top_flow/eco.tcl" \
  RUN_LOG_NAME_STEM=5_6_eco_report run
if [ -f "$results/5_6_eco_mend.nets" ]; then
  sh "$top_flow/../scripts/route_attempts.sh" 4 "$logs/5_6_eco_mend_route.log" "$results/5_6_eco_mend_route.pins" \
    "$@" ECO_STEP=mend_route ECO_INPUT=5_6_eco_mend.odb RUN_SCRIPT="$top_flow/eco.tcl" \
    RUN_LOG_NAME_STEM=5_6_eco_mend_route run
  "$@" ECO_STEP=mend_report ECO_INPUT=5_6_eco_mended.odb RUN_SCRIPT="$top_flow/eco.tcl" \
    RUN_LOG_NAME_STEM=5_6_eco_mend_report run
fi
if [ ! -f "$results/6_1_fill.odb" ]; then
  echo "eco_report: no 6_1_fill.odb was written" >&2
  exit 1
fi
"$@" do-6_1_fill.sdc
