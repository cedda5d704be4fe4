#!/usr/bin/env bash
# usage: tests/clock/run.sh [clock_reset.sv]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
source_rtl=$(realpath "${1:-$root/rtl/top/clock_reset.sv}")
cd "$root" || exit 1
models=$root/sim/ecp5/ecp5_pll.sv
bench=$root/tests/clock/tb_clock_reset.sv
build=${BUILD:-$root/build}/pins/clock
mkdir -p "$build/src"

# A copy keeps the file name that the lint rules expect.
rtl=$build/src/clock_reset.sv
cp "$source_rtl" "$rtl" || exit 1
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

tally() {
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$line" ]; then
    failed=$((failed + 1))
    echo "FAIL $2: no result line in $1"
    return
  fi
  grep '^FAIL' "$1"
  count=${line%% passed*}
  passed=$((passed + count))
  count=${line#*, }
  failed=$((failed + ${count%% failed}))
  echo "$2: $line"
}

# LINT
verilator --lint-only -Wall --timing --timescale 1ns/1ps "$rtl" "$models" --top-module clock_reset \
  > "$build/lint.log" 2>&1
result $? "verilator -Wall lint of clock_reset"

# VERILATOR
rm -rf "$build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Mdir "$build/obj" -o tb \
  --top-module tb_clock_reset "$models" "$rtl" "$bench" > "$build/verilator.log" 2>&1
if [ $? -eq 0 ]; then
  timeout 600 "$build/obj/tb" > "$build/verilator_run.log" 2>&1
  tally "$build/verilator_run.log" "Verilator"
else
  result 1 "Verilator build (see $build/verilator.log)"
fi

# ICARUS
# The sources carry no timescale, so a one-line file ahead of them sets it for all.
printf '`timescale 1ns / 1ps\n' > "$build/timescale.sv"
iverilog -g2012 -o "$build/tb.vvp" "$build/timescale.sv" "$models" "$rtl" "$bench" > "$build/icarus.log" 2>&1
if [ $? -eq 0 ]; then
  timeout 600 vvp -n "$build/tb.vvp" > "$build/icarus_run.log" 2>&1
  tally "$build/icarus_run.log" "Icarus"
else
  result 1 "Icarus build (see $build/icarus.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
