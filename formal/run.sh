#!/bin/bash
# Equivalence proofs of the mutant-check survivors that no test can catch
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"

# mutated copies
python3 "$root/formal/mutate.py" "$root/rtl/sort_window.sv" "$out/sort_window_mutant.sv" \
  --module sort_window --rename sort_window_mutant \
  --find "assign mode_evict = !closing && write_needed && not_above[0];" \
  --replace "assign mode_evict = !closing && write_needed && 1'b1;"

# The IDLE branch is split so that only the index reset takes the inverted condition.
python3 "$root/formal/mutate.py" "$root/rtl/column_walker.sv" "$out/column_walker_mutant.sv" \
  --module column_walker --rename column_walker_mutant \
  --find $'if (start) begin\n            state <= RUN;\n            column_index <= \'0;\n          end' \
  --replace $'if (start) begin\n            state <= RUN;\n          end\n          if (!start) begin\n            column_index <= \'0;\n          end'

python3 "$root/formal/mutate.py" "$root/rtl/mem_bist.sv" "$out/mem_bist_mutant.sv" \
  --module mem_bist --rename mem_bist_mutant \
  --find "(aborting && drain_count >= 3'd4)" \
  --replace "(aborting && 1'b0)"

# proofs
# Only PASS counts: FAIL, UNKNOWN, TIMEOUT or a missing status file all fail here.
cd "$root/formal"
failed=0

prove() {
  local name=$1
  local label=$2
  local status=0
  sby -f -d "$out/$name" "$name.sby" || status=$?
  local result
  result=$(cat "$out/$name/status" 2>/dev/null || echo "no status")
  echo "$label mutant proof: $result (sby exit $status)"
  if [ "$status" -ne 0 ] || [ "${result%% *}" != "PASS" ]; then
    failed=1
  fi
}

prove sort_window "sort window"
prove column_walker "column walker"
prove mem_bist "memory BIST"

exit $failed
