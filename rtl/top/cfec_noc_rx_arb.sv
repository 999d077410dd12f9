// ============================================================================
// cfec_noc_rx_arb.sv : round robin of four receive buffers onto a stream
// ============================================================================

module cfec_noc_rx_arb (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [3:0]         flit_valid,
  input  logic [3:0][223:0]  flit_payload,
  output logic [3:0]         flit_take,

  output logic               noc_valid,
  input  logic               noc_ready,
  output logic [255:0]       noc_data
);

  logic [1:0]          last_group;
  logic [1:0]          next_group;
  logic                any_valid;
  logic                load;
  logic [223:0]        payload;
  logic [3:0]          valid_sample;
  logic [3:0][223:0]   payload_sample;
  logic [3:0]          take;
  logic [3:0]          take_previous;
  logic [3:0]          blocked;
  logic [3:0]          eligible;

  // ==========================================================================
  // Requests
  // ==========================================================================

  // The receive buffers lie up to half a stream away, so their valid flags
  // and payloads are sampled here, and the take goes back from a flop that
  // the buffer registers again. A sampled flag stays high for three cycles
  // after a take, and the takes of those three cycles mask it, gathered in
  // one flop. A payload sample changes only after its flag has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sample  <= 4'd0;
      flit_take     <= 4'd0;
      take_previous <= 4'd0;
      blocked       <= 4'd0;
    end else begin
      valid_sample  <= flit_valid;
      flit_take     <= take;
      take_previous <= flit_take;
      blocked       <= take | flit_take | take_previous;
    end
  end

  always_ff @(posedge clk) begin
    payload_sample <= flit_payload;
  end

  assign eligible = valid_sample & ~blocked;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  always_comb begin
    next_group = last_group;
    any_valid  = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_group + 2'(step))]) begin
        next_group = 2'(last_group + 2'(step));
        any_valid  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // noc_ready enables the load with no register between, so that a flit can
  // move on every cycle. The group field is the round-robin pointer itself.
  assign load = noc_ready || !noc_valid;

  always_comb begin
    take = 4'd0;
    if (load && any_valid)
      take[next_group] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      noc_valid <= 1'b0;
    else if (load)
      noc_valid <= any_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_group <= 2'd3;
    else if (load && any_valid)
      last_group <= next_group;
  end

  always_ff @(posedge clk) begin
    if (load && any_valid)
      payload <= payload_sample[next_group];
  end

  assign noc_data = {30'd0, last_group, payload};

endmodule
