# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# This runs before the power grid, because scan_replace fails on this kit once
# the grid exists. Chains are stitched by location after global placement.
set_dft_config -max_chains $::env(ARU_SCAN_CHAINS) -clock_mixing no_mix
scan_replace
