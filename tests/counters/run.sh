#!/usr/bin/env bash
# Lints the per-flow error counts, builds their testbench with Verilator and runs it.
set -u
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/counters
mkdir -p "$out"
rtl="rtl/router_pkg.sv rtl/slice/slice_ram.sv rtl/slice/slice_counters.sv"

# LINT
if ! verilator --lint-only -Wall rtl/slice/slice.vlt $rtl --top-module slice_counters >"$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "FAIL counters_lint"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS counters_lint"

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --build-jobs 2 -CFLAGS -O1 --top-module tb_counters \
    -Mdir "$out/obj" -o tb_counters $rtl tests/counters/tb_counters.sv >"$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "FAIL counters_build"
  echo "1 passed, 1 failed"
  exit 1
fi

# RUN
# The testbench prints its own result line, which flow/run_units.sh adds up.
"$out/obj/tb_counters" +verilator+seed+11 +verilator+rand+reset+2 >"$out/sim.log" 2>&1
code=$?
grep -E 'check failed|^(PASS|FAIL) |answers checked|^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | head -40
exit $code
