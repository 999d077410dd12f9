// ============================================================================
// CKINVDCx8_ASAP7_75t_SL.sv : simulation model of the kit clock inverter
// ============================================================================

module CKINVDCx8_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
