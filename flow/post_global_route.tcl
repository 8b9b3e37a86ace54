# ============================================================================
# post_global_route.tcl : antenna repair on the global routes
# ============================================================================

# A margin of 30% on the ratio leaves room for the detailed routes, which
# run longer than their guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
