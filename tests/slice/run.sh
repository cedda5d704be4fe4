#!/bin/sh
# Builds the slice unit testbench with Verilator and runs every test.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/slice/sim
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 1

if ! verilator --cc --exe --build -j 2 --top-module tb_top --Mdir "$out" -o tb_slice \
    --x-assign unique --x-initial unique -CFLAGS -O1 \
    rtl/slice/slice.vlt rtl/router_pkg.sv rtl/slice/slice_ram.sv rtl/slice/slice_fifo.sv \
    rtl/slice/slice_queue.sv rtl/slice/slice_free_list.sv rtl/slice/slice_walker.sv rtl/slice/slice_pending.sv rtl/slice/slice_counters.sv \
    rtl/slice/reorder_slice.sv tests/slice/tb_top.sv tests/slice/tb_slice.cpp > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/tb_slice" +verilator+seed+7 "$@"
