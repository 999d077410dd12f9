# =============================================================================
# global_place.tcl  Top fences released, PHY ports unbuffered, chains stitched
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

source $::env(CFEC_ROOT)/flow/scan_stitch.tcl
