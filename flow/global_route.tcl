# ============================================================================
# global_route.tcl : routing layers and capacity for global routing
# ============================================================================

# Metal2 carries most of the cell pin access and crowds first on the
# congestion map, Metal3 carries the chain across the die. Both keep spare
# capacity for the detailed router, which then needs far fewer passes.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# TopMetal1 belongs to the grid and TopMetal2 to the chip
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
