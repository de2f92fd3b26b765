#!/usr/bin/env bash
# every level rebuilt to GDS, then the sign-off command and the project's own scripts, a line each
set -u
cd "$(dirname "$0")/.."

log=build/signoff_all
mkdir -p "$log"
results=$log/results.txt
rm -f "$results"

# a step's verdict goes to the results file, so that steps in the background count too
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS $name" >>"$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >>"$results"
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

# release 1.3's lane, the 8-byte UBIN change as an ECO on it, and the strip over the changed lane
step lane-layout make final views LEVEL=crs_lane
step eco-bench make eco-bench
step eco-layout make eco-layout eco-synth
step top-layout make final LEVEL=crs_top

# sign-off: both lanes side by side, then the strip, which reads the changed lane's report
signoff_step lane-signoff signoff/crs_lane.toml --record --out build/signoff/crs_lane &
signoff_step eco-lane-signoff signoff/crs_lane_ubin_overflow.toml --record --out build/signoff/crs_lane_ubin_overflow &
wait
signoff_step top-signoff signoff/crs_top_ubin_overflow.toml --record --out build/signoff/crs_top_ubin_overflow
step eco-equivalence-released make eco-equivalence-released

# the project's own measurements and simulations
step lane-measure make measure LEVEL=crs_lane
step eco-measure make eco-measure
step top-measure make measure LEVEL=crs_top
step lane-rc-correlation make rc-correlation LEVEL=crs_lane
step eco-rc-correlation make eco-rc-correlation
step top-rc-correlation make rc-correlation LEVEL=crs_top
step lane-rc-split make rc-split LEVEL=crs_lane
step top-rc-split make rc-split LEVEL=crs_top
step flat-timing make flat-timing
step skew make skew
step lane-scan-shift make scan-shift LEVEL=crs_lane
step eco-scan-shift make eco-scan-shift
step top-scan-shift make scan-shift LEVEL=crs_top
step four-state make four-state
step lane-four-state-final make four-state-final LEVEL=crs_lane
step eco-four-state make eco-four-state
step top-four-state-final make four-state-final LEVEL=crs_top
step measure-selftest make measure-selftest
step memory-pads make memory-pads-check
step memory-pads-bad-input make memory-pads-check-bad

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
if [ "$failed" -gt 0 ]; then
  echo "failed: $(sed -n 's/^FAIL //p' "$results" | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
