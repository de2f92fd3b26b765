#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

jobs=${RATES_JOBS:-4}
sources=$(grep -v '^tb/' tb/crs_tb.f)

build() {
  local lanes=$1
  local folder=build/rates/lanes_$lanes
  mkdir -p "$folder"
  verilator --binary --timing -Wno-fatal -O3 -CFLAGS -O2 --top-module crs_rates_tb -GLANES="$lanes" \
    $sources tb/crs_rates_tb.sv --Mdir "$folder/obj" -o crs_rates_tb -j "$jobs" \
    >"$folder/build.log" 2>&1 || { echo "build for $lanes lanes failed (see $folder/build.log)"; exit 1; }
}

measure() {
  local lanes=$1
  local case=$2
  local reclen=$3
  local log=build/rates/lanes_$lanes/$case.log
  build/rates/lanes_$lanes/obj/crs_rates_tb +case="tests/cases/$case" >"$log" 2>&1
  local figure
  figure=$(grep -m1 '^FIGURE bytes_per_cycle' "$log" | awk '{ print $3 }')
  local state=ok
  grep -q 'RATES FAIL' "$log" && state="failed: $(grep -m1 'RATES FAIL' "$log")"
  printf '%-6s %-8s %-8s %s\n' "$lanes" "$reclen" "${figure:-none}" "$state"
  echo "FIGURE bytes_per_cycle lanes=$lanes record=$reclen ${figure:-none}" >>build/rates/figures.txt
}

for lanes in 8 7 6; do
  build "$lanes"
done
rm -f build/rates/figures.txt

printf '%-6s %-8s %-8s %s\n' lanes record bytes/cycle state
for spec in 32:rates_32 80:rates_80 100:rates_100 296:workload 1024:rates_1024 8192:rates_8192; do
  measure 8 "${spec#*:}" "${spec%%:*}"
done
measure 7 workload 296
measure 6 workload 296
