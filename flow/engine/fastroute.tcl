# Routing layers and global-route capacity
set_routing_layers -signal Metal2-Metal5

# Metal2 is kept light because every cell pin and SRAM pin lands on it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
