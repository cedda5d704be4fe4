#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sched/equiv}
reference=${REFERENCE:-9c432ff}
picker=${PICKER:-$root/rtl/sched/sched_picker.sv}
mkdir -p "$build"
cd "$root"

# Picker with the drop test on issue_queue, before the early matches
if ! git show "$reference:rtl/sched/sched_picker.sv" > "$build/reference.sv" 2>/dev/null; then
  echo "FAIL picker_equiv (no picker at $reference)"
  echo "0 passed, 1 failed"
  exit 1
fi
sed -i 's/^module sched_picker /module sched_picker_reference /' "$build/reference.sv"

# Planted copy: the older recent set compared with this cycle's queue
sed 's/(event_last \&\& event_last_queue == issue_next)/(event_last \&\& event_last_queue == issue_queue)/' \
  "$picker" > "$build/planted.sv"
if cmp -s "$picker" "$build/planted.sv"; then
  echo "FAIL picker_equiv_planted (fault site not found)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Each side is flattened alone, then both are matched by their hierarchical names.
prove() {
  name=$1 gate=$2 priorities=$3
  yosys -q -l "$build/$name.log" -p "
    read_slang -G PRIORITIES=$priorities -G REFERENCE=1 $build/reference.sv tests/cases/picker_equiv.sv --top picker_wrap
    proc; flatten; memory -nomap; memory_map; opt_clean
    rename picker_wrap gold
    design -stash gold
    read_slang -G PRIORITIES=$priorities -G REFERENCE=0 $gate tests/cases/picker_equiv.sv --top picker_wrap
    proc; flatten; memory -nomap; memory_map; opt_clean
    rename picker_wrap gate
    design -stash gate
    design -copy-from gold -as gold gold
    design -copy-from gate -as gate gate
    equiv_make gold gate equiv
    hierarchy -top equiv
    opt_clean
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert" > /dev/null 2>&1
}

passed=0
failed=0
tally() {
  echo "$1 $2"
  if [ "$1" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

for priorities in 3 4; do
  log=$build/levels_$priorities.log
  prove "levels_$priorities" "$picker" "$priorities"
  if grep -q "Equivalence successfully proven" "$log"; then
    tally PASS "picker_equiv_$priorities"
  else
    tally FAIL "picker_equiv_$priorities"
    grep -E "Unproven|ERROR" "$log" | head -5
  fi
done

# the planted copy must be found unequal, and not for want of a run
prove planted "$build/planted.sv" 3
unproven=$(grep -c 'Unproven \$equiv' "$build/planted.log" 2>/dev/null)
if [ "${unproven:-0}" -gt 0 ]; then
  tally PASS "picker_equiv_planted ($unproven unproven)"
else
  tally FAIL "picker_equiv_planted (not found unequal)"
  grep -E "ERROR|successfully" "$build/planted.log" | head -3
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
