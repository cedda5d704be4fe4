#!/usr/bin/env bash
# usage: run.sh [--full | --coverage] [test ...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/tb}")
jobs=${JOBS:-2}
mode=ci
case ${1:-} in
  --full) mode=full; shift ;;
  --coverage) mode=coverage; shift ;;
esac

if [[ $mode == coverage ]]; then
  target=$build/coverage/tb
else
  target=$build/sim/tb
fi
mkdir -p "$build"
if ! make -s -C "$here" "$target" BUILD="$build" JOBS="$jobs" > "$build/make.log" 2>&1; then
  tail -30 "$build/make.log"
  echo "FAIL build (see $build/make.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# CI LIST
if (( $# > 0 )); then
  list=("$@")
elif [[ $mode == full ]]; then
  list=(spread_early hot_flow_early queue_held_full sram_third sram_third_rotate march_pass retry_drop_1100000
        sram_reset_overflow_200000)
else
  mapfile -t list < <(grep -v '^#' "$here/tests.list" | awk 'NF {print $1}')
  for scenario in "$root"/tests/cases/*.scn; do list+=("scn:$scenario"); done
fi

logs=$build/logs/$mode
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.dat

run_one() {
  local item=$1 name args limit=600
  if [[ $item == scn:* ]]; then
    name=$(basename "${item#scn:}" .scn)
    args=(+scn="${item#scn:}")
  else
    name=$item
    args=(+test="$name")
  fi
  [[ $mode == full ]] && { args+=(+full); limit=7200; }
  [[ $mode == coverage ]] && args+=(+coverage="$logs/$name.dat")
  timeout $((limit + 60)) "$target" "${args[@]}" +wall=$limit > "$logs/$name.log" 2>&1
  local code=$?
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$logs/$name.log" | tail -1)
  if [[ -z $line ]]; then
    line="FAIL $name (no result, exit $code)"
  elif [[ $line == PASS* && $code -ne 0 ]]; then
    line="FAIL $name (exit $code)"
  fi
  echo "$line" > "$logs/$name.result"
}
export -f run_one
export target mode logs

printf '%s\n' "${list[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {}

passed=0
failed=0
for item in "${list[@]}"; do
  if [[ $item == scn:* ]]; then name=$(basename "${item#scn:}" .scn); else name=$item; fi
  if [[ -f $logs/$name.result ]]; then
    line=$(cat "$logs/$name.result")
  else
    line="FAIL $name (not run)"
  fi
  echo "$line"
  if [[ $line == PASS* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# PLANTED FAULTS
# Each fault is put into what the bench sees of one test, which must then fail with the message
# of the check that the fault is aimed at: fault, test, words of that message.
plants=(
  "event|smoke_in_order|mismatch after"
  "drop|smoke_in_order|mismatch after"
  "duplicate|smoke_in_order|mismatch after"
  "order|smoke_in_order|mismatch after"
  "slot_forget|reset_tx|mismatch after"
  "latency|smoke_in_order|in-order latency"
  "late|r10_window_probe|not as the run behind it"
  "late|r10_long_loss|more than one timeout"
  "late|queue_held_full_retry|of its offered rate"
  "late|loss_of_clock_rejoin|engine3_down_to_last_error_ns is"
  "late|hot_flow_early|hot flow completion"
  "timeout_event|r10_window_probe|gap-timeout event for number"
  "no_marker|close_marker_overflow|close marker of flow"
  "no_sram|smoke_sram|words were written to the SRAM"
  "sram_bit|smoke_sram|SRAM ECC counters"
  "count|crc_error|counter RAM"
  "count_bus|crc_error|FLOW_ERRORS and the counter RAM disagree"
  "priority_order|priority_four_levels|replay order: pop"
  "eye_window|link_eye_scan|where the skews give"
  "refusal|link_test_refused|a second link in test mode"
  "evl_bit|evl_prbs|the PRBS checker counted"
  "evl_bit|evl_prbs_resets|the PRBS checker counted"
  "line_swap|line_continuity|with the credit lines at"
  "build_commit|build_identity|BUILD_COMMIT(4) reads"
  "maint_late|maint_drain|while MAINT_STATUS showed empty"
  "march_wrong_bit|march_stuck_bit|MARCH_FAIL_HI"
  "ecc_place|ecc_inject|not in the place of a replaced event"
  "f6_name|retry_drop_wide|the overflow.s first drop is"
)

run_plant() {
  local fault test words
  IFS='|' read -r fault test words <<< "$1"
  local name=plant_${fault}_$test
  timeout 360 "$target" +test="$test" +plant="$fault" +wall=300 > "$logs/$name.log" 2>&1
  local caught
  caught=$(grep -m1 "^error .*$words" "$logs/$name.log" | cut -c7-80)
  if grep -q "^FAIL $test" "$logs/$name.log" && [[ -n $caught ]]; then
    echo "PASS $name (caught: $caught)" > "$logs/$name.result"
  else
    echo "FAIL $name (the planted fault was not caught by its check)" > "$logs/$name.result"
  fi
}
export -f run_plant

if [[ $mode == ci ]]; then
  printf '%s\n' "${plants[@]}" | xargs -P "$jobs" -I{} bash -c 'run_plant "$@"' _ {}
  for plant in "${plants[@]}"; do
    IFS='|' read -r fault test words <<< "$plant"
    line=$(cat "$logs/plant_${fault}_$test.result" 2> /dev/null || echo "FAIL plant_${fault}_$test (not run)")
    echo "$line"
    if [[ $line == PASS* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
  done
fi

if [[ $mode == coverage ]]; then
  bash "$here/coverage.sh" "$logs" "$build/coverage" "${RTL_ROOT:-$root/rtl}" || failed=$((failed + 1))
fi
if [[ $mode == full ]]; then
  for item in "${list[@]}"; do
    grep -h -E '^(figure|retry_window) ' "$logs/$item.log" | sed "s/^/$item /"
  done
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
