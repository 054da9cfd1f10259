# Power and static IR drop of the final layout while the memory test runs: the six SRAMs take an access
# every cycle, the block's highest-current state. Run with --only power,ir; the full sign-off is
# signoff/pool_hmr.toml.
include = "signoff/pool_hmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_2_yosys.v"
odb = "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.odb"
gds = "build/orfs/results/ihp-sg13g2/pool_hmr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/pool_hmr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pool_hmr.sdc"]

[[timing.port]]
name = ["clk_core", "pclk", "rst_core_n", "presetn", "test_mode", "scan_en"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 10

# scan chains are stitched after placement. The hold names the scan multiplexers that the flow put
# into every flip-flop (scan_replace turns each into an sg13g2_sdfrbpq, whose SCE selects SCD), not the
# scan_en port: the RTL itself routes scan_en to the test enable of each of its clock gates, and the
# rtl and equiv checks keep that input free in both designs. Holding the port instead also shut those
# gates' test path, and the rtl check then left the memory test's merged registers and the flow's
# register clones without partners (runs/rtl-final.rst).
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow makes every flip-flop a scan flip-flop before floorplanning and stitches the chains after global placement; functional mode holds each scan multiplexer's select SCE at 0, and the RTL ties scan_out low"

# the normal test of the bench's memory-test run, from its first operation to its last
[power]
workload = "test=bist,seed=12"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
