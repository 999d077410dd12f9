# =============================================================================
# cfec_lane_func.sdc  Lane constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period  675.6 [get_ports core_clk]
create_clock -name rx_fclk  -period 1000.0 [get_ports rx_fclk]
create_clock -name tx_clk   -period 1000.0 [get_ports tx_clk]

# tx_fwd_clk is tx_clk inverted by the clock inverter beside the launch bank,
# and the PHY captures tx_data with it at the pins.
create_generated_clock -name tx_fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert \
    [get_ports tx_fwd_clk]

set_clock_uncertainty -setup 20.3 [get_clocks core_clk]
set_clock_uncertainty -setup 30.0 [get_clocks {rx_fclk tx_clk tx_fwd_clk}]
set_clock_uncertainty -hold  10.0 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode, so every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads, derates and crossings
# -----------------------------------------------------------------------------

# Sessions that write the lane's timing views set cfec_no_drivers, because a
# driving cell on the clock ports would be counted into every arc of the view.
if {![info exists ::cfec_no_drivers]} {
    source constraints/cfec_lane_drivers.sdc
}
source constraints/cfec_lane_common.sdc

# -----------------------------------------------------------------------------
# PHY receive (rx_fclk)
# -----------------------------------------------------------------------------

# The PHY window is given at the pins: data valid 400 ps after rx_fclk rises
# there, and held 80 ps past the next edge.
set phy_receive [get_ports {rx_data[*] rx_grade[*]}]
set_input_delay -clock rx_fclk -max 400.0 $phy_receive
set_input_delay -clock rx_fclk -min  80.0 $phy_receive

# -----------------------------------------------------------------------------
# PHY transmit (tx_clk, tx_fwd_clk)
# -----------------------------------------------------------------------------

# tx_data and tx_fwd_clk must reach the pins within 50 ps of each other. The
# data is compared with the forwarded clock's falling edge, the one that the
# launching tx_clk edge makes, so setup moves back to that edge (multicycle 0)
# and hold follows it (multicycle -1). The PHY captures the row on the rising
# edge half a period later, whose setup and hold the window guarantees
# (Cunner-FEC specification, section 10.3).
set phy_transmit [get_ports {tx_data[*]}]
set_output_delay -clock tx_fwd_clk -clock_fall -max -50.0 $phy_transmit
set_output_delay -clock tx_fwd_clk -clock_fall -min  50.0 $phy_transmit
set_multicycle_path -setup  0 -to $phy_transmit
set_multicycle_path -hold  -1 -to $phy_transmit

# -----------------------------------------------------------------------------
# Flit and register ports (core_clk)
# -----------------------------------------------------------------------------

# Both sides register these ports, and one net of top-level routing joins a
# top flop to a lane flop. The top is given 270 ps of the period for its flop
# and route, and the lane the rest less uncertainty (385.3 ps).
set core [at_mean_arrival core_clk]
set north_inputs  [get_ports {txf_valid txf_flit[*] txf_flush txf_epoch cfg_grade_threshold[*]}]
set north_outputs [get_ports {rxf_valid rxf_flit[*] rxf_status[*] txf_take txf_take_epoch \
                              evt_locked evt_slip}]
set_input_delay  {*}$core -max 270.0 $north_inputs
set_input_delay  {*}$core -min   0.0 $north_inputs
set_output_delay {*}$core -max 270.0 $north_outputs
set_output_delay {*}$core -min   0.0 $north_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chain 0 is on rx_fclk, chain 1 on tx_clk, chains 2 and 3 on core_clk. Each
# port has 30% of its clock's period outside.
set receive  [at_mean_arrival rx_fclk]
set transmit [at_mean_arrival tx_clk]
set_input_delay  {*}$receive  -max 300.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$transmit -max 300.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$core     -max 202.7 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay  {*}$receive  -min   0.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$transmit -min   0.0 [get_ports {scan_in[1]}]
set_input_delay  {*}$core     -min   0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$receive  -max 300.0 [get_ports {scan_out[0]}]
set_output_delay {*}$transmit -max 300.0 [get_ports {scan_out[1]}]
set_output_delay {*}$core     -max 202.7 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$receive  -min   0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$transmit -min   0.0 [get_ports {scan_out[1]}]
set_output_delay {*}$core     -min   0.0 [get_ports {scan_out[2] scan_out[3]}]
