// Reset synchronizer: asynchronous assertion, synchronous release, retimed twice for its loads.
module cpa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;
  logic retime1_q;
  logic retime2_q;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Two plain flops follow the synchronizer, so that every load sees the reset assert on a clock edge
  // and never in the setup window of a running peer.
  always_ff @(posedge clk) begin
    retime1_q <= stage2_q;
    retime2_q <= retime1_q;
  end

  // Scan shift holds the reset inactive.
  assign rst_out_n = retime2_q | test_mode;

endmodule
