#!/bin/sh
# Four-state run of the retry store in Icarus, ending with 'N passed, N failed'.
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build/retry}/fourstate"
mkdir -p "$build"

# ELABORATE
# Icarus does not parse the RTL, so Yosys turns it into a netlist of generic cells that keeps
# the ECP5 primitives as instances of their simulation models.
rtl="$root/rtl/router_pkg.sv $root/rtl/retry/retry_ecc_pkg.sv $root/rtl/retry/retry_table.sv \
  $root/rtl/retry/retry_async_fifo.sv $root/rtl/retry/retry_sequencer.sv $root/rtl/retry/retry_pins.sv $root/rtl/retry/retry_march.sv \
  $root/rtl/retry/retry_store.sv"
if ! yosys -q -l "$build/prep.log" -p "read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v $rtl \
    --top retry_store -G SRAM_BLOCKS=32; prep -top retry_store; memory_collect; \
    write_verilog -noattr $build/netlist.v" > "$build/yosys.out" 2>&1; then
  tail -20 "$build/yosys.out"
  echo "0 passed, 1 failed"
  exit 1
fi

# SIMULATE
printf '`timescale 1ns / 1ps\n' > "$build/timescale.sv"
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s tb_fourstate "$build/timescale.sv" \
    "$root/sim/ecp5/ecp5_io.sv" "$(yosys-config --datdir)/simlib.v" \
    "$build/netlist.v" "$root/tests/retry/tb_fourstate.sv" > "$build/icarus.log" 2>&1; then
  tail -20 "$build/icarus.log"
  echo "0 passed, 1 failed"
  exit 1
fi
timeout 1200 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
grep -E '^(PASS|FAIL) ' "$build/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ -z "$summary" ]; then
  tail -20 "$build/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
