# ============================================================================
# aru_flow.sdc : constraints for synthesis, placement and repair
# ============================================================================

source constraints/aru_func.sdc

# The flow times scan_en and test_mode as ordinary inputs at the functional
# clocks, so that shift paths and the reset bypass get their hold and slew
# repair too. Sign-off holds them by case analysis in aru_func.sdc and aru_shift.sdc.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
