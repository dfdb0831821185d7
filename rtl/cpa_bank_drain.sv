// Drain order of the pending table, drain choice and free entries.
module cpa_bank_drain
  import cpa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  `ifdef CPA_FINE_CLOCK_GATES input logic test_mode, `endif
  input  logic                       l2_ready,
  input  logic [PENDING_ENTRIES-1:0] entry_valid,
  input  logic [PENDING_ENTRIES-1:0] entry_live,
  input  logic [PENDING_ENTRIES-1:0] entry_idle,        // no write in flight
  input  logic [PENDING_ENTRIES-1:0] entry_unwaited,    // no waiter in the conflict queue
  input  logic                       read_need,         // stage R needs the operand RAM
  input  logic                       push,              // entry joins the drain order
  input  logic [ENTRY_W-1:0]         push_entry,
  output logic [PENDING_ENTRIES-1:0] entry_free,
  output logic                       order_empty,
  output logic [PENDING_ENTRIES-1:0] head_onehot,
  output logic                       drain_go,
  output logic [ENTRY_W-1:0]         drain_entry
);

  localparam int N = PENDING_ENTRIES;
  localparam int FILL_W = $clog2(N + 1);
  localparam int CREDITS = 16;             // read-port cycles a run of heads may give up
  localparam int HEAD_CYCLES = 5;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  logic [ENTRY_W-1:0] order_q [N];
  logic [ENTRY_W-1:0] write_ptr_q;
  logic [ENTRY_W-1:0] second_ptr_q;        // slot behind the head
  logic [FILL_W-1:0]  count_q;
  logic [ENTRY_W-1:0] head_entry_q;
  logic [N-1:0]       head_onehot_q;
  logic               eligible;
  logic               order_full;
  logic               head_change;
  logic [ENTRY_W-1:0] head_entry_d;
  logic [N-1:0]       head_onehot_d;
  logic [CREDIT_W-1:0] credit_q;
  logic [CREDIT_W-1:0] tenure_q;          // port-able cycles of the head so far
  logic               yield;

  function automatic logic [ENTRY_W-1:0] next_ptr(input logic [ENTRY_W-1:0] ptr);
    return (ptr == ENTRY_W'(N - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // FREE ENTRIES
  // A head that left the match keeps its content, so live is checked beside the tag.
  assign entry_free = ~entry_valid & ~entry_live & entry_idle & entry_unwaited;

  // DRAIN CHOICE
  // The head is kept one-hot in flops, so the choice is an AND-OR of registered state and l2_ready.
  assign eligible = |(head_onehot_q & entry_live & entry_idle);
  assign drain_go = eligible & l2_ready & ~yield;
  assign order_empty = count_q == '0;

  // READ PORT CREDITS
  // A combine in R that must read the operand RAM takes the port from an eligible head while the head has spent
  // fewer port-able cycles than there are credits, so that the input does not stop for the drain. A head is
  // allowed HEAD_CYCLES port-able cycles of its own (four waits for its writes and the drain), and a drain returns
  // what it did not use to the credits, up to CREDITS. Cycles given up to combines therefore never add up to more
  // than CREDITS over any run of heads, which keeps every entry within its drain bound.
  logic [CREDIT_W:0] refund;

  assign yield = read_need & (tenure_q < credit_q);
  assign refund = {1'b0, credit_q} + (CREDIT_W + 1)'(HEAD_CYCLES - 1) - {1'b0, tenure_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_W'(CREDITS);
      tenure_q <= '0;
    end else begin
      if (drain_go) begin
        credit_q <= (refund > (CREDIT_W + 1)'(CREDITS)) ? CREDIT_W'(CREDITS) : refund[CREDIT_W-1:0];
      end
      if (head_change) begin
        tenure_q <= '0;
      end else if (l2_ready && tenure_q != '1) begin
        tenure_q <= tenure_q + 1'b1;
      end
    end
  end

  // NEXT HEAD
  // The head moves on a drain and is filled from an empty order. The entry that joins is known early
  // and push late, so push only gates the decoded entry and selects the count at the end.
  logic               head_from_order;
  logic               head_from_push;
  logic [N-1:0]       push_onehot;
  logic [N-1:0]       order_onehot;
  logic [FILL_W-1:0]  count_kept;
  logic [FILL_W-1:0]  count_pushed;

  assign head_from_order = drain_go & (count_q >= FILL_W'(2));
  assign head_from_push = drain_go ? (count_q == FILL_W'(1)) : order_empty;
  assign head_change = drain_go | order_empty;
  assign head_entry_d = head_from_order ? order_q[second_ptr_q] : push_entry;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      push_onehot[e] = push_entry == ENTRY_W'(e);
      order_onehot[e] = order_q[second_ptr_q] == ENTRY_W'(e);
    end
  end

  assign head_onehot_d = head_from_order ? order_onehot : (push_onehot & {N{push & head_from_push}});
  assign count_kept = count_q - FILL_W'(drain_go);
  assign count_pushed = count_kept + 1'b1;

  // ORDER FIFO
  // The slot at the write pointer is free unless every entry is in the order, so it is written in every
  // other cycle and only the pointer waits for the late push.
  assign order_full = count_q == FILL_W'(N);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      second_ptr_q <= ENTRY_W'(1);
      count_q <= '0;
      head_onehot_q <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= next_ptr(write_ptr_q);
      end
      if (drain_go) begin
        second_ptr_q <= next_ptr(second_ptr_q);
      end
      count_q <= push ? count_pushed : count_kept;
      if (head_change) begin
        head_onehot_q <= head_onehot_d;
      end
    end
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_order
  always_ff @(posedge clk) begin
    if (head_change) begin
      head_entry_q <= head_entry_d;
    end
    for (int i = 0; i < N; i++) begin
      if (!order_full && write_ptr_q == ENTRY_W'(i)) begin
        order_q[i] <= push_entry;
      end
    end
  end
  end
  assign head_onehot = head_onehot_q;
  assign drain_entry = head_entry_q;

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
      assert (!(push && count_q == FILL_W'(N) && !drain_go));
      assert (order_empty == (head_onehot_q == '0));
      assert (!(drain_go && refund[CREDIT_W]));
    end
  end

  // FINE CLOCK GATES
  // In C0 the order slots are clocked in groups of four, and only the group under the write pointer opens. The
  // drain sees no early sign of a push, so the group stays open while the pointer rests on it.
  if (FINE_CLOCK_GATES) begin : g_fine
    localparam int GROUP_SLOTS = 4;
    localparam int GROUP_W = $clog2(GROUP_SLOTS);
    localparam int GROUPS = N / GROUP_SLOTS;

    logic [GROUPS-1:0]          group_open;
    logic [ENTRY_W-GROUP_W-1:0] write_group;

    assign write_group = write_ptr_q[ENTRY_W-1:GROUP_W];

    always_ff @(posedge clk) begin
      if (head_change) begin
        head_entry_q <= head_entry_d;
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_clk;

      assign group_open[group] = ~order_full & (write_group == (ENTRY_W - GROUP_W)'(group));

      cpa_clock_gate u_group_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (group_open[group]),
        .test_mode (test_mode),
        .gated_clk (group_clk)
      );

      for (genvar slot = group * GROUP_SLOTS; slot < (group + 1) * GROUP_SLOTS; slot++) begin : g_slot
        logic [ENTRY_W-1:0] slot_entry_q;

        always_ff @(posedge group_clk) begin
          if (write_ptr_q == ENTRY_W'(slot)) begin
            slot_entry_q <= push_entry;
          end
        end

        assign order_q[slot] = slot_entry_q;
      end
    end

    // writes inside open gates
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(push && !group_open[write_group]));
      end
    end
  end

endmodule
