#!/bin/bash
# Directed testbench runs at several overlay depths

# The sign-off testbench instantiates the design with its default depth, so
# this script builds a copy of it in which the instance takes the depth of
# the testbench's own DEPTH parameter, and sets that with -G.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/depth_sweep}
depths=${DEPTHS:-"48 64 80"}
tests=${TESTS:-"reset_fall conflicts mispredicts limits registers core_reset rewrites random"}
period=${PERIOD:-1.111}
threads=${THREADS:-4}

# Sources of every outline, which make base-src copies and patches
src=${SOURCES:-build/lht/src}

cd "$root"
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$src/design.json")
extra=${EXTRA_SOURCES:-tests/cases/icg_cell_model.sv}

# Make the instance follow DEPTH
mkdir -p "$build"
sed 's/^\(\s*\)lht dut (/\1lht #(.OVERLAY_DEPTH(DEPTH)) dut (/' "$src/tb/lht_tb.sv" > "$build/lht_tb.sv"
grep -q 'OVERLAY_DEPTH(DEPTH)' "$build/lht_tb.sv"

failed=0
for depth in $depths; do
  echo "depth $depth: building"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module lht_tb --timescale 1ns/1ps -GDEPTH="$depth" \
    -Mdir "$build/obj_$depth" $rtl $extra tb/fakeram_256x64.sv tb/lht_model.sv "$build/lht_tb.sv" \
    > "$build/build_$depth.log" 2>&1 || { echo "depth $depth: build failed, see $build/build_$depth.log"; failed=1; continue; }

  for test in $tests; do
    log="$build/run_${depth}_${test}.log"
    "$build/obj_$depth/Vlht_tb" +test="$test" +seed=1 +period_ns="$period" > "$log" 2>&1 || true
    result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    echo "depth $depth: $test: ${result:-no result}"
    if [ "$result" != "BENCH PASS" ]; then
      grep -E '^ERROR' "$log" | head -5
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "depth sweep: FAIL"
  exit 1
fi
echo "depth sweep: PASS"
