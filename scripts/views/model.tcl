# ============================================================================
# model.tcl : port arcs of the Liberty model, in sta
# ============================================================================

foreach name {VIEWS_LIB VIEWS_WRAPPER VIEWS_SDC VIEWS_ARCS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

read_liberty $env(VIEWS_LIB)
read_verilog $env(VIEWS_WRAPPER)
link_design aru_model

source [file dirname [info script]]/boundary.tcl
source [file dirname [info script]]/points.tcl
read_view_constraints $env(VIEWS_SDC)
if {[info exists env(VIEWS_POINTS)] && $env(VIEWS_POINTS) ne ""} {
    read_port_points $env(VIEWS_POINTS)
}
write_boundary $env(VIEWS_ARCS)
