# =============================================================================
# hold_extraction.tcl  Hold slack on two extractions of one layout
# =============================================================================

# Run from the project root, at FF in functional mode, on CFEC_DB. The hold
# ends under CFEC_SLACK_MAX ps are timed first on CFEC_SPEF (sign-off's own
# extraction), then on the router's extraction of the same database, and
# each end's two slacks go to CFEC_TABLE.

set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach library [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                         OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                         SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
        read_liberty $libraries/asap7sc7p5t_$library
    }
}
read_liberty $libraries/fakeram7_64x256.lib
read_liberty $::env(CFEC_LANE_VIEWS)/cfec_lane_fast.lib

read_db $::env(CFEC_DB)
set ::clock_tree_built 1
read_sdc constraints/cfec_top_func.sdc
set_propagated_clock [all_clocks]

# Ends and slacks, in the libraries' unit (ps)
proc hold_ends {limit} {
    set result {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $limit] {
        dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $result
}

set limit $::env(CFEC_SLACK_MAX)

# The constraints pick the port budgets' reference register as they are
# read, so each set of wires is followed by the constraints again
read_spef $::env(CFEC_SPEF)
read_sdc constraints/cfec_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CFEC_SPEF)
set signoff [hold_ends $limit]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set router_spef [file rootname $::env(CFEC_TABLE)]_router.spef
write_spef $router_spef
read_spef $router_spef
read_sdc constraints/cfec_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $router_spef
set router [hold_ends [expr {$limit + 20}]]

set table [open $::env(CFEC_TABLE) w]
puts $table "endpoint\tsignoff_ps\trouter_ps"
foreach end [dict keys $signoff] {
    set other [expr {[dict exists $router $end] ? [format %.2f [dict get $router $end]] : "above"}]
    puts $table [format "%s\t%.2f\t%s" $end [dict get $signoff $end] $other]
}
close $table
puts "hold ends under $limit ps in sign-off's extraction: [dict size $signoff]"
