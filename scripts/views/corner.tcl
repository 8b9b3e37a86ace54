# ============================================================================
# corner.tcl : routed macro at one corner with its parasitics
# ============================================================================

# A session holds one corner only, because with several loaded the fast
# corner's clock-to-output takes the slow corner's clock latency. The
# caller reads the parasitics after the constraints, because the timer
# reduces each net with the loads that are set when it first times it.

foreach name {VIEWS_DB VIEWS_CORNER VIEWS_SPEF VIEWS_SDC VIEWS_CELL_LIBS VIEWS_SRAM_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}

# The kit characterizes its SRAMs fast at -55 C and its cells fast at -40 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(VIEWS_CORNER)]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $::env(VIEWS_CORNER)]

foreach path [list $::env(VIEWS_DB) $::env(VIEWS_SPEF) $::env(VIEWS_CELL_LIBS)/sg13g2_stdcell_$cell_corner.lib] {
    if {![file isfile $path]} {
        puts "ERROR: $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

suppress_message STA 1212
read_liberty $::env(VIEWS_CELL_LIBS)/sg13g2_stdcell_$cell_corner.lib
read_db $::env(VIEWS_DB)

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [[$inst getMaster] getName] 1
    }
}
foreach macro [dict keys $macros] {
    read_liberty $::env(VIEWS_SRAM_LIBS)/${macro}_$sram_corner.lib
}
