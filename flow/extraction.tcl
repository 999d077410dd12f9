# =============================================================================
# extraction.tcl  Routed DEF extracted by OpenROAD, as sign-off does
# =============================================================================

# Sign-off extracts with OpenROAD's own extractor. On the same rules file the
# router's extraction gives the wires 9 to 11% more capacitance (21% more on
# M2) and each via 0.5 ohm less, so hold at FF read 0.8 ps better on average
# and 2.5 to 4.3 ps at the 1st percentile. The DEF is extracted by OpenROAD
# from the platform's cell LEFs and the given ones, with the cut resistances
# of this session.
proc cfec_extract {def spef {lefs {}}} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set all [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend all $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }

    set script [file rootname $spef]_openroad.tcl
    set channel [open $script w]
    foreach lef [concat $all $lefs] {
        puts $channel [list read_lef $lef]
    }
    puts $channel [list read_def $def]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            puts $channel "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
        }
    }
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
    puts $channel [list write_spef $spef]
    close $channel

    set log [file rootname $spef]_openroad.log
    file delete -force $spef
    exec openroad -no_splash -no_init -threads 4 -exit $script > $log 2>@1
    if {![file exists $spef] || [file size $spef] == 0} {
        error "extraction: no parasitics in $spef, see $log"
    }
}
