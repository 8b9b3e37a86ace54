# ============================================================================
# functional_eco.tcl : patched register cones on the released database
# ============================================================================

# Run by 'make eco-layout' through the flow's 'run' target in the variant
# spot_count, on a copy of the signed-off database of release 1.1. The base
# has no spare cells, so new cells take free sites and every layer may change.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_released.odb 6_released.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set prefix spot_eco

# ----------------------------------------------------------------------------
# Patch script from the two netlists
# ----------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/eco_db_nets.txt w]
foreach net [$block getNets] {
    puts $stream [$net getName]
}
close $stream

exec python3 $::env(ARU_ROOT)/eco/cone_patch.py \
    --old $::env(ARU_ECO_OLD_NETLIST) --new $::env(RESULTS_DIR)/1_synth.v \
    --liberty {*}$::env(ARU_ECO_LIBERTY) --db-nets $::env(RESULTS_DIR)/eco_db_nets.txt --prefix $prefix \
    --tcl $::env(RESULTS_DIR)/eco_patch.tcl --summary $::env(REPORTS_DIR)/eco_patch.json >@ stdout

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set touched {}
set new_cells {}
set released_nets {}

proc eco_new_net {name} {
    odb::dbNet_create $::block $name
    lappend ::touched $name
}

proc eco_net {name} {
    return [$::block findNet $name]
}

proc eco_existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 41 "ECO: net $name of the released netlist is not in the database."
    }
    lappend ::touched $name
    return $net
}

proc eco_output_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        utl::error FLW 42 "ECO: no net on $inst_name/$pin."
    }
    set net [[$inst findITerm $pin] getNet]
    lappend ::touched [$net getName]
    return $net
}

# Inputs reach the logic through the port buffers of the flow
proc eco_input_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 43 "ECO: no port $port."
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    lappend ::touched [$net getName]
    return $net
}

proc eco_tie_net {value} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set pin [expr {$value ? "L_HI" : "L_LO"}]
    set name ${::prefix}_tie_$value
    if {[$::block findNet ${name}_net] eq "NULL"} {
        set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
        lappend ::new_cells $inst
        set ::is_new($name) 1
        eco_new_net ${name}_net
        [$inst findITerm $pin] connect [$::block findNet ${name}_net]
    }
    return [$::block findNet ${name}_net]
}

proc eco_new_cell {master_name name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 44 "ECO: no cell $master_name."
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    set ::is_new($name) 1
}

proc eco_reconnect {inst_name pin net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        utl::error FLW 45 "ECO: no register $inst_name."
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::released_nets [$old getName]
        lappend ::touched [$old getName]
    }
    $iterm disconnect
    $iterm connect $net
}

# Fillers go before the router's incremental pass, and no other cell is
# deleted during it: the antenna repair after it kept a record of the cells
# and crashed on one that had been deleted in the pass
remove_fillers
global_route -start_incremental
source $::env(RESULTS_DIR)/eco_patch.tcl
utl::report "ECO: [llength $new_cells] cells added, [llength $released_nets] register inputs moved to new logic"

# ----------------------------------------------------------------------------
# Cells that drive nothing any more
# ----------------------------------------------------------------------------

# They are disconnected here and deleted once the routing is done

# Antenna diodes of a net go with its driver
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            return 1
        }
    }
    return 0
}

set removed {}
set dead_nets {}
set work [lsort -unique $released_nets]
while {[llength $work] > 0} {
    set name [lindex $work 0]
    set work [lrange $work 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
            lappend inputs [$input getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [[$iterm getInst] getName]
            [$iterm getInst] setPlacementStatus PLACED
            $iterm disconnect
        }
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            $iterm disconnect
        }
    }
    lappend removed [$driver getName]
    lappend dead_nets $name
    lappend touched $name
    foreach input $inputs {
        lappend work $input
        lappend touched $input
    }
}
set stream [open $::env(REPORTS_DIR)/eco_removed.txt w]
puts $stream [join [lsort $removed] "\n"]
close $stream
utl::report "ECO: [llength $removed] cells removed, listed in eco_removed.txt"

# ----------------------------------------------------------------------------
# Placement beside the logic that each new cell reads and drives
# ----------------------------------------------------------------------------

# Cells that only touch other new cells take their places from them, so the
# averages are repeated until every cell has one
foreach inst $new_cells {
    set placed($inst) 0
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ([info exists placed($neighbour)] && !$placed($neighbour))} {
                    continue
                }
                lassign [$neighbour getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            set placed($inst) 1
        }
    }
}
foreach inst $new_cells {
    if {!$placed($inst)} {
        utl::error FLW 46 "ECO: [$inst getName] has no placed neighbour."
    }
}

# ----------------------------------------------------------------------------
# Fanout
# ----------------------------------------------------------------------------

# Synthesis leaves the fanout to the flow's repair, and the kit limits every
# output to 8 loads. So each touched net with more loads gets buf_4 drivers,
# one for every eight loads taken in order along the diagonal, placed at
# their loads' centre. A driver left with more than 8 buffers is split again.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc diagonal {iterm} {
    lassign [$iterm getAvgXY] valid x y
    return [expr {$x + $y}]
}

set buffer_master [$db findMaster sg13g2_buf_4]
set buffer_count 0
set split 1
while {$split} {
    set split 0
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [signal_loads $net]
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -command {apply {{a b} {expr {[diagonal $a] - [diagonal $b]}}}} $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            set buffer_name ${prefix}_buffer_$buffer_count
            set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
            set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $buffer_net
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] valid x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $buffer_net
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            set is_new($buffer_name) 1
            lappend touched ${buffer_name}_net
            incr buffer_count
        }
        set split 1
    }
}
utl::report "ECO: $buffer_count buf_4 drivers on nets over 8 loads"

# Only the new cells move: every other cell is locked while they are legalized
set status {}
foreach inst [$block getInsts] {
    if {![info exists is_new([$inst getName])]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets, antennas and fill
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::report "ECO: $rerouted nets routed again"

global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {$round < 3 && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 47 "The ECO left unrouted nets."
}

foreach name $removed {
    odb::dbInst_destroy [$block findInst $name]
}
foreach name $dead_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set stream [open $::env(REPORTS_DIR)/eco_figures.txt w]
puts $stream "cells_added [llength $new_cells]"
puts $stream "cells_removed [llength $removed]"
puts $stream "nets_rerouted $rerouted"
close $stream

orfs_write_db $::env(RESULTS_DIR)/6_functional.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_functional.sdc
