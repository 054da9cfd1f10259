# Pool-HMR limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; the ceiling allows for synthesis settings
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.33
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# clocks: scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# head ports: peak-detect block adjacent, 45% of clk_core
[[timing.port]]
name = ["head*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10

# line stream: frame assembly across the die, 65% of clk_core
[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_2"
load_ff = 20

# APB: 40% of pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 10

# scan data in shift: 40% of the shift clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# throughput: one profile of 1,024 points onto 2,048 columns
[[goal]]
figure = "bench_cycles_per_profile"
max = 3200

# outline fixed at RTL freeze: die 2,145.12 x 1,353.24 um, 52% starting utilization, about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 2902900
