#!/bin/sh
# Builds the slice hot-loop testbench with Verilator, on the slice unit wrapper and model, and runs it.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/slice_loop/sim
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 1

if ! verilator --cc --exe --build -j 2 --top-module tb_top --Mdir "$out" -o tb_loop \
    --x-assign unique --x-initial unique -CFLAGS "-O1 -I$root/tests/slice" \
    rtl/slice/slice.vlt rtl/router_pkg.sv rtl/slice/slice_ram.sv rtl/slice/slice_fifo.sv \
    rtl/slice/slice_queue.sv rtl/slice/slice_free_list.sv rtl/slice/slice_walker.sv rtl/slice/slice_pending.sv rtl/slice/slice_counters.sv \
    rtl/slice/reorder_slice.sv tests/slice/tb_top.sv tests/slice_loop/tb_loop.cpp > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/tb_loop" +verilator+seed+7 "$@"
