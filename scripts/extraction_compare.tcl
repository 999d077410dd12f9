# =============================================================================
# extraction_compare.tcl  One level timed on a given SPEF
# =============================================================================

# Run from the project root. CFEC_LEVEL (cfec_lane or cfec_top) is timed at
# one corner (CFEC_CORNER) in one mode (CFEC_MODE) on CFEC_DB, with the
# wires of CFEC_SPEF, as sign-off times it: one corner loaded, the mode's
# own constraints, propagated clocks. Every setup and hold end under
# CFEC_SLACK_MAX ps goes to CFEC_TABLE with its slack.

set level   $::env(CFEC_LEVEL)
set corner  $::env(CFEC_CORNER)
set mode    $::env(CFEC_MODE)
set process [dict get {slow SS typical TT fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
if {$level eq "cfec_top"} {
    read_liberty $libraries/fakeram7_64x256.lib
    read_liberty $::env(CFEC_LANE_VIEWS)/cfec_lane_$corner.lib
}

read_db $::env(CFEC_DB)
# The wires go in before the constraints, which pick the register that the
# port budgets count from as they are read, and again after them, for their
# port loads, as the flat timing session does.
read_spef $::env(CFEC_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CFEC_SPEF)
report_parasitic_annotation

# -----------------------------------------------------------------------------
# Ends under the limit
# -----------------------------------------------------------------------------

set limit $::env(CFEC_SLACK_MAX)
set table [open $::env(CFEC_TABLE) w]
puts $table "side\tendpoint\tstartpoint\tslack_ps"
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                   -slack_max $limit]
    foreach path $paths {
        puts $table [format "%s\t%s\t%s\t%.2f" $side [get_full_name [get_property $path endpoint]] \
                         [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
    puts [format "%s %s %s worst %s: %.2f ps, %d ends under %s ps" $level $mode $corner $side \
              [worst_slack -$side] [llength $paths] $limit]
}
close $table
