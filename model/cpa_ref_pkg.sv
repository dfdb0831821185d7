package cpa_ref_pkg;

  // OPCODES
  localparam bit [3:0] OP_ADD   = 4'd0;
  localparam bit [3:0] OP_AND   = 4'd1;
  localparam bit [3:0] OP_OR    = 4'd2;
  localparam bit [3:0] OP_XOR   = 4'd3;
  localparam bit [3:0] OP_SMIN  = 4'd4;
  localparam bit [3:0] OP_SMAX  = 4'd5;
  localparam bit [3:0] OP_UMIN  = 4'd6;
  localparam bit [3:0] OP_UMAX  = 4'd7;
  localparam bit [3:0] OP_STORE = 4'd8;
  localparam bit [3:0] OP_FADD  = 4'd9;
  localparam bit [3:0] OP_FMIN  = 4'd10;
  localparam bit [3:0] OP_FMAX  = 4'd11;
  localparam bit [3:0] OP_RATE  = 4'd12;

  localparam bit [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam bit [31:0] FP_MAX  = 32'h7F7F_FFFF;
  localparam bit [31:0] FP_INF  = 32'h7F80_0000;

  localparam int MAX_COUNT = 1023;
  localparam int TILES = 4096;

  // REGISTER MAP
  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_SURFACE_BASE      = 12'h004;
  localparam bit [11:0] REG_SURFACE_PITCH     = 12'h008;
  localparam bit [11:0] REG_SAMPLE_CONFIG     = 12'h00C;
  localparam bit [11:0] REG_STATUS            = 12'h010;
  localparam bit [11:0] REG_STAT_REQUESTS     = 12'h020;
  localparam bit [11:0] REG_STAT_RATE_WRITES  = 12'h024;
  localparam bit [11:0] REG_STAT_L2_OPS       = 12'h028;
  localparam bit [11:0] REG_STAT_COMBINES     = 12'h02C;
  localparam bit [11:0] REG_STAT_CONFLICTS    = 12'h030;
  localparam bit [31:0] ID_VALUE              = 32'h4350_4101;
  localparam bit [31:0] SAMPLE_CONFIG_RESET   = 32'h0000_0040;

  // An FP32 magnitude as an integer in units of 2^-149, wide enough for the sum of two of the largest.
  typedef bit [287:0] fixed_t;
  typedef bit signed [289:0] signed_fixed_t;

  // 2^128 - 2^103, the smallest exact magnitude that rounds to infinity
  localparam fixed_t OVERFLOW_THRESHOLD = (fixed_t'(1) << 277) - (fixed_t'(1) << 252);

  typedef struct {
    bit [3:0]    opcode;
    bit [31:0]   operand;
    bit [29:0]   address;
    int unsigned request;
  } sample_t;

  typedef struct {
    bit [63:0] coverage;
    bit [31:0] operand;
    bit [13:0] x;
    bit [13:0] y;
    bit [3:0]  opcode;
  } request_t;

  typedef struct {
    bit [31:0] operand;
    bit [3:0]  opcode;
    bit [29:0] address;
    bit [9:0]  count;
    bit [3:0]  parity;
  } l2_word_t;

  // WORD FORMATS
  function automatic request_t decode_request(bit [127:0] word);
    request_t r;
    r.coverage = word[63:0];
    r.operand = word[95:64];
    r.x = word[109:96];
    r.y = word[123:110];
    r.opcode = word[127:124];
    return r;
  endfunction

  function automatic bit [127:0] encode_request(bit [3:0] opcode, bit [13:0] x, bit [13:0] y,
                                                bit [31:0] operand, bit [63:0] coverage);
    return {opcode, y, x, operand, coverage};
  endfunction

  function automatic l2_word_t decode_l2(bit [79:0] word);
    l2_word_t w;
    w.operand = word[31:0];
    w.opcode = word[35:32];
    w.address = word[65:36];
    w.count = word[75:66];
    w.parity = word[79:76];
    return w;
  endfunction

  function automatic bit [3:0] l2_parity(bit [79:0] word);
    bit [3:0] p;
    for (int i = 0; i < 4; i++) begin
      p[i] = ^word[19*i +: 19];
    end
    return p;
  endfunction

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_ADD:   return "ADD";
      OP_AND:   return "AND";
      OP_OR:    return "OR";
      OP_XOR:   return "XOR";
      OP_SMIN:  return "SMIN";
      OP_SMAX:  return "SMAX";
      OP_UMIN:  return "UMIN";
      OP_UMAX:  return "UMAX";
      OP_STORE: return "STORE";
      OP_FADD:  return "FADD";
      OP_FMIN:  return "FMIN";
      OP_FMAX:  return "FMAX";
      OP_RATE:  return "RATE";
      default:  return "RESERVED";
    endcase
  endfunction

  // FP32 CLASSIFICATION
  function automatic bit fp_is_nan(bit [31:0] v);
    return v[30:23] == 8'hFF && v[22:0] != 0;
  endfunction

  function automatic bit fp_is_inf(bit [31:0] v);
    return v[30:23] == 8'hFF && v[22:0] == 0;
  endfunction

  function automatic bit fp_is_denormal(bit [31:0] v);
    return v[30:23] == 8'h00 && v[22:0] != 0;
  endfunction

  function automatic bit fp_is_finite(bit [31:0] v);
    return v[30:23] != 8'hFF;
  endfunction

  // Magnitude of a finite value with denormals read as zero.
  function automatic fixed_t fp_magnitude(bit [31:0] v);
    fixed_t m;
    if (v[30:23] == 8'h00) begin
      return '0;
    end
    m = fixed_t'({1'b1, v[22:0]});
    return m << (int'(v[30:23]) - 1);
  endfunction

  function automatic signed_fixed_t fp_signed_value(bit [31:0] v);
    signed_fixed_t m;
    m = signed_fixed_t'({2'b00, fp_magnitude(v)});
    return v[31] ? -m : m;
  endfunction

  function automatic int msb_index(fixed_t v);
    for (int i = $bits(fixed_t) - 1; i >= 0; i--) begin
      if (v[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Round an exact magnitude to nearest even, with flush below the smallest normal and overflow to infinity.
  function automatic bit [31:0] fp_round(bit sign, fixed_t magnitude);
    int msb;
    int shift;
    int exponent;
    fixed_t kept;
    bit [24:0] mantissa;
    bit guard;
    bit sticky;
    msb = msb_index(magnitude);
    if (msb < 23) begin
      return {sign, 31'b0};
    end
    shift = msb - 23;
    exponent = msb - 22;
    kept = magnitude >> shift;
    mantissa = kept[24:0];
    guard = 1'b0;
    sticky = 1'b0;
    if (shift > 0) begin
      guard = magnitude[shift - 1];
      for (int i = 0; i < shift - 1; i++) begin
        sticky |= magnitude[i];
      end
    end
    if (guard && (sticky || mantissa[0])) begin
      mantissa = mantissa + 25'd1;
    end
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent++;
    end
    if (exponent >= 255) begin
      return {sign, 8'hFF, 23'b0};
    end
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  // Exact signed sum of two finite values, denormals read as zero.
  function automatic void fp_exact_sum(bit [31:0] a, bit [31:0] b, output bit sign, output fixed_t magnitude);
    fixed_t ma;
    fixed_t mb;
    ma = fp_magnitude(a);
    mb = fp_magnitude(b);
    if (a[31] == b[31]) begin
      magnitude = ma + mb;
      sign = a[31];
    end else if (ma > mb) begin
      magnitude = ma - mb;
      sign = a[31];
    end else if (mb > ma) begin
      magnitude = mb - ma;
      sign = b[31];
    end else begin
      magnitude = '0;
      sign = 1'b0;
    end
  endfunction

  // FP32 COMBINES
  function automatic bit [31:0] fp_add(bit [31:0] a, bit [31:0] b);
    bit sign;
    fixed_t magnitude;
    if (fp_is_nan(a) || fp_is_nan(b)) begin
      return FP_QNAN;
    end
    if (fp_is_inf(a) && fp_is_inf(b)) begin
      return (a[31] == b[31]) ? a : FP_QNAN;
    end
    if (fp_is_inf(a)) begin
      return a;
    end
    if (fp_is_inf(b)) begin
      return b;
    end
    if (fp_magnitude(a) == 0 && fp_magnitude(b) == 0) begin
      return {a[31] & b[31], 31'b0};
    end
    fp_exact_sum(a, b, sign, magnitude);
    if (magnitude == 0) begin
      return 32'h0000_0000;
    end
    return fp_round(sign, magnitude);
  endfunction

  // Total order key: -0 sorts below +0, denormals by value.
  function automatic bit [31:0] fp_order_key(bit [31:0] v);
    return v[31] ? ~v : (v | 32'h8000_0000);
  endfunction

  function automatic bit [31:0] fp_min(bit [31:0] a, bit [31:0] b);
    if (fp_is_nan(a) && fp_is_nan(b)) begin
      return FP_QNAN;
    end
    if (fp_is_nan(a)) begin
      return b;
    end
    if (fp_is_nan(b)) begin
      return a;
    end
    return (fp_order_key(b) < fp_order_key(a)) ? b : a;
  endfunction

  function automatic bit [31:0] fp_max(bit [31:0] a, bit [31:0] b);
    if (fp_is_nan(a) && fp_is_nan(b)) begin
      return FP_QNAN;
    end
    if (fp_is_nan(a)) begin
      return b;
    end
    if (fp_is_nan(b)) begin
      return a;
    end
    return (fp_order_key(b) > fp_order_key(a)) ? b : a;
  endfunction

  // FOLD RULES
  function automatic bit [31:0] combine(bit [3:0] opcode, bit [31:0] e, bit [31:0] b);
    case (opcode)
      OP_ADD:   return e + b;
      OP_AND:   return e & b;
      OP_OR:    return e | b;
      OP_XOR:   return e ^ b;
      OP_SMIN:  return ($signed(b) < $signed(e)) ? b : e;
      OP_SMAX:  return ($signed(b) > $signed(e)) ? b : e;
      OP_UMIN:  return (b < e) ? b : e;
      OP_UMAX:  return (b > e) ? b : e;
      OP_STORE: return b;
      OP_FADD:  return fp_add(e, b);
      OP_FMIN:  return fp_min(e, b);
      OP_FMAX:  return fp_max(e, b);
      default:  return e;
    endcase
  endfunction

  function automatic bit [31:0] serial_fold(bit [3:0] opcode, bit [31:0] operands[$]);
    bit [31:0] value;
    value = operands[0];
    for (int i = 1; i < operands.size(); i++) begin
      value = combine(opcode, value, operands[i]);
    end
    return value;
  endfunction

  // FADD bound: two operands are one combine and exact. Longer folds may round once at the end, so the result
  // is held to 2c ulp of the largest magnitude seen, and specials to those of the serial fold. A fold that
  // passes within the bound of the overflow threshold may end at infinity or at the largest finite value, and
  // is only checked for a legal encoding (relaxed is then set).
  function automatic bit fadd_fold_ok(bit [31:0] operands[$], bit [31:0] got, output string why,
                                      output bit relaxed);
    int count;
    bit [31:0] serial;
    bit [31:0] largest;
    fixed_t largest_magnitude;
    fixed_t exact_sums[$];
    fixed_t tolerance;
    fixed_t difference;
    fixed_t step;
    signed_fixed_t delta;
    bit sign;
    fixed_t magnitude;
    bit near_overflow;

    count = operands.size();
    relaxed = 1'b0;
    why = "";
    serial = operands[0];
    largest = 32'h0;
    largest_magnitude = '0;
    if (fp_is_finite(operands[0]) && fp_magnitude(operands[0]) > largest_magnitude) begin
      largest = operands[0];
      largest_magnitude = fp_magnitude(operands[0]);
    end
    for (int i = 1; i < count; i++) begin
      if (fp_is_finite(operands[i]) && fp_magnitude(operands[i]) > largest_magnitude) begin
        largest = operands[i];
        largest_magnitude = fp_magnitude(operands[i]);
      end
      if (fp_is_finite(serial) && fp_is_finite(operands[i])) begin
        fp_exact_sum(serial, operands[i], sign, magnitude);
        exact_sums.push_back(magnitude);
      end
      serial = fp_add(serial, operands[i]);
      if (fp_is_finite(serial) && fp_magnitude(serial) > largest_magnitude) begin
        largest = serial;
        largest_magnitude = fp_magnitude(serial);
      end
    end

    if (count == 1) begin
      if (got != operands[0]) begin
        why = $sformatf("count 1 must carry the operand unchanged, expected %08h", operands[0]);
        return 1'b0;
      end
      return 1'b1;
    end
    if (count == 2) begin
      if (got != serial) begin
        why = $sformatf("one combine must round to nearest even, expected %08h", serial);
        return 1'b0;
      end
      return 1'b1;
    end

    step = fixed_t'(1) << 23;
    if (largest[30:23] > 8'd24) begin
      step = fixed_t'(1) << (int'(largest[30:23]) - 1);
    end
    tolerance = step * fixed_t'(2 * count);

    near_overflow = 1'b0;
    foreach (exact_sums[i]) begin
      if (exact_sums[i] >= OVERFLOW_THRESHOLD) begin
        difference = exact_sums[i] - OVERFLOW_THRESHOLD;
      end else begin
        difference = OVERFLOW_THRESHOLD - exact_sums[i];
      end
      if (difference <= tolerance) begin
        near_overflow = 1'b1;
      end
    end

    if (fp_is_denormal(got)) begin
      why = "a combined FADD result must not be denormal";
      return 1'b0;
    end
    if (fp_is_nan(got) && got != FP_QNAN) begin
      why = "a combined FADD NaN must be the quiet NaN 7fc00000";
      return 1'b0;
    end
    if (near_overflow) begin
      relaxed = 1'b1;
      return 1'b1;
    end
    if (fp_is_nan(serial)) begin
      if (got != FP_QNAN) begin
        why = "serial fold is NaN, expected 7fc00000";
        return 1'b0;
      end
      return 1'b1;
    end
    if (fp_is_inf(serial)) begin
      if (got != serial) begin
        why = $sformatf("serial fold is infinite, expected %08h", serial);
        return 1'b0;
      end
      return 1'b1;
    end
    if (!fp_is_finite(got)) begin
      why = $sformatf("serial fold is finite (%08h)", serial);
      return 1'b0;
    end
    delta = fp_signed_value(got) - fp_signed_value(serial);
    if (delta < 0) begin
      delta = -delta;
    end
    if (fixed_t'(delta) > tolerance) begin
      why = $sformatf("outside 2c ulp of the serial fold %08h (c=%0d)", serial, count);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // REFERENCE MODEL
  class cpa_ref_model;

    // configuration in force in the core domain
    bit [29:0] surface_base;
    bit [15:0] surface_pitch;
    bit [1:0]  spp_code;
    bit [2:0]  tile_shift;

    bit [3:0] rate[TILES];
    bit       rate_known[TILES];
    bit       rate_recent[512];     // groups written since the unit was last quiet

    sample_t expected[bit [29:0]][$];
    int unsigned pending;

    // statistics since the last core reset
    int unsigned requests;
    int unsigned rate_writes;
    int unsigned l2_ops;
    int unsigned combines;
    int unsigned samples;

    int unsigned next_request;
    int unsigned fadd_relaxed;
    int unsigned fold_checks;
    int unsigned combined_ops[16];  // L2 operations with count above one, by opcode
    int unsigned full_count_ops;

    function new();
      set_config(32'd0, 32'd0, SAMPLE_CONFIG_RESET);
      foreach (rate_known[i]) begin
        rate_known[i] = 1'b0;
      end
      foreach (rate_recent[i]) begin
        rate_recent[i] = 1'b0;
      end
      pending = 0;
      next_request = 0;
      fadd_relaxed = 0;
      fold_checks = 0;
      full_count_ops = 0;
      foreach (combined_ops[i]) begin
        combined_ops[i] = 0;
      end
      clear_statistics();
    endfunction

    function void set_config(bit [31:0] base, bit [31:0] pitch, bit [31:0] sample_config);
      surface_base = base[29:0];
      surface_pitch = pitch[15:0];
      spp_code = sample_config[1:0];
      tile_shift = sample_config[6:4];
    endfunction

    function void clear_statistics();
      requests = 0;
      rate_writes = 0;
      l2_ops = 0;
      combines = 0;
      samples = 0;
    endfunction

    function int spp_log2();
      return (spp_code == 2'd3) ? 2 : int'(spp_code);
    endfunction

    function int tile_index(bit [13:0] x, bit [13:0] y);
      int tile_x;
      int tile_y;
      tile_x = (int'(x) >> tile_shift) % 64;
      tile_y = (int'(y) >> tile_shift) % 64;
      return tile_y * 64 + tile_x;
    endfunction

    function void rate_dimensions(bit [3:0] value, output int width_log2, output int height_log2);
      width_log2 = (value[1:0] == 2'd3) ? 2 : int'(value[1:0]);
      height_log2 = (value[3:2] == 2'd3) ? 2 : int'(value[3:2]);
    endfunction

    function bit [29:0] sample_address(bit [13:0] x, bit [13:0] y, int px, int py, int s_index);
      longint unsigned address;
      address = longint'(surface_base)
              + (longint'(y) + longint'(py)) * longint'(surface_pitch)
              + ((longint'(x) + longint'(px)) << spp_log2())
              + longint'(s_index);
      return address[29:0];
    endfunction

    // Expand one request as the core accepts it. Returns the request number, or -1 when the rate of its tile
    // was never written (a testbench error).
    function int accept(bit [127:0] word, ref sample_t produced[$]);
      request_t r;
      int tile;
      int width_log2;
      int height_log2;
      int count;
      int spp;
      sample_t sample;
      int id;

      r = decode_request(word);
      id = int'(next_request);
      next_request++;
      requests++;
      produced.delete();

      if (r.opcode == OP_RATE) begin
        rate_writes++;
        tile = tile_index(r.x, r.y);
        for (int i = 0; i < 8; i++) begin
          rate[(tile & ~7) + i] = r.operand[4*i +: 4];
          rate_known[(tile & ~7) + i] = 1'b1;
        end
        rate_recent[tile >> 3] = 1'b1;
        return id;
      end
      if (r.opcode > OP_RATE) begin
        return id;
      end

      tile = tile_index(r.x, r.y);
      if (!rate_known[tile]) begin
        return -1;
      end
      rate_dimensions(rate[tile], width_log2, height_log2);
      spp = spp_log2();
      count = 1 << (width_log2 + height_log2 + spp);
      for (int j = 0; j < count; j++) begin
        if (r.coverage[j]) begin
          sample.opcode = r.opcode;
          sample.operand = r.operand;
          sample.request = id;
          sample.address = sample_address(r.x, r.y, (j >> spp) % (1 << width_log2),
                                          j >> (spp + width_log2), j % (1 << spp));
          expected[sample.address].push_back(sample);
          produced.push_back(sample);
          pending++;
          samples++;
        end
      end
      return id;
    endfunction

    // Check one L2 operation taken by slice k and retire the sample operations it stands for.
    function bit check_l2(int slice, bit [79:0] word, output string why, ref sample_t taken[$]);
      l2_word_t w;
      bit [31:0] operands[$];
      bit [31:0] folded;
      bit relaxed;
      string fold_why;

      w = decode_l2(word);
      taken.delete();
      why = "";
      l2_ops++;
      if (w.parity != l2_parity(word)) begin
        why = $sformatf("parity %h, expected %h", w.parity, l2_parity(word));
        return 1'b0;
      end
      if (int'(w.address[1:0]) != slice) begin
        why = $sformatf("address %08h on slice %0d", w.address, slice);
        return 1'b0;
      end
      if (w.opcode > OP_FMAX) begin
        why = $sformatf("opcode %0d is not an L2 operation", w.opcode);
        return 1'b0;
      end
      if (w.count == 0) begin
        why = "count 0";
        return 1'b0;
      end
      if (!expected.exists(w.address) || expected[w.address].size() < int'(w.count)) begin
        why = $sformatf("%0d sample operations expected on this address, the L2 word carries %0d",
                        expected.exists(w.address) ? expected[w.address].size() : 0, w.count);
        return 1'b0;
      end
      for (int i = 0; i < int'(w.count); i++) begin
        sample_t s;
        s = expected[w.address][i];
        if (s.opcode != w.opcode) begin
          why = $sformatf("operation %0d of %0d in arrival order is %s (request %0d), the L2 word is %s",
                          i + 1, w.count, opcode_name(s.opcode), s.request, opcode_name(w.opcode));
          return 1'b0;
        end
        operands.push_back(s.operand);
      end

      fold_checks++;
      if (w.opcode == OP_FADD) begin
        if (!fadd_fold_ok(operands, w.operand, fold_why, relaxed)) begin
          why = $sformatf("FADD count %0d operand %08h: %s", w.count, w.operand, fold_why);
          return 1'b0;
        end
        if (relaxed) begin
          fadd_relaxed++;
        end
      end else begin
        folded = serial_fold(w.opcode, operands);
        if (folded != w.operand) begin
          why = $sformatf("%s count %0d operand %08h, expected fold %08h", opcode_name(w.opcode), w.count,
                          w.operand, folded);
          return 1'b0;
        end
      end

      for (int i = 0; i < int'(w.count); i++) begin
        taken.push_back(expected[w.address].pop_front());
      end
      if (expected[w.address].size() == 0) begin
        expected.delete(w.address);
      end
      pending -= int'(w.count);
      combines += int'(w.count) - 1;
      if (w.count > 1) begin
        combined_ops[w.opcode]++;
      end
      if (int'(w.count) == MAX_COUNT) begin
        full_count_ops++;
      end
      return 1'b1;
    endfunction

    // Work in the core domain is discarded at a core reset. Rate writes accepted since the unit was last quiet
    // may or may not have reached the RAM, so their tiles are marked unknown until written again.
    function void discard_all();
      expected.delete();
      pending = 0;
      foreach (rate_recent[g]) begin
        if (rate_recent[g]) begin
          for (int i = 0; i < 8; i++) begin
            rate_known[8*g + i] = 1'b0;
          end
        end
        rate_recent[g] = 1'b0;
      end
      clear_statistics();
    endfunction

    function void mark_quiet();
      foreach (rate_recent[g]) begin
        rate_recent[g] = 1'b0;
      end
    endfunction

    function int pending_addresses();
      return expected.num();
    endfunction

    function string pending_summary(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (expected[a]) begin
        if (shown < limit) begin
          text = {text, $sformatf(" %08h:%0dx%s", a, expected[a].size(), opcode_name(expected[a][0].opcode))};
        end
        shown++;
      end
      return text;
    endfunction

  endclass

endpackage
