#!/usr/bin/env bash
# usage: run.sh NETLIST.json BUILD_DIR [test ...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
bench=$root/tests/top

if (( $# < 2 )); then
  echo "usage: $0 NETLIST.json BUILD_DIR [test ...]"
  echo "0 passed, 1 failed"
  exit 2
fi
netlist=$(realpath -m "$1")
build=$(realpath -m "$2")
shift 2
tests=("$@")
(( ${#tests[@]} > 0 )) || tests=(smoke_in_order)

give_up() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in yosys yosys-config verilator iverilog vvp; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
[[ -s $netlist ]] || give_up "no netlist at $netlist"
mkdir -p "$build"

# NETLIST TO VERILOG
# The tristate buffers of sram_dq and qspi_io come out of synth_ecp5 as $_TBUF_ gates,
# which write_verilog would leave as instances, so they are mapped to plain assigns first.
# Net and cell names are shortened, except the reset nets that probes.sv reads, because the
# long flattened names make the C++ that Verilator writes half as large again.
# The SRAM data pads come out as TRELLIS_IO cells. The library model of that cell compares T
# with z, which Verilator takes for a tristate input and rejects, so every bidirectional pad is
# turned back into the BB of sim/ecp5 that the RTL run uses. A pad of any other direction stops
# the build, because none is expected.
start=$(date +%s)
cat > "$build/write.ys" <<YS
read_json $netlist
delete t:\$scopeinfo
select router_top
techmap -map +/simcells.v t:\$_TBUF_
select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
chtype -set BB t:TRELLIS_IO
setparam -unset DIR t:BB
rename -hide w:* w:clocks.* %d
rename -hide c:*
select router_top
write_verilog -noattr -selected $build/router_top.v
YS
if ! yosys -q -l "$build/write.log" "$build/write.ys" > "$build/write.out" 2>&1; then
  tail -20 "$build/write.out"
  give_up "netlist to Verilog (see $build/write.log)"
fi
grep -q '^module router_top(' "$build/router_top.v" || give_up "no router_top in $netlist"

# CELL MODELS
# cells_sim.v declares DP16KD as an empty black box, so its two included files are read
# alone and the block RAM model comes from this folder.
cells=$(yosys-config --datdir)/lattice
models=("$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$here/cells.v"
        "$root"/sim/ecp5/*.sv "$root/sim/models/zbt_sram.sv")
sources=("$bench/tb_top.sv" "$here/probes.sv"
         "$bench/main.cpp" "$bench/bench.cpp" "$bench/bench_service.cpp" "$bench/control.cpp" "$bench/tests.cpp"
         "$bench/tests_links.cpp" "$bench/tests_store.cpp" "$bench/tests_faults.cpp"
         "$root/ref/model.cpp" "$root/ref/checker.cpp")
for file in "${models[@]}" "${sources[@]}" "$here/cells_check.sv" "$here/dp16kd_check.sv"; do
  [[ -f $file ]] || give_up "missing $file"
done

# MODEL CHECK
# The pads simulated as BB are compared with the library TRELLIS_IO, and ODDRX1F with the
# edges of its description.
iverilog -g2012 -DNO_INCLUDES -s cells_check -o "$build/cells_check" "$cells/common_sim.vh" \
  "$root/sim/ecp5/ecp5_io.sv" "$here/cells.v" "$here/cells_check.sv" > "$build/cells_check.log" 2>&1 &&
  vvp -n "$build/cells_check" >> "$build/cells_check.log" 2>&1
grep -q '^PASS cells_check' "$build/cells_check.log" || give_up "cells_check (see $build/cells_check.log)"

# The block RAM model is run in the configurations that synthesis gives the router, and it
# must refuse to build a block with an output register, which it does not model.
iverilog -g2012 -DNO_INCLUDES -s dp16kd_check -o "$build/dp16kd_check" "$cells/common_sim.vh" \
  "$here/cells.v" "$here/dp16kd_check.sv" > "$build/dp16kd_check.log" 2>&1 &&
  vvp -n "$build/dp16kd_check" >> "$build/dp16kd_check.log" 2>&1
grep -q '^PASS dp16kd_check' "$build/dp16kd_check.log" || give_up "dp16kd_check (see $build/dp16kd_check.log)"
if iverilog -g2012 -DNO_INCLUDES -s dp16kd_output_register -o "$build/dp16kd_output_register" \
    "$cells/common_sim.vh" "$here/cells.v" "$here/dp16kd_check.sv" > "$build/dp16kd_output_register.log" 2>&1; then
  give_up "dp16kd_check (a block with an output register was built)"
fi
grep -q 'output registers are not modelled' "$build/dp16kd_output_register.log" ||
  give_up "dp16kd_check (no output register message, see $build/dp16kd_output_register.log)"

# VERILATOR BUILD
# NETLIST leaves out the bench's own reset monitors, which probes.sv replaces. Undriven
# netlist bits are built as 0. The netlist gives about 110 MB of C++, which gcc takes over an
# hour to optimize, so it is compiled at -O0 and the run is slower instead.
jobs=${JOBS:-2}
optimize=${OPT_FAST:--O0}
mkdir -p "$build/sim"
verilator --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -O2 +define+NETLIST +define+NO_INCLUDES --x-assign 0 --x-initial 0 \
  -CFLAGS "-std=c++17 -I$root/ref -I$bench" \
  -MAKEFLAGS "OPT_FAST=$optimize OPT_SLOW=-O0 OPT_GLOBAL=-O2" -j "$jobs" -Mdir "$build/sim" -o tb \
  "${models[@]}" "$build/router_top.v" "${sources[@]}" > "$build/sim/build.log" 2>&1
code=$?
built=$(date +%s)
echo "build $((built - start)) s"
if (( code != 0 )) || [[ ! -x $build/sim/tb ]]; then
  grep -m20 -E '%Error|error:' "$build/sim/build.log"
  give_up "verilator build (see $build/sim/build.log)"
fi

# RUN
limit=${WALL:-3600}
mkdir -p "$build/logs"
passed=0
failed=0
for name in "${tests[@]}"; do
  log=$build/logs/$name.log
  begin=$(date +%s)
  timeout $((limit + 60)) "$build/sim/tb" +test="$name" +wall="$limit" > "$log" 2>&1
  code=$?
  echo "run $name $(( $(date +%s) - begin )) s"
  line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
  if [[ -z $line ]]; then
    line="FAIL $name (no result, exit $code)"
  elif [[ $line == PASS* && $code -ne 0 ]]; then
    line="FAIL $name (exit $code)"
  fi
  echo "$line"
  [[ $line == FAIL* ]] && grep -m5 '^error' "$log"
  if [[ $line == PASS* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
