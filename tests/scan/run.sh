#!/bin/sh
# usage: run.sh OUTPUT_DIR NETLIST CHAIN_REPORT
set -u
output=$1
netlist=$2
report=$3
mkdir -p "$output/models"

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan-shift: no $file"
    exit 1
  fi
done

# The kit ships RVT models only. The LVT and SLVT copies differ in the cell suffix alone.
models=""
for kit_file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/empty.v; do
  if [ ! -s "$kit_file" ]; then
    echo "FAIL scan-shift: no cell models at $kit_file"
    exit 1
  fi
  for vt in L SL; do
    copy="$output/models/$(basename "$kit_file" .v)_$vt.v"
    sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" "$kit_file" >"$copy"
    models="$models $copy"
  done
done

# chain lengths: the header, then one line a chain up to the first blank line
lengths=$(awk '
  NR == 1 { if ($0 !~ /^chain +clock +length +wire_um +first +last$/) { print "bad header: " $0; exit 1 } next }
  /^$/ { done = 1; exit }
  $0 ~ /^[0-9]+ +(clk|reg_clk) +[0-9]+ +[0-9]+ +[^ ]+ +[^ ]+$/ {
    if ($1 in seen) { print "chain " $1 " twice"; exit 1 }
    seen[$1] = 1; count++; printf "+length%d=%d ", $1, $3; next
  }
  { print "unparsed line: " $0; exit 1 }
  END { if (!done || count != 8) { print "expected 8 chains, read " count + 0; exit 1 } }
' "$report")
if [ $? -ne 0 ]; then
  echo "FAIL scan-shift: $report: $lengths"
  exit 1
fi
for chain in 0 1 2 3 4 5 6 7; do
  case "$lengths" in
    *"+length$chain="*) ;;
    *) echo "FAIL scan-shift: $report has no chain $chain"; exit 1 ;;
  esac
done

iverilog -g2012 -s hlu_scan_tb -o "$output/scan.vvp" "$netlist" $models \
  tb/models/fakeram7_256x256.v tests/scan/hlu_scan_tb.sv >"$output/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$output/compile.log" | tail -n 20
  echo "FAIL scan-shift: compile"
  exit 1
fi

start=$(date +%s)
timeout 1800 vvp -n "$output/scan.vvp" $lengths >"$output/run.log" 2>&1
status=$?
grep -E '^(chain|SCAN FAIL)' "$output/run.log" | head -n 40
if [ $status -ne 0 ]; then
  echo "FAIL scan-shift: simulator exit status $status"
  exit 1
fi
if grep -q 'SCAN FAIL' "$output/run.log" || ! grep -qx 'SCAN PASS' "$output/run.log"; then
  echo "FAIL scan-shift: see $output/run.log"
  exit 1
fi
echo "PASS scan-shift: 8 chains in $(( $(date +%s) - start )) s"
