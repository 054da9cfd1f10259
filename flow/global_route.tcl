# Before global routing: layer capacity

# Metal2 holds the cell pins and the SRAM pin rows; reserving more of it keeps detailed routing short
# on this kit. Metal3 and Metal5 carry the wires that turn round the SRAM corners, where a reserve of
# 0.5 and 0.15 left 35 global cells over capacity (13 on Metal3, 17 on Metal5). The memory test adds
# horizontal demand along the head SRAMs' channels and towards the APB registers: reserves of 0.35
# and 0.1 left 48 to 98 cells over capacity, 0.25 and 0.05 left four, all in channel B
# (runs/bist-3.rst).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.0

# With these reserves one net stayed one track over capacity after the default 30 rounds of the
# congestion-driven reroute, so the router gets more rounds.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 60 -congestion_report_iter_step 5 -verbose"

# Resistance-aware routing. With the memory test's nets the plain router pushed the clock roots out
# of the gap between the SRAM columns and round the strips (clk_core 2,793 um against 1,108 um in
# release 1.2; the repair after global routing then started at -2.0 ns of hold). Measured on the same
# clock tree database (runs/bist-5.rst): with this option the root takes the gap again (1,043 um) and
# the slack before repair is -0.41 ns setup and -0.08 ns hold, where it was -2.36 and -1.82 without.
# The flow passes the option to the incremental routes of its repair too.
set ::env(ENABLE_RESISTANCE_AWARE) 1
