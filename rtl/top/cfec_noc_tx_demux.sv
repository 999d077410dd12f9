// ============================================================================
// cfec_noc_tx_demux.sv : stream skid buffer steering flits to groups
// ============================================================================

module cfec_noc_tx_demux (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         noc_valid,
  output logic         noc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] noc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]   group_busy,
  output logic [3:0]   group_load,
  output logic [223:0] payload
);

  logic [1:0][225:0] entry;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        count;
  logic              accept;
  logic              pop;
  logic [1:0]        head_group;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries behind a registered ready. Bits 255:226 of the stream are
  // not stored.
  assign accept = noc_valid && noc_ready;

  always_ff @(posedge clk) begin
    if (accept)
      entry[write_slot] <= noc_data[225:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_slot <= 1'b0;
    else if (accept)
      write_slot <= !write_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_slot <= 1'b0;
    else if (pop)
      read_slot <= !read_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count + 2'(accept) - 2'(pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      noc_ready <= 1'b0;
    else
      noc_ready <= (count + 2'(accept) - 2'(pop)) != 2'd2;
  end

  // ==========================================================================
  // Steering
  // ==========================================================================

  // The head flit leaves when its group's write register is empty. A group
  // whose replay window is full therefore holds up the whole stream.
  assign head_group = entry[read_slot][225:224];
  assign payload    = entry[read_slot][223:0];
  assign pop        = (count != 2'd0) && !group_busy[head_group];

  always_comb begin
    group_load = 4'd0;
    if (pop)
      group_load[head_group] = 1'b1;
  end

endmodule
