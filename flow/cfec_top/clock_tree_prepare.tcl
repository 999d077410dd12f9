# =============================================================================
# clock_tree_prepare.tcl  Top clock nets readied for the tree builder
# =============================================================================

source $::env(CFEC_ROOT)/flow/cfec_top/route_common.tcl
cfec_clock_wires

# RVT clock buffers only
set_cts_config -buf_list $::env(CFEC_CLOCK_BUFFERS) -root_buf $::env(CFEC_CLOCK_ROOT_BUFFER)

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the lanes' macro tree and clock
# them well before the registers that they talk to. Their clock pins are
# taken off core_clk here and hung on the register tree's leaves after it.
set block [ord::get_db_block]
set ::cfec_sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CFEC_SRAM_MASTER)} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} {
        error "clock_tree_prepare: [$inst getName]/clk is not on core_clk"
    }
    $pin disconnect
    lappend ::cfec_sram_clocks [$inst getName]
}
puts "SRAM clock pins taken off core_clk: [llength $::cfec_sram_clocks]"

# -----------------------------------------------------------------------------
# PHY clocks
# -----------------------------------------------------------------------------

# rx_fclk and tx_clk meet their lane's pin at the die edge, and their trees
# are inside the lane, so the top builds none on them.
set phy_clocks {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(rx_fclk|tx_clk)\[\d+\]$} [$bterm getName]]} {
        lappend phy_clocks [[$bterm getNet] getName]
    }
}
if {[llength $phy_clocks] != 16} {
    error "clock_tree_prepare: found [llength $phy_clocks] PHY clock nets, not 16"
}
set_cts_config -skip_nets $phy_clocks
