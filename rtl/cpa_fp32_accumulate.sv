// FP32 add of the combine loop, ending in an unrounded sum with sticky special flags.
module cpa_fp32_accumulate (
  input  logic [31:0] entry_value,
  input  logic [31:0] operand,
  input  logic        first,
  input  logic        chain,
  input  logic [37:0] held_sum,           // two's complement, unit 2^(held_exponent - 153)
  input  logic [7:0]  held_exponent,
  input  logic        held_negative_zero,
  input  logic        held_nan,
  input  logic        held_pos_inf,
  input  logic        held_neg_inf,
  output logic [37:0] sum,
  output logic [7:0]  exponent,
  output logic        negative_zero,
  output logic        nan,
  output logic        pos_inf,
  output logic        neg_inf
);

  // HELD SUM OVERFLOW
  logic [36:0] held_magnitude;
  logic [36:0] above_mask;
  logic [36:0] threshold_mask;
  logic [36:0] threshold_low;
  logic        threshold_inside;
  logic        held_above;
  logic        held_rounds_up;
  logic        held_one_below;
  logic        held_special;
  logic        held_overflow;

  // The smallest magnitude that rounds to 2^128 is (2^25 - 1) * 2^(256 - E) units, a run of 25 ones
  // from bit 256 - E. The ones' complement of a negative sum is one unit short, so a negative sum also
  // overflows when its complement is exactly one below the threshold.
  assign held_magnitude = held_sum[36:0] ^ {37{held_sum[37]}};

  always_comb begin
    for (int i = 0; i < 37; i++) begin
      above_mask[i] = {1'b0, held_exponent} >= 9'(281 - i);
      threshold_mask[i] = ({1'b0, held_exponent} >= 9'(256 - i)) & ~above_mask[i];
      threshold_low[i] = {1'b0, held_exponent} == 9'(256 - i);
    end
  end

  // Below E = 244 the run reaches past bit 36, which no held sum can fill.
  assign threshold_inside = held_exponent >= 8'd244;

  assign held_above = |(held_magnitude & above_mask);
  assign held_rounds_up = threshold_inside & &(held_magnitude | ~threshold_mask);
  assign held_one_below = threshold_inside & held_sum[37] & &((held_magnitude ^ threshold_low) | above_mask);

  assign held_special = held_nan | held_pos_inf | held_neg_inf;
  assign held_overflow = ~held_special & (held_above | held_rounds_up | held_one_below);

  // ENTRY OPERAND
  logic        use_held;
  logic        use_entry;
  logic [7:0]  entry_exponent;
  logic        entry_normal;
  logic        entry_special;
  logic        entry_fraction_zero;
  logic [7:0]  a_exponent;
  logic [37:0] a_value;
  logic        a_negate;
  logic        a_negative_zero;
  logic        a_nan;
  logic        a_pos_inf;
  logic        a_neg_inf;

  // A first operation adds its operand to -0, which returns the operand unchanged.
  assign use_held = chain & ~first;
  assign use_entry = ~chain & ~first;
  assign entry_exponent = entry_value[30:23] & {8{use_entry}};
  assign entry_normal = |entry_exponent;
  assign entry_special = &entry_exponent;
  assign entry_fraction_zero = ~|entry_value[22:0];

  assign a_exponent = use_held ? held_exponent : entry_exponent;
  assign a_value = use_held ? held_sum : {11'd0, entry_normal, entry_value[22:0] & {23{entry_normal}}, 3'b000};
  assign a_negate = use_entry & entry_value[31];

  assign a_negative_zero = use_held ? held_negative_zero : first | (~entry_normal & entry_value[31]);
  assign a_nan = use_held ? held_nan : entry_special & ~entry_fraction_zero;
  assign a_pos_inf = use_held ? held_pos_inf | (held_overflow & ~held_sum[37]) : entry_special & entry_fraction_zero & ~entry_value[31];
  assign a_neg_inf = use_held ? held_neg_inf | (held_overflow & held_sum[37]) : entry_special & entry_fraction_zero & entry_value[31];

  // SAMPLE OPERAND
  logic [7:0]  b_exponent;
  logic        b_normal;
  logic        b_special;
  logic        b_fraction_zero;
  logic [27:0] b_magnitude;
  logic [27:0] b_value;
  logic        b_negative_zero;
  logic        b_nan;
  logic        b_pos_inf;
  logic        b_neg_inf;

  assign b_exponent = operand[30:23];
  assign b_normal = |b_exponent;
  assign b_special = &b_exponent;
  assign b_fraction_zero = ~|operand[22:0];
  assign b_magnitude = {1'b0, b_normal, operand[22:0] & {23{b_normal}}, 3'b000};
  assign b_value = operand[31] ? -b_magnitude : b_magnitude;

  assign b_negative_zero = ~b_normal & operand[31];
  assign b_nan = b_special & ~b_fraction_zero;
  assign b_pos_inf = b_special & b_fraction_zero & ~operand[31];
  assign b_neg_inf = b_special & b_fraction_zero & operand[31];

  // EXPONENT COMPARE
  logic [8:0] a_minus_b;
  logic [8:0] b_minus_a;
  logic       a_below;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
  assign a_below = a_minus_b[8];

  // ALIGNMENT
  logic [37:0] a_aligned;
  logic [27:0] b_aligned;

  cpa_fp32_align #(
    .WIDTH (38)
  ) u_align_entry (
    .value    (a_value),
    .distance (b_minus_a),
    .aligned  (a_aligned)
  );

  cpa_fp32_align #(
    .WIDTH (28)
  ) u_align_operand (
    .value    (b_value),
    .distance (a_minus_b),
    .aligned  (b_aligned)
  );

  // ADDITION
  logic [37:0] a_addend;
  logic [28:0] low_sum;
  logic [9:0]  high_addend;
  logic [9:0]  high_up;
  logic [9:0]  high_down;
  logic [9:0]  high_sum;

  // A negative entry value is aligned as a magnitude and negated here, with its increment on the
  // carry input, so that the late RAM data meets no negation ahead of the shift.
  assign a_addend = a_aligned ^ {38{a_negate}};
  assign low_sum = {1'b0, a_addend[27:0]} + {1'b0, b_aligned} + {28'd0, a_negate};

  // The operand reaches only the low 28 bits, so the high bits of the held sum move by at most
  // one and are picked from precomputed neighbours by the low carry and the operand sign.
  assign high_addend = a_addend[37:28];
  assign high_up = high_addend + 10'd1;
  assign high_down = high_addend - 10'd1;

  always_comb begin
    case ({b_aligned[27], low_sum[28]})
      2'b01:   high_sum = high_up;
      2'b10:   high_sum = high_down;
      default: high_sum = high_addend;
    endcase
  end

  // The held sum keeps ten bits above the significand and is never renormalized in the loop. That is
  // enough for the 1,023 operations of a full combine count.
  assign sum = {high_sum, low_sum[27:0]};
  assign exponent = a_below ? b_exponent : a_exponent;

  // SPECIAL FLAGS
  assign negative_zero = a_negative_zero & b_negative_zero;
  assign nan = a_nan | b_nan;
  assign pos_inf = a_pos_inf | b_pos_inf;
  assign neg_inf = a_neg_inf | b_neg_inf;

endmodule
