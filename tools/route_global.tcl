# =============================================================================
# route_global.tcl  Router's settings for the top's global route
# =============================================================================

# laypnr's repair sharpens the edges of every net into or over a lane or an
# SRAM against crosstalk (RSZ-9972), which no sign-off limit asks for. At the
# top's global route that put 6,476 buffers on 6,434 nets, among the SRAM
# pins and in the band, so the cures are off.
set_signoff_parts -noise_cures 0

source $::env(CFEC_ROOT)/flow/cfec_top/route_global.tcl
if {[llength $::cfec_trunk_nets]} {
    set_net_routing -layers $::env(CFEC_TRUNK_LAYERS) [get_nets $::cfec_trunk_nets]
}
