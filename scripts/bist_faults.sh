#!/usr/bin/env bash
# Memory test against planted SRAM faults and without, in Icarus; --skew-address plants a wrong expectation
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BIST FAULTS FAIL: $*"
  exit 1
}

skew=""
case "${1:-}" in
  "") ;;
  --skew-address) skew=--skew-address ;;
  *) fail "unknown option $1" ;;
esac

for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

out=build/bist_faults
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"

# head 1 data bit 30 stuck at 0, head 3 unused bit 60 stuck at 1, line SRAM 1 address bit 4 stuck at 1,
# line SRAM 0 read bit 41 bridged to bit 40
planted="--fault data:1:30:0 --fault data:3:60:1 --fault address:5:4:1 --fault bridge:4:41:40"

for run in planted clean; do
  dir=$out/$run
  rm -rf "$dir"
  mkdir -p "$dir"
  faults=""
  options=""
  if [ "$run" = planted ]; then
    faults=$planted
    options=$skew
  fi

  # shellcheck disable=SC2086
  python3 tests/bist_faults/march_predict.py $faults $options --svh "$dir/bist_expect.svh" >"$dir/predict.log" 2>&1 ||
    fail "$run: prediction: $(tail -1 "$dir/predict.log")"

  # The bridge is the only fault that passes the solid background, so it alone checks the background field.
  if [ "$run" = planted ]; then
    grep -q '^SRAM 4: .* background 1 ' "$dir/predict.log" || fail "planted: line SRAM 0 not predicted to fail first on the checkerboard"
  fi

  # Icarus runs no concurrent assertion, so it is told to skip them.
  # shellcheck disable=SC2086
  iverilog -g2012 -gno-assertions -DFUNCTIONAL -I "$dir" -s bist_faults_tb -o "$dir/sim.vvp" \
    tests/bist_faults/bist_faults_tb.sv $rtl \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $cells \
    >"$dir/compile.log" 2>&1 || fail "$run: compile: $(grep -m1 -i error "$dir/compile.log")"

  timeout 600 vvp -n "$dir/sim.vvp" >"$dir/sim.log" 2>&1
  status=$?
  echo "$run: $(grep -c 'failing reads, first' "$dir/predict.log") SRAMs predicted to fail"
  grep -E '^(BIST_|BIST RUN)' "$dir/sim.log"
  [ $status -eq 124 ] && fail "$run: simulation timed out"
  grep -q '^BIST RUN PASS' "$dir/sim.log" && continue
  reason=$(grep -m1 '^BIST RUN FAIL' "$dir/sim.log")
  [ -n "$reason" ] || fail "$run: simulation did not finish (exit $status)"
  fail "$run: ${reason#BIST RUN FAIL: }"
done

echo "BIST FAULTS PASS"
