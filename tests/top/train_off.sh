#!/usr/bin/env bash
# usage: train_off.sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$(realpath -m "${BUILD:-$root/build/tb}")/train_off
rm -rf "$build"
mkdir -p "$build"

# COPY WITHOUT TRAINING
# Every DELAYF stays at tap 0 and every lane at slip 0, whatever the training decides. Each
# edit must change exactly one line of the copy, or the copy is not what this check needs.
cp -r "$root/rtl" "$build/rtl"
receiver=$build/rtl/link/engine_rx.sv
edits=(
  's/\.MOVE(delay_move\[lane\])/.MOVE(1'"'"'b0)/'
  's/\.d(slip_core), \.q(slip)/.d(8'"'"'h00), .q(slip)/'
)
for edit in "${edits[@]}"; do
  before=$(md5sum < "$receiver")
  sed -i "$edit" "$receiver"
  if [[ $(md5sum < "$receiver") == "$before" ]]; then
    echo "FAIL train_off (no line of engine_rx.sv matches $edit)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
diff "$root/rtl/link/engine_rx.sv" "$receiver"

if ! make -s -C "$here" "$build/sim/tb" BUILD="$build" RTL_ROOT="$build/rtl" JOBS="${JOBS:-2}" > "$build/make.log" 2>&1; then
  tail -30 "$build/make.log"
  echo "FAIL train_off (the copy does not build)"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# At N = 0 without lane skews the copy must carry the sweep's traffic, which shows that it
# works at all. At N = 1.1 ns every sample lands inside the capture cell's setup time, and
# link_train_sweep must fail. The lane registers are left out, because the copy reports the
# taps that its training chose, not the ones it applies.
passed=0
failed=0
run() {
  local name=$1 want=$2
  shift 2
  timeout 660 "$build/sim/tb" +test=link_train_sweep +lane_skew=0 +lane_check=0 +wall=600 "$@" > "$build/$name.log" 2>&1
  local line
  line=$(grep -E '^(PASS|FAIL) ' "$build/$name.log" | tail -1)
  if [[ -z $line ]]; then
    echo "FAIL $name (no result)"
    failed=$((failed + 1))
  elif [[ $line == "$want"* ]]; then
    echo "PASS $name (${line})"
    passed=$((passed + 1))
  else
    echo "FAIL $name (the copy without training gave: ${line})"
    failed=$((failed + 1))
  fi
}
run train_off_at_0ns PASS +link_delay=0
run train_off_at_1.1ns FAIL +link_delay=1100

echo "$passed passed, $failed failed"
(( failed == 0 ))
