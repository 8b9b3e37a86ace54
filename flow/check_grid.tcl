# ============================================================================
# check_grid.tcl : stop on an unconnected supply
# ============================================================================

# Every SRAM supply pin and every cell rail must reach the TopMetal1 pins.
# check_power_grid stops the flow on a floating shape or instance.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::error FLW 5 "Supply pin [$inst getName]/[$mterm getName] is not connected."
        }
    }
}
