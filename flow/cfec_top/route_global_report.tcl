# =============================================================================
# route_global_report.tcl  Top clocks and slack on the global routes
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl

puts "Global route timing"
cfec_report_clocks
cfec_report_slack
