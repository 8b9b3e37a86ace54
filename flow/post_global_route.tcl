# ============================================================================
# post_global_route.tcl : clock balance, repair and antennas on the routes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock balance on the global routes
# ----------------------------------------------------------------------------

# Clock nets that cross an SRAM row detour through the row gaps, which the
# placement estimate of the tree stage misses. The global routes show the
# detours, so the sinks are brought into their final window here, and setup
# and hold are repaired again against the balanced tree.
source $::env(ARU_FLOW)/clock_balance.tcl
balance_clock_tree 0.25 -global_routing clock_route_delay

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A margin of 30% on the ratio leaves room for the detailed routes, which
# run longer than their guides
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
