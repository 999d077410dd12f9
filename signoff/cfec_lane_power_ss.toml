# =============================================================================
# cfec_lane_power_ss.toml  Lane power of the sustained workload at SS
# =============================================================================

# The lane's configuration with the power check at the SS corner, for the
# integration notes' power table: signoff run ... --only power
include = "signoff/cfec_lane.toml"

[power]
corner = "SS"
