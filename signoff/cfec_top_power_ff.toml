# =============================================================================
# cfec_top_power_ff.toml  Top power of the sustained workload at FF
# =============================================================================

# The top's configuration with the power check at the FF corner, for the
# integration notes' power table: signoff run ... --only power
include = "signoff/cfec_top.toml"

[power]
corner = "FF"
