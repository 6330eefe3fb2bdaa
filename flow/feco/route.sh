#!/bin/sh
# Detailed route of the ECO's nets by the main flow's own route step (flow/eco_route.tcl),
# run in the ECO's layout folder, with the retry scheme of flow/eco.sh: up to six
# attempts while the router stops on a pin without an access point (exit code 3) or
# ends with violations (exit code 4), each with the blocking or violating nets cleared.
# usage: BUILD=ECO_LAYOUT_FOLDER flow/feco/route.sh OPENROAD_COMMAND...
set -e
build=${BUILD:?}
reports=$build/hlu/reports
logs=$build/hlu/logs
mkdir -p "$reports" "$logs"
rm -f "$reports/5_eco_cleared.txt" "$reports/5_eco_violating.txt" "$build/hlu/5_eco_partial.odb"
attempt=1
attempts=6
while :; do
  status=0
  ECO_ATTEMPT=$attempt ECO_ATTEMPTS=$attempts \
    "$@" -log "$logs/5_route_$attempt.log" flow/eco_route.tcl || status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if { [ "$status" -ne 3 ] && [ "$status" -ne 4 ]; } || [ "$attempt" -ge "$attempts" ]; then
    echo "feco_route: attempt $attempt failed with status $status" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done
