#!/usr/bin/env bash
# Runs every CI check, adds up the results and ends with 'N passed, N failed'.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOGS=$BUILD/ci
mkdir -p "$LOGS"
export BUILD

# top-level tests side by side, half the cores and at most eight
cores=$(nproc)
tb_jobs=$(( cores / 2 > 8 ? 8 : (cores / 2 < 2 ? 2 : cores / 2) ))

passed=0
failed=0
missed=0
failures=()

# A step either prints its own 'N passed, N failed' line with 'FAIL <name>' lines, or counts
# as one check judged by its exit code. flow/tally.py counts it and takes out the listed misses.
step() {
  local name=$1; shift
  local log=$LOGS/$name.log
  local start=$SECONDS
  "$@" >"$log" 2>&1
  local code=$?
  local tally
  tally=$(python3 flow/tally.py tests/known_misses.txt "$log" "$code" 2>&1)
  local counts
  counts=$(tail -1 <<<"$tally")
  local step_pass step_fail step_known
  if [[ $counts =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed,\ ([0-9]+)\ known$ ]]; then
    step_pass=${BASH_REMATCH[1]}
    step_fail=${BASH_REMATCH[2]}
    step_known=${BASH_REMATCH[3]}
  else
    echo "$tally" >>"$log"
    tally="failed: the count of this step did not run (see $log)"
    step_pass=0; step_fail=1; step_known=0
  fi

  # known misses stay in the run and are reported apart from new failures
  while IFS= read -r line; do
    case $line in
      "known miss: "*) echo "$line" ;;
      "failed: "*) failures+=("$name: ${line#failed: }") ;;
    esac
  done <<<"$tally"
  passed=$((passed + step_pass))
  failed=$((failed + step_fail))
  missed=$((missed + step_known))
  printf '%-12s %3d passed %3d failed %3d known  (%ds)\n' "$name" "$step_pass" "$step_fail" "$step_known" \
    "$((SECONDS - start))"
}

# synthesis takes about six minutes, so it runs beside the simulations
# The checkout's commit and state are kept for the identity check, because the runs below may
# leave files in the tree.
commit=$(git rev-parse HEAD 2>/dev/null || echo none)
dirty=$( [[ -z $(git status --porcelain 2>/dev/null) ]] && echo 0 || echo 1 )
make -s synth >"$LOGS/synth.bg" 2>&1 &
synth_job=$!

wait_for_synth() {
  wait "$synth_job"
  local code=$?
  cat "$LOGS/synth.bg"
  return $code
}

step tally   python3 flow/tally.py --self-test tests/cases/tally_list.txt tests/cases
step lint    make -s lint
step ref     make -s ref-test
step units   bash flow/run_units.sh
step tb      make -s tb JOBS=$tb_jobs
step trainoff env JOBS=$tb_jobs bash tests/top/train_off.sh
step synth   wait_for_synth
step identity python3 flow/check_build_id.py "$BUILD/synth/router_top.json" "$commit" "$dirty"
step pins    bash flow/check_pins_ci.sh
step paths   python3 flow/path_rank.py --self-test tests/cases
step pack    make -s pack
step mutants python3 flow/mutants.py run

echo
for item in "${failures[@]}"; do echo "failed: $item"; done
echo "known misses (listed in README): $missed"
echo "$passed passed, $failed failed"
(( failed == 0 ))
