// Conflict queue of the bank, kept in the conflict RAM behind two head registers.
module cpa_bank_conflict
  import cpa_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       push,
  input  logic                       push_possible,      // a sample waits at the lookup
  input  logic [SMP_W-1:0]           push_word,
  input  logic [ENTRY_W-1:0]         push_entry,         // entry the sample waits on
  input  logic                       replay_ready,       // the head's entry has drained
  input  logic                       pop,                // head replays at this edge
  output logic                       full,
  output logic                       head_valid,
  output logic [SMP_W-1:0]           head_word,
  output logic [ENTRY_W-1:0]         head_entry,
  output logic [PENDING_ENTRIES-1:0] head_onehot,
  output logic                       ram_read_enable,
  output logic [5:0]                 ram_read_addr,
  input  logic [SMP_W-1:0]           ram_read_data,
  output logic                       ram_write_enable,
  output logic [5:0]                 ram_write_addr,
  output logic [SMP_W-1:0]           ram_write_data
);

  localparam int N = PENDING_ENTRIES;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);

  logic [FILL_W-1:0]  count_q;             // every waiting sample
  logic [FILL_W-1:0]  ram_count_q;         // written to the RAM and not yet read
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [ENTRY_W-1:0] entry_q [DEPTH];     // entry of each RAM row
  logic               arrive_q;            // RAM read data arrives this cycle
  logic [ENTRY_W-1:0] arrive_entry_q;
  logic [1:0]         slot_valid_q;        // slot 0 is the head
  logic [SMP_W-1:0]   head_word_q;
  logic [ENTRY_W-1:0] head_entry_q;
  logic [SMP_W-1:0]   next_word_q;         // slot 1
  logic [ENTRY_W-1:0] next_entry_q;
  logic [N-1:0]       head_onehot_q;
  logic               direct_open;
  logic               direct;
  logic               to_ram;
  logic [FILL_W-1:0]  ram_count_read;
  logic               read_issue;
  logic               incoming;
  logic [SMP_W-1:0]   incoming_word;
  logic [ENTRY_W-1:0] incoming_entry;
  logic [1:0]         kept_valid;
  logic [1:0]         slots_held;
  logic [1:0]         slot_valid_d;
  logic [1:0]         slot_load;
  logic [1:0]         slot_open;           // early superset of slot_load, for the clock gates
  logic               shift_select;
  logic               arrive_to_head;
  logic               arrive_to_next;
  logic [ENTRY_W-1:0] next_head_entry;

  // ROUTING OF A NEW SAMPLE
  // A sample goes to a head register only while the RAM holds nothing older and no read is in flight. A
  // push never meets a replay, since the lookup does one or the other in a cycle.
  assign kept_valid = pop ? {1'b0, slot_valid_q[1]} : slot_valid_q;
  assign slots_held = 2'(slot_valid_q[0]) + 2'(slot_valid_q[1]);
  assign direct_open = (ram_count_q == '0) & ~arrive_q & ~slot_valid_q[1];
  assign direct = push & direct_open;
  assign to_ram = push & ~direct;
  assign ram_count_read = ram_count_q - FILL_W'(read_issue);

  // RAM READ
  // A read is issued only when a slot is sure to be free for its data, counting no replay in this cycle
  // or the next, so that the late replay decision stays off the RAM's read enable. Back-to-back replays
  // from the RAM therefore run at one every two cycles.
  assign read_issue = (ram_count_q != '0) & (slots_held + 2'(arrive_q) <= 2'd1);
  assign ram_read_enable = read_issue;
  assign ram_read_addr = 6'(read_ptr_q);
  assign ram_write_enable = to_ram;
  assign ram_write_addr = 6'(write_ptr_q);
  assign ram_write_data = push_word;

  // HEAD SLOTS
  assign incoming = arrive_q | direct;
  assign incoming_word = arrive_q ? ram_read_data : push_word;
  assign incoming_entry = arrive_q ? arrive_entry_q : push_entry;

  // Slot 0 takes slot 1 on a replay and the incoming sample otherwise. The select comes from the early
  // replay_ready, and only the clock gate's enable waits for the replay itself.
  assign shift_select = replay_ready & slot_valid_q[1];
  assign next_head_entry = shift_select ? next_entry_q : incoming_entry;

  // A RAM word arrives early and a direct push late. Each load is written so that push enters last.
  assign arrive_to_head = arrive_q & ~kept_valid[0];
  assign arrive_to_next = arrive_q & kept_valid[0];
  assign slot_load[0] = pop | arrive_to_head | (direct & ~slot_valid_q[0]);
  assign slot_load[1] = arrive_to_next | (direct & slot_valid_q[0]);

  // The gates open on early terms only: replay_ready for a pop, arrive_q for a RAM word and a waiting sample
  // for a push. The late pop and push meet the registers' data enables instead.
  assign slot_open[0] = replay_ready | arrive_q | (push_possible & direct_open & ~slot_valid_q[0]);
  assign slot_open[1] = arrive_q | (push_possible & direct_open & slot_valid_q[0]);
  assign slot_valid_d[0] = kept_valid[0] | (slot_load[0] & incoming);
  assign slot_valid_d[1] = kept_valid[1] | slot_load[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ram_count_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      arrive_q <= 1'b0;
      slot_valid_q <= '0;
    end else begin
      count_q <= push ? count_q + 1'b1 : count_q - FILL_W'(pop);
      ram_count_q <= to_ram ? ram_count_read + 1'b1 : ram_count_read;
      if (to_ram) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      arrive_q <= read_issue;
      slot_valid_q <= slot_valid_d;
    end
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_rows
  // ENTRY NUMBERS OF THE RAM ROWS
  // The row at the write pointer is free unless the queue is full, so its entry number is written in every
  // such cycle and only the pointer waits for the push.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!full && write_ptr_q == PTR_W'(i)) begin
        entry_q[i] <= push_entry;
      end
    end
    if (read_issue) begin
      arrive_entry_q <= entry_q[read_ptr_q];
    end
  end
  end
  // SLOT REGISTERS
  logic head_clk;
  logic next_clk;

  cpa_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot_open[0]),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  cpa_clock_gate u_next_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (slot_open[1]),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  // The one-hot head entry needs no reset, because the lookup reads it only with a valid head.
  always_ff @(posedge head_clk) begin
    if (slot_load[0]) begin
      head_word_q <= shift_select ? next_word_q : incoming_word;
      head_entry_q <= next_head_entry;
      for (int e = 0; e < N; e++) begin
        head_onehot_q[e] <= next_head_entry == ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge next_clk) begin
    if (slot_load[1]) begin
      next_word_q <= incoming_word;
      next_entry_q <= incoming_entry;
    end
  end

  assign full = count_q == FILL_W'(DEPTH);
  assign head_valid = slot_valid_q[0];
  assign head_word = head_word_q;
  assign head_entry = head_entry_q;
  assign head_onehot = head_onehot_q;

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
      assert (!(push && full));
      assert (ram_count_q != FILL_W'(DEPTH));
      assert (!(pop && !slot_valid_q[0]));
      assert (!(incoming && kept_valid[1]));
      assert (!(push && pop));
      assert (!(pop && !replay_ready));
      assert (!(push && !push_possible));
      assert ((slot_load & ~slot_open) == '0);
    end
  end

  // FINE CLOCK GATES
  // In C0 the entry numbers are clocked in groups of eight rows. Only the group under the write pointer opens,
  // and only while a sample waits at the lookup and the queue has room, since the push decision is too late.
  if (FINE_CLOCK_GATES) begin : g_fine
    localparam int GROUP_ROWS = 8;
    localparam int GROUP_W = $clog2(GROUP_ROWS);
    localparam int GROUPS = DEPTH / GROUP_ROWS;

    logic [GROUPS-1:0]        group_open;
    logic [PTR_W-GROUP_W-1:0] write_group;

    assign write_group = write_ptr_q[PTR_W-1:GROUP_W];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_clk;

      assign group_open[group] = push_possible & ~full & (write_group == (PTR_W - GROUP_W)'(group));

      cpa_clock_gate u_group_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (group_open[group]),
        .test_mode (test_mode),
        .gated_clk (group_clk)
      );

      for (genvar row = group * GROUP_ROWS; row < (group + 1) * GROUP_ROWS; row++) begin : g_row
        logic [ENTRY_W-1:0] row_entry_q;

        always_ff @(posedge group_clk) begin
          if (write_ptr_q == PTR_W'(row)) begin
            row_entry_q <= push_entry;
          end
        end

        assign entry_q[row] = row_entry_q;
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue) begin
        arrive_entry_q <= entry_q[read_ptr_q];
      end
    end

    // writes inside open gates
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(to_ram && !group_open[write_group]));
      end
    end
  end

endmodule
