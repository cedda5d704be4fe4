#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/sched}
rtl=${SCHED_RTL:-$root/rtl/sched}

# The default build, and the build with the router's MAX_INFLIGHT and the fourth priority level
make_model() {
  name=$1
  shift
  mkdir -p "$build/$name"
  rm -f "$build/$name/tb_sched"
  verilator --cc --exe --build -j 2 -O2 ${SCHED_LINT:--Wall} --top-module credit_scheduler "$@" \
    -Mdir "$build/$name" -o tb_sched \
    "$root/tests/sched/lint.vlt" "$root/rtl/router_pkg.sv" \
    "$rtl/sched_ram.sv" "$rtl/sched_fifo.sv" "$rtl/sched_out_fifo.sv" \
    "$rtl/sched_picker.sv" "$rtl/credit_scheduler.sv" \
    "$root/tests/sched/tb_sched.cpp" > "$build/$name/build.log" 2>&1
}

make_model unit &
make_model unit_router -GMAX_INFLIGHT=8 -GPRIORITIES=4 -CFLAGS -DSCHED_MAX_INFLIGHT=8 -CFLAGS -DSCHED_PRIORITIES=4 &
wait

# Each build runs in SCHED_SHARDS processes side by side, every n-th test in each, and their
# logs are joined with one summary line. A shard that stops early leaves no summary line and fails.
shards=${SCHED_SHARDS:-4}
case " $* " in *" +test="*) shards=1 ;; esac
for model in unit unit_router; do
  rm -f "$build/$model/status" "$build/$model/run.log" "$build/$model"/shard.*
  if [ -x "$build/$model/tb_sched" ]; then
    for k in $(seq 0 $((shards - 1))); do
      ( "$build/$model/tb_sched" "$@" "+shard=$k/$shards" > "$build/$model/shard.$k.log" 2>&1
        echo $? > "$build/$model/shard.$k.status" ) &
    done
  fi
done
wait

for model in unit unit_router; do
  [ -x "$build/$model/tb_sched" ] || continue
  status=0
  p=0
  f=0
  for k in $(seq 0 $((shards - 1))); do
    code=$(cat "$build/$model/shard.$k.status" 2>/dev/null || echo 1)
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$model/shard.$k.log" | tail -1)
    if [ -z "$line" ]; then
      echo "FAIL shard_$k (no result line, exit $code)" >> "$build/$model/run.log"
      f=$((f + 1))
      code=1
    else
      p=$((p + ${line%% passed*}))
      n=${line#*, }
      f=$((f + ${n%% failed}))
    fi
    grep -vE '^[0-9]+ passed, [0-9]+ failed$' "$build/$model/shard.$k.log" >> "$build/$model/run.log"
    [ "$code" -ne 0 ] && status=$code
  done
  echo "$p passed, $f failed" >> "$build/$model/run.log"
  echo $status > "$build/$model/status"
done

# Listed misses are reported and counted as failures but leave the exit status at 0, so a
# planted fault must fail some other test.
known=$(grep -v '^#' "$root/tests/known_misses.txt" | awk 'NF {print $1}')
passed=0
failed=0
unlisted=0
for model in unit unit_router; do
  if [ ! -x "$build/$model/tb_sched" ]; then
    cat "$build/$model/build.log"
    echo "FAIL $model (does not build)"
    failed=$((failed + 1))
    unlisted=$((unlisted + 1))
    continue
  fi
  status=$(cat "$build/$model/status" 2>/dev/null || echo 1)
  sed -e '/^[0-9]* passed, [0-9]* failed$/d' -e "s/^\(PASS\|FAIL\) /\1 $model./" "$build/$model/run.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$model/run.log" | tail -1)
  if [ -z "$line" ]; then
    echo "FAIL $model (no result line, exit $status)"
    failed=$((failed + 1))
    unlisted=$((unlisted + 1))
    continue
  fi
  p=${line%% passed*}
  f=${line#*, }
  f=${f%% failed}
  [ "$status" -ne 0 ] && [ "$f" -eq 0 ] && f=1
  passed=$((passed + p))
  failed=$((failed + f))

  listed=0
  for test in $(sed -n 's/^FAIL \([^ ]*\).*/\1/p' "$build/$model/run.log"); do
    echo "$known" | grep -qxF "$model.$test" && listed=$((listed + 1))
  done
  unlisted=$((unlisted + f - listed))
done

echo "$passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
