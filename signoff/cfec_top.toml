# =============================================================================
# cfec_top.toml  Sign-off configuration of the top level
# =============================================================================

include = "signoff/cfec_top.limits.toml"
design  = "designs/cfec_top.json"

[files]
synth = "build/cfec_top/synth/cfec_top.v"
def   = "build/cfec_top/final/cfec_top.def"
gds   = "build/cfec_top/final/cfec_top.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cfec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfec_top_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "cfec_lane"
lef  = "build/cfec_lane/views/cfec_lane.lef"
gds  = "build/cfec_lane/views/cfec_lane.gds"
lib  = { slow = "build/cfec_lane/views/cfec_lane_slow.lib", typical = "build/cfec_lane/views/cfec_lane_typical.lib", fast = "build/cfec_lane/views/cfec_lane_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
