# =============================================================================
# flat_netlist.tcl  Top netlist and estimated wires from a database
# =============================================================================

# Before the top is routed, flat timing reads its netlist and wires from a
# placed database, one with its clock tree, or one with its global route.
# CFEC_DB names that database, CFEC_LANE_LIB the lane's slow timing view, and
# CFEC_OUT the folder that receives cfec_top.v and cfec_top.spef. CFEC_WIRES
# (placement or global_routing) says what the wires are estimated from.

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $::env(CFEC_LANE_LIB)

read_db $::env(CFEC_DB)
source $platform/setRC.tcl

set wires $::env(CFEC_WIRES)
if {$wires ni {placement global_routing}} {
    error "flat_netlist: CFEC_WIRES is $wires, not placement or global_routing"
}
file mkdir $::env(CFEC_OUT)
estimate_parasitics -$wires -spef_file $::env(CFEC_OUT)/cfec_top.spef

# Taps and fill have no timing view, so they are left out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CFEC_OUT)/cfec_top.v
