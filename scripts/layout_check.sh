#!/usr/bin/env bash
# Outline, pins, macros and layers of the final layout: the placed-design checks on the final database,
# its routed layers, and the layers of the GDS
# Usage: scripts/layout_check.sh [DATABASE [GDS]]
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/orfs/results/ihp-sg13g2/pool_hmr/base
odb=${1:-$results/6_final.odb}
gds=${2:-$results/6_final.gds}
out=build/own_checks/layout
rm -rf "$out"
mkdir -p "$out"
failed=()

# check_placed.tcl reads 3_3_place_gp.odb, 2_floorplan.odb and 1_synth.odb from RESULTS_DIR: here the
# first is the final database, and the others stay the flow's own.
staged=$out/orfs/results/ihp-sg13g2/pool_hmr/base
mkdir -p "$staged"
for file in "$odb" "$results/2_floorplan.odb" "$results/1_synth.odb"; do
  if [ ! -f "$file" ]; then
    echo "FAIL  layout: no database $file"
    exit 1
  fi
done
ln -s "$(realpath "$odb")" "$staged/3_3_place_gp.odb"
ln -s "$(realpath "$results/2_floorplan.odb")" "$staged/2_floorplan.odb"
ln -s "$(realpath "$results/1_synth.odb")" "$staged/1_synth.odb"
make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$out/orfs" \
  NUM_CORES=4 run RUN_SCRIPT="$PWD/scripts/check_placed.tcl" RUN_LOG_NAME_STEM=check_final > "$out/check_placed.log" 2>&1
status=$?
grep -E '^(ok|FAIL)  ' "$out/check_placed.log" | sed 's/^ok  /pass/'
if [ $status -ne 0 ] || ! grep -q '^check_placed: all passed' "$out/check_placed.log"; then
  grep -q '^FAIL  ' "$out/check_placed.log" || echo "FAIL  placed-design checks: stopped (exit $status); see $out/check_placed.log"
  failed+=("placed-design checks")
fi

# signal and supply layers in the database
OWN_ODB=$odb openroad -exit -no_init -no_splash -threads 4 scripts/routed_layers.tcl > "$out/routed_layers.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^pass  routed layers' "$out/routed_layers.log"; then
  grep '^FAIL  ' "$out/routed_layers.log" || echo "FAIL  routed layers: openroad stopped (exit $status); see $out/routed_layers.log"
  failed+=("routed layers")
else
  grep '^pass  ' "$out/routed_layers.log"
fi

# GDS layers
if [ ! -f "$gds" ]; then
  echo "FAIL  gds layers: no GDS $gds"
  failed+=("gds layers")
elif ! "${PYTHON_EXE:-python3}" scripts/gds_layers.py "$gds" pool_hmr "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" \
  > "$out/gds_layers.log" 2>&1; then
  grep '^FAIL  ' "$out/gds_layers.log" || echo "FAIL  gds layers: klayout stopped; see $out/gds_layers.log"
  failed+=("gds layers")
else
  cat "$out/gds_layers.log"
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "FAIL  layout: $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g') failed"
  exit 1
fi
echo "pass  layout: utilization, aspect, macros, halos, pins, supply grid, scan chains, clock gates and constraints on the final database; signals up to Metal5, supply on TopMetal1, no TopMetal2 in the GDS"
