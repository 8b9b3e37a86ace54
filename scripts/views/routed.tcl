# ============================================================================
# routed.tcl : port arcs of the routed macro at one corner
# ============================================================================

source [file dirname [info script]]/corner.tcl
source [file dirname [info script]]/boundary.tcl

read_view_constraints $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
write_boundary $::env(VIEWS_ARCS)
