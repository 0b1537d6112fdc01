#!/bin/sh
# ============================================================================
# mutate.sh : mutated copy of search_ctrl for the proofs
# ============================================================================
# Usage: mutate.sh CONDITION SOURCE OUTPUT
#
# The copy is renamed search_ctrl_mutant and inverts previous_scored at the
# end of every chain phase for which CONDITION holds. The phase 3 write
# still wins, as it comes later in the same block.
set -eu

condition=$1
source=$2
output=$3

sed -e 's/^module search_ctrl #(/module search_ctrl_mutant #(/' \
    -e "/^ *burst_phase *<= *burst_phase + 2'd1;\$/a\\
        if ($condition) previous_scored <= !previous_scored;" \
    "$source" > "$output"

# A source that no longer matches must not give an unmutated copy
changed=$(diff "$source" "$output" | grep -c '^[<>]' || true)
if [ "$changed" -ne 3 ]; then
  echo "mutate: expected 3 changed lines in $output, found $changed" >&2
  rm -f "$output"
  exit 1
fi
