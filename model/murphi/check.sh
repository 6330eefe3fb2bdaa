#!/bin/sh
# check.sh MODEL OUTDIR pass|fail [PATCH]
# Builds the Murphi model with rumur, runs it with a five-minute limit and
# judges the log. A fault variant (with PATCH) passes only if the verifier
# itself reports an error; a failed patch, build, time-out or crash fails.
set -u
model=$1
out=$2
expect=$3
patch_file=${4:-}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}

name=$(basename "$model" .m)
if [ -n "$patch_file" ]; then
  name=$(basename "$patch_file" .patch)
fi
work=$out/$name
rm -rf "$work"
mkdir -p "$work" || exit 1
cp "$model" "$work/" || exit 1
source_file=$work/$(basename "$model")

if [ -n "$patch_file" ]; then
  if ! patch -s -p0 -d "$work" < "$patch_file"; then
    echo "FAIL $name: patch does not apply"
    exit 1
  fi
fi

if ! rumur --threads "$threads" --deadlock-detection off --pack-state off \
    --set-capacity 1073741824 --output "$work/verifier.c" "$source_file" > "$work/rumur.log" 2>&1; then
  echo "FAIL $name: rumur could not translate the model (see $work/rumur.log)"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$work/verifier" "$work/verifier.c" -lpthread > "$work/cc.log" 2>&1; then
  echo "FAIL $name: verifier does not compile (see $work/cc.log)"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$work/verifier" > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$work/run.log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no verdict within $limit s"
  exit 1
fi
if [ -z "$summary" ]; then
  echo "FAIL $name: verifier ended with status $status and no state count (see $work/run.log)"
  exit 1
fi

if grep -q 'No error found' "$work/run.log" && [ "$status" -eq 0 ]; then
  verdict=clean
elif grep -Eq '[0-9]+ error\(s\) found' "$work/run.log" && [ "$status" -eq 1 ]; then
  verdict=error
else
  echo "FAIL $name: verifier status $status without a verdict (see $work/run.log)"
  exit 1
fi

first_error=$(grep -E -m1 'Assertion failed|invariant .* failed|liveness property .* violated|cover .* not hit|read of undefined|out of range|deadlock' "$work/run.log" | sed 's/^[[:space:]]*//')
case "$expect:$verdict" in
  pass:clean)
    echo "PASS $name: $summary, $seconds s wall"
    ;;
  fail:error)
    echo "PASS $name: caught ($first_error), $summary"
    ;;
  pass:error)
    echo "FAIL $name: $first_error (see $work/run.log)"
    exit 1
    ;;
  fail:clean)
    echo "FAIL $name: the fault was not caught, $summary"
    exit 1
    ;;
esac
