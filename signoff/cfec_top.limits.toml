# Cunner-FEC top level: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells of the top's own logic: twice the planned 30,000
cells = 60000

[limits]
# Static drop share of this level; each lane holds the other 1.0 of the 3%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# Supply current assumed for each 64x256 buffer
macro_mw.fakeram7_64x256 = 3.0

# Functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.6756
uncertainty_ns = [0.010, 0.0203]

[[timing.clock]]
name           = ["rx_fclk*"]
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["tx_clk*", "tx_fwd_clk*"]
modes          = ["func"]
period_ns      = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 1.250
uncertainty_ns = [0.010, 0.0375]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Network-on-chip streams
[[timing.port]]
name      = ["noc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# AHB-Lite on hclk
[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# RX PHY: valid 400 ps after rx_fclk rises at the pin, held 80 ps past the next edge
[[timing.port]]
name     = ["rx_data*", "rx_grade*"]
modes    = ["func"]
input_ns = [0.080, 0.400]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5.0

# TX PHY: data within 50 ps of tx_fwd_clk at the pins
[[timing.port]]
name      = ["tx_data*", "tx_fwd_clk*"]
modes     = ["func"]
output_ns = [0.050, -0.050]
against   = "pin"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Every other port, and every port in scan shift
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# Sustained workload of the top-level bench
[[goal]]
figure = "bench_rx_payload_gbps"
min    = 448.0

[[goal]]
figure = "bench_tx_payload_gbps"
min    = 448.0
