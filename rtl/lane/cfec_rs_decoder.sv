// ============================================================================
// cfec_rs_decoder.sv : RS(10,8) erasure and single-error decoder
// ============================================================================

module cfec_rs_decoder
  import cfec_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  stage_enable,
  input  logic [79:0] in_symbols,
  input  logic [9:0]  in_erased,
  output logic [63:0] out_data,
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // --------------------------------------------------------------------------
  // Field constants
  // --------------------------------------------------------------------------

  // Symbol k is the coefficient of x^(9-k), so its locator is alpha^(9-k).
  function automatic logic [9:0][7:0] locator_table();
    logic [9:0][7:0] table_value;
    logic [7:0]      power;
    power = 8'h01;
    for (int k = 9; k >= 0; k--) begin
      table_value[k] = power;
      power          = gf_mul_alpha(power);
    end
    return table_value;
  endfunction

  // value^254 by repeated squaring. A search of all 255 candidates for 45
  // pairs runs past the constant-evaluation step limit of some elaborators.
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] square;
    logic [7:0] inverse;
    square  = value;
    inverse = 8'h01;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      square  = gf_mul(square, square);
      inverse = gf_mul(inverse, square);
    end
    return inverse;
  endfunction

  // 1 / (X_i + X_j) for every pair of erased positions, i < j
  function automatic logic [9:0][9:0][7:0] pair_inverse_table();
    logic [9:0][9:0][7:0] table_value;
    logic [9:0][7:0]      locator;
    locator = locator_table();
    table_value = '0;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        table_value[i][j] = gf_inverse(locator[i] ^ locator[j]);
      end
    end
    return table_value;
  endfunction

  localparam logic [9:0][7:0]      LOCATOR      = locator_table();
  localparam logic [9:0][9:0][7:0] PAIR_INVERSE = pair_inverse_table();

  // Highest set bit, which is the later of two erasures
  function automatic logic [9:0] highest_bit(input logic [9:0] value);
    logic [9:0] result;
    logic       seen;
    result = 10'd0;
    seen   = 1'b0;
    for (int k = 9; k >= 0; k--) begin
      result[k] = value[k] && !seen;
      seen      = seen || value[k];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  logic [3:0] stage_clock;

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    cfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: syndromes and erasure pair
  // --------------------------------------------------------------------------

  logic [7:0] syndrome0;
  logic [7:0] syndrome1;
  logic [1:0] erasure_count;
  logic [9:0] kept_erasures;
  logic [7:0] pair_inverse;

  always_comb begin
    syndrome0 = 8'h00;
    syndrome1 = 8'h00;
    for (int k = 0; k < 10; k++) begin
      syndrome0 = syndrome0 ^ in_symbols[8*k +: 8];
      syndrome1 = syndrome1 ^ gf_mul(in_symbols[8*k +: 8], LOCATOR[k]);
    end
  end

  // Saturates at 3, which stands for more than two erasures
  always_comb begin
    erasure_count = 2'd0;
    for (int k = 0; k < 10; k++) begin
      if (in_erased[k] && erasure_count != 2'd3)
        erasure_count = erasure_count + 2'd1;
    end
  end

  assign kept_erasures = (erasure_count == 2'd3) ? 10'd0 : in_erased;

  // With exactly two erasures only one pair term is live
  always_comb begin
    pair_inverse = 8'h00;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        if (in_erased[i] && in_erased[j])
          pair_inverse = pair_inverse | PAIR_INVERSE[i][j];
      end
    end
  end

  logic [63:0] a_data;
  logic [7:0]  a_syndrome0;
  logic [7:0]  a_syndrome1;
  logic [9:0]  a_erased;
  logic [7:0]  a_pair_inverse;

  always_ff @(posedge stage_clock[0]) begin
    a_data         <= in_symbols[63:0];
    a_syndrome0    <= syndrome0;
    a_syndrome1    <= syndrome1;
    a_erased       <= kept_erasures;
    a_pair_inverse <= pair_inverse;
  end

  // --------------------------------------------------------------------------
  // Stage 2: error location and erasure check
  // --------------------------------------------------------------------------

  logic [9:0][7:0] located;
  logic [9:0]      match;
  logic [9:0]      a_high;
  logic [7:0]      high_product;
  logic [7:0]      partial;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      located[k] = gf_mul(a_syndrome0, LOCATOR[k]);
      match[k]   = (located[k] == a_syndrome1);
    end
  end

  assign a_high = highest_bit(a_erased);

  always_comb begin
    high_product = 8'h00;
    for (int k = 0; k < 10; k++) begin
      if (a_high[k])
        high_product = high_product | located[k];
    end
  end

  // S1 + S0 X_j: zero when a single erasure checks, else the numerator
  // of the first of two erasure values
  assign partial = a_syndrome1 ^ high_product;

  logic [63:0] b_data;
  logic [7:0]  b_syndrome0;
  logic [7:0]  b_partial;
  logic [7:0]  b_pair_inverse;
  logic [9:0]  b_erased;
  logic [9:0]  b_match;
  logic        b_syndrome_zero;

  always_ff @(posedge stage_clock[1]) begin
    b_data          <= a_data;
    b_syndrome0     <= a_syndrome0;
    b_partial       <= partial;
    b_pair_inverse  <= a_pair_inverse;
    b_erased        <= a_erased;
    b_match         <= match;
    b_syndrome_zero <= (a_syndrome0 == 8'h00) && (a_syndrome1 == 8'h00);
  end

  // --------------------------------------------------------------------------
  // Stage 3: erasure values and decision
  // --------------------------------------------------------------------------

  logic [9:0] b_high;
  logic [8:0] b_low;
  logic       no_erasure;
  logic       two_erasures;
  logic       uncorrectable;
  logic [9:0] position_high;

  // Symbol 9 can only be the later erasure of a pair
  assign b_high       = highest_bit(b_erased);
  assign b_low        = b_erased[8:0] & ~b_high[8:0];
  assign no_erasure   = (b_erased == 10'd0);
  assign two_erasures = (b_low != 9'd0);

  always_comb begin
    if (no_erasure)
      uncorrectable = !b_syndrome_zero && (b_match == 10'd0);
    else if (!two_erasures)
      uncorrectable = (b_partial != 8'h00);
    else
      uncorrectable = 1'b0;
  end

  // Zero syndromes match every position, so they locate nothing
  always_comb begin
    if (uncorrectable)
      position_high = 10'd0;
    else if (no_erasure)
      position_high = b_syndrome_zero ? 10'd0 : b_match;
    else
      position_high = b_high;
  end

  logic [63:0] c_data;
  logic [7:0]  c_syndrome0;
  logic [7:0]  c_value_low;
  logic [8:0]  c_position_low;
  logic [9:0]  c_position_high;
  logic        c_two_erasures;
  logic        c_uncorrectable;

  always_ff @(posedge stage_clock[2]) begin
    c_data          <= b_data;
    c_syndrome0     <= b_syndrome0;
    c_value_low     <= gf_mul(b_partial, b_pair_inverse);
    c_position_low  <= b_low;
    c_position_high <= position_high;
    c_two_erasures  <= two_erasures;
    c_uncorrectable <= uncorrectable;
  end

  // --------------------------------------------------------------------------
  // Stage 4: correction
  // --------------------------------------------------------------------------

  logic [7:0]  value_high;
  logic [63:0] corrected_data;
  logic        corrected;

  assign value_high = c_syndrome0 ^ (c_two_erasures ? c_value_low : 8'h00);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      corrected_data[8*k +: 8] = c_data[8*k +: 8]
                               ^ (c_position_low[k]  ? c_value_low : 8'h00)
                               ^ (c_position_high[k] ? value_high  : 8'h00);
    end
  end

  // A parity symbol that is corrected also counts
  assign corrected = ((c_position_low != 9'd0) && (c_value_low != 8'h00))
                  || ((c_position_high != 10'd0) && (value_high != 8'h00));

  always_ff @(posedge stage_clock[3]) begin
    out_data          <= corrected_data;
    out_corrected     <= corrected;
    out_uncorrectable <= c_uncorrectable;
  end

endmodule
