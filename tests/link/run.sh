#!/usr/bin/env bash
# Lint and unit testbenches of the link units. Prints "N passed, N failed".
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/link/tests
mkdir -p "$out"
passed=0
failed=0

common="tests/link/lint.vlt rtl/router_pkg.sv rtl/link/link_pkg.sv rtl/link/link_reset_sync.sv
        rtl/link/link_sync.sv rtl/link/link_async_fifo.sv rtl/link/link_fifo.sv sim/ecp5/ecp5_io.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

# LINT
# engine_rx takes its training units along
training="rtl/link/train_check.sv rtl/link/link_train.sv"
for unit in engine_rx credit_rx slot_fifo event_tx merge pause_line link_prbs; do
  extra=""
  [ $unit = engine_rx ] && extra=$training
  verilator --lint-only -Wall --timing $common $extra rtl/link/$unit.sv --top-module $unit \
    > "$out/lint_$unit.log" 2>&1
  record $? "lint $unit"
done

# TESTBENCHES
build() {
  local name=$1; shift
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    $common "$@" tests/link/$name.sv --top-module $name \
    -Mdir "$out/$name" -o sim > "$out/$name.build.log" 2>&1
}

# a third argument runs that case of the testbench, which reports under its own name
run() {
  local name=$1 seed=$2 case=${3:-}
  local test=${case:-$name}
  local log="$out/$test.$seed.log"
  if [ -x "$out/$name/sim" ]; then
    timeout 120 "$out/$name/sim" +seed=$seed ${case:+"+$case"} > "$log" 2>&1
    grep -q "^PASS $test" "$log" && ! grep -q "^ERROR" "$log"
    record $? "$test seed $seed"
  else
    record 1 "$test seed $seed (did not build)"
  fi
}

build tb_engine_rx $training rtl/link/pause_line.sv rtl/link/engine_rx.sv rtl/link/link_prbs.sv &
build tb_credit_rx rtl/link/credit_rx.sv &
wait
build tb_slot_tx rtl/link/slot_fifo.sv rtl/link/event_tx.sv &
build tb_merge rtl/link/merge.sv &
wait
build tb_link_prbs rtl/link/link_prbs.sv &
build tb_pause_line rtl/link/pause_line.sv &
wait

for seed in 1 2 3; do
  run tb_engine_rx $seed
  run tb_credit_rx $seed
  run tb_slot_tx $seed
  run tb_merge $seed
  run tb_engine_rx $seed crc_window
  run tb_engine_rx $seed eye_scan
  run tb_link_prbs $seed
  run tb_slot_tx $seed evl_test
done
run tb_pause_line 1

# CREDIT FRAMING
g++ -std=c++17 -O2 -Wall -Wextra -Werror -Iref tests/link/credit_framing.cpp -o "$out/credit_framing" \
  > "$out/credit_framing.build.log" 2>&1 &&
  timeout 300 "$out/credit_framing" > "$out/credit_framing.log" 2>&1 &&
  grep -q "^PASS credit_framing" "$out/credit_framing.log"
record $? "credit_framing"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
