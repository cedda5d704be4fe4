#!/usr/bin/env bash
# The committed constraints must pass the pin check and the planted bad case must fail it.
set -u
cd "$(dirname "$0")/.."
netlist=${BUILD:-build}/synth/router_top.json

make -s synth || exit 1

passed=0
failed=0
if python3 flow/check_pins.py --lpf constraints/router.lpf --netlist "$netlist"; then
  echo "PASS pins_router"; passed=$((passed + 1))
else
  echo "FAIL pins_router"; failed=$((failed + 1))
fi

for bad in tests/cases/pins_bad*.lpf; do
  [[ -f $bad ]] || { echo "FAIL pins_bad_case (none committed)"; failed=$((failed + 1)); continue; }
  if python3 flow/check_pins.py --lpf "$bad" --netlist "$netlist" >/dev/null 2>&1; then
    echo "FAIL $(basename "$bad" .lpf) (accepted)"; failed=$((failed + 1))
  else
    echo "PASS $(basename "$bad" .lpf) (rejected)"; passed=$((passed + 1))
  fi
done
echo "$passed passed, $failed failed"
(( failed == 0 ))
