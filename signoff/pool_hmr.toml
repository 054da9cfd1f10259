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

# power from the sustained workload run of the bench
[power]
workload = "test=workload,seed=1"

# crossings and asynchronous inputs
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "presetn"]
reason = "test_mode passes both reset pins straight to every flop's reset, so the tester drives them directly and holds them still while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "rst_core_n asserts clk_core's reset at once and is released through two flops in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "presetn asserts pclk's reset at once and is released through two flops in pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_core_regs.u_presetn_sync.stage1"]
reason = "clk_core sees the APB reset pin through a two-flop synchronizer, which clears a pending handshake"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_apb_regs.u_core_reset_sync.stage1"]
reason = "pclk sees the core reset pin through a two-flop synchronizer, which abandons a pending update or snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.snap_req"]
to = ["u_core_regs.u_cfg_req_sync.stage1", "u_core_regs.u_snap_req_sync.stage1"]
reason = "update and snapshot requests are levels of four-phase handshakes, synchronized in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_ack", "u_core_regs.snap_ack", "u_core_regs.status_loaded", "u_core_regs.status_idle"]
to = ["u_apb_regs.u_cfg_ack_sync.stage1", "u_apb_regs.u_snap_ack_sync.stage1", "u_apb_regs.u_loaded_sync.stage1", "u_apb_regs.u_idle_sync.stage1"]
reason = "acknowledges and status are registered levels in clk_core, synchronized in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.head_enable", "u_apb_regs.gap_limit", "u_apb_regs.quality_threshold", "u_apb_regs.head_priority", "u_apb_regs.g_head[*].gain", "u_apb_regs.g_head[*].offset"]
to = ["u_core_regs.shadow*"]
reason = "the configuration words stay still while the request is high; the shadow bank's clock gate opens only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snap_bank"]
to = ["u_apb_regs.prdata"]
reason = "the snapshot bank stays still between snapshots, and a counter read completes only with no snapshot pending and after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.bist_req"]
to = ["u_mem_bist.u_req_sync.stage1"]
reason = "the memory-test start is the level of a four-phase handshake of its own, synchronized in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_bist.bist_ack"]
to = ["u_apb_regs.u_bist_ack_sync.stage1"]
reason = "the memory-test acknowledge is a registered level in clk_core, synchronized in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bist_check"]
to = ["u_mem_bist.result_check"]
reason = "the comparator-check select stays still while the start request is high, and the core samples it only when it judges the request, after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mem_bist.result_*", "u_buffer*.u_bist_cmp.result_*", "u_lines.u_bist_cmp.result_*"]
to = ["u_apb_regs.prdata"]
reason = "the memory-test results change only between a start request reaching the core and its acknowledge, and the APB side reads them only while no start is pending, after the acknowledge has passed its synchronizer and fallen again"

# own checks, each seen to fail on a planted fault
[[fault]]
patch = "tests/faults/four_state_ready_unreset.patch"
command = "scripts/four_state.sh"
says = "FOUR-STATE FAIL"

# Faults of the own checks: each patch adds a script that damages the final results in the copy,
# and the build runs it.
[[fault]]
patch = "tests/faults/scan_enable_from_input.patch"
build = "openroad -exit -no_init tests/faults/scan_enable_from_input.tcl"
command = "scripts/scan_shift.sh"
says = "FAIL  scan shift: chain 3 does not return its pattern"

[[fault]]
patch = "tests/faults/latency_extra_register.patch"
build = "openroad -exit -no_init tests/faults/latency_extra_register.tcl"
command = "python3 scripts/latency.py"
says = "FAIL  latency: the write pins are reached at levels"

[[fault]]
patch = "tests/faults/stage_late_launch.patch"
build = "cat tests/faults/stage_late_launch.sdc >> flow/pool_hmr.sdc"
command = "scripts/stage_balance.sh"
says = "FAIL  stage balance: spread"

[[fault]]
patch = "tests/faults/fanout_extra_sinks.patch"
build = "openroad -exit -no_init tests/faults/fanout_extra_sinks.tcl"
command = "python3 scripts/fanout_sinks.py"
says = "FAIL  fanout: "

[[fault]]
patch = "tests/faults/sram_bist_clock_apart.patch"
build = "openroad -exit -no_init tests/faults/sram_bist_clock_apart.tcl"
command = "scripts/layout_check.sh"
says = "FAIL  SRAM clock pins on one net: LS1: A_CLK on sram_clock_LS1, A_BIST_CLK on clk_core"
needs = ["build/orfs/results/ihp-sg13g2/pool_hmr/base/2_floorplan.odb", "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_synth.odb"]

[[fault]]
patch = "tests/faults/signal_on_topmetal1.patch"
build = "openroad -exit -no_init tests/faults/signal_on_topmetal1.tcl"
command = "scripts/layout_check.sh"
says = "FAIL  routed layers: 1 signal nets reach above Metal5"
needs = ["build/orfs/results/ihp-sg13g2/pool_hmr/base/2_floorplan.odb", "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_synth.odb"]

[[fault]]
patch = "tests/faults/topmetal2_in_gds.patch"
build = "${PYTHON_EXE:-python3} tests/faults/topmetal2_in_gds.py"
command = "scripts/layout_check.sh"
says = "FAIL  gds layers: shapes on TopMetal2"
needs = ["build/orfs/results/ihp-sg13g2/pool_hmr/base/2_floorplan.odb", "build/orfs/results/ihp-sg13g2/pool_hmr/base/1_synth.odb"]

[[fault]]
patch = "tests/faults/synthesized_gate_swap.patch"
build = "python3 tests/faults/synthesized_gate_swap.py"
command = "scripts/rtl_synthesized.sh"
says = "FAIL  rtl"
needs = ["build/orfs/results/ihp-sg13g2/pool_hmr/base/1_2_yosys.v"]

[[fault]]
patch = "tests/faults/view_topmetal2_obstruction.patch"
build = "python3 tests/faults/view_topmetal2_obstruction.py"
command = "scripts/view_check.sh"
says = "FAIL  view check: LEF obstruction on TopMetal2"
release = true
needs = ["build/views/pool_hmr.lef", "build/views/pool_hmr_slow.lib", "build/views/pool_hmr_fast.lib", "build/views/pool_hmr.v", "build/views/pool_hmr.gds", "build/views/pool_hmr_func_slow.sdc", "build/views/pool_hmr_func_fast.sdc", "build/views/pool_hmr_slow.spef", "build/views/pool_hmr_fast.spef"]

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "head0_tdata[45]", "head0_tdata[46]", "head0_tdata[47]", "head1_tdata[45]", "head1_tdata[46]", "head1_tdata[47]", "head2_tdata[45]", "head2_tdata[46]", "head2_tdata[47]", "head3_tdata[45]", "head3_tdata[46]", "head3_tdata[47]"]
reason = "APB byte-address bits 1:0 are ignored, no register is wider than 20 bits, and head beat bits 47:45 are reserved"
