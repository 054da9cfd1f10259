#!/usr/bin/env bash
# The project's own measurements on the final results, run after the signoff command: a line for each
# check, then a summary; exits 1 when any check fails or cannot run
# Usage: scripts/own_checks.sh [DATABASE [GDS]]   (default: the flow's 6_final.odb and 6_final.gds)
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/orfs/results/ihp-sg13g2/pool_hmr/base
odb=${1:-$results/6_final.odb}
gds=${2:-$results/6_final.gds}
logs=build/own_checks/logs
mkdir -p "$logs"
passed=0
failed=()

# Runs one check under a time limit and prints its result line; the log keeps the rest.
check() {
  local name=$1 minutes=$2 pattern=$3
  shift 3
  local log=$logs/${name// /_}.log
  timeout "${minutes}m" "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E "$pattern" "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $line =~ ^(pass|FOUR-STATE\ PASS) ]]; then
    echo "pass  $name: ${line#*: }"
    passed=$((passed + 1))
    return
  fi
  if [ $status -eq 124 ]; then
    echo "FAIL  $name: timed out after $minutes minutes; see $log"
  elif [ -n "$line" ] && [[ ! $line =~ ^pass ]]; then
    echo "FAIL  $name: ${line#*: }"
  else
    echo "FAIL  $name: exited with $status and no result; see $log"
  fi
  failed+=("$name")
}

check "scan shift" 60 '^(pass|FAIL)  scan ' scripts/scan_shift.sh "$odb"
check "latency" 20 '^(pass|FAIL)  latency' python3 scripts/latency.py "$odb"
check "stage balance" 60 '^(pass|FAIL)  stage balance' scripts/stage_balance.sh "$odb"
check "fanout" 20 '^(pass|FAIL)  fanout' python3 scripts/fanout_sinks.py "$odb"
check "layout" 60 '^(pass|FAIL)  layout' scripts/layout_check.sh "$odb" "$gds"
check "four state" 30 '^FOUR-STATE ' scripts/four_state.sh

# The ECO's last estimate against sign-off's timing of the same layout: setup at slow and hold at
# fast, each endpoint at its worst over the modes
timing=build/signoff/pool_hmr/timing
check "eco correlation" 5 '^(pass|FAIL)  eco correlation' python3 scripts/eco_correlation.py \
  build/orfs/reports/ihp-sg13g2/pool_hmr/base/5_6_eco_endpoints_end.rpt \
  $timing/func/slow_1p08V_125C/sta.tsv $timing/shift/slow_1p08V_125C/sta.tsv \
  $timing/func/fast_1p32V_m40C/sta.tsv $timing/shift/fast_1p32V_m40C/sta.tsv

# A clock-path slew limit in the constraints would need a check of its own here.
if grep -Eq '^[^#]*set_max_transition.*-clock_path' flow/pool_hmr.sdc; then
  echo "FAIL  clock slew: flow/pool_hmr.sdc sets a clock-path transition limit, and no own check measures it"
  failed+=("clock slew")
else
  echo "note  clock slew: flow/pool_hmr.sdc sets no clock-path transition limit, so none is measured here"
fi

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks: ${#failed[@]} failed ($(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')), $passed passed"
  exit 1
fi
echo "own checks: all $passed passed"
