#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sched/tb}
rtl=${SCHED_RTL:-$root/rtl/sched}
mkdir -p "$build"

if ! verilator --cc --exe --build -j 2 -O2 ${SCHED_LINT:--Wall} --top-module credit_scheduler \
    -Mdir "$build" -o tb_sched \
    "$root/tests/sched/lint.vlt" "$root/rtl/router_pkg.sv" \
    "$rtl/sched_ram.sv" "$rtl/sched_fifo.sv" "$rtl/sched_out_fifo.sv" \
    "$rtl/sched_picker.sv" "$rtl/credit_scheduler.sv" \
    "$root/tests/sched/tb_sched.cpp" > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/tb_sched" "$@"
