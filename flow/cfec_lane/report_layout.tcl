# =============================================================================
# report_layout.tcl  Lane timing and clocks at one corner
# =============================================================================

# CFEC_DB names a database from the clock tree on, CFEC_CORNER the corner
# (slow, typical or fast) and CFEC_SDC the mode's constraints. Wires come
# from CFEC_SPEF where it is given, else from a global route of the
# database, or from extraction where CFEC_ROUTED is 1. One corner is loaded, so that the forwarded clock's latency is
# that corner's alone.

set corner   $::env(CFEC_CORNER)
set process  [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}

read_db $::env(CFEC_DB)
set ::clock_tree_built 1
read_sdc $::env(CFEC_SDC)
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so extracted wires are read
# before them as well as after.
source $::env(CFEC_ROOT)/flow/cfec_lane/parasitics.tcl
if {[info exists ::env(CFEC_SPEF)] && $::env(CFEC_SPEF) ne ""} {
    read_spef $::env(CFEC_SPEF)
    read_sdc $::env(CFEC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CFEC_SPEF)
} elseif {[info exists ::env(CFEC_ROUTED)] && $::env(CFEC_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    read_sdc $::env(CFEC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef
    file delete $spef
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# -----------------------------------------------------------------------------
# Slack by path group
# -----------------------------------------------------------------------------

proc group_slack {group side} {
    with_output_to_variable text {
        report_checks -path_group $group -path_delay $side -format end -group_path_count 1000000 -digits 1
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
    }
    return [list [expr {$worst eq "" ? "-" : $worst}] $total $failing]
}

puts "Corner $corner, constraints $::env(CFEC_SDC)"
puts [format "%-14s %9s %11s %6s %9s %11s %6s" group "setup ws" "setup tns" fails "hold ws" "hold tns" fails]
set groups [lmap clock [all_clocks] {get_name $clock}]
lappend groups asynchronous
foreach group $groups {
    lassign [group_slack $group max] setup_worst setup_total setup_failing
    lassign [group_slack $group min] hold_worst hold_total hold_failing
    if {$setup_worst eq "-" && $hold_worst eq "-"} {
        continue
    }
    puts [format "%-14s %9s %11.1f %6d %9s %11.1f %6d" $group $setup_worst $setup_total $setup_failing \
              $hold_worst $hold_total $hold_failing]
}

# -----------------------------------------------------------------------------
# Clocks, window and area
# -----------------------------------------------------------------------------

report_clock_latency -digits 1
report_clock_skew -digits 1
report_checks -path_group tx_fwd_clk -path_delay max -format full_clock_expanded -digits 1
report_checks -path_group tx_fwd_clk -path_delay min -format full_clock_expanded -digits 1
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -format end -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
