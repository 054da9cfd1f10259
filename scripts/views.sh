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
export VIEWS_TECH_LEF=$platform/lef/sg13g2_tech.lef
export VIEWS_DIR=$out
slow_libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib"
fast_libs="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib"
modes="func shift"

# inputs
inputs=("$VIEWS_ODB" "$VIEWS_RCX" "$VIEWS_TECH_LEF" flow/pool_hmr.sdc $slow_libs $fast_libs)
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

# Sessions run side by side and must all succeed.
wait_all() {
  local status=0 job
  for job in "$@"; do
    wait "$job" || status=1
  done
  return $status
}

constraints() {
  local mode=$1 corner=$2 file=$3 libs=${2}_libs
  VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_LIBS="${!libs}" VIEWS_CONSTRAINTS_OUT=$file \
    VIEWS_INSERTION=$logs/insertion_${mode}_$corner.tsv \
    run_openroad $logs/constraints_${mode}_$corner.log -threads 1 scripts/views/constraints.tcl
}

# abstract, netlists and parasitics
run_openroad $logs/layout.log -threads 2 scripts/views/layout.tcl &
jobs=($!)
if [ $VIEWS_PARASITICS = extract ]; then
  VIEWS_CORNER=slow VIEWS_CAP_SCALE=1.12 run_openroad $logs/parasitics_slow.log -threads 1 scripts/views/corner.tcl &
  jobs+=($!)
  VIEWS_CORNER=fast VIEWS_CAP_SCALE=0.88 run_openroad $logs/parasitics_fast.log -threads 1 scripts/views/corner.tcl &
  jobs+=($!)
fi
wait_all "${jobs[@]}"

# Constraints with the budgets resolved, from one session a mode and corner: the hand-off SDC of
# func and shift, and the flow's own for the models.
jobs=()
for corner in slow fast; do
  constraints flow $corner $logs/pool_hmr_flow_$corner.sdc &
  jobs+=($!)
  constraints func $corner $out/pool_hmr_func_$corner.sdc &
  jobs+=($!)
done
wait_all "${jobs[@]}"

# timing models, one session and one thread a corner, beside the shift constraints
# With both corners loaded, the fast model would get the slow clock-to-output. The models are
# written without driving cells, whose delay write_timing_model would add to every arc, and with
# every input starting at its clock's edge.
jobs=()
for corner in slow fast; do
  constraints shift $corner $out/pool_hmr_shift_$corner.sdc &
  jobs+=($!)
  sed -e '/^set_driving_cell /d' -e 's/^set_input_delay [-0-9.]* /set_input_delay 0 /' \
    $logs/pool_hmr_flow_$corner.sdc > $logs/pool_hmr_model_$corner.sdc
  libs=${corner}_libs
  VIEWS_CORNER=$corner VIEWS_LIBS="${!libs}" VIEWS_MODEL_SDC=$logs/pool_hmr_model_$corner.sdc \
    VIEWS_SLEWS=$logs/slews_flow_$corner.tsv \
    run_openroad $logs/model_$corner.log -threads 1 scripts/views/model.tcl &
  jobs+=($!)
done
wait_all "${jobs[@]}"

# insertion delay report
{
  echo "# Register clock insertion delay of the routed block in function mode, ns, from the clock port's edge"
  echo "# with the specification's driver on the port, parasitics extracted as sign-off extracts them. A"
  echo "# register's figure is midway between its early and late arrival (5% derates); SRAM clock pins are left"
  echo "# out. The reference register is the one nearest the mean, from which the port budgets count."
  printf '%-9s %-7s %9s %7s %7s %7s  %s\n' clock corner registers min mean max "reference register (early, late)"
  for corner in slow fast; do
    while IFS=$'\t' read -r clock at count low mean high label early late; do
      printf '%-9s %-7s %9s %7s %7s %7s  %s (%s, %s)\n' $clock $at $count $low $mean $high "$label" $early $late
    done < $logs/insertion_func_$corner.tsv
  done
} > $out/pool_hmr_clock_insertion.txt

# The hand-off SDC must stand alone: OpenSTA reads it with the kit's and the SRAM's Liberty, the netlist
# and the parasitics, warns of nothing, and finds the port groups' worst slacks of the original SDC.
if [ $VIEWS_PARASITICS = extract ]; then
  jobs=()
  for corner in slow fast; do
    libs=${corner}_libs
    for mode in $modes; do
      VIEWS_LIBS="${!libs}" VIEWS_NETLIST=$out/pool_hmr.v VIEWS_CONSTRAINTS=$out/pool_hmr_${mode}_$corner.sdc \
        VIEWS_PARASITICS=$out/pool_hmr_$corner.spef VIEWS_SLACKS=$logs/slacks_${mode}_$corner.resolved \
        sta -no_init -no_splash -threads 1 -exit scripts/views/flat.tcl > $logs/standalone_${mode}_$corner.log 2>&1 &
      jobs+=($!)
    done
  done
  wait_all "${jobs[@]}"
  for corner in slow fast; do
    for mode in $modes; do
      log=$logs/standalone_${mode}_$corner.log
      if grep -Eiq '^(warning|error)|\[(warning|error)' $log; then
        echo "FAIL  views: pool_hmr_${mode}_$corner.sdc: $(grep -Eim1 '^(warning|error)|\[(warning|error)' $log)" >&2
        exit 1
      fi
      if ! python3 scripts/views/compare_slacks.py $logs/slacks_${mode}_$corner.original \
          $logs/slacks_${mode}_$corner.resolved "pool_hmr_${mode}_$corner.sdc"; then
        exit 1
      fi
    done
  done
fi

# layout
if [ "$stage" = 6_final ]; then
  cp "$results/6_final.gds" $out/pool_hmr.gds
else
  echo "note  views: $stage has no GDS; pool_hmr.gds comes from 6_final only"
fi

views=(pool_hmr.lef pool_hmr_slow.lib pool_hmr_fast.lib pool_hmr.v pool_hmr_pg.v pool_hmr_clock_insertion.txt)
for mode in $modes; do
  views+=(pool_hmr_${mode}_slow.sdc pool_hmr_${mode}_fast.sdc)
done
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
