// Statistic counters in the core domain and their snapshot copy to the register domain.
module cpa_stat_xfer (
  input  logic        test_mode,

  // core domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ahb_in_reset,       // register reset state, synchronized to clk_core
  input  logic        stat_request,
  input  logic        stat_rate_write,
  input  logic [3:0]  stat_l2_take,
  input  logic [3:0]  stat_combine,
  input  logic [3:0]  stat_conflict,

  // register domain
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        core_in_reset,      // core reset state, synchronized to clk_ahb
  output logic [31:0] stat_requests,
  output logic [31:0] stat_rate_writes,
  output logic [31:0] stat_l2_ops,
  output logic [31:0] stat_combines,
  output logic [31:0] stat_conflicts
);

  localparam int COUNTERS = 5;

  logic                    request_q;
  logic                    rate_write_q;
  logic [3:0]              l2_take_q;
  logic [3:0]              combine_q;
  logic [3:0]              conflict_q;
  logic [2:0]              increment [COUNTERS];
  logic [COUNTERS-1:0]     count_enable;
  logic [COUNTERS-1:0]     carry_q;           // low byte wrapped, high part adds one next
  logic [31:0]             count [COUNTERS];
  logic                    snapshot_toggle_q;
  logic                    snapshot_acknowledge;
  logic                    snapshot_load;
  logic                    snapshot_clk;
  logic [32*COUNTERS-1:0]  snapshot_q;
  logic                    snapshot_seen;
  logic                    captured_q;        // last snapshot toggle taken by the register side
  logic                    capture;
  logic                    register_clk;
  logic [32*COUNTERS-1:0]  register_q;

  // EVENT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
      rate_write_q <= 1'b0;
      l2_take_q <= 4'd0;
      combine_q <= 4'd0;
      conflict_q <= 4'd0;
    end else begin
      request_q <= stat_request;
      rate_write_q <= stat_rate_write;
      l2_take_q <= stat_l2_take;
      combine_q <= stat_combine;
      conflict_q <= stat_conflict;
    end
  end

  // Up to four banks report in one cycle.
  assign increment[0] = {2'd0, request_q};
  assign increment[1] = {2'd0, rate_write_q};
  assign increment[2] = 3'(l2_take_q[0]) + 3'(l2_take_q[1]) + 3'(l2_take_q[2]) + 3'(l2_take_q[3]);
  assign increment[3] = 3'(combine_q[0]) + 3'(combine_q[1]) + 3'(combine_q[2]) + 3'(combine_q[3]);
  assign increment[4] = 3'(conflict_q[0]) + 3'(conflict_q[1]) + 3'(conflict_q[2]) + 3'(conflict_q[3]);

  // COUNTERS
  // Each counter is split into a low byte and a high part that adds the byte's carry one cycle
  // later, so no 32-bit carry chain closes in one core cycle. A snapshot waits while a carry is
  // in flight, so it never sees a wrapped byte without its carry.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [7:0]  low_q;
    logic [23:0] high_q;
    logic [8:0]  low_sum;
    logic        low_clk;
    logic        high_clk;

    assign count_enable[i] = increment[i] != 3'd0;
    assign low_sum = {1'b0, low_q} + 9'(increment[i]);

    cpa_clock_gate u_low_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (count_enable[i]),
      .test_mode (test_mode),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_core_n) begin
        low_q <= '0;
      end else begin
        low_q <= low_sum[7:0];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        carry_q[i] <= 1'b0;
      end else begin
        carry_q[i] <= count_enable[i] & low_sum[8];
      end
    end

    cpa_clock_gate u_high_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (carry_q[i]),
      .test_mode (test_mode),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_core_n) begin
        high_q <= '0;
      end else begin
        high_q <= high_q + 24'd1;
      end
    end

    assign count[i] = {high_q, low_q};
  end

  // SNAPSHOT SIDE
  // A new snapshot is taken as soon as the register side has acknowledged the last one. Both
  // toggles are held low while either domain is in reset.
  cpa_sync u_acknowledge_sync (
    .clk      (clk_core),
    .async_in (captured_q),
    .sync_out (snapshot_acknowledge)
  );

  assign snapshot_load = (snapshot_acknowledge == snapshot_toggle_q) & ~|carry_q & ~ahb_in_reset & rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snapshot_toggle_q <= 1'b0;
    end else if (ahb_in_reset) begin
      snapshot_toggle_q <= 1'b0;
    end else begin
      snapshot_toggle_q <= snapshot_toggle_q ^ snapshot_load;
    end
  end

  cpa_clock_gate u_snapshot_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (snapshot_load),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot_q <= {count[4], count[3], count[2], count[1], count[0]};
    end
  end

  // REGISTER SIDE
  cpa_sync u_snapshot_sync (
    .clk      (clk_ahb),
    .async_in (snapshot_toggle_q),
    .sync_out (snapshot_seen)
  );

  assign capture = (snapshot_seen ^ captured_q) & ~core_in_reset;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      captured_q <= 1'b0;
    end else if (core_in_reset) begin
      captured_q <= 1'b0;
    end else begin
      captured_q <= snapshot_seen;
    end
  end

  cpa_clock_gate u_register_gate (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_ahb_n) begin
      register_q <= '0;
    end else if (capture) begin
      register_q <= snapshot_q;
    end
  end

  assign stat_requests = register_q[31:0];
  assign stat_rate_writes = register_q[63:32];
  assign stat_l2_ops = register_q[95:64];
  assign stat_combines = register_q[127:96];
  assign stat_conflicts = register_q[159:128];

endmodule
