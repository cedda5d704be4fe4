#!/bin/sh
# Synthesizes the retry store and places it out of context on two seeds.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build/retry}/ooc"
mkdir -p "$build"
cd "$build"

# SYNTHESIZE
# A bare tristate has no pad out of context, so inout ports get BB cells before mapping.
cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
rtl="$root/rtl/router_pkg.sv $root/rtl/retry/retry_ecc_pkg.sv $root/rtl/retry/retry_table.sv \
  $root/rtl/retry/retry_async_fifo.sv $root/rtl/retry/retry_sequencer.sv $root/rtl/retry/retry_pins.sv $root/rtl/retry/retry_march.sv \
  $root/rtl/retry/retry_store.sv"
yosys -q -l synth.log -p "read_slang -v $cells -DSYNTHESIS $rtl --top retry_store -G IO_CELLS=0; \
  synth_ecp5 -nowidelut -cmp2softlogic -top retry_store -run :map_ffs; iopadmap -bits -tinoutpad BB ~T:O:I:B A:top; \
  synth_ecp5 -nowidelut -cmp2softlogic -top retry_store -run map_ffs: -json retry_store.json; tee -q -o stat.txt stat"

# REGISTERED OUTPUTS
# The answers travel across the die to the schedulers, so nothing may follow their registers.
python3 "$root/tests/retry/registered_outputs.py" retry_store.json retry_store pop_event pop_weight pop_event_valid \
  saturated cnt_drop cnt_ecc_corrected cnt_ecc_uncorrected cnt_lost

# PLACE AND ROUTE
for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json retry_store.json --out-of-context \
    --placer static --seed "$seed" --pre-pack "$root/tests/retry/ooc_clocks.py" \
    --report "report_$seed.json" --log "pnr_$seed.log" > /dev/null 2>&1 &
done
wait
grep -h "Max frequency for clock" pnr_*.log
