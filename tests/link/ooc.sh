#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the link units.
set -eu
cd "$(dirname "$0")/../.."
out=build/link/ooc
mkdir -p "$out"
common="rtl/router_pkg.sv rtl/link/link_pkg.sv rtl/link/link_reset_sync.sv rtl/link/link_sync.sv"
common="$common rtl/link/link_async_fifo.sv rtl/link/link_fifo.sv rtl/link/train_check.sv rtl/link/link_train.sv"

# SYNTHESIS
# The I/O cells only place next to a pad, so the timing runs take the fabric stand-ins.
synth() {
  local unit=$1 params=$2
  yosys -q -l "$out/$unit.synth.log" -p "read_verilog -lib +/ecp5/cells_bb.v;
    read_slang $common rtl/link/$unit.sv --top $unit $params;
    synth_ecp5 -nowidelut -cmp2softlogic -top $unit -json $out/$unit.json; tee -o $out/$unit.stat stat"
}

synth engine_rx "-G IOLOGIC=0" & first=$!
synth credit_rx "-G IOLOGIC=0" & second=$!
wait $first; wait $second
synth slot_fifo "" & first=$!
synth event_tx  "-G IOLOGIC=0" & second=$!
wait $first; wait $second
synth merge ""

# CLOCKS
cat > "$out/engine_rx.py" <<PY
ctx.addClock("clk", 120)
ctx.addClock("lane_clk", 267)
PY
cat > "$out/credit_rx.py" <<PY
ctx.addClock("clk", 120)
ctx.addClock("sample_clk", 267)
PY
cat > "$out/slot_fifo.py" <<PY
ctx.addClock("clk", 120)
ctx.addClock("tx_clk", 133)
PY
cat > "$out/event_tx.py" <<PY
ctx.addClock("tx_clk", 133)
PY
cat > "$out/merge.py" <<PY
ctx.addClock("clk", 120)
PY

# PLACE AND ROUTE
pnr() {
  local unit=$1 seed=$2
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/$unit.json" --out-of-context \
    --placer static --seed "$seed" --pre-pack "$out/$unit.py" \
    --report "$out/$unit.$seed.report.json" > "$out/$unit.$seed.pnr.log" 2>&1 ||
    echo "$unit seed $seed" >> "$out/failed"
}

rm -f "$out/failed"

pnr engine_rx 1 & first=$!
pnr event_tx 1 & second=$!
wait $first; wait $second
pnr slot_fifo 1 & first=$!
pnr credit_rx 1 & second=$!
wait $first; wait $second
pnr merge 1 & first=$!
pnr event_tx 2 & second=$!
wait $first; wait $second
pnr engine_rx 2

# SUMMARY
for unit in engine_rx credit_rx slot_fifo event_tx merge; do
  grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4" "$out/$unit.stat" | sed "s/^/$unit /"
done
for log in "$out"/*.pnr.log; do
  echo "== $(basename "$log")"
  grep -E "Max frequency for clock" "$log" | tail -4
done
if [ -f "$out/failed" ]; then
  echo "place and route failed:"; cat "$out/failed"
  exit 1
fi
