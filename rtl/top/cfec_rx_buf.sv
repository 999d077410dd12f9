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
  output logic         flit_refill,
  output logic [223:0] flit_payload,
  input  logic         flit_ready
);

  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic [6:0]   count;
  logic         write_request;
  logic         stored;
  logic         fetch;
  logic         fetching;
  logic         fetch_clock;
  logic         take;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Seven-bit pointers, so the buffer holds all 64 entries. An entry is free
  // again once its read is issued, because the flit then moves to the output
  // register.
  assign count  = write_ptr - read_ptr;
  assign stored = write_ptr != read_ptr;
  assign room   = count != 7'd64 && !(write_request && count == 7'd63);

  // The write is granted in one cycle and reaches the SRAM in the next, so
  // that the retry decision and the port mux sit in separate stages. The
  // retry unit holds the payload meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_request <= 1'b0;
    else
      write_request <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ptr <= 7'd0;
    else if (write_request)
      write_ptr <= write_ptr + 7'd1;
  end

  // The group's receive hop takes the held flit on its own ready flop. The
  // receive path cannot wait, so its write wins the port and the fetch tries
  // again in the next cycle. The next fetch may start in the cycle of the
  // take.
  assign take  = flit_valid && flit_ready;
  assign fetch = stored && (!flit_valid || take) && !fetching && !write_request;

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
    .enable     (write_request || fetch),
    .write      (write_request),
    .address    (write_request ? write_ptr[5:0] : read_ptr[5:0]),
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
    else if (take)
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

  assign flit_refill = fetching;

endmodule
