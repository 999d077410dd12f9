// ============================================================================
// cfec_noc_tx_demux.sv : stream skid buffer at the transmit pins
// ============================================================================

module cfec_noc_tx_demux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,
  input  logic         scan_en,

  input  logic         noc_valid,
  output logic         noc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] noc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         flit_valid,
  output logic [225:0] flit_data,
  input  logic         west_ready,
  input  logic         east_ready
);

  logic [225:0] head;
  logic [225:0] spare;
  logic         head_valid;
  logic         spare_valid;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         spare_valid_next;
  logic         head_clock;
  logic         spare_clock;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries behind a registered ready. Bits 255:226 of the stream are
  // not stored. Each entry loads whenever it is free, valid or not, so that
  // noc_valid, which arrives late from the pins, steers only the valid flags
  // and not the clock gates of the data.
  assign accept    = noc_valid && noc_ready;
  assign pop       = head_valid && (head[225] ? east_ready : west_ready);
  assign head_load = !head_valid || pop;

  assign spare_valid_next = (spare_valid && !pop) || (accept && head_valid && !pop);

  cfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  cfec_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (!spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= spare_valid ? spare : noc_data[225:0];
  end

  always_ff @(posedge spare_clock) begin
    spare <= noc_data[225:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid && !pop) || spare_valid || accept;
      spare_valid <= spare_valid_next;
    end
  end

  // The stream's own reset follows the synchronized reset by one cycle, like
  // the groups'. Ready takes the synchronized reset itself, so that it rises
  // at the first edge after the synchronizer releases, and the skid entries
  // are out of reset by the first edge at which a flit can be accepted.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      noc_ready <= 1'b0;
    else
      noc_ready <= !spare_valid_next;
  end

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================

  // The head runs to both inner hops. Each takes only its own half's flits,
  // and the head pops on the ready flop of the hop that it is offered to.
  assign flit_valid = head_valid;
  assign flit_data  = head;

endmodule
