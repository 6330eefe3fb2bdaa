#!/bin/sh
# usage: run.sh OUTPUT_DIR DESIGN_FILE...
set -u
output=$1
shift
mkdir -p "$output"

iverilog -g2012 -s hlu_fourstate_tb -o "$output/fourstate.vvp" "$@" \
  tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v \
  tests/fourstate/hlu_fourstate_tb.sv >"$output/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$output/compile.log"
  echo "FAIL fourstate: compile"
  exit 1
fi

timeout 900 vvp -n "$output/fourstate.vvp" >"$output/run.log" 2>&1
status=$?
grep 'FOURSTATE FAIL' "$output/run.log" | head -n 20
if [ $status -ne 0 ]; then
  echo "FAIL fourstate: simulator exit status $status"
  exit 1
fi
if grep -q 'FOURSTATE FAIL' "$output/run.log" || ! grep -qx 'FOURSTATE PASS' "$output/run.log"; then
  echo "FAIL fourstate: see $output/run.log"
  exit 1
fi
echo "PASS fourstate"
