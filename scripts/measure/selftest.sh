#!/usr/bin/env bash
# each measurement on its small inputs: the good one must pass, every bad one must fail for its reason
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/measure
measure=scripts/measure
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
kit_cells="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef"
cells="$cases/blocks.lef $kit_cells"
wrong=0

# a pass exits 0 with a PASS line; a fail exits nonzero with a FAIL line and prints its reason
expect() {
  local name=$1 want=$2 reason=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$want" = pass ] && [ "$status" -eq 0 ] && grep -Eq '^MEASURE \S+ \S+ \S+ PASS$' <<<"$output"; then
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

# utilization
utilization="python3 $measure/utilization.py"
expect utilization_good pass "" $utilization --def $cases/utilization_good.def --lef $cells
expect utilization_over fail "53.75 % against a ceiling of 52 %" \
  $utilization --def $cases/utilization_over.def --lef $cells
expect utilization_truncated fail "ends inside its COMPONENTS section" \
  $utilization --def $cases/utilization_truncated.def --lef $cells
expect utilization_absent fail "cannot read DEF" $utilization --def $cases/absent.def --lef $cells
expect utilization_core_given pass "" $utilization --def $cases/utilization_good.def --lef $cells --core 0 0.27 5.4 1.89
expect utilization_macro_outside fail "reaches beyond the core" \
  $utilization --def $cases/utilization_good.def --lef $cells --core 0 0.27 3.24 1.89
expect utilization_no_block_lef fail "no LEF macro test_memory" \
  $utilization --def $cases/utilization_good.def --lef $kit_cells

# channels
channels="python3 $measure/channels.py --lanes 7"
expect channels_good pass "" $channels --def $cases/channels_good.def --lef $cases/blocks.lef
expect channels_wide fail "12.480 um over the limit" $channels --def $cases/channels_wide.def --lef $cases/blocks.lef
expect channels_missing_lane fail "3 channels, fewer than 5" \
  $channels --def $cases/channels_missing_lane.def --lef $cases/blocks.lef
expect channels_no_lane fail "0 instances of crs_lane" $channels --def $cases/slvt_good.def --lef $cells

# slvt share
slvt="python3 $measure/slvt_share.py"
expect slvt_good pass "" $slvt --def $cases/slvt_good.def --lef $cells
expect slvt_over fail "30.00 % against a ceiling of 25 %" $slvt --def $cases/slvt_over.def --lef $cells
expect slvt_unknown_master fail "no LEF macro TIELOx1_ASAP7_75t_X" \
  $slvt --def $cases/slvt_unknown_master.def --lef $cells

# stage slack against routed, on the 5 worst routed endpoints
slack="python3 $measure/stage_slack.py --worst 5"
expect slack_close pass "" $slack --routed $cases/routed.slack.csv $cases/3_place_close.slack.csv
expect slack_optimistic fail "23.0 ps optimistic" $slack --routed $cases/routed.slack.csv $cases/4_cts_optimistic.slack.csv
expect slack_missing fail "1 of the worst routed endpoints are not in" \
  $slack --routed $cases/routed.slack.csv $cases/5_1_grt_missing.slack.csv
expect slack_garbled fail "slack 'n/a' is not a number" \
  $slack --routed $cases/routed.slack.csv $cases/4_cts_garbled.slack.csv
expect slack_routed_empty fail "holds no endpoint" \
  $slack --routed $cases/routed_empty.slack.csv $cases/3_place_close.slack.csv
expect slack_too_few fail "holds 8 endpoints, fewer than 100" \
  python3 $measure/stage_slack.py --routed $cases/routed.slack.csv $cases/3_place_close.slack.csv

# hold of the shift hops against sign-off's power table
hops="python3 $measure/hold_hops.py"
hop_cases=$cases/hold_hops
expect hops_good pass "" $hops --hops $hop_cases/good --signoff $hop_cases/signoff
expect hops_parts fail "the parts add up to 31.000 ps against a slack of 33.000 ps" \
  $hops --hops $hop_cases/parts --signoff $hop_cases/signoff
expect hops_negative fail "hold_hop_worst_slack_ps -1.00 0 FAIL" \
  $hops --hops $hop_cases/negative --signoff $hop_cases/signoff
expect hops_short fail "hops.csv holds 2 hops of the 3 written" \
  $hops --hops $hop_cases/short --signoff $hop_cases/signoff
expect hops_stray_buffer fail "hold buffer hold2 is not in sign-off's power table" \
  $hops --hops $hop_cases/stray_buffer --signoff $hop_cases/signoff
expect hops_power_at_tt fail "sign-off's power run is at TT, not at SS" \
  $hops --hops $hop_cases/good --signoff $hop_cases/signoff_tt
expect hops_power_unfinished fail "has no SCRIPT FINISHED line" \
  $hops --hops $hop_cases/good --signoff $hop_cases/signoff_unfinished

if [ "$wrong" -gt 0 ]; then
  echo "measure self-test: $wrong cases went wrong"
  exit 1
fi
echo "measure self-test: every case as expected"
