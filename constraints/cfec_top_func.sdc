# =============================================================================
# cfec_top_func.sdc  Top constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period  675.6 [get_ports core_clk]
create_clock -name hclk     -period 1250.0 [get_ports hclk]

for {set group 0} {$group < 8} {incr group} {
    create_clock -name rx_fclk_$group -period 1000.0 [get_ports "rx_fclk\[$group\]"]
    create_clock -name tx_clk_$group  -period 1000.0 [get_ports "tx_clk\[$group\]"]

    # tx_fwd_clk is tx_clk inverted inside the lane, beside its launch bank,
    # and the PHY captures tx_data with it at the pins.
    create_generated_clock -name tx_fwd_clk_$group -source [get_ports "tx_clk\[$group\]"] \
        -divide_by 1 -invert [get_ports "tx_fwd_clk\[$group\]"]
}

set_clock_uncertainty -setup 20.3 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks hclk]
set_clock_uncertainty -setup 30.0 [get_clocks {rx_fclk_* tx_clk_* tx_fwd_clk_*}]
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

source constraints/cfec_top_drivers.sdc
source constraints/cfec_top_common.sdc

# -----------------------------------------------------------------------------
# PHY receive (rx_fclk_g)
# -----------------------------------------------------------------------------

# The PHY window is given at the pins: data valid 400 ps after rx_fclk rises
# there, and held 80 ps past the next edge.
for {set group 0} {$group < 8} {incr group} {
    set phy_receive {}
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend phy_receive "rx_data\[[expr {80 * $group + $bit}]\]"
    }
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend phy_receive "rx_grade\[[expr {10 * $group + $bit}]\]"
    }
    set_input_delay -clock rx_fclk_$group -max 400.0 [get_ports $phy_receive]
    set_input_delay -clock rx_fclk_$group -min  80.0 [get_ports $phy_receive]
}

# -----------------------------------------------------------------------------
# PHY transmit (tx_clk_g, tx_fwd_clk_g)
# -----------------------------------------------------------------------------

# tx_data and tx_fwd_clk must reach the pins within 50 ps of each other. The
# data is compared with the forwarded clock's falling edge, the one that the
# launching tx_clk edge makes, so setup moves back to that edge (multicycle 0)
# and hold follows it (multicycle -1).
for {set group 0} {$group < 8} {incr group} {
    set phy_transmit {}
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend phy_transmit "tx_data\[[expr {80 * $group + $bit}]\]"
    }
    set_output_delay -clock tx_fwd_clk_$group -clock_fall -max -50.0 [get_ports $phy_transmit]
    set_output_delay -clock tx_fwd_clk_$group -clock_fall -min  50.0 [get_ports $phy_transmit]
}
set_multicycle_path -setup  0 -to [get_ports {tx_data[*]}]
set_multicycle_path -hold  -1 -to [get_ports {tx_data[*]}]

# -----------------------------------------------------------------------------
# Network-on-chip streams (core_clk)
# -----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set noc_inputs  [get_ports {noc_rx0_ready noc_rx1_ready noc_tx0_valid noc_tx1_valid \
                            noc_tx0_data[*] noc_tx1_data[*]}]
set noc_outputs [get_ports {noc_rx0_valid noc_rx1_valid noc_rx0_data[*] noc_rx1_data[*] \
                            noc_tx0_ready noc_tx1_ready}]
set_input_delay  {*}$core -max 300.0 $noc_inputs
set_input_delay  {*}$core -min   0.0 $noc_inputs
set_output_delay {*}$core -max 300.0 $noc_outputs
set_output_delay {*}$core -min   0.0 $noc_outputs

# -----------------------------------------------------------------------------
# AHB-Lite (hclk)
# -----------------------------------------------------------------------------

# hresetn is released on an hclk edge and acts as a synchronous reset of the
# slave, so it is timed like any other input with 30% of the period outside.
set bus [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hsel ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hwrite \
                            ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$bus -max 625.0 $ahb_inputs
set_input_delay  {*}$bus -min   0.0 $ahb_inputs
set_output_delay {*}$bus -max 625.0 $ahb_outputs
set_output_delay {*}$bus -min   0.0 $ahb_outputs
set_input_delay  {*}$bus -max 375.0 [get_ports hresetn]
set_input_delay  {*}$bus -min   0.0 [get_ports hresetn]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset inputs are asynchronous, and the common constraints bound them by
# set_max_delay. Each also gets an input delay of 0 on its own domain's
# clock, because the lanes' timing views check their reset pins against that
# clock and leave a pin with an unclocked arrival unconstrained. The delay
# counts from the clock's edge at its port and not from the mean arrival,
# because the bound ignores clock latency: it then holds the reset's wire
# and buffers from the port to each synchronizer and lane pin.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
for {set group 0} {$group < 8} {incr group} {
    set_input_delay -clock rx_fclk_$group 0.0 [get_ports "rx_rst_n\[$group\]"]
    set_input_delay -clock tx_clk_$group  0.0 [get_ports "tx_rst_n\[$group\]"]
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Lane g's chains are scan_in[4g+3:4g]: rx_fclk_g, tx_clk_g and two on
# core_clk. Chains 32 to 37 are the top's on core_clk and 38 its hclk chain.
# Each port has 30% of its clock's period outside.
for {set group 0} {$group < 8} {incr group} {
    set receive  [at_mean_arrival rx_fclk_$group]
    set transmit [at_mean_arrival tx_clk_$group]
    set chain    [expr {4 * $group}]
    set core_inputs  [get_ports [list "scan_in\[[expr {$chain + 2}]\]" "scan_in\[[expr {$chain + 3}]\]"]]
    set core_outputs [get_ports [list "scan_out\[[expr {$chain + 2}]\]" "scan_out\[[expr {$chain + 3}]\]"]]
    set_input_delay  {*}$receive  -max 300.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$transmit -max 300.0 [get_ports "scan_in\[[expr {$chain + 1}]\]"]
    set_input_delay  {*}$core     -max 202.7 $core_inputs
    set_input_delay  {*}$receive  -min   0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$transmit -min   0.0 [get_ports "scan_in\[[expr {$chain + 1}]\]"]
    set_input_delay  {*}$core     -min   0.0 $core_inputs
    set_output_delay {*}$receive  -max 300.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$transmit -max 300.0 [get_ports "scan_out\[[expr {$chain + 1}]\]"]
    set_output_delay {*}$core     -max 202.7 $core_outputs
    set_output_delay {*}$receive  -min   0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$transmit -min   0.0 [get_ports "scan_out\[[expr {$chain + 1}]\]"]
    set_output_delay {*}$core     -min   0.0 $core_outputs
}
set top_inputs  [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37]}]
set top_outputs [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35] scan_out[36] scan_out[37]}]
set_input_delay  {*}$core -max 202.7 $top_inputs
set_input_delay  {*}$core -min   0.0 $top_inputs
set_output_delay {*}$core -max 202.7 $top_outputs
set_output_delay {*}$core -min   0.0 $top_outputs
set_input_delay  {*}$bus  -max 375.0 [get_ports {scan_in[38]}]
set_input_delay  {*}$bus  -min   0.0 [get_ports {scan_in[38]}]
set_output_delay {*}$bus  -max 375.0 [get_ports {scan_out[38]}]
set_output_delay {*}$bus  -min   0.0 [get_ports {scan_out[38]}]
