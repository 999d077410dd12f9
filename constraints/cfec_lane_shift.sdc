# =============================================================================
# cfec_lane_shift.sdc  Lane constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name rx_fclk  -period 10000.0 [get_ports rx_fclk]
create_clock -name tx_clk   -period 10000.0 [get_ports tx_clk]

# tx_fwd_clk is tx_clk inverted by the clock inverter beside the launch bank.
create_generated_clock -name tx_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert \
    [get_ports tx_fwd_clk]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold   10.0 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift holds scan_en high, so every scan flop takes SI and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads, derates and crossings
# -----------------------------------------------------------------------------

# Sessions that write the lane's timing views set cfec_no_drivers, because a
# driving cell on the clock ports would be counted into every arc of the view.
if {![info exists ::cfec_no_drivers]} {
    source constraints/cfec_lane_drivers.sdc
}
source constraints/cfec_lane_common.sdc

# Scan shift loads every output with 10 fF, the PHY's too.
set_load -pin_load 10.0 [get_ports {tx_data[*] tx_fwd_clk}]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Every port has 30% of its clock's period outside, counted from the mean
# clock arrival at the lane's registers.
set receive  [at_mean_arrival rx_fclk]
set transmit [at_mean_arrival tx_clk]
set core     [at_mean_arrival core_clk]

set receive_inputs  [get_ports {rx_data[*] rx_grade[*] scan_in[0]}]
set transmit_inputs [get_ports {scan_in[1]}]
set core_inputs     [get_ports {txf_valid txf_flit[*] txf_flush txf_epoch cfg_grade_threshold[*] \
                                scan_in[2] scan_in[3]}]
set_input_delay {*}$core     -max 3000.0 $core_inputs
set_input_delay {*}$core     -min    0.0 $core_inputs

# The receive and transmit inputs count from the clock's edge at its pin,
# earlier than the mean arrival by the lane's own insertion (under 300 ps).
# At the top these ports are drawn on the lane's pins, and the top counts
# their budget from its mean arrival at the lane's clock pin, which leaves
# the lane's insertion out, so the lane must meet hold from the pin edge.
set_input_delay -clock rx_fclk -max 3300.0 $receive_inputs
set_input_delay -clock tx_clk  -max 3300.0 $transmit_inputs
set_input_delay -clock rx_fclk -min    0.0 $receive_inputs
set_input_delay -clock tx_clk  -min    0.0 $transmit_inputs

set receive_outputs  [get_ports {scan_out[0]}]
set transmit_outputs [get_ports {tx_data[*] scan_out[1]}]
set core_outputs     [get_ports {rxf_valid rxf_flit[*] rxf_status[*] txf_take txf_take_epoch \
                                 evt_locked evt_slip scan_out[2] scan_out[3]}]
set_output_delay {*}$receive  -max 3000.0 $receive_outputs
set_output_delay {*}$transmit -max 3000.0 $transmit_outputs
set_output_delay {*}$core     -max 3000.0 $core_outputs
set_output_delay {*}$receive  -min    0.0 $receive_outputs
set_output_delay {*}$transmit -min    0.0 $transmit_outputs
set_output_delay {*}$core     -min    0.0 $core_outputs
