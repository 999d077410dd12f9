# =============================================================================
# cfec_lane.toml  Sign-off configuration of the lane partition
# =============================================================================

include = "signoff/cfec_lane.limits.toml"
design  = "designs/cfec_lane.json"

[files]
synth = "build/cfec_lane/synth/cfec_lane.v"
def   = "build/cfec_lane/layout/results/asap7/cfec_lane/base/6_final.def"
gds   = "build/cfec_lane/layout/results/asap7/cfec_lane/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfec_lane_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again in clock-tree order after the tree"

# -----------------------------------------------------------------------------
# Port budgets of the lane, derived from the top's
# -----------------------------------------------------------------------------

# The PHY pins meet the die edge with nothing between, so the top's windows apply as they are.
[[timing.port]]
name     = ["rx_data*", "rx_grade*"]
modes    = ["func"]
input_ns = [0.080, 0.400]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = ["tx_data*", "tx_fwd_clk*"]
modes     = ["func"]
output_ns = [0.050, -0.050]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# North ports: 270 ps of the core_clk period for the top's flop and route
[[timing.port]]
name      = ["rxf_*", "txf_*", "evt_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_fifo.rd_gray", "u_rx_fifo.wr_gray", "u_tx_fifo.rd_gray", "u_tx_fifo.wr_gray"]
reason = "Gray pointers of the receive and transmit FIFOs, two flops on the far side"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.rst_n_meta", "u_core_reset_sync.rst_n_out"]
reason = "core reset input, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset_sync.rst_n_meta", "u_rx_reset_sync.rst_n_out"]
reason = "receive reset input, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
to     = ["u_tx_reset_sync.rst_n_meta", "u_tx_reset_sync.rst_n_out"]
reason = "transmit reset input, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.rst_n_out", "u_rx_reset_sync.rst_n_out", "u_tx_reset_sync.rst_n_out"]
reason = "each FIFO side sees the other side's reset through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_tx_fifo.g_entry[*].word"]
to     = ["u_tx_launch.tx_data"]
reason = "TX FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry[*].word"]
to     = ["u_deinterleave.g_slot[*].data", "u_deinterleave.g_slot[*].data_erased"]
reason = "RX FIFO words are read only after the synchronized write pointer shows them written"

# -----------------------------------------------------------------------------
# Release 2.0 targets
# -----------------------------------------------------------------------------

# Own cells' power of the sustained workload at TT, at most release 1.2's
[[goal]]
figure = "power_mw"
max    = 8.60
