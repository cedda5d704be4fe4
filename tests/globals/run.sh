#!/usr/bin/env bash
# Routes a small design with eleven global clocks and checks flow/global_sinks.py on both forms.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/globals
mkdir -p "$out"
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

# A global skipped by the router must fail the check, and the same design with its other clocks
# on their own buffers must pass it.
route() {
  local name=$1 expect=$2 define=${3:-}
  local dir=$out/$name
  mkdir -p "$dir"
  if ! yosys -q -l "$dir/yosys.log" -p "read_verilog $define tests/cases/global_clocks.v; synth_ecp5 -top global_clocks -json $dir/design.json"; then
    result 1 "$name: synthesis"
    return
  fi
  if ! CLOCK_ROUTES=$dir/clock_routes.txt timeout 300 nextpnr-ecp5 --85k --package CABGA554 --json "$dir/design.json" \
      --post-route flow/clock_routes.py --log "$dir/nextpnr.log" > "$dir/nextpnr.out" 2>&1; then
    result 1 "$name: place and route"
    return
  fi
  python3 flow/global_sinks.py "$dir/clock_routes.txt" > "$dir/sinks.txt" 2>&1
  local code=$?
  # Indented, so that the expected FAIL line is not read as a result line.
  sed 's/^/  /' "$dir/sinks.txt"
  [[ $code -eq $expect ]]
  result $? "$name: sink check exits $code, expected $expect"
}

route promoted 1
route explicit 0 -DEXPLICIT

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
