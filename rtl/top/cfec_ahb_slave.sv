// ============================================================================
// cfec_ahb_slave.sv : AHB-Lite slave and hclk side of register handshake
// ============================================================================

module cfec_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,

  input  logic        hsel,
  input  logic        hready,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  output logic [8:2]  address,
  output logic        write,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h0CFE_C001;

  logic        start;
  logic        waiting;
  logic [11:0] haddr_q;
  logic [2:0]  hsize_q;
  logic        acknowledge_sync;
  logic        handshake_idle;
  logic        legal;
  logic        id_access;
  logic        core_access;
  logic        group_register;
  logic        refuse;
  logic        issue;
  logic        complete;
  logic        decode;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  assign start = hsel && hready && htrans[1];

  always_ff @(posedge hclk) begin
    if (start) begin
      haddr_q <= haddr;
      hsize_q <= hsize;
      write   <= hwrite;
    end
  end

  assign address = haddr_q[8:2];

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign group_register = haddr_q[11:8] == 4'h1 && haddr_q[4:2] != 3'd7;
  assign id_access      = haddr_q[11:2] == 10'h000;
  assign core_access    = group_register
                       || (haddr_q[11:5] == 7'h00 && haddr_q[4:2] >= 3'd1 && haddr_q[4:2] <= 3'd5);
  assign legal          = hsize_q == 3'b010 && haddr_q[1:0] == 2'b00;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Both resets clear the request, and core registers are refused until the
  // core side is out of reset with the acknowledge caught up, so that no
  // access is lost or repeated across a reset of either side.
  cfec_sync2 #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign handshake_idle = core_rst_n && acknowledge_sync == request;
  assign complete       = waiting && acknowledge_sync == request;

  always_ff @(posedge hclk) begin
    if (!hresetn || !core_rst_n)
      request <= 1'b0;
    else if (issue)
      request <= !request;
  end

  always_ff @(posedge hclk) begin
    if (decode)
      write_data <= hwdata;
  end

  // ==========================================================================
  // Data phase
  // ==========================================================================

  // The response flops double as the state: hreadyout high is idle, hresp
  // high with hreadyout low is the first error cycle, and otherwise waiting
  // tells the handshake wait from the decode cycle. The address-phase inputs
  // reach hreadyout and hresp directly, so the first data-phase cycle can
  // wait.
  assign decode = !hreadyout && !hresp && !waiting;
  assign refuse = !legal || !(id_access || core_access) || (core_access && !handshake_idle);
  assign issue  = decode && !refuse && core_access;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hreadyout <= 1'b1;
    else if (hreadyout)
      hreadyout <= !start;
    else if (decode)
      hreadyout <= !refuse && id_access;
    else if (waiting)
      hreadyout <= complete && core_rst_n;
    else
      hreadyout <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      hresp <= 1'b0;
    else if (hreadyout)
      hresp <= 1'b0;
    else if (decode)
      hresp <= refuse;
    else if (waiting)
      hresp <= !core_rst_n;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      waiting <= 1'b0;
    else if (issue)
      waiting <= 1'b1;
    else if (complete || !core_rst_n)
      waiting <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (decode && id_access && !write)
      hrdata <= ID_VALUE;
    else if (complete && !write)
      hrdata <= read_data;
  end

endmodule
