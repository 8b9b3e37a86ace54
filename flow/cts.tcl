# ============================================================================
# cts.tcl : ungated clock levels, trunk and the builder's nets
# ============================================================================

# The tree is built here and ends at the clock gates, which clock_gates.tcl
# copied down to clusters of at most eight registers after global placement.
# Gate copies and the registers straight on the clock (chain input and
# output, pixel input flops, result copies of the sequencer) hang on taps of
# a trunk along the corridor, from a root buffer at the pin on the notch's
# inner corner, through trees of at most 8 loads a buffer. The tree builder gets only gated nets of more
# than eight registers, of which there are normally none.
set block [ord::get_db_block]
set ::tree_cell   sg13g2_buf_16
set ::tree_fanout 8
set ::tree_count  0

proc clock_pass_cell {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} [$master getName]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A load is {pin x y}; splits loads until each group holds at most fanout of
# them within the extent, first at an SRAM row that the group straddles,
# then across the group's wider extent
proc split_loads {loads fanout {extent 1e9}} {
    if {[llength $loads] == 1} {
        return [list $loads]
    }
    set bands [dict create]
    foreach load $loads {
        dict lappend bands [sram_band [lindex $load 2] $::row_cuts] $load
    }
    if {[dict size $bands] > 1} {
        set groups {}
        foreach band [lsort -integer [dict keys $bands]] {
            lappend groups {*}[split_loads [dict get $bands $band] $fanout $extent]
        }
        return $groups
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && max($width, $height) <= $extent} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout $extent] \
        [split_loads [lrange $sorted $half end] $fanout $extent]]
}

proc load_of {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Returns the new buffer, found as the driver of its first load
proc insert_tree_buffer {net_name loads x y name {cell ""}} {
    set pins [lmap load $loads {lindex $load 0}]
    if {$cell eq ""} {
        set cell $::tree_cell
    }
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
        -location [list [format %.2f $x] [format %.2f $y]] -buffer_name $name -net_name ${name}_net
    return [[clock_driver [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
}

# Buffers the loads of a net level by level, bottom up, until the driver
# sees at most fanout of them
proc buffer_loads {net_name loads prefix {limit ""}} {
    if {$limit eq ""} {
        set limit $::tree_fanout
    }
    while {[llength $loads] > $limit} {
        set next {}
        foreach group [split_loads $loads $::tree_fanout] {
            set x [expr {[tcl::mathfunc::avg {*}[lmap load $group {lindex $load 1}]]}]
            set y [expr {[tcl::mathfunc::avg {*}[lmap load $group {lindex $load 2}]]}]
            set name ${prefix}_$::tree_count
            incr ::tree_count
            set inst [insert_tree_buffer $net_name $group $x $y $name]
            lappend next [load_of [$inst findITerm A]]
        }
        set loads $next
    }
    return $loads
}

proc tcl::mathfunc::avg {args} {
    return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}

# Loads are grouped in columns of trunk_spacing around the pin, and each
# column gets a branch buffer at its loads' centre with a tree of at most 8
# loads a buffer below it. The root buffer at the pin drives every branch
# buffer straight, so the east end is two buffers from the pin. A chain of
# taps along the corridor took 0.25 to 0.3 ns a tap. Returns the loads of
# the root buffer.
proc build_branch {net_name loads name} {
    set x [expr {[tcl::mathfunc::avg {*}[lmap load $loads {lindex $load 1}]]}]
    set y [expr {[tcl::mathfunc::avg {*}[lmap load $loads {lindex $load 2}]]}]
    set branch [insert_tree_buffer $net_name $loads $x $y $name]
    buffer_loads [[[$branch findITerm X] getNet] getName] $loads $name
    return [load_of [$branch findITerm A]]
}

proc build_trunk {net_name loads pin_x trunk_y} {
    set columns [dict create]
    foreach load $loads {
        set index [expr {round(([lindex $load 1] - $pin_x) / $::trunk_spacing)}]
        dict lappend columns $index $load
    }
    set root_loads {}
    foreach index [lsort -integer [dict keys $columns]] {
        lappend root_loads [build_branch $net_name [dict get $columns $index] ${net_name}_branch_$index]
    }
    return $root_loads
}

# Clock wires are estimated with figures fitted to the extracted arrivals of
# a routed tree (run 24), whose trunk runs at double width. The platform's
# 2.49 ohm and 0.145 fF a micron put the first routed tree 0.5 ns early, and
# 0.75 ohm, set from trees without the wide trunk, put the far branches
# 0.3 ns late, so that the balancing delayed the near branches too much.
# With 0.25 ohm, 90% of the sinks were within 0.1 ns of the extraction.
set_wire_rc -clock -resistance 2.5e-4 -capacitance 2.6e-4

# The corridor's centre line above the notch
source $::env(ARU_FLOW)/geometry.tcl
set outline [aru_outline]
set trunk_y [expr {[dict get $outline notch_y] + 55.0}]
set ::trunk_spacing $::env(ARU_TRUNK_SPACING)

# ----------------------------------------------------------------------------
# Tree above the gates
# ----------------------------------------------------------------------------

set ::row_cuts [sram_row_cuts]
utl::report "Clock bands cut at $::row_cuts um"

# Registers straight on a clock get leaf buffers like the gate copies, so
# that the balancing can delay them apart from the gated leaves beside them
foreach root_name {core_clk fabric_clk} {
    set root [$block findNet $root_name]
    set tops {}
    set registers {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[clock_pass_cell [[$iterm getInst] getMaster]]} {
            lappend tops [load_of $iterm]
        } else {
            lappend registers [load_of $iterm]
        }
    }
    set index 0
    set groups {}
    if {[llength $registers] > 0} {
        set groups [split_loads $registers $::tree_fanout $::env(ARU_GATE_LEAF_EXTENT)]
    }
    foreach group $groups {
        set x [expr {[tcl::mathfunc::avg {*}[lmap load $group {lindex $load 1}]]}]
        set y [expr {[tcl::mathfunc::avg {*}[lmap load $group {lindex $load 2}]]}]
        set leaf [insert_tree_buffer $root_name $group $x $y ${root_name}_leaf_$index sg13g2_buf_4]
        lappend tops [load_of [$leaf findITerm A]]
        incr index
    }
    utl::report "Clock $root_name: [llength $registers] registers on $index leaf buffers"

    # Gate copies and ungated registers up to a root buffer at the pin,
    # through the trunk along the corridor for core_clk
    set pin_box [[$block findBTerm $root_name] getBBox]
    set pin_x [ord::dbu_to_microns [$pin_box xCenter]]
    set pin_y [ord::dbu_to_microns [$pin_box yCenter]]
    if {$root_name eq "core_clk"} {
        set tops [build_trunk $root_name $tops $pin_x $trunk_y]
    } else {
        buffer_loads $root_name $tops ${root_name}_tree
        set tops {}
        foreach iterm [$root getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend tops [load_of $iterm]
            }
        }
    }
    set root [insert_tree_buffer $root_name $tops $pin_x $pin_y ${root_name}_root]
    set trunk_net($root_name) [[$root findITerm X] getNet]
}

# The root's nets to the branch buffers run up to 1.8 mm, so they are routed
# at double width and spacing on Metal4 and Metal5, which halves their
# resistance where the router takes those layers
create_ndr -name clock_trunk -spacing {Metal4 0.42 Metal5 0.42} -width {Metal4 0.4 Metal5 0.4}
assign_ndr -ndr clock_trunk -net [$trunk_net(core_clk) getName]
utl::report "Clock trunk [$trunk_net(core_clk) getName] on rule clock_trunk"

# ----------------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------------

# The tree is complete at this point, and the flow's tree builder runs
# anyway. Without a net list it builds on every clock net and balances their
# latencies with delay buffers and dummy loads (0.4 ns more on the latest
# sink of a trial), so it is given the leaf net of one SRAM, a single sink
# that it leaves as it is.
set builder_net ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set builder_net [$net getName]
            break
        }
    }
    if {$builder_net ne ""} {
        break
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none \
    -clk_nets $builder_net]
