// ============================================================================
// cfec_noc_tx_hop.sv : transmit hop of one group
// ============================================================================

module cfec_noc_tx_hop #(
  parameter logic [1:0] GROUP = 2'd0,
  parameter bit         OUTER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // The outer hop gets its own flits only and needs no group field
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [225:0] in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         in_ready,

  output logic         outer_valid,
  output logic [225:0] outer_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         outer_ready,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         write_pending,
  input  logic         write_enable,
  output logic         write_load,
  output logic [223:0] write_payload
);

  logic         head_valid;
  logic         spare_valid;
  logic [223:0] head;
  logic [223:0] spare;
  logic         head_outer;
  logic         addressed;
  logic         accept;
  logic         write_room;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         head_clock;
  logic         spare_clock;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The broadcast bus reaches both halves, and the inner hop takes only its
  // own half's flits.
  assign addressed  = OUTER || in_data[225] == GROUP[1];
  assign accept     = in_valid && addressed && in_ready;
  assign head_load  = (!head_valid || pop) && (spare_valid || accept);
  assign spare_load = accept && head_valid && !pop;

  assign spare_valid_next = (spare_valid && !pop) || spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      head_valid  <= (head_valid && !pop) || spare_valid || accept;
      spare_valid <= spare_valid_next;
      in_ready    <= !spare_valid_next;
    end
  end

  cfec_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  cfec_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= spare_valid ? spare : in_data[223:0];
  end

  always_ff @(posedge spare_clock) begin
    spare <= in_data[223:0];
  end

  // ==========================================================================
  // Delivery
  // ==========================================================================

  // The write register takes a flit when it is empty or is being stored in
  // this cycle, so a group can take one flit every cycle.
  assign write_room    = !write_pending || write_enable;
  assign write_load    = head_valid && !head_outer && write_room;
  assign write_payload = head;

  assign outer_valid = head_valid && head_outer;
  assign outer_data  = {GROUP ^ 2'd1, head};

  assign pop = write_load || (outer_valid && outer_ready);

  if (OUTER) begin : g_outer

    assign head_outer = 1'b0;

  end else begin : g_inner

    logic spare_outer;

    always_ff @(posedge head_clock) begin
      head_outer <= spare_valid ? spare_outer : in_data[224] != GROUP[0];
    end

    always_ff @(posedge spare_clock) begin
      spare_outer <= in_data[224] != GROUP[0];
    end

  end

endmodule
