# ============================================================================
# aru_func.sdc : functional mode, 120 MHz core and 50 MHz fabric
# ============================================================================

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 8.333 [get_ports core_clk]
create_clock -name fabric_clk -period 20.0  [get_ports fabric_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan is idle and the reset synchronizer is in the path
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/aru_interfaces.sdc
