# =============================================================================
# views.tcl  Lane abstract and timing view of one corner
# =============================================================================

# Run once per corner (CFEC_CORNER slow, typical or fast) on the routed
# database CFEC_DB with its parasitics CFEC_SPEF. With several corners
# loaded, the fast view would take the slow clock-to-output and hide hold
# misses at the top.

set corner   $::env(CFEC_CORNER)
set views    $::env(CFEC_VIEWS)
set process  [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

read_db $::env(CFEC_DB)
read_sdc constraints/cfec_lane_views.sdc
read_spef $::env(CFEC_SPEF)

write_timing_model -library_name cfec_lane_$corner $views/cfec_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cfec_lane.lef
}
