# LAYER ADJUSTMENT
# Crowded Metal2 slows detailed routing most on this kit. The reserved tracks
# are already missing from the Metal4 and Metal5 grids.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
