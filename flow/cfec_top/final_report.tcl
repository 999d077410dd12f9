# =============================================================================
# final_report.tcl  Top timing and clocks on extracted wires
# =============================================================================

# The flow reads the parasitics for one corner only, which leaves the fast
# corner's hold a few ps off sign-off. They are read again for each.
source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "Final timing, setup at the slow corner and hold at the fast one"
cfec_report_slack
cfec_report_clocks
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
