# =============================================================================
# final_views.tcl  Top views of one corner or one mode
# =============================================================================

# CFEC_DB names the final database and CFEC_OUT the folder of the views.
# Without CFEC_MODE the session writes the corner's parasitics, Liberty and,
# at the slow corner, the abstract. With CFEC_MODE it writes that mode's
# constraints, resolved on the routed netlist.

set corner   $::env(CFEC_CORNER)
set mode     [expr {[info exists ::env(CFEC_MODE)] ? $::env(CFEC_MODE) : ""}]
set out      $::env(CFEC_OUT)
set process  [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(CFEC_LANE_VIEWS)/cfec_lane_$corner.lib

read_db $::env(CFEC_DB)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file is a copy
# of the final stage's OpenROAD extraction, as sign-off reads it. Each is
# written for the tools that read one a corner.
set spef $out/cfec_top_$corner.spef
if {![file exists $spef]} {
    file copy [file dirname $::env(CFEC_DB)]/6_final_openroad.spef $spef
}
read_spef $spef

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

if {$mode eq ""} {
    read_sdc constraints/cfec_top_views.sdc
    write_timing_model -library_name cfec_top_$corner $out/cfec_top_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/cfec_top.lef
    }
} else {
    set ::clock_tree_built 1
    read_sdc constraints/cfec_top_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/cfec_top_$mode.sdc
}
