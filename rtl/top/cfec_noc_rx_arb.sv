// ============================================================================
// cfec_noc_rx_arb.sv : stream output stage over two chain halves
// ============================================================================

module cfec_noc_rx_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         west_valid,
  input  logic         west_refill,
  input  logic [225:0] west_data,
  output logic         west_ready,

  input  logic         east_valid,
  input  logic         east_refill,
  input  logic [225:0] east_data,
  output logic         east_ready,

  output logic         noc_valid,
  input  logic         noc_ready,
  output logic [255:0] noc_data
);

  logic         head_valid;
  logic         spare_valid;
  logic [225:0] head;
  logic [225:0] spare;
  logic [225:0] in_data;
  logic         accept;
  logic         pop;
  logic         head_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         head_clock;
  logic         spare_clock;
  logic         room;
  logic         west_after;
  logic         east_after;
  logic         grant_west;
  logic         grant_east;
  logic         prefer_west;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // noc_ready pops the head with no register between. It is the only port on
  // the receive path that reaches more than one flop, so the stage stands
  // at the pins.
  assign accept     = (west_valid && west_ready) || (east_valid && east_ready);
  assign pop        = head_valid && noc_ready;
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

  assign in_data = west_ready ? west_data : east_data;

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
    head <= spare_valid ? spare : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare <= in_data;
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // One ready flop for each half, at most one of them set, chosen from each
  // inner hop's valid as it will be after the edge.
  assign room       = !spare_valid_next;
  assign west_after = (west_valid && !west_ready) || west_refill;
  assign east_after = (east_valid && !east_ready) || east_refill;
  assign grant_west = room && west_after && (prefer_west || !east_after);
  assign grant_east = room && east_after && !grant_west;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_ready  <= 1'b0;
      east_ready  <= 1'b0;
      prefer_west <= 1'b1;
    end else begin
      west_ready <= grant_west;
      east_ready <= grant_east;
      if (grant_west || grant_east)
        prefer_west <= grant_east;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign noc_valid = head_valid;
  assign noc_data  = {30'd0, head};

endmodule
