# ============================================================================
# post_global_route.tcl : antenna repair on the global routes
# ============================================================================

# Clock balancing on the global routes was tried here and dropped: each
# round of delay buffers moved the incremental routes of the clock nets,
# and the latest sink rose from 2.8 ns to 4.4 ns over ten rounds (run 14).

# A margin of 30% on the ratio leaves room for the detailed routes, which
# run longer than their guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
