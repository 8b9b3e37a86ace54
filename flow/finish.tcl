# ============================================================================
# finish.tcl : final report on the L-shaped die
# ============================================================================

# The polygon die carries system obstructions over the notch, which odb
# refuses to delete, and the stock final report deletes every obstruction
# before writing the DEF. Those over the notch are kept, the rest go.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
        odb::dbObstruction_destroy_any $obstruction
    }
}
