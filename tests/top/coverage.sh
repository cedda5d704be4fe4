#!/usr/bin/env bash
# usage: coverage.sh <dir with .dat files> <output dir> [rtl dir]
# Merges the line coverage of the CI list and reports the figure for the RTL files alone.
set -u
logs=$1
out=$2
rtl=${3:-$(cd "$(dirname "$0")/../.." && pwd)/rtl}
mkdir -p "$out/annotated"
shopt -s nullglob
files=("$logs"/*.dat)
if (( ${#files[@]} == 0 )); then
  echo "FAIL coverage (no coverage data in $logs)"
  exit 1
fi
verilator_coverage --write "$out/merged.dat" "${files[@]}" > "$out/merge.log" 2>&1 || { cat "$out/merge.log"; exit 1; }
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 \
  || { cat "$out/annotate.log"; exit 1; }

# An annotated line starts with its count, '%' marking a count below the minimum.
total=0
hit=0
printf '%-40s %8s %8s %7s\n' file lines covered percent > "$out/summary.txt"
# The annotation is flat, so RTL files are picked by name.
for source in $(find "$rtl" -name '*.sv' | sort); do
  file=$out/annotated/$(basename "$source")
  [[ -f $file ]] || continue
  counts=$(grep -cE '^[ %][0-9]{6,}' "$file")
  misses=$(grep -cE '^%[0-9]{6,}' "$file")
  (( counts == 0 )) && continue
  total=$((total + counts))
  hit=$((hit + counts - misses))
  printf '%-40s %8d %8d %6.1f%%\n' "${source#$rtl/}" "$counts" "$((counts - misses))" \
    "$(echo "100 * ($counts - $misses) / $counts" | bc -l)" >> "$out/summary.txt"
done
if (( total == 0 )); then
  echo "FAIL coverage (no RTL lines in the annotation)"
  exit 1
fi
percent=$(echo "scale=1; 100 * $hit / $total" | bc -l)
printf '%-40s %8d %8d %6.1f%%\n' total "$total" "$hit" "$percent" >> "$out/summary.txt"
cat "$out/summary.txt"
echo "RTL line coverage: $hit of $total lines, $percent%"
