// ============================================================================
// cfec_replay_buf.sv : replay buffer of one group
// ============================================================================

module cfec_replay_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_load,
  input  logic [223:0] write_payload,
  output logic         write_pending,

  input  logic         write_enable,
  input  logic [5:0]   fill_ptr,
  input  logic         read_enable,
  input  logic [5:0]   read_address,

  input  logic         read_capture,
  output logic [223:0] read_payload
);

  logic         write_clock;
  logic         read_clock;
  logic [223:0] write_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Write register
  // ==========================================================================

  cfec_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= write_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else if (write_load)
      write_pending <= 1'b1;
    else if (write_enable)
      write_pending <= 1'b0;
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  // A read wins the port. The write waits in its register for a free cycle.
  cfec_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (read_enable || write_enable),
    .write      (!read_enable),
    .address    (read_enable ? read_address : fill_ptr),
    .write_data ({32'd0, write_data}),
    .read_data  (macro_read_data)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  cfec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_payload <= macro_read_data[223:0];
  end

endmodule
