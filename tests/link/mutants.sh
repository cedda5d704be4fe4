#!/usr/bin/env bash
# Planted faults in copies of the link units. Each must make its testbench fail.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${BUILD:-$root/build}")/link/mutants
cd "$root"
mkdir -p "$out"
caught=0
missed=0

common="tests/link/lint.vlt rtl/router_pkg.sv"

# The engine receiver is built with its training units and the core checker of the link test.
training="link_train.sv train_check.sv pause_line.sv link_prbs.sv"

# name | file | testbench[:case] | extra units | text | replacement
# A replacement cannot hold a |, so the merge rows join disjoint ready vectors with ^.
mutants=(
  "no_crc|engine_rx.sv|tb_engine_rx|$training|(crc_calc == checked_crc)|1'b1"
  "slow_silence|engine_rx.sv|tb_engine_rx|$training|SILENCE    = 96|SILENCE    = 250"
  "no_drain|engine_rx.sv|tb_engine_rx|$training|if (cpl_drained) begin|if (1'b1) begin"
  "narrow_window|link_train.sv|tb_engine_rx|engine_rx.sv train_check.sv pause_line.sv link_prbs.sv|MIN_WIDTH = 32|MIN_WIDTH = 8"
  "slip_reversed|link_train.sv|tb_engine_rx|engine_rx.sv train_check.sv pause_line.sv link_prbs.sv|if (hit[lane]) slip[lane] <= spread[1:0];|if (hit[lane]) slip[lane] <= 2'd3 - spread[1:0];"
  "no_credit_check|credit_rx.sv|tb_credit_rx||assign here_good    = offset[0] ? odd_good : even_good;|assign here_good    = 1'b1;"
  "no_resend|slot_fifo.sv|tb_slot_tx|event_tx.sv|taken      <= sent;|taken      <= taken;"
  "odd_parity|event_tx.sv|tb_slot_tx|slot_fifo.sv|f.parity = ^{kind, number, ev};|f.parity = ~^{kind, number, ev};"
  "wrong_slice|merge.sv|tb_merge||(cpl[e].flow[0] == s[0])|(cpl[e].flow[0] != s[0])"
  "regrant|merge.sv|tb_merge||cpl_valid[e] && !taken[e] &&|cpl_valid[e] &&"
  "early_pop|merge.sv|tb_merge||assign cpl_ready = taken & {5{~rst}};|assign cpl_ready = (taken & {5{~rst}}) ^ ({5{load[0]}} & grant[0]) ^ ({5{load[1]}} & grant[1]);"
  "combinational_ready|merge.sv|tb_merge||assign cpl_ready = taken & {5{~rst}};|assign cpl_ready = ({5{load[0]}} & grant[0]) ^ ({5{load[1]}} & grant[1]);"
  "ungated_ready|merge.sv|tb_merge||assign cpl_ready = taken & {5{~rst}};|assign cpl_ready = taken;"
  "fixed_priority|merge.sv|tb_merge||? lowest(request[s] & after[s]) : lowest(request[s]);|? lowest(request[s]) : lowest(request[s]);"
  "reset_taken|merge.sv|tb_merge||taken <= '0;|taken <= '1;"
  "crc_one_step|engine_rx.sv|tb_engine_rx:crc_window|$training|crc_count <= crc_count - 11'(crc_steps[7]) + 11'(cnt_crc_error);|crc_count <= 11'(cnt_crc_error);"
  "crc_never_forgets|engine_rx.sv|tb_engine_rx:crc_window|$training|crc_count <= crc_count - 11'(crc_steps[7]) + 11'(cnt_crc_error);|crc_count <= crc_count + 11'(cnt_crc_error);"
  "crc_limit_equal|engine_rx.sv|tb_engine_rx:crc_window|$training|crc_count >= 11'(crc_limit);|crc_count == 11'(crc_limit);"
  "crc_kept_at_rejoin|engine_rx.sv|tb_engine_rx:crc_window|$training|crc_count <= '0;|crc_count <= crc_count;"
  "prbs_symbols_reversed|link_prbs.sv|tb_link_prbs||assign bits[i] = word[28 - 4 * i + lane];|assign bits[i] = word[4 * i + lane];"
  "prbs_lanes_swapped|link_prbs.sv|tb_link_prbs||assign bits[i] = word[28 - 4 * i + lane];|assign bits[i] = word[28 - 4 * i + (lane ^ 1)];"
  "prbs_wrong_tap|link_prbs.sv|tb_link_prbs||history[27 - i]|history[26 - i]"
  "prbs_no_hold|link_prbs.sv|tb_link_prbs||assign holding = hold_left != 0;|assign holding = 1'b0;"
  "prbs_hold_15|link_prbs.sv|tb_link_prbs||parameter int HOLD = 16|parameter int HOLD = 15"
  "prbs_history_held|link_prbs.sv|tb_link_prbs||if (word_valid) begin|if (word_valid && !holding) begin"
  "prbs_count_kept|link_prbs.sv|tb_link_prbs||errors[lane] <= '0;|errors[lane] <= errors[lane];"
  "prbs_sync_at_four|link_prbs.sv|tb_link_prbs||assign in_sync[lane] = clean[3];|assign in_sync[lane] = clean[2];"
  "prbs_sync_kept|link_prbs.sv|tb_link_prbs||if (misses != 0)       clean <= '0;|if (misses > 1)        clean <= '0;"
  "prbs_no_saturation|link_prbs.sv|tb_link_prbs||if (!errors[lane][16]) errors[lane]|errors[lane]"
  "prbs_no_zero_rule|link_prbs.sv|tb_link_prbs||if (zeros) misses = 4'd8;|if (1'b0) misses = 4'd8;"
  "eye_symbols_reversed|link_prbs.sv|tb_engine_rx:eye_scan|engine_rx.sv link_train.sv train_check.sv pause_line.sv|assign bits[i] = word[28 - 4 * i + lane];|assign bits[i] = word[4 * i + lane];"
  "eye_halves_swapped|engine_rx.sv|tb_engine_rx:eye_scan|$training|assign test_word       = word;|assign test_word       = {word[15:0], word[31:16]};"
  "eye_no_clear|engine_rx.sv|tb_engine_rx:eye_scan|$training|test_clear      <= !rst && testing && clear_core != clear_last_core;|test_clear      <= 1'b0;"
  "eye_no_hold|link_prbs.sv|tb_engine_rx:eye_scan|engine_rx.sv link_train.sv train_check.sv pause_line.sv|assign holding = hold_left != 0;|assign holding = 1'b0;"
)

# names on the command line pick a subset
selected=" $* "

for entry in "${mutants[@]}"; do
  IFS='|' read -r name file bench extra text replacement <<< "$entry"
  case=""
  [[ $bench == *:* ]] && case=${bench#*:} && bench=${bench%%:*}
  [ $# -gt 0 ] && [[ "$selected" != *" $name "* ]] && continue
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/link/*.sv "$dir/rtl/"
  python3 - "$dir/rtl/$file" "$text" "$replacement" <<'PY'
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit("planted text not found once in " + path)
open(path, "w").write(source.replace(text, replacement))
PY
  if [ $? -ne 0 ]; then
    missed=$((missed + 1)); echo "MISSED $name (not planted)"; continue
  fi
  units="$dir/rtl/${file}"
  for unit in $extra; do units="$units $dir/rtl/$unit"; done
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style $common \
    $dir/rtl/link_pkg.sv $dir/rtl/link_reset_sync.sv $dir/rtl/link_sync.sv $dir/rtl/link_async_fifo.sv \
    $dir/rtl/link_fifo.sv sim/ecp5/ecp5_io.sv $units tests/link/$bench.sv --top-module $bench \
    -Mdir "$dir/obj" -o sim > "$dir/build.log" 2>&1
  if [ $? -ne 0 ]; then
    missed=$((missed + 1)); echo "MISSED $name (did not build)"; continue
  fi
  timeout 120 "$dir/obj/sim" +seed=1 ${case:+"+$case"} > "$dir/run.log" 2>&1
  if grep -q "^PASS ${case:-$bench}" "$dir/run.log" && ! grep -q "^ERROR" "$dir/run.log"; then
    missed=$((missed + 1)); echo "MISSED $name"
  else
    caught=$((caught + 1)); echo "CAUGHT $name"
  fi
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
