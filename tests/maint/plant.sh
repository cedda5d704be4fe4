#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/maint}/plant
rm -rf "$work"
mkdir -p "$work"

cores=$(nproc)
limit=$(( cores / 2 > 1 ? cores / 2 : 1 ))
names=()

# names on the command line select faults, and the unplanted copy always runs
selected=" $* "

# Each fault is a list of replacements in a copy of maintenance.sv. Every text to replace must
# occur exactly once, so a fault whose line has moved is reported rather than skipped.
plant() {
  local name=$1; shift
  case "$selected" in "  "|*" $name "*) ;; *) [ "$name" = baseline ] || return ;; esac
  local copy=$work/$name
  mkdir -p "$copy"
  cp "$root/rtl/top/maintenance.sv" "$copy/maintenance.sv"
  names+=("$name")
  if ! python3 - "$copy/maintenance.sv" "$@" <<'PY'
import sys
path, pairs = sys.argv[1], sys.argv[2:]
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  then
    touch "$copy/no_site"
    return
  fi
  while (( $(jobs -rp | wc -l) >= limit )); do wait -n; done
  MAINT_RTL="$copy/maintenance.sv" BUILD="$copy/build" bash "$root/tests/maint/run.sh" > "$copy/run.log" 2>&1 &
}

# FAULTS
plant baseline

plant settle_short \
  "assign settled = int'(settle) == SETTLE;" "assign settled = int'(settle) == SETTLE - 1;"
plant settle_two_long \
  "assign settled = int'(settle) == SETTLE;" "assign settled = int'(settle) == SETTLE + 1;"
plant settle_paused \
  "if (rst || !idle) settle <= '0;
    else if (!settled) settle <= settle + 1'b1;" \
  "if (rst) settle <= '0;
    else if (!settled && idle) settle <= settle + 1'b1;"
plant idle_without_links \
  "idle <= path_idle && links_idle && store_empty;" "idle <= path_idle && store_empty;"
plant quiet_greater \
  "assign quiet = since >= quiet_cycles;" "assign quiet = since > quiet_cycles;"
plant quiet_one_early \
  "assign quiet = since >= quiet_cycles;" "assign quiet = since >= quiet_cycles - 1'b1;"
plant quiet_wraps \
  "else if (since != '1) since <= since + 1'b1;" "else since <= since + 1'b1;"
plant pausing_keeps_request \
  "PAUSING:  if (!wanted) state <= SERVICE;
                  else if (quiet)" \
  "PAUSING:  if (quiet)"
plant draining_withdraw_leaves \
  "state <= reached ? LEAVING : SERVICE;" "state <= LEAVING;"
plant empty_stays \
  "EMPTY:    if (!wanted) state <= LEAVING;
                  else if (!idle) state <= DRAINING;" \
  "EMPTY:    if (!wanted) state <= LEAVING;"
plant reached_kept \
  "else if (state == SERVICE) reached <= 1'b0;" ""
plant no_rebuild \
  "        rebuild <= 1'b1;" "        rebuild <= 1'b0;"
plant rebuild_before_empty \
  "(state == EMPTY || (state == DRAINING && reached))" "(state == EMPTY || state == DRAINING)"
plant rebuild_twice \
  "if (state != LEAVING && !wanted && (state == EMPTY || (state == DRAINING && reached)))" \
  "if (!wanted && (state == EMPTY || (state == LEAVING && linger == '0) || (state == DRAINING && reached)))"
plant rebuild_in_pausing \
  "(state == EMPTY || (state == DRAINING && reached))" "(state != SERVICE)"
plant leave_without_busy \
  "if (linger == '1 && !rebuild_busy)" "if (linger == '1)"
plant leave_without_linger \
  "if (linger == '1 && !rebuild_busy)" "if (!rebuild_busy)"
plant hold_in_pausing \
  "assign hold  = state != SERVICE && state != PAUSING;" "assign hold  = state != SERVICE;"
plant hold_not_leaving \
  "assign hold  = state != SERVICE && state != PAUSING;" "assign hold  = state == DRAINING || state == EMPTY;"
plant pause_not_leaving \
  "assign pause = state != SERVICE;" "assign pause = state != SERVICE && state != LEAVING;"
plant seen_swapped \
  "seen <= {store_empty, links_idle, path_idle, quiet};" "seen <= {links_idle, store_empty, path_idle, quiet};"
plant reset_to_leaving \
  "      state   <= SERVICE;
      reached <= 1'b0;" \
  "      state   <= state == EMPTY ? LEAVING : SERVICE;
      reached <= 1'b0;"
plant reset_rebuilds \
  "      rebuild <= 1'b0;
    end else begin" \
  "      rebuild <= state == EMPTY;
    end else begin"
plant reset_one_late \
  "  logic [2:0] linger; " "  logic rst_late;
  always_ff @(posedge clk) rst_late <= rst;
  logic [2:0] linger; " \
  "    if (rst) begin" "    if (rst || rst_late) begin"
wait

# RESULTS
# A fault is caught by a case that passes on the unplanted copy and fails on the planted one.
failing() { grep -E '^FAIL ' "$1" | awk '$2 != "maint_lint" {print $2}' | sort -u; }

caught=0
missed=0
for name in $*; do
  if [[ ! " ${names[*]} " == *" $name "* ]]; then
    echo "MISSED $name (no such fault)"
    missed=$((missed + 1))
  fi
done
baseline=$work/baseline/run.log
if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$baseline" || grep -q 'does not build' "$baseline"; then
  echo "MISSED baseline (the unplanted copy does not build or run)"
  echo "0 passed, 1 failed"
  exit 1
fi
known=$(failing "$baseline")
echo "baseline fails: ${known:-nothing}"

for name in "${names[@]:1}"; do
  log=$work/$name/run.log
  if [ -e "$work/$name/no_site" ]; then
    echo "MISSED $name (fault site not found)"
    missed=$((missed + 1))
  elif grep -q 'does not build' "$log" || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$log"; then
    echo "MISSED $name (copy does not build or run)"
    missed=$((missed + 1))
  else
    new=$(comm -13 <(echo "$known") <(failing "$log") | tr '\n' ' ')
    if [ -n "$new" ]; then
      echo "CAUGHT $name: $new"
      caught=$((caught + 1))
    else
      echo "MISSED $name (no case fails beyond the baseline)"
      missed=$((missed + 1))
    fi
  fi
done

echo "$caught passed, $missed failed"
(( missed == 0 && caught > 0 ))
