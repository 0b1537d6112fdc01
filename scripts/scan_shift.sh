#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : flush every scan chain of a stitched netlist
# ============================================================================
set -uo pipefail

netlist=build/flow/4_scan.v
chains=build/flow/reports/scan_chains.rpt
out=build/checks/scan
break_at=""
timeout_s=${CHECKS_TIMEOUT_S:-180}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --chains)  chains=$2;  shift 2 ;;
    --out)     out=$2;     shift 2 ;;
    --break)   break_at=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE] [--chains REPORT] [--out DIR] [--break CHAIN:POSITION]"; exit 2 ;;
  esac
done

# A check that cannot run is a failed check.
stop() {
  echo "scan_shift: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
for name in CHECKS_SIM CHECKS_SIM_TOP CHECKS_SIM_LIST CHECKS_SIM_DEFINE CHECKS_CELL_MODELS; do
  [ -n "${!name:-}" ] || stop "$name is not set (tools/checks_tools.mk and scripts/checks.mk give it)"
done
for file in "$netlist" "$chains" tb/scan_shift_tb.sv tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
            tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $CHECKS_CELL_MODELS; do
  [ -s "$file" ] || stop "missing input $file"
done

# The layout flow may rewrite both files at any time, so the run takes copies.
rm -rf "$out"
mkdir -p "$out"
cp "$netlist" "$out/netlist.v"
cp "$chains" "$out/scan_chains.rpt"

# Chain summary: "chain K CLOCK FLOPS HEAD -> TAIL", up to the first blank line
awk '
  /^#/ { next }
  /^[[:space:]]*$/ { if (seen) exit; next }
  /^chain / && NF == 7 && $2 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ && $6 == "->" {
    print $2, $3, $4
    seen = 1
    next
  }
  { print "unparsed line: " $0 > "/dev/stderr"; bad = 1; exit }
  END { exit bad }
' "$out/scan_chains.rpt" > "$out/chains.txt" 2> "$out/chains.err" \
  || stop "$chains: $(cat "$out/chains.err")"

expected=8
[ "$(wc -l < "$out/chains.txt")" -eq "$expected" ] \
  || stop "$chains lists $(wc -l < "$out/chains.txt") chains, the design has $expected"
for index in $(seq 0 $((expected - 1))); do
  [ "$(awk -v k="$index" '$1 == k' "$out/chains.txt" | wc -l)" -eq 1 ] \
    || stop "$chains does not list chain $index exactly once"
done

# ============================================================================
# Broken copy
# ============================================================================
# --break CHAIN:POSITION skips one flop of a copy of the netlist, to show that
# the check fails on it. The next flop takes the skipped one's scan input, so
# the chain is one flop short.
if [ -n "$break_at" ]; then
  python3 - "$out/netlist.v" "$out/scan_chains.rpt" "$break_at" <<'EOF' || stop "could not break chain $break_at"
import re
import sys

netlist, report, where = sys.argv[1:]
chain, position = (int(part) for part in where.split(":"))

order = {}
section = None
for line in open(report):
    header = re.match(r"# chain (\d+) order", line)
    if header:
        section = int(header.group(1))
        continue
    fields = line.split()
    if section == chain and len(fields) == 5 and fields[0] == str(chain):
        order[int(fields[1])] = fields[2].replace("\\", "")
if position not in order or position + 1 not in order:
    sys.exit(f"chain {chain} has no flops at {position} and {position + 1}")

text = open(netlist).read()

def instance(name):
    pattern = re.compile(r"^\s*\S+\s+(?:\\" + re.escape(name) + r" |" + re.escape(name) + r"\s)\s*\(", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"no instance {name} in the netlist")
    return found.start(), text.index(");", found.end())

start, end = instance(order[position])
scan_input = re.search(r"\.SCD\(([^()]*)\)", text[start:end])
if not scan_input:
    sys.exit(f"{order[position]} has no SCD pin")
start, end = instance(order[position + 1])
body, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({scan_input.group(1)})", text[start:end])
if count != 1:
    sys.exit(f"{order[position + 1]} has no SCD pin")
open(netlist, "w").write(text[:start] + body + text[end:])
print(f"scan_shift: chain {chain} skips {order[position]} at position {position}")
EOF
fi

# ============================================================================
# Simulation
# ============================================================================
{
  echo tb/scan_shift_tb.sv
  echo "$out/netlist.v"
  echo tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
  echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
  for model in $CHECKS_CELL_MODELS; do
    echo "$model"
  done
} > "$out/files.f"

plusargs=$(awk '{ printf "+chain%d=%d ", $1, $3 }' "$out/chains.txt")

# Flops and latches get a unit of delay and every other cell none, so that
# a gated clock, which trails its root, never races the data.
start_s=$(date +%s.%N)
# shellcheck disable=SC2086
timeout "$timeout_s" $CHECKS_SIM $CHECKS_SIM_TOP scan_shift_tb $CHECKS_SIM_LIST "$out/files.f" \
  ${CHECKS_SIM_DEFINE}FUNCTIONAL "${CHECKS_SIM_DEFINE}UNIT_DELAY=#1" $plusargs > "$out/sim.log" 2>&1
status=$?
seconds=$(awk -v start="$start_s" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')

# ============================================================================
# Results
# ============================================================================
passed=0
failed=0
result() {
  printf 'scan_shift: %-50s %s\n' "$1" "$2"
  if [ "$2" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

while read -r index clock flops; do
  line=$(grep -m1 "^SCAN chain $index " "$out/sim.log")
  if [[ "$line" =~ ^SCAN\ chain\ $index\ length\ $flops\ measured\ ([0-9]+|none)\ (pass|fail) ]]; then
    result "$(printf 'chain %d %-8s %5d flops, measured %s' "$index" "$clock" "$flops" "${BASH_REMATCH[1]}")" \
      "${BASH_REMATCH[2]}"
  else
    result "$(printf 'chain %d %-8s %5d flops, no result' "$index" "$clock" "$flops")" fail
  fi
done < "$out/chains.txt"

line=$(grep -m1 "^SCAN functional " "$out/sim.log")
if [[ "$line" == *" pass" ]]; then
  result "scan_out low in functional mode" pass
else
  result "scan_out low in functional mode" fail
fi

# Every flop of the netlist must sit in a chain.
in_chains=$(awk '{ s += $3 } END { print s }' "$out/chains.txt")
in_netlist=$(grep -cE '^\s*sky130_fd_sc_hd__[a-z]*df[a-z]*_[0-9]+ ' "$out/netlist.v")
if [ "$in_netlist" -eq "$in_chains" ]; then
  result "$in_netlist flops in the netlist, $in_chains in chains" pass
else
  result "$in_netlist flops in the netlist, $in_chains in chains" fail
fi

if [ "$status" -eq 124 ]; then
  echo "scan_shift: simulation timed out after $timeout_s s, see $out/sim.log"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "scan_shift: simulation exited with $status, see $out/sim.log"
  failed=$((failed + 1))
fi
grep -q "^SCAN done" "$out/sim.log" || { echo "scan_shift: the bench did not finish, see $out/sim.log"; failed=$((failed + 1)); }

echo "scan_shift: $netlist simulated in $seconds s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
