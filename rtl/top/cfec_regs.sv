// ============================================================================
// cfec_regs.sv : core register file and core side of handshake
// ============================================================================

module cfec_regs (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hresetn_sync,

  input  logic                 request,
  input  logic [8:2]           address,
  input  logic                 write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 acknowledge,
  output logic [31:0]          read_data,

  output logic [1:0]           grade_threshold,
  output logic [11:0]          replay_timeout,

  input  logic [7:0]           locked,
  input  logic [7:0][31:0]     group_status,
  input  logic [7:0]           evt_corrected,
  input  logic [7:0]           evt_uncorrectable,
  input  logic [7:0]           evt_crc_error,
  input  logic [7:0]           evt_replay,
  input  logic [7:0]           evt_restart,
  input  logic [7:0][5:0]      evt_dropped,
  input  logic [7:0]           evt_rx_flit
);

  localparam int COUNTERS = 6;

  logic                          request_sync;
  logic                          access;
  logic [8:2]                    access_address;
  logic                          access_write;
  logic                          write_strobe;
  logic [7:0]                    locked_q;
  logic [7:0]                    restart_events;
  logic [7:0]                    lock_lost_events;
  logic [7:0]                    corrected_q;
  logic [7:0]                    uncorrectable_q;
  logic [7:0]                    crc_error_q;
  logic [7:0]                    replay_q;
  logic [7:0]                    restart_q;
  logic [7:0][5:0]               dropped_q;
  logic [7:0]                    rx_flit_q;
  logic [7:0][COUNTERS-1:0][5:0] amount;
  logic [7:0][COUNTERS-1:0][15:0] counter;
  logic [31:0]                   read_value;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Either reset clears the acknowledge. The address is captured in this
  // domain while the request is pending, and the write data is read straight
  // from the held register on the hclk side, which does not change until the
  // acknowledge returns.
  cfec_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access) begin
      access      <= 1'b0;
      acknowledge <= !acknowledge;
    end else if (request_sync != acknowledge) begin
      access <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!access && request_sync != acknowledge) begin
      access_address <= address;
      access_write   <= write;
    end
  end

  assign write_strobe = access && access_write;

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      grade_threshold <= 2'd1;
    else if (write_strobe && access_address == 7'h01)
      grade_threshold <= write_data[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_timeout <= 12'h200;
    else if (write_strobe && access_address == 7'h02)
      replay_timeout <= write_data[11:0];
  end

  // ==========================================================================
  // Events and lock
  // ==========================================================================

  // Event inputs come from across the block, so they are registered here
  // before they reach the counters. No reset is needed, because the sources
  // are quiet while the core is in reset.
  always_ff @(posedge clk) begin
    locked_q        <= locked;
    corrected_q     <= evt_corrected;
    uncorrectable_q <= evt_uncorrectable;
    crc_error_q     <= evt_crc_error;
    replay_q        <= evt_replay;
    restart_q       <= evt_restart;
    dropped_q       <= evt_dropped;
    rx_flit_q       <= evt_rx_flit;
  end

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_events   <= 8'd0;
      lock_lost_events <= 8'd0;
    end else if (write_strobe && access_address == 7'h03) begin
      restart_events   <= (restart_events & ~write_data[7:0]) | restart_q;
      lock_lost_events <= (lock_lost_events & ~write_data[15:8]) | (locked_q & ~locked);
    end else begin
      restart_events   <= restart_events | restart_q;
      lock_lost_events <= lock_lost_events | (locked_q & ~locked);
    end
  end

  // ==========================================================================
  // Group counters
  // ==========================================================================

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      amount[group][0] = {5'd0, corrected_q[group]};
      amount[group][1] = {5'd0, uncorrectable_q[group]};
      amount[group][2] = {5'd0, crc_error_q[group]};
      amount[group][3] = {5'd0, replay_q[group]};
      amount[group][4] = dropped_q[group];
      amount[group][5] = {5'd0, rx_flit_q[group]};
    end
  end

  // A write clears the counter and the same cycle's event is still counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (write_strobe && access_address == {1'b1, 3'(group), 3'(index + 1)})
            counter[group][index] <= {10'd0, amount[group][index]};
          else
            counter[group][index] <= saturate(counter[group][index], amount[group][index]);
        end
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [5:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {11'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    if (access_address[8]) begin
      case (access_address[4:2])
        3'd0:    read_value = group_status[access_address[7:5]];
        3'd1:    read_value = {16'd0, counter[access_address[7:5]][0]};
        3'd2:    read_value = {16'd0, counter[access_address[7:5]][1]};
        3'd3:    read_value = {16'd0, counter[access_address[7:5]][2]};
        3'd4:    read_value = {16'd0, counter[access_address[7:5]][3]};
        3'd5:    read_value = {16'd0, counter[access_address[7:5]][4]};
        default: read_value = {16'd0, counter[access_address[7:5]][5]};
      endcase
    end else begin
      case (access_address[4:2])
        3'd1:    read_value = {30'd0, grade_threshold};
        3'd2:    read_value = {20'd0, replay_timeout};
        3'd3:    read_value = {16'd0, lock_lost_events, restart_events};
        default: read_value = {24'd0, locked_q};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access && !access_write)
      read_data <= read_value;
  end

endmodule
