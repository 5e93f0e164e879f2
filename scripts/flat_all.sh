#!/usr/bin/env bash
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 OUTDIR SLICE_FLOW FRONTEND_FLOW TOP_FLOW" >&2
  exit 2
fi
out=$(realpath -m "$1")
declare -A flows
flows[ebp_slice]=$(realpath -m "$2")
flows[ebp_frontend]=$(realpath -m "$3")
flows[ebp_top]=$(realpath -m "$4")
sheet=$(realpath -m "${FLAT_SHEET:-$(dirname "$0")/../doc/budget_sheet.rst}")
cd "$(dirname "$0")/.."
root=$PWD

# the timing command, with {script} where the script goes
if [ -z "${CHECK_STA:-}" ]; then
  echo "FAIL flat: no timing command (set CHECK_STA)"
  exit 1
fi
for level in ebp_slice ebp_frontend ebp_top; do
  for name in 6_final.v 6_final.spef; do
    variant=LAYOUT_VARIANT_$level
    file=${flows[$level]}/results/asap7/$level/${!variant:-base}/$name
    if [ ! -f "$file" ]; then
      echo "FAIL flat: cannot run, no $file"
      exit 1
    fi
  done
done
mkdir -p "$out"

export FLAT_FLOW_ebp_slice=${flows[ebp_slice]}
export FLAT_FLOW_ebp_frontend=${flows[ebp_frontend]}
export FLAT_FLOW_ebp_top=${flows[ebp_top]}
# sessions side by side, and threads in each
export FLAT_THREADS=${FLAT_THREADS:-2}
jobs=${FLAT_JOBS:-2}
timeout=${FLAT_TIMEOUT:-1800}
command=${CHECK_STA//\{script\}/$root/scripts/flat_timing.tcl}
read -ra words <<< "$command"

# one session a level, mode and corner
session() {
  local level=$1 mode=$2 corner=$3
  local name=$level.${mode}_$corner
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/$name.tsv \
    timeout "$timeout" "${words[@]}" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

sessions=()
for level in ebp_top ebp_slice ebp_frontend; do
  for mode in func shift; do
    for corner in slow fast; do
      sessions+=("$level $mode $corner")
    done
  done
done
rm -f "$out"/*.status "$out"/*.tsv
for item in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session $item &
done
wait

failed=0
for item in "${sessions[@]}"; do
  read -r level mode corner <<< "$item"
  name=$level.${mode}_$corner
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  if [ "$status" = 0 ] && grep -q "^PASS flat ${mode}_$corner\$" "$out/$name.log"; then
    echo "PASS flat $level $mode $corner"
  else
    echo "FAIL flat $level $mode $corner: exit $status, see $out/$name.log"
    failed=1
  fi
done

# the sheet is written from whatever reports exist; a missing one fails it
# FLAT_RUN names the layout runs in the sheet
if ! python3 scripts/budget_sheet.py --flat "$out" --out "$sheet" --contexts "$out/contexts.txt" \
    ${FLAT_RUN:+--run "$FLAT_RUN"}; then
  failed=1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL flat: see $out"
  exit 1
fi
echo "PASS flat: every session met timing, sheet in $sheet"
