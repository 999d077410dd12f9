// =============================================================================
// cfec_top_tb_code.svh : line code of the partner die
// =============================================================================

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------

  logic [7:0]  gf_exp    [0:511];
  int          gf_log    [0:255];
  logic [15:0] crc_table [0:255];

  localparam logic [79:0] NULL_ROW0 = 80'h006f0000000000000045;

  function automatic void code_init();
    logic [7:0]  value;
    logic [15:0] remainder;
    value = 8'h01;
    for (int i = 0; i < 512; i++) begin
      gf_exp[i] = value;
      if (i < 255)
        gf_log[value] = i;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    gf_log[0] = 0;
    for (int b = 0; b < 256; b++) begin
      remainder = 16'(b) << 8;
      for (int i = 0; i < 8; i++)
        remainder = remainder[15] ? ((remainder << 1) ^ 16'h1021) : (remainder << 1);
      crc_table[b] = remainder;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Field arithmetic
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    if (a == 0)
      return 8'h00;
    return gf_exp[(gf_log[a] - gf_log[b] + 255) % 255];
  endfunction

  function automatic logic [7:0] alpha_power(input int n);
    return gf_exp[n % 255];
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-16 over flit bits 255:16
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] crc16(input logic [239:0] head);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 29; i >= 0; i--)
      crc = {crc[7:0], 8'h00} ^ crc_table[crc[15:8] ^ head[8*i +: 8]];
    return crc;
  endfunction

  function automatic logic [255:0] make_flit(input logic [239:0] head);
    return {head, crc16(head)};
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol placement
  // ---------------------------------------------------------------------------

  // Bit offset of symbol k of codeword c within the 320-bit frame (row r at
  // frame bits 80r+79:80r).
  function automatic int symbol_offset(input int c, input int k);
    int s;
    int h;
    int r;
    s = k / 2;
    h = k % 2;
    r = ((c - s - 2 * h) % 4 + 4) % 4;
    return 80 * r + 16 * s + 8 * h;
  endfunction

  function automatic int symbol_row(input int c, input int k);
    return symbol_offset(c, k) / 80;
  endfunction

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------

  function automatic logic [319:0] encode_frame(input logic [255:0] flit);
    logic [319:0] frame;
    logic [7:0]   symbol [10];
    logic [7:0]   high;
    logic [7:0]   low;
    logic [7:0]   feedback;
    frame = '0;
    for (int c = 0; c < 4; c++) begin
      high = 8'h00;
      low  = 8'h00;
      for (int j = 0; j < 8; j++) begin
        symbol[j] = flit[8 * (4 * j + c) +: 8];
        feedback  = symbol[j] ^ high;
        high      = low ^ gf_mul(feedback, 8'h03);
        low       = gf_mul(feedback, 8'h02);
      end
      symbol[8] = high;
      symbol[9] = low;
      for (int k = 0; k < 10; k++)
        frame[symbol_offset(c, k) +: 8] = symbol[k];
    end
    return frame;
  endfunction

  // ---------------------------------------------------------------------------
  // Decoder and receive status
  // ---------------------------------------------------------------------------

  // Status bits: [0] crc_error, [1] header_error, [2] uncorrectable,
  // [3] corrected. Grades are row r at bits 10r+9:10r.
  function automatic void decode_frame(input  logic [319:0] frame,
                                       input  logic [39:0]  grades,
                                       input  int           threshold,
                                       output logic [255:0] flit,
                                       output logic [3:0]   status);
    logic [7:0] symbol [10];
    bit         erased [10];
    int         erasures;
    int         first;
    int         second;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] e1;
    logic [7:0] e2;
    int         distance;
    int         offset;
    int         row;
    bit         codeword_failed;
    logic [15:0] crc;
    status = 4'b0000;
    flit   = '0;
    for (int c = 0; c < 4; c++) begin
      erasures = 0;
      first    = -1;
      second   = -1;
      s0       = 8'h00;
      s1       = 8'h00;
      for (int k = 0; k < 10; k++) begin
        offset    = symbol_offset(c, k);
        row       = offset / 80;
        symbol[k] = frame[offset +: 8];
        erased[k] = int'(grades[10 * row + 2 * (k / 2) +: 2]) < threshold;
        s0        = s0 ^ symbol[k];
        s1        = s1 ^ gf_mul(symbol[k], alpha_power(9 - k));
        if (erased[k]) begin
          erasures++;
          if (first < 0)
            first = k;
          else if (second < 0)
            second = k;
        end
      end
      codeword_failed = 0;
      if (erasures == 1) begin
        if (s0 == 0 && s1 == 0) begin
        end else if (s1 == gf_mul(s0, alpha_power(9 - first))) begin
          symbol[first] = symbol[first] ^ s0;
          status[3]     = 1;
        end else begin
          codeword_failed = 1;
        end
      end else if (erasures == 2) begin
        a1 = alpha_power(9 - first);
        a2 = alpha_power(9 - second);
        e1 = gf_div(s1 ^ gf_mul(s0, a2), a1 ^ a2);
        e2 = s0 ^ e1;
        symbol[first]  = symbol[first] ^ e1;
        symbol[second] = symbol[second] ^ e2;
        if (e1 != 0 || e2 != 0)
          status[3] = 1;
      end else begin
        if (s0 == 0 && s1 == 0) begin
        end else if (s0 != 0 && s1 != 0) begin
          distance = (gf_log[s1] - gf_log[s0] + 255) % 255;
          if (distance <= 9) begin
            symbol[9 - distance] = symbol[9 - distance] ^ s0;
            status[3] = 1;
          end else begin
            codeword_failed = 1;
          end
        end else begin
          codeword_failed = 1;
        end
      end
      // A failed codeword passes its received symbols unchanged.
      if (codeword_failed) begin
        status[2] = 1;
        for (int k = 0; k < 8; k++)
          symbol[k] = frame[symbol_offset(c, k) +: 8];
      end
      for (int j = 0; j < 8; j++)
        flit[8 * (4 * j + c) +: 8] = symbol[j];
    end
    crc = crc16(flit[255:16]);
    status[0] = crc != flit[15:0];
    status[1] = flit[255:254] == 2'b11 || (flit[255:254] != 2'b10 && flit[239:16] != 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference vectors
  // ---------------------------------------------------------------------------

  logic [623:0] rx_vector [0:511];
  logic [567:0] tx_vector [0:511];

  // The vectors come from the reference model, so a mismatch here is a fault
  // of this bench's own code and is reported before any traffic runs.
  function automatic int code_check_vectors();
    int           checked;
    logic [319:0] frame;
    logic [39:0]  grades;
    logic [255:0] flit;
    logic [3:0]   status;
    logic         delivered;
    for (int i = 0; i < 512; i++) begin
      rx_vector[i] = '0;
      tx_vector[i] = '0;
    end
    $readmemh("tests/cases/tx_flits.hex", tx_vector);
    $readmemh("tests/cases/rx_frames.hex", rx_vector);
    checked = 0;
    for (int i = 0; i < 512 && tx_vector[i][567:560] != 0; i++) begin
      frame = encode_frame(make_flit(tx_vector[i][559:320]));
      for (int r = 0; r < 4; r++)
        if (frame[80 * r +: 80] != tx_vector[i][319 - 80 * r -: 80]) begin
          $display("vector tx_flits %0d row %0d: encoded %h, expected %h", i, r,
                   frame[80 * r +: 80], tx_vector[i][319 - 80 * r -: 80]);
          return -1;
        end
      checked++;
    end
    if (checked == 0 || frame[79:0] == 0)
      return -1;
    for (int i = 0; i < 512 && rx_vector[i][623:616] != 0; i++) begin
      for (int r = 0; r < 4; r++) begin
        grades[10 * r +: 10]  = rx_vector[i][613 - 92 * r -: 10];
        frame[80 * r +: 80]   = rx_vector[i][603 - 92 * r -: 80];
      end
      decode_frame(frame, grades, 1, flit, status);
      delivered = !(status[2:0] == 0 && flit[255:254] == 2'b00);
      if (delivered != rx_vector[i][244] ||
          (delivered && (status != rx_vector[i][243:240] || flit[255:16] != rx_vector[i][239:0]))) begin
        $display("vector rx_frames %0d class %h: status %b head %h, expected valid %b status %b head %h",
                 i, rx_vector[i][623:616], status, flit[255:16], rx_vector[i][244],
                 rx_vector[i][243:240], rx_vector[i][239:0]);
        return -1;
      end
      checked++;
    end
    return checked;
  endfunction
