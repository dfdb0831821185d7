// Integer, logic, store and FP32 min/max combine of an entry value with a sample operand.
module cpa_bank_combine_integer
  import cpa_pkg::*;
(
  input  logic [3:0]  opcode,
  input  logic [31:0] entry_value,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // COMPARES
  logic signed [31:0] entry_signed;
  logic signed [31:0] operand_signed;
  logic               signed_below;
  logic               unsigned_below;

  assign entry_signed = entry_value;
  assign operand_signed = operand;
  assign signed_below = entry_signed < operand_signed;
  assign unsigned_below = entry_value < operand;

  // FP32 MIN AND MAX
  logic [31:0] float_result;

  cpa_fp32_minmax u_minmax (
    .maximum     (opcode == OP_FMAX),
    .entry_value (entry_value),
    .operand     (operand),
    .result      (float_result)
  );

  // RESULT
  // Store and the opcodes that never reach a combine take the operand.
  always_comb begin
    case (opcode)
      OP_ADD:  result = entry_value + operand;
      OP_AND:  result = entry_value & operand;
      OP_OR:   result = entry_value | operand;
      OP_XOR:  result = entry_value ^ operand;
      OP_SMIN: result = signed_below ? entry_value : operand;
      OP_SMAX: result = signed_below ? operand : entry_value;
      OP_UMIN: result = unsigned_below ? entry_value : operand;
      OP_UMAX: result = unsigned_below ? operand : entry_value;
      OP_FMIN: result = float_result;
      OP_FMAX: result = float_result;
      default: result = operand;
    endcase
  end

endmodule
