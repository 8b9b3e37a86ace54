# ============================================================================
# report_place.tcl : placed timing of mode func at the slow corner
# ============================================================================

# Run by 'make run' of the flow. The functional SDC is read again so that
# case analysis, derates and uncertainty are those of sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(ARU_ROOT)/constraints/aru_func.sdc
estimate_parasitics -placement

report_design_area
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 \
    -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
