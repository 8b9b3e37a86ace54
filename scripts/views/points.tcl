# ============================================================================
# points.tcl : port loads and slews from points.py
# ============================================================================

# Lines of kind (load or slew), port, value and source. The caller applies
# them before the parasitics are read, like the loads of the constraints.
proc read_port_points {path} {
    if {![file isfile $path]} {
        puts "ERROR: $path is missing"
        exit 1
    }
    set in [open $path]
    set count 0
    while {[gets $in line] >= 0} {
        lassign [split $line \t] kind name value
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || ![string is double -strict $value]} {
            puts "ERROR: $path: unreadable line: $line"
            exit 1
        }
        switch -- $kind {
            load    { set_load $value $port }
            slew    { set_input_transition $value $port }
            default {
                puts "ERROR: $path: unknown kind: $line"
                exit 1
            }
        }
        incr count
    }
    close $in
    if {$count == 0} {
        puts "ERROR: $path holds no points"
        exit 1
    }
    puts "points.tcl: $count ports from $path"
}
