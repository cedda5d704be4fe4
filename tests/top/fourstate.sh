#!/usr/bin/env bash
# Icarus four-state run of the Yosys-elaborated router, ending with 'N passed, N failed'.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tb}/fourstate
rtl=${RTL_ROOT:-$root/rtl}
mkdir -p "$build"

# Icarus does not parse the RTL itself, so Yosys elaborates it to a netlist of generic cells
# that keeps the ECP5 primitives as instances of the simulation models.
packages="$rtl/router_pkg.sv $rtl/link/link_pkg.sv $rtl/retry/retry_ecc_pkg.sv"
sources=$(ls "$rtl"/{link,slice,sched,retry,host,top}/*.sv | grep -v '_pkg\.sv$')
cat > "$build/prep.ys" <<YS
read_slang -v $(yosys-config --datdir)/lattice/cells_bb_ecp5.v $packages $(echo $sources) --top router_top --unroll-limit=1000000
hierarchy -top router_top
prep -top router_top
memory_collect
write_verilog -noattr $build/netlist.v
YS
if ! timeout 1800 yosys -q -l "$build/prep.log" "$build/prep.ys" > "$build/yosys.out" 2>&1; then
  tail -20 "$build/yosys.out"
  echo "FAIL elaboration (see $build/prep.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

printf '`timescale 1ns / 1ps\n' > "$build/timescale.sv"
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s tb_fourstate "$build/timescale.sv" \
    "$root"/sim/ecp5/*.sv "$here/fourstate_cells.v" \
    "$(yosys-config --datdir)/simlib.v" "$build/netlist.v" "$here/tb_fourstate.sv" \
    > "$build/icarus.log" 2>&1; then
  tail -20 "$build/icarus.log"
  echo "FAIL icarus build (see $build/icarus.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 3600 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1
code=$?
grep -E '^(PASS|FAIL) ' "$build/run.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [[ -z $line ]]; then
  tail -20 "$build/run.log"
  echo "FAIL four-state run (no result, exit $code)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$line"
[[ $line == *" 0 failed" ]]
