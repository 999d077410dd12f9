// ============================================================================
// cfec_async_fifo.sv : asynchronous FIFO with Gray-coded pointers
// ============================================================================

module cfec_async_fifo #(
  parameter int WIDTH = 90,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_peer_reset,
  input  logic             scan_en
);

  // Pointers run through 2*DEPTH codes from the middle of the reflected Gray
  // code (4 to 27 for DEPTH 12), whose two ends differ in one bit.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int PTR_BITS   = $clog2(2 * DEPTH);
  localparam int PTR_OFFSET = ((2 ** PTR_BITS) - 2 * DEPTH) / 2;

  function automatic logic [PTR_BITS-1:0] gray_code(input logic lap, input logic [INDEX_BITS-1:0] index);
    int unsigned count;
    count = int'(index) + PTR_OFFSET + (lap ? DEPTH : 0);
    return PTR_BITS'(count ^ (count >> 1));
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (int'(index) == DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // The top Gray bit is set in the second half of the period and serves as the lap bit
  function automatic logic next_lap(input logic [PTR_BITS-1:0] gray, input logic [INDEX_BITS-1:0] index);
    return gray[PTR_BITS-1] ^ (int'(index) == DEPTH - 1);
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic                  rd_rst_n_at_wr;
  logic [PTR_BITS-1:0]   rd_gray_at_wr;
  logic                  wr_clear;
  logic                  wr_full;
  logic                  wr_push;
  logic [INDEX_BITS-1:0] wr_index;
  logic [PTR_BITS-1:0]   wr_gray;
  logic [PTR_BITS-1:0]   rd_gray;

  cfec_sync2 u_rd_reset_sync (
    .clk (wr_clk),
    .d   (rd_rst_n),
    .q   (rd_rst_n_at_wr)
  );

  cfec_sync2 #(
    .WIDTH (PTR_BITS)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  // Each side clears its pointer while it is in reset or sees the other side in reset
  assign wr_clear = !wr_rst_n || !rd_rst_n_at_wr;
  assign wr_full  = rd_gray_at_wr == gray_code(!wr_gray[PTR_BITS-1], wr_index);
  assign wr_ready = !wr_clear && !wr_full;
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_index <= '0;
      wr_gray  <= gray_code(1'b0, '0);
    end else if (wr_push) begin
      wr_index <= next_index(wr_index);
      wr_gray  <= gray_code(next_lap(wr_gray, wr_index), next_index(wr_index));
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [WIDTH-1:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    cfec_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && int'(wr_index) == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entries[entry] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic                  wr_rst_n_at_rd;
  logic [PTR_BITS-1:0]   wr_gray_at_rd;
  logic                  rd_clear;
  logic                  rd_pop;
  logic [INDEX_BITS-1:0] rd_index;

  cfec_sync2 u_wr_reset_sync (
    .clk (rd_clk),
    .d   (wr_rst_n),
    .q   (wr_rst_n_at_rd)
  );

  cfec_sync2 #(
    .WIDTH (PTR_BITS)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  assign rd_peer_reset = !wr_rst_n_at_rd;
  assign rd_clear      = !rd_rst_n || !wr_rst_n_at_rd;
  assign rd_valid      = !rd_clear && wr_gray_at_rd != rd_gray;
  assign rd_pop        = rd_valid && rd_ready;

  // AND-OR mux, so that no read can index past the last entry
  always_comb begin
    rd_data = '0;
    for (int entry = 0; entry < DEPTH; entry++)
      rd_data = rd_data | (entries[entry] & {WIDTH{int'(rd_index) == entry}});
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_index <= '0;
      rd_gray  <= gray_code(1'b0, '0);
    end else if (rd_pop) begin
      rd_index <= next_index(rd_index);
      rd_gray  <= gray_code(next_lap(rd_gray, rd_index), next_index(rd_index));
    end
  end

endmodule
