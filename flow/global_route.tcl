# Before global routing: layer capacity

# Metal2 holds the cell pins and the SRAM pin rows; reserving more of it and of Metal3 keeps
# detailed routing short on this kit.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
