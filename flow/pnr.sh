#!/usr/bin/env bash
# Full place and route on one seed. PNR_ALLOW_FAIL=1 only for a first run that gathers figures.
set -eu
cd "$(dirname "$0")/.."

out=$1
seed=$2
netlist=${NETLIST:-build/synth/router_top.json}
mkdir -p "$out"

# INPUTS
# A run is redone when the content of its inputs changes, not their dates.
extra=()
[[ ${PNR_ALLOW_FAIL:-0} == 1 ]] && extra+=(--timing-allow-fail)
inputs=$(cat "$netlist" constraints/router.lpf flow/pnr.sh | sha256sum | cut -c1-16)-$seed-${PNR_ALLOW_FAIL:-0}
if [[ -f $out/inputs && $(cat "$out/inputs") == "$inputs" && -f $out/report.json ]]; then
  echo "pnr seed $seed: inputs unchanged, keeping $out"
  exit 0
fi
rm -f "$out/inputs"

# PLACE AND ROUTE
start=$SECONDS
export PLACEMENT_CSV=$out/placement.csv
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf constraints/router.lpf \
  --placer static --seed "$seed" "${extra[@]}" \
  --report "$out/report.json" --post-route flow/placement_dump.py \
  --textcfg "$out/router.config" --log "$out/nextpnr.log"
echo "$((SECONDS - start))" > "$out/seconds"
echo "$inputs" > "$out/inputs"

python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png"
python3 flow/timing_summary.py "$out/report.json" "$out/nextpnr.log"
