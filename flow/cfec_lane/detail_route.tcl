# =============================================================================
# detail_route.tcl  Forwarded clock centred on the routed lane
# =============================================================================

# The window is timed on extracted wires, and the forwarded branch's buffers
# step to another threshold voltage where that centres it. Their masters
# share footprint and pins, so no wire changes.
source $::env(CFEC_ROOT)/flow/cfec_lane/forward_clock.tcl

set spef $::env(RESULTS_DIR)/5_2_route_window.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

puts "Forwarded clock window on the routed lane:[format_window [forward_window]]"
centre_forward_clock
report_forward_window
