// ============================================================================
// cfec_clock_inverter.sv : clock inverter for the forwarded clock
// ============================================================================

module cfec_clock_inverter (
  input  logic clk_in,
  output logic clk_out
);

  // Super-low-Vt clock inverter, the same fast Vt as the launch flops
  CKINVDCx8_ASAP7_75t_SL u_inverter (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
