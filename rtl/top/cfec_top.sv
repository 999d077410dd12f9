// ============================================================================
// cfec_top.sv : Cunner-FEC top level
// ============================================================================

module cfec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  // hresetn resets the AHB slave synchronously and enters the core side
  // through a reset synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [7:0]   rx_fclk,
  input  logic [7:0]   rx_rst_n,
  input  logic [639:0] rx_data,
  input  logic [79:0]  rx_grade,

  input  logic [7:0]   tx_clk,
  input  logic [7:0]   tx_rst_n,
  output logic [7:0]   tx_fwd_clk,
  output logic [639:0] tx_data,

  output logic         noc_rx0_valid,
  input  logic         noc_rx0_ready,
  output logic [255:0] noc_rx0_data,
  output logic         noc_rx1_valid,
  input  logic         noc_rx1_ready,
  output logic [255:0] noc_rx1_data,

  input  logic         noc_tx0_valid,
  output logic         noc_tx0_ready,
  input  logic [255:0] noc_tx0_data,
  input  logic         noc_tx1_valid,
  output logic         noc_tx1_ready,
  input  logic [255:0] noc_tx1_data,

  input  logic         ahb_hsel,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [38:0]  scan_out
);

  logic                 core_rst_sync_n;
  logic                 hclk_core_rst_n;
  logic                 core_hresetn_n;

  logic [1:0]           noc_rx_valid;
  logic [1:0]           noc_rx_ready;
  logic [1:0][255:0]    noc_rx_data;
  logic [1:0]           noc_tx_valid;
  logic [1:0]           noc_tx_ready;
  logic [1:0][255:0]    noc_tx_data;

  logic [7:0]           rxf_valid;
  logic [7:0][239:0]    rxf_flit;
  logic [7:0][3:0]      rxf_status;
  logic [7:0]           txf_valid;
  logic [7:0][239:0]    txf_flit;
  logic [7:0]           txf_flush;
  logic [7:0]           txf_epoch;
  logic [7:0]           txf_take;
  logic [7:0]           txf_take_epoch;
  logic [7:0]           lane_locked;
  logic [7:0]           lane_slip;
  logic [7:0][1:0]      lane_grade_threshold;
  logic [7:0]           group_locked;

  logic [7:0]           write_pending;
  logic [7:0]           write_load;
  logic [7:0][223:0]    write_payload;
  logic [7:0]           write_enable;
  logic [7:0][5:0]      fill_ptr;
  logic [7:0]           read_enable;
  logic [7:0][5:0]      read_address;
  logic [7:0]           read_capture;
  logic [7:0][223:0]    read_payload;

  logic [7:0]           rx_write_enable;
  logic [7:0][223:0]    rx_write_payload;
  logic [7:0]           rx_room;
  logic [7:0]           flit_valid;
  logic [7:0]           flit_refill;
  logic [7:0][223:0]    flit_payload;
  logic [7:0]           flit_ready;

  logic [7:0]           rx_hop_valid;
  logic [7:0]           rx_hop_refill;
  logic [7:0][225:0]    rx_hop_data;
  logic [7:0]           rx_hop_ready;
  logic [1:0]           tx_bus_valid;
  logic [1:0][225:0]    tx_bus_data;
  logic [7:0]           tx_hop_ready;
  // Only the inner hops have a hop beyond them
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           rx_outer_ready;
  logic [7:0]           tx_outer_valid;
  logic [7:0][225:0]    tx_outer_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0][25:0]     group_status;
  logic [7:0]           evt_corrected;
  logic [7:0]           evt_uncorrectable;
  logic [7:0]           evt_crc_error;
  logic [7:0]           evt_replay;
  logic [7:0]           evt_restart;
  logic [7:0][5:0]      evt_dropped;
  logic [7:0]           evt_rx_flit;

  logic                 register_request;
  logic [8:2]           register_address;
  logic                 register_write;
  logic [31:0]          register_write_data;
  logic                 register_acknowledge;
  logic [31:0]          register_read_data;
  logic                 register_root_valid;
  logic [1:0]           register_root_tag;
  logic                 register_root_write;
  logic [8:2]           register_root_address;
  logic [31:0]          register_root_data;
  // The outer groups pass no request on
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]           register_request_valid;
  logic [7:0][1:0]      register_request_tag;
  logic [7:0]           register_request_write;
  logic [7:0][8:2]      register_request_address;
  logic [7:0][31:0]     register_request_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]           register_return_valid;
  logic [7:0][1:0]      register_return_tag;
  logic [7:0][31:0]     register_return_data;
  logic [1:0]           stream_rst_n;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  cfec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  // The register handshake is cleared on both sides by either reset, so each
  // side keeps its own copy of the other side's reset.
  cfec_reset_sync u_hclk_core_reset_sync (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (hclk_core_rst_n)
  );

  cfec_reset_sync u_core_hresetn_sync (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .rst_n_out (core_hresetn_n)
  );

  // ==========================================================================
  // Groups
  // ==========================================================================

  for (genvar g = 0; g < 8; g++) begin : g_group

    // Each group synchronizes core_rst_n itself, so that it stops in the same
    // cycle as its lane, and no net from the middle of the block has to reach
    // group 0 or 7 within a cycle. Its reset is registered once more, like
    // each stream's. A group whose synchronizer resolves a cycle late keeps
    // its hops' ready flops low until it leaves reset, so no flit is handed
    // to it meanwhile.
    logic        group_sync_n;
    logic        group_rst_n;
    logic [1:0]  grade_threshold;
    logic [11:0] replay_timeout;
    logic        replay_force;

    cfec_reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (group_sync_n)
    );

    always_ff @(posedge core_clk) begin
      group_rst_n <= group_sync_n;
    end

    cfec_lane u_lane (
      .core_clk            (core_clk),
      .core_rst_n          (core_rst_n),
      .rx_fclk             (rx_fclk[g]),
      .rx_rst_n            (rx_rst_n[g]),
      .rx_data             (rx_data[80*g +: 80]),
      .rx_grade            (rx_grade[10*g +: 10]),
      .tx_clk              (tx_clk[g]),
      .tx_rst_n            (tx_rst_n[g]),
      .tx_fwd_clk          (tx_fwd_clk[g]),
      .tx_data             (tx_data[80*g +: 80]),
      .rxf_valid           (rxf_valid[g]),
      .rxf_flit            (rxf_flit[g]),
      .rxf_status          (rxf_status[g]),
      .txf_valid           (txf_valid[g]),
      .txf_flit            (txf_flit[g]),
      .txf_flush           (txf_flush[g]),
      .txf_epoch           (txf_epoch[g]),
      .txf_take            (txf_take[g]),
      .txf_take_epoch      (txf_take_epoch[g]),
      .cfg_grade_threshold (lane_grade_threshold[g]),
      .evt_locked          (lane_locked[g]),
      .evt_slip            (lane_slip[g]),
      .scan_en             (scan_en),
      .scan_in             (scan_in[4*g +: 4]),
      .scan_out            (scan_out[4*g +: 4])
    );

    cfec_retry u_retry (
      .clk                 (core_clk),
      .rst_n               (group_rst_n),
      .scan_en             (scan_en),
      .rxf_valid           (rxf_valid[g]),
      .rxf_flit            (rxf_flit[g]),
      .rxf_status          (rxf_status[g]),
      .lane_locked         (lane_locked[g]),
      .lane_slip           (lane_slip[g]),
      .txf_take            (txf_take[g]),
      .txf_take_epoch      (txf_take_epoch[g]),
      .txf_valid           (txf_valid[g]),
      .txf_flit            (txf_flit[g]),
      .txf_flush           (txf_flush[g]),
      .txf_epoch           (txf_epoch[g]),
      .cfg_grade_threshold (lane_grade_threshold[g]),
      .write_pending       (write_pending[g]),
      .write_enable        (write_enable[g]),
      .fill_ptr            (fill_ptr[g]),
      .read_enable         (read_enable[g]),
      .read_address        (read_address[g]),
      .read_capture        (read_capture[g]),
      .read_payload        (read_payload[g]),
      .rx_write_enable     (rx_write_enable[g]),
      .rx_write_payload    (rx_write_payload[g]),
      .rx_room             (rx_room[g]),
      .grade_threshold     (grade_threshold),
      .replay_timeout      (replay_timeout),
      .replay_force        (replay_force),
      .status              (group_status[g]),
      .locked              (group_locked[g]),
      .evt_corrected       (evt_corrected[g]),
      .evt_uncorrectable   (evt_uncorrectable[g]),
      .evt_crc_error       (evt_crc_error[g]),
      .evt_replay          (evt_replay[g]),
      .evt_restart         (evt_restart[g]),
      .evt_dropped         (evt_dropped[g]),
      .evt_rx_flit         (evt_rx_flit[g])
    );

    cfec_replay_buf u_replay_buf (
      .clk           (core_clk),
      .rst_n         (group_rst_n),
      .scan_en       (scan_en),
      .write_load    (write_load[g]),
      .write_payload (write_payload[g]),
      .write_pending (write_pending[g]),
      .write_enable  (write_enable[g]),
      .fill_ptr      (fill_ptr[g]),
      .read_enable   (read_enable[g]),
      .read_address  (read_address[g]),
      .read_capture  (read_capture[g]),
      .read_payload  (read_payload[g])
    );

    cfec_rx_buf u_rx_buf (
      .clk           (core_clk),
      .rst_n         (group_rst_n),
      .scan_en       (scan_en),
      .write_enable  (rx_write_enable[g]),
      .write_payload (rx_write_payload[g]),
      .room          (rx_room[g]),
      .flit_valid    (flit_valid[g]),
      .flit_refill   (flit_refill[g]),
      .flit_payload  (flit_payload[g]),
      .flit_ready    (flit_ready[g])
    );

    // Stream hops: groups 4s and 4s+3 are the outer hops of the two halves,
    // and g ^ 1 is the other hop of the same half.
    cfec_noc_rx_hop #(
      .GROUP (2'(g % 4)),
      .OUTER (g % 4 == 0 || g % 4 == 3)
    ) u_rx_hop (
      .clk            (core_clk),
      .rst_n          (group_rst_n),
      .scan_en        (scan_en),
      .buffer_valid   (flit_valid[g]),
      .buffer_refill  (flit_refill[g]),
      .buffer_payload (flit_payload[g]),
      .buffer_ready   (flit_ready[g]),
      .outer_valid    (rx_hop_valid[g ^ 1]),
      .outer_refill   (rx_hop_refill[g ^ 1]),
      .outer_data     (rx_hop_data[g ^ 1]),
      .outer_ready    (rx_outer_ready[g]),
      .out_valid      (rx_hop_valid[g]),
      .out_refill     (rx_hop_refill[g]),
      .out_data       (rx_hop_data[g]),
      .out_ready      (rx_hop_ready[g])
    );

    if (g % 4 == 0 || g % 4 == 3) begin : g_rx_outer
      assign rx_hop_ready[g] = rx_outer_ready[g ^ 1];
    end

    cfec_noc_tx_hop #(
      .GROUP (2'(g % 4)),
      .OUTER (g % 4 == 0 || g % 4 == 3)
    ) u_tx_hop (
      .clk           (core_clk),
      .rst_n         (group_rst_n),
      .scan_en       (scan_en),
      .in_valid      ((g % 4 == 0 || g % 4 == 3) ? tx_outer_valid[g ^ 1] : tx_bus_valid[g / 4]),
      .in_data       ((g % 4 == 0 || g % 4 == 3) ? tx_outer_data[g ^ 1] : tx_bus_data[g / 4]),
      .in_ready      (tx_hop_ready[g]),
      .outer_valid   (tx_outer_valid[g]),
      .outer_data    (tx_outer_data[g]),
      .outer_ready   (tx_hop_ready[g ^ 1]),
      .write_pending (write_pending[g]),
      .write_enable  (write_enable[g]),
      .write_load    (write_load[g]),
      .write_payload (write_payload[g])
    );

    // Register chain: requests come from the middle of the block, returns
    // from the outer group of the half
    logic        request_valid_in;
    logic [1:0]  request_tag_in;
    logic        request_write_in;
    logic [8:2]  request_address_in;
    logic [31:0] request_data_in;
    logic        return_valid_in;
    logic [1:0]  return_tag_in;
    logic [31:0] return_data_in;

    if (g == 3 || g == 4) begin : g_chain_root
      assign request_valid_in   = register_root_valid;
      assign request_tag_in     = register_root_tag;
      assign request_write_in   = register_root_write;
      assign request_address_in = register_root_address;
      assign request_data_in    = register_root_data;
    end else begin : g_chain_request
      localparam int INNER = g < 4 ? g + 1 : g - 1;

      assign request_valid_in   = register_request_valid[INNER];
      assign request_tag_in     = register_request_tag[INNER];
      assign request_write_in   = register_request_write[INNER];
      assign request_address_in = register_request_address[INNER];
      assign request_data_in    = register_request_data[INNER];
    end

    if (g == 0 || g == 7) begin : g_chain_end
      assign return_valid_in = 1'b0;
      assign return_tag_in   = 2'd0;
      assign return_data_in  = 32'd0;
    end else begin : g_chain_return
      localparam int OUTER = g < 4 ? g - 1 : g + 1;

      assign return_valid_in = register_return_valid[OUTER];
      assign return_tag_in   = register_return_tag[OUTER];
      assign return_data_in  = register_return_data[OUTER];
    end

    cfec_group_regs #(
      .GROUP (g),
      .OUTER (g == 0 || g == 7)
    ) u_group_regs (
      .clk                (core_clk),
      .rst_n              (group_rst_n),
      .request_valid_in   (request_valid_in),
      .request_tag_in     (request_tag_in),
      .request_write_in   (request_write_in),
      .request_address_in (request_address_in),
      .request_data_in    (request_data_in),
      .request_valid      (register_request_valid[g]),
      .request_tag        (register_request_tag[g]),
      .request_write      (register_request_write[g]),
      .request_address    (register_request_address[g]),
      .request_data       (register_request_data[g]),
      .return_valid_in    (return_valid_in),
      .return_tag_in      (return_tag_in),
      .return_data_in     (return_data_in),
      .return_valid       (register_return_valid[g]),
      .return_tag         (register_return_tag[g]),
      .return_data        (register_return_data[g]),
      .status             (group_status[g]),
      .locked             (group_locked[g]),
      .evt_corrected      (evt_corrected[g]),
      .evt_uncorrectable  (evt_uncorrectable[g]),
      .evt_crc_error      (evt_crc_error[g]),
      .evt_replay         (evt_replay[g]),
      .evt_restart        (evt_restart[g]),
      .evt_dropped        (evt_dropped[g]),
      .evt_rx_flit        (evt_rx_flit[g]),
      .grade_threshold    (grade_threshold),
      .replay_timeout     (replay_timeout),
      .replay_force       (replay_force)
    );

  end

  // ==========================================================================
  // Network-on-chip streams
  // ==========================================================================

  assign noc_tx_valid  = {noc_tx1_valid, noc_tx0_valid};
  assign noc_tx_data   = {noc_tx1_data, noc_tx0_data};
  assign noc_tx0_ready = noc_tx_ready[0];
  assign noc_tx1_ready = noc_tx_ready[1];

  assign noc_rx_ready  = {noc_rx1_ready, noc_rx0_ready};
  assign noc_rx0_valid = noc_rx_valid[0];
  assign noc_rx1_valid = noc_rx_valid[1];
  assign noc_rx0_data  = noc_rx_data[0];
  assign noc_rx1_data  = noc_rx_data[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream

    // Each stream registers the synchronized reset
    always_ff @(posedge core_clk) begin
      stream_rst_n[s] <= core_rst_sync_n;
    end

    cfec_noc_tx_demux u_noc_tx_demux (
      .clk         (core_clk),
      .rst_n       (stream_rst_n[s]),
      .ready_rst_n (core_rst_sync_n),
      .scan_en     (scan_en),
      .noc_valid   (noc_tx_valid[s]),
      .noc_ready   (noc_tx_ready[s]),
      .noc_data    (noc_tx_data[s]),
      .flit_valid  (tx_bus_valid[s]),
      .flit_data   (tx_bus_data[s]),
      .west_ready  (tx_hop_ready[4*s + 1]),
      .east_ready  (tx_hop_ready[4*s + 2])
    );

    cfec_noc_rx_arb u_noc_rx_arb (
      .clk         (core_clk),
      .rst_n       (stream_rst_n[s]),
      .scan_en     (scan_en),
      .west_valid  (rx_hop_valid[4*s + 1]),
      .west_refill (rx_hop_refill[4*s + 1]),
      .west_data   (rx_hop_data[4*s + 1]),
      .west_ready  (rx_hop_ready[4*s + 1]),
      .east_valid  (rx_hop_valid[4*s + 2]),
      .east_refill (rx_hop_refill[4*s + 2]),
      .east_data   (rx_hop_data[4*s + 2]),
      .east_ready  (rx_hop_ready[4*s + 2]),
      .noc_valid   (noc_rx_valid[s]),
      .noc_ready   (noc_rx_ready[s]),
      .noc_data    (noc_rx_data[s])
    );

  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  cfec_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .core_rst_n  (hclk_core_rst_n),
    .hsel        (ahb_hsel),
    .hready      (ahb_hready),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hwdata      (ahb_hwdata),
    .hrdata      (ahb_hrdata),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .request     (register_request),
    .address     (register_address),
    .write       (register_write),
    .write_data  (register_write_data),
    .acknowledge (register_acknowledge),
    .read_data   (register_read_data)
  );

  cfec_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .hresetn_sync      (core_hresetn_n),
    .request           (register_request),
    .address           (register_address),
    .write             (register_write),
    .write_data        (register_write_data),
    .acknowledge       (register_acknowledge),
    .read_data         (register_read_data),
    .request_valid     (register_root_valid),
    .request_tag       (register_root_tag),
    .request_write     (register_root_write),
    .request_address   (register_root_address),
    .request_data      (register_root_data),
    .west_valid        (register_return_valid[3]),
    .west_tag          (register_return_tag[3]),
    .west_data         (register_return_data[3]),
    .east_valid        (register_return_valid[4]),
    .east_tag          (register_return_tag[4]),
    .east_data         (register_return_data[4])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement and tied off here.
  assign scan_out[38:32] = 7'd0;

endmodule
