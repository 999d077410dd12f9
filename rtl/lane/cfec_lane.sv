// ============================================================================
// cfec_lane.sv : one group's receive and transmit lane
// ============================================================================

module cfec_lane
  import cfec_pkg::*;
#(
  parameter int CODEC_PAIRS = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 rx_fclk,
  input  logic                 rx_rst_n,
  input  logic [79:0]          rx_data,
  input  logic [9:0]           rx_grade,
  input  logic                 tx_clk,
  input  logic                 tx_rst_n,
  output logic                 tx_fwd_clk,
  output logic [79:0]          tx_data,
  output logic                 rxf_valid,
  output logic [239:0]         rxf_flit,
  output logic [3:0]           rxf_status,
  input  logic                 txf_valid,
  input  logic [239:0]         txf_flit,
  input  logic                 txf_flush,
  input  logic                 txf_epoch,
  output logic                 txf_take,
  output logic                 txf_take_epoch,
  input  logic [1:0]           cfg_grade_threshold,
  output logic                 evt_locked,
  output logic                 evt_slip,
  input  logic                 scan_en,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out
);

  if (CODEC_PAIRS < 1 || CODEC_PAIRS > 4) begin : g_codec_pairs_check
    $error("cfec_lane: CODEC_PAIRS must lie in 1 to 4");
  end

  assign scan_out = '0;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst_n_sync;
  logic rx_rst_n_sync;
  logic tx_rst_n_sync;

  cfec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  cfec_reset_sync u_rx_reset_sync (
    .clk       (rx_fclk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_rst_n_sync)
  );

  cfec_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_rst_n_sync)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic [ROW_BITS-1:0]  capture_row;
  logic                 row_valid;
  logic [ROW_BITS-1:0]  row;
  logic                 rx_fifo_reset;
  logic [1:0]           grade_threshold;
  logic [3:0]           row_load;
  logic                 framed_valid;
  logic [1:0]           framed_tag;
  logic [319:0]         codewords;
  logic [39:0]          erased;
  logic                 decoded_valid;
  logic [1:0]           decoded_tag;
  logic [FLIT_BITS-1:0] decoded_flit;
  logic [3:0]           decoded_corrected;
  logic [3:0]           decoded_uncorrectable;
  logic                 checked_valid;
  logic [HEAD_BITS-1:0] checked_flit;
  logic [3:0]           checked_status;
  logic                 judge_valid;
  logic                 judge_good;
  logic [1:0]           judge_tag;
  logic                 framer_locked;
  logic                 framer_slip;
  logic                 locked_stage;
  logic                 slip_stage;

  cfec_rx_capture u_rx_capture (
    .rx_fclk  (rx_fclk),
    .rx_data  (rx_data),
    .rx_grade (rx_grade),
    .row      (capture_row)
  );

  // The capture bank writes every rx_fclk cycle and the framer takes every row
  /* verilator lint_off PINCONNECTEMPTY */
  cfec_async_fifo #(
    .WIDTH (ROW_BITS),
    .DEPTH (8)
  ) u_rx_fifo (
    .wr_clk        (rx_fclk),
    .wr_rst_n      (rx_rst_n_sync),
    .wr_valid      (1'b1),
    .wr_data       (capture_row),
    .wr_ready      (),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n_sync),
    .rd_valid      (row_valid),
    .rd_data       (row),
    .rd_ready      (1'b1),
    .rd_peer_reset (rx_fifo_reset),
    .scan_en       (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk) begin
    grade_threshold <= cfg_grade_threshold;
  end

  cfec_framer u_framer (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .row_valid   (row_valid),
    .fifo_reset  (rx_fifo_reset),
    .judge_valid (judge_valid),
    .judge_good  (judge_good),
    .judge_tag   (judge_tag),
    .row_load    (row_load),
    .flit_valid  (framed_valid),
    .flit_tag    (framed_tag),
    .locked      (framer_locked),
    .slip        (framer_slip)
  );

  cfec_deinterleave u_deinterleave (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .row_load        (row_load),
    .row             (row),
    .grade_threshold (grade_threshold),
    .codewords       (codewords),
    .erased          (erased)
  );

  cfec_rx_decode #(
    .CODEC_PAIRS (CODEC_PAIRS)
  ) u_rx_decode (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .scan_en           (scan_en),
    .in_valid          (framed_valid),
    .in_tag            (framed_tag),
    .in_codewords      (codewords),
    .in_erased         (erased),
    .out_valid         (decoded_valid),
    .out_tag           (decoded_tag),
    .out_flit          (decoded_flit),
    .out_corrected     (decoded_corrected),
    .out_uncorrectable (decoded_uncorrectable)
  );

  cfec_rx_check u_rx_check (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .in_valid         (decoded_valid),
    .in_tag           (decoded_tag),
    .in_flit          (decoded_flit),
    .in_corrected     (decoded_corrected),
    .in_uncorrectable (decoded_uncorrectable),
    .locked           (framer_locked),
    .out_valid        (checked_valid),
    .out_flit         (checked_flit),
    .out_status       (checked_status),
    .judge_valid      (judge_valid),
    .judge_good       (judge_good),
    .judge_tag        (judge_tag)
  );

  // North output registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync)
      rxf_valid <= 1'b0;
    else
      rxf_valid <= checked_valid;
  end

  // A flit is delivered two stages after its status is known: the check's
  // output register and the north register. The framer's lock and slip go
  // through two stages as well, so that evt_locked in any cycle is the lock
  // under which the flit delivered in that cycle was judged. A flit is thus
  // never delivered while evt_locked is 0, and a lock loss or slip reaches the
  // north port after the last flit delivered under that lock.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      locked_stage <= 1'b0;
      slip_stage   <= 1'b0;
      evt_locked   <= 1'b0;
      evt_slip     <= 1'b0;
    end
    else begin
      locked_stage <= framer_locked;
      slip_stage   <= framer_slip;
      evt_locked   <= locked_stage;
      evt_slip     <= slip_stage;
    end
  end

  always_ff @(posedge core_clk) begin
    rxf_flit   <= checked_flit;
    rxf_status <= checked_status;
  end

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic                                 stage_valid;
  logic [HEAD_BITS-1:0]                 stage_head;
  logic                                 stage_ready;
  logic                                 crc_valid;
  logic [FLIT_BITS-1:0]                 crc_flit;
  logic                                 crc_ready;
  logic [CODEC_PAIRS-1:0][63:0]         encoder_data;
  logic [CODEC_PAIRS-1:0][15:0]         encoder_parity;
  logic                                 frame_valid;
  logic [ROWS-1:0][ROW_DATA_BITS-1:0]   frame;
  logic                                 frame_ready;
  logic                                 launch_valid;
  logic [ROWS-1:0][ROW_DATA_BITS-1:0]   launch_frame;
  logic                                 launch_ready;

  cfec_tx_stage u_tx_stage (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .txf_valid      (txf_valid),
    .txf_flit       (txf_flit),
    .txf_flush      (txf_flush),
    .txf_epoch      (txf_epoch),
    .txf_take       (txf_take),
    .txf_take_epoch (txf_take_epoch),
    .out_valid      (stage_valid),
    .out_head       (stage_head),
    .out_ready      (stage_ready),
    .scan_en        (scan_en)
  );

  cfec_crc_gen u_crc_gen (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .in_valid  (stage_valid),
    .in_head   (stage_head),
    .in_ready  (stage_ready),
    .out_valid (crc_valid),
    .out_flit  (crc_flit),
    .out_ready (crc_ready),
    .scan_en   (scan_en)
  );

  cfec_interleave #(
    .CODEC_PAIRS (CODEC_PAIRS)
  ) u_interleave (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .in_valid        (crc_valid),
    .in_flit         (crc_flit),
    .in_ready        (crc_ready),
    .codeword_data   (encoder_data),
    .codeword_parity (encoder_parity),
    .out_valid       (frame_valid),
    .out_frame       (frame),
    .out_ready       (frame_ready)
  );

  for (genvar pair = 0; pair < CODEC_PAIRS; pair++) begin : g_encoder
    cfec_rs_encoder u_rs_encoder (
      .data   (encoder_data[pair]),
      .parity (encoder_parity[pair])
    );
  end

  // Each entry holds a whole frame of four rows, so a one-sided reset can
  // never leave part of a flit behind. The launch needs no flit-start marker.
  /* verilator lint_off PINCONNECTEMPTY */
  cfec_async_fifo #(
    .WIDTH (ROWS * ROW_DATA_BITS),
    .DEPTH (3)
  ) u_tx_fifo (
    .wr_clk        (core_clk),
    .wr_rst_n      (core_rst_n_sync),
    .wr_valid      (frame_valid),
    .wr_data       (frame),
    .wr_ready      (frame_ready),
    .rd_clk        (tx_clk),
    .rd_rst_n      (tx_rst_n_sync),
    .rd_valid      (launch_valid),
    .rd_data       (launch_frame),
    .rd_ready      (launch_ready),
    .rd_peer_reset (),
    .scan_en       (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cfec_tx_launch u_tx_launch (
    .tx_clk     (tx_clk),
    .rst_n      (tx_rst_n_sync),
    .rd_valid   (launch_valid),
    .rd_frame   (launch_frame),
    .rd_ready   (launch_ready),
    .tx_data    (tx_data),
    .tx_fwd_clk (tx_fwd_clk)
  );

endmodule
