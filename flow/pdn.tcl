# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 stripes and Metal5 straps over SRAMs
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# The TopMetal1 stripes are the macro's supply pins. TopMetal2 is left to the
# chip, which drops its own straps across them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
    -spacing 4.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4 inside the
# macro. Horizontal Metal5 straps cross all of them and carry them up to the
# TopMetal1 stripes. Metal5 is the only horizontal layer over an SRAM, so the
# straps keep a 40 um pitch, placed so that each VDD strap lies wholly on
# VDD! or on VDDARRAY! and never across the 6.6 um gap between them.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_cells [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $sram_cells] -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.6 -pitch 40.0 -offset 16.0 -spacing 2.4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
