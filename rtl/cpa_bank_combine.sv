// Combine unit of the bank, pipeline stages C1 and C2.
module cpa_bank_combine
  import cpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        c1_valid,
  input  logic [3:0]  c1_opcode,
  input  logic [31:0] c1_operand,
  input  logic [31:0] c1_entry_value,
  input  logic        c1_first,
  input  logic        c1_chain,
  output logic        w_valid,
  output logic [31:0] w_value
);

  // C2 REGISTER
  logic        c2_valid_q;
  logic        c2_pass_q;           // w_value takes c2_value_q
  logic [31:0] c2_value_q;
  logic [37:0] c2_sum_q;            // unrounded FADD sum, two's complement
  logic [7:0]  c2_exponent_q;
  logic        c2_negative_zero_q;
  logic        c2_nan_q;
  logic        c2_pos_inf_q;
  logic        c2_neg_inf_q;

  // C1 INTEGER, STORE, MIN AND MAX
  logic [31:0] previous_value;
  logic [31:0] combined_value;
  logic [31:0] c1_value;

  assign previous_value = c1_chain ? c2_value_q : c1_entry_value;

  cpa_bank_combine_integer u_integer (
    .opcode      (c1_opcode),
    .entry_value (previous_value),
    .operand     (c1_operand),
    .result      (combined_value)
  );

  assign c1_value = c1_first ? c1_operand : combined_value;

  // C1 FP32 ADD
  logic [37:0] c1_sum;
  logic [7:0]  c1_exponent;
  logic        c1_negative_zero;
  logic        c1_nan;
  logic        c1_pos_inf;
  logic        c1_neg_inf;

  cpa_fp32_accumulate u_accumulate (
    .entry_value        (c1_entry_value),
    .operand            (c1_operand),
    .first              (c1_first),
    .chain              (c1_chain),
    .held_sum           (c2_sum_q),
    .held_exponent      (c2_exponent_q),
    .held_negative_zero (c2_negative_zero_q),
    .held_nan           (c2_nan_q),
    .held_pos_inf       (c2_pos_inf_q),
    .held_neg_inf       (c2_neg_inf_q),
    .sum                (c1_sum),
    .exponent           (c1_exponent),
    .negative_zero      (c1_negative_zero),
    .nan                (c1_nan),
    .pos_inf            (c1_pos_inf),
    .neg_inf            (c1_neg_inf)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_pass_q <= c1_first | (c1_opcode != OP_FADD);
    c2_value_q <= c1_value;
    c2_sum_q <= c1_sum;
    c2_exponent_q <= c1_exponent;
    c2_negative_zero_q <= c1_negative_zero;
    c2_nan_q <= c1_nan;
    c2_pos_inf_q <= c1_pos_inf;
    c2_neg_inf_q <= c1_neg_inf;
  end

  // C2 ROUNDING
  logic [31:0] rounded_value;

  cpa_fp32_round u_round (
    .sum           (c2_sum_q),
    .exponent      (c2_exponent_q),
    .negative_zero (c2_negative_zero_q),
    .nan           (c2_nan_q),
    .pos_inf       (c2_pos_inf_q),
    .neg_inf       (c2_neg_inf_q),
    .value         (rounded_value)
  );

  // W REGISTER
  logic        w_valid_q;
  logic [31:0] w_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= c2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    w_value_q <= c2_pass_q ? c2_value_q : rounded_value;
  end

  assign w_valid = w_valid_q;
  assign w_value = w_value_q;

endmodule
