#!/usr/bin/env bash
# Hand-off views of the block for chip integration, written to build/views
# Usage: scripts/views.sh [RESULTS]   (default: the flow's results)
# VIEWS_STAGE=4_cts or another earlier database gives a trial set: no GDS, and no SPEF before routing.
set -euo pipefail
cd "$(dirname "$0")/.."

results=${1:-build/orfs/results/ihp-sg13g2/pool_hmr/base}
stage=${VIEWS_STAGE:-6_final}
out=build/views
logs=$out/logs
trap 'echo "FAIL  views: stopped at line $LINENO of scripts/views.sh; logs in $logs" >&2' ERR

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
export VIEWS_ODB=$results/$stage.odb
export VIEWS_PLATFORM=$platform
case $stage in
  5_*|6_*) export VIEWS_PARASITICS=extract ;;
  *) export VIEWS_PARASITICS=estimate ;;
esac
export VIEWS_RCX=$platform/IHP_rcx_patterns.rules
export VIEWS_DIR=$out
export VIEWS_SDC=$logs/pool_hmr_views.sdc
slow_libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"
fast_libs="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib"

# inputs
inputs=("$VIEWS_ODB" "$VIEWS_RCX" flow/pool_hmr.sdc $slow_libs $fast_libs)
if [ "$stage" = 6_final ]; then
  inputs+=("$results/6_final.gds")
fi
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  views: missing $file" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$logs"

# Each openroad session must end cleanly and log no error.
run_openroad() {
  local log=$1
  shift
  if ! openroad -no_init -no_splash -exit "$@" > "$log" 2>&1; then
    echo "FAIL  views: openroad stopped, see $log" >&2
    return 1
  fi
  if grep -q '^\[ERROR' "$log"; then
    echo "FAIL  views: $(grep -m1 '^\[ERROR' "$log")" >&2
    return 1
  fi
}

# constraints
# The timing models are written from the SDC without its driving cells: write_timing_model would add the
# driver's delay to every arc, and the top gives its own drivers.
cp flow/pool_hmr.sdc $out/pool_hmr.sdc
grep -v '^\s*set_driving_cell' flow/pool_hmr.sdc > "$VIEWS_SDC"

# abstract and netlists
run_openroad $logs/layout.log -threads 2 scripts/views/layout.tcl

# corners, one session and one thread each
# With both corners loaded, the fast model would get the slow clock-to-output.
VIEWS_CORNER=slow VIEWS_LIBS=$slow_libs run_openroad $logs/slow.log -threads 1 scripts/views/corner.tcl &
slow=$!
VIEWS_CORNER=fast VIEWS_LIBS=$fast_libs run_openroad $logs/fast.log -threads 1 scripts/views/corner.tcl &
fast=$!
status=0
wait $slow || status=1
wait $fast || status=1
[ $status -eq 0 ]

# layout
if [ "$stage" = 6_final ]; then
  cp "$results/6_final.gds" $out/pool_hmr.gds
else
  echo "note  views: $stage has no GDS; pool_hmr.gds comes from 6_final only"
fi

views=(pool_hmr.lef pool_hmr_slow.lib pool_hmr_fast.lib pool_hmr.v pool_hmr_pg.v pool_hmr.sdc)
if [ "$stage" = 6_final ]; then
  views+=(pool_hmr.gds)
fi
if [ $VIEWS_PARASITICS = extract ]; then
  views+=(pool_hmr_slow.spef pool_hmr_fast.spef)
fi
for file in "${views[@]}"; do
  if [ ! -s $out/$file ]; then
    echo "FAIL  views: $file was not written" >&2
    exit 1
  fi
done
echo "pass  views: $(cd $out && ls -- *.* | tr '\n' ' ')"
