# ============================================================================
# check_constraints.tcl : unmatched constraints and unconstrained endpoints
# ============================================================================

# Run by 'make run' of the flow with ARU_CHECK_SDC naming one mode's SDC. The
# placed database already carries the stitched scan chains.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A query that matches nothing stops the check instead of being dropped
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {[llength $found] == 0} {
            utl::error FLW 10 "QUERY $args in $::env(ARU_CHECK_SDC) matches nothing."
        }
        return $found
    }]
}

read_sdc $::env(ARU_CHECK_SDC)
estimate_parasitics -placement

if {![check_setup -verbose]} {
    utl::error FLW 11 "check_setup finds unconstrained or unclocked paths under $::env(ARU_CHECK_SDC)."
}

utl::report "Constraints of $::env(ARU_CHECK_SDC) are matched and complete."
