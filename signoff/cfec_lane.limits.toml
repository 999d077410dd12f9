# Cunner-FEC lane partition: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the planned 38,000 of one lane
cells = 76000

[limits]
# Static drop share of this level; the top holds the other 2.0 of the 3%
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# Partition outline: the 5:2 rectangle that holds the routed cells at 72%
# utilization (115.452 x 46.170 um at the routed lane), for die cost
[[goal]]
figure = "die_area_um2"
max    = 5340.0
