#!/usr/bin/env bash
# Scan shift through the eight chains of a database's netlist, in Icarus with the kit's cell models
# Usage: scripts/scan_shift.sh [DATABASE]   (default: the final database)
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb}
out=build/own_checks/scan_shift
trap 'echo "FAIL  scan shift: stopped at line $LINENO of scripts/scan_shift.sh; see $out"' ERR
rm -rf "$out"
mkdir -p "$out"

# netlist and chains, traced from scan_in to scan_out
if ! python3 scripts/gate_netlist.py "$odb" > "$out/netlist.txt"; then
  sed 's/^FAIL  netlist/FAIL  scan shift/' "$out/netlist.txt"
  exit 1
fi
netlist=$(cat "$out/netlist.txt")
if ! python3 scripts/scan_shift.py trace "$netlist" "$out" > "$out/trace.log"; then
  cat "$out/trace.log"
  exit 1
fi
cat "$out/trace.log"
cycles=$(python3 -c "import json; print(json.load(open('$out/chains.json'))['cycles'])")

# In zero-delay simulation a flop behind a clock buffer would see its neighbour's new Q in the same step,
# so the kit's flop models get 0.1 ns on Q in a scratch copy.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire_IQ/\1buf #0.1 (\2, int_fwire_IQ/' "$cells/sg13g2_stdcell.v" > "$out/cells.v"
grep -q 'buf #0.1 (Q, int_fwire_IQ)' "$out/cells.v"

iverilog -g2012 -s scan_shift_tb -o "$out/shift.vvp" tests/scan_shift/scan_shift_tb.sv "$netlist" \
  "$out/cells.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" 2>"$out/compile.log"
vvp -n "$out/shift.vvp" +pattern="$out/pattern.mem" +log="$out/shift.log" +cycles="$cycles" > "$out/sim.log"
grep -q '^SCAN-SHIFT DONE' "$out/sim.log"

exec python3 scripts/scan_shift.py judge "$out"
