#!/usr/bin/env bash
# Every full-size result from a clean checkout. Each step's log and figures land under $out.
set -u
cd "$(dirname "$0")/.."

out=${1:-build/release}
seeds=${2:-1 2 3 4}
mkdir -p "$out"
out=$(cd "$out" && pwd)
status=0

record() {
  local name=$1; shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $name.log)"
    status=1
  fi
}

# SYNTHESIS
record synth make -s synth BUILD="$out"
record pins python3 flow/check_pins.py --lpf constraints/router.lpf --netlist "$out/synth/router_top.json"

# PLACE AND ROUTE
# one nextpnr per seed, side by side; timing must be met on every clock, hold included
for seed in $seeds; do
  NETLIST=$out/synth/router_top.json bash flow/pnr.sh "$out/pnr/seed$seed" "$seed" > "$out/pnr$seed.log" 2>&1 &
done
wait
for seed in $seeds; do
  echo "== seed $seed"
  record "timing$seed" python3 flow/timing_summary.py "$out/pnr/seed$seed/report.json" \
    "$out/pnr/seed$seed/nextpnr.log" --check
  cat "$out/timing$seed.log"
  record "crossings$seed" python3 flow/crossings.py "$out/pnr/seed$seed/nextpnr.log"
done
first=${seeds%% *}
record bitstream ecppack --compress "$out/pnr/seed$first/router.config" "$out/router.bit"

# SIMULATION
record tb_full make -s -C tests/top full BUILD="$out/tb" JOBS=8
record coverage make -s -C tests/top coverage BUILD="$out/coverage" JOBS=8
record fourstate make -s -C tests/top fourstate BUILD="$out/fourstate"
record netlist_smoke bash tests/top/netlist_smoke.sh "$out/synth/router_top.json" "$out/netlist"

# MODELS
record model make -s model BUILD="$out"

exit $status
