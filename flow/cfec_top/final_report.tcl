# =============================================================================
# final_report.tcl  Top timing and clocks on extracted wires
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
source $::env(CFEC_ROOT)/flow/extraction.tcl

# The final timing reads OpenROAD's extraction, and 6_final.spef keeps the
# router's own, because OpenROAD's leaves out the PHY nets, which have no
# wire of the top, and the route gate looks for every net. The flow reads
# the parasitics for one corner only, which leaves the fast corner's hold a
# few ps off sign-off, so they are read again for each.
set platform $::env(FLOW_HOME)/platforms/asap7
set spef $::env(RESULTS_DIR)/6_final_openroad.spef
cfec_extract $::env(RESULTS_DIR)/6_final.def $spef \
    [list $platform/lef/fakeram7_64x256.lef $::env(CFEC_LANE_VIEWS)/cfec_lane.lef]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick as they are read: read before the wires,
# they picked another register than sign-off does (566.2 against 556.7 ps
# at SS on release 1.2's top). They are read again on the wires, and the
# wires once more for the constraints' port loads.
set ::clock_tree_built 1
read_sdc $::env(CFEC_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

puts "Final timing, setup at the slow corner and hold at the fast one"
cfec_report_slack
cfec_report_clocks
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
