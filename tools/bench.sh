#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."

RUNS="workload backpressure credits capacity latency mask idwrap ecc regs core_reset reg_reset window"
SIMULATOR=verilator
SEED=1
SELECTED=""
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) SIMULATOR=poppy ;;
    --seed) SEED="$2"; shift ;;
    *) SELECTED="$SELECTED $1" ;;
  esac
  shift
done
[ -n "$SELECTED" ] && RUNS="$SELECTED"

OUT=${BENCH_OUT:-build/tb/$SIMULATOR}
mkdir -p "$OUT"

# every RTL file must be in the file list
for file in rtl/*.sv; do
  if ! grep -qx "$file" tb/bench.f; then
    echo "tb/bench.f lacks $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

if [ "$SIMULATOR" = verilator ]; then
  # rebuild only when the content of a source has changed
  sums=$(cat tb/bench.f $(grep -v '^-' tb/bench.f) | sha256sum | cut -d' ' -f1)
  stale=1
  if [ -x "$OUT/obj/Vmcw_tb" ] && [ "$(cat "$OUT/obj/sources.sha256" 2>/dev/null)" = "$sums" ]; then
    stale=0
  fi
  if [ $stale -eq 1 ] && ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --top-module mcw_tb -Mdir "$PWD/$OUT/obj" -f tb/bench.f >"$OUT/build.log" 2>&1; then
    tail -20 "$OUT/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  echo "$sums" >"$OUT/obj/sources.sha256"
else
  grep -v '^--timescale' tb/bench.f >"$OUT/files.f"
fi

# one run, its exit status and seconds kept beside its log
simulate() {
  local run=$1
  local log="$OUT/$run.log"
  local start
  start=$(date +%s.%N)
  if [ "$SIMULATOR" = verilator ]; then
    "$OUT/obj/Vmcw_tb" "+test=$run" "+seed=$SEED" "+period_ns=0.94" >"$log" 2>&1
  else
    poppy sim -f "$OUT/files.f" --timescale 1ns/1ps --top mcw_tb --seed "$SEED" \
      "+test=$run" "+seed=$SEED" "+period_ns=0.94" >"$log" 2>&1
  fi
  echo "$? $(awk -v now="$(date +%s.%N)" -v start="$start" 'BEGIN { print now - start }')" >"$OUT/$run.status"
}

# Verilator runs on one thread, so four runs go at once. The four-state
# simulator spreads each run over threads of its own, so its runs go in turn.
parallel=1
[ "$SIMULATOR" = verilator ] && parallel=${BENCH_JOBS:-4}
total_start=$(date +%s.%N)
for run in $RUNS; do
  rm -f "$OUT/$run.status"
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  simulate "$run" &
done
wait
total=$(awk -v now="$(date +%s.%N)" -v start="$total_start" 'BEGIN { print now - start }')

passed=0
failed=0
summed=0
for run in $RUNS; do
  log="$OUT/$run.log"
  read -r status seconds <"$OUT/$run.status" || { status=1; seconds=0; }
  summed=$(awk -v a="$summed" -v b="$seconds" 'BEGIN { print a + b }')
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # the simulator may add its own report after the bench's last line
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-13s pass  %6.1f s  %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf '%-13s FAIL  %6.1f s  %s\n' "$run" "$seconds" "$figures"
    grep -m 5 "BENCH ERROR" "$log" | sed 's/^/    /'
  fi
done

printf 'runs took %.1f s in all, %.1f s of wall time\n' "$summed" "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
