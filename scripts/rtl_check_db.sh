#!/bin/sh
# Sign-off's rtl check alone on any database of the design, for experiments (runs/rtl-final.rst).
#   scripts/rtl_check_db.sh DB OUT [mux|port|none]
# DB is an .odb (a flow stage, or one made by scripts/rtl_variants.tcl or scripts/rtl_damage.tcl);
# OUT is the run's own folder, which sign-off empties. The third argument picks what functional mode
# holds: mux (the project's setting: every scan flip-flop's SCE at 0), port (the scan_en port at 0,
# the setting of releases 1.0 to 1.3) or none (no [[inserted]] entry, as for the synthesized netlist).
set -e
db=$1
out=$2
hold=${3:-mux}
[ -f "$db" ] || { echo "rtl_check_db: no database $db" >&2; exit 2; }
[ -n "$out" ] || { echo "rtl_check_db: no output folder" >&2; exit 2; }
mkdir -p build/rtl_check
config=build/rtl_check/$(basename "$out")_$hold.toml
cat > "$config" <<END
# written by scripts/rtl_check_db.sh
include = "signoff/pool_hmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_2_yosys.v"
odb = "$db"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/pool_hmr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pool_hmr.sdc"]
END
case $hold in
  mux) entry='hold = { "sg13g2_sdf*/SCE" = 0 }' ;;
  port) entry='hold = { scan_en = 0 }' ;;
  none) entry= ;;
  *) echo "rtl_check_db: hold is mux, port or none, not $hold" >&2; exit 2 ;;
esac
if [ -n "$entry" ]; then
  cat >> "$config" <<END

[[inserted]]
$entry
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added by the flow"
END
fi
exec signoff run "$config" --only rtl --out "$out"
