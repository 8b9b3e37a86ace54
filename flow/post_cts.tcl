# ============================================================================
# post_cts.tcl : clock balancing, port budgets and timing repair
# ============================================================================

# The tree builder balances no branch of a listed net against another, so
# early branches are delayed here by buffers ahead of them, top down. SRAM
# clock pins aim ahead of the registers to widen the read window.
set ::balance_cell  sg13g2_buf_8
set register_window 0.25
set sram_lead       0.10
set ::stage_delay   0.10
set balance_passes  16

set ::clock_tree_built 1
source $::env(ARU_SDC)

proc is_clock_pass {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [[$inst getMaster] getName]]
}

proc clock_input {inst} {
    if {[regexp {lgcp} [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Earliest and latest effective arrival of every sink below a net
proc sink_window {net} {
    if {[info exists ::sink_window($net)]} {
        return $::sink_window($net)
    }
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_pass $inst]} {
            if {$iterm ne [clock_input $inst]} {
                continue
            }
            set child [[clock_output $inst] getNet]
            if {$child eq "NULL"} {
                continue
            }
            lassign [sink_window $child] child_low child_high
            set low [expr {min($low, $child_low)}]
            set high [expr {max($high, $child_high)}]
        } elseif {[info exists ::sink_arrival($iterm)]} {
            set low [expr {min($low, $::sink_arrival($iterm))}]
            set high [expr {max($high, $::sink_arrival($iterm))}]
        }
    }
    set ::sink_window($net) [list $low $high]
    return $::sink_window($net)
}

# Delays the first early branch on each path from the net down
proc delay_early_branches {net earliest latest} {
    set inserted 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_clock_pass $inst] || $iterm ne [clock_input $inst]} {
            continue
        }
        set child [[clock_output $inst] getNet]
        if {$child eq "NULL"} {
            continue
        }
        lassign [sink_window $child] low high
        if {$low >= 1e9} {
            continue
        }
        set need [expr {$earliest - $low}]
        set room [expr {$latest - $high}]
        if {$need > 0 && $room >= $::stage_delay} {
            set stages [expr {max(1, min(4, int(min($need, $room) / $::stage_delay)))}]
            lassign [$inst getLocation] x y
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            for {set i 0} {$i < $stages} {incr i} {
                set name clock_delay_$::delay_count
                incr ::delay_count
                insert_buffer -buffer_cell $::balance_cell -net [get_nets -of_objects $pin] -load_pins $pin \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name $name -net_name $name
            }
            incr inserted $stages
        } else {
            incr inserted [delay_early_branches $child $earliest $latest]
        }
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# Where a gated net's tree is only a few levels deep, the builder lets the
# root buffer drive every leaf buffer (32 of them on the sequencer's nets).
# Those nets get another level from buffer_loads in cts.tcl.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= $::tree_fanout + 1} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [load_of $iterm]
        }
    }
    utl::report "Clock net [$net getName]: [llength $loads] loads split"
    buffer_loads [$net getName] $loads clock_split
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin taken off in cts.tcl joins the net that feeds the
# nearest leaf buffer of its own gated tree, so it runs one buffer stage
# ahead of the flops around it. Nets already at the fanout limit are passed.
proc leaf_feeds {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_clock_pass $inst] || $iterm ne [clock_input $inst]} {
            continue
        }
        set child [[clock_output $inst] getNet]
        if {$child eq "NULL"} {
            continue
        }
        set drives_sinks 0
        foreach load [$child getITerms] {
            if {![$load isOutputSignal] && ![is_clock_pass [$load getInst]]} {
                set drives_sinks 1
            }
        }
        if {$drives_sinks} {
            lappend found [list $net $inst]
        } else {
            lappend found {*}[leaf_feeds $child]
        }
    }
    return $found
}

foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set best ""
    set best_distance 1e12
    foreach feed [leaf_feeds [$block findNet $net_name]] {
        lassign $feed net leaf
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 20 "No leaf of $net_name can take [$iterm getName /]."
    }
    $iterm connect $best
    utl::report [format "SRAM clock %s on %s, %.0f um from its leaf" [$iterm getName /] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Delay balancing
# ----------------------------------------------------------------------------

set ::delay_count 0
set block [ord::get_db_block]
for {set pass 0} {$pass < $balance_passes} {incr pass} {
    estimate_parasitics -placement
    array unset ::sink_arrival
    array unset ::sink_window
    foreach pin [get_pins [all_registers -clock_pins]] {
        set iterm [sta::sta_to_db_pin $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set arrival [expr {$arrival + $sram_lead}]
        }
        set ::sink_arrival($iterm) $arrival
    }

    set inserted 0
    foreach root {core_clk fabric_clk} {
        lassign [sink_window [$block findNet $root]] low high
        set earliest [expr {$high - $register_window}]
        set count [delay_early_branches [$block findNet $root] $earliest $high]
        utl::report [format "Clock balance pass %d: %s sinks %.3f to %.3f ns, %d delay buffers" \
            $pass $root [expr {$low}] $high $count]
        incr inserted $count
    }
    if {$inserted == 0} {
        break
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The SDC's at_mean_arrival gives a reference pin once the tree exists, so
# the constraints are read again before timing repair
source $::env(ARU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
