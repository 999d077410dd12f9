# =============================================================================
# cfec_lane_flow.sdc  Lane constraints for placement and routing
# =============================================================================

source constraints/cfec_lane_func.sdc

# The flow leaves scan_en free, so that repair builds a buffer tree on it and
# fixes hold on the shift paths too. Sign-off holds it in each mode. It gets
# no input delay here, because that would time it against the functional
# clocks of every domain, which neither mode does.
unset_case_analysis [get_ports scan_en]

# Repair holds the receive and transmit inputs from their clock's edge at
# the pin, as scan shift does, which is tighter than the functional window.
set_input_delay -clock rx_fclk -min 0.0 [get_ports {rx_data[*] rx_grade[*] scan_in[0]}]
set_input_delay -clock tx_clk  -min 0.0 [get_ports {scan_in[1]}]
