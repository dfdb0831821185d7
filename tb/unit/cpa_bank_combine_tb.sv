// Self-checking testbench of the bank combine unit against serial-order folds.
module cpa_bank_combine_tb;
  import cpa_pkg::*;

  typedef logic signed [287:0] wide_t;  // exact FP32 values in units of 2^-149

  localparam int ENTRIES = 4;
  localparam int MAX_FOLD = 1100;
  localparam int REPORT_LIMIT = 20;

  // FP32 CONSTANTS
  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] POS_INF = 32'h7F80_0000;
  localparam logic [31:0] NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] POS_MAX = 32'h7F7F_FFFF;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam logic [31:0] THREE_E38 = 32'h7F61_B1E6;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        c1_valid;
  logic [3:0]  c1_opcode;
  logic [31:0] c1_operand;
  logic [31:0] c1_entry_value;
  logic        c1_first;
  logic        c1_chain;
  logic        w_valid;
  logic [31:0] w_value;

  cpa_bank_combine u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .c1_valid       (c1_valid),
    .c1_opcode      (c1_opcode),
    .c1_operand     (c1_operand),
    .c1_entry_value (c1_entry_value),
    .c1_first       (c1_first),
    .c1_chain       (c1_chain),
    .w_valid        (w_valid),
    .w_value        (w_value)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // SCOREBOARD
  int checks;
  int errors;
  int exact_checks;
  int bound_checks;
  int chained_operations;
  int serial_only_overflows;   // serial fold overflows, running sum stays finite
  int running_only_overflows;  // running sum overflows, serial fold stays finite
  int returned_overflows;      // infinity from a running sum that later came back
  int undecided_folds;         // more than one result allowed
  int worst_error;  // hundredths of the bound per operand, 2 being the limit

  string phase;
  int    phase_errors [string];

  task automatic report_error(input string message);
    errors++;
    if (phase_errors.exists(phase)) begin
      phase_errors[phase]++;
    end else begin
      phase_errors[phase] = 1;
    end
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR t=%0t %s", $time, (phase == "") ? message : {phase, ": ", message});
    end
  endtask

  // FP32 REFERENCE
  function automatic logic is_nan(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 23'd0);
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 23'd0);
  endfunction

  function automatic logic is_finite(input logic [31:0] x);
    return x[30:23] != 8'hFF;
  endfunction

  // Value with denormals read as zero.
  function automatic wide_t daz_value(input logic [31:0] x);
    wide_t magnitude;
    if (x[30:23] == 8'd0) begin
      return '0;
    end
    magnitude = wide_t'({1'b1, x[22:0]}) <<< (x[30:23] - 8'd1);
    return x[31] ? -magnitude : magnitude;
  endfunction

  // Value with denormals kept.
  function automatic wide_t exact_value(input logic [31:0] x);
    wide_t magnitude;
    if (x[30:23] == 8'd0) begin
      magnitude = wide_t'(x[22:0]);
    end else begin
      magnitude = wide_t'({1'b1, x[22:0]}) <<< (x[30:23] - 8'd1);
    end
    return x[31] ? -magnitude : magnitude;
  endfunction

  function automatic wide_t absolute(input wide_t v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int top_bit(input wide_t magnitude);
    wide_t rest;
    int position;
    if (magnitude == 0) begin
      return -1;
    end
    rest = magnitude;
    position = 0;
    for (int step = 256; step >= 1; step = step / 2) begin
      if ((rest >> step) != 0) begin
        rest = rest >> step;
        position += step;
      end
    end
    return position;
  endfunction

  // Round a nonzero exact sum to FP32: nearest even, flush below 2^-126, infinity from 2^128.
  function automatic logic [31:0] round_value(input wide_t v);
    logic  sign;
    wide_t magnitude;
    wide_t kept;
    wide_t rest;
    wide_t half;
    int    top;
    int    drop;
    int    biased;
    sign = v < 0;
    magnitude = absolute(v);
    top = top_bit(magnitude);
    if (top < 23) begin
      return {sign, 31'd0};
    end
    drop = top - 23;
    kept = magnitude >> drop;
    if (drop > 0) begin
      rest = magnitude - (kept << drop);
      half = wide_t'(1) << (drop - 1);
      if ((rest > half) || ((rest == half) && kept[0])) begin
        kept = kept + 1;
      end
    end
    if (kept == (wide_t'(1) << 24)) begin
      kept = kept >> 1;
      top = top + 1;
    end
    biased = top - 22;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] reference_fadd(input logic [31:0] e, input logic [31:0] b);
    wide_t total;
    logic  both_negative_zero;
    if (is_nan(e) || is_nan(b)) begin
      return QUIET_NAN;
    end
    if (is_inf(e) && is_inf(b)) begin
      return (e[31] == b[31]) ? e : QUIET_NAN;
    end
    if (is_inf(e)) begin
      return e;
    end
    if (is_inf(b)) begin
      return b;
    end
    total = daz_value(e) + daz_value(b);
    if (total == 0) begin
      both_negative_zero = (e[30:23] == 8'd0) && e[31] && (b[30:23] == 8'd0) && b[31];
      return {both_negative_zero, 31'd0};
    end
    return round_value(total);
  endfunction

  // Order by value with -0 below +0, for operands that are not NaN.
  function automatic logic float_below(input logic [31:0] a, input logic [31:0] b);
    wide_t a_value;
    wide_t b_value;
    if (a == b) begin
      return 1'b0;
    end
    if (is_inf(a)) begin
      return a[31];
    end
    if (is_inf(b)) begin
      return ~b[31];
    end
    a_value = exact_value(a);
    b_value = exact_value(b);
    if (a_value != b_value) begin
      return a_value < b_value;
    end
    return a[31] && !b[31];
  endfunction

  function automatic logic [31:0] reference_minmax(input logic maximum, input logic [31:0] e, input logic [31:0] b);
    if (is_nan(e) && is_nan(b)) begin
      return QUIET_NAN;
    end
    if (is_nan(e)) begin
      return b;
    end
    if (is_nan(b)) begin
      return e;
    end
    if (maximum) begin
      return float_below(e, b) ? b : e;
    end
    return float_below(b, e) ? b : e;
  endfunction

  function automatic logic [31:0] reference_combine(input logic [3:0] opcode, input logic [31:0] e, input logic [31:0] b);
    case (opcode)
      OP_ADD:  return e + b;
      OP_AND:  return e & b;
      OP_OR:   return e | b;
      OP_XOR:  return e ^ b;
      OP_SMIN: return ($signed(b) < $signed(e)) ? b : e;
      OP_SMAX: return ($signed(b) > $signed(e)) ? b : e;
      OP_UMIN: return (b < e) ? b : e;
      OP_UMAX: return (b > e) ? b : e;
      OP_FADD: return reference_fadd(e, b);
      OP_FMIN: return reference_minmax(1'b0, e, b);
      OP_FMAX: return reference_minmax(1'b1, e, b);
      default: return b;
    endcase
  endfunction

  // BANK MODEL
  logic [31:0] fold_operand [ENTRIES][MAX_FOLD];
  int          fold_count [ENTRIES];
  logic [3:0]  fold_opcode [ENTRIES];
  logic        fold_chained [ENTRIES];
  logic [31:0] fold_serial [ENTRIES];   // serial fold so far
  logic [31:0] entry_ram [ENTRIES];     // latest written value, W bypass included
  logic        last_valid;
  int          last_entry;
  int          cycle;

  function automatic wide_t finite_magnitude(input logic [31:0] x);
    return is_finite(x) ? absolute(daz_value(x)) : '0;
  endfunction

  function automatic wide_t larger(input wide_t a, input wide_t b);
    return (a > b) ? a : b;
  endfunction

  // RUNNING SUM MODEL
  // A chained fold overflows on the bank's unrounded running sum, not on the serial partial sums. The
  // bench keeps that sum exactly and counts the adds that may have dropped bits below the unit
  // 2^(E-153). Each such add moves the bank's sum by less than one unit, so only an exact sum within
  // that many units of the threshold may go either way. Special flags are kept as the set of states
  // that the bank may be in, indexed {nan, +inf, -inf}.
  localparam wide_t THRESHOLD = ((wide_t'(1) <<< 25) - wide_t'(1)) <<< 252;  // (2 - 2^-24) * 2^127

  localparam int BELOW = 0;
  localparam int ABOVE = 1;
  localparam int EITHER = 2;

  wide_t      run_sum [ENTRIES];
  int         run_exponent [ENTRIES];
  int         run_inexact [ENTRIES];
  logic [7:0] run_states [ENTRIES];
  logic       run_special [ENTRIES];     // an infinity or NaN came in as an operand or entry value
  wide_t      fold_exact [ENTRIES];      // exact sum of the fold's finite operands
  wide_t      serial_largest [ENTRIES];  // M over operands and serial partial sums
  wide_t      exact_largest [ENTRIES];   // M over operands and exact partial sums

  function automatic logic [2:0] special_flags(input logic [31:0] x);
    if (is_nan(x)) begin
      return 3'b100;
    end
    if (is_inf(x)) begin
      return x[31] ? 3'b001 : 3'b010;
    end
    return 3'b000;
  endfunction

  function automatic wide_t finite_value(input logic [31:0] x);
    return is_finite(x) ? daz_value(x) : '0;
  endfunction

  function automatic wide_t unit_of(input int exponent);
    return (exponent > 4) ? (wide_t'(1) <<< (exponent - 4)) : wide_t'(1);
  endfunction

  function automatic int overflow_side(input int entry);
    wide_t magnitude;
    wide_t margin;
    magnitude = absolute(run_sum[entry]);
    margin = wide_t'(run_inexact[entry]) * unit_of(run_exponent[entry]);
    if (magnitude >= THRESHOLD + margin) begin
      return ABOVE;
    end
    if (magnitude <= THRESHOLD - margin) begin
      return BELOW;
    end
    return EITHER;
  endfunction

  function automatic logic [7:0] add_flags(input logic [7:0] states, input logic [2:0] flags);
    logic [7:0] result;
    result = '0;
    for (int state = 0; state < 8; state++) begin
      if (states[state]) begin
        result[3'(state) | flags] = 1'b1;
      end
    end
    return result;
  endfunction

  // Follow the bank's running sum through one FADD operation of an entry.
  function automatic void track_fadd(input int entry, input logic start, input logic chain, input logic [31:0] e, input logic [31:0] b);
    logic [2:0] overflow_flag;
    int         exponent;
    wide_t      unit;
    if (start) begin
      run_sum[entry] = finite_value(b);
      run_exponent[entry] = int'(b[30:23]);
      run_inexact[entry] = 0;
      run_states[entry] = add_flags(8'd1, special_flags(b));
      run_special[entry] = !is_finite(b);
      fold_exact[entry] = finite_value(b);
      return;
    end

    // Overflow of the held sum, or a fresh start from the written entry value
    if (chain) begin
      overflow_flag = (run_sum[entry] < 0) ? 3'b001 : 3'b010;
      if (run_states[entry][0]) begin
        case (overflow_side(entry))
          ABOVE: run_states[entry] = add_flags(8'd1, overflow_flag) | (run_states[entry] & 8'hFE);
          EITHER: run_states[entry] = add_flags(8'd1, overflow_flag) | run_states[entry];
          default: ;
        endcase
      end
    end else begin
      run_sum[entry] = finite_value(e);
      run_exponent[entry] = int'(e[30:23]);
      run_inexact[entry] = 0;
      run_states[entry] = add_flags(8'd1, special_flags(e));
      run_special[entry] = !is_finite(e);
    end

    // Add the operand
    exponent = (int'(b[30:23]) > run_exponent[entry]) ? int'(b[30:23]) : run_exponent[entry];
    unit = unit_of(exponent);
    if (run_inexact[entry] > 0 || (run_sum[entry] % unit) != 0 || (finite_value(b) % unit) != 0) begin
      run_inexact[entry]++;
    end
    run_exponent[entry] = exponent;
    run_sum[entry] = run_sum[entry] + finite_value(b);
    run_states[entry] = add_flags(run_states[entry], special_flags(b));
    run_special[entry] = run_special[entry] || !is_finite(b);
    fold_exact[entry] = fold_exact[entry] + finite_value(b);
  endfunction

  // Results that the bank may write for the operation just tracked: bit 0 finite, 1 -inf, 2 +inf, 3 NaN.
  function automatic logic [3:0] fadd_outcomes(input int entry);
    logic [3:0] outcomes;
    logic [3:0] rounded_overflow;
    outcomes = '0;
    rounded_overflow = (run_sum[entry] < 0) ? 4'b0010 : 4'b0100;
    for (int state = 0; state < 8; state++) begin
      if (!run_states[entry][state]) begin
        continue;
      end
      if (state[2] || (state[1] && state[0])) begin
        outcomes[3] = 1'b1;
      end else if (state[1]) begin
        outcomes[2] = 1'b1;
      end else if (state[0]) begin
        outcomes[1] = 1'b1;
      end else begin
        case (overflow_side(entry))
          BELOW: outcomes[0] = 1'b1;
          ABOVE: outcomes = outcomes | rounded_overflow;
          default: outcomes = outcomes | rounded_overflow | 4'b0001;
        endcase
      end
    end
    return outcomes;
  endfunction

  function automatic wide_t fold_bound(input wide_t largest, input int count);
    int ulp_shift;
    ulp_shift = top_bit(largest) - 23;
    if (ulp_shift < 23) begin
      ulp_shift = 23;
    end
    return wide_t'(2 * count) <<< ulp_shift;
  endfunction

  // PIPELINE RECORDS
  logic        record_valid [4];
  int          record_entry [4];
  logic [3:0]  record_opcode [4];
  logic [31:0] record_operand [4];
  logic [31:0] record_entry_value [4];
  logic        record_chain [4];
  int          record_position [4];
  logic        record_exact [4];
  logic [31:0] record_expected [4];
  logic        record_single [4];
  logic [31:0] record_single_value [4];
  logic [3:0]  record_outcomes [4];     // as fadd_outcomes, 0 for no fold check
  wide_t       record_serial_bound [4];
  wide_t       record_exact_sum [4];
  wide_t       record_exact_bound [4];

  function automatic string outcome_text(input logic [3:0] outcomes);
    string text;
    text = "";
    if (outcomes[0]) begin
      text = {text, " finite"};
    end
    if (outcomes[1]) begin
      text = {text, " -inf"};
    end
    if (outcomes[2]) begin
      text = {text, " +inf"};
    end
    if (outcomes[3]) begin
      text = {text, " NaN"};
    end
    return text;
  endfunction

  // A finite chained result is held to the serial fold where that is finite, else to the exact sum.
  function automatic logic fold_matches(input int slot, input logic [31:0] result);
    logic [3:0] outcomes;
    logic [31:0] serial;
    outcomes = record_outcomes[slot];
    serial = record_expected[slot];
    if (is_nan(result)) begin
      return outcomes[3] && (result == QUIET_NAN);
    end
    if (result == POS_INF) begin
      return outcomes[2];
    end
    if (result == NEG_INF) begin
      return outcomes[1];
    end
    if (!outcomes[0]) begin
      return 1'b0;
    end
    if (is_finite(serial)) begin
      return absolute(exact_value(result) - daz_value(serial)) <= record_serial_bound[slot];
    end
    return absolute(exact_value(result) - record_exact_sum[slot]) <= record_exact_bound[slot];
  endfunction

  task automatic retire();
    int slot;
    slot = (cycle + 2) % 4;
    checks++;
    if (w_valid !== record_valid[slot]) begin
      report_error($sformatf("w_valid %b, expected %b", w_valid, record_valid[slot]));
    end
    if (!record_valid[slot] || (w_valid !== 1'b1)) begin
      record_valid[slot] = 1'b0;
      return;
    end
    if (record_exact[slot]) begin
      checks++;
      exact_checks++;
      if (w_value !== record_expected[slot]) begin
        report_error($sformatf("op %0d entry %0d position %0d %s b %h gave %h, serial %h", record_opcode[slot], record_entry[slot], record_position[slot], record_chain[slot] ? "chained," : $sformatf("e %h,", record_entry_value[slot]), record_operand[slot], w_value, record_expected[slot]));
      end
    end
    if (record_single[slot]) begin
      checks++;
      exact_checks++;
      if (w_value !== record_single_value[slot]) begin
        report_error($sformatf("FADD entry %0d position %0d: e %h + b %h gave %h, expected %h", record_entry[slot], record_position[slot], record_entry_value[slot], record_operand[slot], w_value, record_single_value[slot]));
      end
    end
    if (record_opcode[slot] == OP_FADD && record_position[slot] > 1) begin
      checks++;
      if (w_value[30:23] == 8'd0 && w_value[22:0] != 23'd0) begin
        report_error($sformatf("FADD entry %0d gave denormal %h", record_entry[slot], w_value));
      end
    end
    if (record_outcomes[slot] != 4'd0) begin
      checks++;
      bound_checks++;
      if (is_finite(w_value) && is_finite(record_expected[slot])) begin
        wide_t unit;
        wide_t error;
        unit = record_serial_bound[slot] / 2;
        error = absolute(exact_value(w_value) - daz_value(record_expected[slot])) * 100 / unit;
        if (error > wide_t'(worst_error)) begin
          worst_error = int'(error);
        end
      end
      if (!fold_matches(slot, w_value)) begin
        report_error($sformatf("FADD chain entry %0d position %0d gave %h, allowed%s, serial %h, exact sum rounds to %h", record_entry[slot], record_position[slot], w_value, outcome_text(record_outcomes[slot]), record_expected[slot], round_value(record_exact_sum[slot])));
      end
    end
    entry_ram[record_entry[slot]] = w_value;
    record_valid[slot] = 1'b0;
  endtask

  // Expected results of an operation just added to its entry's fold.
  task automatic expect_result(input int slot, input int entry, input logic chain, input logic [31:0] e, input logic [31:0] b);
    int count;
    count = fold_count[entry];
    record_exact[slot] = 1'b0;
    record_single[slot] = 1'b0;
    record_outcomes[slot] = 4'd0;
    if (fold_opcode[entry] == OP_FADD) begin
      track_fadd(entry, count == 1, chain, e, b);
    end
    if (count == 1) begin
      fold_serial[entry] = b;
      serial_largest[entry] = finite_magnitude(b);
      exact_largest[entry] = finite_magnitude(b);
      record_exact[slot] = 1'b1;
      record_expected[slot] = b;
      return;
    end
    fold_serial[entry] = reference_combine(fold_opcode[entry], fold_serial[entry], b);
    record_expected[slot] = fold_serial[entry];
    if (fold_opcode[entry] == OP_FADD) begin
      serial_largest[entry] = larger(serial_largest[entry], larger(finite_magnitude(b), finite_magnitude(fold_serial[entry])));
      exact_largest[entry] = larger(exact_largest[entry], larger(finite_magnitude(b), absolute(fold_exact[entry])));
    end
    if (fold_opcode[entry] != OP_FADD || count == 2 || !fold_chained[entry]) begin
      record_exact[slot] = 1'b1;
      return;
    end
    if (!chain) begin
      record_single[slot] = 1'b1;
      record_single_value[slot] = reference_fadd(e, b);
    end
    record_outcomes[slot] = fadd_outcomes(entry);
    record_serial_bound[slot] = fold_bound(serial_largest[entry], count);
    record_exact_sum[slot] = fold_exact[entry];
    record_exact_bound[slot] = fold_bound(exact_largest[entry], count);

    // Folds on which the serial fold and the running sum disagree about overflow
    if (record_outcomes[slot] == 4'b0001 && !is_finite(fold_serial[entry])) begin
      serial_only_overflows++;
    end
    if (!record_outcomes[slot][0] && !record_outcomes[slot][3] && is_finite(fold_serial[entry])) begin
      running_only_overflows++;
    end
    if ((record_outcomes[slot] == 4'b0010 || record_outcomes[slot] == 4'b0100) && !run_special[entry] && overflow_side(entry) == BELOW) begin
      returned_overflows++;
    end
    if (record_outcomes[slot] != 4'b0001 && record_outcomes[slot] != 4'b0010 && record_outcomes[slot] != 4'b0100 && record_outcomes[slot] != 4'b1000) begin
      undecided_folds++;
    end
  endtask

  // One cycle: check the operation leaving C2, then drive C1.
  task automatic step(input logic valid, input int entry, input logic [3:0] opcode, input logic [31:0] operand, input logic start);
    int          slot;
    logic        chain;
    logic [31:0] e;
    retire();
    slot = cycle % 4;
    record_valid[slot] = valid;
    if (valid) begin
      chain = !start && last_valid && (last_entry == entry);
      e = entry_ram[entry];
      if (start) begin
        fold_count[entry] = 0;
        fold_opcode[entry] = opcode;
        fold_chained[entry] = 1'b0;
      end
      fold_operand[entry][fold_count[entry]] = operand;
      fold_count[entry]++;
      if (chain) begin
        fold_chained[entry] = 1'b1;
        chained_operations++;
      end
      record_entry[slot] = entry;
      record_opcode[slot] = fold_opcode[entry];
      record_operand[slot] = operand;
      record_entry_value[slot] = e;
      record_chain[slot] = chain;
      record_position[slot] = fold_count[entry];
      expect_result(slot, entry, chain, e, operand);
      c1_valid = 1'b1;
      c1_opcode = fold_opcode[entry];
      c1_operand = operand;
      c1_entry_value = (start || chain) ? $urandom : e;
      c1_first = start;
      c1_chain = chain;
    end else begin
      c1_valid = 1'b0;
      c1_opcode = 4'($urandom);
      c1_operand = $urandom;
      c1_entry_value = $urandom;
      c1_first = 1'($urandom);
      c1_chain = 1'($urandom);
    end
    last_valid = valid;
    last_entry = entry;
    @(posedge clk);
    #1;
    cycle++;
  endtask

  task automatic idle(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      step(1'b0, 0, OP_ADD, 32'd0, 1'b0);
    end
  endtask

  // Issue a whole fold on one entry with a fixed gap between its operations.
  logic [31:0] sequence_operand [MAX_FOLD];

  task automatic run_fold(input int entry, input logic [3:0] opcode, input int count, input int gap);
    for (int n = 0; n < count; n++) begin
      step(1'b1, entry, opcode, sequence_operand[n], n == 0);
      if (n < count - 1) begin
        idle(gap);
      end
    end
  endtask

  task automatic run_pair(input logic [3:0] opcode, input logic [31:0] e, input logic [31:0] b);
    int gaps [3] = '{0, 1, 3};
    sequence_operand[0] = e;
    sequence_operand[1] = b;
    foreach (gaps[g]) begin
      run_fold(0, opcode, 2, gaps[g]);
      idle(2);
    end
  endtask

  task automatic run_triple(input logic [3:0] opcode, input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    int gaps [3] = '{0, 1, 3};
    sequence_operand[0] = a;
    sequence_operand[1] = b;
    sequence_operand[2] = c;
    foreach (gaps[g]) begin
      run_fold(1, opcode, 3, gaps[g]);
      idle(2);
    end
  endtask

  function automatic void load_sequence(input logic [31:0] operands [$]);
    foreach (operands[n]) begin
      sequence_operand[n] = operands[n];
    end
  endfunction

  task automatic run_chain(input int count);
    int gaps [3] = '{0, 1, 3};
    foreach (gaps[g]) begin
      run_fold(1, OP_FADD, count, gaps[g]);
      idle(2);
    end
  endtask

  // Run an FADD sequence as loaded and again with every sign inverted.
  task automatic run_mirrored(input string name, input int count);
    phase = name;
    run_chain(count);
    for (int n = 0; n < count; n++) begin
      sequence_operand[n][31] = ~sequence_operand[n][31];
    end
    phase = {name, ", mirrored"};
    run_chain(count);
  endtask

  // RESET
  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      c1_valid = 1'($urandom);
      c1_opcode = 4'($urandom);
      c1_operand = $urandom;
      c1_entry_value = $urandom;
      c1_first = 1'($urandom);
      c1_chain = 1'($urandom);
      @(posedge clk);
      #1;
      checks++;
      if (w_valid !== 1'b0) begin
        report_error("w_valid high in reset");
      end
    end
    rst_n = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      record_valid[slot] = 1'b0;
    end
    last_valid = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fold_count[entry] = 0;
    end
  endtask

  // OPERAND GENERATORS
  function automatic logic [31:0] random_integer();
    case ($urandom_range(7))
      0: return 32'h8000_0000;
      1: return 32'h7FFF_FFFF;
      2: return 32'hFFFF_FFFF;
      3: return 32'($urandom_range(3));
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_float(input int center, input int spread, input int special_percent);
    logic        sign;
    int          exponent;
    logic [22:0] fraction;
    sign = 1'($urandom);
    if ($urandom_range(99) < special_percent) begin
      case ($urandom_range(6))
        0: return {sign, 8'hFF, 1'b1, 22'($urandom)};
        1: return {sign, 8'hFF, 22'd0, 1'b1};
        2: return {sign, 8'hFF, 23'd0};
        3: return {sign, 31'd0};
        4: return {sign, 8'd0, 23'($urandom)};
        5: return {sign, 8'(254 - $urandom_range(2)), 23'($urandom)};
        default: return {sign, 8'(1 + $urandom_range(2)), 23'($urandom)};
      endcase
    end
    exponent = center + $urandom_range(2 * spread) - spread;
    if (exponent < 1) begin
      exponent = 1;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    case ($urandom_range(4))
      0: fraction = 23'($urandom) & 23'h7F_0000;
      1: fraction = 23'h7F_FFFF ^ 23'($urandom_range(7));
      2: fraction = 23'($urandom_range(3));
      default: fraction = 23'($urandom);
    endcase
    return {sign, 8'(exponent), fraction};
  endfunction

  // Mostly fresh values, sometimes the negation or a near copy of an earlier one for cancellation.
  function automatic logic [31:0] random_fold_float(input int entry, input int center, input int spread, input int special_percent);
    logic [31:0] earlier;
    if (fold_count[entry] > 0 && $urandom_range(5) == 0) begin
      earlier = fold_operand[entry][$urandom_range(fold_count[entry] - 1)];
      if ($urandom_range(1) == 0) begin
        return {~earlier[31], earlier[30:0]};
      end
      return {~earlier[31], earlier[30:0] ^ 31'($urandom_range(3))};
    end
    return random_float(center, spread, special_percent);
  endfunction

  // k * 2^p as FP32, for 0 < k < 2^24 and a normal result.
  function automatic logic [31:0] scaled_float(input logic sign, input int k, input int p);
    int top;
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (k[bit_index]) begin
        top = bit_index;
      end
    end
    return {sign, 8'(p + top + 127), 23'(k << (23 - top))};
  endfunction

  // Chains that cross the overflow threshold within a few units of 2^101 and are mostly brought back.
  function automatic void load_threshold_chain(input int length);
    logic sign;
    int   below_max;
    int   distance;
    int   coarse_distance;
    sign = 1'($urandom);
    below_max = $urandom_range(3);
    distance = $urandom_range(7) - 3;

    // The pair of halves steps in units of 2^103, and 2^127 + 2^127 overflows the significand.
    coarse_distance = distance / 3;
    if (below_max == 0 && coarse_distance > 0) begin
      coarse_distance = 0;
    end

    case ($urandom_range(3))
      0: begin
        sequence_operand[0] = scaled_float(sign, 24'hFF_FFFF - below_max, 104);
        sequence_operand[1] = scaled_float(sign, 4 + (8 * below_max) + distance, 101);
      end
      1: begin
        sequence_operand[0] = scaled_float(sign, 24'h80_0000 + below_max, 104);
        sequence_operand[1] = scaled_float(sign, 24'hFF_FFFF - (2 * below_max) + coarse_distance, 103);
      end
      2: begin
        sequence_operand[0] = scaled_float(sign, 24'hFF_FFFF - below_max, 104);
        sequence_operand[1] = {sign, 8'(200 + $urandom_range(32)), 23'($urandom)};
      end
      default: begin
        sequence_operand[0] = {sign, 8'(253 + $urandom_range(1)), 23'($urandom)};
        sequence_operand[1] = {sign, 8'(252 + $urandom_range(2)), 23'($urandom)};
      end
    endcase
    for (int n = 2; n < length; n++) begin
      case ($urandom_range(3))
        0: sequence_operand[n] = {~sign, 8'(251 + $urandom_range(3)), 23'($urandom)};
        1: sequence_operand[n] = {sign, 8'(200 + $urandom_range(40)), 23'($urandom)};
        2: sequence_operand[n] = {1'($urandom), 8'(240 + $urandom_range(14)), 23'($urandom)};
        default: sequence_operand[n] = scaled_float(sign, 4 + $urandom_range(8), 101);
      endcase
    end
  endfunction

  function automatic int random_center();
    case ($urandom_range(5))
      0: return 1 + $urandom_range(8);
      1: return 245 + $urandom_range(9);
      2: return 127;
      default: return 1 + $urandom_range(253);
    endcase
  endfunction

  // DIRECTED VALUES
  logic [31:0] float_corner [24] = '{
    32'h0000_0000, 32'h8000_0000, 32'h3F80_0000, 32'hBF80_0000,
    32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000, 32'h7F80_0001,
    32'hFFC0_0001, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0080_0000, 32'h8080_0000,
    32'h4020_0000, 32'hC020_0000, 32'h3380_0000, 32'h7300_0000,
    32'h7280_0000, 32'h7F61_B1E6, 32'h0080_0001, 32'h3F80_0001
  };

  logic [31:0] integer_corner [10] = '{
    32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h7FFF_FFFF,
    32'h8000_0000, 32'h8000_0001, 32'h1234_5678, 32'h9ABC_DEF0,
    32'h0000_FFFF, 32'hFFFF_0000
  };

  logic [3:0] integer_opcodes [9] = '{OP_ADD, OP_AND, OP_OR, OP_XOR, OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX, OP_STORE};

  // TEST SEQUENCE
  initial begin
    int entry;
    int length;
    int center;
    int spread;
    int specials;
    logic [3:0] opcode;
    int remaining [ENTRIES];

    checks = 0;
    errors = 0;
    exact_checks = 0;
    bound_checks = 0;
    chained_operations = 0;
    serial_only_overflows = 0;
    running_only_overflows = 0;
    returned_overflows = 0;
    undecided_folds = 0;
    worst_error = 0;
    cycle = 0;
    last_valid = 1'b0;
    last_entry = 0;
    for (int slot = 0; slot < 4; slot++) begin
      record_valid[slot] = 1'b0;
    end
    for (int n = 0; n < ENTRIES; n++) begin
      entry_ram[n] = 32'd0;
      fold_count[n] = 0;
    end
    rst_n = 1'b0;
    c1_valid = 1'b0;
    @(posedge clk);
    #1;
    apply_reset(3);

    // Integer ops, every corner pair and triples
    foreach (integer_opcodes[k]) begin
      foreach (integer_corner[i]) begin
        foreach (integer_corner[j]) begin
          run_pair(integer_opcodes[k], integer_corner[i], integer_corner[j]);
        end
        run_triple(integer_opcodes[k], integer_corner[i], integer_corner[(i + 3) % 10], integer_corner[(i + 7) % 10]);
      end
    end

    // FP32 ops, every corner pair
    foreach (float_corner[i]) begin
      foreach (float_corner[j]) begin
        run_pair(OP_FADD, float_corner[i], float_corner[j]);
        run_pair(OP_FMIN, float_corner[i], float_corner[j]);
        run_pair(OP_FMAX, float_corner[i], float_corner[j]);
      end
    end

    // Rounding ties, flush and overflow by rounding
    run_pair(OP_FADD, ONE, 32'h3380_0000);
    run_pair(OP_FADD, 32'h3F80_0001, 32'h3380_0000);
    run_pair(OP_FADD, ONE, 32'hB300_0000);
    run_pair(OP_FADD, ONE, 32'hBF7F_FFFF);
    run_pair(OP_FADD, POS_MAX, 32'h7300_0000);
    run_pair(OP_FADD, POS_MAX, 32'h72FF_FFFF);
    run_pair(OP_FADD, 32'hFF7F_FFFF, 32'hF300_0000);
    run_pair(OP_FADD, POS_MAX, POS_MAX);
    run_pair(OP_FADD, 32'h0080_0000, 32'h8080_0001);
    run_pair(OP_FADD, 32'h80C0_0000, 32'h0080_0000);
    run_pair(OP_FADD, 32'h7180_0000, 32'h0D80_0000);
    run_pair(OP_FADD, 32'h7180_0000, 32'h8D80_0000);

    // Overflow carried through a running sum
    run_triple(OP_FADD, THREE_E38, THREE_E38, 32'hFF61_B1E6);
    run_triple(OP_FADD, 32'hFF61_B1E6, 32'hFF61_B1E6, THREE_E38);
    run_triple(OP_FADD, THREE_E38, THREE_E38, NEG_INF);
    run_triple(OP_FADD, NEG_INF, THREE_E38, THREE_E38);
    run_triple(OP_FADD, POS_INF, 32'hFF61_B1E6, NEG_INF);
    run_triple(OP_FADD, POS_MAX, 32'h7300_0000, 32'hFF00_0000);
    run_triple(OP_FADD, POS_MAX, 32'h7300_0000, 32'hF300_0000);
    run_triple(OP_FADD, ONE, 32'h7F80_0001, ONE);
    run_triple(OP_FADD, 32'h8000_0000, 32'h8000_0000, 32'h8000_0001);
    run_triple(OP_FADD, 32'h7149_F2CA, 32'hF149_F2CA, 32'h3FC0_0000);
    for (int n = 0; n < 6; n++) begin
      sequence_operand[n] = (n < 2) ? THREE_E38 : 32'hFF61_B1E6;
    end
    run_fold(2, OP_FADD, 6, 0);
    idle(2);

    // Running sums at the overflow threshold
    load_sequence('{32'hFF7F_FFFF, 32'hF300_0000, 32'h7F00_0000});
    run_mirrored("threshold reached by the largest finite value and half its last place", 3);
    load_sequence('{32'hFF00_0000, 32'hFF00_0000, 32'h7F00_0000});
    run_mirrored("2^128 reached by two halves", 3);
    load_sequence('{32'h7F00_0000, 32'h7EFF_FFFF, 32'hFF00_0000});
    run_mirrored("threshold reached within one binade", 3);
    load_sequence('{32'h7F7F_FFFF, 32'h72C0_0000, 32'hFF00_0000});
    run_mirrored("one unit of 2^101 below the threshold", 3);
    load_sequence('{32'h7F00_0000, 32'hF200_0000, 32'h7E80_0000, 32'h7E7F_FFFE, 32'hFF00_0000});
    run_mirrored("serial partial sum overflows, running sum one unit below", 5);
    load_sequence('{32'h7F00_0000, 32'h72FF_FFFF, 32'h72FF_FFFF, 32'h7EFF_FFFE, 32'hFF00_0000});
    run_mirrored("running sum overflows, serial partial sum below", 5);
    phase = "";

    // Back-to-back FADD chains of 1 to 20
    for (int trial = 0; trial < 6000; trial++) begin
      entry = $urandom_range(ENTRIES - 1);
      length = 1 + $urandom_range(19);
      center = random_center();
      spread = (trial % 3 == 0) ? 2 : 30;
      specials = (trial % 5 == 0) ? 10 : 0;
      fold_count[entry] = 0;
      for (int n = 0; n < length; n++) begin
        sequence_operand[n] = random_fold_float(entry, center, spread, specials);
        fold_operand[entry][n] = sequence_operand[n];
        fold_count[entry] = n + 1;
      end
      run_fold(entry, OP_FADD, length, 0);
      if ($urandom_range(1) == 0) begin
        idle(1);
      end
    end
    idle(2);

    // Chains near the overflow threshold
    phase = "random chains near the overflow threshold";
    for (int trial = 0; trial < 4000; trial++) begin
      entry = $urandom_range(ENTRIES - 1);
      length = 2 + $urandom_range(6);
      load_threshold_chain(length);
      fold_count[entry] = 0;
      run_fold(entry, OP_FADD, length, ($urandom_range(7) == 0) ? 1 : 0);
      idle($urandom_range(1));
    end
    idle(2);
    phase = "";

    // A chain as long as the combine count allows, in one direction
    for (int n = 0; n < 1023; n++) begin
      sequence_operand[n] = {1'b0, 8'd200, 23'h7F_FFFF ^ 23'($urandom_range(255))};
    end
    run_fold(3, OP_FADD, 1023, 0);
    idle(2);

    // Mixed traffic on all entries
    for (int n = 0; n < ENTRIES; n++) begin
      remaining[n] = 0;
    end
    for (int n = 0; n < 150000; n++) begin
      logic start;
      logic [31:0] operand;
      if (n == 75000) begin
        apply_reset(2);
        for (int m = 0; m < ENTRIES; m++) begin
          remaining[m] = 0;
        end
      end
      if ($urandom_range(9) < 2) begin
        step(1'b0, 0, OP_ADD, 32'd0, 1'b0);
        continue;
      end
      entry = ($urandom_range(1) == 0 && last_valid) ? last_entry : $urandom_range(ENTRIES - 1);
      start = remaining[entry] == 0;
      if (start) begin
        remaining[entry] = 1 + $urandom_range(19);
        case ($urandom_range(3))
          0: opcode = OP_FADD;
          1: opcode = ($urandom_range(1) == 0) ? OP_FMIN : OP_FMAX;
          default: opcode = 4'($urandom_range(8));
        endcase
        fold_count[entry] = 0;
        fold_opcode[entry] = opcode;
      end
      opcode = fold_opcode[entry];
      if (opcode == OP_FADD || opcode == OP_FMIN || opcode == OP_FMAX) begin
        operand = random_fold_float(entry, 100 + (entry * 40), 20, 8);
      end else begin
        operand = random_integer();
      end
      step(1'b1, entry, opcode, operand, start);
      remaining[entry]--;
    end
    idle(3);

    $display("checks %0d: exact %0d, within bound %0d; chained operations %0d", checks, exact_checks, bound_checks, chained_operations);
    $display("overflow of chained folds: serial only %0d, running sum only %0d, running sum and back %0d, undecided %0d", serial_only_overflows, running_only_overflows, returned_overflows, undecided_folds);
    $display("worst chained error %0d.%02d times c units of the larger of ulp(M) and 2^-126", worst_error / 100, worst_error % 100);
    foreach (phase_errors[name]) begin
      $display("errors in %s: %0d", (name == "") ? "other checks" : name, phase_errors[name]);
    end
    if (errors == 0 && exact_checks > 0 && bound_checks > 0 && serial_only_overflows > 0 && running_only_overflows > 0 && returned_overflows > 0) begin
      $display("BENCH PASS checks=%0d", checks);
      $finish;
    end else begin
      $display("BENCH FAIL errors=%0d checks=%0d", errors, checks);
      $fatal(1);
    end
  end

endmodule
