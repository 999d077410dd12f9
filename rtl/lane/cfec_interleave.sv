// ============================================================================
// cfec_interleave.sv : codewords to four 80-bit rows
// ============================================================================

module cfec_interleave
  import cfec_pkg::*;
#(
  parameter int CODEC_PAIRS = 4
) (
  // Clock and reset serve only the codeword sequencer, which four encoders do not need
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  clk,
  input  logic                                  rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  in_valid,
  input  logic [FLIT_BITS-1:0]                  in_flit,
  output logic                                  in_ready,
  output logic [CODEC_PAIRS-1:0][63:0]          codeword_data,
  input  logic [CODEC_PAIRS-1:0][15:0]          codeword_parity,
  output logic                                  out_valid,
  output logic [ROWS-1:0][ROW_DATA_BITS-1:0]    out_frame,
  input  logic                                  out_ready
);

  localparam int PASSES = (CODEWORDS + CODEC_PAIRS - 1) / CODEC_PAIRS;

  // ==========================================================================
  // Codeword data
  // ==========================================================================

  logic [CODEWORDS-1:0][63:0] data;
  logic [CODEWORDS-1:0][15:0] parity;

  // Data symbol j of codeword c is flit byte 4j + c
  for (genvar c = 0; c < CODEWORDS; c++) begin : g_codeword
    for (genvar j = 0; j < 8; j++) begin : g_symbol
      assign data[c][8*j +: 8] = in_flit[8*(4*j + c) +: 8];
    end
  end

  // ==========================================================================
  // Encoder passes
  // ==========================================================================

  if (PASSES == 1) begin : g_parallel

    assign codeword_data = data;
    assign parity        = codeword_parity;
    assign out_valid     = in_valid;
    assign in_ready      = out_ready;

  end else begin : g_sequenced

    // Encoder e takes codeword p * CODEC_PAIRS + e in pass p
    logic [$clog2(PASSES)-1:0] pass;
    logic                      last_pass;

    assign last_pass = int'(pass) == PASSES - 1;
    assign out_valid = in_valid && last_pass;
    assign in_ready  = out_ready && last_pass;

    always_ff @(posedge clk) begin
      if (!rst_n)
        pass <= '0;
      else if (in_valid && !last_pass)
        pass <= pass + 1'b1;
      else if (in_valid && out_ready)
        pass <= '0;
    end

    for (genvar e = 0; e < CODEC_PAIRS; e++) begin : g_encoder
      always_comb begin
        codeword_data[e] = data[e];
        for (int p = 1; p < PASSES; p++) begin
          if (int'(pass) == p && p * CODEC_PAIRS + e < CODEWORDS)
            codeword_data[e] = data[p * CODEC_PAIRS + e];
        end
      end
    end

    // Parity of the earlier passes is held until the last pass
    for (genvar c = 0; c < CODEWORDS; c++) begin : g_parity
      if (c / CODEC_PAIRS < PASSES - 1) begin : g_held
        logic [15:0] held;

        always_ff @(posedge clk) begin
          if (in_valid && int'(pass) == c / CODEC_PAIRS)
            held <= codeword_parity[c % CODEC_PAIRS];
        end

        assign parity[c] = held;
      end else begin : g_direct
        assign parity[c] = codeword_parity[c % CODEC_PAIRS];
      end
    end

  end

  // ==========================================================================
  // Row map
  // ==========================================================================

  for (genvar c = 0; c < CODEWORDS; c++) begin : g_map_codeword
    for (genvar k = 0; k < 10; k++) begin : g_map_symbol
      localparam int SUBCHANNEL = k / 2;
      localparam int HALF       = k % 2;
      localparam int ROW        = (c - SUBCHANNEL - 2 * HALF + 2 * ROWS) % ROWS;
      localparam int POSITION   = 16 * SUBCHANNEL + 8 * HALF;

      if (k < 8) begin : g_data
        assign out_frame[ROW][POSITION +: 8] = data[c][8*k +: 8];
      end else begin : g_check
        assign out_frame[ROW][POSITION +: 8] = parity[c][8*(k-8) +: 8];
      end
    end
  end

endmodule
