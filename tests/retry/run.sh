#!/bin/sh
# Builds and runs the retry store unit testbench.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build/retry}/tb"
mkdir -p "$build"
rtl="$root/rtl/router_pkg.sv $root/rtl/retry/retry_ecc_pkg.sv $root/rtl/retry/retry_table.sv \
  $root/rtl/retry/retry_async_fifo.sv $root/rtl/retry/retry_sequencer.sv $root/rtl/retry/retry_pins.sv $root/rtl/retry/retry_march.sv \
  $root/rtl/retry/retry_store.sv"
models="$root/sim/ecp5/ecp5_io.sv $root/sim/models/zbt_sram.sv"
verilator --lint-only -Wall "$root/tests/retry/lint.vlt" $rtl "$root/sim/ecp5/ecp5_io.sv" --top-module retry_store \
  > "$build/lint.log" 2>&1 || {
  cat "$build/lint.log"; echo "0 passed, 1 failed"; exit 1; }
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_retry -Mdir "$build" \
  $rtl $models "$root/tests/retry/tb_retry.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }
set +e
timeout 200 "$build/Vtb_retry" > "$build/run.log" 2>&1
status=$?
set -e
grep -v -E '^([0-9]+ passed, [0-9]+ failed|- .*)$' "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ] || [ $status -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Listed misses count apart, each only for its check and up to its figure, and leave the exit
# status at 0, so only another failure fails the script.
set +e
tally=$(python3 "$root/flow/tally.py" "$root/tests/known_misses.txt" "$build/run.log" 0 2>&1)
counts=$(echo "$tally" | tail -1)
if ! echo "$counts" | grep -qE '^[0-9]+ passed, [0-9]+ failed, [0-9]+ known$'; then
  echo "$tally"
  echo "FAIL listed_misses (the count of listed misses did not run)"
  passed=$(echo "$summary" | sed 's/ passed.*//')
  failed=$(echo "$summary" | sed 's/.* \([0-9]*\) failed/\1/')
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
echo "$tally" | grep -E '^(known miss|failed): '
known=$(echo "$counts" | sed 's/.* \([0-9]*\) known/\1/')
unlisted=$(echo "$counts" | sed 's/.* \([0-9]*\) failed, .*/\1/')
echo "$summary, $known known"
[ "$unlisted" -eq 0 ]
