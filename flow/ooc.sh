#!/usr/bin/env bash
# Out-of-context place and route of each unit, against a third above its clocks, two seeds each.
# usage: flow/ooc.sh [OUT [UNIT ...]], with UNIT one of slice sched retry link host
set -eu
cd "$(dirname "$0")/.."

out=${1:-build/ooc}
shift || true
wanted=" ${*:-slice sched retry link host} "
mkdir -p "$out"
rtl="rtl/router_pkg.sv $(echo rtl/link/*.sv rtl/slice/*.sv rtl/sched/*.sv rtl/retry/*.sv rtl/host/*.sv)"

# UNITS
# name, top module, clock constraints in MHz, parameter overrides
# The SRAM clock output is an ODDRX1F, which nextpnr places only beside a pad.
# The slice, scheduler, retry store and link units have scripts of their own beside their
# testbenches, because their I/O cells and clock outputs need stand-ins out of context.
for script in tests/slice/ooc.sh tests/sched/ooc.sh tests/retry/ooc.sh tests/link/ooc.sh; do
  unit=$(basename "$(dirname "$script")")
  [[ $wanted == *" $unit "* ]] || continue
  BUILD=$out/$unit bash "$script" > "$out/$unit.log" 2>&1 &
done

units=(
  "host host_regs clk=120,qspi_sck=67,qspi_cs_n=67"
)
LPF=constraints/router.lpf

for unit in "${units[@]}"; do
  read -r name top clocks overrides <<<"$unit"
  [[ $wanted == *" $name "* ]] || continue
  dir=$out/$name
  mkdir -p "$dir"
  inputs=$(cat $rtl flow/ooc.sh $LPF | sha256sum | cut -c1-16)
  if [[ -f $dir/inputs && $(cat "$dir/inputs") == "$inputs" ]]; then
    echo "$name: inputs unchanged"
    continue
  fi

  # A bare tristate has no pad out of context, so inout ports get BB cells before mapping.
  cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
  yosys -q -l "$dir/yosys.log" -p "read_slang -v $cells $rtl --top $top ${overrides:-}; \
    synth_ecp5 -nowidelut -cmp2softlogic -top $top -run :map_ffs; iopadmap -bits -tinoutpad BB ~T:O:I:B A:top; \
    synth_ecp5 -nowidelut -cmp2softlogic -top $top -run map_ffs: -json $dir/$top.json; tee -q -o $dir/stat.txt stat"

  : > "$dir/clocks.py"
  for clock in ${clocks//,/ }; do
    echo "ctx.addClock(\"${clock%=*}\", ${clock#*=})" >> "$dir/clocks.py"
  done

  # The qspi_io output and release registers sit in the I/O cells, which nextpnr packs only
  # beside a pad with a site, so the pads take the sites of their pins.
  if [[ $name == host ]]; then
    sed -n 's/^LOCATE COMP "qspi_io\[\([0-3]\)\]" SITE "\([A-Z0-9]*\)";$/ctx.cells["g_pad[\1].pad"].setAttr("LOC", "\2")/p' \
      $LPF >> "$dir/clocks.py"
    [[ $(grep -c LOC "$dir/clocks.py") == 4 ]] || { echo "FAIL host: no site for every qspi_io pad"; exit 1; }
  fi

  for seed in 1 2; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$dir/$top.json" \
      --out-of-context --placer static --seed $seed --pre-pack "$dir/clocks.py" \
      --timing-allow-fail --report "$dir/report$seed.json" --log "$dir/nextpnr$seed.log" &
  done
  wait
  echo "$inputs" > "$dir/inputs"
done

wait
for unit in slice sched retry link; do
  [[ $wanted == *" $unit "* ]] || continue
  echo "== $unit"
  grep -hE "Max frequency|FAIL|PASS" "$out/$unit.log" | tail -8
done
for unit in "${units[@]}"; do
  read -r name top clocks <<<"$unit"
  [[ $wanted == *" $name "* ]] || continue
  for seed in 1 2; do
    echo "== $name seed $seed"
    python3 flow/timing_summary.py "$out/$name/report$seed.json" "$out/$name/nextpnr$seed.log"
  done
done
