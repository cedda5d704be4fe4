#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${BUILD:-$root/build}")/service/plants
jobs=${JOBS:-6}
cd "$root"
mkdir -p "$out"

# names on the command line pick a subset
selected=" $* "

# FAULT TABLE
# plant name file bench "cases" "anchor" "replacement"
# The file is under rtl/. The anchor must occur exactly once in the file, and every case named
# must run and fail on the planted copy.
names=()
files=()
benches=()
cases=()
anchors=()
replacements=()

plant() {
  [ $# -ne 6 ] && { echo "bad row: $1"; exit 1; }
  [[ $selected != "  " && $selected != *" $1 "* ]] && return
  names+=("$1")
  files+=("$2")
  benches+=("$3")
  cases+=("$4")
  anchors+=("$5")
  replacements+=("$6")
}

# receiver
plant rx_train_for_test link/engine_rx.sv tb_engine_rx "eye_scan" \
  "assign request_test = testing;" "assign request_test = 1'b0;"

# pause line
plant pause_eleven_test_pulses link/pause_line.sv tb_pause_line "pause_test_request" \
  "localparam int TEST_REQUEST = 208;" "localparam int TEST_REQUEST = 192;"
plant pause_test_flag_dropped link/pause_line.sv tb_pause_line "pause_test_request" \
  "requesting_test <= pending_test;" "requesting_test <= 1'b0;"
plant pause_nine_train_pulses link/pause_line.sv tb_pause_line "pause_train_request" \
  "localparam int REQUEST = 144;" "localparam int REQUEST = 160;"
plant pause_hold_32 link/pause_line.sv tb_pause_line "pause_request_hold" \
  "parameter int HOLD = 64" "parameter int HOLD = 32"

# event link transmitter
plant evl_one_seed link/event_tx.sv tb_slot_tx "evl_test" \
  "prbs[link][lane] <= 31'h7FFF_FFFF - 31'(lane);" "prbs[link][lane] <= 31'h7FFF_FFFF;"
plant evl_wrong_tap link/event_tx.sv tb_slot_tx "evl_test" \
  "state[29] ^ state[26]" "state[29] ^ state[25]"
plant evl_bits_reversed link/event_tx.sv tb_slot_tx "evl_test" \
  "chunk[link][lane]} <= bits;" "chunk[link][lane]} <= {bits[0], bits[1], bits[2], bits[3]};"
plant evl_slots_in_test link/event_tx.sv tb_slot_tx "evl_test" \
  "assign slot_taken = take_phase && slot_valid && ready && !rst && !testing;" \
  "assign slot_taken = take_phase && slot_valid && (ready || testing) && !rst;"
plant evl_no_preamble link/event_tx.sv tb_slot_tx "evl_test" \
  "else if (testing)                                 preamble <= '0;" \
  "else if (1'b0)                                    preamble <= '0;"
plant evl_clock_not_forced link/event_tx.sv tb_slot_tx "evl_test" \
  "if (active && force_seen) clock_bits[link] <= {4{levels_seen[link][4]}};" \
  "if (1'b0) clock_bits[link] <= {4{levels_seen[link][4]}};"
plant evl_levels_reversed link/event_tx.sv tb_slot_tx "evl_test" \
  "<= {4{levels_seen[link][lane]}};" "<= {4{levels_seen[link][3 - lane]}};"

# register bus
plant version_minor_1 host/host_regs.sv tb_host "id_and_defaults" \
  "localparam logic [31:0] VERSION_VALUE = {16'(COUNTERS), 8'd3, 8'd0};" \
  "localparam logic [31:0] VERSION_VALUE = {16'(COUNTERS), 8'd3, 8'd1};"
plant quiet_reset_8999 host/host_regs.sv tb_host "service_defaults maintenance_registers service_core_reset" \
  "maint_quiet  <= 20'd9000;" "maint_quiet  <= 20'd8999;"
plant quiet_zero_taken host/host_regs.sv tb_host "maintenance_registers" \
  "exec_refuse = bus_write && bus_wdata[19:0] == 20'h0;" "exec_refuse = 1'b0;"
plant link_test_two_bits host/host_regs.sv tb_host "link_test_rules" \
  "assign test_refused = (test_wanted & (test_wanted - 5'd1)) != 5'h0" "assign test_refused = 1'b0"
plant link_test_disabled host/host_regs.sv tb_host "link_test_rules" \
  "|| (test_added & ~cfg.engine_enable) != 5'h0;" ";"
plant lane_write_outside_test host/host_regs.sv tb_host "link_test_rules link_training" \
  "exec_refuse = bus_write && !link_test[reg_select[4:2]];" "exec_refuse = 1'b0;"
plant tap_lane_bits host/host_regs.sv tb_host "link_test_rules" \
  "tap_lane  <= reg_select[1:0];" "tap_lane  <= reg_select[2:1];"
plant lane_errors_unsaturated host/host_regs.sv tb_host "link_test_rules" \
  "errors_read[16] ? 16'hFFFF : errors_read[15:0]" "errors_read[15:0]"
plant evl_test_outside_empty host/host_regs.sv tb_host "maintenance_test_modes" \
  "exec_refuse = bus_write && bus_wdata[2:0] != 3'h0 && !maint_empty;" "exec_refuse = 1'b0;"
plant line_force_outside_empty host/host_regs.sv tb_host "maintenance_test_modes" \
  "exec_refuse = bus_write && bus_wdata[31] && !maint_empty;" "exec_refuse = 1'b0;"
plant leaving_keeps_modes host/host_regs.sv tb_host "maintenance_test_modes" \
  "if (maint_leaving) begin" "if (1'b0) begin"
plant march_ctrl_while_running host/host_regs.sv tb_host "march_registers" \
  "exec_refuse = bus_write && bus_wdata[0] && (!march_allowed_read || march_flags_read[0]);" \
  "exec_refuse = bus_write && bus_wdata[0] && !march_allowed_read;"
plant march_start_without_bit0 host/host_regs.sv tb_host "march_registers" \
  "march_start     <= commit_write && march_selected(REG_MARCH_CTRL[3:0]) && bus_wdata[0];" \
  "march_start     <= commit_write && march_selected(REG_MARCH_CTRL[3:0]);"
plant no_count_clear_pulse host/host_regs.sv tb_host "ecc_registers" \
  "ecc_queue_clear <= commit_write && march_selected(REG_ECC_QUEUE_ERRORS[3:0]);" "ecc_queue_clear <= 1'b0;"
plant host_reset_clears_maintenance host/host_regs.sv tb_host "service_core_reset" \
  "if (maint_leaving) begin" \
  "if (host_reset_core) begin maint_wanted <= 1'b0; maint_quiet <= 20'd9000; evl_test <= '0; line_levels <= '0; line_force <= 1'b0; end else if (maint_leaving) begin"

# march engine
plant element_4_upwards retry/retry_march.sv tb_retry "march_good march_stuck_bit march_address_short" \
  "element_down = element == 3'd3 || element == 3'd4;" "element_down = element == 3'd3;"
plant last_mismatch_kept retry/retry_march.sv tb_retry "march_address_short" \
  "if (!failed) begin" "if (1'b1) begin"
plant one_walk_word retry/retry_march.sv tb_retry "march_walk_words march_address_short" \
  "return {{31{code[5]}}, {5{code[5]}} ^ code[4:0]};" "return {36{code[5]}};"
plant march_not_stopped retry/retry_march.sv tb_retry "march_refused_and_stopped" \
  "if (!permitted) begin" "if (1'b0) begin"
plant march_outside_empty retry/retry_store.sv tb_retry "march_refused_and_stopped" \
  "if (march_start && test_allowed) begin" "if (march_start) begin"
plant march_pass_at_sram_reset retry/retry_store.sv tb_retry "march_refused_and_stopped" \
  "if (march_acked || sram_down) march_request <= 1'b0;" \
  "if (march_acked || sram_down) {march_request, march_pass} <= {1'b0, sram_down};"

# retry store
plant rebuild_never_ends retry/retry_store.sv tb_retry \
  "march_good march_walk_words march_stuck_bit march_address_short march_refused_and_stopped" \
  "else if (state == S_RUN && rebuild_go) rebuild_wait <= 1'b0;" "else if (1'b0) rebuild_wait <= 1'b0;"
plant inject_on_pool_write retry/retry_store.sv tb_retry "ecc_injection" \
  "assign inject_fire = inject_armed && inject_hit && push_store && !push_target_pool;" \
  "assign inject_fire = inject_armed && inject_hit && push_store;"
plant inject_any_queue retry/retry_store.sv tb_retry "ecc_injection" \
  "inject_hit  <= push_1.ev.queue == inject_queue;" "inject_hit  <= 1'b1;"
plant inject_one_bit retry/retry_store.sv tb_retry "ecc_injection" \
  "inject_mask <= (36'd1 << inject_first) | (inject_two ? 36'd1 << inject_second : 36'd0);" \
  "inject_mask <= 36'd1 << inject_first;"
plant count_clear_ignored retry/retry_store.sv tb_retry "ecc_injection" \
  "if (ecc_queue_clear) clear_wait <= 1'b1;" "if (1'b0) clear_wait <= 1'b1;"
plant armed_through_core_reset retry/retry_store.sv tb_retry "ecc_injection" \
  "      inject_armed <= 1'b0;" "      inject_armed <= inject_armed;"
plant count_unsaturated retry/retry_store.sv tb_retry "ecc_count_saturates" \
  "ec_wdata = (count_base == 8'hFF) ? count_base : count_base + 8'd1;" "ec_wdata = count_base + 8'd1;"

# BENCHES
# The source lists and options follow the run.sh of each unit, with every warning let through,
# because lint findings of a planted copy are not the point.
build_bench() {
  local bench=$1 rtl=$2 obj=$3 sources options=()
  local link="tests/link/lint.vlt $rtl/router_pkg.sv $rtl/link/link_pkg.sv $rtl/link/link_reset_sync.sv
              $rtl/link/link_sync.sv $rtl/link/link_async_fifo.sv $rtl/link/link_fifo.sv sim/ecp5/ecp5_io.sv"
  case $bench in
    tb_engine_rx)
      sources="$link $rtl/link/train_check.sv $rtl/link/link_train.sv $rtl/link/pause_line.sv
               $rtl/link/engine_rx.sv $rtl/link/link_prbs.sv tests/link/tb_engine_rx.sv" ;;
    tb_slot_tx)
      sources="$link $rtl/link/slot_fifo.sv $rtl/link/event_tx.sv tests/link/tb_slot_tx.sv" ;;
    tb_pause_line)
      sources="$link $rtl/link/pause_line.sv tests/link/tb_pause_line.sv" ;;
    tb_host)
      sources="sim/ecp5/ecp5_io.sv $rtl/router_pkg.sv $rtl/host/host_qspi.sv $rtl/host/host_counters.sv
               $rtl/host/host_trace.sv $rtl/host/host_regs.sv tests/host/tb_host.sv"
      options=(-CFLAGS -O0) ;;
    tb_retry)
      sources="$rtl/router_pkg.sv $rtl/retry/retry_ecc_pkg.sv $rtl/retry/retry_table.sv
               $rtl/retry/retry_async_fifo.sv $rtl/retry/retry_sequencer.sv $rtl/retry/retry_pins.sv
               $rtl/retry/retry_march.sv $rtl/retry/retry_store.sv sim/ecp5/ecp5_io.sv sim/models/zbt_sram.sv
               tests/retry/tb_retry.sv"
      options=(-O2) ;;
    *)
      echo "unknown testbench $bench"; return 1 ;;
  esac
  verilator --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-lint -Wno-style \
    "${options[@]}" $sources --top-module "$bench" -Mdir "$obj" -o sim
}

# Cases of these testbenches are chosen with a plusarg, one run each. The others run every case.
case_plusarg=" tb_engine_rx tb_slot_tx "

# Runs the named cases and writes the verdict of each to $dir/verdicts as "case PASS|FAIL|NONE",
# and the names of every failing case of the runs to $dir/failing.
run_cases() {
  local bench=$1 dir=$2 named=$3 runs=() run log status
  if [[ $case_plusarg == *" $bench "* ]]; then
    runs=($named)
  else
    runs=(all)
  fi
  : > "$dir/verdicts"
  : > "$dir/failing"
  for run in "${runs[@]}"; do
    log=$dir/run_$run.log
    if [ "$run" = all ]; then
      timeout 300 "$dir/obj/sim" +seed=1 > "$log" 2>&1
    else
      timeout 300 "$dir/obj/sim" +seed=1 "+$run" > "$log" 2>&1
    fi
    status=$?
    [ $status -eq 124 ] && echo "time-out" >> "$dir/notes"
    sed -n 's/^FAIL //p' "$log" | sed -E 's/ \([^()]*\)$//' >> "$dir/failing"
  done
  for run in $named; do
    log=$dir/run_$run.log
    [ -f "$log" ] || log=$dir/run_all.log
    if grep -qE "^FAIL $run( \(.*\))?$" "$log"; then
      echo "$run FAIL"
    elif grep -qE "^PASS $run$" "$log"; then
      # a run of one case also fails on any error line, as in tests/link/run.sh
      if [ "$log" = "$dir/run_$run.log" ] && grep -q '^ERROR' "$log"; then
        echo "$run FAIL"
      else
        echo "$run PASS"
      fi
    else
      echo "$run NONE"
    fi
  done >> "$dir/verdicts"
}

# UNPLANTED COPIES
# Every named case must pass on the RTL as it is, or its failure on a planted copy proves nothing.
check_clean() {
  local bench=$1 named=$2 dir=$out/unplanted_$1 failed passed missing
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! build_bench "$bench" "$dir/rtl" "$dir/obj" > "$dir/build.log" 2>&1; then
    echo "NOT CLEAN $bench (does not build)" > "$dir/result"
    return
  fi
  run_cases "$bench" "$dir" "$named"
  failed=$(awk '$2 == "FAIL" {printf " %s", $1}' "$dir/verdicts")
  missing=$(awk '$2 == "NONE" {printf " %s", $1}' "$dir/verdicts")
  passed=$(awk '$2 == "PASS" {n++} END {print n + 0}' "$dir/verdicts")
  if [ -n "$failed$missing" ]; then
    echo "NOT CLEAN $bench (failed:${failed:- none}, no verdict:${missing:- none})" > "$dir/result"
  else
    echo "CLEAN $bench ($passed named cases pass)" > "$dir/result"
  fi
}

# PLANTED COPIES
check_fault() {
  local name=$1 file=$2 bench=$3 named=$4 anchor=$5 replacement=$6 dir=$out/$1 failed passed missing
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  if ! python3 - "$dir/rtl/$file" "$anchor" "$replacement" > "$dir/plant.log" 2>&1 <<'PY'
import sys
path, anchor, replacement = sys.argv[1:]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if anchor in line]
if len(hits) != 1 or lines[hits[0]].count(anchor) != 1:
    sys.exit("anchor found on %d lines" % len(hits))
lines[hits[0]] = lines[hits[0]].replace(anchor, replacement)
open(path, "w").write("\n".join(lines))
PY
  then
    echo "MISSED $name ($(tail -1 "$dir/plant.log"))" > "$dir/result"
    return
  fi
  if diff -u "rtl/$file" "$dir/rtl/$file" > "$dir/fault.diff"; then
    echo "MISSED $name (copy unchanged)" > "$dir/result"
    return
  fi
  if ! build_bench "$bench" "$dir/rtl" "$dir/obj" > "$dir/build.log" 2>&1 || [ ! -x "$dir/obj/sim" ]; then
    echo "MISSED $name (copy does not build)" > "$dir/result"
    return
  fi
  run_cases "$bench" "$dir" "$named"
  failed=$(awk '$2 == "FAIL" {printf " %s", $1}' "$dir/verdicts")
  passed=$(awk '$2 == "PASS" {printf " %s", $1}' "$dir/verdicts")
  missing=$(awk '$2 == "NONE" {printf " %s", $1}' "$dir/verdicts")
  if [ -n "$missing" ]; then
    echo "MISSED $name (no verdict:$missing$([ -f "$dir/notes" ] && echo ", time-out"))" > "$dir/result"
  elif [ -n "$passed" ]; then
    echo "MISSED $name (passed:$passed; failed:${failed:- none})" > "$dir/result"
  else
    echo "CAUGHT $name (failed:$failed)" > "$dir/result"
  fi
}

# RUN
unknown=0
for name in "$@"; do
  [[ " ${names[*]} " == *" $name "* ]] && continue
  echo "MISSED $name (no such row)"
  unknown=$((unknown + 1))
done

# The testbenches of the selected rows are checked unplanted first, with the union of their cases.
declare -A bench_cases
for i in "${!names[@]}"; do
  bench_cases[${benches[$i]}]="${bench_cases[${benches[$i]}]:-} ${cases[$i]}"
done

wait_slot() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
}

for bench in "${!bench_cases[@]}"; do
  wait_slot
  check_clean "$bench" "$(tr ' ' '\n' <<< "${bench_cases[$bench]}" | sort -u | xargs)" &
done
for i in "${!names[@]}"; do
  wait_slot
  check_fault "${names[$i]}" "${files[$i]}" "${benches[$i]}" "${cases[$i]}" "${anchors[$i]}" "${replacements[$i]}" &
done
wait

# RESULTS
passed=0
failed=$unknown
for bench in "${!bench_cases[@]}"; do
  result=$(cat "$out/unplanted_$bench/result" 2>/dev/null || echo "NOT CLEAN $bench (no result)")
  echo "$result"
  if [[ $result == CLEAN* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
for i in "${!names[@]}"; do
  dir=$out/${names[$i]}
  result=$(cat "$dir/result" 2>/dev/null || echo "MISSED ${names[$i]} (no result)")

  # other cases that failed on the copy and not unplanted, without the testbench's own summary
  others=""
  if [ -f "$dir/failing" ]; then
    while read -r case; do
      [[ " ${cases[$i]} ${benches[$i]} " == *" $case "* ]] && continue
      grep -qxF "$case" "$out/unplanted_${benches[$i]}/failing" 2>/dev/null && continue
      others="$others${others:+,} $case"
    done < <(sort -u "$dir/failing")
  fi
  echo "$result${others:+ also failed:$others}"
  if [[ $result == CAUGHT* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
