# =============================================================================
# global_place.tcl  Top fences released, port buffers, chains, spares
# =============================================================================

# The fences hold through global placement only, so that repair may
# put its buffers wherever a net needs them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# A PHY port meets its lane's pin at the die edge, and the lane buffers it
# inside, so the port buffers that the flow has put on these nets are taken
# out again and the nets are kept from repair.
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
    set port_buffers {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(rx|tx)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend port_buffers [$inst getName]
            }
        }
    }
    if {![llength $port_buffers]} {
        break
    }
    remove_buffers {*}$port_buffers
    incr removed [llength $port_buffers]
}

set phy_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(rx|tx)_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ne "cfec_lane"} {
                error "global_place: PHY port [$bterm getName] still reaches [[$iterm getInst] getName]"
            }
        }
        lappend phy_nets [$net getName]
    }
}
set_dont_touch $phy_nets
puts "PHY ports: $removed buffers removed, [llength $phy_nets] nets kept"

# Every other port gets a buffer of its own, now that no fence keeps it
# from the pin. The command passes over the held PHY nets, clock inputs,
# which the tree buffers, and outputs driven by tie cells. The nets between
# port and buffer are held too, because the repair after the clock tree
# took one such buffer out and hung a gate on the port.
set cells [llength [$block getInsts]]
buffer_ports -inputs -outputs
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $phy_nets [$net getName]] >= 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend port_nets [$net getName]
    }
}
set_dont_touch $port_nets
puts "Port buffers: [expr {[llength [$block getInsts]] - $cells}], [llength $port_nets] port nets kept"

source $::env(CFEC_ROOT)/flow/scan_stitch.tcl

# Spare cells
set spare_regions {}
for {set group 0} {$group < 8} {incr group} {
    lappend spare_regions retry$group 3 [list [format {^g_group\[%d\]\.u_(retry|reset_sync)/} $group]]
    lappend spare_regions hops$group  1 [list [format {^g_group\[%d\]\.u_(rx_hop|tx_hop|group_regs)/} $group]]
}
lappend spare_regions stream0 1 {{^g_stream\[0\]\.}} stream1 1 {{^g_stream\[1\]\.}}
lappend spare_regions ahb 1 {{^u_(ahb_slave|regs|core_hresetn_sync|core_reset_sync|hclk_core_reset_sync)/}}
source $::env(CFEC_ROOT)/flow/spare_cells.tcl
