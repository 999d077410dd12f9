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

  input  logic [7:0][38:0]     group_reports
);

  localparam int COUNTERS = 6;

  logic                          request_sync;
  logic                          detect;
  logic                          settle;
  logic                          access;
  logic [8:2]                    access_address;
  logic                          access_write;
  logic                          write_strobe;
  logic [7:0]                    locked_q;
  logic [7:0]                    locked_previous;
  logic [7:0]                    lock_lost;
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
  logic [7:0][25:0]              status_q;
  logic [7:0][25:0]              group_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                   read_value;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Either reset clears the acknowledge. An access takes three cycles: the
  // detect cycle captures the address and loads each group's word, the
  // settle cycle lets the words cross the block, and the access cycle writes
  // or loads read_data and toggles the acknowledge. The write data is read
  // straight from the held register on the hclk side, which does not change
  // until the acknowledge returns.
  cfec_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign detect = request_sync != acknowledge && !settle && !access;

  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      settle      <= 1'b0;
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      settle <= detect;
      access <= settle;
      if (access)
        acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (detect) begin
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

  // Each group's status, lock and events come from across the block, so they
  // are registered here before they are used. No reset is needed, because the
  // sources are quiet while the core is in reset.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      {status_q[group], locked_q[group], corrected_q[group], uncorrectable_q[group],
       crc_error_q[group], replay_q[group], restart_q[group], dropped_q[group],
       rx_flit_q[group]} <= group_reports[group];
    end
    locked_previous <= locked_q;
  end

  assign lock_lost = locked_previous & ~locked_q;

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_events   <= 8'd0;
      lock_lost_events <= 8'd0;
    end else if (write_strobe && access_address == 7'h03) begin
      restart_events   <= (restart_events & ~write_data[7:0]) | restart_q;
      lock_lost_events <= (lock_lost_events & ~write_data[15:8]) | lock_lost;
    end else begin
      restart_events   <= restart_events | restart_q;
      lock_lost_events <= lock_lost_events | lock_lost;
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

  // The address of a counter write is decoded in the settle cycle, so each
  // counter's clear is a flop in the access cycle.
  logic [7:0][COUNTERS-1:0] counter_clear;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_clear[group][index] <= rst_n && hresetn_sync && settle && access_write
                                       && access_address == {1'b1, 3'(group), 3'(index + 1)};
      end
    end
  end

  // A write clears the counter and the same cycle's event is still counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int group = 0; group < 8; group++) begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (counter_clear[group][index])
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

  // Each group's word is selected beside its counters with the held address,
  // which is stable while the request is pending. The group is selected in
  // the settle cycle, and read_data takes the word in the access cycle.
  always_ff @(posedge clk) begin
    if (detect) begin
      for (int group = 0; group < 8; group++) begin
        case (address[4:2])
          3'd0:    group_word[group] <= status_q[group];
          3'd1:    group_word[group] <= {10'd0, counter[group][0]};
          3'd2:    group_word[group] <= {10'd0, counter[group][1]};
          3'd3:    group_word[group] <= {10'd0, counter[group][2]};
          3'd4:    group_word[group] <= {10'd0, counter[group][3]};
          3'd5:    group_word[group] <= {10'd0, counter[group][4]};
          default: group_word[group] <= {10'd0, counter[group][5]};
        endcase
      end
    end
  end

  logic [25:0] word;

  always_ff @(posedge clk) begin
    if (settle)
      word <= group_word[access_address[7:5]];
  end

  always_comb begin
    if (access_address[8]) begin
      if (access_address[4:2] == 3'd0)
        read_value = {word[25:24], word[23:18], 2'd0, word[17:12], 2'd0, word[11:6], 2'd0, word[5:0]};
      else
        read_value = {16'd0, word[15:0]};
    end else begin
      case (access_address[4:2])
        3'd1:    read_value = {30'd0, grade_threshold};
        3'd2:    read_value = {20'd0, replay_timeout};
        3'd3:    read_value = {16'd0, lock_lost_events, restart_events};
        default: read_value = {24'd0, locked_q};
      endcase
    end
  end

  // No register has bits 23:22, so they are not stored
  logic [29:0] read_word;

  always_ff @(posedge clk) begin
    if (access && !access_write)
      read_word <= {read_value[31:24], read_value[21:0]};
  end

  assign read_data = {read_word[29:22], 2'b00, read_word[21:0]};

endmodule
