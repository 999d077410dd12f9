# =============================================================================
# report_place.tcl  Slow-corner timing of a placed level
# =============================================================================

# CFEC_DB and CFEC_SDC name the placed database and its constraints, and
# CFEC_MACRO_LIBS any Liberty files of blocks and memories. Clocks are ideal,
# wires are estimated from placement, and scan_en is held as in each mode.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
}
foreach lib [expr {[info exists ::env(CFEC_MACRO_LIBS)] ? $::env(CFEC_MACRO_LIBS) : {}}] {
    read_liberty $lib
}

read_db $::env(CFEC_DB)
read_sdc $::env(CFEC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Slack by clock
# -----------------------------------------------------------------------------

proc clock_slack {clock side} {
    with_output_to_variable text {
        report_checks -path_group $clock -path_delay $side -format end -group_path_count 1000000 -digits 1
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
    return [list $worst $total $failing]
}

puts [format "%-14s %9s %11s %7s %9s %11s %7s" clock "setup ws" "setup tns" fails "hold ws" "hold tns" fails]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock max] setup_worst setup_total setup_failing
    lassign [clock_slack $clock min] hold_worst hold_total hold_failing
    puts [format "%-14s %9s %11.1f %7d %9s %11.1f %7d" $clock $setup_worst $setup_total $setup_failing \
              $hold_worst $hold_total $hold_failing]
}

# -----------------------------------------------------------------------------
# Worst paths and area
# -----------------------------------------------------------------------------

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    report_checks -path_group $clock -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format summary -digits 1
}
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_design_area
