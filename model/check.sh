#!/bin/sh
# usage: check.sh BUILD NAME MODEL EXPECT [CONST=VALUE ...]
# EXPECT is "pass" or the error text that the broken variant must report.
build=$1; name=$2; model=$3; expect=$4
shift 4
mkdir -p "$build"
out="$build/$name"
rm -f "$out.result"

cp "$model" "$out.m"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $const *:" "$out.m" || { echo "FAIL $name: no constant $const" | tee "$out.result"; exit 0; }
  sed -i "s/^\(  $const *: *\)[^;]*;/\1$value;/" "$out.m"
done

if ! rumur --quiet --deadlock-detection off --threads 4 --output "$out.c" "$out.m" > "$out.gen" 2>&1 ||
   ! cc -O2 -mcx16 -o "$out" "$out.c" -lpthread > "$out.cc" 2>&1; then
  echo "FAIL $name: does not build" | tee "$out.result"
  exit 0
fi

start=$(date +%s)
timeout 300 "$out" > "$out.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out.log" | tail -1)

if [ $status -eq 124 ]; then
  result="FAIL $name: past five minutes"
elif [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out.log" && [ -n "$states" ]; then
    result="PASS $name: $states states, $seconds s"
  else
    result="FAIL $name: $(grep -m1 -A2 'error trace for the error' "$out.log" | tail -1 | sed 's/^[[:space:]]*//')"
  fi
else
  if grep -q "error(s) found" "$out.log" && grep -A2 "error trace for the error" "$out.log" | grep -q "$expect"; then
    result="PASS $name: fails as intended ($expect), $states states, $seconds s"
  else
    found=$(grep -m1 -A2 'error trace for the error' "$out.log" | tail -1 | sed 's/^[[:space:]]*//')
    result="FAIL $name: expected \"$expect\", got ${found:-no error}"
  fi
fi
echo "$result" | tee "$out.result"
