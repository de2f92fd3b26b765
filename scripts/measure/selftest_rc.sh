#!/usr/bin/env bash
# the wire and flat timing measurements on their small inputs: each good case must pass, and each
# bad one must fail for its reason; FLAT_RUN, the command of one router session of
# flow/scripts/flat_timing.tcl, adds the cases that time a small strip in the router
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/measure_rc
measure=scripts/measure
out=${SELFTEST_OUT:-/tmp/selftest_rc}
mkdir -p "$out"
wrong=0

# a pass exits 0 with PASS lines alone; a fail exits nonzero with a FAIL line and prints its reason
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$want" = pass ] && [ "$status" -eq 0 ] && grep -Eq '^MEASURE \S+ \S+ \S+ PASS$' <<<"$output" \
    && ! grep -Eq '^MEASURE .* FAIL$' <<<"$output"; then
    echo "ok    $name passes"
  elif [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -Eq '^MEASURE \S+ \S+ \S+ FAIL$' <<<"$output" \
    && grep -qF -- "$reason" <<<"$output"; then
    echo "ok    $name fails: $reason"
  else
    echo "WRONG $name should $want${reason:+ ($reason)}, exit status $status: $*"
    sed 's/^/      /' <<<"$output"
    wrong=$((wrong + 1))
  fi
}

# per-layer fit
derive="python3 $measure/derive_rc.py --min-nets 5 --min-count 2 --out $out/layer_rc.tcl"
expect derive_routed pass "" $derive --def $cases/rc/routed.def --spef $cases/rc/extracted.spef
if ! grep -q "^set_layer_rc -layer M2 -resistance 3.000000e-02 -capacitance 2.000000e-01$" "$out/layer_rc.tcl"; then
  echo "WRONG derive_routed does not give back M2 at 30 ohm/um and 0.2 fF/um"
  sed 's/^/      /' "$out/layer_rc.tcl"
  wrong=$((wrong + 1))
fi
expect derive_probe pass "" $derive --def $cases/rc/routed.def --spef $cases/rc/extracted.spef --probe $cases/rc/probe
if ! grep -q "^set_layer_rc -layer M3 -resistance 3.200000e-02 -capacitance 1.363636e-01$" "$out/layer_rc.tcl"; then
  echo "WRONG derive_probe does not give M3 0.15 fF/um over its 10 % longer estimate"
  sed 's/^/      /' "$out/layer_rc.tcl"
  wrong=$((wrong + 1))
fi
expect derive_bad_line fail "unparsed value at $cases/rc/bad_line.spef:38" \
  $derive --def $cases/rc/routed.def --spef $cases/rc/bad_line.spef
expect derive_bad_via fail "via VIA2X" $derive --def $cases/rc/bad_via.def --spef $cases/rc/extracted.spef
expect derive_foreign fail "only 0 signal nets have wires on both sides" \
  $derive --def $cases/rc/routed.def --spef $cases/rc/foreign.spef
expect derive_absent fail "cannot read $cases/rc/absent.def" \
  $derive --def $cases/rc/absent.def --spef $cases/rc/extracted.spef
expect derive_probe_live fail "holds capacitance with every layer at zero" \
  $derive --def $cases/rc/routed.def --spef $cases/rc/extracted.spef --probe $cases/rc/probe_live
expect derive_too_few fail "only 8 signal nets have wires on both sides, 500 needed" \
  python3 $measure/derive_rc.py --min-count 2 --out $out/layer_rc.tcl --def $cases/rc/routed.def \
  --spef $cases/rc/extracted.spef

# global route against extraction
correlation="python3 $measure/rc_correlation.py --min-count 2 --long 5 --lengths $cases/corr/lengths.txt"
expect correlation_good pass "" $correlation --estimates $cases/corr/estimates.txt --spef $cases/rc/extracted.spef
expect correlation_high fail "MEASURE rc_median_error_pct_M2 27" \
  $correlation --estimates $cases/corr/estimates_high.txt --spef $cases/rc/extracted.spef
expect correlation_garbled fail "unparsed estimate at $cases/corr/estimates_garbled.txt" \
  $correlation --estimates $cases/corr/estimates_garbled.txt --spef $cases/rc/extracted.spef
expect correlation_renamed fail "8 only in the global route, 8 only in the extraction" \
  $correlation --estimates $cases/corr/estimates_renamed.txt --spef $cases/rc/extracted.spef
expect correlation_no_lengths fail "cannot read $cases/corr/absent.txt" \
  python3 $measure/rc_correlation.py --lengths $cases/corr/absent.txt --estimates $cases/corr/estimates.txt \
  --spef $cases/rc/extracted.spef

# long-net misses split by cause
# each named net of the small case misses for one reason, and the split must name it
split_cases=tests/cases/measure_rc_split
split="python3 $measure/rc_split.py --min-count 10 --estimates $split_cases/estimates.txt --lengths $split_cases/lengths.txt
  --def $split_cases/routed.def --spef $split_cases/extracted.spef --rc $split_cases/layer_rc.tcl --lef $split_cases/cells.lef"
expect split_good pass "" $split --guide $split_cases/route.guide --list $out/rc-split.txt
for pair in n_lone:few_neighbours n_crowd:many_neighbours n_detour:detour n_layer:layer_change n_vias:vias \
  n_estimate:estimate_length clk0:clock; do
  if ! grep -q "^${pair%%:*} ${pair#*:} " "$out/rc-split.txt"; then
    echo "WRONG split_good does not give ${pair%%:*} the cause ${pair#*:}"
    sed 's/^/      /' "$out/rc-split.txt"
    wrong=$((wrong + 1))
  fi
done
expect split_garbled fail "unparsed guide line at $split_cases/route_garbled.guide:4" \
  $split --guide $split_cases/route_garbled.guide
expect split_guide_lacks_net fail "long net n_lone is not in the route guides" \
  $split --guide $split_cases/route_without_n_lone.guide
expect split_too_few fail "MEASURE rc_split_long_nets 17 100 FAIL" \
  python3 $measure/rc_split.py --estimates $split_cases/estimates.txt --lengths $split_cases/lengths.txt \
  --guide $split_cases/route.guide --def $split_cases/routed.def --spef $split_cases/extracted.spef \
  --rc $split_cases/layer_rc.tcl --lef $split_cases/cells.lef

# flat timing figures
judge="python3 $measure/flat_timing.py --reuse --mode func=$cases/flat/func.sdc --corner slow"
expect flat_good pass "" $judge --out $cases/flat_figures/good
expect flat_late fail "MEASURE flat_setup_worst_slack_ps_func_slow -21.5 0 FAIL" $judge --out $cases/flat_figures/late
expect flat_bare fail "MEASURE flat_parasitic_parts_func_slow 1 2 FAIL" $judge --out $cases/flat_figures/bare
expect flat_cut fail "gives no unannotated_loaded_drivers" $judge --out $cases/flat_figures/cut
expect flat_absent fail "cannot read $cases/flat_figures/absent/func_slow/figures.txt" \
  $judge --out $cases/flat_figures/absent

# skew
skew="python3 $measure/core_skew.py --mode func --corner slow"
expect skew_good pass "" $skew --flat $cases/skew/good
expect skew_wide fail "MEASURE core_skew_ps_func_slow 135 100 FAIL" $skew --flat $cases/skew/wide
expect skew_missing_lane fail "MEASURE core_skew_parts_func_slow 2 3 FAIL" $skew --flat $cases/skew/missing_lane
expect skew_garbled fail "unparsed arrival at $cases/skew/garbled/func_slow/arrivals.txt" \
  $skew --flat $cases/skew/garbled

# a small strip in the router
if [ -n "${FLAT_RUN:-}" ]; then
  flat="python3 $measure/flat_timing.py --run $(printf %q "$FLAT_RUN") --mode func=$cases/flat/func.sdc --corner slow \
    --corner fast --top-netlist $cases/flat/top.v --lane-netlist $cases/flat/lane.v --top-spef $cases/flat/top.spef"
  expect flat_strip pass "" eval "$flat --lane-spef $cases/flat/lane.spef --out $out/strip"
  expect flat_strip_skew pass "" $skew --corner fast --flat $out/strip
  expect flat_strip_open fail "MEASURE flat_partially_annotated_drivers_func_slow 1 0 FAIL" \
    eval "$flat --lane-spef $cases/flat/lane_open.spef --out $out/strip_open"
  expect flat_strip_absent fail "sessions func_slow func_fast stopped" \
    eval "$flat --lane-spef $cases/flat/absent.spef --out $out/strip_absent"
else
  echo "skip  flat_strip: FLAT_RUN names no router session, so the small strip is not timed"
fi

if [ "$wrong" -gt 0 ]; then
  echo "rc self-test: $wrong cases went wrong"
  exit 1
fi
echo "rc self-test: every case as expected"
