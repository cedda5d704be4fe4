#!/usr/bin/env bash
# usage: tests/pins/run.sh [router.lpf]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
lpf=$(realpath "${1:-$root/constraints/router.lpf}")
cd "$root" || exit 1
ports=$root/tests/pins/router_top.ports
build=${BUILD:-$root/build}/pins/ci
mkdir -p "$build"
passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# PIN PLAN
python3 "$root/flow/check_pins.py" --lpf "$lpf" --ports "$ports" > "$build/check_good.log" 2>&1
status=$?
grep -E '^FAIL|^     ' "$build/check_good.log"
result $status "check_pins passes the constraint file"

# BAD CASE
# Every one of the eleven checks must fail on this file.
python3 "$root/flow/check_pins.py" --lpf "$root/tests/cases/pins_bad.lpf" --ports "$ports" > "$build/check_bad.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -qx '0 passed, 11 failed' "$build/check_bad.log"
result $? "check_pins fails every check on tests/cases/pins_bad.lpf"

python3 "$root/flow/check_pins.py" --lpf "$lpf" --ports "$ports" --db "$build/no_database" > "$build/check_nodb.log" 2>&1
[ $? -ne 0 ] && grep -qx '0 passed, 1 failed' "$build/check_nodb.log"
result $? "check_pins fails without the Trellis database"

# DOCUMENT
python3 "$root/flow/pin_table.py" --lpf "$lpf" --ports "$ports" --doc "$root/doc/spec/pins.rst" --check > "$build/pin_table.log" 2>&1
status=$?
cat "$build/pin_table.log"
result $status "pin and bank tables in doc/spec/pins.rst match the constraint file"

# PLACEMENT
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$build/yosys.log" -p "read_slang $cells $root/rtl/top/clock_reset.sv $root/tests/pins/pin_top.sv --top pin_top; synth_ecp5 -nowidelut -cmp2softlogic -top pin_top -json $build/pin_top.json" > /dev/null 2>&1
result $? "pin test design synthesizes"

python3 "$root/flow/check_pins.py" --lpf "$lpf" --netlist "$build/pin_top.json" > "$build/check_netlist.log" 2>&1
result $? "check_pins passes against the pin test netlist"

rm -f "$build/pin_top.config"
timeout 900 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$build/pin_top.json" --lpf "$lpf" \
  --placer static --seed 1 --textcfg "$build/pin_top.config" --report "$build/pin_top_report.json" \
  > "$build/nextpnr.log" 2>&1
status=$?
grep -E '^ERROR' "$build/nextpnr.log"
result $status "nextpnr places and routes the pin test design"

grep -q "placed PLL 'clocks.pll_a' at bel 'X1/Y4/EHXPLL_UL'" "$build/nextpnr.log"
result $? "PLL A on the upper-left PLL"

grep -q "Promoted 'tx_eclk' to bank 6 ECLK0" "$build/nextpnr.log" && grep -q "Promoted 'tx_eclk' to bank 7 ECLK0" "$build/nextpnr.log"
result $? "tx_eclk on the edge clocks of banks 6 and 7"

ecppack "$build/pin_top.config" "$build/pin_top.bit" > "$build/ecppack.log" 2>&1
result $? "bitstream packs"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
