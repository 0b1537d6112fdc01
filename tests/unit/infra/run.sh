#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the synchronizer, sample FIFO and control port benches
# ============================================================================
set -u
cd "$(dirname "$0")/../../.."

build=${UNIT_BUILD:-build/unit}/infra
seeds=${SEEDS:-3}
passed=0
failed=0

if ! command -v verilator >/dev/null; then
  echo "verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi

run_bench() {
  local list=$1
  local top=$2
  shift 2
  local folder=$build/$list
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
       --top-module "$top" -f "tests/unit/infra/$list.f" \
       -Mdir "$folder" -o sim > "$folder/build.log" 2>&1; then
    echo "FAIL $list: build, see $folder/build.log"
    failed=$((failed + 1))
    return
  fi
  for seed in $(seq 1 "$seeds"); do
    if timeout 600 "$folder/sim" +seed="$seed" +verilator+seed+"$seed" "$@" \
         > "$folder/seed$seed.log" 2>&1 && grep -q "^UNIT PASS" "$folder/seed$seed.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL $list seed $seed, see $folder/seed$seed.log"
      failed=$((failed + 1))
    fi
  done
}

run_bench reset_sync reset_sync_tb
run_bench sample_cdc sample_cdc_tb +resets=100
run_bench sample_cdc_jitter sample_cdc_tb +resets=100 +sync_window=12
run_bench axi_regs axi_regs_tb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
