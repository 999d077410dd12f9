# =============================================================================
# cfec_top_shift.sdc  Top constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name hclk     -period 10000.0 [get_ports hclk]

for {set group 0} {$group < 8} {incr group} {
    create_clock -name rx_fclk_$group -period 10000.0 [get_ports "rx_fclk\[$group\]"]
    create_clock -name tx_clk_$group  -period 10000.0 [get_ports "tx_clk\[$group\]"]

    # tx_fwd_clk is tx_clk inverted inside the lane, beside its launch bank.
    create_generated_clock -name tx_fwd_clk_$group -source [get_ports "tx_clk\[$group\]"] \
        -divide_by 1 -invert [get_ports "tx_fwd_clk\[$group\]"]
}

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

source constraints/cfec_top_drivers.sdc
source constraints/cfec_top_common.sdc

# Scan shift loads every output with 10 fF, the PHY's too.
set_load -pin_load 10.0 [get_ports {tx_data[*] tx_fwd_clk[*]}]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Every port has 30% of its clock's period outside, counted from the mean
# clock arrival at the top's registers.
set core [at_mean_arrival core_clk]
set bus  [at_mean_arrival hclk]

set core_inputs  [get_ports {noc_rx0_ready noc_rx1_ready noc_tx0_valid noc_tx1_valid \
                             noc_tx0_data[*] noc_tx1_data[*] scan_in[32] scan_in[33] \
                             scan_in[34] scan_in[35] scan_in[36] scan_in[37]}]
set core_outputs [get_ports {noc_rx0_valid noc_rx1_valid noc_rx0_data[*] noc_rx1_data[*] \
                             noc_tx0_ready noc_tx1_ready scan_out[32] scan_out[33] \
                             scan_out[34] scan_out[35] scan_out[36] scan_out[37]}]
set bus_inputs   [get_ports {ahb_hsel ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hwrite \
                             ahb_hsize[*] ahb_hwdata[*] hresetn scan_in[38]}]
set bus_outputs  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[38]}]

set_input_delay  {*}$core -max 3000.0 $core_inputs
set_input_delay  {*}$core -min    0.0 $core_inputs
set_output_delay {*}$core -max 3000.0 $core_outputs
set_output_delay {*}$core -min    0.0 $core_outputs
set_input_delay  {*}$bus  -max 3000.0 $bus_inputs
set_input_delay  {*}$bus  -min    0.0 $bus_inputs
set_output_delay {*}$bus  -max 3000.0 $bus_outputs
set_output_delay {*}$bus  -min    0.0 $bus_outputs

# Lane g's ports: PHY and its first chain on rx_fclk_g, its second chain and
# tx_data on tx_clk_g, the other two chains on core_clk.
for {set group 0} {$group < 8} {incr group} {
    set receive  [at_mean_arrival rx_fclk_$group]
    set transmit [at_mean_arrival tx_clk_$group]
    set chain    [expr {4 * $group}]

    set receive_inputs {}
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend receive_inputs "rx_data\[[expr {80 * $group + $bit}]\]"
    }
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend receive_inputs "rx_grade\[[expr {10 * $group + $bit}]\]"
    }
    lappend receive_inputs "scan_in\[$chain\]"
    set transmit_outputs {}
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend transmit_outputs "tx_data\[[expr {80 * $group + $bit}]\]"
    }
    lappend transmit_outputs "scan_out\[[expr {$chain + 1}]\]"
    set lane_inputs  [get_ports [list "scan_in\[[expr {$chain + 2}]\]" "scan_in\[[expr {$chain + 3}]\]"]]
    set lane_outputs [get_ports [list "scan_out\[[expr {$chain + 2}]\]" "scan_out\[[expr {$chain + 3}]\]"]]

    set_input_delay  {*}$receive  -max 3000.0 [get_ports $receive_inputs]
    set_input_delay  {*}$transmit -max 3000.0 [get_ports "scan_in\[[expr {$chain + 1}]\]"]
    set_input_delay  {*}$core     -max 3000.0 $lane_inputs
    set_input_delay  {*}$receive  -min    0.0 [get_ports $receive_inputs]
    set_input_delay  {*}$transmit -min    0.0 [get_ports "scan_in\[[expr {$chain + 1}]\]"]
    set_input_delay  {*}$core     -min    0.0 $lane_inputs
    set_output_delay {*}$receive  -max 3000.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$transmit -max 3000.0 [get_ports $transmit_outputs]
    set_output_delay {*}$core     -max 3000.0 $lane_outputs
    set_output_delay {*}$receive  -min    0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$transmit -min    0.0 [get_ports $transmit_outputs]
    set_output_delay {*}$core     -min    0.0 $lane_outputs
}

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
