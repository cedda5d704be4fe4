#!/usr/bin/env bash
# usage: release.sh [OUT_DIR] [SEEDS]
set -u
cd "$(dirname "$0")/.."

out=${1:-build/release}
seeds=${2:-1 2 3 4}
jobs=${JOBS:-4}
steps=${STEPS:-checkout synth pins identity pin_lines pnr bitstream full coverage fourstate netlist model}
mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/summary.md
details=$out/details.txt
: > "$out/items"
: > "$details"

# Each item ends as one line in $out/items: name, PASS or FAIL, a short figure. An item
# whose step is not run, or whose command cannot start, is a FAIL.
record() {
  local name=$1 verdict=$2 figure=$3
  printf '%s\t%s\t%s\n' "$name" "$verdict" "$figure" >> "$out/items"
  echo "$verdict $name ($figure)"
}

wanted() {
  [[ " $steps " == *" $1 "* ]]
}

run_step() {
  local name=$1; shift
  echo "== $name: $*" | tee -a "$details"
  "$@" > "$out/$name.log" 2>&1
}

# CHECKOUT
# The figures count only for a tree that is exactly a commit.
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if wanted checkout; then
  if ! git rev-parse HEAD > /dev/null 2>&1; then
    record checkout FAIL "not a git checkout"
  else
    changed=$(git status --porcelain --untracked-files=all | grep -v -E '^.. build/' | wc -l)
    if (( changed == 0 )); then
      record checkout PASS "clean at $commit"
    else
      record checkout FAIL "$changed files differ from $commit"
      git status --porcelain --untracked-files=all | grep -v -E '^.. build/' >> "$details"
    fi
  fi
fi
{
  echo "commit $commit"
  yosys -V; nextpnr-ecp5 --version 2>&1 | head -1; verilator --version; iverilog -V 2>&1 | head -1
  command -v rumur > /dev/null && rumur --version 2>&1 | head -1
} >> "$details" 2>&1

# SYNTHESIS
netlist=$out/synth/router_top.json
if wanted synth; then
  if run_step synth make -s synth BUILD="$out"; then
    record synth PASS "$(awk '/LUT4|TRELLIS_FF|DP16KD|CCU2C/ {printf "%s %s, ", $2, $1}' "$out/synth/stat.txt" | sed 's/, $//')"
  else
    record synth FAIL "see synth.log"
  fi
fi

if wanted pins; then
  if run_step pins python3 flow/check_pins.py --lpf constraints/router.lpf --netlist "$netlist"; then
    record pins PASS "$(tail -1 "$out/pins.log")"
  else
    record pins FAIL "$(tail -1 "$out/pins.log")"
  fi
fi

# BUILD_COMMIT and BUILD_FLAGS read back from the netlist match the checkout.
if wanted identity; then
  if run_step identity python3 flow/check_build_id.py "$netlist"; then
    record identity PASS "$(grep -m1 '^netlist:' "$out/identity.log" | sed 's/^netlist: //')"
  else
    record identity FAIL "$(tail -1 "$out/identity.log")"
  fi
fi

# The pin lines of the constraints are those of release 1.0.
if wanted pin_lines; then
  if run_step pin_lines bash flow/check_pin_lines.sh constraints/router.lpf 05e3937; then
    record pin_lines PASS "$(tail -1 "$out/pin_lines.log" | sed 's/^PASS pin lines: //')"
  else
    record pin_lines FAIL "$(tail -1 "$out/pin_lines.log" | sed 's/^FAIL pin lines: //')"
  fi
fi

# PLACE AND ROUTE
# One nextpnr per seed, side by side and in the background while the simulations below run.
# pnr.sh checks every clock, hold and the crossings, and exits non-zero on any miss.
declare -A pnr_job
if wanted pnr; then
  for seed in $seeds; do
    NETLIST=$netlist bash flow/pnr.sh "$out/pnr/seed$seed" "$seed" > "$out/pnr$seed.log" 2>&1 &
    pnr_job[$seed]=$!
  done
fi

# FULL-LENGTH RUNS
# Side by side. The first five carry two million completions each, and sram_third and
# sram_third_rotate send a third of them through the SRAM tier of the retry store.
# retry_drop_1100000 sends 1,100,000 numbers of one flow to a held queue, and
# sram_reset_overflow_200000 resets the SRAM while such a queue owes three chunks of 65,535 drops.
full_tests=(spread_early hot_flow_early queue_held_full sram_third sram_third_rotate retry_drop_1100000
            sram_reset_overflow_200000)
if wanted full; then
  run_step full env BUILD="$out/tb" JOBS="$jobs" bash tests/top/run.sh --full "${full_tests[@]}"
  key='^(accepted_rate_Mps|matched|events|latency_max_ns|latency_p95_ns|worst_queue_delivered_fraction|'
  key+='sequence_wraps|sram_write_fraction|backlog_second_half_rise|pause_second_half_rise_ns|'
  key+='(hold[12]_)?(arrivals|delivered|retry_drop_events|retry_drop_weight|retry_lost_weight|unaccounted)|wall_s)$'
  python3 flow/tally.py tests/known_misses.txt "$out/full.log" 1 full_ > "$out/full_tally.log" 2>&1
  for test in "${full_tests[@]}"; do
    line=$(grep -E "^(PASS|FAIL) $test( |$)" "$out/full.log" | tail -1)
    [[ -n $line ]] || line="FAIL $test (no result)"
    reason=$(echo "$line" | sed -n 's/^[A-Z]* [^ ]*\( \[.*\]\)\? (\(.*\))$/\2/p')
    checks=$(echo "$line" | sed -n 's/^FAIL [^ ]* \[\(.*\)\].*/\1/p')
    figures=$(grep -E "^$test figure" "$out/full.log" | awk -v key="$key" '$3 ~ key {printf "%s %s, ", $3, $4}' | sed 's/, $//')
    grep -E "^$test figure" "$out/full.log" >> "$details"

    # A listed miss is still a FAIL item. Only the miss that tests/known_misses.txt waives is
    # marked as known, and any other failed check is named.
    if grep -q "^known miss: full_$test \[" "$out/full_tally.log"; then
      reason="known miss $checks, $reason"
    elif [[ -n $checks ]]; then
      reason="failed $checks, $reason"
    fi
    record "full_$test" "${line%% *}" "$reason${reason:+${figures:+; }}$figures"
  done
  cat "$out/full_tally.log" >> "$details"
fi

# COVERAGE
# The item is the coverage figure. The tests of the coverage run are the CI list, whose
# failures the CI reports.
if wanted coverage; then
  run_step coverage env BUILD="$out/tb" JOBS="$jobs" bash tests/top/run.sh --coverage
  verdict=$(grep -E '^(PASS|FAIL) coverage' "$out/coverage.log" | tail -1)
  [[ -n $verdict ]] || verdict="FAIL coverage (no verdict, see coverage.log)"
  tests_failed=$(grep -E '^FAIL ' "$out/coverage.log" | grep -vc '^FAIL coverage')
  record coverage "${verdict%% *}" "$(echo "$verdict" | sed 's/^[A-Z]* coverage (//; s/)$//'), $tests_failed FAIL lines in the run"
  sed -n '/^BY UNIT/,/^total/p' "$out/coverage.log" >> "$details"
fi

# FOUR-STATE RUN
if wanted fourstate; then
  if run_step fourstate env BUILD="$out" bash tests/top/fourstate.sh; then
    record fourstate PASS "$(tail -1 "$out/fourstate.log")"
  else
    record fourstate FAIL "failed: $(grep '^FAIL' "$out/fourstate.log" | sed 's/^FAIL \([^(]*\) (.*/\1/' | paste -sd, - | sed 's/,/, /g')"
  fi
  grep -E '^(PASS|FAIL) ' "$out/fourstate.log" >> "$details"
fi

# NETLIST SMOKE TESTS
if wanted netlist; then
  if run_step netlist bash tests/top/netlist_smoke.sh "$netlist" "$out/netlist" smoke_in_order smoke_sram; then
    record netlist PASS "$(grep -E '^(PASS|FAIL) ' "$out/netlist.log" | cut -d' ' -f1,2 | paste -sd, - | sed 's/,/, /g')"
  else
    record netlist FAIL "$(grep -E '^(PASS|FAIL) ' "$out/netlist.log" | cut -d' ' -f1,2 | paste -sd, - | sed 's/,/, /g')"
  fi
  grep -E '^(PASS|FAIL|build|run) ' "$out/netlist.log" >> "$details"
fi

# MODELS
if wanted model; then
  if run_step model make -s model BUILD="$out"; then
    record model PASS "$(tail -1 "$out/model.log")"
  else
    record model FAIL "$(tail -1 "$out/model.log")"
  fi
fi

# PLACE AND ROUTE RESULTS
# The release needs the first seed of the list (the committed one) and at least one other, so
# a seed that misses is reported as MISSED and the timing item decides. A seed that leaves no
# report fails.
clean_seeds=()
if wanted pnr; then
  for seed in $seeds; do
    wait "${pnr_job[$seed]}"
    code=$?
    echo "== seed $seed" >> "$details"
    cat "$out/pnr$seed.log" >> "$details"
    worst=$(awk '$NF == "MISSED" || $NF == "met" {printf "%s %s/%s, ", $1, $2, $3}' "$out/pnr$seed.log" | sed 's/, $//')
    if [[ ! -f $out/pnr/seed$seed/report.json ]]; then
      record "pnr_seed$seed" FAIL "no timing report, see pnr$seed.log"
    elif (( code == 0 )); then
      clean_seeds+=("$seed")
      record "pnr_seed$seed" PASS "$worst"
    else
      record "pnr_seed$seed" MISSED "$worst; $(grep -m1 'timing not met' "$out/pnr$seed.log" || grep -m1 'crossing' "$out/pnr$seed.log")"
    fi
  done
  first=${seeds%% *}
  if [[ " ${clean_seeds[*]} " == *" $first "* ]] && (( ${#clean_seeds[@]} >= 2 )); then
    record timing PASS "met on seeds ${clean_seeds[*]} of $seeds"
  else
    record timing FAIL "met on seeds ${clean_seeds[*]:-none} of $seeds, needs seed $first and one more"
  fi
fi

# BITSTREAM
# Packed from the first timing-clean seed in list order.
# Without a clean route the committed seed's route is still packed, to show that it packs, and
# the item fails.
if wanted bitstream; then
  first=${seeds%% *}
  if (( ${#clean_seeds[@]} == 0 )); then
    if [[ -f $out/pnr/seed$first/router.config ]] && \
       run_step bitstream ecppack --compress "$out/pnr/seed$first/router.config" "$out/router_untimed.bit"; then
      record bitstream FAIL "no timing-clean route; seed $first packed, $(stat -c %s "$out/router_untimed.bit") bytes"
    else
      record bitstream FAIL "no timing-clean route, and seed $first did not pack"
    fi
  elif run_step bitstream ecppack --compress "$out/pnr/seed${clean_seeds[0]}/router.config" "$out/router.bit"; then
    record bitstream PASS "seed ${clean_seeds[0]}, $(stat -c %s "$out/router.bit") bytes"
  else
    record bitstream FAIL "ecppack failed on seed ${clean_seeds[0]}"
  fi
fi

# SUMMARY
all="checkout synth pins identity pnr bitstream full coverage fourstate netlist model"
for step in $all; do
  wanted "$step" || record "$step" FAIL "not run in this release"
done
{
  echo "# Release summary, commit $commit"
  echo
  echo "| Item | Result | Figures |"
  echo "|---|---|---|"
  awk -F'\t' '{printf "| %s | %s | %s |\n", $1, $2, $3}' "$out/items"
} > "$summary"
cat "$summary"
passed=$(awk -F'\t' '$2 == "PASS"' "$out/items" | wc -l)
failed=$(awk -F'\t' '$2 != "PASS" && $2 != "MISSED"' "$out/items" | wc -l)
missed=$(awk -F'\t' '$2 == "MISSED"' "$out/items" | wc -l)
echo "$missed seeds missed timing, judged by the timing item"
echo "$(awk -F'\t' '$2 == "FAIL" && $3 ~ /^known miss /' "$out/items" | wc -l) of the failed items are listed misses"
echo "$passed passed, $failed failed"
(( failed == 0 ))
