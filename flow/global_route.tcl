# Before global routing: layer capacity

# Metal2 holds the cell pins and the SRAM pin rows; reserving more of it keeps detailed routing short
# on this kit. Metal3 and Metal5 carry the wires that turn round the SRAM corners, where a reserve of
# 0.5 and 0.15 left 35 global cells over capacity (13 on Metal3, 17 on Metal5).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
