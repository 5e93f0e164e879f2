#!/usr/bin/env bash
set -u

if [ $# -ne 2 ]; then
  echo "usage: $0 OUTDIR LAYOUT_BUILD" >&2
  exit 2
fi
out=$(realpath -m "$1")
build=$(realpath -m "$2")
cd "$(dirname "$0")/.."
root=$PWD

if [ -z "${CHECK_STA:-}" ]; then
  echo "FAIL speed: no timing command (set CHECK_STA)"
  exit 1
fi
command=${CHECK_STA//\{script\}/$root/scripts/speed_timing.tcl}
read -ra words <<< "$command"
timeout=${SPEED_TIMEOUT:-1800}
mkdir -p "$out"

# one session a level and stage, one at a time, since each takes every thread it is given
failed=0
for level in ebp_slice ebp_frontend ebp_top flat; do
  for stage in ${SPEED_STAGES:-synth routed}; do
    name=$level.$stage
    rm -f "$out/$name.tsv"
    SPEED_LEVEL=$level SPEED_STAGE=$stage SPEED_BUILD=$build SPEED_REPORT=$out/$name.tsv \
      timeout "$timeout" "${words[@]}" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" = 0 ] && [ "$(tail -1 "$out/$name.tsv" 2>/dev/null)" = end ]; then
      echo "PASS speed $level $stage"
    else
      echo "FAIL speed $level $stage: exit $status, see $out/$name.log"
      failed=1
    fi
  done
done
exit $failed
