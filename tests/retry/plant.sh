#!/bin/sh
# Plants known faults in copies of the retry store and checks that run.sh fails on each, on a test
# other than the listed misses.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BUILD:-$root/build/retry}/plant"
caught=0
missed=0

# the listed misses fail on every copy, so they catch nothing
known=$(grep -v '^#' "$root/tests/known_misses.txt" | awk 'NF {print "FAIL " $1 " "}')

plant() {
  name=$1
  source=$2
  pattern=$3
  replacement=$4
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/rtl/retry" "$copy/tests/retry" "$copy/sim/models" "$copy/sim/ecp5" "$copy/flow"
  cp "$root/rtl/router_pkg.sv" "$copy/rtl/"
  cp "$root"/rtl/retry/*.sv "$copy/rtl/retry/"
  cp "$root"/tests/retry/run.sh "$root"/tests/retry/tb_retry.sv "$root"/tests/retry/lint.vlt "$copy/tests/retry/"
  cp "$root/sim/models/zbt_sram.sv" "$copy/sim/models/"
  cp "$root/sim/ecp5/ecp5_io.sv" "$copy/sim/ecp5/"
  cp "$root/flow/tally.py" "$copy/flow/"
  cp "$root/tests/known_misses.txt" "$copy/tests/"
  file="$copy/rtl/retry/$source"
  if ! grep -qF -- "$pattern" "$file"; then
    echo "MISSED $name (line to plant not found)"
    missed=$((missed + 1))
    return
  fi
  python3 -c 'import sys; p, a, b = sys.argv[1:4]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$file" "$pattern" "$replacement"
  output=$(BUILD="$copy/build" sh "$copy/tests/retry/run.sh" 2>&1 || true)
  summary=$(echo "$output" | tail -1)
  failed=$(echo "$summary" | sed -n 's/^[0-9]* passed, \([0-9]*\) failed\(, [0-9]* known\)\{0,1\}$/\1/p')
  listed=$(echo "$output" | grep '^FAIL ' | grep -cF "$known" || true)
  found=$(echo "$output" | grep '^FAIL ' | grep -vF "$known" | head -1 || true)
  # A copy that fails lint or does not build proves nothing about the tests. A run that stops on
  # an assertion of the store or on the watchdog counts a failure with no FAIL line.
  if [ ! -x "$copy/build/tb/Vtb_retry" ]; then
    echo "MISSED $name (copy does not lint or build)"
    missed=$((missed + 1))
  elif [ -n "$failed" ] && [ "$failed" -gt "$listed" ]; then
    echo "CAUGHT $name (${found:-the run stopped, $summary})"
    caught=$((caught + 1))
  else
    echo "MISSED $name ($summary)"
    missed=$((missed + 1))
  fi
}

# the pop behind a pop of its queue takes that pop's result as if no push had come
plant op_ahead retry_store.sv "assign pop_h_pick_next = pick_ahead ? {1'b0, pop_sel} : 6'b100000;" \
  "assign pop_h_pick_next = pick_ahead ? {1'b0, 5'(1 << V_ALONE)} : 6'b100000;"

# the carry out of the low half is taken without the all-ones test
plant drop_carry retry_store.sv "drop_carry = drop_sum[5] && (&count[15:5]);" "drop_carry = drop_sum[5];"

# the head of each outcome takes the carry a step early
plant drop_carry_early retry_store.sv "6'(plus)) > 6'd31 && (&count[15:5]);" "6'(plus)) >= 6'd31 && (&count[15:5]);"

# the head of each outcome takes the carry with an OR of the all-ones test
plant drop_carry_head retry_store.sv "6'(plus)) > 6'd31 && (&count[15:5]);" "6'(plus)) > 6'd31 || (&count[15:5]);"

# the push view forgets the oldest decision that the RAM does not hold yet
plant push_history retry_store.sv "push_own[2] ? 4'b0100 : 4'b1000;" "push_own[2] ? 4'b1000 : 4'b1000;"

# the bus turns without its idle cycle, so the part and the FPGA drive the data pins at once
plant turn_gap retry_sequencer.sv "else if (can_read) start_turn = 1'b1;" "else if (can_read) start_read = 1'b1;"

# a push into a full SRAM tail block starts a new list, so the events pushed after it leave ahead of
# the backlog that is still in the SRAM
plant tail_new_list retry_store.sv "push_empty   = (push_hb.gen == push_t_flags.act) && push_hb.none;" \
  "push_empty   = (push_hb.gen == push_t_flags.act) && push_hb.none || (push_t_flags.full && !is_pool(push_t.blk));"

# DROP CHUNKS
# a rollover after a marker of 65,535 has left at drain, which counts drops twice
plant rollover_after_split retry_store.sv \
  "push_roll = push_2.valid && push_ovf && push_t_flags.due && !push_hb.split && push_chunk_ok;" \
  "push_roll = push_2.valid && push_ovf && push_t_flags.due && push_chunk_ok;"

# the rollover takes 65,535 off the count without counting the present drop
plant rollover_count retry_store.sv "if (push_roll) tail_if_drop.dcount = push_t.dcount - 20'd65534;" \
  "if (push_roll) tail_if_drop.dcount = push_t.dcount - 20'd65535;"

# the pop does not see a chunk taken by the op ahead
plant chunk_ahead retry_store.sv "chunk_ahead = |(pick_chunk & take5);" "chunk_ahead = |(pick_chunk & take5 & 5'b0);"

# the pop does not see a rollover that waits in the push history
plant chunk_added retry_store.sv "chunk_added = pop_t_new && push_hist[0].roll;" "chunk_added = 1'b0;"

# the drop outcome leaves out the rollover beside the pop
plant chunk_beside_drop retry_store.sv \
  "pop_chunk[V_DROP] = chunk_any || (pop_t.due && !pop_h.split && push_chunk_ok);" \
  "pop_chunk[V_DROP] = chunk_any;"

# the room flag leaves out the rollover in push_2 that takes the last free entry
plant chunk_last_free retry_store.sv "free_two || (free_one && !(push_roll && hit_push2 == '0));" \
  "free_two || free_one;"

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
