#!/usr/bin/env bash
# every level rebuilt to GDS, then the sign-off command and the project's own scripts, a line each
set -u
cd "$(dirname "$0")/.."

log=build/signoff_all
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

# only SIGNOFF PASS is signed off; OPEN means that every miss stands in signoff/pending
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF PASS"' _ "$@"
}

# layouts
step lane-layout make final views LEVEL=crs_lane
step top-layout make final LEVEL=crs_top

# sign-off, one level at a time
signoff_step lane-signoff signoff/crs_lane.toml --record --out build/signoff/crs_lane
signoff_step top-signoff signoff/crs_top.toml --record --out build/signoff/crs_top

# the project's own measurements and simulations
step lane-measure make measure LEVEL=crs_lane
step top-measure make measure LEVEL=crs_top
step lane-rc-correlation make rc-correlation LEVEL=crs_lane
step top-rc-correlation make rc-correlation LEVEL=crs_top
step lane-rc-split make rc-split LEVEL=crs_lane
step top-rc-split make rc-split LEVEL=crs_top
step flat-timing make flat-timing
step skew make skew
step lane-scan-shift make scan-shift LEVEL=crs_lane
step top-scan-shift make scan-shift LEVEL=crs_top
step four-state make four-state
step lane-four-state-final make four-state-final LEVEL=crs_lane
step top-four-state-final make four-state-final LEVEL=crs_top
step measure-selftest make measure-selftest
step memory-pads make memory-pads-check
step memory-pads-bad-input make memory-pads-check-bad

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
