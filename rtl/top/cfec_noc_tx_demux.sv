// ============================================================================
// cfec_noc_tx_demux.sv : stream skid buffer steering flits to groups
// ============================================================================

module cfec_noc_tx_demux (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready_rst_n,

  input  logic         noc_valid,
  output logic         noc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] noc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]   group_busy,
  output logic [3:0]   group_load,
  output logic [223:0] payload
);

  logic [225:0] head;
  logic [225:0] spare;
  logic         head_valid;
  logic         spare_valid;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic [3:0]   busy_sample;
  logic [3:0]   load_previous;
  logic [3:0]   busy;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries behind a registered ready. The head flit always sits in the
  // same register, so the payload goes to the four groups' write registers
  // with no entry select after the flop. Bits 255:226 of the stream are not
  // stored. Ready is low whenever the spare entry is full, so a flit is only
  // accepted into an empty spare. Each entry loads whenever it is free, valid
  // or not, so that noc_valid, which arrives late from the pins, steers only
  // the valid flags and not the 452 data flops.
  assign accept     = noc_valid && noc_ready;
  assign pop        = head_valid && !busy[head[225:224]];
  assign head_load  = !head_valid || pop;
  assign spare_load = accept && head_valid && !pop;

  assign spare_valid_next = (spare_valid && !pop) || spare_load;

  always_ff @(posedge clk) begin
    if (head_load)
      head <= spare_valid ? spare : noc_data[225:0];
  end

  always_ff @(posedge clk) begin
    if (!spare_valid)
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
  // at the third edge after core reset, and the skid entries are out of
  // reset by the first edge at which a flit can be accepted.
  always_ff @(posedge clk) begin
    if (!ready_rst_n)
      noc_ready <= 1'b0;
    else
      noc_ready <= !spare_valid_next;
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  // The head flit leaves when its group's write register is empty. A group
  // whose replay window is full therefore holds up the whole stream. The
  // groups lie up to half a stream away, so their busy flags are sampled
  // here, and a load of the last cycle, which the sample cannot show yet,
  // counts as busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_sample   <= 4'd0;
      load_previous <= 4'd0;
    end else begin
      busy_sample   <= group_busy;
      load_previous <= group_load;
    end
  end

  assign busy = busy_sample | load_previous;

  assign payload = head[223:0];

  always_comb begin
    group_load = 4'd0;
    if (pop)
      group_load[head[225:224]] = 1'b1;
  end

endmodule
