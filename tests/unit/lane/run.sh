#!/bin/sh
# ============================================================================
# run.sh : builds and runs the lane and replay unit testbenches
# ============================================================================
# Usage: tests/unit/lane/run.sh [SEED]   (from the repository root)
set -eu

seed=${1:-1}
work=build/lane/unit
mkdir -p "$work"

# Grid lane against the reference sums
python3 tests/unit/lane/lane_reference.py "$work/data_$seed" --seed "$seed"
verilator --binary --timing -j 4 -Wno-LATCH -Wno-INITIALDLY \
  --top-module tb_grid_lane -f tests/unit/lane/files.f -Mdir "$work/obj_lane"
"$work/obj_lane/Vtb_grid_lane" +data="$work/data_$seed"

# Replay reads and broadcast
verilator --binary --timing -j 4 -Wno-INITIALDLY \
  --top-module tb_replay_bus -f tests/unit/lane/replay_files.f -Mdir "$work/obj_replay"
"$work/obj_replay/Vtb_replay_bus" +verilator+seed+"$seed"
