# =============================================================================
# clock_tree.tcl  Top SRAM clocks, early clocks, constraints and repair
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
cfec_clock_wires

# -----------------------------------------------------------------------------
# Tree navigation
# -----------------------------------------------------------------------------

# Nearest net up the tree with the same polarity, or NULL at the port or at a
# driver that is no clock repeater
proc cfec_parent_net {net} {
    set inverted 0
    while {1} {
        set driver [cfec_driver $net]
        if {$driver eq "NULL" || ![cfec_is_repeater [$driver getInst]]} {
            return NULL
        }
        set inst [$driver getInst]
        set inverted [expr {$inverted ^ [cfec_is_inverter $inst]}]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL" || !$inverted} {
            return $net
        }
    }
}

# Late arrival at the slow corner where the net's driver switches
proc cfec_net_arrival {net} {
    set driver [cfec_driver $net]
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
                arrival_max_rise]
}

proc cfec_input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Data pins of the registers that a clock gate's output reaches through
# clock repeaters
proc cfec_gated_data_pins {gate} {
    set pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[cfec_is_repeater $inst]} {
                lappend queue [[lindex [lmap output [$inst getITerms] {
                    expr {[$output isOutputSignal] ? $output : [continue]}
                }] 0] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend pins [get_pins [string map {\\ {}} [$inst getName]]/D]
            }
        }
    }
    return $pins
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# ungated leaf whose driver stands nearest. A level higher without the
# buffer, the SRAMs' wire loaded the tree and spread the registers by 77 ps.
# How far up the tree the buffer is fed is settled by hold further below.
proc cfec_hang_srams {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "cfec_lane" && $cell ne $::env(CFEC_SRAM_MASTER)} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    lassign [cfec_stats $arrivals] count low high mean

    # Leaves are the nets that clock registers late in the tree. Some nets
    # near the root clock a few registers too, and would clock an SRAM
    # hundreds of ps early.
    set leaves {}
    foreach {net inverted} [cfec_buffered_clock_nets core_clk] {
        set driver [cfec_driver $net]
        if {$inverted || $driver eq "NULL" || [cfec_net_arrival $net] < $mean - $::env(CFEC_SRAM_LEAF_WINDOW)} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![cfec_is_repeater $inst]
                && ![string match ICG* [[$inst getMaster] getName]]} {
                lassign [$driver getAvgXY] ok x y
                lappend leaves $net $x $y
                break
            }
        }
    }

    set index 0
    foreach name $::cfec_sram_clocks {
        set pin [[$block findInst $name] findITerm clk]
        lassign [$pin getAvgXY] ok pin_x pin_y
        set best ""
        foreach {net x y} $leaves {
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock_tree: no register leaf for $name"
        }
        $pin connect $best
        insert_buffer -buffer_cell $::env(CFEC_EARLY_CLOCK_BUFFER) \
            -load_pins [get_pins [string map {\\ {}} $name]/clk] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name sram_clock_$index -net_name sram_clock_$index
        incr index
    }
}

cfec_hang_srams

# -----------------------------------------------------------------------------
# Clock gates of the NoC skid buffers
# -----------------------------------------------------------------------------

# The skid buffer's entries capture the NoC inputs, whose hold counts from
# the mean clock arrival with no delay outside. Each entry's clock gate gets
# a buffer of its own, so that it can be fed earlier in the tree below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skid_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^g_stream\\?\[\d\\?\]\.u_noc_tx_demux/} [$inst getName]]
        && [string match ICG* [[$inst getMaster] getName]]} {
        lappend skid_gates $inst
    }
}
if {[llength $skid_gates] != 4} {
    error "clock_tree: found [llength $skid_gates] clock gates in the skid buffers, not 4"
}
set index 0
foreach gate $skid_gates {
    set name [string map {\\ {}} [$gate getName]]
    lassign [[$gate findITerm CLK] getAvgXY] ok x y
    insert_buffer -buffer_cell $::env(CFEC_EARLY_CLOCK_BUFFER) -load_pins [get_pins $name/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name skid_clock_$index -net_name skid_clock_$index
    incr index
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before any repair.
proc cfec_read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CFEC_SDC)
    set_propagated_clock [all_clocks]
    cfec_clock_wires
    estimate_parasitics -placement
}
cfec_read_constraints

# -----------------------------------------------------------------------------
# Early clocks
# -----------------------------------------------------------------------------

# Worst slack in ps over the paths into the given pins
proc cfec_worst_slack {pins side corner} {
    set paths [find_timing_paths -to $pins -path_delay $side -corner $corner -group_path_count 1 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Earliest (min) or latest (max) late arrival at the slow corner over the
# given clock pins, in ps; none gives a value that no bound reaches
proc cfec_pins_arrival {pins side} {
    if {![llength $pins]} {
        return [expr {$side eq "max" ? -1e9 : 1e9}]
    }
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [tcl::mathfunc::$side {*}$arrivals]
}

# Hold that the repair would have to add at the fast corner, in ps summed
# over the ends, for the paths into the given pins and those out of the
# given cells
proc cfec_hold_debt {pins cells} {
    set margin $::env(CFEC_HOLD_MARGIN)
    set debt 0.0
    foreach way [list [list -to $pins] [list -from $cells]] {
        foreach path [find_timing_paths {*}$way -path_delay min -corner fast -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set debt [expr {$debt + $margin - [$path slack] * 1e12}]
        }
    }
    return $debt
}

# An SRAM needs about 55 ps of hold, and a skid entry takes its data from a
# port with no delay outside, so both miss hold by tens of ps when clocked
# with the registers that launch into them. The buffer in front of such a
# clock pin is fed one level further up the tree while that lowers the hold
# that the repair would add, into its data pins and out of its registers
# alike, and leaves setup at those pins and at a gate's enable no worse than
# CFEC_EARLY_SETUP_FLOOR.
#
# A buffer that climbs moves beside the driver of the net that it hangs on,
# and drives the wire to its clock pin itself. Left beside the clock pin,
# its wire loaded a net high in the tree and clocked every register below
# it later: the skid buffer of stream 0 put 15 fF on such a net and made the
# output stage's registers miss hold from noc_rx0_ready by 25 ps, with too
# little setup left on the port's budget for the repair.
proc cfec_clock_early {label buffers hold_pins cells setup_pins {clock_pins {}} {floor -1e9} {ceiling 1e9}} {
    set inputs [lmap buffer $buffers {cfec_input_iterm $buffer}]
    set debt [cfec_hold_debt $hold_pins $cells]
    set start_debt $debt
    set levels 0
    while {$debt > 0.0 || [cfec_pins_arrival $clock_pins max] > $ceiling} {
        set late [expr {[cfec_pins_arrival $clock_pins max] > $ceiling}]
        set feeds [lmap input $inputs {$input getNet}]
        set parents [lmap feed $feeds {cfec_parent_net $feed}]
        if {[lsearch -exact $parents NULL] >= 0
            || [lsearch -exact [lmap parent $parents {$parent getName}] core_clk] >= 0} {
            break
        }
        set places [lmap buffer $buffers {$buffer getLocation}]
        foreach input $inputs parent $parents buffer $buffers {
            $input disconnect
            $input connect $parent
            lassign [[cfec_driver $parent] getAvgXY] ok x y
            $buffer setLocation $x $y
        }
        estimate_parasitics -placement
        set higher [cfec_hold_debt $hold_pins $cells]
        if {(!$late && $higher >= $debt) || [cfec_pins_arrival $clock_pins min] < $floor
            || [cfec_worst_slack $setup_pins max slow] < $::env(CFEC_EARLY_SETUP_FLOOR)} {
            foreach input $inputs feed $feeds buffer $buffers place $places {
                $input disconnect
                $input connect $feed
                $buffer setLocation {*}$place
            }
            estimate_parasitics -placement
            break
        }
        set debt $higher
        incr levels
    }
    puts [format "Early clock: %-36s %d levels up, hold debt %8.1f to %8.1f ps, worst hold in %6.1f ps, setup %6.1f ps, clock %6.1f ps" \
              $label $levels $start_debt $debt [cfec_worst_slack $hold_pins min fast] \
              [cfec_worst_slack $setup_pins max slow] [cfec_pins_arrival $clock_pins max]]
}

# The specification's clocking section holds core_clk's skew across the
# block to 120 ps, SRAMs included. An SRAM's clock pin is kept between the
# top registers' latest arrival less CFEC_SRAM_EARLY_LIMIT and that latest
# arrival: it climbs no higher than the floor for its hold, and a pin hung
# later than the ceiling climbs until it is under it. What hold is left at
# its data pins is repaired with buffers.
set top_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell ne "cfec_lane" && $cell ne $::env(CFEC_SRAM_MASTER)} {
        lappend top_arrivals [get_property $pin arrival_max_rise]
    }
}
lassign [cfec_stats $top_arrivals] count low sram_ceiling mean
set sram_floor [expr {$sram_ceiling - $::env(CFEC_SRAM_EARLY_LIMIT)}]
puts [format "SRAM clock window: %.1f to %.1f ps" $sram_floor $sram_ceiling]

foreach name $::cfec_sram_clocks {
    set sta_name [string map {\\ {}} $name]
    set pin [[$block findInst $name] findITerm clk]
    set buffer [[cfec_driver [$pin getNet]] getInst]
    set data {}
    foreach input [get_pins -of_objects [get_cells $sta_name] -filter "direction == input"] {
        if {[get_property $input lib_pin_name] ne "clk"} {
            lappend data $input
        }
    }
    cfec_clock_early $sta_name [list $buffer] $data [get_cells $sta_name] $data \
        [get_pins $sta_name/clk] $sram_floor $sram_ceiling
}

# Both gates of a skid buffer climb together, since its spare entry feeds
# its head. The entries capture NoC inputs, so sign-off holds their clocks
# within 5% of the period (33.8 ps) of the mean arrival that the port
# budgets count from: they climb no earlier than CFEC_PORT_SKEW_AIM before
# the top registers' mean.
set skid_floor [expr {$mean - $::env(CFEC_PORT_SKEW_AIM)}]
puts [format "Skid clock floor: %.1f ps" $skid_floor]
foreach stream [lsort -unique [lmap gate $skid_gates {
    regsub {/.*} [string map {\\ {}} [$gate getName]] {}
}]] {
    set buffers {}
    set data {}
    set registers {}
    set enables {}
    foreach gate $skid_gates {
        set name [string map {\\ {}} [$gate getName]]
        if {[string first "$stream/" $name] != 0} {
            continue
        }
        lappend buffers [[cfec_driver [[$gate findITerm CLK] getNet]] getInst]
        set pins [cfec_gated_data_pins $gate]
        lappend data {*}$pins
        lappend registers {*}[get_cells -of_objects $pins]
        lappend enables [get_pins $name/ENA]
    }
    set clocks [lmap register $registers {get_pins [get_full_name $register]/CLK}]
    cfec_clock_early $stream $buffers $data $registers [concat $data $enables] $clocks $skid_floor
}

# -----------------------------------------------------------------------------
# Scan chains in tree order
# -----------------------------------------------------------------------------

# Stitched by placement alone, neighbours in a chain hang on leaves that
# split near the root, and their shift paths need hold buffers for the
# skew between those leaves.
if {$::env(CFEC_SCAN_ORDER) eq "clock_tree"} {
    set ::scan_order clock_tree
    source $::env(CFEC_ROOT)/flow/scan_stitch.tcl
}

# The mean arrival moves with the early branches, and the port budgets with it.
cfec_read_constraints
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

puts "Clock tree before repair"
cfec_report_clocks
cfec_report_slack

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set ::env(SETUP_SLACK_MARGIN) $::env(CFEC_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN)  $::env(CFEC_HOLD_MARGIN)
cfec_free_hold_cells
repair_timing_helper {*}$::env(CFEC_HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement

puts "Clock tree after repair"
cfec_report_clocks
cfec_report_slack
