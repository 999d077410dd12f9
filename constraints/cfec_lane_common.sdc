# =============================================================================
# cfec_lane_common.sdc  Lane loads, derates and clock crossings
# =============================================================================

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

set_load -pin_load  5.0 [get_ports {tx_data[*] tx_fwd_clk}]
set_load -pin_load 10.0 [get_ports {rxf_valid rxf_flit[*] rxf_status[*] txf_take txf_take_epoch \
                                    evt_locked evt_slip scan_out[*]}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------

# No clock pair of the lane is timed as a group. Each crossing below is bounded
# instead, by one core_clk period measured from the launching clock pin, and
# its hold check is dropped because the receiving side samples it
# asynchronously. Any other path between clocks stays timed, so a crossing
# that misses its synchronizer shows as a failing path. The bound follows the
# mode's core_clk period, 675.6 ps in functional mode and 10 ns in scan shift.
set crossing_bound [get_property [get_clocks core_clk] period]

# Pointer and reset synchronizers of both FIFOs. Each first stage samples a
# Gray-coded pointer or a synchronized reset of the other side.
set synchronizers [get_pins {u_rx_fifo/*/meta*/D u_tx_fifo/*/meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# FIFO entries. The read side selects an entry only after its write pointer
# has passed the synchronizers, so the entry has settled when it is read.
# Each bound ends at the read clock, which leaves the scan path from an entry
# to its neighbour in the chain timed.
set receive_entries  [get_cells u_rx_fifo/g_entry*word*]
set transmit_entries [get_cells u_tx_fifo/g_entry*word*]
set_max_delay $crossing_bound -ignore_clock_latency -from $receive_entries -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from $transmit_entries -to [get_clocks tx_clk]
set_false_path -hold -from $receive_entries -to [get_clocks core_clk]
set_false_path -hold -from $transmit_entries -to [get_clocks tx_clk]

# Reset inputs. Each is asserted asynchronously and released through the
# two flops of its own reset synchronizer.
set reset_inputs [get_ports {core_rst_n rx_rst_n tx_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
