#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : unknown control outputs of the RTL and the netlist
# ============================================================================
set -uo pipefail

netlist=build/synth/acq.v
design=design.json
out=build/checks/xcheck
plusargs=""
timeout_s=${CHECKS_TIMEOUT_S:-180}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --design)  design=$2;  shift 2 ;;
    --out)     out=$2;     shift 2 ;;
    --force-x) plusargs="+force_x"; shift ;;
    *) echo "usage: $0 [--netlist FILE] [--design FILE] [--out DIR] [--force-x]"; exit 2 ;;
  esac
done

# A check that cannot run is a failed check.
stop() {
  echo "xcheck: $*"
  echo "0 passed, 1 failed"
  exit 1
}

outputs="s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
         s_axi_rresp sym_valid sym_carrier_lock sym_timing_lock scan_out"
models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# ============================================================================
# Inputs
# ============================================================================
for name in CHECKS_SIM CHECKS_SIM_TOP CHECKS_SIM_LIST CHECKS_SIM_DEFINE CHECKS_CELL_MODELS; do
  [ -n "${!name:-}" ] || stop "$name is not set (tools/checks_tools.mk and scripts/checks.mk give it)"
done
rtl=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || stop "cannot read the RTL file list from $design"
for file in $rtl "$netlist" tb/xcheck_tb.sv tb/models/sky130_fd_sc_hd__sdlclkp_2.v $models $CHECKS_CELL_MODELS; do
  [ -s "$file" ] || stop "missing input $file"
done

rm -rf "$out"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"

# The RTL takes the behavioural clock gate, the netlist the kit's cells.
printf '%s\n' tb/xcheck_tb.sv $rtl tb/models/sky130_fd_sc_hd__sdlclkp_2.v $models > "$out/rtl.f"
printf '%s\n' tb/xcheck_tb.sv "$out/netlist.v" $models $CHECKS_CELL_MODELS > "$out/netlist.f"

# ============================================================================
# Runs
# ============================================================================
passed=0
failed=0
echo "xcheck: netlist $netlist"
for design in rtl netlist; do
  # Flops and latches get a unit of delay and every other cell none, so
  # that a gated clock, which trails its root, never races the data.
  start_s=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$timeout_s" $CHECKS_SIM $CHECKS_SIM_TOP xcheck_tb $CHECKS_SIM_LIST "$out/$design.f" \
    ${CHECKS_SIM_DEFINE}FUNCTIONAL "${CHECKS_SIM_DEFINE}UNIT_DELAY=#1" $plusargs > "$out/$design.log" 2>&1
  status=$?
  seconds=$(awk -v start="$start_s" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

  run_failed=0
  for output in $outputs; do
    line=$(grep -m1 "^XCHECK $output " "$out/$design.log")
    if [[ "$line" =~ ^XCHECK\ $output\ (.*)\ (pass|fail)$ ]]; then
      detail=${BASH_REMATCH[1]}
      verdict=${BASH_REMATCH[2]}
    else
      detail="no result"
      verdict=fail
    fi
    printf 'xcheck: %-8s %-17s %s  %s\n' "$design" "$output" "$verdict" "$detail"
    if [ "$verdict" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); run_failed=1; fi
  done

  if [ "$status" -eq 124 ]; then
    echo "xcheck: $design simulation timed out after $timeout_s s, see $out/$design.log"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    echo "xcheck: $design simulation exited with $status, see $out/$design.log"
    failed=$((failed + 1))
  elif ! grep -q "^XCHECK done" "$out/$design.log"; then
    echo "xcheck: $design bench did not finish, see $out/$design.log"
    failed=$((failed + 1))
  fi
  grep "^xcheck_tb: .*unanswered" "$out/$design.log" | sed "s/^xcheck_tb: /xcheck: $design note: /"
  echo "xcheck: $design simulated in $seconds s"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
