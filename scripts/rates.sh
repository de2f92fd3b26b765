#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

folder=${RATES_BUILD:-build/rates}
jobs=${RATES_JOBS:-4}
sources=$(grep -v '^tb/' tb/crs_tb.f)
failed=0
mkdir -p "$folder"
rm -f "$folder/figures.txt"

build() {
  local lanes=$1
  local obj=$folder/lanes_$lanes
  mkdir -p "$obj"
  if ! verilator --binary --timing -Wno-fatal -O3 -CFLAGS -O2 --top-module crs_rates_tb -GLANES="$lanes" \
      $sources tb/crs_rates_tb.sv --Mdir "$obj/obj" -o crs_rates_tb -j "$jobs" >"$obj/build.log" 2>&1; then
    echo "build for $lanes lanes failed (see $obj/build.log)"
    exit 1
  fi
}

# workload goal: 63.0 of 64 bytes per cycle at 8 lanes, in proportion to the lanes
goal() {
  awk -v lanes="$1" 'BEGIN { printf "%.2f", 63.0 * lanes / 8 }'
}

measure() {
  local lanes=$1
  local reclen=$2
  local case=$3
  local log=$folder/lanes_$lanes/$case.log
  local figure state target=-
  "$folder/lanes_$lanes/obj/crs_rates_tb" +case="tests/cases/$case" >"$log" 2>&1
  local code=$?
  figure=$(awk '$1 == "FIGURE" && $2 == "bytes_per_cycle" && $3 ~ /^[0-9]+(\.[0-9]+)?$/ { print $3; exit }' "$log")
  if [ $code -ne 0 ] || ! grep -q '^RATES PASS' "$log" || grep -q 'RATES FAIL' "$log" || [ -z "$figure" ]; then
    state="failed: $(grep -m1 'RATES FAIL' "$log" || echo "exit $code, no figure or no RATES PASS")"
    figure=none
    failed=$((failed + 1))
  else
    state=ok
    if [ "$case" = workload ]; then
      target=$(goal "$lanes")
      awk -v f="$figure" -v g="$target" 'BEGIN { exit !(f >= g) }' || state="below goal"
    fi
  fi
  printf '%-6s %-7s %-12s %-8s %-8s %s\n' "$lanes" "$reclen" "$case" "$figure" "$target" "$state"
  echo "FIGURE bytes_per_cycle lanes=$lanes record=$reclen $figure" >>"$folder/figures.txt"
}

for lanes in 7 6 8; do
  build "$lanes"
done

printf '%-6s %-7s %-12s %-8s %-8s %s\n' lanes record case bytes/cy goal state
for reclen in 32 64 80 100 128 256 296 512 1024 8192; do
  case=rates_$reclen
  [ "$reclen" = 296 ] && case=workload
  measure 7 "$reclen" "$case"
done
measure 6 296 workload
measure 8 296 workload

echo "$failed failed"
[ "$failed" -eq 0 ]
