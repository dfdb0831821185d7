// Bank of the coarse-pixel atomic unit: pending table, combine pipeline and L2 drain.
module cpa_bank
  import cpa_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic [1:0]                    bank_id,
  input  logic                          smp_valid,
  input  logic [SMP_W-1:0]              smp_data,
  output logic                          smp_credit,
  output logic                          l2_valid,
  input  logic                          l2_ready,
  output logic [L2_W-1:0]               l2_data,
  output logic                          stat_combine,
  output logic                          stat_conflict,
  // The scan inputs are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          test_mode,
  output logic [BANK_SCAN_CHAINS-1:0]   scan_out
);

  localparam int N = PENDING_ENTRIES;
  localparam int CONFLICT_DEPTH = 64;
  localparam int WAITERS_W = $clog2(CONFLICT_DEPTH + 1);
  localparam int RAM_ENTRY_W = 5;          // the operand RAM has 32 rows at every table size

  typedef logic [N-1:0] vector_t;

  // RESET
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // INPUT FIFO
  logic             sample_valid;
  logic [SMP_W-1:0] sample_word;
  logic             sample_pop;

  cpa_bank_input u_input (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_credit (smp_credit),
    .head_valid (sample_valid),
    .head_word  (sample_word),
    .pop        (sample_pop)
  );

  // LOOKUP AND ALLOCATION
  logic                    queue_valid;
  logic [SMP_W-1:0]        queue_word;
  logic [ENTRY_W-1:0]      queue_entry;
  vector_t                 queue_onehot;
  logic                    queue_full;
  logic                    queue_push;
  logic [ENTRY_W-1:0]      queue_push_entry;
  logic                    queue_pop;
  logic                    queue_ready;
  logic                    drain_go;
  vector_t                 drain_onehot;
  logic [ENTRY_W-1:0]      drain_entry;
  logic                    order_empty;
  vector_t                 entry_free;
  vector_t                 entry_valid;
  vector_t                 entry_live;
  vector_t                 entry_idle;
  vector_t                 entry_unwaited;
  logic                    order_push;
  logic [ENTRY_W-1:0]      order_push_entry;
  logic                    read_need;          // stage R needs the operand RAM
  logic                    read_hold;
  logic                    issue;
  logic                    issue_first;
  logic                    issue_pipe;
  logic [ENTRY_W-1:0]      issue_entry;
  logic [COUNT_W-1:0]      issue_count;
  logic [SMP_W-1:0]        issue_word;
  logic                    retire;
  logic [ENTRY_W-1:0]      retire_entry;
  vector_t                 tag_read_onehot;
  logic [LOCAL_ADDR_W-1:0] tag_read;
  logic                    combined;
  logic                    conflicted;

  cpa_bank_lookup #(
    .WAITERS_W (WAITERS_W)
  ) u_lookup (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .sample_valid     (sample_valid),
    .sample_word      (sample_word),
    .sample_pop       (sample_pop),
    .queue_valid      (queue_valid),
    .queue_word       (queue_word),
    .queue_entry      (queue_entry),
    .queue_onehot     (queue_onehot),
    .queue_full       (queue_full),
    .queue_push       (queue_push),
    .queue_push_entry (queue_push_entry),
    .queue_pop        (queue_pop),
    .queue_ready      (queue_ready),
    .l2_ready         (l2_ready),
    .drain_go         (drain_go),
    .drain_onehot     (drain_onehot),
    .entry_free       (entry_free),
    .entry_valid      (entry_valid),
    .entry_live       (entry_live),
    .entry_idle       (entry_idle),
    .entry_unwaited   (entry_unwaited),
    .order_push       (order_push),
    .order_push_entry (order_push_entry),
    .read_need        (read_need),
    .read_hold        (read_hold),
    .issue            (issue),
    .issue_first      (issue_first),
    .issue_pipe       (issue_pipe),
    .issue_entry      (issue_entry),
    .issue_count      (issue_count),
    .issue_word       (issue_word),
    .retire           (retire),
    .retire_entry     (retire_entry),
    .tag_read_onehot  (tag_read_onehot),
    .tag_read         (tag_read),
    .combined         (combined),
    .conflicted       (conflicted)
  );

  // DRAIN ORDER
  cpa_bank_drain u_drain (
    .clk            (clk_core),
    .rst_n          (rst_n),
    `ifdef CPA_FINE_CLOCK_GATES .test_mode (test_mode), `endif
    .l2_ready       (l2_ready),
    .entry_valid    (entry_valid),
    .entry_live     (entry_live),
    .entry_idle     (entry_idle),
    .entry_unwaited (entry_unwaited),
    .read_need      (read_need),
    .push           (order_push),
    .push_entry     (order_push_entry),
    .entry_free     (entry_free),
    .order_empty    (order_empty),
    .head_onehot    (drain_onehot),
    .drain_go       (drain_go),
    .drain_entry    (drain_entry)
  );

  // CONFLICT QUEUE
  logic             cram_read_enable;
  logic [5:0]       cram_read_addr;
  logic [SMP_W-1:0] cram_read_data;
  logic             cram_write_enable;
  logic [5:0]       cram_write_addr;
  logic [SMP_W-1:0] cram_write_data;
  cpa_bank_conflict #(
    .DEPTH (CONFLICT_DEPTH)
  ) u_conflict (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .push             (queue_push),
    .push_possible    (sample_valid),
    .push_word        (sample_word),
    .push_entry       (queue_push_entry),
    .replay_ready     (queue_ready),
    .pop              (queue_pop),
    .full             (queue_full),
    .head_valid       (queue_valid),
    .head_word        (queue_word),
    .head_entry       (queue_entry),
    .head_onehot      (queue_onehot),
    .ram_read_enable  (cram_read_enable),
    .ram_read_addr    (cram_read_addr),
    .ram_read_data    (cram_read_data),
    .ram_write_enable (cram_write_enable),
    .ram_write_addr   (cram_write_addr),
    .ram_write_data   (cram_write_data)
  );

  cpa_conflict_ram u_conflict_ram (
    .clk          (clk_core),
    .read_enable  (cram_read_enable),
    .read_addr    (cram_read_addr),
    .read_data    (cram_read_data),
    .write_enable (cram_write_enable),
    .write_addr   (cram_write_addr),
    .write_data   (cram_write_data)
  );

  // PIPELINE CLOCK
  logic pipe_clk;
  logic r_valid_q;
  logic c1_valid_q;
  logic c2_valid_q;
  logic w_valid_q;

  // The gate opens for any waiting sample or replay, not for the issue decision itself, which ends the lookup
  // and would reach the gate too late. Stage registers load only on issue or carry their own valid bits.
  cpa_clock_gate u_pipe_gate (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .enable    (sample_valid | queue_valid | r_valid_q | c1_valid_q | c2_valid_q | w_valid_q),
    .test_mode (test_mode),
    .gated_clk (pipe_clk)
  );

  // STAGE R
  logic                    r_first_q;
  logic                    r_pipe_q;
  logic [ENTRY_W-1:0]      r_entry_q;
  logic [COUNT_W-1:0]      r_count_q;
  logic [SMP_W-1:0]        r_word_q;
  logic [OPERAND_W-1:0]    r_operand;
  logic [OPCODE_W-1:0]     r_opcode;
  logic [LOCAL_ADDR_W-1:0] r_addr;
  logic                    r_advance;
  logic                    r_same_c1;
  logic                    r_same_c2;
  logic                    r_same_w;
  logic                    r_read;

  assign r_operand = r_word_q[SMP_OPERAND_LSB +: OPERAND_W];
  assign r_opcode = r_word_q[SMP_OPCODE_LSB +: OPCODE_W];
  assign r_addr = r_word_q[SMP_ADDR_LSB +: LOCAL_ADDR_W];
  assign r_advance = r_valid_q & ~read_hold;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (!read_hold) begin
      r_valid_q <= issue;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (issue) begin
      r_first_q <= issue_first;
      r_pipe_q <= issue_pipe;
      r_entry_q <= issue_entry;
      r_count_q <= issue_count;
      r_word_q <= issue_word;
    end
  end

  // OPERAND SOURCE
  // A combine takes the entry value from the youngest write in flight to its entry: the operation one
  // stage ahead (chained inside the combine unit), the one two ahead (stage W), or the one written at the
  // edge of its own read, whose RAM read data is undefined and which is kept in last_value_q. The values of
  // the two writes before that are kept too (hist1_value_q, hist2_value_q), so that a combine on one of the
  // last five operations' entries never reads the RAM. Words hit in turn, four or five apart, keep an entry
  // each after a block, and with these reads they would need the read port in every cycle.
  logic                    c1_first_q;
  logic                    c1_pipe_q;
  logic [ENTRY_W-1:0]      c1_entry_q;
  logic [COUNT_W-1:0]      c1_count_q;
  logic [OPCODE_W-1:0]     c1_opcode_q;
  logic [OPERAND_W-1:0]    c1_operand_q;
  logic                    c1_chain_q;
  logic                    c1_from_w_q;
  logic                    c1_from_last_q;
  logic                    c1_from_d1_q;
  logic                    c1_from_d2_q;
  logic [1:0]              c1_hist_sel_q;
  logic                    done1_write_q;
  logic                    done2_write_q;
  logic [ENTRY_W-1:0]      done1_entry_q;
  logic [ENTRY_W-1:0]      done2_entry_q;
  logic [OPERAND_W-1:0]    hist1_value_q;
  logic [OPERAND_W-1:0]    hist2_value_q;
  logic                    r_same_d1;
  logic                    r_same_d2;
  logic [1:0]              r_hist_sel;
  logic                    c2_pipe_q;
  logic [ENTRY_W-1:0]      c2_entry_q;
  logic [COUNT_W-1:0]      c2_count_q;
  logic [OPCODE_W-1:0]     c2_opcode_q;
  logic                    w_pipe_q;
  logic [ENTRY_W-1:0]      w_entry_q;
  logic [COUNT_W-1:0]      w_count_q;
  logic [OPCODE_W-1:0]     w_opcode_q;
  logic [OPERAND_W-1:0]    w_value;
  logic                    w_write;
  logic [OPERAND_W-1:0]    last_value_q;

  assign w_write = w_valid_q & ~w_pipe_q;
  assign r_same_c1 = c1_valid_q & (c1_entry_q == r_entry_q);
  assign r_same_c2 = c2_valid_q & (c2_entry_q == r_entry_q);
  assign r_same_w = w_write & (w_entry_q == r_entry_q);
  assign r_same_d1 = done1_write_q & (done1_entry_q == r_entry_q);
  assign r_same_d2 = done2_write_q & (done2_entry_q == r_entry_q);
  assign r_hist_sel = r_same_d1 ? {1'b0, w_write} : 2'(done1_write_q) + 2'(w_write);

  // A combine that takes its entry value from a write in flight leaves the read port to the drain. One that
  // needs the RAM takes the port from the drain while the drain has a credit, and stalls the lookup otherwise.
  assign read_need = r_valid_q & ~r_first_q & ~r_same_c1 & ~r_same_c2 & ~r_same_w & ~r_same_d1 & ~r_same_d2;
  assign r_read = read_need & ~drain_go;

  // OPERAND RAM
  // A combine in R that loses the read port to the drain holds there, and the lookup stalls.
  logic [OPERAND_RAM_W-1:0] oram_read_data;
  logic [OPERAND_RAM_W-1:0] oram_write_data;

  assign oram_write_data = {w_count_q, w_opcode_q, w_value};

  cpa_operand_ram u_operand_ram (
    .clk          (clk_core),
    .read_enable  (drain_go | r_read),
    .read_addr    (RAM_ENTRY_W'(drain_go ? drain_entry : r_entry_q)),
    .read_data    (oram_read_data),
    .write_enable (w_write),
    .write_addr   (RAM_ENTRY_W'(w_entry_q)),
    .write_data   (oram_write_data)
  );

  // STAGES C1, C2 AND W
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
      c2_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      done1_write_q <= 1'b0;
      done2_write_q <= 1'b0;
    end else begin
      done1_write_q <= w_write;
      done2_write_q <= done1_write_q;
      done1_entry_q <= w_entry_q;
      done2_entry_q <= done1_entry_q;
      c1_valid_q <= r_advance;
      c2_valid_q <= c1_valid_q;
      w_valid_q <= c2_valid_q;
    end
  end

  always_ff @(posedge pipe_clk) begin
    c1_first_q <= r_first_q;
    c1_pipe_q <= r_pipe_q;
    c1_entry_q <= r_entry_q;
    c1_count_q <= r_count_q;
    c1_opcode_q <= r_opcode;
    c1_operand_q <= r_operand;
    c1_chain_q <= r_same_c1;
    c1_from_w_q <= r_same_c2;
    c1_from_last_q <= r_same_w;
    c1_from_d1_q <= r_same_d1;
    c1_from_d2_q <= r_same_d2;
    c1_hist_sel_q <= r_hist_sel;
    c2_pipe_q <= c1_pipe_q;
    c2_entry_q <= c1_entry_q;
    c2_count_q <= c1_count_q;
    c2_opcode_q <= c1_opcode_q;
    w_pipe_q <= c2_pipe_q;
    w_entry_q <= c2_entry_q;
    w_count_q <= c2_count_q;
    w_opcode_q <= c2_opcode_q;
    if (w_write) begin
      last_value_q <= w_value;
      hist1_value_q <= last_value_q;
      hist2_value_q <= hist1_value_q;
    end
  end

  logic [OPERAND_W-1:0] c1_entry_value;
  logic                 combine_w_valid;

  always_comb begin
    if (c1_from_w_q) begin
      c1_entry_value = w_value;
    end else if (c1_from_last_q) begin
      c1_entry_value = last_value_q;
    end else if (c1_from_d1_q || c1_from_d2_q) begin
      c1_entry_value = (c1_hist_sel_q == 2'd0) ? last_value_q : (c1_hist_sel_q == 2'd1) ? hist1_value_q : hist2_value_q;
    end else begin
      c1_entry_value = oram_read_data[ORAM_OPERAND_LSB +: OPERAND_W];
    end
  end

  cpa_bank_combine u_combine (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .c1_valid       (c1_valid_q),
    .c1_opcode      (c1_opcode_q),
    .c1_operand     (c1_operand_q),
    .c1_entry_value (c1_entry_value),
    .c1_first       (c1_first_q),
    .c1_chain       (c1_chain_q),
    .w_valid        (combine_w_valid),
    .w_value        (w_value)
  );

  assign retire = w_valid_q;
  assign retire_entry = w_entry_q;

  // DRAIN READ
  // The word of a drain from the RAM is read at the edge that ends the drain's cycle and leaves for the
  // drain register one cycle later, with the tag still in place.
  logic    drain_read_q;
  vector_t drain_read_onehot_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drain_read_q <= 1'b0;
    end else begin
      drain_read_q <= drain_go;
    end
  end

  always_ff @(posedge clk_core) begin
    if (drain_go) begin
      drain_read_onehot_q <= drain_onehot;
    end
  end

  assign tag_read_onehot = drain_read_onehot_q;

  // L2 WORD
  logic                     arrive;
  logic [L2_PARITY_LSB-1:0] arrive_word;

  assign arrive = drain_read_q | (r_valid_q & r_pipe_q);

  always_comb begin
    if (drain_read_q) begin
      arrive_word = {oram_read_data[ORAM_COUNT_LSB +: COUNT_W], tag_read, bank_id,
                     oram_read_data[ORAM_OPCODE_LSB +: OPCODE_W],
                     oram_read_data[ORAM_OPERAND_LSB +: OPERAND_W]};
    end else begin
      arrive_word = {COUNT_W'(1), r_addr, bank_id, r_opcode, r_operand};
    end
  end

  cpa_bank_output u_output (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .arrive      (arrive),
    .arrive_word (arrive_word),
    .l2_ready    (l2_ready),
    .l2_valid    (l2_valid),
    .l2_data     (l2_data)
  );

  // STATISTICS
  logic stat_combine_q;
  logic stat_conflict_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stat_combine_q <= 1'b0;
      stat_conflict_q <= 1'b0;
    end else begin
      stat_combine_q <= combined;
      stat_conflict_q <= conflicted;
    end
  end

  assign stat_combine = stat_combine_q;
  assign stat_conflict = stat_conflict_q;

  // CHECKS
  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n && reset_seen) begin
      assert (combine_w_valid == w_valid_q);
      assert (!(drain_read_q && r_valid_q && r_pipe_q));
      assert (!(issue && !(sample_valid || queue_valid)));
    end
  end

endmodule
