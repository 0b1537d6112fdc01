#!/usr/bin/env bash
# ============================================================================
# xcheck_power.sh : four-state run of the grade's RTL
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

design=design_fast.json
out=build/fast/xcheck_power/run
plusargs=""
timeout_s=${CHECKS_TIMEOUT_S:-180}

while [ $# -gt 0 ]; do
  case "$1" in
    --design)  design=$2; shift 2 ;;
    --out)     out=$2;    shift 2 ;;
    --force-x) plusargs="+force_x"; shift ;;
    *) echo "usage: $0 [--design FILE] [--out DIR] [--force-x]"; exit 2 ;;
  esac
done

# A check that cannot run is a failed check.
stop() {
  echo "xcheck_power: $*"
  echo "0 passed, 1 failed"
  exit 1
}

outputs="s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
         s_axi_rresp sym_valid sym_carrier_lock sym_timing_lock scan_out
         s_axi_rdata sym_i sym_q sequence"
bench=tests/power/xcheck_power_tb.sv
checks=tests/power/power_checks.sv
models="tb/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
        tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# ============================================================================
# Inputs
# ============================================================================
for name in CHECKS_SIM CHECKS_SIM_TOP CHECKS_SIM_LIST CHECKS_SIM_DEFINE; do
  [ -n "${!name:-}" ] || stop "$name is not set (tools/checks_tools.mk gives it through make)"
done
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || stop "cannot read the RTL file list from $design"
defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design") \
  || stop "cannot read the defines from $design"
for file in $rtl $bench $checks $models; do
  [ -s "$file" ] || stop "missing input $file"
done

rm -rf "$out"
mkdir -p "$out"
printf '%s\n' $bench $rtl $models $checks > "$out/rtl.f"
define_options=""
for name in $defines; do
  define_options="$define_options ${CHECKS_SIM_DEFINE}$name"
done

# ============================================================================
# Run
# ============================================================================
echo "xcheck_power: $design, defines '$defines' $plusargs"
start_s=$(date +%s.%N)
# shellcheck disable=SC2086
timeout "$timeout_s" $CHECKS_SIM $CHECKS_SIM_TOP xcheck_power_tb $CHECKS_SIM_LIST "$out/rtl.f" \
  $define_options $plusargs > "$out/rtl.log" 2>&1
status=$?
seconds=$(awk -v start="$start_s" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

passed=0
failed=0
for output in $outputs; do
  line=$(grep -m1 "^XCHECK $output " "$out/rtl.log")
  if [[ "$line" =~ ^XCHECK\ $output\ (.*)\ (pass|fail)$ ]]; then
    detail=${BASH_REMATCH[1]}
    verdict=${BASH_REMATCH[2]}
  else
    detail="no result"
    verdict=fail
  fi
  printf 'xcheck_power: %-17s %s  %s\n' "$output" "$verdict" "$detail"
  if [ "$verdict" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done

# The gate assertions bound into the design, and every gate's count
gate_errors=$(grep -c "power check " "$out/rtl.log")
if [ "$gate_errors" -eq 0 ] && python3 tests/power/gate_activity.py "$out/rtl.log" > "$out/gate_activity.log" 2>&1; then
  printf 'xcheck_power: %-17s %s  %s\n' "gate checks" pass "$(grep -c '^GATE_COUNT ' "$out/rtl.log") gates within their rules"
  passed=$((passed + 1))
else
  printf 'xcheck_power: %-17s %s  %s\n' "gate checks" fail "$gate_errors error lines, see $out/gate_activity.log"
  grep -m5 "power check " "$out/rtl.log" | sed 's/^/xcheck_power: /'
  failed=$((failed + 1))
fi

if [ "$status" -eq 124 ]; then
  echo "xcheck_power: simulation timed out after $timeout_s s, see $out/rtl.log"
  failed=$((failed + 1))
elif ! grep -q "^XCHECK done" "$out/rtl.log"; then
  echo "xcheck_power: bench did not finish (exit $status), see $out/rtl.log"
  failed=$((failed + 1))
fi
grep "^xcheck_power_tb: " "$out/rtl.log" | sed "s/^xcheck_power_tb: /xcheck_power: note: /"
echo "xcheck_power: simulated in $seconds s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
