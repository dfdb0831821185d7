// Pending-table lookup and allocation, stage L of the bank.
module cpa_bank_lookup
  import cpa_pkg::*;
#(
  parameter int WAITERS_W = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // sample at the head of the input FIFO
  input  logic                       sample_valid,
  input  logic [SMP_W-1:0]           sample_word,
  output logic                       sample_pop,

  // conflict queue
  input  logic                       queue_valid,
  input  logic [SMP_W-1:0]           queue_word,
  input  logic [ENTRY_W-1:0]         queue_entry,
  input  logic [PENDING_ENTRIES-1:0] queue_onehot,
  input  logic                       queue_full,
  output logic                       queue_push,
  output logic [ENTRY_W-1:0]         queue_push_entry,
  output logic                       queue_pop,
  output logic                       queue_ready,

  // drain
  input  logic                       l2_ready,
  input  logic                       drain_go,
  input  logic [PENDING_ENTRIES-1:0] drain_onehot,
  input  logic [PENDING_ENTRIES-1:0] entry_free,
  output logic [PENDING_ENTRIES-1:0] entry_valid,
  output logic [PENDING_ENTRIES-1:0] entry_live,
  output logic [PENDING_ENTRIES-1:0] entry_idle,
  output logic [PENDING_ENTRIES-1:0] entry_unwaited,
  output logic                       order_push,
  output logic [ENTRY_W-1:0]         order_push_entry,

  // pipeline
  input  logic                       read_need,          // stage R needs the operand RAM
  output logic                       read_hold,
  output logic                       issue,
  output logic                       issue_first,
  output logic                       issue_pipe,         // leaves for L2 from the pipeline
  output logic [ENTRY_W-1:0]         issue_entry,
  output logic [COUNT_W-1:0]         issue_count,
  output logic [SMP_W-1:0]           issue_word,
  input  logic                       retire,             // stage W finishes an operation
  input  logic [ENTRY_W-1:0]         retire_entry,
  input  logic [PENDING_ENTRIES-1:0] tag_read_onehot,
  output logic [LOCAL_ADDR_W-1:0]    tag_read,
  output logic                       combined,
  output logic                       conflicted
);

  localparam int N = PENDING_ENTRIES;
  localparam int INFLIGHT_W = 3;           // stages R, C1, C2 and W hold at most four
  localparam int LEVELS = $clog2(N);

  typedef logic [N-1:0] vector_t;

  // ENTRY STATE
  vector_t                  valid_q;       // tag valid
  vector_t                  live_q;        // content not yet drained
  logic [LOCAL_ADDR_W-1:0]  tag_q [N];
  logic [OPCODE_W-1:0]      class_q [N];
  logic [COUNT_W-1:0]       count_q [N];
  logic [WAITERS_W-1:0]     waiters_q [N];
  logic [INFLIGHT_W-1:0]    inflight_q [N];
  vector_t                  idle_q;        // inflight_q is zero
  vector_t                  unwaited_q;    // waiters_q is zero

  // SAMPLE FIELDS
  logic [LOCAL_ADDR_W-1:0] sample_addr;
  logic [OPCODE_W-1:0]     sample_opcode;
  logic [OPCODE_W-1:0]     queue_opcode;

  assign sample_addr = sample_word[SMP_ADDR_LSB +: LOCAL_ADDR_W];
  assign sample_opcode = sample_word[SMP_OPCODE_LSB +: OPCODE_W];
  assign queue_opcode = queue_word[SMP_OPCODE_LSB +: OPCODE_W];

  // ONE-HOT TO BINARY
  function automatic logic [ENTRY_W-1:0] encode(input vector_t onehot);
    logic [ENTRY_W-1:0] index;
    for (int b = 0; b < ENTRY_W; b++) begin
      vector_t select;
      for (int e = 0; e < N; e++) begin
        select[e] = e[b];
      end
      index[b] = |(onehot & select);
    end
    return index;
  endfunction

  // COUNT FULL
  vector_t count_full;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      count_full[e] = &count_q[e];
    end
  end

  // HEAD MASK
  // While l2_ready is high the head of the drain order leaves the match, whether or not it can drain yet, and
  // keeps its content until the drain reads it. A sample on its address then takes a new entry behind it
  // instead of queueing. A head with waiters keeps its tag, so a sample on its address queues behind them.
  vector_t maskable;

  assign maskable = drain_onehot & unwaited_q;

  // MATCH AND CLASSIFICATION
  // Each entry's right to take a combine is formed from registered state beside the tag compare. While
  // l2_ready is high the head of the drain order takes no combine, so a hot head still drains. The hit
  // and combine decisions are made for both values of l2_ready, which arrives late, and l2_ready picks
  // one at the end. Tags are unique, so the per-entry vectors can use the unmasked match.
  vector_t match;
  vector_t combine_ok;
  logic    hit_held;
  logic    hit_ready;
  logic    combine_held;
  logic    combine_ready;
  logic    hit;
  logic    combine_hit;

  vector_t tag_same;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      tag_same[e] = tag_q[e] == sample_addr;
      match[e] = valid_q[e] & tag_same[e];
      combine_ok[e] = live_q[e] & unwaited_q[e] & ~count_full[e] & (class_q[e] == sample_opcode);
    end
  end

  assign hit_held = |match;
  assign hit_ready = |(match & ~maskable);
  assign combine_held = |(match & combine_ok);
  assign combine_ready = |(match & combine_ok & ~drain_onehot);
  assign hit = l2_ready ? hit_ready : hit_held;
  assign combine_hit = l2_ready ? combine_ready : combine_held;

  // LOWEST FREE ENTRY
  // A parallel prefix OR keeps the pick at log2(N) levels.
  vector_t free_below [LEVELS + 1];
  vector_t pick;
  logic    any_free;

  always_comb begin
    free_below[0] = entry_free;
    for (int level = 0; level < LEVELS; level++) begin
      for (int e = 0; e < N; e++) begin
        if (e >= (1 << level)) begin
          free_below[level + 1][e] = free_below[level][e] | free_below[level][e - (1 << level)];
        end else begin
          free_below[level + 1][e] = free_below[level][e];
        end
      end
    end
    pick[0] = entry_free[0];
    for (int e = 1; e < N; e++) begin
      pick[e] = entry_free[e] & ~free_below[LEVELS][e - 1];
    end
  end

  assign any_free = free_below[LEVELS][N - 1];

  // REPLAY
  // The conflict-queue head replays into its entry in one of two ways. Once the entry has drained, the
  // replay takes it anew with a count of 1 and puts it in the drain order again (fresh). While the entry
  // is live with the replay's class and a count that is not full, the replay combines into it (join), as
  // a sample would: the entry already holds every earlier operation of its address, and every later one
  // waits behind the replay. A join never goes into the drain-order head, so that a hot head still
  // drains, and l2_ready stays off the replay, which a late select cost the lookup some 500 cells. A join
  // that waits for the head to drain holds back only the samples that hit its entry. They would otherwise
  // queue behind it one by one and fill the conflict queue with one address.
  vector_t join_ok;
  logic    replay_fresh;
  logic    join_held;
  logic    join_ready;
  logic    queue_hit;                      // the sample hits the replay's entry

  always_comb begin
    for (int e = 0; e < N; e++) begin
      join_ok[e] = live_q[e] & ~count_full[e] & (class_q[e] == queue_opcode);
    end
  end

  assign replay_fresh = queue_valid & |(queue_onehot & valid_q & ~live_q);
  assign join_held = queue_valid & |(queue_onehot & join_ok);
  assign join_ready = join_held & ~|(queue_onehot & drain_onehot);
  assign queue_hit = |(match & queue_onehot);

  // ACTION
  // Replays and the read-port stall come from registered state and are known early. The sample's own
  // action waits for the match. A sample waits while a replay can issue, and the data selects use
  // replay_ready, because nothing issues in a cycle that the read port stalls.
  logic replay_ready;
  logic replay;
  logic sample_turn;
  logic pipe;
  logic head_same;                         // the sample's address is the head's, live but out of the match
  logic take_combine;
  logic take_conflict;
  logic take_alloc;

  // PIPELINE PATH
  // With l2_ready high a sample that misses leaves from the pipeline unless the drain sends a word in that cycle
  // or the head of the drain order, which has left the match, holds its address. Only those samples take an
  // entry, so the drain order empties once the entries left from a block have drained. Before, a sample took an
  // entry whenever the order held one, the order never emptied while traffic lasted, and every sample of words
  // hit in turn needed the read port, as a combine or as a drain.
  assign head_same = |(drain_onehot & live_q & tag_same);

  assign read_hold = drain_go & read_need;
  assign replay_ready = replay_fresh | join_ready;
  assign replay = replay_ready & ~read_hold;
  assign sample_turn = sample_valid & ~read_hold & ~replay_ready;
  assign pipe = l2_ready & ~drain_go & ~head_same;

  assign take_combine = sample_turn & combine_hit;
  assign take_conflict = sample_turn & hit & ~combine_hit & ~queue_full & ~(join_held & queue_hit);
  assign take_alloc = sample_turn & ~hit & any_free;

  assign sample_pop = take_combine | take_conflict | take_alloc;
  assign queue_push = take_conflict;
  assign queue_push_entry = encode(match);
  assign queue_pop = replay;
  assign queue_ready = replay_ready;
  assign order_push = (replay & replay_fresh) | (take_alloc & ~pipe);
  assign order_push_entry = replay_ready ? queue_entry : encode(pick);
  assign combined = take_combine | (replay & ~replay_fresh);
  assign conflicted = take_conflict;

  // ISSUE TO STAGE R
  // A combine and a join read the count of one entry through one select, the replay's entry or the matching
  // one, since they never meet in a cycle.
  vector_t            count_select;
  logic [COUNT_W-1:0] selected_count;

  assign count_select = replay_ready ? queue_onehot : match;

  always_comb begin
    selected_count = '0;
    for (int e = 0; e < N; e++) begin
      selected_count |= count_q[e] & {COUNT_W{count_select[e]}};
    end
  end

  assign issue = replay | take_combine | take_alloc;
  assign issue_first = replay_ready ? replay_fresh : ~take_combine;
  assign issue_pipe = take_alloc & pipe;
  assign issue_entry = replay_ready ? queue_entry : (hit ? encode(match) : encode(pick));
  assign issue_count = (replay_ready ? ~replay_fresh : take_combine) ? selected_count + 1'b1 : COUNT_W'(1);
  assign issue_word = replay_ready ? queue_word : sample_word;

  // ENTRY UPDATES
  // The lowest free entry takes the sample's tag, class and count whether or not the sample allocates,
  // and the drained entry at the conflict-queue head takes its replay's class and count even in a cycle
  // that the read port stalls. Neither entry's fields are read before it becomes live, so this keeps the
  // late decisions off these enables.
  vector_t write_new;
  vector_t alloc;
  vector_t settle;
  vector_t combine;
  vector_t enqueue;
  vector_t dequeue;
  vector_t refill;                         // class and count of a fresh replay, written early
  vector_t joined;                         // count of a join
  vector_t retire_onehot;
  vector_t drained;
  vector_t head_mask;
  logic [WAITERS_W-1:0] waiters_selected;
  logic [WAITERS_W-1:0] waiters_fewer;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      retire_onehot[e] = retire & (retire_entry == ENTRY_W'(e));
    end
  end

  assign write_new = pick & {N{sample_valid}};
  assign alloc = pick & {N{take_alloc}};
  assign settle = alloc & {N{~pipe}};
  assign combine = match & {N{take_combine}};
  assign enqueue = match & {N{take_conflict}};
  assign dequeue = queue_onehot & {N{replay}};
  assign refill = queue_onehot & {N{replay_fresh}};
  assign joined = queue_onehot & {N{replay & ~replay_fresh}};
  assign drained = drain_onehot & {N{drain_go}};
  assign head_mask = maskable & {N{l2_ready}};

  always_comb begin
    waiters_selected = '0;
    for (int e = 0; e < N; e++) begin
      waiters_selected |= waiters_q[e] & {WAITERS_W{queue_onehot[e]}};
    end
    waiters_fewer = waiters_selected - 1'b1;
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      live_q <= '0;
      idle_q <= '1;
      unwaited_q <= '1;
      for (int e = 0; e < N; e++) begin
        waiters_q[e] <= '0;
        inflight_q[e] <= '0;
      end
    end else begin
      valid_q <= (valid_q & ~head_mask) | settle;
      live_q <= (live_q & ~drained) | settle | dequeue;
      for (int e = 0; e < N; e++) begin
        if (enqueue[e]) begin
          waiters_q[e] <= waiters_q[e] + 1'b1;
          unwaited_q[e] <= 1'b0;
        end else if (dequeue[e]) begin
          waiters_q[e] <= waiters_fewer;
          unwaited_q[e] <= waiters_fewer == '0;
        end
        if (alloc[e] | combine[e] | dequeue[e]) begin
          inflight_q[e] <= inflight_q[e] + 1'b1 - INFLIGHT_W'(retire_onehot[e]);
          idle_q[e] <= 1'b0;
        end else if (retire_onehot[e]) begin
          inflight_q[e] <= inflight_q[e] - 1'b1;
          idle_q[e] <= inflight_q[e] == INFLIGHT_W'(1);
        end
      end
    end
  end
  end
  // TAGS, CLASSES AND COUNTS
  logic table_clk;

  cpa_clock_gate u_table_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sample_valid | queue_valid),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );
  if (!FINE_CLOCK_GATES) begin : g_coarse_fields
  always_ff @(posedge table_clk) begin
    for (int e = 0; e < N; e++) begin
      if (write_new[e]) begin
        tag_q[e] <= sample_addr;
      end
      if (refill[e]) begin
        class_q[e] <= queue_opcode;
      end else if (write_new[e]) begin
        class_q[e] <= sample_opcode;
      end
      if (combine[e] | joined[e]) begin
        count_q[e] <= selected_count + 1'b1;
      end else if (write_new[e] | refill[e]) begin
        count_q[e] <= COUNT_W'(1);
      end
    end
  end
  end
  // DRAIN ADDRESS
  always_comb begin
    tag_read = '0;
    for (int e = 0; e < N; e++) begin
      tag_read |= tag_q[e] & {LOCAL_ADDR_W{tag_read_onehot[e]}};
    end
  end

  assign entry_valid = valid_q;
  assign entry_live = live_q;
  assign entry_idle = idle_q;
  assign entry_unwaited = unwaited_q;

  // CHECKS
  vector_t idle_check;
  vector_t unwaited_check;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      idle_check[e] = inflight_q[e] == '0;
      unwaited_check[e] = waiters_q[e] == '0;
    end
  end

  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((match & (match - 1'b1)) == '0);
      assert (!(take_conflict && (match & combine_ok & ~head_mask) != '0));
      assert (!(replay_fresh && join_held));
      assert ((joined & drain_onehot) == '0);
      assert (!(sample_pop && replay_ready));
      assert (!(take_combine && queue_valid && queue_hit));
      assert (idle_q == idle_check);
      assert (unwaited_q == unwaited_check);
      for (int e = 0; e < N; e++) begin
        assert (!(retire_onehot[e] && inflight_q[e] == '0));
        assert (!((alloc[e] | combine[e] | dequeue[e]) && !retire_onehot[e]
                  && inflight_q[e] == INFLIGHT_W'(4)));
        assert (!(dequeue[e] && waiters_q[e] == '0));
        assert (!(enqueue[e] && &waiters_q[e]));
      end
    end
  end

  // FINE CLOCK GATES
  // In C0 each entry has two gates. They open for the lowest free entry while a sample waits, for the replay's
  // entry, for an entry that the sample could combine into or queue behind going by class and state, and for the
  // retiring entry. The tag compare is too late for a gate and stays on the data enables.
  if (FINE_CLOCK_GATES) begin : g_fine
    vector_t combine_open;
    vector_t enqueue_open;
    vector_t fields_open;
    vector_t state_open;
    vector_t replay_open;

    assign replay_open = queue_onehot & {N{replay_ready}};

    assign combine_open = combine_ok & {N{sample_valid}};
    assign enqueue_open = valid_q & (~combine_ok | drain_onehot) & {N{sample_valid & ~queue_full}};
    assign fields_open = write_new | replay_open | combine_open;
    assign state_open = write_new | replay_open | combine_open | enqueue_open | retire_onehot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        live_q <= '0;
        idle_q <= '1;
        unwaited_q <= '1;
      end else begin
        valid_q <= (valid_q & ~head_mask) | settle;
        live_q <= (live_q & ~drained) | settle | dequeue;
        for (int e = 0; e < N; e++) begin
          if (enqueue[e]) begin
            unwaited_q[e] <= 1'b0;
          end else if (dequeue[e]) begin
            unwaited_q[e] <= waiters_fewer == '0;
          end
          if (alloc[e] | combine[e] | dequeue[e]) begin
            idle_q[e] <= 1'b0;
          end else if (retire_onehot[e]) begin
            idle_q[e] <= inflight_q[e] == INFLIGHT_W'(1);
          end
        end
      end
    end

    for (genvar e = 0; e < N; e++) begin : g_entry
      logic                    fields_clk;
      logic                    state_clk;
      logic [LOCAL_ADDR_W-1:0] entry_tag_q;
      logic [OPCODE_W-1:0]     entry_class_q;
      logic [COUNT_W-1:0]      entry_count_q;
      logic [WAITERS_W-1:0]    entry_waiters_q;
      logic [INFLIGHT_W-1:0]   entry_inflight_q;

      // The enable already implies the table gate's, so this gate takes the core clock and not the table
      // clock. A second gate level in series left these registers 60 ps late in the tree.
      cpa_clock_gate u_fields_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (fields_open[e]),
        .test_mode (test_mode),
        .gated_clk (fields_clk)
      );

      cpa_clock_gate u_state_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (state_open[e]),
        .test_mode (test_mode),
        .gated_clk (state_clk)
      );

      always_ff @(posedge fields_clk) begin
        if (write_new[e]) begin
          entry_tag_q <= sample_addr;
        end
        if (refill[e]) begin
          entry_class_q <= queue_opcode;
        end else if (write_new[e]) begin
          entry_class_q <= sample_opcode;
        end
        if (combine[e] | joined[e]) begin
          entry_count_q <= selected_count + 1'b1;
        end else if (write_new[e] | refill[e]) begin
          entry_count_q <= COUNT_W'(1);
        end
      end

      always_ff @(posedge state_clk) begin
        if (!rst_n) begin
          entry_waiters_q <= '0;
          entry_inflight_q <= '0;
        end else begin
          if (enqueue[e]) begin
            entry_waiters_q <= entry_waiters_q + 1'b1;
          end else if (dequeue[e]) begin
            entry_waiters_q <= waiters_fewer;
          end
          if (alloc[e] | combine[e] | dequeue[e]) begin
            entry_inflight_q <= entry_inflight_q + 1'b1 - INFLIGHT_W'(retire_onehot[e]);
          end else if (retire_onehot[e]) begin
            entry_inflight_q <= entry_inflight_q - 1'b1;
          end
        end
      end

      assign tag_q[e] = entry_tag_q;
      assign class_q[e] = entry_class_q;
      assign count_q[e] = entry_count_q;
      assign waiters_q[e] = entry_waiters_q;
      assign inflight_q[e] = entry_inflight_q;
    end

    // writes inside open gates
    always @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (((write_new | refill | combine | joined) & ~fields_open) == '0);
        assert (((alloc | combine | enqueue | dequeue | retire_onehot) & ~state_open) == '0);
      end
    end
  end

endmodule
