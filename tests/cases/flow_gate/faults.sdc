# =============================================================================
# faults.sdc  Constraint faults added to the lane's functional SDC
# =============================================================================

# Margins that the routed lane cannot meet
set_clock_uncertainty -setup 200.0 [get_clocks core_clk]
set_clock_uncertainty -hold  120.0 [get_clocks rx_fclk]

# A synchronizer that does not exist
set_false_path -hold -to [get_pins u_rx_fifo/u_missing_sync/meta*/D]
