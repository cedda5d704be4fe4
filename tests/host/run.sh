#!/usr/bin/env bash
# Lints host_regs, builds its testbench with Verilator and runs it.
set -u
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/host
mkdir -p "$out"
rtl="sim/ecp5/ecp5_io.sv rtl/router_pkg.sv rtl/host/host_qspi.sv rtl/host/host_counters.sv rtl/host/host_trace.sv rtl/host/host_regs.sv"

# LINT
if ! verilator --lint-only -Wall -Wno-SYMRSVDWORD tests/host/lint.vlt $rtl --top-module host_regs >"$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "FAIL host_lint"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "PASS host_lint"

# BUILD
# Unoptimized C++ builds in a third of the time and still runs in seconds.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 2 -CFLAGS -O0 --top-module tb_host -Mdir "$out/obj" -o tb_host $rtl tests/host/tb_host.sv >"$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "FAIL host_build"
  echo "1 passed, 1 failed"
  exit 1
fi

# RUN
"$out/obj/tb_host" >"$out/sim.log" 2>&1
code=$?
grep -E 'check failed' "$out/sim.log" | head -40
grep -E '^(PASS|FAIL) ' "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [[ -z $line ]]; then
  tail -20 "$out/sim.log"
  echo "FAIL host_sim (no result line, exit $code)"
  echo "1 passed, 1 failed"
  exit 1
fi
passed=$(( ${line%% passed*} + 1 ))
failed=${line#*passed, }
failed=${failed%% failed}
if (( code != 0 && failed == 0 )); then
  echo "FAIL host_sim (exit $code)"
  failed=1
fi
echo "$passed passed, $failed failed"
(( failed == 0 ))
