#!/usr/bin/env bash
# The hand-off views against each other and against the flat timing of the routed block
# Usage: scripts/view_check.sh   (reads build/views, writes build/view_check)
set -euo pipefail
cd "$(dirname "$0")/.."

views=build/views
out=build/view_check
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
trap 'echo "FAIL  view check: stopped at line $LINENO of scripts/view_check.sh; logs in $out" >&2' ERR

export VIEW_CHECK_VIEWS=$views
export VIEW_CHECK_OUT=$out
export VIEW_CHECK_KIT_LEFS="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef"
export VIEW_CHECK_KIT_LIB_SLOW=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export VIEW_CHECK_KIT_LIB_FAST=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
python=${PYTHON_EXE:-python3}

# inputs
inputs=($VIEW_CHECK_KIT_LEFS $VIEW_CHECK_KIT_LIB_SLOW $VIEW_CHECK_KIT_LIB_FAST
  ${sram}_slow_1p08V_125C.lib ${sram}_fast_1p32V_m55C.lib)
for file in pool_hmr.lef pool_hmr_slow.lib pool_hmr_fast.lib pool_hmr.v pool_hmr.gds \
    pool_hmr_func_slow.sdc pool_hmr_func_fast.sdc pool_hmr_slow.spef pool_hmr_fast.spef; do
  inputs+=($views/$file)
done
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  view check: missing $file" >&2
    exit 1
  fi
done
for tool in openroad sta "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  view check: no $tool" >&2
    exit 1
  fi
done
rm -rf $out
mkdir -p $out

# Every session must end cleanly and log no error.
run() {
  local log=$1
  shift
  if ! "$@" > "$log" 2>&1; then
    echo "FAIL  view check: $1 stopped, see $log" >&2
    return 1
  fi
  if grep -Eq '^\[ERROR|^Error' "$log"; then
    echo "FAIL  view check: $(grep -Em1 '^\[ERROR|^Error' "$log")" >&2
    return 1
  fi
}

# GDS labels and boundary, and the stand-in top from the netlist's ports
run $out/gds.log "$python" scripts/views/gds_pins.py $views/pool_hmr.gds $out/gds.txt
run $out/top.log python3 scripts/views/stand_in_top.py $views/pool_hmr.v $out/pool_hmr_top.v

# The layout session reads both models; each model's timing and the flat timing take one session a
# corner, so that no corner's values reach another's.
jobs=()
VIEW_CHECK_STEP=layout run $out/layout.log openroad -no_init -no_splash -exit -threads 1 scripts/views/check.tcl &
jobs+=($!)
for corner in slow fast; do
  VIEW_CHECK_STEP=model VIEW_CHECK_CORNER=$corner \
    run $out/model_$corner.log openroad -no_init -no_splash -exit -threads 1 scripts/views/check.tcl &
  jobs+=($!)
done
status=0
for job in "${jobs[@]}"; do
  wait $job || status=1
done
[ $status -eq 0 ]
for corner in slow fast; do
  libs=VIEW_CHECK_KIT_LIB_${corner^^}
  case $corner in
    slow) sram_lib=${sram}_slow_1p08V_125C.lib ;;
    fast) sram_lib=${sram}_fast_1p32V_m55C.lib ;;
  esac
  VIEWS_LIBS="${!libs} $sram_lib" VIEWS_NETLIST=$views/pool_hmr.v VIEWS_CONSTRAINTS=$views/pool_hmr_func_$corner.sdc \
    VIEWS_PARASITICS=$views/pool_hmr_$corner.spef VIEWS_SLACKS=$out/flat_$corner.slacks VIEWS_PORTS=$out/netlist_ports_$corner.txt \
    run $out/flat_$corner.log sta -no_init -no_splash -threads 1 -exit scripts/views/flat.tcl &
  jobs+=($!)
done
for job in "${jobs[@]:3}"; do
  wait $job || status=1
done
[ $status -eq 0 ]

if ! python3 scripts/views/check_views.py $out; then
  exit 1
fi
