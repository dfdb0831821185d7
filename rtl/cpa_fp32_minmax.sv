// FP32 minimum or maximum, with -0 below +0 and a NaN operand giving way to the other.
module cpa_fp32_minmax (
  input  logic        maximum,
  input  logic [31:0] entry_value,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // NAN OPERANDS
  logic entry_nan;
  logic operand_nan;

  assign entry_nan = (&entry_value[30:23]) & |entry_value[22:0];
  assign operand_nan = (&operand[30:23]) & |operand[22:0];

  // ORDER
  logic [31:0] entry_key;    // unsigned order of value
  logic [31:0] operand_key;
  logic        entry_below;
  logic        take_entry;

  assign entry_key = entry_value[31] ? ~entry_value : {1'b1, entry_value[30:0]};
  assign operand_key = operand[31] ? ~operand : {1'b1, operand[30:0]};
  assign entry_below = entry_key < operand_key;
  assign take_entry = entry_below ^ maximum;

  // SELECTION
  always_comb begin
    if (entry_nan & operand_nan) begin
      result = 32'h7FC0_0000;
    end else if (entry_nan) begin
      result = operand;
    end else if (operand_nan) begin
      result = entry_value;
    end else if (take_entry) begin
      result = entry_value;
    end else begin
      result = operand;
    end
  end

endmodule
