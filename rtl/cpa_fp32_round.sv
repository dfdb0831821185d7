// Normalization, rounding to nearest even and packing of the held FP32 sum.
module cpa_fp32_round (
  input  logic [37:0] sum,            // two's complement, unit 2^(exponent - 153)
  input  logic [7:0]  exponent,
  input  logic        negative_zero,
  input  logic        nan,
  input  logic        pos_inf,
  input  logic        neg_inf,
  output logic [31:0] value
);

  // MAGNITUDE
  logic        sign;
  logic [36:0] magnitude;
  logic        zero;

  assign sign = sum[37];
  assign magnitude = sign ? 37'(-sum) : sum[36:0];
  assign zero = ~|sum;

  // LEADING SIGN BITS
  logic [36:0] sign_bits;
  logic [5:0]  shift;

  // Counted on the sum itself, in parallel with the negation. For a negative power of two the
  // count is one too many, and the shift below then pushes the leading one out of the field.
  assign sign_bits = sum[36:0] ^ {37{sign}};

  always_comb begin
    shift = 6'd37;
    for (int i = 0; i < 37; i++) begin
      if (sign_bits[i]) begin
        shift = 6'(36 - i);
      end
    end
  end

  // NORMALIZATION
  logic [36:0] normalized;
  logic        power_of_two;

  assign normalized = magnitude << shift;
  assign power_of_two = ~normalized[36] & ~zero;

  // EXPONENT
  logic [9:0] base_exponent;     // two's complement, biased
  logic [9:0] bumped_exponent;
  logic       base_underflow;
  logic       base_overflow;
  logic       bumped_underflow;
  logic       bumped_overflow;

  // Both candidates are ready from the count, ahead of the rounding carry that picks one.
  assign base_exponent = {2'b00, exponent} + 10'd10 - {4'd0, shift};
  assign bumped_exponent = {2'b00, exponent} + 10'd11 - {4'd0, shift};
  assign base_underflow = base_exponent[9] | ~|base_exponent;
  assign base_overflow = ~base_exponent[9] & (base_exponent[8:0] >= 9'd255);
  assign bumped_underflow = bumped_exponent[9] | ~|bumped_exponent;
  assign bumped_overflow = ~bumped_exponent[9] & (bumped_exponent[8:0] >= 9'd255);

  // ROUNDING
  logic        round_up;
  logic [24:0] rounded;
  logic        bump;
  logic [7:0]  result_exponent;
  logic        underflow;
  logic        overflow;
  logic [22:0] fraction;

  assign round_up = normalized[12] & (normalized[13] | |normalized[11:0]);
  assign rounded = {1'b0, normalized[36:13]} + {24'd0, round_up};
  assign bump = rounded[24] | power_of_two;
  assign result_exponent = bump ? bumped_exponent[7:0] : base_exponent[7:0];
  assign underflow = bump ? bumped_underflow : base_underflow;
  assign overflow = bump ? bumped_overflow : base_overflow;
  assign fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  // PACKING
  always_comb begin
    if (nan | (pos_inf & neg_inf)) begin
      value = 32'h7FC0_0000;
    end else if (pos_inf) begin
      value = 32'h7F80_0000;
    end else if (neg_inf) begin
      value = 32'hFF80_0000;
    end else if (zero) begin
      value = {negative_zero, 31'd0};
    end else if (underflow) begin
      value = {sign, 31'd0};
    end else if (overflow) begin
      value = {sign, 8'hFF, 23'd0};
    end else begin
      value = {sign, result_exponent, fraction};
    end
  end

endmodule
