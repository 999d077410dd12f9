// ============================================================================
// cfec_lane_tb_pkg.sv : line code model for the lane testbench
// ============================================================================

package cfec_lane_tb_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef logic [255:0]            flit_t;
  typedef logic [239:0]            head_t;
  typedef logic [3:0][79:0]        rows_t;       // row r at [r]
  typedef logic [3:0][4:0][1:0]    grades_t;     // [row][subchannel]
  typedef logic [3:0][9:0][7:0]    codewords_t;  // [codeword][symbol]

  typedef struct packed {
    flit_t      flit;
    logic [3:0] status;        // corrected, uncorrectable, header, crc
    logic [3:0] failed;        // codewords that could not be decoded
  } decoded_t;

  localparam logic [1:0] TYPE_NULL    = 2'b00;
  localparam logic [1:0] TYPE_IDLE    = 2'b01;
  localparam logic [1:0] TYPE_DATA    = 2'b10;
  localparam logic [1:0] TYPE_ILLEGAL = 2'b11;

  // ==========================================================================
  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  // ==========================================================================

  // Tables are built at elaboration, so that calls stay small where the
  // simulator inlines them.
  function automatic logic [255:0][7:0] build_exp();
    logic [255:0][7:0] table_value;
    logic [8:0]        power;
    power = 9'h001;
    for (int exponent = 0; exponent < 256; exponent++) begin
      table_value[exponent] = power[7:0];
      power = {power[7:0], 1'b0};
      if (power[8])
        power = power ^ 9'h11D;
    end
    return table_value;
  endfunction

  function automatic logic [255:0][7:0] build_log();
    logic [255:0][7:0] table_value;
    logic [8:0]        power;
    table_value = '0;
    power = 9'h001;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_value[power[7:0]] = 8'(exponent);
      power = {power[7:0], 1'b0};
      if (power[8])
        power = power ^ 9'h11D;
    end
    return table_value;
  endfunction

  localparam logic [255:0][7:0] GF_EXP = build_exp();
  localparam logic [255:0][7:0] GF_LOG = build_log();

  function automatic logic [7:0] gf_times(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'h00 || b == 8'h00)
      return 8'h00;
    return GF_EXP[(int'(GF_LOG[a]) + int'(GF_LOG[b])) % 255];
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    return GF_EXP[exponent % 255];
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    return GF_EXP[(255 - int'(GF_LOG[a])) % 255];
  endfunction

  // ==========================================================================
  // CRC-16 over the head, polynomial 0x1021, initial 0xFFFF
  // ==========================================================================

  function automatic logic [255:0][15:0] build_crc_table();
    logic [255:0][15:0] table_value;
    logic [15:0]        remainder;
    for (int value = 0; value < 256; value++) begin
      remainder = 16'(value) << 8;
      for (int step = 0; step < 8; step++)
        remainder = remainder[15] ? ((remainder << 1) ^ 16'h1021) : (remainder << 1);
      table_value[value] = remainder;
    end
    return table_value;
  endfunction

  localparam logic [255:0][15:0] CRC_TABLE = build_crc_table();

  // The larger functions are kept out of line. Inlined at every call they
  // made the simulator's generated C++ too large to compile.
  function automatic logic [15:0] crc16(input head_t head);
    /* verilator no_inline_task */
    logic [15:0] remainder;
    remainder = 16'hFFFF;
    for (int byte_index = 29; byte_index >= 0; byte_index--)
      remainder = {remainder[7:0], 8'h00} ^ CRC_TABLE[remainder[15:8] ^ head[8*byte_index +: 8]];
    return remainder;
  endfunction

  function automatic flit_t with_crc(input head_t head);
    return {head, crc16(head)};
  endfunction

  // ==========================================================================
  // RS(10,8) encoder, generator (x + 1)(x + alpha)
  // ==========================================================================

  // Symbol k is the coefficient of x^(9-k), so symbols 8 and 9 are the parity
  function automatic codewords_t encode_codewords(input flit_t flit);
    /* verilator no_inline_task */
    codewords_t codewords;
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] feedback;
    for (int codeword = 0; codeword < 4; codeword++) begin
      high = 8'h00;
      low  = 8'h00;
      for (int symbol = 0; symbol < 8; symbol++) begin
        codewords[codeword][symbol] = flit[8*(4*symbol + codeword) +: 8];
        feedback = codewords[codeword][symbol] ^ high;
        high     = low ^ gf_times(feedback, 8'h03);
        low      = gf_times(feedback, 8'h02);
      end
      codewords[codeword][8] = high;
      codewords[codeword][9] = low;
    end
    return codewords;
  endfunction

  function automatic logic [1:0] row_of(input int codeword, input int symbol);
    int subchannel;
    int half;
    subchannel = symbol / 2;
    half       = symbol % 2;
    return 2'((codeword - subchannel - 2*half + 8) % 4);
  endfunction

  function automatic int bit_of(input int symbol);
    return 16*(symbol / 2) + 8*(symbol % 2);
  endfunction

  // ==========================================================================
  // Interleave and deinterleave
  // ==========================================================================

  function automatic rows_t interleave(input codewords_t codewords);
    /* verilator no_inline_task */
    rows_t rows;
    rows = '0;
    for (int codeword = 0; codeword < 4; codeword++)
      for (int symbol = 0; symbol < 10; symbol++)
        rows[row_of(codeword, symbol)][bit_of(symbol) +: 8] = codewords[codeword][symbol];
    return rows;
  endfunction

  function automatic codewords_t deinterleave(input rows_t rows);
    /* verilator no_inline_task */
    codewords_t codewords;
    for (int codeword = 0; codeword < 4; codeword++)
      for (int symbol = 0; symbol < 10; symbol++)
        codewords[codeword][symbol] = rows[row_of(codeword, symbol)][bit_of(symbol) +: 8];
    return codewords;
  endfunction

  function automatic rows_t encode_flit(input flit_t flit);
    return interleave(encode_codewords(flit));
  endfunction

  function automatic flit_t flit_of(input codewords_t codewords);
    /* verilator no_inline_task */
    flit_t flit;
    for (int codeword = 0; codeword < 4; codeword++)
      for (int symbol = 0; symbol < 8; symbol++)
        flit[8*(4*symbol + codeword) +: 8] = codewords[codeword][symbol];
    return flit;
  endfunction

  // ==========================================================================
  // Header legality
  // ==========================================================================

  function automatic logic header_bad(input head_t head);
    /* verilator no_inline_task */
    logic [1:0] flit_type;
    flit_type = head[239:238];
    if (flit_type == TYPE_ILLEGAL)
      return 1'b1;
    if ((flit_type == TYPE_NULL || flit_type == TYPE_IDLE) && head[223:0] != '0)
      return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Decoder
  // ==========================================================================

  function automatic void syndromes(input logic [9:0][7:0] word, output logic [7:0] s0,
                                    output logic [7:0] s1);
    /* verilator no_inline_task */
    s0 = 8'h00;
    s1 = 8'h00;
    for (int symbol = 0; symbol < 10; symbol++) begin
      s0 = s0 ^ word[symbol];
      s1 = s1 ^ gf_times(word[symbol], gf_alpha_power(9 - symbol));
    end
  endfunction

  // One codeword; erased[k] marks symbol k. Returns 0 when uncorrectable.
  function automatic logic decode_word(input logic [9:0][7:0] received, input logic [9:0] erased,
                                       output logic [9:0][7:0] word, output logic corrected);
    /* verilator no_inline_task */
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] locator_first;
    logic [7:0] locator_second;
    logic [7:0] value_first;
    logic [7:0] value_second;
    int         count;
    int         first;
    int         second;

    word      = received;
    corrected = 1'b0;
    syndromes(word, s0, s1);
    count  = 0;
    first  = -1;
    second = -1;
    for (int symbol = 0; symbol < 10; symbol++)
      if (erased[symbol]) begin
        count++;
        if (first < 0)
          first = symbol;
        else if (second < 0)
          second = symbol;
      end

    // Two erasures: solve both values, no check left
    if (count == 2) begin
      locator_first  = gf_alpha_power(9 - first);
      locator_second = gf_alpha_power(9 - second);
      value_second   = gf_times(s1 ^ gf_times(s0, locator_first),
                                gf_inverse(locator_first ^ locator_second));
      value_first    = s0 ^ value_second;
      word[first]    = word[first] ^ value_first;
      word[second]   = word[second] ^ value_second;
      corrected      = (value_first != 8'h00) || (value_second != 8'h00);
      return 1'b1;
    end

    // One erasure: value from S0, checked against S1
    if (count == 1) begin
      if (s1 != gf_times(s0, gf_alpha_power(9 - first)))
        return 1'b0;
      word[first] = word[first] ^ s0;
      corrected   = (s0 != 8'h00);
      return 1'b1;
    end

    // None, or more than two ignored: single-error rule
    if (s0 == 8'h00 && s1 == 8'h00)
      return 1'b1;
    if (s0 == 8'h00 || s1 == 8'h00)
      return 1'b0;
    for (int symbol = 0; symbol < 10; symbol++)
      if (s1 == gf_times(s0, gf_alpha_power(9 - symbol))) begin
        word[symbol] = word[symbol] ^ s0;
        corrected    = 1'b1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic decoded_t decode_rows(input rows_t rows, input grades_t grades,
                                           input logic [1:0] threshold);
    /* verilator no_inline_task */
    decoded_t        result;
    codewords_t      codewords;
    logic [9:0][7:0] word;
    logic [9:0]      erased;
    logic            corrected;
    logic            any_corrected;
    head_t           head;

    codewords     = deinterleave(rows);
    any_corrected = 1'b0;
    result.failed = '0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      for (int symbol = 0; symbol < 10; symbol++)
        erased[symbol] = grades[row_of(codeword, symbol)][symbol / 2] < threshold;
      if (!decode_word(codewords[codeword], erased, word, corrected))
        result.failed[codeword] = 1'b1;
      codewords[codeword] = word;
      any_corrected = any_corrected | corrected;
    end

    result.flit   = flit_of(codewords);
    head          = result.flit[255:16];
    result.status = {any_corrected, |result.failed, header_bad(head),
                     crc16(head) != result.flit[15:0]};
    return result;
  endfunction

  // Clean means every syndrome zero and the CRC correct, with no correction
  function automatic logic clean_rows(input rows_t rows, output flit_t flit);
    /* verilator no_inline_task */
    codewords_t codewords;
    logic [7:0] s0;
    logic [7:0] s1;
    codewords = deinterleave(rows);
    flit      = flit_of(codewords);
    for (int codeword = 0; codeword < 4; codeword++) begin
      syndromes(codewords[codeword], s0, s1);
      if (s0 != 8'h00 || s1 != 8'h00)
        return 1'b0;
    end
    return crc16(flit[255:16]) == flit[15:0];
  endfunction

endpackage
