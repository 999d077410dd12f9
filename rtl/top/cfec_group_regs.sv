// ============================================================================
// cfec_group_regs.sv : group registers and register chain stage
// ============================================================================

module cfec_group_regs #(
  parameter int GROUP = 0,
  parameter bit OUTER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request_valid_in,
  input  logic [1:0]   request_tag_in,
  input  logic         request_write_in,
  input  logic [8:2]   request_address_in,
  input  logic [31:0]  request_data_in,
  output logic         request_valid,
  output logic [1:0]   request_tag,
  output logic         request_write,
  output logic [8:2]   request_address,
  output logic [31:0]  request_data,

  // The outer groups start the return and have nothing to pass on
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         return_valid_in,
  input  logic [1:0]   return_tag_in,
  input  logic [31:0]  return_data_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         return_valid,
  output logic [1:0]   return_tag,
  output logic [31:0]  return_data,

  input  logic [25:0]  status,
  input  logic         locked,
  input  logic         evt_corrected,
  input  logic         evt_uncorrectable,
  input  logic         evt_crc_error,
  input  logic         evt_replay,
  input  logic         evt_restart,
  input  logic [5:0]   evt_dropped,
  input  logic         evt_rx_flit,

  output logic [1:0]   grade_threshold,
  output logic [11:0]  replay_timeout,
  output logic         replay_force
);

  localparam int COUNTERS = 6;

  localparam logic [8:2] ADDRESS_CTRL    = 7'h01;
  localparam logic [8:2] ADDRESS_TIMEOUT = 7'h02;
  localparam logic [8:2] ADDRESS_EVENTS  = 7'h03;
  localparam logic [8:2] ADDRESS_LOCKED  = 7'h04;
  localparam logic [8:2] ADDRESS_FORCE   = 7'h05;

  logic                       own_address;
  logic                       write_strobe;
  logic [COUNTERS-1:0]        counter_clear;
  logic [COUNTERS-1:0][5:0]   amount;
  logic [COUNTERS-1:0][15:0]  counter;
  logic                       locked_previous;
  logic                       lock_lost;
  logic                       restart_event;
  logic                       lock_lost_event;
  logic [31:0]                word;

  // ==========================================================================
  // Request chain stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= request_valid_in;
  end

  always_ff @(posedge clk) begin
    if (request_valid_in) begin
      request_tag     <= request_tag_in;
      request_write   <= request_write_in;
      request_address <= request_address_in;
      request_data    <= request_data_in;
    end
  end

  // The request acts at the edge after it is held here
  assign own_address  = request_address[8] && request_address[7:5] == 3'(GROUP);
  assign write_strobe = request_valid && request_write;

  // ==========================================================================
  // Control copy
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      grade_threshold <= 2'd1;
    else if (write_strobe && request_address == ADDRESS_CTRL)
      grade_threshold <= request_data[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_timeout <= 12'h200;
    else if (write_strobe && request_address == ADDRESS_TIMEOUT)
      replay_timeout <= request_data[11:0];
  end

  // The force is a one-cycle request, held by the retry logic
  assign replay_force = write_strobe && request_address == ADDRESS_FORCE && request_data[GROUP];

  // ==========================================================================
  // Events and lock
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      locked_previous <= 1'b0;
    else
      locked_previous <= locked;
  end

  assign lock_lost = locked_previous && !locked;

  // A new event wins over a write-one-to-clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_event   <= 1'b0;
      lock_lost_event <= 1'b0;
    end else if (write_strobe && request_address == ADDRESS_EVENTS) begin
      restart_event   <= (restart_event && !request_data[GROUP]) || evt_restart;
      lock_lost_event <= (lock_lost_event && !request_data[GROUP + 8]) || lock_lost;
    end else begin
      restart_event   <= restart_event || evt_restart;
      lock_lost_event <= lock_lost_event || lock_lost;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  assign amount[0] = {5'd0, evt_corrected};
  assign amount[1] = {5'd0, evt_uncorrectable};
  assign amount[2] = {5'd0, evt_crc_error};
  assign amount[3] = {5'd0, evt_replay};
  assign amount[4] = evt_dropped;
  assign amount[5] = {5'd0, evt_rx_flit};

  always_comb begin
    for (int index = 0; index < COUNTERS; index++)
      counter_clear[index] = write_strobe && own_address && request_address[4:2] == 3'(index + 1);
  end

  // A write clears the counter and the same cycle's event is still counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_clear[index])
          counter[index] <= {10'd0, amount[index]};
        else
          counter[index] <= saturate(counter[index], amount[index]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [5:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {11'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ==========================================================================
  // Return chain stage
  // ==========================================================================

  always_comb begin
    word = 32'd0;
    if (own_address) begin
      case (request_address[4:2])
        3'd0:    word = {status[25:18], 2'd0, status[17:12], 2'd0, status[11:6], 2'd0, status[5:0]};
        3'd1:    word = {16'd0, counter[0]};
        3'd2:    word = {16'd0, counter[1]};
        3'd3:    word = {16'd0, counter[2]};
        3'd4:    word = {16'd0, counter[3]};
        3'd5:    word = {16'd0, counter[4]};
        default: word = {16'd0, counter[5]};
      endcase
    end else if (request_address == ADDRESS_EVENTS) begin
      word[GROUP]     = restart_event;
      word[GROUP + 8] = lock_lost_event;
    end else if (request_address == ADDRESS_LOCKED) begin
      word[GROUP] = locked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      return_valid <= 1'b0;
    else if (OUTER)
      return_valid <= request_valid;
    else
      return_valid <= return_valid_in;
  end

  // The outer group loads its word straight into the return register. An
  // inner group holds its word until the return from the outer side passes,
  // which is always later, because the request passes here on its way out.
  if (OUTER) begin : g_start
    always_ff @(posedge clk) begin
      if (request_valid) begin
        return_tag  <= request_tag;
        return_data <= word;
      end
    end
  end else begin : g_pass
    logic [31:0] contribution;

    always_ff @(posedge clk) begin
      if (request_valid)
        contribution <= word;
    end

    always_ff @(posedge clk) begin
      if (return_valid_in) begin
        return_tag  <= return_tag_in;
        return_data <= return_data_in | contribution;
      end
    end
  end

endmodule
