#!/usr/bin/env bash
# Interpolation stage balance on a routed database, with signoff's slow-corner SPEF of it or our own extraction
# Usage: scripts/stage_balance.sh [DATABASE [placement]]   ("placement" estimates wires, for a placed database)
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb}
out=build/own_checks/stage_balance
rm -rf "$out"
mkdir -p "$out"
if [ ! -f "$odb" ]; then
  echo "FAIL  stage balance: no database $odb"
  exit 1
fi

# signoff's SPEF counts only if signoff exported this very database and extracted it afterwards
parasitics=extract
spef=$(ls build/signoff/pool_hmr/parasitics/slow*.spef 2>/dev/null | head -1 || true)
exported=$(sed -n 's/^set ::so::odb "\(.*\)"$/\1/p' build/signoff/pool_hmr/layout/export.tcl 2>/dev/null || true)
if [ -n "$spef" ] && [ -n "$exported" ] && [ "$(realpath -m "$exported")" = "$(realpath -m "$odb")" ] \
  && [ "$spef" -nt "$odb" ]; then
  parasitics=$PWD/$spef
fi
if [ "${2:-}" = placement ]; then
  parasitics=placement
fi

SIGNOFF_MODE=func OWN_ODB=$(realpath "$odb") OWN_PARASITICS=$parasitics OWN_OUT=$PWD/$out \
  make --no-print-directory -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/own_checks/orfs" \
  NUM_CORES=4 run RUN_SCRIPT="$PWD/scripts/stage_balance.tcl" RUN_LOG_NAME_STEM=stage_balance > "$out/run.log" 2>&1 \
  || status=$?
grep -E '^(      stage|pass|FAIL)' "$out/run.log" || true
if [ "${status:-0}" -ne 0 ]; then
  grep -q '^FAIL' "$out/run.log" || echo "FAIL  stage balance: openroad stopped (exit ${status}); see $out/run.log"
  exit 1
fi
grep -q '^pass' "$out/run.log" || { echo "FAIL  stage balance: no result in $out/run.log"; exit 1; }
