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

# The tree's non-default rule doubles the spacing of the upper clock nets,
# and those nets cross the same row gaps. The router then spent rounds of
# iterations dropping the rule one net at a time, so it is dropped up front.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
