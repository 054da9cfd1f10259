#!/bin/bash
# Equivalence proof of the sort window against its mode_evict mutant (not_above[0] stuck at 1)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/formal
mkdir -p "$out"

# mutated copy
python3 "$root/formal/mutate.py" "$root/rtl/sort_window.sv" "$out/sort_window_mutant.sv" \
  --module sort_window --rename sort_window_mutant \
  --find "assign mode_evict = !closing && write_needed && not_above[0];" \
  --replace "assign mode_evict = !closing && write_needed && 1'b1;"

# proof
cd "$root/formal"
status=0
sby -f -d "$out/sort_window" sort_window.sby || status=$?

# Only PASS counts: FAIL, UNKNOWN, TIMEOUT or a missing status file all fail here.
result=$(cat "$out/sort_window/status" 2>/dev/null || echo "no status")
echo "sort window mutant proof: $result (sby exit $status)"
if [ "$status" -ne 0 ] || [ "${result%% *}" != "PASS" ]; then
  exit 1
fi
