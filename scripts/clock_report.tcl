# =============================================================================
# clock_report.tcl  Clock insertion and skew at register groups
# =============================================================================

# Sourced by lane_timing.tcl and flat_timing.tcl once the design, the
# constraints with propagated clocks and the parasitics are loaded. Each
# figure is printed as "figure NAME VALUE" in ps, for the project's checks.
#
# The arrival at a clock pin is taken midway between its early and late
# value, which takes the 5% derate of the constraints back out. Every
# register of the design triggers on the rising edge at its clock pin.

# -----------------------------------------------------------------------------
# Register groups
# -----------------------------------------------------------------------------

# Clock pins of the edge-triggered registers of a clock, keyed by instance.
# Clock gates and macros are not registers here.
proc clock_pins_by_instance {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        dict set pins [get_full_name $cell] $pin
    }
    return $pins
}

# Instances at the far end of the worst path from or to each given port
proc port_registers {side ports} {
    set found {}
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1]
    foreach path $paths {
        set point [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
        dict set found [get_full_name [get_cells -of_objects $point]] 1
    }
    return [dict keys $found]
}

# Clock pins of the registers that the ports feed or that drive them
proc port_register_pins {side ports clock} {
    set by_instance [clock_pins_by_instance $clock]
    set pins {}
    foreach instance [port_registers $side $ports] {
        if {![dict exists $by_instance $instance]} {
            error "clock_report: $instance at the ports is no register of $clock"
        }
        lappend pins [dict get $by_instance $instance]
    }
    return $pins
}

# Registers of a clock whose instance name starts with the prefix
proc prefix_pins {clock prefix} {
    set pins {}
    dict for {instance pin} [clock_pins_by_instance $clock] {
        if {[string first $prefix $instance] == 0} {
            lappend pins $pin
        }
    }
    return $pins
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc clock_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "clock_report: no clock arrives at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

# Count, latest and earliest arrival, their spread, and the pins that see
# them, as NAME.sinks, NAME.insertion, NAME.earliest, NAME.skew,
# NAME.latest_pin and NAME.earliest_pin
proc report_sinks {name pins} {
    if {![llength $pins]} {
        puts "figure $name.sinks 0"
        return
    }
    set latest ""
    set earliest ""
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set earliest_pin $pin
        }
    }
    puts "figure $name.sinks [llength $pins]"
    puts [format "figure %s.insertion %.1f" $name $latest]
    puts [format "figure %s.earliest %.1f" $name $earliest]
    puts [format "figure %s.skew %.1f" $name [expr {$latest - $earliest}]]
    puts "figure $name.latest_pin [get_full_name $latest_pin]"
    puts "figure $name.earliest_pin [get_full_name $earliest_pin]"
}
