// ============================================================================
// cfec_rx_buf.sv : receive buffer of one group
// ============================================================================

module cfec_rx_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [223:0] write_payload,
  output logic         room,

  output logic         flit_valid,
  output logic [223:0] flit_payload,
  input  logic         flit_take
);

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic         stored;
  logic         fetch;
  logic         fetching;
  logic         fetch_clock;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Seven-bit pointers, so the buffer holds all 64 entries. An entry is free
  // again once its read is issued, because the flit then moves to the output
  // register.
  assign room   = (write_ptr ^ read_ptr) != 7'b1000000;
  assign stored = write_ptr != read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ptr <= 7'd0;
    else if (write_enable)
      write_ptr <= write_ptr + 7'd1;
  end

  // The receive path cannot wait, so its write wins the port and the fetch
  // tries again in the next cycle.
  assign fetch = stored && !flit_valid && !fetching && !write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_ptr <= 7'd0;
    else if (fetch)
      read_ptr <= read_ptr + 7'd1;
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  cfec_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (write_enable || fetch),
    .write      (write_enable),
    .address    (write_enable ? write_ptr[5:0] : read_ptr[5:0]),
    .write_data ({32'd0, write_payload}),
    .read_data  (macro_read_data)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetching <= 1'b0;
    else
      fetching <= fetch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flit_valid <= 1'b0;
    else if (fetching)
      flit_valid <= 1'b1;
    else if (flit_take)
      flit_valid <= 1'b0;
  end

  cfec_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetching),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    flit_payload <= macro_read_data[223:0];
  end

endmodule
