#!/usr/bin/env bash
# Runs the unit testbenches side by side and adds up their 'N passed, N failed' lines.
set -u
cd "$(dirname "$0")/.."

units="slice slice_loop counters sched sched_plant retry link host clock pins globals maint maint_plant"
logs=$(mktemp -d)
declare -A codes

for unit in $units; do
  build=${BUILD:-build}
  command=(tests/$unit/run.sh)

  # planted faults that a unit testbench must keep failing on
  if [[ $unit == sched_plant ]]; then
    build=$build/sched/mutate
    command=(tests/sched/mutate.sh hold_fifo_ignored)
  elif [[ $unit == maint_plant ]]; then
    build=$build/maint
    command=(tests/maint/plant.sh settle_short rebuild_before_empty leave_without_busy)
  fi

  if [[ -f ${command[0]} ]]; then
    BUILD=$build bash "${command[@]}" >"$logs/$unit" 2>&1 &
    codes[$unit]=$!
  fi
done

passed=0
failed=0
for unit in $units; do
  if [[ -z ${codes[$unit]:-} ]]; then
    echo "FAIL unit_$unit (no testbench)"
    failed=$((failed + 1))
    continue
  fi
  wait "${codes[$unit]}"
  code=$?
  log=$logs/$unit
  grep -E '^(PASS|FAIL) ' "$log"
  line=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [[ -z $line ]]; then
    tail -20 "$log"
    echo "FAIL unit_$unit (no result line, exit $code)"
    failed=$((failed + 1))
    continue
  fi
  p=$(sed -E 's/^([A-Za-z]+: )?([0-9]+) passed.*/\2/' <<<"$line")
  f=$(sed -E 's/^([A-Za-z]+: )?[0-9]+ passed, ([0-9]+) failed.*/\2/' <<<"$line")
  if (( code != 0 && f == 0 )); then
    echo "FAIL unit_$unit (exit $code)"
    f=1
  fi
  echo "$unit: $line"
  passed=$((passed + p))
  failed=$((failed + f))
done
rm -rf "$logs"
echo "$passed passed, $failed failed"
(( failed == 0 ))
