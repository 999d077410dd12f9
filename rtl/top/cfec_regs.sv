// ============================================================================
// cfec_regs.sv : core side of handshake, register chain root
// ============================================================================

module cfec_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hresetn_sync,

  input  logic         request,
  input  logic [8:2]   address,
  input  logic         write,
  input  logic [31:0]  write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  output logic         request_valid,
  output logic [1:0]   request_tag,
  output logic         request_write,
  output logic [8:2]   request_address,
  output logic [31:0]  request_data,

  input  logic         west_valid,
  input  logic [1:0]   west_tag,
  input  logic [31:0]  west_data,
  input  logic         east_valid,
  input  logic [1:0]   east_tag,
  input  logic [31:0]  east_data
);

  localparam logic [8:2] ADDRESS_CTRL    = 7'h01;
  localparam logic [8:2] ADDRESS_TIMEOUT = 7'h02;

  logic        request_sync;
  logic        detect;
  logic        waiting;
  logic        access_count;
  logic        take;
  logic        write_strobe;
  logic [1:0]  grade_threshold;
  logic [11:0] replay_timeout;
  logic [31:0] own_word;
  logic [31:0] read_word;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  cfec_sync2 #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign detect = hresetn_sync && request_sync != acknowledge && !waiting;

  // The tag is the request toggle and a count of accesses. hresetn clears
  // the toggle on both sides but not the count or the chain, so a return
  // left in flight by an hresetn pulse never matches the next access.
  assign take = waiting && west_valid && east_valid && west_tag == request_tag && east_tag == request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      waiting     <= 1'b0;
      acknowledge <= 1'b0;
    end else if (detect) begin
      waiting <= 1'b1;
    end else if (take) begin
      waiting     <= 1'b0;
      acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_count <= 1'b0;
    else if (detect)
      access_count <= !access_count;
  end

  // ==========================================================================
  // Request chain root
  // ==========================================================================

  // The address, write flag and write data are held on the hclk side from
  // the request toggle until the acknowledge returns, so they are stable
  // when detect samples them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= detect;
  end

  always_ff @(posedge clk) begin
    if (detect) begin
      request_tag     <= {request_sync, !access_count};
      request_write   <= write;
      request_address <= address;
      request_data    <= write_data;
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  // These copies serve reads only. Each group keeps its own copy, written
  // from the chain, and this one is written at the edge after the request
  // leaves, whatever happens to the handshake, so that a write lands in
  // every copy or in none.
  assign write_strobe = request_valid && request_write;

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

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (request_address)
      ADDRESS_CTRL:    own_word = {30'd0, grade_threshold};
      ADDRESS_TIMEOUT: own_word = {20'd0, replay_timeout};
      default:         own_word = 32'd0;
    endcase
  end

  // Every group answers EVENTS and LOCKED with its own bits and any other
  // address outside its own block with 0, so the two halves are ORed.
  always_ff @(posedge clk) begin
    if (take && !request_write)
      read_word <= own_word | west_data | east_data;
  end

  assign read_data = read_word;

endmodule
