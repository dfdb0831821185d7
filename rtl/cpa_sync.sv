// Two-flop synchronizer for a level or toggle from another clock domain.
module cpa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // The first stage stays out of the scan chains.
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= async_in;
    stage2_q <= stage1_q;
  end

  assign sync_out = stage2_q;

endmodule
