#!/usr/bin/env bash
# Runs each unit testbench and adds up their 'N passed, N failed' lines.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
for unit in slice sched retry link host clock pins; do
  script=tests/$unit/run.sh
  if [[ ! -x $script && ! -f $script ]]; then
    echo "FAIL unit_$unit (no testbench)"
    failed=$((failed + 1))
    continue
  fi
  log=$(mktemp)
  BUILD=${BUILD:-build} bash "$script" >"$log" 2>&1
  code=$?
  grep -E '^(PASS|FAIL) ' "$log"
  line=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [[ -z $line ]]; then
    tail -20 "$log"
    echo "FAIL unit_$unit (no result line, exit $code)"
    failed=$((failed + 1))
  else
    p=$(sed -E 's/^([A-Za-z]+: )?([0-9]+) passed.*/\2/' <<<"$line")
    f=$(sed -E 's/^([A-Za-z]+: )?[0-9]+ passed, ([0-9]+) failed.*/\2/' <<<"$line")
    if (( code != 0 && f == 0 )); then
      echo "FAIL unit_$unit (exit $code)"
      f=1
    fi
    echo "$unit: $line"
    passed=$((passed + p))
    failed=$((failed + f))
  fi
  rm -f "$log"
done
echo "$passed passed, $failed failed"
(( failed == 0 ))
