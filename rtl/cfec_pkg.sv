// ============================================================================
// cfec_pkg.sv : flit fields and shared constants
// ============================================================================

package cfec_pkg;

  // Flit geometry
  localparam int FLIT_BITS     = 256;
  localparam int HEAD_BITS     = 240;
  localparam int PAYLOAD_BITS  = 224;
  localparam int ROW_DATA_BITS = 80;
  localparam int ROW_BITS      = 90;
  localparam int SUBCHANNELS   = 5;
  localparam int ROWS          = 4;
  localparam int CODEWORDS     = 4;

  // Field positions within the 240-bit head (flit bits 255:16)
  localparam int TYPE_MSB    = 239;
  localparam int TYPE_LSB    = 238;
  localparam int NAK_BIT     = 237;
  localparam int RESTART_BIT = 236;
  localparam int SEQ_MSB     = 235;
  localparam int SEQ_LSB     = 230;
  localparam int ACK_MSB     = 229;
  localparam int ACK_LSB     = 224;

  // Flit types
  localparam logic [1:0] TYPE_NULL    = 2'b00;
  localparam logic [1:0] TYPE_IDLE    = 2'b01;
  localparam logic [1:0] TYPE_DATA    = 2'b10;
  localparam logic [1:0] TYPE_ILLEGAL = 2'b11;

  // Receive status bits
  localparam int STATUS_CRC       = 0;
  localparam int STATUS_HEADER    = 1;
  localparam int STATUS_UNCORRECT = 2;
  localparam int STATUS_CORRECTED = 3;

  // CRC-16, polynomial 0x1021, initial 0xFFFF, MSB first, no final inversion
  function automatic logic [15:0] crc16_240(input logic [239:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 239; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // GF(2^8) over x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = gf_mul_alpha(shifted);
    end
    return product;
  endfunction

  // RS(10,8) parity: remainder of d(x) x^2 by g(x) = x^2 + 03 x + 02, symbol 0
  // first. Symbol 9 (coefficient of 1) on bits 15:8, symbol 8 on bits 7:0.
  function automatic logic [15:0] rs_remainder(input logic [63:0] symbols);
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] feedback;
    high = 8'h00;
    low  = 8'h00;
    for (int j = 0; j < 8; j++) begin
      feedback = symbols[8*j +: 8] ^ high;
      high     = low ^ gf_mul(feedback, 8'h03);
      low      = gf_mul(feedback, 8'h02);
    end
    return {low, high};
  endfunction

endpackage
