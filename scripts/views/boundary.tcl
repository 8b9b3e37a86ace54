# ============================================================================
# boundary.tcl : port arcs of a session, routed macro or model
# ============================================================================

# A mode's SDC is read with no driving cells and with its port delays held
# back. Every port then gets a delay of 0 ns against its own clock, so that
# each figure is the arc itself: setup or hold of an input against the clock
# pin, the arrival at an output after the clock pin's edge, or the delay from
# an input to an output.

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

proc is_port {pin} {
    return [$pin is_top_level_port]
}

proc inner_pins {pins} {
    set inner {}
    foreach pin $pins {
        if {![is_port $pin]} {
            lappend inner $pin
        }
    }
    return $inner
}

# Worst value of each key, {value inner}: the largest, or the smallest for
# the early clock-to-output
proc keep_worst {worstVar key value inner} {
    upvar $worstVar worst
    set earliest [string match *_min [lindex $key 0]]
    if {[dict exists $worst $key]} {
        set held [lindex [dict get $worst $key] 0]
        if {$earliest ? $value >= $held : $value <= $held} {
            return
        }
    }
    dict set worst $key [list $value $inner]
}

proc worst_arcs {worst} {
    set found {}
    dict for {key held} $worst {
        lassign $key kind reference
        lassign $held value inner
        lappend found [list $kind $reference [nanoseconds $value] $inner]
    }
    return $found
}

# The ends of one search as {kind clock value inner port}, read at once,
# because the next search frees them. Port is 1 for an end on an output port.
proc check_ends {ends side} {
    set found {}
    foreach end $ends {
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
            set kind unclocked_$side
            set value $arrival
        }
        lappend found [list $kind $clock $value [get_full_name [$end pin]] [is_port [$end pin]]]
    }
    return $found
}

# The same for paths to an output, {kind clock value start port}, where port
# is 1 for a path from an input port
proc output_ends {ends side} {
    set found {}
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        set start [get_property $end startpoint]
        lappend found [list clock_to_output_$side [clock_name [get_property $end startpoint_clock]] \
            [$end data_arrival_time] [get_full_name $start] [is_port $start]]
    }
    return $found
}

# Checks that an input meets inside the macro, as {kind clock value inner},
# the worst for each kind and clock. An input can reach a recovery check and a
# data check in separate path groups, and only the worse of the two may stand
# in the model. An end without a clock is kept as kind unclocked_max or
# unclocked_min.
proc input_arcs {name edge side} {
    global port_object
    set port [dict get $port_object $name]
    set ends [check_ends [find_timing_paths -${edge}_from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] $side]

    # An output port at the head of a group can hide the worst check behind
    # it, so the input is searched again with the ports left out
    if {[lsearch -exact -index 4 $ends 1] >= 0} {
        set inner_ends [inner_pins [get_fanout -from $port -endpoints_only]]
        if {[llength $inner_ends]} {
            lappend ends {*}[check_ends [find_timing_paths -${edge}_from $port -to $inner_ends \
                                             -path_delay $side -group_path_count 1 -endpoint_path_count 1] $side]
        }
    }

    set worst {}
    foreach end $ends {
        lassign $end kind clock value inner on_port
        if {!$on_port} {
            keep_worst worst [list $kind $clock] $value $inner
        }
    }
    return [worst_arcs $worst]
}

# Port-to-port arcs of an input, as {kind output value output}: the arrival
# at each output that the input reaches through logic alone
proc combinational_arcs {name edge side} {
    global port_object
    set found {}
    set outputs [all_outputs]
    foreach end [find_timing_paths -${edge}_from [dict get $port_object $name] -to $outputs \
                     -path_delay $side -group_path_count [llength $outputs] -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        set output [get_full_name [$end pin]]
        lappend found [list combinational_$side $output [nanoseconds [$end data_arrival_time]] $output]
    }
    return $found
}

# Arrival at an output after its launching clock's edge at the clock pin, as
# {kind clock value start}, the latest or earliest for each clock
proc output_arcs {name edge side} {
    global port_object
    set port [dict get $port_object $name]
    set ends [output_ends [find_timing_paths -${edge}_to $port -path_delay $side \
                               -group_path_count 1 -endpoint_path_count 1] $side]

    # A path from an input port is a combinational arc and can hide the
    # register behind it, so the output is searched again from inside
    if {[lsearch -exact -index 4 $ends 1] >= 0} {
        set inner_starts [inner_pins [get_fanin -to $port -startpoints_only]]
        if {[llength $inner_starts]} {
            lappend ends {*}[output_ends [find_timing_paths -from $inner_starts -${edge}_to $port \
                                              -path_delay $side -group_path_count 1 -endpoint_path_count 1] $side]
        }
    }

    set worst {}
    foreach end $ends {
        lassign $end kind clock value start from_port
        if {!$from_port} {
            keep_worst worst [list $kind $clock] $value $start
        }
    }
    return [worst_arcs $worst]
}

# One line an arc: kind, port, reference, data edge, value in ns, inner pin.
# The reference is the clock, or for a combinational arc the output port,
# and the data edge is the edge at the port of the line.
proc write_boundary {path} {
    global port_clock combinational_pairs
    set combinational_pairs {}
    set out [open $path w]
    foreach clock [all_clocks] {
        puts $out [join [list clock [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]] \t]
    }
    foreach name [dict keys $port_clock] {
        foreach edge {rise fall} {
            foreach side {max min} {
                if {[port_is_input $name]} {
                    set arcs [concat [input_arcs $name $edge $side] [combinational_arcs $name $edge $side]]
                } else {
                    set arcs [output_arcs $name $edge $side]
                }
                foreach arc $arcs {
                    lassign $arc kind reference value inner
                    puts $out [join [list $kind $name $reference $edge $value $inner] \t]
                    if {[string match combinational_* $kind]} {
                        dict set combinational_pairs [list $name $reference] 1
                    }
                }
            }
        }
    }
    close $out
}

# Input ports that are the source of a clock, and the other inputs
proc clock_ports {} {
    set data [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $data} {
            lappend ports $port
        }
    }
    return $ports
}

# Check arcs of every input at each slew of the data inputs with ideal clock
# edges, and at each slew of the clocks with ideal data edges, one line an
# arc: slewed ports (data or clock), slew, then the fields of write_boundary.
# A port's slew leaves the reduced nets as they are, so the parasitics need
# not be read again.
proc write_check_sweep {path slews} {
    global port_clock
    set groups [list data [all_inputs -no_clocks] clock [clock_ports]]
    set out [open $path w]
    foreach slew $slews {
        foreach {group ports} $groups {
            set_input_transition $slew $ports
            foreach name [dict keys $port_clock] {
                if {![port_is_input $name]} {
                    continue
                }
                foreach edge {rise fall} {
                    foreach side {max min} {
                        foreach arc [input_arcs $name $edge $side] {
                            lassign $arc kind reference value inner
                            puts $out [join [list $group $slew $kind $name $reference $edge $value $inner] \t]
                        }
                    }
                }
            }
            set_input_transition 0 $ports
        }
    }
    close $out
}

# Late delay and slew of every output at each external load with ideal input
# edges, and the late delay of every output at each clock slew at the loads
# of the constraints. A clock's slew moves the launch at the register and
# not its output stage, so the shift holds at every load. Each
# combinational arc that write_boundary found is timed at every slew and
# load, for every pair of input and output edges, because a short path
# through one cell shifts with both. The parasitics are read again after
# each load, because the timer keeps the reduced nets of the first load
# otherwise.
proc write_output_sweep {path loads slews spef} {
    global port_clock port_object combinational_pairs
    set out [open $path w]
    set outputs [dict filter $port_clock script {name clock} { expr {![port_is_input $name]} }]
    set clocks [clock_ports]
    set data [all_inputs -no_clocks]

    # Clock slews at the constraints' loads
    foreach slew $slews {
        set_input_transition $slew $clocks
        dict for {name clock} $outputs {
            foreach edge {rise fall} {
                foreach arc [output_arcs $name $edge max] {
                    lassign $arc kind clock value inner
                    puts $out [join [list shift $name $clock $edge $slew $value] \t]
                }
            }
        }
    }
    set_input_transition 0 $clocks

    # Loads
    foreach load $loads {
        dict for {name clock} $outputs {
            set_load $load [dict get $port_object $name]
        }
        read_spef $spef

        # Without a full update here, a port-to-port path kept the delays of
        # the previous load on the nets that the earlier searches had not met
        sta::find_delays

        dict for {name clock} $outputs {
            foreach edge {rise fall} {
                set slew [format %.5f [get_property [dict get $port_object $name] slew_max_$edge]]
                foreach arc [output_arcs $name $edge max] {
                    lassign $arc kind clock value inner
                    puts $out [join [list sweep $name $clock $edge $load $value $slew] \t]
                }
            }
        }
        if {![dict size $combinational_pairs]} {
            continue
        }
        foreach input_slew $slews {
            set_input_transition $input_slew $data
            sta::find_delays
            foreach pair [dict keys $combinational_pairs] {
                lassign $pair input output
                foreach input_edge {rise fall} {
                    foreach output_edge {rise fall} {
                        set ends [find_timing_paths -${input_edge}_from [dict get $port_object $input] \
                                      -${output_edge}_to [dict get $port_object $output] -path_delay max \
                                      -group_path_count 1 -endpoint_path_count 1]
                        set end [lindex $ends 0]
                        if {$end eq "" || [$end is_unconstrained]} {
                            continue
                        }
                        set slew [format %.5f [get_property [dict get $port_object $output] slew_max_$output_edge]]
                        puts $out [join [list combinational $output $input $input_edge/$output_edge $input_slew \
                            $load [nanoseconds [$end data_arrival_time]] $slew] \t]
                    }
                }
            }
        }
        set_input_transition 0 $data
    }
    close $out
}
