# =============================================================================
# route_global.tcl  Router's layers for the top's clock trunks
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_global.tcl
if {[llength $::cfec_trunk_nets]} {
    set_net_routing -layers $::env(CFEC_TRUNK_LAYERS) [get_nets $::cfec_trunk_nets]
}
