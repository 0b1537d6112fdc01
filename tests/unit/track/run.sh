#!/bin/sh
# ============================================================================
# run.sh : build and run the track_loop unit testbench
# ============================================================================
# Usage: tests/unit/track/run.sh [BUILD_FOLDER]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/track}
mkdir -p "$build"
cd "$root"

# Cases
python3 tests/unit/track/track_model.py "$build/case_qpsk" > "$build/case_qpsk.log"
python3 tests/unit/track/track_model.py "$build/case_bpsk" --bpsk --seed 2 > "$build/case_bpsk.log"

# Testbench
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --top-module track_loop_tb -f tests/unit/track/track_loop.f \
  --Mdir "$build/verilator" -o track_loop_tb > "$build/verilator.log" 2>&1

status=0
for name in case_qpsk case_bpsk; do
  if "$build/verilator/track_loop_tb" +case="$build/$name" > "$build/$name.sim.log" 2>&1 \
      && grep -q "^TRACK PASS" "$build/$name.sim.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $build/$name.sim.log)"
    status=1
  fi
done
exit $status
