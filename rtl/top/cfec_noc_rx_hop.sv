// ============================================================================
// cfec_noc_rx_hop.sv : receive hop of one group
// ============================================================================

module cfec_noc_rx_hop #(
  parameter logic [1:0] GROUP = 2'd0,
  parameter bit         OUTER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // The outer hop has one source, so it needs no refill and nothing beyond
  input  logic         buffer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         buffer_refill,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [223:0] buffer_payload,
  output logic         buffer_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         outer_valid,
  input  logic         outer_refill,
  input  logic [225:0] outer_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         outer_ready,

  output logic         out_valid,
  output logic         out_refill,
  output logic [225:0] out_data,
  input  logic         out_ready
);

  logic         head_valid;
  logic         spare_valid;
  logic [223:0] head;
  logic [223:0] spare;
  logic [223:0] in_payload;
  logic         head_outer;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         head_clock;
  logic         spare_clock;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Ready is only ever given to a source whose flit will be there, and never
  // while the spare entry is full, so an accepted flit always has an entry.
  assign accept     = (buffer_valid && buffer_ready) || (outer_valid && outer_ready);
  assign pop        = head_valid && out_ready;
  assign head_load  = (!head_valid || pop) && (spare_valid || accept);
  assign spare_load = accept && head_valid && !pop;

  assign spare_valid_next = (spare_valid && !pop) || spare_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= (head_valid && !pop) || spare_valid || accept;
      spare_valid <= spare_valid_next;
    end
  end

  assign in_payload = outer_ready ? outer_data[223:0] : buffer_payload;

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
    head <= spare_valid ? spare : in_payload;
  end

  always_ff @(posedge spare_clock) begin
    spare <= in_payload;
  end

  // ==========================================================================
  // Sources
  // ==========================================================================

  if (OUTER) begin : g_outer

    // Own flits only, so ready follows the spare entry alone
    always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_ready <= 1'b0;
      else
        buffer_ready <= !spare_valid_next;
    end

    assign outer_ready = 1'b0;
    assign head_outer  = 1'b0;

  end else begin : g_inner

    logic room;
    logic outer_after;
    logic buffer_after;
    logic grant_outer;
    logic grant_buffer;
    logic prefer_outer;
    logic spare_outer;

    // One ready flop for each source, at most one of them set, chosen from
    // each source's valid as it will be after the edge. A source then pops
    // on its own valid and ready flop, and no enable here waits for the
    // other group's valid through the round robin.
    assign room         = !spare_valid_next;
    assign outer_after  = (outer_valid && !outer_ready) || outer_refill;
    assign buffer_after = (buffer_valid && !buffer_ready) || buffer_refill;
    assign grant_outer  = room && outer_after && (prefer_outer || !buffer_after);
    assign grant_buffer = room && buffer_after && !grant_outer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outer_ready  <= 1'b0;
        buffer_ready <= 1'b0;
        prefer_outer <= 1'b1;
      end else begin
        outer_ready  <= grant_outer;
        buffer_ready <= grant_buffer;
        if (grant_outer || grant_buffer)
          prefer_outer <= grant_buffer;
      end
    end

    // Source of each entry, which names the group on the way out
    always_ff @(posedge head_clock) begin
      head_outer <= spare_valid ? spare_outer : outer_ready;
    end

    always_ff @(posedge spare_clock) begin
      spare_outer <= outer_ready;
    end

  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign out_valid  = head_valid;
  assign out_refill = spare_valid || accept;
  assign out_data   = {head_outer ? GROUP ^ 2'd1 : GROUP, head};

endmodule
