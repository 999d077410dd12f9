# =============================================================================
# cfec_top_common.sdc  Top loads, derates and clock crossings
# =============================================================================

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

set_load -pin_load  5.0 [get_ports {tx_data[*] tx_fwd_clk[*]}]
set_load -pin_load 10.0 [get_ports {noc_rx0_valid noc_rx1_valid noc_rx0_data[*] noc_rx1_data[*] \
                                    noc_tx0_ready noc_tx1_ready ahb_hrdata[*] ahb_hreadyout \
                                    ahb_hresp scan_out[*]}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs and checks carry twice the
# derate of the cells. Both check derates are above 1, because a hold check
# takes the early one and a smaller hold margin would help.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
set_timing_derate -early 1.10 -cell_check $sram
set_timing_derate -late  1.10 -cell_check $sram

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# No clock pair of the top is timed as a group. Each crossing below is bounded
# instead, by one core_clk period measured from the launching clock pin, and
# its hold check is dropped because the receiving side samples it
# asynchronously. The lanes bound their own FIFO crossings. The bound follows
# the mode's core_clk period (10 ns in scan shift), so that the shift budget
# of hresetn fits inside it.
set crossing_bound [get_property [get_clocks core_clk] period]

# Register handshake: request and acknowledge toggles
set synchronizers [get_pins {u_regs/u_request_sync/meta*/D u_ahb_slave/u_acknowledge_sync/meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# Held data of the handshake. Address, write flag and write data stay in
# their hclk registers from the request until the acknowledge returns, and
# the read data stays in its core_clk register from the acknowledge until
# the next request, so each has settled when the other side samples it.
set request_data [get_cells {u_ahb_slave/haddr_q* u_ahb_slave/write*}]
set read_data    [get_cells u_regs/read_word*]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_data -to [get_clocks hclk]
set_false_path -hold -from $request_data -to [get_clocks core_clk]
set_false_path -hold -from $read_data -to [get_clocks hclk]

# Reset inputs. Each is asserted asynchronously and released through a
# two-flop reset synchronizer, at the top or inside a lane. hresetn is also a
# synchronous reset on hclk, so only its path into the core_clk copy is bound.
set reset_inputs [get_ports {core_rst_n rx_rst_n[*] tx_rst_n[*]}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn] \
    -to [get_cells u_core_hresetn_sync/rst_n_*]
set_false_path -hold -from [get_ports hresetn] -to [get_cells u_core_hresetn_sync/rst_n_*]
