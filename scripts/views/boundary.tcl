# ============================================================================
# boundary.tcl : port arcs of a session, routed macro or model
# ============================================================================

# The functional SDC is read with no driving cells and with its port delays
# held back. Every port then gets a delay of 0 ns against its own clock, so
# that each figure is the arc itself: setup or hold of an input against the
# clock pin, or the arrival at an output after the clock pin's edge.

proc read_view_constraints {sdc} {
    global port_clock port_object
    set port_clock {}
    set port_object {}

    rename ::set_driving_cell ::real_set_driving_cell
    rename ::set_input_delay ::real_set_input_delay
    rename ::set_output_delay ::real_set_output_delay
    proc ::set_driving_cell {args} {}
    proc ::set_input_delay {args} { held_port_delay {*}$args }
    proc ::set_output_delay {args} { held_port_delay {*}$args }

    set ::clock_tree_built 1
    source $sdc

    rename ::set_driving_cell {}
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::real_set_driving_cell ::set_driving_cell
    rename ::real_set_input_delay ::set_input_delay
    rename ::real_set_output_delay ::set_output_delay

    set_clock_latency -source 0 [all_clocks]
    dict for {name clock} $port_clock {
        set port [dict get $port_object $name]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
        }
    }
}

proc held_port_delay {args} {
    global port_clock port_object
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    foreach port [get_ports [lindex $args end]] {
        set name [get_full_name $port]
        dict set port_clock $name $clock
        dict set port_object $name $port
    }
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

proc nanoseconds {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

proc port_is_input {name} {
    global port_object
    return [expr {[get_property [dict get $port_object $name] direction] eq "input"}]
}

# {kind clock value inner} for each constrained end; an input's end without
# a clock is kept as kind "unclocked"
proc input_arcs {name edge side} {
    global port_object
    set found {}
    foreach end [find_timing_paths -${edge}_from [dict get $port_object $name] -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
            set kind setup
            set value [expr {$arrival - $latency + [$end margin]}]
        } else {
            set kind hold
            set value [expr {$latency - $arrival + [$end margin]}]
        }
        set clock [clock_name [$end target_clk]]
        if {$clock eq ""} {
            set kind unclocked
        }
        lappend found [list $kind $clock [nanoseconds $value] [get_full_name [$end pin]]]
    }
    return $found
}

proc output_arcs {name edge side} {
    global port_object
    set found {}
    foreach end [find_timing_paths -${edge}_to [dict get $port_object $name] -path_delay $side \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        lappend found [list clock_to_output_$side [clock_name [get_property $end startpoint_clock]] \
            [nanoseconds [$end data_arrival_time]] [get_full_name [get_property $end startpoint]]]
    }
    return $found
}

# One line an arc: kind, port, clock, data edge, value in ns, inner pin
proc write_boundary {path} {
    global port_clock
    set out [open $path w]
    foreach clock [all_clocks] {
        puts $out [join [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]] \t]
    }
    foreach name [dict keys $port_clock] {
        foreach edge {rise fall} {
            foreach side {max min} {
                if {[port_is_input $name]} {
                    set arcs [input_arcs $name $edge $side]
                } else {
                    set arcs [output_arcs $name $edge $side]
                }
                foreach arc $arcs {
                    lassign $arc kind clock value inner
                    puts $out [join [list $kind $name $clock $edge $value $inner] \t]
                }
            }
        }
    }
    close $out
}

# Late clock-to-output and slew of every output at each external load. The
# parasitics are read again after each load, because the timer keeps the
# reduced nets of the first load otherwise.
proc write_output_sweep {path loads spef} {
    global port_clock port_object
    set out [open $path w]
    set outputs [dict filter $port_clock script {name clock} { expr {![port_is_input $name]} }]
    foreach load $loads {
        dict for {name clock} $outputs {
            set_load $load [dict get $port_object $name]
        }
        read_spef $spef
        dict for {name clock} $outputs {
            foreach edge {rise fall} {
                foreach arc [output_arcs $name $edge max] {
                    lassign $arc kind clock value inner
                    set slew [get_property [dict get $port_object $name] slew_max_$edge]
                    puts $out [join [list sweep $name $clock $edge $load $value [format %.5f $slew]] \t]
                }
            }
        }
    }
    close $out
}
