#!/usr/bin/env bash
# usage: model/murphi/run.sh [--plant FILE]
# FILE is a sed script that breaks one rule; its line "# model: NAME" names the model it edits,
# and only that model is run.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/murphi}
threads=2
limit=300

plant=""
plant_model=""
if [ "${1:-}" = "--plant" ]; then
  plant=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
  plant_model=$(sed -n 's/^# model: *//p' "$plant")
  if [ -z "$plant_model" ]; then
    echo "FAIL murphi: $plant names no model"
    exit 1
  fi
  out=$out/plant/$(basename "$plant" .sed)
fi

if ! command -v rumur >/dev/null; then
  echo "FAIL murphi: rumur is not installed"
  exit 1
fi
mkdir -p "$out"
rumur --version

runs=0
failures=0

# one run: model, run name, resets (true or false), liveness (keep or drop)
check() {
  local model=$1 name=$2 resets=$3 liveness=$4
  local stem=$out/${model}_$name
  if [ -n "$plant_model" ] && [ "$model" != "$plant_model" ]; then
    return
  fi
  runs=$((runs + 1))
  local log=$stem.log

  sed -e "s/^  RESETS : true;/  RESETS : $resets;/" "$here/$model.m" > "$stem.m"
  if [ "$liveness" = drop ]; then
    sed -i '/^liveness/,$d' "$stem.m"
  fi
  if ! grep -q "^  RESETS : $resets;" "$stem.m" || \
     { [ "$liveness" = keep ] && ! grep -q '^liveness' "$stem.m"; }; then
    echo "FAIL $model $name: could not set RESETS or find the liveness property"
    failures=$((failures + 1))
    return
  fi
  if [ -n "$plant" ]; then
    sed -i -f "$plant" "$stem.m"
  fi

  if ! rumur --quiet --colour off --threads "$threads" --deadlock-detection stuck \
      --output "$stem.c" "$stem.m" > "$log" 2>&1; then
    echo "FAIL $model $name: rumur could not translate the model (see $log)"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -std=c11 -o "$stem" "$stem.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $model $name: the verifier did not compile (see $log)"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$stem" > "$log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "FAIL $model $name: stopped after $limit s"
    failures=$((failures + 1))
  elif [ $rc -eq 0 ] && grep -q 'No error found' "$log" && [ -n "$states" ]; then
    echo "PASS $model $name: $states states in $seconds s"
  else
    local reason
    reason=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed -e 's/^[[:space:]]*//' -e 's|/[^ ]*\.m:[0-9.-]*: ||')
    echo "FAIL $model $name: ${reason:-no result line} (exit $rc, trace in $log)"
    failures=$((failures + 1))
  fi
}

check bag_protocol safety true drop
check bag_protocol progress false keep
check lookup_pipeline safety true drop
check lookup_pipeline progress false keep

if [ $runs -eq 0 ]; then
  echo "FAIL murphi: no model named $plant_model"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "murphi: $failures of $runs runs failed"
  exit 1
fi
echo "murphi: $runs of $runs runs passed"
