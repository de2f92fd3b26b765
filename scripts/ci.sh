#!/usr/bin/env bash
# the checks of every landing, each one a line of the summary
set -u
cd "$(dirname "$0")/.."

log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
    tail -n 15 "$log/$name.log" | sed 's/^/    /'
  fi
}

# a signoff run passes only on its verdict line, never on its exit code alone
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"' _ "$@"
}

lane_def=build/crs_lane/results/asap7/crs_lane/flow/3_place.def
top_netlist=build/crs_top/synth/crs_top.v

step unit-benches scripts/unit_benches.sh
signoff_step lane-function signoff/crs_lane.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_lane
signoff_step top-function signoff/crs_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci_top
step bench-extra-inputs scripts/run_bench.sh
step eco-bench make eco-bench
step eco-bench-released make eco-bench-released
step lane-placement make place LEVEL=crs_lane
step lane-floorplan-check make floorplan-check LEVEL=crs_lane
step outline-check make floorplan-check-outline
step feeds-check make feeds-check
step feeds-check-bad-input make feeds-check-bad
step floorplan-check-bad-input make floorplan-check-bad
step flow-checks-bad-input make flow-checks-bad LEVEL=crs_lane
step supply-check-bad-input make flow-checks-bad-supply LEVEL=crs_lane
step lane-equivalence make equivalence LEVEL=crs_lane
signoff_step lane-early signoff/crs_lane.toml --early "$lane_def" --out build/signoff/ci_lane_early
step top-synthesis make synth LEVEL=crs_top VIEW_STAGE=3_place
signoff_step top-early signoff/crs_top.toml --early "$top_netlist" --out build/signoff/ci_top_early
step measure-selftest make measure-selftest
step scan-shift-selftest make scan-shift-selftest
step four-state make four-state
step four-state-selftest make four-state-selftest

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
