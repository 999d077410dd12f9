# =============================================================================
# handoff.tcl  Lane constraints of one mode, bound to the routed netlist
# =============================================================================

# CFEC_MODE names the mode (func or shift), CFEC_DB the routed database and
# CFEC_SPEF its parasitics. The mode's SDC is read with the built tree, so
# that port delays count from the lane's mean clock arrival, and written
# out with every name resolved.

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

read_db $::env(CFEC_DB)
read_spef $::env(CFEC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/cfec_lane_$::env(CFEC_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(CFEC_OUT)
