#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sched/ooc}
freq=${FREQ:-120}
mkdir -p "$build"
cd "$root"

yosys -q -l "$build/synth.log" -p "
  read_slang rtl/router_pkg.sv rtl/sched/sched_ram.sv rtl/sched/sched_fifo.sv rtl/sched/sched_out_fifo.sv rtl/sched/sched_picker.sv rtl/sched/credit_scheduler.sv --top credit_scheduler
  synth_ecp5 -nowidelut -cmp2softlogic -top credit_scheduler -json $build/credit_scheduler.json
  tee -o $build/stat.txt stat"

for seed in ${SEEDS:-1 2}; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/credit_scheduler.json" \
    --out-of-context --placer static --freq "$freq" --seed "$seed" \
    --report "$build/report_$seed.json" > "$build/pnr_$seed.log" 2>&1 &
done
wait

status=0
for seed in ${SEEDS:-1 2}; do
  line=$(grep "Max frequency for clock" "$build/pnr_$seed.log" | tail -1)
  if [ -z "$line" ]; then
    echo "seed $seed: no timing result"
    status=1
    continue
  fi
  echo "seed $seed: $line"
  echo "$line" | grep -q "PASS" || status=1
done
grep -E "LUT4|TRELLIS_FF|DP16KD|DPR16X4|CCU2C" "$build/stat.txt"
exit $status
