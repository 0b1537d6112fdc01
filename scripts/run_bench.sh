#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : every testbench run in both simulators
# ============================================================================
set -u

cd "$(dirname "$0")/.."

runs="workload track_exact span sum core_reset axi_reset ddc_reset overrun holdoff regs"
build=${BENCH_BUILD:-build/bench/run}

# Another grade's core period, as sign-off adds it (default: the bench's own)
period=""
if [ -n "${BENCH_PERIOD_NS:-}" ]; then
  period=+period_ns=$BENCH_PERIOD_NS
fi
logs=$build/logs
passed=0
failed=0

mkdir -p "$logs"

# The project simulator's command comes from tools/tools.mk through make.
if [ -z "${SIM:-}" ]; then
  echo "run_bench.sh: SIM is not set; run it through make bench"
  echo "0 passed, 1 failed"
  exit 1
fi

# A run passes when it exits 0 and its last line of its own is BENCH PASS.
# Verilator's closing lines start with "- " and are left out.
judge() {
  local simulator=$1 run=$2 status=$3 log=$4 seconds=$5 last verdict
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  fi
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-10s %-12s %-4s %6.2f s  %s\n' "$simulator" "$run" "$verdict" "$seconds" "$log"
}

elapsed() {
  echo "$1 $2" | awk '{ printf "%.2f", ($2 - $1) / 1e9 }'
}

# ----------------------------------------------------------------------------
# Verilator: one build, one process a run
# ----------------------------------------------------------------------------
if verilator --binary --timing -Wno-fatal -j 4 --top-module acq_tb \
     -Mdir "$build/verilator" -f tb/acq_tb.f -o acq_tb > "$logs/verilator_build.log" 2>&1; then
  total_start=$(date +%s%N)
  for run in $runs; do
    log=$logs/verilator_$run.log
    start=$(date +%s%N)
    "$build/verilator/acq_tb" +test=$run $period +verilator+error+limit+1000 +verilator+quiet > "$log" 2>&1
    status=$?
    judge verilator "$run" "$status" "$log" "$(elapsed "$start" "$(date +%s%N)")"
  done
  total=$(elapsed "$total_start" "$(date +%s%N)")
  echo "verilator  all runs     $total s"
  if awk -v t="$total" 'BEGIN { exit !(t > 40) }'; then
    echo "verilator  runs took $total s, more than the 40 s budget"
    failed=$((failed + 1))
  fi
else
  echo "verilator  build failed, see $logs/verilator_build.log"
  for run in $runs; do
    failed=$((failed + 1))
  done
fi

# ----------------------------------------------------------------------------
# Project simulator: four states
# ----------------------------------------------------------------------------
for run in $runs; do
  log=$logs/simulator_$run.log
  start=$(date +%s%N)
  $SIM -f tb/acq_tb.f --top acq_tb --seed 1 --threads 1 +test=$run $period > "$log" 2>&1
  status=$?
  judge simulator "$run" "$status" "$log" "$(elapsed "$start" "$(date +%s%N)")"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
