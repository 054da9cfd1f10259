# Pool-HMR sign-off configuration; the targets come from the locked limits
include = "signoff/pool_hmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/pool_hmr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pool_hmr.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

# own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/four_state_ready_unreset.patch"
command = "scripts/four_state.sh"
says = "FOUR-STATE FAIL"
