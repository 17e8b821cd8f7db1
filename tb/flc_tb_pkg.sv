// ============================================================================
// flc_tb_pkg.sv : testbench line format, random source and records
// ============================================================================

package flc_tb_pkg;

  // ---------------------------------------------------------------- records
  typedef struct {
    logic [25:0]   addr;
    logic          format;
    logic [1023:0] line;
    logic [4:0]    size;
    logic [1:0]    mode;
    logic [2:0]    width;
    logic [1023:0] packed_line;
  } evict_item_t;

  typedef struct {
    logic [25:0]   addr;
    logic [4:0]    size;
    logic [1023:0] packed_line;
    logic [1023:0] line;
  } fill_item_t;

  typedef struct {
    logic [25:0] addr;
    logic [31:0] sizes;
    int          cycle;
    int          after_line;
  } read_item_t;

  typedef struct {
    logic [4:0]  tag;
    logic [63:0] data;
    longint      due;
  } response_t;

  // line kinds of the generator
  localparam int KIND_WIDTH     = 0;
  localparam int KIND_MIXED     = 1;
  localparam int KIND_ZERO      = 2;
  localparam int KIND_SUBNORMAL = 3;
  localparam int KIND_INF       = 4;
  localparam int KIND_NAN       = 5;
  localparam int KIND_WIDE      = 6;
  localparam int KIND_RANDOM    = 7;
  localparam int KINDS          = 8;

  // ---------------------------------------------------------------- random source
  int unsigned rng_state = 32'h1234_5678;

  function automatic void rng_seed(input int unsigned seed);
    rng_state = seed ^ 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 32'h1;
  endfunction

  function automatic int unsigned rnd();
    int unsigned x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    return x;
  endfunction

  function automatic int unsigned rnd_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return rnd() % limit;
  endfunction

  function automatic int unsigned rnd_between(input int unsigned low, input int unsigned high);
    return low + rnd_below(high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic logic [1023:0] rnd_line();
    logic [1023:0] line;
    for (int i = 0; i < 32; i++)
      line[32*i +: 32] = rnd();
    return line;
  endfunction

  // ---------------------------------------------------------------- geometry
  function automatic int words_of(input logic format);
    return format ? 64 : 32;
  endfunction

  function automatic int word_bits(input logic format);
    return format ? 16 : 32;
  endfunction

  function automatic int exp_bits(input logic format);
    return format ? 5 : 8;
  endfunction

  function automatic int mantissa_bits(input logic format);
    return format ? 10 : 23;
  endfunction

  function automatic int packed_units(input logic format, input int width);
    int bits;
    bits = 16 + words_of(format) * (1 + width + mantissa_bits(format));
    return (bits + 63) / 64;
  endfunction

  // ---------------------------------------------------------------- word access
  // Fields are read and written through 32-bit windows on a line widened by
  // one word, so the last field of a line never indexes past the vector.
  function automatic logic [31:0] word_at(input logic [1055:0] line, input logic format, input int index);
    if (format)
      return {16'h0, line[index * 16 +: 16]};
    return line[index * 32 +: 32];
  endfunction

  function automatic logic [1023:0] set_word(input logic [1023:0] line, input logic format, input int index,
                                             input logic [31:0] word);
    logic [1023:0] result;
    result = line;
    if (format)
      result[index * 16 +: 16] = word[15:0];
    else
      result[index * 32 +: 32] = word;
    return result;
  endfunction

  function automatic logic [31:0] make_word(input logic format, input int sign, input int exponent, input int mantissa);
    return (32'(sign) << (word_bits(format) - 1)) | (32'(exponent) << mantissa_bits(format)) | 32'(mantissa);
  endfunction

  // ---------------------------------------------------------------- compression
  function automatic logic [1023:0] compress(
    input  logic [1023:0] line,
    input  logic          format,
    input  logic          compress_en,
    input  logic [2:0]    limit_fp32,
    input  logic [1:0]    limit_fp16,
    output logic [4:0]    size,
    output logic [1:0]    mode,
    output logic [2:0]    width
  );
    int words;
    int mbits;
    int exp_ones;
    int low;
    int high;
    int found;
    int limit;
    int reserved;
    int delta_lsb;
    int mantissa_lsb;
    int exponent;
    int code;
    bit special;
    logic [31:0] word;
    logic [31:0] mantissa_mask;
    logic [1055:0] wide;
    logic [1055:0] packed_line;

    words = words_of(format);
    mbits = mantissa_bits(format);
    exp_ones = (1 << exp_bits(format)) - 1;
    mantissa_mask = (32'd1 << mbits) - 1;
    wide = {32'h0, line};

    // range over normal words
    low = exp_ones;
    high = 0;
    special = 0;
    for (int i = 0; i < words; i++) begin
      word = word_at(wide, format, i);
      exponent = int'(word >> mbits) & exp_ones;
      if (exponent == exp_ones)
        special = 1;
      else if (exponent != 0) begin
        if (exponent < low)
          low = exponent;
        if (exponent > high)
          high = exponent;
      end
    end
    if (high == 0)
      low = 0;
    found = 1;
    while (high - low > (1 << found) - 2)
      found++;

    limit = format ? int'(limit_fp16) : int'(limit_fp32);
    if (limit > (format ? 3 : 5))
      limit = format ? 3 : 5;

    if (!compress_en || special || found > limit) begin
      size = 5'd16;
      mode = 2'd0;
      width = 3'd0;
      return line;
    end

    // header, signs, deltas, mantissas
    mode = format ? 2'd2 : 2'd1;
    width = 3'(found);
    size = 5'(packed_units(format, found));
    reserved = (1 << found) - 1;
    delta_lsb = 16 + words;
    mantissa_lsb = delta_lsb + words * found;
    packed_line = '0;
    packed_line[15:0] = {3'b000, width, 8'(low), mode};
    for (int i = 0; i < words; i++) begin
      word = word_at(wide, format, i);
      exponent = int'(word >> mbits) & exp_ones;
      code = (exponent == 0) ? reserved : exponent - low;
      packed_line[16 + i] = word[word_bits(format) - 1];
      packed_line[delta_lsb + i * found +: 8] = packed_line[delta_lsb + i * found +: 8] | 8'(code);
      packed_line[mantissa_lsb + i * mbits +: 32] = packed_line[mantissa_lsb + i * mbits +: 32] | (word & mantissa_mask);
    end
    return packed_line[1023:0];
  endfunction

  function automatic logic [1023:0] decompress(input logic [1023:0] packed_line, input logic [4:0] size);
    logic format;
    int words;
    int ebits;
    int mbits;
    int base;
    int width;
    int reserved;
    int delta_lsb;
    int mantissa_lsb;
    int code;
    int exponent;
    logic [31:0] mantissa_mask;
    logic [1055:0] wide;
    logic [1023:0] line;

    if (size == 5'd16)
      return packed_line;
    format = packed_line[1:0] == 2'd2;
    words = words_of(format);
    ebits = exp_bits(format);
    mbits = mantissa_bits(format);
    mantissa_mask = (32'd1 << mbits) - 1;
    base = int'(packed_line[9:2]);
    width = int'(packed_line[12:10]);
    reserved = (1 << width) - 1;
    delta_lsb = 16 + words;
    mantissa_lsb = delta_lsb + words * width;
    wide = {32'h0, packed_line};
    line = '0;
    for (int i = 0; i < words; i++) begin
      code = int'(wide[delta_lsb + i * width +: 8]) & reserved;
      exponent = (code == reserved) ? 0 : ((base + code) & ((1 << ebits) - 1));
      line = set_word(line, format, i, make_word(format, int'(wide[16 + i]), exponent,
                                                 int'(wide[mantissa_lsb + i * mbits +: 32] & mantissa_mask)));
    end
    return line;
  endfunction

  // ---------------------------------------------------------------- line generator
  function automatic logic [1023:0] make_line(input logic format, input int kind, input int width);
    int words;
    int exp_ones;
    int mantissa_mask;
    int spread;
    int base;
    int low_index;
    int high_index;
    int exponent;
    int index;
    logic [1023:0] line;

    words = words_of(format);
    exp_ones = (1 << exp_bits(format)) - 1;
    mantissa_mask = (1 << mantissa_bits(format)) - 1;

    if (kind == KIND_ZERO)
      return '0;
    if (kind == KIND_RANDOM) begin
      line = rnd_line();
      return set_word(line, format, int'(rnd_below(words)), make_word(format, 0, exp_ones, 3));
    end

    // ranged words with the extremes present
    spread = (width <= 1) ? 0 : int'(rnd_between((1 << (width - 1)) - 1, (1 << width) - 2));
    base = int'(rnd_between(1, exp_ones - 1 - spread));
    low_index = int'(rnd_below(words));
    high_index = int'(rnd_below(words));
    line = '0;
    for (int i = 0; i < words; i++) begin
      exponent = int'(rnd_between(base, base + spread));
      if (i == low_index)
        exponent = base;
      if (i == high_index)
        exponent = base + spread;
      if (kind == KIND_SUBNORMAL)
        exponent = 0;
      line = set_word(line, format, i, make_word(format, int'(rnd_below(2)), exponent, int'(rnd()) & mantissa_mask));
    end

    // special words
    index = int'(rnd_below(words));
    case (kind)
      KIND_MIXED: begin
        for (int n = 0; n < words / 4; n++)
          line = set_word(line, format, int'(rnd_below(words)),
                          make_word(format, int'(rnd_below(2)), 0, chance(50) ? (int'(rnd()) & mantissa_mask) : 0));
        line = set_word(line, format, index, make_word(format, 1, 0, 0));
      end
      KIND_INF:
        line = set_word(line, format, index, make_word(format, int'(rnd_below(2)), exp_ones, 0));
      KIND_NAN:
        line = set_word(line, format, index, make_word(format, int'(rnd_below(2)), exp_ones,
                                                       1 + (int'(rnd()) & (mantissa_mask >> 1))));
      KIND_WIDE: begin
        line = set_word(line, format, 0, make_word(format, 0, 1, 5));
        line = set_word(line, format, words - 1, make_word(format, 1, exp_ones - 1, 7));
      end
      default: ;
    endcase
    return line;
  endfunction

endpackage
