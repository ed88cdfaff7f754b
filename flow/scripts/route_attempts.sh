#!/bin/sh
# Runs an incremental route session (flow/scripts/incremental_route.tcl)
# until it passes, at most ATTEMPTS times. When the detailed router stops on
# a pin without an access point (DRT-1231), the pin is added to PINS, whose
# net the next attempt routes again too. Any other failure, or a pin that
# was listed already, ends the stage with the session's status.
# Usage: route_attempts.sh ATTEMPTS LOG PINS command...
attempts=$1 log=$2 pins=$3
shift 3
: > "$pins"
attempt=1
while :; do
  "$@" && exit 0
  status=$?
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
  if [ -z "$pin" ]; then
    echo "route_attempts: attempt $attempt failed without DRT-1231" >&2
    exit $status
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "route_attempts: $pin was listed already" >&2
    exit $status
  fi
  if [ "$attempt" -ge "$attempts" ]; then
    echo "route_attempts: $attempts attempts failed" >&2
    exit $status
  fi
  echo "route_attempts: attempt $attempt stopped on $pin, its net is routed again" >&2
  echo "$pin" >> "$pins"
  attempt=$((attempt + 1))
done
