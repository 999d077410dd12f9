# =============================================================================
# resize.tcl  Top setup repair after the fences are released
# =============================================================================

# The fences keep the placer from adding or sizing cells during global
# placement, so the setup repair that it would make there follows here, once
# the design repair has buffered the long nets. Detailed placement then
# legalizes the cells that this moves or adds.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
