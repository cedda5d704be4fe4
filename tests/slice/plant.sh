#!/bin/sh
# Plants known bugs in copies of the slice RTL and checks that the unit testbench catches each.
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/slice/plant
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$root" || exit 1

# PLANTED BUGS
# name|file|sed expression
bugs='history_h3|reorder_slice.sv|s/m3.entry_c ? h3.entry : entry_read/entry_read/
run_probe_bit|reorder_slice.sv|s/top          = probe_found \&\& place.equal;/top          = 1'"'"'b0;/
release_probe|reorder_slice.sv|s/(is_arrival || is_release) \&\& probe_found/is_arrival \&\& probe_found/
tail_count|reorder_slice.sv|s/.push_data({tail_count, tail_count == 0, s6_down, s6_swept, s6_group, s6_event, s6_count})/.push_data({12'"'"'d0, 1'"'"'b1, s6_down, s6_swept, s6_group, s6_event, s6_count})/
data_guard|reorder_slice.sv|s/data_credit  <= 5'"'"'(DATA_DEPTH);/data_credit  <= 5'"'"'(DATA_DEPTH + 3);/
arrival_bubble|reorder_slice.sv|s/!release_next \&\& !(background_first \&\& entry_ok);/!release_next \&\& !(background_first \&\& entry_ok) \&\& !s1.valid;/
busy_ignored|reorder_slice.sv|s/= walk_sweep \&\& background_go;/= walk_sweep;/;s/skip_room \&\& background_go \&\& !skip_held;/skip_room \&\& !skip_held;/
closed_state|reorder_slice.sv|s/unmarked: closed ? 12'"'"'d0 : word.unmarked,/unmarked: word.unmarked,/
table1_tag|reorder_slice.sv|s/{own_flow1_3, own_tag1_3} <= {s2.flow, s2.seq\[15:9\]};/{own_flow1_3, own_tag1_3} <= {s2.flow, s2.seq[6:0]};/
window_rule|reorder_slice.sv|s/low <= 7'"'"'(j + 33);/low <= 7'"'"'(j + 32);/
remove_at_release|reorder_slice.sv|s/assign remove = data_pop || order_pop;/assign remove = s6_data_push || order_pop;/
class_young|reorder_slice.sv|s/second_now   = pending4 || (young_flow \&\& s5_adds);/second_now   = pending4;/
class_older|reorder_slice.sv|s/pending4 <= pending3 || (m3.entry_a \&\& s5_adds);/pending4 <= pending3;/
events_first|reorder_slice.sv|s/s6_first_push <= s5.valid \&\& s5.event_valid \&\& !s5.second;/s6_first_push <= s5.valid \&\& s5.event_valid;/;s/s6_order_push <= s5_entry;/s6_order_push <= 1'"'"'b0;/
background_ignored|reorder_slice.sv|s/assign second_open  = !second_busy || (second_half \&\& !half_busy);/assign second_open  = !second_busy || second_half;/
second_hold_ignored|reorder_slice.sv|s/assign second_open  = !second_busy || (second_half \&\& !half_busy);/assign second_open  = 1'"'"'b1;/
half_override|reorder_slice.sv|s/assign second_open  = !second_busy || (second_half \&\& !half_busy);/assign second_open  = !second_busy;/
left_ahead|slice_pending.sv|s/live_position(read3\[w\].position, left, left_high_next)/live_position(read3[w].position, left + 1'"'"'b1, left_high_next)/
any_missing|slice_pending.sv|s/any5      <= live4\[way4\] \&\& !own4\[way4\];/any5      <= any4[way4];/
young_way|slice_pending.sv|s/if (young4 \&\& h1.write\[w\]) begin/if (1'"'"'b0) begin/
history_c|slice_pending.sv|s/end else if (match_c \&\& h3.write\[w\]) begin/end else if (1'"'"'b0) begin/
history_d|slice_pending.sv|s/end else if (match_d \&\& h4.write\[w\]) begin/end else if (1'"'"'b0) begin/
tidy_live|slice_pending.sv|s/clear5    <= tidy4 ? ~live4 : 2'"'"'b00;/clear5    <= tidy4 ? 2'"'"'b11 : 2'"'"'b00;/
tidy_skipped|reorder_slice.sv|s/assign entry_ok   = !rst \&\& !clearing \&\& !tidy_due \&\&/assign entry_ok   = !rst \&\& !clearing \&\&/;s/assign release_ok = !rst \&\& !clearing \&\& !tidy_due \&\&/assign release_ok = !rst \&\& !clearing \&\&/
probe_known|reorder_slice.sv|s/(probe_set \&\& !probe_known)/probe_set/
background_credits|reorder_slice.sv|s/localparam int BACKGROUND_AHEAD = 6;/localparam int BACKGROUND_AHEAD = 8;/
background_early|reorder_slice.sv|s/localparam int HOLD_DELAY       = 13;/localparam int HOLD_DELAY       = 9;/
moved_probe_bit|reorder_slice.sv|s/moved_self_sel ? moved_bit : {moved_bit\[0\], moved_bit\[31:1\]};/moved_bit;/
held_parked_only|reorder_slice.sv|s/else held_count <= parked_count + 12'"'"'(5'"'"'(DATA_DEPTH) - data_credit);/else held_count <= parked_count;/
marker_at_output|reorder_slice.sv|s/assign marker_decided  = s5.valid \&\& s5.marker;/assign marker_decided  = ev_valid \&\& ev_ready \&\& ev.code == CODE_CLOSE_MARKER;/
down_kept|reorder_slice.sv|s/ - 6'"'"'(order_pop \&\& order_head.down)//
stall_kept|reorder_slice.sv|s/^\( *\)refused != 6'"'"'(STALL_LIMIT);/\11'"'"'b1;/
errors_pending|reorder_slice.sv|s/(s5.in_order \&\& s5.second)/(s5.event_valid \&\& s5.second)/
release_no_yield|reorder_slice.sv|s/release_yield  <= !run_same || release_streak == 2'"'"'(OWN_RUN - 1);/release_yield  <= 1'"'"'b0;/
position_completions|slice_pending.sv|s/if (count) added <= written_position;/if (add) added <= written_position;/
close_first|reorder_slice.sv|s/r.second      = second_now || closing;/r.second      = second_now;/
own_run_unbounded|reorder_slice.sv|s/release_yield  <= !run_same || release_streak == 2'"'"'(OWN_RUN - 1);/release_yield  <= !run_same;/
event_due_late|reorder_slice.sv|s/(slot_due\[i\] || (remove \&\& slot_position\[i\] == next_out));/(slot_due[i] || slot_position[i] == next_out - 12'"'"'d1);/
event_not_due|reorder_slice.sv|s/assign due_left  = slot_due \& /assign due_left  = slot_valid \& /
event_position_young|reorder_slice.sv|s/r.position    = (young_flow \&\& s5_adds) ? written5 : position4;/r.position    = position4;/
event_room_ignored|reorder_slice.sv|s/event_room <= event_room_next;/event_room <= 1'"'"'b1;/
event_age_ignored|reorder_slice.sv|s/(aged_buffer || 16'"'"'(age_clock - slot_pushed) >= age_limit);/aged_buffer;/
event_down_ignored|reorder_slice.sv|s/(down_entries != 0 || (slot_valid \& slot_down) != 0) \&\&/down_entries != 0 \&\&/
stored_never|reorder_slice.sv|s/stored       = in_order \&\& second_now \&\& !order_spare \&\& free_valid \&\& index_room;/stored       = 1'"'"'b0;/
stored_any_spare|reorder_slice.sv|s/stored       = in_order \&\& second_now \&\& !order_spare \&\&/stored       = in_order \&\& second_now \&\&/
stored_sets_ignored|reorder_slice.sv|s/\&\& !order_spare \&\& free_valid \&\& index_room;/\&\& !order_spare \&\& free_valid;/
stored_store_ignored|reorder_slice.sv|s/\&\& !order_spare \&\& free_valid \&\& index_room;/\&\& !order_spare \&\& index_room;/'

# UNPLANTED RUN
# A bench that already fails would count every plant as caught.
if ! BUILD=$out/clean sh tests/slice/run.sh > "$out/clean.log" 2>&1; then
  echo "FAIL unplanted (the bench fails on the RTL as it is, $(grep -c '^FAIL' "$out/clean.log") tests)"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$bugs" | while IFS='|' read -r name file expression; do
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl/slice" "$copy/tests/slice"
  cp rtl/router_pkg.sv "$copy/rtl/"
  cp rtl/slice/* "$copy/rtl/slice/"
  cp tests/slice/run.sh tests/slice/tb_top.sv tests/slice/tb_slice.cpp "$copy/tests/slice/"
  sed "$expression" "rtl/slice/$file" > "$copy/rtl/slice/$file"
  if cmp -s "rtl/slice/$file" "$copy/rtl/slice/$file"; then
    echo "FAIL $name (pattern not found)"
    continue
  fi
  if BUILD=$copy/build sh "$copy/tests/slice/run.sh" > "$copy/run.log" 2>&1; then
    echo "FAIL $name (not caught)"
  elif [ ! -x "$copy/build/slice/sim/tb_slice" ]; then
    echo "FAIL $name (copy does not build)"
  else
    echo "PASS $name ($(grep -c '^FAIL' "$copy/run.log") tests failed)"
  fi
done > "$out/summary.txt"

cat "$out/summary.txt"
passed=$(grep -c '^PASS' "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
