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
  logic [1:0][223:0]    write_payload;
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
  logic [7:0][223:0]    flit_payload;
  logic [7:0]           flit_take;

  logic [7:0][25:0]     group_status;
  logic [7:0][38:0]     report_near;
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
  logic [1:0]           grade_threshold;
  logic [11:0]          replay_timeout;
  logic [1:0]           stream_rst_n;
  logic [1:0][13:0]     config_near;
  logic [1:0][13:0]     config_far;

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
    // each stream's. A group whose synchronizer resolves a cycle late still
    // leaves reset by the first edge at which its demultiplexer can load it.
    logic        group_sync_n;
    logic        group_rst_n;
    logic [13:0] group_config;

    cfec_reset_sync u_reset_sync (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .rst_n_out (group_sync_n)
    );

    always_ff @(posedge core_clk) begin
      group_rst_n <= group_sync_n;
    end

    assign group_config = (g == 0 || g == 7) ? config_far[g / 4] : config_near[g / 4];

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
      .grade_threshold     (group_config[13:12]),
      .replay_timeout      (group_config[11:0]),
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
      .write_payload (write_payload[g / 4]),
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
      .flit_payload  (flit_payload[g]),
      .flit_take     (flit_take[g])
    );

    // Status, lock and events reach the register block through copy
    // registers that stand in the gaps between the lanes, one for each cycle
    // of wire: two from groups 0 and 7, one from the others.
    logic [38:0] report;

    assign report = {group_status[g], group_locked[g], evt_corrected[g], evt_uncorrectable[g],
                     evt_crc_error[g], evt_replay[g], evt_restart[g], evt_dropped[g], evt_rx_flit[g]};

    if (g == 0 || g == 7) begin : g_far
      logic [38:0] report_far;

      always_ff @(posedge core_clk) begin
        report_far     <= report;
        report_near[g] <= report_far;
      end
    end else begin : g_near
      always_ff @(posedge core_clk) begin
        report_near[g] <= report;
      end
    end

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

    // Each stream registers the synchronized reset. The control registers go
    // out to the groups of each half through copy registers in the gaps
    // between the lanes, like the status.
    always_ff @(posedge core_clk) begin
      stream_rst_n[s] <= core_rst_sync_n;
      config_near[s]  <= {grade_threshold, replay_timeout};
      config_far[s]   <= config_near[s];
    end

    cfec_noc_tx_demux u_noc_tx_demux (
      .clk         (core_clk),
      .rst_n       (stream_rst_n[s]),
      .ready_rst_n (core_rst_sync_n),
      .noc_valid   (noc_tx_valid[s]),
      .noc_ready   (noc_tx_ready[s]),
      .noc_data    (noc_tx_data[s]),
      .group_busy  (write_pending[4*s +: 4]),
      .group_load  (write_load[4*s +: 4]),
      .payload     (write_payload[s])
    );

    cfec_noc_rx_arb u_noc_rx_arb (
      .clk          (core_clk),
      .rst_n        (stream_rst_n[s]),
      .flit_valid   (flit_valid[4*s +: 4]),
      .flit_payload (flit_payload[4*s +: 4]),
      .flit_take    (flit_take[4*s +: 4]),
      .noc_valid    (noc_rx_valid[s]),
      .noc_ready    (noc_rx_ready[s]),
      .noc_data     (noc_rx_data[s])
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
    .grade_threshold   (grade_threshold),
    .replay_timeout    (replay_timeout),
    .group_reports     (report_near)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains are stitched after placement and tied off here.
  assign scan_out[38:32] = 7'd0;

endmodule
