#!/bin/sh
# ECO stage: flow/eco_extract.tcl extracts the routed wires, flow/eco.tcl changes the
# routed database on those parasitics, and flow/eco_route.tcl routes the changes. The
# route is tried again, up to five times in all, while it stops on a pin without an
# access point (exit code 3), each time with the blocking nets cleared.
# usage: flow/eco.sh OPENROAD_COMMAND...   (the OpenROAD command line without a script)
set -e
build=${BUILD:-build}
reports=$build/hlu/reports
logs=$build/hlu/logs
mkdir -p "$reports" "$logs"
rm -f "$reports/5_eco_cleared.txt"
"$@" -log "$logs/5_eco_extract.log" flow/eco_extract.tcl
"$@" -log "$logs/5_eco.log" flow/eco.tcl
attempt=1
while :; do
  status=0
  "$@" -log "$logs/5_eco_route_$attempt.log" flow/eco_route.tcl || status=$?
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ "$status" -ne 3 ] || [ "$attempt" -ge 5 ]; then
    echo "eco: route attempt $attempt failed with status $status" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done
