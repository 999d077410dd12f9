// ============================================================================
// cfec_rx_decode.sv : decoder array and codeword sequencer
// ============================================================================

module cfec_rx_decode #(
  parameter int CODEC_PAIRS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_tag,
  input  logic [319:0] in_codewords,
  input  logic [39:0]  in_erased,
  output logic         out_valid,
  output logic [1:0]   out_tag,
  output logic [255:0] out_flit,
  output logic [3:0]   out_corrected,
  output logic [3:0]   out_uncorrectable
);

  // A flit takes ROUNDS cycles to enter the decoders. Flits are at least
  // four cycles apart, because a flit needs four rows and the FIFO gives at
  // most one row a cycle, so even a single decoder keeps up.
  localparam int ROUNDS  = (4 + CODEC_PAIRS - 1) / CODEC_PAIRS;
  localparam int LATENCY = 3 + ROUNDS;

  logic [CODEC_PAIRS-1:0][3:0]  stage_enable;
  logic [CODEC_PAIRS-1:0][79:0] decoder_symbols;
  logic [CODEC_PAIRS-1:0][9:0]  decoder_erased;
  logic [CODEC_PAIRS-1:0][63:0] decoder_data;
  logic [CODEC_PAIRS-1:0]       decoder_corrected;
  logic [CODEC_PAIRS-1:0]       decoder_uncorrectable;

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  for (genvar pair = 0; pair < CODEC_PAIRS; pair++) begin : g_decoder
    cfec_rs_decoder u_decoder (
      .clk               (clk),
      .scan_en           (scan_en),
      .stage_enable      (stage_enable[pair]),
      .in_symbols        (decoder_symbols[pair]),
      .in_erased         (decoder_erased[pair]),
      .out_data          (decoder_data[pair]),
      .out_corrected     (decoder_corrected[pair]),
      .out_uncorrectable (decoder_uncorrectable[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Tag delay
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0][1:0] tag_line;

  always_ff @(posedge clk) begin
    tag_line[0] <= in_tag;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_line[stage] <= tag_line[stage-1];
    end
  end

  assign out_tag = tag_line[LATENCY-1];

  // --------------------------------------------------------------------------
  // Codewords in parallel
  // --------------------------------------------------------------------------

  logic [3:0][63:0] codeword_data;
  logic [3:0]       codeword_corrected;
  logic [3:0]       codeword_uncorrectable;

  if (ROUNDS == 1) begin : g_parallel
    logic [4:1] stage_valid;

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_valid <= 4'd0;
      else
        stage_valid <= {stage_valid[3:1], in_valid};
    end

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign stage_enable[pair]    = {stage_valid[3:1], in_valid};
      assign decoder_symbols[pair] = in_codewords[80*pair +: 80];
      assign decoder_erased[pair]  = in_erased[10*pair +: 10];
    end

    assign codeword_data          = decoder_data;
    assign codeword_corrected     = decoder_corrected;
    assign codeword_uncorrectable = decoder_uncorrectable;
    assign out_valid              = stage_valid[4];
  end
  else begin : g_sequenced

    // ------------------------------------------------------------------------
    // Codewords in turn
    // ------------------------------------------------------------------------

    // Codeword c goes to decoder c mod CODEC_PAIRS in round c / CODEC_PAIRS.
    // Round 0 reads the row slots, later rounds a copy taken with the flit.
    localparam int ROUND_BITS = (ROUNDS > 2) ? 2 : 1;

    logic [ROUND_BITS-1:0]      round;
    logic                       issue_valid;
    logic [ROUND_BITS-1:0]      issue_round;
    logic [4:1]                 stage_valid;
    logic [4:1][ROUND_BITS-1:0] stage_round;

    assign issue_valid = in_valid || (round != '0);
    assign issue_round = in_valid ? '0 : round;

    always_ff @(posedge clk) begin
      if (!rst_n)
        round <= '0;
      else if (issue_valid && issue_round != ROUND_BITS'(ROUNDS - 1))
        round <= issue_round + 1'b1;
      else
        round <= '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_valid <= 4'd0;
      else
        stage_valid <= {stage_valid[3:1], issue_valid};
    end

    always_ff @(posedge clk) begin
      stage_round <= {stage_round[3:1], issue_round};
    end

    // Codewords of later rounds
    localparam int HOLD_LOW = 80 * CODEC_PAIRS;

    logic                 hold_clock;
    logic [319:HOLD_LOW]  hold_codewords;
    logic [39:HOLD_LOW/8] hold_erased;

    cfec_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      hold_codewords <= in_codewords[319:HOLD_LOW];
    end

    // Codeword c + 2 takes its symbols from the rows of codeword c with the
    // halves swapped, so its erasure flags are not held twice.
    for (genvar codeword = CODEC_PAIRS; codeword < 4; codeword++) begin : g_hold_erased
      if (codeword - 2 >= CODEC_PAIRS) begin : g_swapped
        for (genvar k = 0; k < 10; k++) begin : g_symbol
          assign hold_erased[10*codeword + k] = hold_erased[10*(codeword - 2) + (k ^ 1)];
        end
      end
      else begin : g_held
        logic [9:0] flags;

        always_ff @(posedge hold_clock) begin
          flags <= in_erased[10*codeword +: 10];
        end

        assign hold_erased[10*codeword +: 10] = flags;
      end
    end

    // Input select and stage enables
    for (genvar pair = 0; pair < CODEC_PAIRS; pair++) begin : g_pair
      logic [ROUNDS-1:0][79:0] round_symbols;
      logic [ROUNDS-1:0][9:0]  round_erased;

      assign round_symbols[0] = in_codewords[80*pair +: 80];
      assign round_erased[0]  = in_erased[10*pair +: 10];

      for (genvar pass = 1; pass < ROUNDS; pass++) begin : g_pass
        localparam int CODEWORD = pass * CODEC_PAIRS + pair;

        if (CODEWORD < 4) begin : g_used
          assign round_symbols[pass] = hold_codewords[80*CODEWORD +: 80];
          assign round_erased[pass]  = hold_erased[10*CODEWORD +: 10];
        end
        else begin : g_idle
          assign round_symbols[pass] = round_symbols[0];
          assign round_erased[pass]  = round_erased[0];
        end
      end

      assign decoder_symbols[pair] = round_symbols[issue_round];
      assign decoder_erased[pair]  = round_erased[issue_round];

      // A decoder with no codeword in the last round idles in it
      if ((ROUNDS - 1) * CODEC_PAIRS + pair < 4) begin : g_every_round
        assign stage_enable[pair] = {stage_valid[3:1], issue_valid};
      end
      else begin : g_early_rounds
        for (genvar stage = 0; stage < 4; stage++) begin : g_stage
          if (stage == 0) begin : g_issue
            assign stage_enable[pair][stage] = issue_valid && issue_round != ROUND_BITS'(ROUNDS - 1);
          end
          else begin : g_later
            assign stage_enable[pair][stage] = stage_valid[stage] && stage_round[stage] != ROUND_BITS'(ROUNDS - 1);
          end
        end
      end
    end

    // Collect codewords of the early rounds
    assign out_valid = stage_valid[4] && stage_round[4] == ROUND_BITS'(ROUNDS - 1);

    for (genvar codeword = 0; codeword < 4; codeword++) begin : g_collect
      localparam int PAIR = codeword % CODEC_PAIRS;
      localparam int PASS = codeword / CODEC_PAIRS;

      if (PASS == ROUNDS - 1) begin : g_direct
        assign codeword_data[codeword]          = decoder_data[PAIR];
        assign codeword_corrected[codeword]     = decoder_corrected[PAIR];
        assign codeword_uncorrectable[codeword] = decoder_uncorrectable[PAIR];
      end
      else begin : g_held
        logic        collect_clock;
        logic [63:0] data;
        logic        corrected;
        logic        uncorrectable;

        cfec_clock_gate u_collect_gate (
          .clk         (clk),
          .enable      (stage_valid[4] && stage_round[4] == ROUND_BITS'(PASS)),
          .test_enable (scan_en),
          .gated_clk   (collect_clock)
        );

        always_ff @(posedge collect_clock) begin
          data          <= decoder_data[PAIR];
          corrected     <= decoder_corrected[PAIR];
          uncorrectable <= decoder_uncorrectable[PAIR];
        end

        assign codeword_data[codeword]          = data;
        assign codeword_corrected[codeword]     = corrected;
        assign codeword_uncorrectable[codeword] = uncorrectable;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flit bytes
  // --------------------------------------------------------------------------

  // Data symbol j of codeword c is flit byte 4j + c
  always_comb begin
    for (int codeword = 0; codeword < 4; codeword++) begin
      for (int j = 0; j < 8; j++) begin
        out_flit[8*(4*j + codeword) +: 8] = codeword_data[codeword][8*j +: 8];
      end
    end
  end

  assign out_corrected     = codeword_corrected;
  assign out_uncorrectable = codeword_uncorrectable;

endmodule
