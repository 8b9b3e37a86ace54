# ============================================================================
# routed.tcl : port arcs of the routed macro at one corner
# ============================================================================

source [file dirname [info script]]/corner.tcl
source [file dirname [info script]]/boundary.tcl
source [file dirname [info script]]/points.tcl

read_view_constraints $::env(VIEWS_SDC)
if {[info exists ::env(VIEWS_POINTS)] && $::env(VIEWS_POINTS) ne ""} {
    read_port_points $::env(VIEWS_POINTS)
}
read_spef $::env(VIEWS_SPEF)
write_boundary $::env(VIEWS_ARCS)
