# Capacity estimate for placement and repair
set_global_routing_layer_adjustment Metal2-Metal5 0.30
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
