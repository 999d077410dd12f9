# =============================================================================
# cfec_lane.toml  Sign-off configuration of the lane partition
# =============================================================================

include = "signoff/cfec_lane.limits.toml"
design  = "designs/cfec_lane.json"

[files]
synth = "build/cfec_lane/synth/cfec_lane.v"
def   = "build/cfec_lane/final/cfec_lane.def"
gds   = "build/cfec_lane/final/cfec_lane.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
