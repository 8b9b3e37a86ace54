# ============================================================================
# clock_tree.tcl : insertion delay and skew over every clock sink
# ============================================================================

# Run by check-clock in scripts/checks.mk with one openroad session a corner,
# because a multi-corner session mixes the corners in clock latency. Arrivals
# are late ones, with the derates of the constraints.

proc fail {message} {
    puts "check-clock FAIL: $message"
    exit 1
}

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_SDC CLOCK_NAMES CLOCK_MAX_INSERTION_NS CLOCK_MAX_SKEW_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION_NS)
set max_skew $::env(CLOCK_MAX_SKEW_NS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# The kit characterizes its SRAMs fast at -55 C and its cells fast at -40 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_db $::env(CLOCK_DB)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach macro [dict keys $macros] {
    set path $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    if {![file isfile $path]} {
        fail "$path is missing"
    }
    read_liberty $path
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file isfile $::env(CLOCK_SPEF)]} {
        fail "$::env(CLOCK_SPEF) is missing"
    }
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ----------------------------------------------------------------------------
# Arrival of the rising edge at every register and SRAM clock pin
# ----------------------------------------------------------------------------

# Clock gates are part of the tree and all_registers leaves them out
set failures 0
set judged 0
set clocked 0
foreach clock_name $::env(CLOCK_NAMES) {
    if {[get_clocks -quiet $clock_name] eq ""} {
        fail "the constraints have no clock $clock_name"
    }
    set sinks [get_pins [all_registers -clock $clock_name -clock_pins]]
    if {[llength $sinks] == 0} {
        fail "$clock_name reaches no register"
    }
    incr clocked [llength $sinks]
    set earliest ""
    set latest ""
    set missing 0
    set macro_pins 0
    foreach pin $sinks {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
            incr macro_pins
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr missing
            continue
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$missing} {
        fail "$missing sinks of $clock_name have no arrival at the $corner corner"
    }

    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set verdict PASS
    if {$insertion >= $max_insertion || $skew >= $max_skew} {
        set verdict FAIL
        incr failures
    }
    puts [format "check-clock %s: %-10s %-4s %5d sinks (%d SRAM)  insertion %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)" \
        $verdict $clock_name $corner [llength $sinks] $macro_pins $insertion $max_insertion $skew $max_skew]
    puts [format "    earliest %.3f ns at %s" {*}$earliest]
    puts [format "    latest   %.3f ns at %s" {*}$latest]
    incr judged
}

puts "    late arrivals with the constraints' derates, wires $wires, [file tail $::env(CLOCK_DB)]"
set all_sinks [llength [get_pins [all_registers -clock_pins]]]
if {$clocked != $all_sinks} {
    fail "[expr {$all_sinks - $clocked}] of $all_sinks register clock pins belong to no judged clock"
}
if {$failures || $judged == 0} {
    exit 1
}
