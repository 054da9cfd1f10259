#!/usr/bin/env bash
# Four-state reset check in Icarus: fails unless the bench prints its pass line
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus runs no concurrent assertion, so it is told to skip them; the bench's simulator runs them.
iverilog -g2012 -gno-assertions 2>"$out/compile.log" -DFUNCTIONAL -s four_state_tb -o "$out/sim.vvp" \
  tests/four_state/four_state_tb.sv $rtl \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $cells

vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
