# =============================================================================
# cfec_lane_power_ff.toml  Lane power of the sustained workload at FF
# =============================================================================

# The lane's configuration with the power check at the FF corner, for the
# integration notes' power table: signoff run ... --only power
include = "signoff/cfec_lane.toml"

[power]
corner = "FF"
