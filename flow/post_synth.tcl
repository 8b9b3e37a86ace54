# ============================================================================
# post_synth.tcl : synthesized netlist without ABC's buffers
# ============================================================================

# ABC's buffering pass leaves roughly one buffer for every logic cell. They
# are removed here, as the floorplan step would do anyway, and this netlist
# is the one that sign-off counts and proves against the RTL.
remove_buffers
write_verilog $::env(RESULTS_DIR)/1_synth.v
