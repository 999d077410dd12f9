// ============================================================================
// cfec_top_xprop_tb.sv : top control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module cfec_top_xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD = 0.6756;
  localparam real HCLK_PERIOD = 1.250;
  localparam real LINE_PERIOD = 1.000;
  localparam int  CORE_RESET  = 11;
  localparam int  HCLK_RESET  = 6;
  localparam int  RX_RESET    = 6;
  localparam int  TX_RESET    = 6;
  localparam int  SETTLE      = 4;
  localparam int  NOC_FLITS   = 8;
  localparam real RUN_NS      = 300.0;

  localparam logic [79:0] NULL_ROW [4] = '{80'h006f0000000000000045, 80'h008b000000000000002a,
                                          80'h2a000000000000000000, 80'ha1000000000000000000};

  // ==========================================================================
  // Top
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk       = 1'b0;
  logic         hresetn    = 1'b0;
  logic [7:0]   rx_fclk    = '0;
  logic [7:0]   rx_rst_n   = '0;
  logic [639:0] rx_data    = '0;
  logic [79:0]  rx_grade   = '1;
  logic [7:0]   tx_clk     = '0;
  logic [7:0]   tx_rst_n   = '0;
  logic [7:0]   tx_fwd_clk;
  logic [639:0] tx_data;
  logic         noc_rx0_valid;
  logic         noc_rx1_valid;
  logic [255:0] noc_rx0_data;
  logic [255:0] noc_rx1_data;
  logic         noc_tx0_valid = 1'b0;
  logic [255:0] noc_tx0_data  = '0;
  logic         noc_tx0_ready;
  logic         noc_tx1_ready;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [38:0]  scan_out;

  cfec_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rx_fclk       (rx_fclk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_grade      (rx_grade),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_fwd_clk    (tx_fwd_clk),
    .tx_data       (tx_data),
    .noc_rx0_valid (noc_rx0_valid),
    .noc_rx0_ready (1'b1),
    .noc_rx0_data  (noc_rx0_data),
    .noc_rx1_valid (noc_rx1_valid),
    .noc_rx1_ready (1'b1),
    .noc_rx1_data  (noc_rx1_data),
    .noc_tx0_valid (noc_tx0_valid),
    .noc_tx0_ready (noc_tx0_ready),
    .noc_tx0_data  (noc_tx0_data),
    .noc_tx1_valid (1'b0),
    .noc_tx1_ready (noc_tx1_ready),
    .noc_tx1_data  ('0),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks and receive rows
  // ==========================================================================

  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.23;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    int row_index = 0;

    initial begin
      #(0.05 + 0.11 * g);
      forever #(LINE_PERIOD / 2.0) rx_fclk[g] = !rx_fclk[g];
    end

    initial begin
      #(0.9 - 0.07 * g);
      forever #(LINE_PERIOD / 2.0) tx_clk[g] = !tx_clk[g];
    end

    always @(posedge rx_fclk[g]) begin
      #0.2;
      rx_data[80 * g +: 80] <= NULL_ROW[row_index];
      row_index             <= (row_index + 1) % 4;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit core_released = 0;
  bit hclk_released = 0;
  bit [7:0] rx_released = '0;
  bit [7:0] tx_released = '0;

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (SETTLE) @(posedge core_clk);
    core_released = 1;
  end

  // AHB releases its reset on an hclk edge
  initial begin
    repeat (HCLK_RESET) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (SETTLE) @(posedge hclk);
    hclk_released = 1;
  end

  for (genvar g = 0; g < 8; g++) begin : g_reset
    initial begin
      repeat (RX_RESET) @(posedge rx_fclk[g]);
      #(LINE_PERIOD / 4.0);
      rx_rst_n[g] = 1'b1;
      repeat (SETTLE) @(posedge rx_fclk[g]);
      rx_released[g] = 1;
    end

    initial begin
      repeat (TX_RESET) @(posedge tx_clk[g]);
      #(LINE_PERIOD / 4.0);
      tx_rst_n[g] = 1'b1;
      repeat (SETTLE) @(posedge tx_clk[g]);
      tx_released[g] = 1;
    end
  end

  // ==========================================================================
  // Traffic after reset
  // ==========================================================================

  // A few NoC flits go into group 0's replay buffer, and two register reads
  // cross the handshake, one served on hclk and one on core_clk.
  initial begin
    wait (core_released);
    for (int i = 0; i < NOC_FLITS; i++) begin
      @(posedge core_clk);
      noc_tx0_valid <= 1'b1;
      noc_tx0_data  <= {32'h0, 224'(i) * 224'h0123_4567_89AB};
      do @(posedge core_clk); while (noc_tx0_ready !== 1'b1);
      noc_tx0_valid <= 1'b0;
    end
  end

  logic [31:0] read_value;
  logic        read_error;

  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_value = ahb_hrdata;
    read_error = ahb_hresp;
    expect_known("ahb_hrdata", ahb_hrdata);
  endtask

  initial begin
    wait (core_released && hclk_released);
    repeat (20) @(posedge hclk);
    ahb_read(12'h000);
    $display("%0.3f ns: ID read %h, error %b", $realtime, read_value, read_error);
    ahb_read(12'h004);
    $display("%0.3f ns: CTRL read %h, error %b", $realtime, read_value, read_error);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checked = 0;
  int unknown = 0;

  function automatic void expect_known(input string name, input logic [639:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("%0.3f ns: %s is unknown", $realtime, name);
    end
  endfunction

  // Data outputs may be unknown while their valid is low
  always @(negedge core_clk) begin
    if (core_released) begin
      expect_known("noc_rx0_valid", noc_rx0_valid);
      expect_known("noc_rx1_valid", noc_rx1_valid);
      expect_known("noc_tx0_ready", noc_tx0_ready);
      expect_known("noc_tx1_ready", noc_tx1_ready);
      if (noc_rx0_valid === 1'b1)
        expect_known("noc_rx0_data", noc_rx0_data);
      if (noc_rx1_valid === 1'b1)
        expect_known("noc_rx1_data", noc_rx1_data);
    end
  end

  always @(negedge hclk) begin
    if (hclk_released) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_check
    always @(negedge tx_clk[g]) begin
      if (tx_released[g]) begin
        expect_known($sformatf("tx_data[%0d]", g), tx_data[80 * g +: 80]);
        expect_known($sformatf("tx_fwd_clk[%0d]", g), tx_fwd_clk[g]);
      end
    end

    always @(posedge tx_clk[g]) begin
      if (tx_released[g])
        expect_known($sformatf("tx_fwd_clk[%0d]", g), tx_fwd_clk[g]);
    end
  end

  always @(negedge core_clk) begin
    if (core_released && hclk_released && &rx_released && &tx_released)
      expect_known("scan_out", scan_out);
  end

  initial begin
    #(RUN_NS);
    if (!core_released || !hclk_released || !(&rx_released) || !(&tx_released))
      $error("resets were not released");
    if (unknown != 0 || checked == 0) begin
      $display("XPROP FAIL top: %0d of %0d samples unknown", unknown, checked);
      $error("unknown control outputs");
    end else begin
      $display("XPROP PASS top: %0d samples known", checked);
    end
    $finish;
  end

endmodule
