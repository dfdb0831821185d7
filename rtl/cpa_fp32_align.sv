// Arithmetic right shift of a two's complement significand with the lost bits jammed into bit 0.
module cpa_fp32_align #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] value,
  input  logic [8:0]       distance,  // signed, zero or less leaves the value unchanged
  output logic [WIDTH-1:0] aligned
);

  localparam int STAGES = $clog2(WIDTH);

  logic signed [WIDTH-1:0] value_signed;
  logic signed [WIDTH-1:0] shifted;
  logic [WIDTH-1:0]        lost_mask;
  logic                    sticky;
  logic                    nonzero;
  logic                    saturate;

  // SHIFT BY THE LOW DISTANCE BITS
  assign value_signed = value;
  assign shifted = value_signed >>> distance[STAGES-1:0];
  assign lost_mask = ~({WIDTH{1'b1}} << distance[STAGES-1:0]);
  assign sticky = |(value & lost_mask);

  // LONG DISTANCES
  assign nonzero = |value;
  assign saturate = |distance[7:STAGES];

  // The jammed bit keeps the result odd whenever bits were lost, which rounds the shifted value to
  // odd and lets the final rounding to nearest even come out exact.
  always_comb begin
    if (distance[8]) begin
      aligned = value;
    end else if (saturate) begin
      aligned = {{(WIDTH-1){value[WIDTH-1]}}, value[WIDTH-1] | nonzero};
    end else begin
      aligned = {shifted[WIDTH-1:1], shifted[0] | sticky};
    end
  end

endmodule
