// ============================================================================
// cfec_lane_xprop_tb.sv : lane control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module cfec_lane_xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_PERIOD  = 0.6756;
  localparam real LINE_PERIOD  = 1.000;
  localparam int  CORE_RESET   = 9;
  localparam int  RX_RESET     = 6;
  localparam int  TX_RESET     = 6;
  localparam int  SETTLE       = 4;
  localparam real RUN_NS       = 300.0;

  // Null flit rows, row 0 first
  localparam logic [79:0] NULL_ROW [4] = '{80'h006f0000000000000045, 80'h008b000000000000002a,
                                          80'h2a000000000000000000, 80'ha1000000000000000000};

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_fclk    = 1'b0;
  logic         rx_rst_n   = 1'b0;
  logic [79:0]  rx_data    = '0;
  logic [9:0]   rx_grade   = '1;
  logic         tx_clk     = 1'b0;
  logic         tx_rst_n   = 1'b0;
  logic         tx_fwd_clk;
  logic [79:0]  tx_data;
  logic         rxf_valid;
  logic [239:0] rxf_flit;
  logic [3:0]   rxf_status;
  logic         txf_take;
  logic         txf_take_epoch;
  logic         evt_locked;
  logic         evt_slip;
  logic [3:0]   scan_out;

  cfec_lane dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rx_fclk             (rx_fclk),
    .rx_rst_n            (rx_rst_n),
    .rx_data             (rx_data),
    .rx_grade            (rx_grade),
    .tx_clk              (tx_clk),
    .tx_rst_n            (tx_rst_n),
    .tx_fwd_clk          (tx_fwd_clk),
    .tx_data             (tx_data),
    .rxf_valid           (rxf_valid),
    .rxf_flit            (rxf_flit),
    .rxf_status          (rxf_status),
    .txf_valid           (1'b0),
    .txf_flit            ('0),
    .txf_flush           (1'b0),
    .txf_epoch           (1'b0),
    .txf_take            (txf_take),
    .txf_take_epoch      (txf_take_epoch),
    .cfg_grade_threshold (2'd1),
    .evt_locked          (evt_locked),
    .evt_slip            (evt_slip),
    .scan_en             (1'b0),
    .scan_in             (4'b0000),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The three clocks start at unrelated phases
  initial forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.31;
    forever #(LINE_PERIOD / 2.0) rx_fclk = !rx_fclk;
  end

  initial begin
    #0.17;
    forever #(LINE_PERIOD / 2.0) tx_clk = !tx_clk;
  end

  // Null frames on the receive pins
  int row_index = 0;

  always @(posedge rx_fclk) begin
    #0.2;
    rx_data   <= NULL_ROW[row_index];
    row_index <= (row_index + 1) % 4;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is held from time 0 for its minimum length in its own clock
  // and released between edges.
  bit core_released = 0;
  bit rx_released   = 0;
  bit tx_released   = 0;

  initial begin
    repeat (CORE_RESET) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    core_rst_n = 1'b1;
    repeat (SETTLE) @(posedge core_clk);
    core_released = 1;
  end

  initial begin
    repeat (RX_RESET) @(posedge rx_fclk);
    #(LINE_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    repeat (SETTLE) @(posedge rx_fclk);
    rx_released = 1;
  end

  initial begin
    repeat (TX_RESET) @(posedge tx_clk);
    #(LINE_PERIOD / 4.0);
    tx_rst_n = 1'b1;
    repeat (SETTLE) @(posedge tx_clk);
    tx_released = 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int checked = 0;
  int unknown = 0;

  function automatic void expect_known(input string name, input logic [255:0] value);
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
      expect_known("rxf_valid", rxf_valid);
      expect_known("txf_take", txf_take);
      expect_known("txf_take_epoch", txf_take_epoch);
      expect_known("evt_locked", evt_locked);
      expect_known("evt_slip", evt_slip);
      if (rxf_valid === 1'b1) begin
        expect_known("rxf_flit", rxf_flit);
        expect_known("rxf_status", rxf_status);
      end
    end
  end

  always @(negedge tx_clk) begin
    if (tx_released) begin
      expect_known("tx_data", tx_data);
      expect_known("tx_fwd_clk", tx_fwd_clk);
    end
  end

  always @(posedge tx_clk) begin
    if (tx_released)
      expect_known("tx_fwd_clk", tx_fwd_clk);
  end

  always @(negedge rx_fclk) begin
    if (rx_released)
      expect_known("scan_out", scan_out);
  end

  initial begin
    #(RUN_NS);
    if (!core_released || !rx_released || !tx_released)
      $error("resets were not released");
    if (unknown != 0 || checked == 0) begin
      $display("XPROP FAIL lane: %0d of %0d samples unknown", unknown, checked);
      $error("unknown control outputs");
    end else begin
      $display("XPROP PASS lane: %0d samples known, framer locked %b", checked, evt_locked);
    end
    $finish;
  end

endmodule
