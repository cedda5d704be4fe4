#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/maint
rtl=${MAINT_RTL:-rtl/top/maintenance.sv}
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1)); echo "PASS $2"
  else
    failed=$((failed + 1)); echo "FAIL $2"
  fi
}

# LINT
verilator --lint-only -Wall "$rtl" --top-module maintenance > "$out/lint.log" 2>&1
code=$?
[ $code -ne 0 ] && cat "$out/lint.log"
record $code maint_lint

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 2 -CFLAGS -O1 --top-module tb_maint -Mdir "$out/obj" -o tb_maint "$rtl" tests/maint/tb_maint.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  record 1 "maint_build (does not build)"
  echo "$passed passed, $failed failed"
  exit 1
fi

# RUN
timeout 120 "$out/obj/tb_maint" > "$out/sim.log" 2>&1
code=$?
grep -E '^(  |PASS |FAIL )' "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$line" ]; then
  tail -20 "$out/sim.log"
  record 1 "maint_sim (no result line, exit $code)"
else
  passed=$((passed + ${line%% passed*}))
  count=${line#*passed, }
  failed=$((failed + ${count%% failed}))
  [ $code -ne 0 ] && record 1 "maint_sim (exit $code)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
