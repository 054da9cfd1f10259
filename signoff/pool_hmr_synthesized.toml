# The synthesized netlist against the RTL (make rtl-synthesized), a second run beside sign-off's rtl
# check on the final layout. The synthesized netlist has no scan flip-flop, so it needs no hold.
include = "signoff/pool_hmr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_2_yosys.v"
odb = "build/rtl_synthesized/synthesized.odb"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/pool_hmr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pool_hmr.sdc"]
