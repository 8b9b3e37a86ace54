# ============================================================================
# post_place.tcl : setup repair on the legalized placement
# ============================================================================

# The placer is not timing driven here, because the scan stitch follows global
# placement. Fanout trees from repair_design start as buf_1 chains, so one round
# of setup repair sizes them before the clock tree is built.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
