#!/bin/sh
# ECO stage: flow/eco_extract.tcl extracts the routed wires, flow/eco.tcl changes the
# routed database on those parasitics, and flow/eco_route.tcl routes the changes and
# what detailed route left. The route is tried again, up to six times in all, while it
# stops on a pin without an access point (exit code 3) or ends with violations (exit
# code 4), each time with the blocking or violating nets cleared.
# usage: flow/eco.sh OPENROAD_COMMAND...   (the OpenROAD command line without a script)
set -e
build=${BUILD:-build}
reports=$build/hlu/reports
logs=$build/hlu/logs
mkdir -p "$reports" "$logs"
rm -f "$reports/5_eco_cleared.txt" "$reports/5_eco_violating.txt" "$build/hlu/5_eco_partial.odb"
"$@" -log "$logs/5_eco_extract.log" flow/eco_extract.tcl
"$@" -log "$logs/5_eco.log" flow/eco.tcl
attempt=1
attempts=6
while :; do
  status=0
  ECO_ATTEMPT=$attempt ECO_ATTEMPTS=$attempts \
    "$@" -log "$logs/5_eco_route_$attempt.log" flow/eco_route.tcl || status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if { [ "$status" -ne 3 ] && [ "$status" -ne 4 ]; } || [ "$attempt" -ge "$attempts" ]; then
    echo "eco: route attempt $attempt failed with status $status" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done
