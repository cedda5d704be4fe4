#!/usr/bin/env bash
# usage: growth.sh OUT_DIR BEFORE AFTER   (each a commit or a directory holding rtl/)
set -u
cd "$(dirname "$0")/.."

out=$1
before=$2
after=$3
limit=${LIMIT:-10}
jobs=${JOBS:-6}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# UNITS
# top module and the parameters that router_top gives it
units=(
  "engine_rx ENGINE=0"
  "credit_rx GROUP=0"
  "merge"
  "reorder_slice SLICE=0"
  "credit_scheduler GROUP=0 MAX_INFLIGHT=8"
  "retry_store"
  "slot_fifo"
  "event_tx"
  "host_regs COUNTERS=64"
  "clock_reset"
)

# TREES
# A commit is exported with git archive, so the working tree never enters its figures.
export_tree() {
  local name=$1 source=$2 dir=$out/$1
  rm -rf "$dir/tree"
  mkdir -p "$dir/tree"
  if [[ -d $source ]]; then
    cp -r "$source/rtl" "$dir/tree/" || return 1
    echo "directory $source" > "$dir/source"
  else
    git archive "$source" rtl | tar -x -C "$dir/tree" || return 1
    echo "commit $(git rev-parse --short "$source")" > "$dir/source"
  fi
}

export_tree before "$before" || { echo "FAIL cannot export $before"; exit 1; }
export_tree after "$after" || { echo "FAIL cannot export $after"; exit 1; }

# SYNTHESIS
# Each unit alone with synth_ecp5 -nowidelut -cmp2softlogic, as for the whole design. Inout ports get BB
# cells before mapping, as out of context.
cells=$(yosys-config --datdir)/lattice/cells_bb_ecp5.v
synth_unit() {
  local tree=$1 top=$2; shift 2
  local dir=$out/$tree/$top rtl params=""
  rm -rf "$dir"
  mkdir -p "$dir"
  rtl=$(cd "$out/$tree/tree" && ls rtl/router_pkg.sv rtl/*/*_pkg.sv rtl/link/*.sv rtl/slice/*.sv \
        rtl/sched/*.sv rtl/retry/*.sv rtl/host/*.sv rtl/top/*.sv 2>/dev/null | awk '!seen[$0]++' | tr '\n' ' ')
  for param in "$@"; do params+=" -G $param"; done

  # Literal parameters of the unit's instance in the tree's own router_top come last, so a
  # setting that the top level changes between the trees (PRIORITIES, say) follows it.
  params+=$(sed -n "/^ *$top #(/,/) /p" "$out/$tree/tree/rtl/top/router_top.sv" | head -3 |
            grep -o '\.[A-Z_]*([0-9]*)' | sed 's/^\.\([A-Z_]*\)(\([0-9]*\))/ -G \1=\2/' | tr -d '\n')
  echo "$params" > "$dir/parameters"
  (cd "$out/$tree/tree" && yosys -q -l "$dir/yosys.log" -p "read_slang -v $cells $rtl --top $top $params; \
    synth_ecp5 -nowidelut -cmp2softlogic -top $top -run :map_ffs; iopadmap -bits -tinoutpad BB ~T:O:I:B A:top; \
    synth_ecp5 -nowidelut -cmp2softlogic -top $top -run map_ffs:; tee -q -o $dir/stat.txt stat") \
    > /dev/null 2>&1 || echo failed > "$dir/failed"
}

running=0
for tree in before after; do
  for unit in "${units[@]}"; do
    # shellcheck disable=SC2086
    synth_unit $tree $unit &
    running=$((running + 1))
    if (( running >= jobs )); then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# TABLE
python3 - "$out" "$limit" "${units[@]%% *}" <<'EOF'
import os, re, sys
out, limit, units = sys.argv[1], float(sys.argv[2]), sys.argv[3:]
kinds = [("LUT4", "LUT4"), ("FF", "TRELLIS_FF"), ("DP16KD", "DP16KD")]

def counts(tree, unit):
    if os.path.exists(f"{out}/{tree}/{unit}/failed"):
        return None
    try:
        text = open(f"{out}/{tree}/{unit}/stat.txt").read()
    except OSError:
        return None
    if not re.search(r"^\s*\d+\s+cells\s*$", text, re.M):
        return None
    found = {}
    for label, cell in kinds:
        values = re.findall(rf"^\s*(\d+)\s+{cell}\s*$", text, re.M)
        found[label] = int(values[-1]) if values else 0
    return found

source = {t: open(f"{out}/{t}/source").read().strip() for t in ("before", "after")}
print(f"before: {source['before']}")
print(f"after:  {source['after']}")
print()
print("| Unit | " + " | ".join(f"{l} before | {l} after | {l} growth" for l, _ in kinds) + " |")
print("|---|" + "---|" * (3 * len(kinds)))
failed = 0
for unit in units:
    a, b = counts("before", unit), counts("after", unit)
    if a is None or b is None:
        print(f"| {unit} | synthesis failed or stat unreadable |")
        failed += 1
        continue
    cells, over_unit = [], False
    for label, _ in kinds:
        if a[label] == 0:
            growth = 0.0 if b[label] == 0 else float("inf")
        else:
            growth = 100.0 * (b[label] - a[label]) / a[label]
        over = growth > limit
        over_unit |= over
        mark = " OVER" if over else ""
        cells.append(f"{a[label]:,} | {b[label]:,} | {growth:+.1f}%{mark}")
    failed += over_unit
    print(f"| {unit} | " + " | ".join(cells) + " |")
print()
print(f"limit {limit:.0f}% per unit in LUT4, flip-flops and block RAM")
print(f"{len(units) - failed} units within, {failed} over or failed")
sys.exit(1 if failed else 0)
EOF
