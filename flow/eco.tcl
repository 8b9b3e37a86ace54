# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

# Run by 'make eco' through the flow's 'run' target in the variant eco, on a
# copy of the routed database of the base variant, after eco_extract.tcl
# has written its parasitics. The placement and global-route estimates
# missed the detours of long nets around the SRAM rows, so the routed
# database still breaks slew, capacitance and setup limits.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set_propagated_clock [all_clocks]
remove_fillers

# Placement estimates first, so that nets which the repair creates or
# changes are timed with wire. The extracted parasitics then replace the
# estimates of every routed net. Without the estimates, run 26 timed such
# nets with no wire at all (EST-0027) and left setup misses behind.
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_in_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_in_fast.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# A round repairs only a database that fails
# ----------------------------------------------------------------------------

# A round that repairs a database which already meets its limits can lose
# what it had: in run 30, round 3 began at +0.110 ns of setup and +0.060 ns
# of hold, gave one slow net a buf_8 driver and resized cells for the setup
# margin, and round 4 began at -0.141 ns once the changed nets were routed.
# So a round that begins with setup and hold above these margins and with no
# pin over its slew or capacitance limit writes the database unchanged. The
# margins cover the difference to the sign-off run's timing, 1 ps of setup
# and 8 ps of hold in run 29, where the ECO's extraction read +0.204 ns and
# +0.081 ns and sign-off +0.204 ns and +0.073 ns.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
report_check_types -max_slew -max_capacitance -max_count 5000 -digits 6 \
    > $::env(REPORTS_DIR)/eco_limits_$::env(ARU_ECO_ROUND).rpt
set over_limit 0
set stream [open $::env(REPORTS_DIR)/eco_limits_$::env(ARU_ECO_ROUND).rpt]
foreach line [split [read $stream] "\n"] {
    if {[regexp {\((VIOLATED|MET)\)} $line]} {
        if {![regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
            utl::error FLW 32 "Cannot read the limit line '$line'."
        }
        if {$slack < 0} {
            incr over_limit
        }
    }
}
close $stream
if {$setup_slack >= 0.05 && $hold_slack >= 0.03 && $over_limit == 0} {
    utl::report [format "ECO: setup %.3f ns, hold %.3f ns and no pin over a limit, so the round leaves the database unchanged" \
        $setup_slack $hold_slack]
    file copy -force $::env(RESULTS_DIR)/6_eco_in.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_eco_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}
utl::report [format "ECO: setup %.3f ns, hold %.3f ns, %d pins over a limit" $setup_slack $hold_slack $over_limit]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Nets are compared by their pins, cell types and places before and after,
# and the routes of every changed net are removed, so that the router
# rebuilds them and leaves the rest as they are
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
        }
        dict set signatures [$net getName] $pins
    }
    return $signatures
}

set before [net_signatures]
global_route -start_incremental

# One pass of clock balancing on the extracted parasitics, in the first
# round only. Only the nets around the inserted buffers are routed again, so
# the other clock routes keep the delays that were balanced against. Over
# three rounds of run 20 the passes stacked eight delay buffers (1.0 ns) on
# a branch next to the pin, which then held the latest sink at the slow corner.
source $::env(ARU_FLOW)/clock_balance.tcl
if {$::env(ARU_ECO_ROUND) == 1} {
    balance_clock_tree 0.25 "" clock_eco$::env(ARU_ECO_ROUND)_delay 1
}

# Rerouting the changed nets cost the first trial 0.6 ns of its setup
# repair (-0.23 ns estimated, -0.84 ns extracted), so setup is repaired
# with a margin and over every failing endpoint
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(TNS_END_PERCENT)    100

# No buffer is removed: the buf_8 drivers inserted below sit on nets that
# have no route yet, and in run 44 the setup repair removed one and stopped
# with GRT-0703 (no route segment at a pin) on the merged net.
set ::env(SKIP_BUFFER_REMOVAL) 1

# Long nets get repeaters every 1471 um at most, the length below which the
# resizer finds that repeaters add delay on this kit (RSZ-0065). At 500 um
# run 18 got 1,284 buf_1 repeaters whose new nets the repair saw without
# parasitics, and each took about 1 ns once routed.
repair_design -verbose -max_wire_length 1471

# Drivers that the resizer could not buffer (RSZ-0075, makeBufferedNet
# failed) kept their slew and capacitance misses in run 19, such as a nor4_2
# on 176 fF with 2.3 ns of slew, and SRAM outputs on 70 fF. Each such signal
# net gets buf_8 drivers beside its driving pin, one for every eight of its
# loads, split by place.
#
# The pins are read from the listing of the worst pins, not from the
# violator report, because the violator report leaves out capacitance misses
# of under 1 fF: run 24 signed off with an SRAM output 0.98 fF over its
# 64 fF that no round had listed. A pin within 2% of its limit is taken as
# well, as a margin for the nets that the last round routes again.
proc electrical_violators {file} {
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 6 > $file
    set stream [open $file]
    set names {}
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> name limit slack]
                && $slack < 0.02 * $limit} {
            lappend names $name
        }
    }
    close $stream
    if {[llength $names] == 0} {
        utl::report "ECO: no pin within 2% of its slew or capacitance limit"
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1} {
            lappend nets [get_full_name [get_nets -of_objects $pins]]
        }
    }
    return [lsort -unique $nets]
}

# The repair times a net that it changes with placement estimates, which
# miss a route around an SRAM. In run 27 a nor4_2 drove 168 fF of such a
# route with 2.3 ns of slew, and each round resized it, read the path as
# met, and found it 0.9 ns short again once routed. The extracted
# parasitics show these nets, so each net on a path within the setup margin
# whose driver slew exceeds 1 ns gets buf_8 drivers as well.
proc slow_path_nets {margin} {
    set nets {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > 1.0} {
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    return [lsort -unique $nets]
}

set electrical_nets [electrical_violators $::env(REPORTS_DIR)/eco_electrical_$::env(ARU_ECO_ROUND).rpt]
set slow_nets [slow_path_nets $::env(SETUP_SLACK_MARGIN)]
utl::report "ECO: [llength $electrical_nets] nets near a slew or capacitance limit, [llength $slow_nets] slow nets on paths within the setup margin"

set split_count 0
foreach net_name [lsort -unique [concat $electrical_nets $slow_nets]] {
    set net [get_nets $net_name]
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] valid x y
    set sorted [lsort -command {apply {{a b} {
        lassign [[sta::sta_to_db_pin $a] getAvgXY] va ax ay
        lassign [[sta::sta_to_db_pin $b] getAvgXY] vb bx by
        expr {$ax + $ay < $bx + $by ? -1 : 1}
    }}} $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first 8} {
        set name eco$::env(ARU_ECO_ROUND)_split_$split_count
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
            -load_pins [lrange $sorted $first [expr {$first + 7}]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $name -net_name ${name}_net
        incr split_count
    }
}
utl::report "ECO: $split_count buf_8 drivers on those nets"

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
utl::report "ECO: $changed nets changed"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing, antennas and fill
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set round 0
while {$round < 3 && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 31 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
