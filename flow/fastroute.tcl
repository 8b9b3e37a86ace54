# ============================================================================
# fastroute.tcl : global routing layers and capacity
# ============================================================================

# Metal2 and Metal3 carry most pin access and keep spare capacity for the
# detailed router. Vertical signals cross the SRAM rows only in their gaps,
# so Metal2 is not derated further than Metal3.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
