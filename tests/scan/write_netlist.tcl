# =============================================================================
# write_netlist.tcl  Verilog netlist of a placed database
# =============================================================================

read_db $::env(CFEC_DB)
write_verilog $::env(CFEC_NETLIST)
