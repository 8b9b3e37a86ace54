# ============================================================================
# aru_pair.sdc : core clock of two abutted aru instances
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# The chip's tree brings core_clk to both instances anywhere in the window
# of the specification's clock figures (insertion under 2.7 ns, skew 0.6 ns).
# Each instance's own tree is inside its model. The window is common to both
# instances, so path pessimism removal takes it back out of the hop.
set_clock_latency -source -early 2.1 [get_clocks core_clk]
set_clock_latency -source -late  2.7 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------

# OCV between the two instances' trees: the derate of the models' cell arcs
# reaches their clock-to-output, and their checks already hold the macro's
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
