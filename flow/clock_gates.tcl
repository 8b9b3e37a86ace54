# ============================================================================
# clock_gates.tcl : leaf clock gates and the trees of enables and resets
# ============================================================================

# Each unit gate is copied once for every cluster of at most eight of its
# registers within 100 um, and once for every SRAM. The copies share the
# gate's enable and test enable. Every copy drives its cluster through a
# leaf buffer, because the gate cell's weak output gave 260 ps of clock slew
# at the typical corner on eight registers, against a limit of 150 ps.
source $::env(ARU_FLOW)/geometry.tcl
set block [ord::get_db_block]
set leaf_size   $::env(ARU_GATE_LEAF_SIZE)
set leaf_extent [ord::microns_to_dbu $::env(ARU_GATE_LEAF_EXTENT)]
set leaf_cell   [[ord::get_db] findMaster sg13g2_buf_4]
set row_cuts    [sram_row_cuts]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] valid x y
    if {!$valid} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $iterm $x $y]
}

# Splits {iterm x y} triples, first by the SRAM row bands and then across
# their wider extent, until each group holds at most size of them within
# the given extent in database units
proc split_clusters {sinks size extent row_cuts} {
    set bands [dict create]
    foreach sink $sinks {
        dict lappend bands [sram_band [ord::dbu_to_microns [lindex $sink 2]] $row_cuts] $sink
    }
    if {[dict size $bands] > 1} {
        set groups {}
        foreach band [lsort -integer [dict keys $bands]] {
            lappend groups {*}[split_clusters [dict get $bands $band] $size $extent $row_cuts]
        }
        return $groups
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $size && max($width, $height) <= $extent)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $extent $row_cuts] \
        [split_clusters [lrange $sorted $half end] $size $extent $row_cuts]]
}

proc cluster_centre {cluster} {
    set count [llength $cluster]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / double($count))}]
    return [list $x $y]
}

# Moves the cluster's pins onto a new net driven by a new buffer at the
# cluster's centre, or at the given place, and returns the buffer's input
proc insert_leaf_buffer {master cluster name sig_type {location ""}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $sig_type
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    if {$location eq ""} {
        set location [cluster_centre $cluster]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# ----------------------------------------------------------------------------
# Gate copies
# ----------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
set enables {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set registers {}
    set srams {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend srams [list [pin_location $iterm]]
        } else {
            lappend registers [pin_location $iterm]
        }
    }
    set clusters [concat $srams [split_clusters $registers $leaf_size $leaf_extent $row_cuts]]

    # The original gate serves the first cluster, copies the others
    set index 0
    foreach cluster $clusters {
        set name "[$gate getName]_leaf_$index"
        set input [insert_leaf_buffer $leaf_cell $cluster ${name}_buffer CLOCK]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set gated [odb::dbNet_create $block "${name}_gated"]
            $gated setSigType CLOCK
            [$copy findITerm GCLK] connect $gated
            incr copies
        }
        $input connect [[$copy findITerm GCLK] getNet]
        $copy setLocation {*}[cluster_centre $cluster]
        $copy setPlacementStatus PLACED
        incr index
    }
    lappend enables [[$gate findITerm GATE] getNet]
    utl::report "Clock gate [$gate getName]: [llength $registers] registers and [llength $srams] SRAMs in [llength $clusters] leaves"
}
utl::report "Clock gate copies: $copies"

# ----------------------------------------------------------------------------
# Enable and reset trees
# ----------------------------------------------------------------------------

# The resizer grows a fanout tree from buf_1 chains and sized too little of
# it in run 15 (a buf_1 on the core reset drove 438 fF, 1.9 ns), and the
# enables of the gate copies took six buf_1 and buf_2 levels (2.3 ns). Each
# enable and each net of more than 64 reset pins gets a tree of at most eight
# loads a buffer here, grouped by place like the clock tree, with buf_4 at
# the leaves and buf_16 above.
set upper_cell [[ord::get_db] findMaster sg13g2_buf_16]
set tree_count 0

proc build_fanout_tree {net leaf_cell upper_cell size row_cuts} {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [pin_location $iterm]
        } elseif {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set driver [pin_location $iterm]
        }
    }
    if {$driver eq ""} {
        return [list 0 0]
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $size} {
        set master [expr {$level == 0 ? $leaf_cell : $upper_cell}]
        set next {}
        foreach group [split_clusters $loads $size [expr {1 << 62}] $row_cuts] {
            set name "[$net getName]_tree_${level}_$buffers"
            set name [string map {\\ {} [ _ ] _ . _ / _} $name]
            set input [insert_leaf_buffer $master $group $name SIGNAL]
            $input connect $net
            lappend next [pin_location $input]
            incr buffers
        }
        set loads $next
        incr level
    }

    # The top level spans the die, so a root buffer beside the driver takes
    # its wires off the driving logic cell (0.5 pF and 3.6 ns on a nand2_1)
    if {$level > 0 && [llength $loads] > 1} {
        set name [string map {\\ {} [ _ ] _ . _ / _} "[$net getName]_tree_root"]
        set input [insert_leaf_buffer $upper_cell $loads $name SIGNAL [lrange $driver 1 2]]
        $input connect $net
        incr buffers
        incr level
    }
    return [list $buffers $level]
}

# Reset nets are found by their loads, since each release stage reaches its
# unit through the test-mode bypass after it
# Sorted by name: a sort of the net handles follows their addresses, which
# change from run to run, and the order of the trees sets the order of the
# new instances and with it the placement
set tree_nets {}
foreach name [lsort -unique [lmap net $enables {$net getName}]] {
    lappend tree_nets [$block findNet $name]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr resets
        }
    }
    if {$resets > 8 * $leaf_size} {
        lappend tree_nets $net
    }
}
foreach net $tree_nets {
    lassign [build_fanout_tree $net $leaf_cell $upper_cell $leaf_size $row_cuts] buffers levels
    utl::report "Fanout tree [$net getName]: $buffers buffers in $levels levels"
}
