#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-4}
# four single-threaded runs at a time keep to four cores
parallel=${BENCH_PARALLEL:-4}
# TEST@CASES runs a test on another generated input folder
tests=${BENCH_TESTS:-"workload rdw occurs decimal errors backpressure order ring reset_core reset_ring reset_both
  framing errors@cut_batch errors@scale_fault"}
mkdir -p "$build"

if ! verilator --binary --timing -Wno-fatal --output-split-cfuncs 1000 --top-module crs_tb \
    -f tb/crs_tb.f --Mdir "$build/obj" -o crs_tb -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    >"$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench build failed (log in $build/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

run_one() {
  local test=$1
  local log=$2/$test.log
  local start end
  start=$(date +%s.%N)
  local name=${test%@*}
  local cases=()
  if [ "$name" != "$test" ]; then
    cases=(+cases="tests/cases/${test#*@}")
  fi
  "$2/obj/crs_tb" +test="$name" "${cases[@]}" +period_ns=1.0 +verilator+error+limit+10000 >"$log" 2>&1
  local code=$?
  end=$(date +%s.%N)
  local seconds
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  if [ $code -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "PASS $test ${seconds} s $(grep -m1 '^FIGURE' "$log" || true)"
  else
    echo "FAIL $test ${seconds} s: $(grep -m1 '^BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
}
export -f run_one

started=$(date +%s.%N)
results=$(printf '%s\n' $tests | xargs -P "$parallel" -I{} bash -c "run_one {} $build")
finished=$(date +%s.%N)
for test in $tests; do
  printf '%s\n' "$results" | grep " $test "
done
passed=$(printf '%s\n' "$results" | grep -c '^PASS')
failed=$(printf '%s\n' "$results" | grep -c '^FAIL')
awk -v a="$started" -v b="$finished" -v r="$results" 'BEGIN {
  n = split(r, lines, "\n"); sum = 0
  for (i = 1; i <= n; i++) { split(lines[i], f, " "); sum += f[3] }
  printf "run time %.1f s in all, %.1f s elapsed\n", sum, b - a }'
echo "logs in $build"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
