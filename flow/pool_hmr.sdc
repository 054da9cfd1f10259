# Pool-HMR constraints, modes func and shift (SIGNOFF_MODE); the flow runs func with scan_en and test_mode free

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set apb_period 40.0
} else {
  set core_period 8.33
  set apb_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode pins
if {$mode eq "func"} {
  # Function: the reset synchronizers are in the path and every scan mux selects D.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shift: resets come straight from the pins and every scan mux selects the chain.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {head*_tready}]
set_load 0.020 [get_ports {line_tdata* line_tvalid line_tlast}]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.010 [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# head ports, clk_core
set head_inputs [get_ports {head*_tdata* head*_tvalid head*_tlast}]
set_input_delay {*}$core_outside -max 3.75 $head_inputs
set_input_delay {*}$core_outside -min 0.0 $head_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports {head*_tready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {head*_tready}]

# line stream, clk_core
set_input_delay {*}$core_outside -max 5.4 [get_ports line_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports line_tready]
set line_outputs [get_ports {line_tdata* line_tvalid line_tlast}]
set_output_delay {*}$core_outside -max 5.4 $line_outputs
set_output_delay {*}$core_outside -min 0.0 $line_outputs

# APB, pclk
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan chains: 0 to 6 on clk_core, 7 on pclk, 40% of the period (16 ns in shift)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# resets and test pins
# The reset pins are asynchronous, and test_mode and scan_en are static while the clocks run. Each gets
# a zero input delay, so its paths have an arrival, and a bound instead of the clock edge.
set_input_delay 0.0 -clock clk_core [get_ports {rst_core_n test_mode scan_en}]
set_input_delay 0.0 -clock pclk [get_ports presetn]
# Each reset pin is released through a two-flop synchronizer in its own domain and sampled by one in the
# other, and in shift it reaches every flop's reset directly. One clk_core period bounds the tree.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# Hold and removal are not checked from an asynchronous pin; the synchronizers resolve its timing.
set_false_path -hold -from [get_ports {rst_core_n presetn}]
if {$mode eq "flow"} {
  # The flow leaves test_mode and scan_en free, so shift paths get hold repair. We bound both pins
  # to one clk_core period so their trees stay short.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # A static pin has no hold requirement against either clock.
  set_false_path -hold -from [get_ports {test_mode scan_en}]
  # scan_en gates the chain ends onto scan_out; it settles before a shift starts, so that path
  # carries no data and needs no timing.
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

  # The library allows 2.5 ns edges, so repair would leave a 1x buffer on a net that runs around an
  # SRAM strip. The flow asks for 0.75 ns and the fanout that sign-off holds; sign-off itself judges
  # the library's limits.
  set_max_transition 0.75 [current_design]
  set_max_fanout 8 [current_design]
}

# clock crossings
# clk_core to pclk: acknowledges and status pass two-flop synchronizers, and the snapshot bank is held
# until the acknowledge has been synchronized. One clk_core period bounds skew between the bits.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The two domains are asynchronous, so hold between them is meaningless.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# pclk to clk_core: requests pass two-flop synchronizers, and the configuration words are held while
# the request is high. One clk_core period keeps every word settled before the synchronized request.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The two domains are asynchronous, so hold between them is meaningless.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
