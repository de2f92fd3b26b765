#!/usr/bin/env bash
# builds and runs every unit testbench of tb/unit in the simulator used by sign-off
set -u
cd "$(dirname "$0")/.."

build=build/unit
mkdir -p "$build"
passed=0
failed=0

for list in tb/unit/*.f; do
  bench=$(grep -o 'tb/unit/[a-z_]*_tb\.sv' "$list" | head -n 1)
  name=$(basename "$bench" .sv)
  if [ -z "$bench" ]; then
    echo "FAIL $list: no bench file in the list"
    failed=$((failed + 1))
    continue
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
      -f "$list" --Mdir "$build/$name" -o "$name" -j 4 >"$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build (log in $build/$name.build.log)"
    failed=$((failed + 1))
    continue
  fi
  if timeout 300 "$build/$name/$name" >"$build/$name.log" 2>&1 \
      && tail -n 20 "$build/$name.log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -m1 'BENCH FAIL\|Error' "$build/$name.log" || tail -n 1 "$build/$name.log")"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
