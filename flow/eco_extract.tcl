# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the repair ECO
# ============================================================================

# Extraction as the sign-off command does it: the platform's rules, with
# capacitance times 1.12 at the slow corner and times 0.88 at the fast one.
# It runs in a session of its own, because the extractor reorders the wires
# in the database, which the detailed router then refuses (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_eco_in_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/6_eco_in_fast.spef
