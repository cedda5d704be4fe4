#!/bin/sh
# Plants known faults in copies of the retry store and checks that run.sh fails on each.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build/retry}/plant"
caught=0
missed=0

plant() {
  name=$1
  pattern=$2
  replacement=$3
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl/retry" "$copy/tests/retry" "$copy/sim/models"
  cp "$root/rtl/router_pkg.sv" "$copy/rtl/"
  cp "$root"/rtl/retry/*.sv "$copy/rtl/retry/"
  cp "$root"/tests/retry/run.sh "$root"/tests/retry/tb_retry.sv "$root"/tests/retry/lint.vlt "$copy/tests/retry/"
  cp "$root/sim/models/zbt_sram.sv" "$copy/sim/models/"
  file="$copy/rtl/retry/retry_store.sv"
  if ! grep -qF -- "$pattern" "$file"; then
    echo "MISSED $name (line to plant not found)"
    missed=$((missed + 1))
    return
  fi
  python3 -c 'import sys; p, a, b = sys.argv[1:4]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$file" "$pattern" "$replacement"
  summary=$(BUILD="$copy/build" sh "$copy/tests/retry/run.sh" 2>&1 | tail -1)
  if echo "$summary" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'; then
    echo "CAUGHT $name ($summary)"
    caught=$((caught + 1))
  else
    echo "MISSED $name ($summary)"
    missed=$((missed + 1))
  fi
}

# the pop behind a pop of its queue takes that pop's result as if no push had come
plant op_ahead "pop_h_pick    <= pick_ahead ? {1'b0, 5'(1 << pop_pick)} : 6'b100000;" \
  "pop_h_pick    <= pick_ahead ? {1'b0, 5'(1 << V_ALONE)} : 6'b100000;"

# the carry out of the low half is taken without the all-ones test
plant drop_carry "drop_carry = drop_sum[5] && (&count[15:5]);" "drop_carry = drop_sum[5];"

# the push view forgets the oldest decision that the RAM does not hold yet
plant push_history "push_own[2] ? 4'b0100 : 4'b1000;" "push_own[2] ? 4'b1000 : 4'b1000;"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
