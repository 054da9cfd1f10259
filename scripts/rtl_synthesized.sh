#!/bin/sh
# Sign-off's rtl check on the synthesized netlist, from an unplaced database of it
set -e
mkdir -p build/rtl_synthesized
openroad -exit -no_splash -no_init scripts/synthesized_odb.tcl > build/rtl_synthesized/odb.log
signoff run signoff/pool_hmr_synthesized.toml --only rtl --out build/rtl_synthesized/signoff
