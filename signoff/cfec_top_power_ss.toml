# =============================================================================
# cfec_top_power_ss.toml  Top power of the sustained workload at SS
# =============================================================================

# The top's configuration with the power check at the SS corner, for the
# integration notes' power table: signoff run ... --only power
include = "signoff/cfec_top.toml"

[power]
corner = "SS"
