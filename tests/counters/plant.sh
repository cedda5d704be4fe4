#!/usr/bin/env bash
# Plants known bugs in copies of the error count RTL and checks that the unit testbench catches each.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/counters/plant
mkdir -p "$out"

# PLANTED BUGS
names=(forward_write forward_first forward_second no_saturation clear_loses_increment answer_after no_clear_walk)
edits=(
  "s/current = from_written ? written.value/current = (from_written \&\& 1'b0) ? written.value/"
  "s/from_after1 ? after1.value/(from_after1 \&\& 1'b0) ? after1.value/"
  "s/from_after2 ? after2.value/(from_after2 \&\& 1'b0) ? after2.value/"
  "s/(update.increment \&\& current != 9'h1FF)/update.increment/"
  "s/value   = update.clear ? 9'd0 :/value   = (update.clear || from_written \&\& written.value == 0) ? 9'd0 :/"
  "s/previous: current}/previous: value}/"
  "s/assign ram_write         = clearing || written.write;/assign ram_write         = written.write;/"
)

caught=0
missed=0
for i in "${!names[@]}"; do
  copy=$out/${names[$i]}
  mkdir -p "$copy/rtl/slice" "$copy/tests/counters"
  cp rtl/router_pkg.sv "$copy/rtl/"
  cp rtl/slice/slice.vlt rtl/slice/slice_ram.sv "$copy/rtl/slice/"
  cp tests/counters/run.sh tests/counters/tb_counters.sv "$copy/tests/counters/"
  sed "${edits[$i]}" rtl/slice/slice_counters.sv > "$copy/rtl/slice/slice_counters.sv"
  if cmp -s rtl/slice/slice_counters.sv "$copy/rtl/slice/slice_counters.sv"; then
    echo "FAIL ${names[$i]} (pattern not found)"
    missed=$((missed + 1))
    continue
  fi

  # a bug counts as caught only when the copy builds and a simulated test fails
  BUILD=$copy/build bash "$copy/tests/counters/run.sh" > "$copy/run.log" 2>&1
  failing=$(grep -E '^FAIL ' "$copy/run.log" | grep -cvE '^FAIL counters_(lint|build)')
  if grep -qE '^FAIL counters_(lint|build)' "$copy/run.log" || (( failing == 0 )); then
    echo "FAIL ${names[$i]} (not caught by a simulated test)"
    missed=$((missed + 1))
  else
    echo "PASS ${names[$i]} ($failing tests failed)"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
(( missed == 0 && caught > 0 ))
