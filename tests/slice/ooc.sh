#!/bin/sh
# Out-of-context synthesis and place and route of one reorder slice at 120 MHz, two seeds side by side.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/slice/ooc
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root"

sources="rtl/router_pkg.sv rtl/slice/slice_ram.sv rtl/slice/slice_fifo.sv rtl/slice/slice_queue.sv
  rtl/slice/slice_free_list.sv rtl/slice/slice_walker.sv rtl/slice/slice_pending.sv rtl/slice/slice_counters.sv
  rtl/slice/reorder_slice.sv"
yosys -q -l "$out/synth.log" -p "read_slang $(echo $sources) --top reorder_slice; synth_ecp5 -nowidelut -cmp2softlogic -json $out/slice.json; tee -o $out/stat.txt stat"

for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/slice.json" --out-of-context \
    --placer static --freq 120 --seed "$seed" --report "$out/report-$seed.json" \
    --pre-place tests/slice/loop_region.py --post-route tests/slice/loop_region.py \
    --log "$out/pnr-$seed.log" --quiet > "$out/region-$seed.txt" &
done
wait

grep -E "LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | sort -u
status=0
for seed in ${SEEDS:-1 2}; do
  line=$(grep -E "Max frequency for clock 'clk'" "$out/pnr-$seed.log" | tail -1)
  echo "seed $seed: ${line:-no timing result}"
  grep -E "^loop region" "$out/region-$seed.txt" | sed "s/^/seed $seed: /"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
