// =============================================================================
// cfec_top_tb_ahb.svh : AHB-Lite master and register checks
// =============================================================================

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam int REG_ID              = 12'h000;
  localparam int REG_CTRL            = 12'h004;
  localparam int REG_REPLAY_TIMEOUT  = 12'h008;
  localparam int REG_EVENTS          = 12'h00C;
  localparam int REG_LOCKED          = 12'h010;
  localparam int REG_REPLAY_FORCE    = 12'h014;
  localparam int REG_GROUP_BASE      = 12'h100;
  localparam int REG_G_STATUS        = 12'h00;
  localparam int REG_G_CORRECTED     = 12'h04;
  localparam int REG_G_UNCORRECTABLE = 12'h08;
  localparam int REG_G_CRC_ERRORS    = 12'h0C;
  localparam int REG_G_REPLAYS       = 12'h10;
  localparam int REG_G_DROPPED       = 12'h14;
  localparam int REG_G_RX_FLITS      = 12'h18;

  localparam logic [31:0] ID_VALUE = 32'h0CFE_C001;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;

  function automatic int group_register(input int g, input int offset);
    return REG_GROUP_BASE + 32 * g + offset;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfer list
  // ---------------------------------------------------------------------------

  // Transfers are queued and then run back to back, each address phase
  // overlapping the data phase before it unless a gap of idle cycles is set.
  localparam int AHB_LIST = 64;

  int          ahb_count;
  logic [11:0] ahb_addr  [AHB_LIST];
  bit          ahb_write [AHB_LIST];
  logic [2:0]  ahb_size  [AHB_LIST];
  logic [31:0] ahb_wdata [AHB_LIST];
  int          ahb_gap   [AHB_LIST];
  logic [31:0] ahb_rdata [AHB_LIST];
  int          ahb_resp  [AHB_LIST];
  int          ahb_cycles[AHB_LIST];
  bit          ahb_idle_select;

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic int ahb_queue(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                   input logic [2:0] size, input int gap);
    ahb_addr[ahb_count]   = addr;
    ahb_write[ahb_count]  = write;
    ahb_wdata[ahb_count]  = wdata;
    ahb_size[ahb_count]   = size;
    ahb_gap[ahb_count]    = gap;
    ahb_rdata[ahb_count]  = 'x;
    ahb_resp[ahb_count]   = -1;
    ahb_cycles[ahb_count] = 0;
    ahb_count++;
    return ahb_count - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pipelined master
  // ---------------------------------------------------------------------------

  task automatic ahb_idle_bus();
    ahb_hsel   = ahb_idle_select;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'(next_random());
    ahb_hwrite = next_random() % 2;
    ahb_hsize  = 3'b010;
  endtask

  // With immediate set, the first address phase is driven at once, so that a
  // caller that releases hresetn on a falling edge gets its transfer into the
  // first cycle after the reset. A transfer still open when hresetn falls is
  // abandoned with response -2, as a master in reset would do.
  task automatic ahb_execute(input bit immediate);
    int  presented;
    int  in_data;
    int  gap;
    bit  presenting;
    bit  ready;
    bit  resp;
    bit  last_resp;
    bit  last_ready;
    presented  = 0;
    in_data    = -1;
    gap        = ahb_count > 0 ? ahb_gap[0] : 0;
    last_resp  = 0;
    last_ready = 1;
    while (presented < ahb_count || in_data >= 0) begin
      if (!immediate)
        @(negedge hclk);
      immediate  = 0;
      presenting = presented < ahb_count && gap == 0;
      if (presenting) begin
        ahb_hsel   = 1;
        ahb_htrans = 2'b10;
        ahb_haddr  = ahb_addr[presented];
        ahb_hwrite = ahb_write[presented];
        ahb_hsize  = ahb_size[presented];
      end else begin
        ahb_idle_bus();
      end
      ahb_hwdata = in_data >= 0 ? ahb_wdata[in_data] : next_random();

      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        for (int i = 0; i < ahb_count; i++)
          if (ahb_resp[i] < 0)
            ahb_resp[i] = -2;
        break;
      end
      ready = ahb_hreadyout;
      resp  = ahb_hresp;
      if (in_data >= 0) begin
        ahb_cycles[in_data]++;
        if (ahb_cycles[in_data] == 1 && ready)
          fail($sformatf("AHB %h: HREADYOUT high in the first data-phase cycle", ahb_addr[in_data]));
        if (ready) begin
          ahb_rdata[in_data] = ahb_hrdata;
          ahb_resp[in_data]  = resp;
          if (resp && !(last_resp && !last_ready))
            fail($sformatf("AHB %h: ERROR response not of two cycles", ahb_addr[in_data]));
          in_data = -1;
        end else if (!resp && last_resp) begin
          fail($sformatf("AHB %h: HRESP fell before HREADYOUT rose", ahb_addr[in_data]));
        end
      end else if (!ready || resp) begin
        fail($sformatf("AHB: HREADYOUT %b HRESP %b with no transfer in the data phase", ready, resp));
      end
      last_resp  = resp;
      last_ready = ready;
      if (ready) begin
        if (presenting) begin
          in_data    = presented;
          last_resp  = 0;
          last_ready = 1;
          presented++;
          gap = presented < ahb_count ? ahb_gap[presented] : 0;
        end else if (gap > 0) begin
          gap--;
        end
      end
    end
    @(negedge hclk);
    ahb_idle_bus();
  endtask

  // One process runs the bus for every caller, so that the master is built
  // once.
  bit ahb_request   = 0;
  bit ahb_immediate = 0;

  initial begin
    wait (bench_ready);
    forever begin
      wait (ahb_request);
      ahb_execute(ahb_immediate);
      ahb_request = 0;
    end
  end

  task automatic ahb_run(input bit immediate = 0);
    ahb_immediate = immediate;
    ahb_request   = 1;
    wait (!ahb_request);
  endtask

  // ---------------------------------------------------------------------------
  // Single accesses
  // ---------------------------------------------------------------------------

  task automatic ahb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp,
                            output int cycles);
    ahb_clear();
    void'(ahb_queue(addr, write, wdata, size, 0));
    ahb_run();
    rdata  = ahb_rdata[0];
    resp   = ahb_resp[0];
    cycles = ahb_cycles[0];
  endtask

  function automatic bit is_core_register(input logic [11:0] addr);
    return addr != REG_ID;
  endfunction

  // Expected data-phase length of an OKAY access, in hclk cycles. A core
  // register's access goes out and back on the register chain, and the
  // phase of the two clocks decides between 10 and 11.
  function automatic bit okay_length(input logic [11:0] addr, input int cycles);
    if (addr == REG_ID)
      return cycles == 2;
    return cycles == 10 || cycles == 11;
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int          resp;
    int          cycles;
    ahb_access(addr, 1, value, 3'b010, rdata, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB write %h = %h: ERROR response", addr, value));
    if (!okay_length(addr, cycles))
      fail($sformatf("AHB write %h: data phase of %0d cycles", addr, cycles));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    int resp;
    int cycles;
    ahb_access(addr, 0, 0, 3'b010, value, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("AHB read %h: ERROR response", addr));
    if (!okay_length(addr, cycles))
      fail($sformatf("AHB read %h: data phase of %0d cycles", addr, cycles));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    reg_read(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  task automatic reg_expect_error(input logic [11:0] addr, input bit write, input logic [2:0] size);
    logic [31:0] rdata;
    int          resp;
    int          cycles;
    ahb_access(addr, write, next_random(), size, rdata, resp, cycles);
    if (resp != RESP_ERROR || cycles != 3)
      fail($sformatf("AHB %s %h size %0d: response %0d after %0d cycles, expected ERROR in 3",
                     write ? "write" : "read", addr, size, resp, cycles));
  endtask
