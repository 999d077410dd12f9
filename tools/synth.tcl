# =============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# =============================================================================

set top       ""
set sdc       ""
set out_dir   ""
set threads   8
set macro_libs {}
set blackboxes {}
set sources   {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -top       { set top     [lindex $argv [incr index]] }
        -sdc       { set sdc     [lindex $argv [incr index]] }
        -out       { set out_dir [lindex $argv [incr index]] }
        -threads   { set threads [lindex $argv [incr index]] }
        -macro_lib { lappend macro_libs [lindex $argv [incr index]] }
        -blackbox  { lappend blackboxes [lindex $argv [incr index]] }
        default    { lappend sources $word }
    }
}
if {$top eq "" || $sdc eq "" || $out_dir eq "" || ![llength $sources]} {
    error "synth.tcl: -top, -sdc, -out and at least one source are required"
}
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# RVT comes first, so that its time unit (ps) holds, and the SRAM and lane
# views come last because their Liberty files are in ns.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Flops are limited to those with a scan twin of the same polarity
# (DFFHQN to SDFH, DFFLQN to SDFL), and to RVT, so that the swap after
# floorplanning keeps the function and the clock tree stays on one Vt. The
# asynchronous-clear DFFASRHQN serves only the reset synchronizers. Clock
# gates are instantiated by the RTL and never inferred.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
    DHL*
    DLL*
    DFFHQx4*
    DFFLQx4*
    DFF*_ASAP7_75t_L
    DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

set_thread_count $threads

# Every register of the RTL keeps its own flop and polarity, so that sign-off
# and the equivalence checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild {chains parities}

# Modules stay as groups of cells, so that the floorplan finds the receive
# and transmit logic by name, but logic is optimised across their borders.
# The netlist keeps them as modules, so that the layout's flat names join
# the levels with a slash, as the constraints write them.
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach module $blackboxes {
    read_rtl -blackbox $module
}
read_rtl -top $top {*}$sources
link_design

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# -----------------------------------------------------------------------------
# Synthesis and results
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results            > $out_dir/results.txt
report_cell_usage -flat   > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
