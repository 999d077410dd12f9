# =============================================================================
# lane_timing.tcl  Lane clock and transmit window figures at one corner
# =============================================================================

# CFEC_DB names a lane database from the clock tree on, CFEC_CORNER the
# corner (slow or fast) and CFEC_SDC the functional constraints. Wires come
# from CFEC_SPEF where it is given, else they are estimated from placement.
# One corner is loaded, so that the forwarded clock's latency is that
# corner's alone. Run from the project root.

set corner   $::env(CFEC_CORNER)
set process  [dict get {slow SS fast FF} $corner]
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
# which the constraints pick as they are read: again on the wires
if {[info exists ::env(CFEC_SPEF)] && $::env(CFEC_SPEF) ne ""} {
    read_spef $::env(CFEC_SPEF)
    read_sdc $::env(CFEC_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CFEC_SPEF)
    set parasitics extracted
} else {
    source flow/cfec_lane/parasitics.tcl
    estimate_parasitics -placement
    set parasitics estimated
}

source scripts/clock_report.tcl
source scripts/tx_window.tcl

puts "figure corner $corner"
puts "figure parasitics $parasitics"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set phy_receive  [get_ports {rx_data[*] rx_grade[*]}]
set phy_transmit [get_ports {tx_data[*]}]

report_sinks core_clk   [dict values [clock_pins_by_instance core_clk]]
report_sinks rx_fclk    [dict values [clock_pins_by_instance rx_fclk]]
report_sinks rx_capture [port_register_pins from $phy_receive rx_fclk]
report_sinks tx_clk     [dict values [clock_pins_by_instance tx_clk]]
report_sinks tx_launch  [port_register_pins to $phy_transmit tx_clk]

# -----------------------------------------------------------------------------
# Transmit window
# -----------------------------------------------------------------------------

report_tx_window window.0 $phy_transmit [get_ports tx_fwd_clk] tx_fwd_clk

puts "figure done 1"
