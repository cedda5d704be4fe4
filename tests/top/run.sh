#!/usr/bin/env bash
# usage: run.sh [--full | --coverage] [test ...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tb}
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
  list=(spread_early hot_flow_early)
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
# Each fault is put into the events that reach the checker of smoke_in_order, which must fail.
if [[ $mode == ci ]]; then
  for fault in event drop duplicate order latency; do
    timeout 300 "$target" +test=smoke_in_order +plant=$fault > "$logs/plant_$fault.log" 2>&1
    if grep -q '^FAIL smoke_in_order' "$logs/plant_$fault.log"; then
      echo "PASS plant_$fault (caught: $(grep -m1 '^error' "$logs/plant_$fault.log" | cut -c7-80))"
      passed=$((passed + 1))
    else
      echo "FAIL plant_$fault (the planted fault was not caught)"
      failed=$((failed + 1))
    fi
  done
fi

if [[ $mode == coverage ]]; then
  bash "$here/coverage.sh" "$logs" "$build/coverage" "${RTL_ROOT:-$root/rtl}" || failed=$((failed + 1))
fi
if [[ $mode == full ]]; then
  for item in "${list[@]}"; do
    grep -h '^figure' "$logs/$item.log" | sed "s/^/$item /"
  done
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
