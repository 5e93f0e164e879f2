#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

group=${1:-all}
case "$group" in
  rtl|layout|all) ;;
  *) echo "usage: $0 [rtl|layout|all]"; exit 2 ;;
esac

logs=${CHECK_LOGS:-build/checks/logs}
mkdir -p "$logs"
passed=0
failed=0
levels="ebp_slice ebp_frontend ebp_top"

# A check passes only when it exits 0 and its own last verdict line says PASS.
check() {
  local name=$1
  shift
  local log="$logs/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "${line%% *}" = PASS ]; then
    passed=$((passed + 1))
    echo "PASS $name: ${line#*: }"
  else
    failed=$((failed + 1))
    if [ -z "$line" ]; then
      line="FAIL $name: exit $status with no verdict, see $log"
    fi
    echo "FAIL $name: ${line#*: }"
  fi
}

# a level's flow variant is LAYOUT_VARIANT_<level>, or base
final_def() {
  local variant=LAYOUT_VARIANT_$1
  echo "build/$1/flow/results/asap7/$1/${!variant:-base}/6_final.odb.def"
}

if [ "$group" != layout ]; then
  check latency python3 scripts/rtl_check.py latency
  check reset_x python3 scripts/rtl_check.py reset_x
  check clock_gates python3 scripts/rtl_check.py clock_gates
  for level in $levels; do
    check "slvt_synth_$level" python3 scripts/vt_share.py "$level=build/$level/synth/$level.v"
  done
fi

if [ "$group" != rtl ]; then
  for level in $levels; do
    check "slvt_layout_$level" python3 scripts/vt_share.py "$level=$(final_def "$level")"
  done
  for level in $levels; do
    check "scan_$level" python3 scripts/scan_check.py "$level"
  done
  partition_lefs="--lef build/ebp_slice/flow/results/asap7/ebp_slice/base/ebp_slice.lef"
  partition_lefs="$partition_lefs --lef build/ebp_frontend/flow/results/asap7/ebp_frontend/base/ebp_frontend.lef"
  for level in $levels; do
    used=SPARES_USED_$level
    check "spares_$level" python3 scripts/spare_check.py --level "$level" --def "$(final_def "$level")" $partition_lefs \
      ${!used:+--used "${!used}"}
  done
  for level in $levels; do
    check "scan_order_$level" python3 scripts/scan_order_check.py --level "$level" --def "$(final_def "$level")" $partition_lefs
  done
  check flat_ebp_top python3 scripts/flat_check.py --level ebp_top --out "$(dirname "$logs")/flat/ebp_top"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
