#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : every testbench run in both simulators
# ============================================================================
set -u

cd "$(dirname "$0")/.."

runs=${BENCH_RUNS:-workload track_exact span sum core_reset axi_reset ddc_reset overrun holdoff regs}
build=${BENCH_BUILD:-build/bench/run}
sources=${BENCH_FILE_LIST:-tb/acq_tb.f}

# Another grade's core period, as sign-off adds it (default: the bench's own)
period=""
if [ -n "${BENCH_PERIOD_NS:-}" ]; then
  period=+period_ns=$BENCH_PERIOD_NS
fi
logs=$build/logs

# Defines of the grade's design file, and files bound into the design.
# BENCH_RUNS and BENCH_FILE_LIST narrow a run to a few runs or a patched
# copy of the sources.
defines=""
for name in ${RTL_DEFINES:-}; do
  defines="$defines +define+$name"
done
extra=${BENCH_EXTRA_FILES:-}
for file in $extra; do
  if [ ! -s "$file" ]; then
    echo "run_bench.sh: missing bench file $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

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
# Verilator's closing lines start with "- " and are left out, and so are
# the gate counts that a bound check prints after the verdict. A bound
# check's error does not reach the bench's own count, so any error line of
# either simulator fails the run as well.
judge() {
  local simulator=$1 run=$2 status=$3 log=$4 seconds=$5 last verdict
  last=$(grep -v '^- ' "$log" | grep -v '^GATE_COUNT ' | grep -v '^\s*$' | tail -n 1)
  verdict=FAIL
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" \
     && ! grep -qE '^(\[[0-9]+\] )?%Error|^ERROR: ' "$log"; then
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
     -Mdir "$build/verilator" -f "$sources" $extra $defines -o acq_tb > "$logs/verilator_build.log" 2>&1; then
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
  # shellcheck disable=SC2086
  $SIM -f "$sources" $extra $defines --top acq_tb --seed 1 --threads 1 +test=$run $period > "$log" 2>&1
  status=$?
  judge simulator "$run" "$status" "$log" "$(elapsed "$start" "$(date +%s%N)")"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
