# =============================================================================
# cfec_lane_flow.sdc  Lane constraints for placement and routing
# =============================================================================

source constraints/cfec_lane_func.sdc

# The flow leaves scan_en free, so that repair builds a buffer tree on it and
# fixes hold on the shift paths too. Sign-off holds it in each mode. It gets
# no input delay here, because that would time it against the functional
# clocks of every domain, which neither mode does.
unset_case_analysis [get_ports scan_en]
