# The synthesized netlist against the RTL. Sign-off's rtl check on the final layout leaves most of the
# flow's register clones unpaired; this run, with equiv (final against synthesized), stands in for it.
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
