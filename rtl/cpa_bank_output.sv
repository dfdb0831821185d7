// Drain register of the bank's L2 port, with one spare register behind it.
module cpa_bank_output
  import cpa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     arrive,
  input  logic [L2_PARITY_LSB-1:0] arrive_word,        // L2 word without its parity
  input  logic                     l2_ready,
  output logic                     l2_valid,
  output logic [L2_W-1:0]          l2_data
);

  localparam int PARITY_BITS = L2_W - L2_PARITY_LSB;

  logic                   drain_valid_q;
  logic [L2_W-1:0]        drain_q;
  logic                   spare_valid_q;
  logic [L2_W-1:0]        spare_q;
  logic [PARITY_BITS-1:0] parity;
  logic [L2_W-1:0]        arrive_full;
  logic                   take;
  logic                   drain_open;
  logic                   drain_load;
  logic                   spare_load;
  logic                   drain_clk;
  logic                   spare_clk;

  // PARITY
  always_comb begin
    for (int i = 0; i < PARITY_BITS; i++) begin
      parity[i] = ^arrive_word[i * L2_PARITY_GROUP +: L2_PARITY_GROUP];
    end
  end

  assign arrive_full = {parity, arrive_word};

  // HANDSHAKE
  // A drain is chosen while l2_ready is high, but its word arrives a cycle later, when l2_ready may have
  // fallen with the drain register full. The spare register takes that one word.
  assign take = drain_valid_q & l2_ready;
  assign drain_open = ~drain_valid_q | take;
  assign drain_load = drain_open & (spare_valid_q | arrive);
  assign spare_load = arrive & (~drain_open | spare_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (drain_open) begin
        drain_valid_q <= spare_valid_q | arrive;
      end
      spare_valid_q <= spare_load | (spare_valid_q & ~drain_open);
    end
  end

  // DATA
  cpa_clock_gate u_drain_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (drain_load),
    .test_mode (test_mode),
    .gated_clk (drain_clk)
  );

  cpa_clock_gate u_spare_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_q <= spare_valid_q ? spare_q : arrive_full;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= arrive_full;
  end

  assign l2_valid = drain_valid_q;
  assign l2_data = drain_q;

  // CHECKS
  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(arrive && spare_valid_q && !drain_open));
      assert (!(spare_valid_q && !drain_valid_q));
    end
  end

endmodule
