# ============================================================================
# aru_shift.sdc : scan shift mode, both clocks at 25 MHz
# ============================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop shifts, every clock gate is open and the reset comes straight from the pin
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/aru_interfaces.sdc
