# =============================================================================
# pdn.tcl  Top power grid, M1 to M9
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The top's own cells use the lane's grid up to M6. M7 straps cross the lanes
# and SRAMs, and M8 and M9 carry the supply from the bumps, whose landing
# straps on M9 are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch  4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch  4.32 -offset 1.08
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.512 -pitch 10.80 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 3.400 -pitch 10.80 -offset 4.32
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 3.400 -pitch 10.80 -offset 4.32

# Via pitches keep the cuts of V6 and V8 at the rule deck's spacing, which
# the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lanes and SRAMs
# -----------------------------------------------------------------------------

# A lane's supply pins are its M6 straps, which the top's M7 straps cross.
define_pdn_grid -name lanes -macro -cells cfec_lane -voltage_domains CORE -halo 0.0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# An SRAM's supply pins are M4 bars, which the top's M5 straps cross.
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo 1.08
add_pdn_connect -grid srams -layers {M4 M5}
