# ============================================================================
# global_route.tcl : routing layers and capacity for global routing
# ============================================================================

# The SRAM rows block Metal1 to Metal4, so every vertical route between the
# bands squeezes through the row gaps. With Metal4 derated as well (0.15),
# the router left about 6,000 vertical overflows across SP, UV, CM1 and RL1.
# Metal4 therefore keeps its full capacity and Metal2 most of it, while the
# horizontal layers keep spare room for the detailed router.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.10

# TopMetal1 belongs to the grid and TopMetal2 to the chip
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The core clock trunk keeps its non-default rule (clock_trunk, set in
# cts.tcl: Metal4 and Metal5 at 0.4 um width and 0.42 um spacing) through
# global and detailed routing. The delay buffers that the balancing puts
# into the trunk pass the rule on to their nets.
set ndr_nets [lmap net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    $net getName
}]
utl::report "Nets on a non-default rule: $ndr_nets"
