#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/sched/mutate}
caught=0
missed=0

# Names given on the command line select faults. A fault with a test of its own is run on that test
# alone, which must fail in both builds.
selected=" $* "

# the listed misses fail on every copy, so they catch nothing
known=$(grep -v '^#' "$root/tests/known_misses.txt" | awk 'NF {print "FAIL " $1 " "}')

plant() {
  name=$1 file=$2 from=$3 to=$4 test=${5:-}
  case "$selected" in "  "|*" $name "*) ;; *) return ;; esac
  rm -rf "$work/$name"
  mkdir -p "$work/$name/rtl"
  cp "$root"/rtl/sched/*.sv "$work/$name/rtl/"
  if ! python3 - "$work/$name/rtl/$file" "$from" "$to" <<'PY'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    echo "MISSED $name (fault site not found)"
    missed=$((missed + 1))
    return
  fi
  # lint findings of the planted copy are not the point, so they do not stop the build
  SCHED_LINT="-Wall -Wno-fatal" SCHED_RTL="$work/$name/rtl" BUILD="$work/$name/build" \
    sh "$root/tests/sched/run.sh" ${test:+"+test=$test"} > "$work/$name/run.log" 2>&1
  found=$(grep '^FAIL' "$work/$name/run.log" | grep -vF "$known" | head -1)
  if [ -n "$test" ] && [ "$(grep -c "^FAIL [a-z_]*\.$test " "$work/$name/run.log")" -ne 2 ]; then
    found=""
  fi
  if grep -q 'does not build' "$work/$name/run.log"; then
    echo "MISSED $name (copy does not build)"
    missed=$((missed + 1))
  elif [ -n "$found" ]; then
    echo "CAUGHT $name: $found"
    caught=$((caught + 1))
  else
    echo "MISSED $name: $(tail -1 "$work/$name/run.log")"
    missed=$((missed + 1))
  fi
}

plant direct_ignores_backlog credit_scheduler.sv \
  "ev2_valid && ev_push.pushed == ev_retire.retired &&" "ev2_valid &&"
plant credit_off_by_one credit_scheduler.sv \
  "ev3_facts.credit      <= ev_sent < ev_credit.grant;" "ev3_facts.credit      <= ev_sent <= ev_credit.grant;"
plant no_same_queue_correction credit_scheduler.sv \
  "ev_has_credit  = after_take ? ev3_facts.credit_more : ev3_facts.credit;" "ev_has_credit  = ev3_facts.credit;"
plant stale_accepted credit_scheduler.sv \
  "unwrapped(cr2_count, cr_credit.consumed) <= unwrapped(cr_sent, cr_credit.consumed)" "1'b1"
plant drop_late credit_scheduler.sv \
  ": ev3_backlog >= BLW'(ev3_limit);" ": ev3_backlog > BLW'(ev3_limit);"
plant no_inflight_limit credit_scheduler.sv \
  "is_limit_none[hit]    = IW'(is3_inflight - is_returns - IW'(hit)) < IW'(MAX_INFLIGHT);
      is_limit_after[hit]   = IW'(is3_inflight + IW'(1) - is_returns - IW'(hit)) < IW'(MAX_INFLIGHT);" \
  "is_limit_none[hit]    = 1'b1;
      is_limit_after[hit]   = 1'b1;"
plant no_refund credit_scheduler.sv \
  "is_refund_done ? is_base.sent - 16'(!is3_recheck) : is_base.sent_next;" "is_refund_done ? is_base.sent : is_base.sent_next;"
plant ready_in_clear credit_scheduler.sv \
  "assign running = !rst && !clearing;" "assign running = !rst;"
plant level_order sched_picker.sv \
  "for (int l = PRIORITIES - 1; l >= 0; l--)" "for (int l = 0; l < PRIORITIES; l++)"
plant no_forward sched_ram.sv \
  "|(hit & select_q) ? hist_data[0] : data_b" "data_b"
plant no_drain credit_scheduler.sv \
  "start_request <= !rst && !clearing && !drain_active" "start_request <= 1'b0 && !drain_active"
plant marker_to_store credit_scheduler.sv \
  "ev3_open  <= !rst && ev2_valid && !ev2_marker;" "ev3_open  <= !rst && ev2_valid;"
plant marker_no_room credit_scheduler.sv \
  "(marker_room || !offer_marker[1])" "1'b1"
plant config_old_level credit_scheduler.sv \
  "credit_level <= cr3_config ? cfg_priority : cr_level;" "credit_level <= cr_level;"
plant no_second_hold credit_scheduler.sv \
  "&& !second_hold;" ";"
plant flag_clear_lost sched_picker.sv \
  "if (visit_empty && !visit_set)" "if (visit_empty)"
plant stale_clear sched_picker.sv \
  "issue_apply = issue_mark && (issue_value || !issue_drop);" "issue_apply = issue_mark;"
plant credit_mark_every_gain credit_scheduler.sv \
  "cr_gain && (cr_short || cr_after_accept || cr_after_config)" "cr_gain"
plant drain_holds_input credit_scheduler.sv \
  "!(park_hit[0] && (offer_marker[0] || !park_room))" "!park_hit[0]"

plant drain_holds_when_full credit_scheduler.sv \
  "drain_stop <= |(ev_valid & park_hit & (offer_marker | ~{2{park_room}}));" "drain_stop <= |(ev_valid & park_hit & offer_marker);"
plant claims_pause_inputs credit_scheduler.sv \
  "&& !(park_claim && |(ev_valid & ~park_hit));" ";"
plant claim_gap credit_scheduler.sv \
  "|| (park_claim && |(ev_valid & park_hit))" ""

# a backlog read that wraps instead of saturating
plant backlog_read_wraps credit_scheduler.sv \
  "|ev_backlog_now[BLW-1:16] ? 16'hFFFF : ev_backlog_now[15:0];" "ev_backlog_now[15:0];" backlog_past_16_bits

# drop returns lost, applied twice or unbounded in a sum, replays issued with the drop return FIFO full
plant drop_returns_ignored credit_scheduler.sv \
  "end else if (drop_seen) begin" "end else if (1'b0) begin" held_past_16_bits
plant drop_return_twice credit_scheduler.sv \
  "retire_data.retired  = rt_retire.retired + BLW'(rt2_weight);" \
  "retire_data.retired  = rt_retire.retired + BLW'(rt2_pop ? rt2_weight : rt2_weight << 1);" backlog_limit_marker
plant drop_sum_wraps credit_scheduler.sv \
  "drop_acc.count != 8'hFF" "1'b1" overflow_together
plant no_drop_hold credit_scheduler.sv \
  "&& drop_waiting < DCW'(DROP_HOLD)" "" overflow_together

# drop markers: the last one retiring nothing, one of 65,535 refunded, no recheck, or credit taken back
plant last_marker_weight_0 credit_scheduler.sv \
  "rt1_weight <= pop_weight;" "rt1_weight <= pop_event.code == CODE_RETRY_DROP ? 16'd0 : pop_weight;" backlog_limit_marker
plant marker_refunded credit_scheduler.sv \
  "rt2_void   <= rtr_pop && rtr_weight == 16'd0 && rtr_event.code != CODE_RETRY_DROP;" "rt2_void   <= rtr_pop && rtr_weight == 16'd0;" \
  held_past_16_bits
plant no_recheck credit_scheduler.sv \
  "assign refund_push         = rt2_valid && (rt_void || refund_push_recheck);" \
  "assign refund_push         = rt2_valid && rt_void;" marker_recheck
plant recheck_takes_credit credit_scheduler.sv \
  ".push_data({refund_push_recheck, rt2_index})" ".push_data({1'b0, rt2_index})" marker_recheck

# a replay issued while the hold FIFO still has a direct event of its queue (review case T3)
plant hold_fifo_ignored credit_scheduler.sv \
  "is3_held       <= hold_has(is2_index) || " "is3_held       <= " hold_fifo_pass

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ] && [ "$caught" -gt 0 ]
