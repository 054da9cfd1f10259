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

# Budgets for the ports and modes that the locked limits leave open. Clock, reset and test pins
# are driven like every other input. In shift the functional ports keep their functional
# delays, and in func the scan ports keep 40% of their clock, as in shift.
[[timing.port]]
name = ["clk_core", "pclk", "rst_core_n", "presetn", "test_mode", "scan_en"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["head*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["line_*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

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
