#!/usr/bin/env bash
# Full place and route on one seed. A run that misses timing still writes its report and summary,
# then exits non-zero.
set -eu
cd "$(dirname "$0")/.."

out=$1
seed=$2
netlist=${NETLIST:-build/synth/router_top.json}
mkdir -p "$out"

# INPUTS
# A run is redone when the content of its inputs changes, not their dates.
inputs=$(cat "$netlist" constraints/router.lpf flow/pnr.sh flow/floorplan.py flow/clock_routes.py flow/global_sinks.py flow/crossings.py flow/io_figures.py flow/timing_summary.py | sha256sum | cut -c1-16)-$seed
if [[ -f $out/inputs && $(cat "$out/inputs") == "$inputs" && -f $out/report.json ]]; then
  echo "pnr seed $seed: inputs unchanged, keeping $out"
  exec python3 flow/timing_summary.py "$out/report.json" "$out/nextpnr.log" --check
fi
rm -f "$out/inputs"

# PLACE AND ROUTE
cp flow/floorplan.py "$out/floorplan.py"
start=$SECONDS
export PLACEMENT_CSV=$out/placement.csv FLOORPLAN_CSV=$out/floorplan.csv CLOCK_ROUTES=$out/clock_routes.txt
status=0
# A seed that has not finished in two hours is stopped and fails for want of a report. At 97.6% of
# the logic cells the routes of release 3.0 took up to 90 minutes with two release runs side by side.
timeout 7200 nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf constraints/router.lpf \
  --placer static --seed "$seed" \
  --pre-place flow/floorplan.py --pre-route flow/placement_dump.py --post-route flow/clock_routes.py \
  --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" --textcfg "$out/router.config" --log "$out/nextpnr.log" \
  > "$out/nextpnr.out" 2>&1 || status=$?
echo "$((SECONDS - start))" > "$out/seconds"
echo "$inputs" > "$out/inputs"

# REPORTS
# The region check is reported, not a condition of the run: the floorplan serves timing, which
# the summary below checks.
python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png" "$out/floorplan.csv" > "$out/regions.txt" \
  || echo "regions: some cells more than 3 tiles outside their region" >> "$out/regions.txt"
cat "$out/regions.txt"
python3 flow/crossings.py "$out/nextpnr.log" > "$out/crossings.txt" || status=1
cat "$out/crossings.txt"

# PLL REFERENCES
# A PLL fed through general routing fails the seed, like a missed clock.
python3 flow/io_figures.py "$out" --clock-paths > "$out/clock_paths.txt" 2>&1 || status=1
cat "$out/clock_paths.txt"

# GLOBAL CLOCK SINKS
# A clock pin that its global never reaches fails the seed. The timing report cannot show it,
# because nextpnr gives every global net zero delay whether it is routed or not.
python3 flow/global_sinks.py "$out/clock_routes.txt" > "$out/global_sinks.txt" 2>&1 || status=1
cat "$out/global_sinks.txt"

python3 flow/timing_summary.py "$out/report.json" "$out/nextpnr.log" --check || status=1

# FAILING PATHS
# Every core-clock endpoint ranked at the target and at 100 MHz. This is a report for the next
# fix, not a condition of the run, so a failure to rank is only noted.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$netlist" --lpf constraints/router.lpf \
  --pack-only --write "$out/packed.json" --log "$out/pack.log" > /dev/null 2>&1 || true
for mhz in 90 100; do
  python3 flow/path_rank.py "$out/report.json" --packed "$out/packed.json" --placement "$out/placement.csv" \
    --sdf "$out/routed.sdf" --clock '$glbnet$clk' --mhz "$mhz" > "$out/paths$mhz.txt" 2>&1 \
    || echo "paths: ranking at $mhz MHz failed, see paths$mhz.txt"
done

# I/O FIGURES
# The routed figures of the interface budgets, also a report and not a condition of the run.
python3 flow/io_figures.py "$out" > "$out/io.txt" 2>&1 \
  || echo "io: figures incomplete or a forwarded clock without its delay, see io.txt"
exit "$status"
