// Self-checking unit testbench of the bank against a per-address scoreboard.
module cpa_bank_tb;
  import cpa_pkg::*;

  localparam int N = PENDING_ENTRIES;
  localparam int DRAIN_BOUND = 6 * N;
  localparam int REPORT_LIMIT = 20;
  localparam logic [1:0] BANK = 2'd2;
  localparam int STREAM_SAMPLES = 2000;
  localparam int HEAD_WAIT_BOUND = 16;
  localparam int CREDITS = 16;
  localparam int HEAD_CYCLES = 5;
  localparam int TENURE_TOP = 31;           // the tenure flop saturates
  localparam int unsigned NO_SAMPLE = '1;

  // DUT
  logic                        clk;
  logic                        rst_core_n;
  logic                        smp_valid;
  logic [SMP_W-1:0]            smp_data;
  logic                        smp_credit;
  logic                        l2_valid;
  logic                        l2_ready;
  logic [L2_W-1:0]             l2_data;
  logic                        stat_combine;
  logic                        stat_conflict;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  cpa_bank u_dut (
    .clk_core      (clk),
    .rst_core_n    (rst_core_n),
    .bank_id       (BANK),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_credit    (smp_credit),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_data       (l2_data),
    .stat_combine  (stat_combine),
    .stat_conflict (stat_conflict),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .test_mode     (1'b0),
    .scan_out      (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // SCOREBOARD
  typedef struct packed {
    logic [3:0]  opcode;
    logic [31:0] operand;
  } operation_t;

  operation_t  expected [int unsigned][$];
  int          errors;
  int          checks;
  int          sent;
  int          words;
  int          folded;
  int          combines;
  int          conflicts;
  int          credits;
  int          outstanding;
  longint      cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] fold(input logic [3:0] opcode, input logic [31:0] a, input logic [31:0] b);
    case (opcode)
      OP_ADD:   return a + b;
      OP_AND:   return a & b;
      OP_OR:    return a | b;
      OP_XOR:   return a ^ b;
      OP_SMIN:  return ($signed(b) < $signed(a)) ? b : a;
      OP_SMAX:  return ($signed(b) > $signed(a)) ? b : a;
      OP_UMIN:  return (b < a) ? b : a;
      OP_UMAX:  return (b > a) ? b : a;
      default:  return b;
    endcase
  endfunction

  // Check one L2 word against the oldest operations of its address.
  task automatic check_word(input logic [L2_W-1:0] word);
    logic [31:0]       operand;
    logic [3:0]        opcode;
    logic [29:0]       address;
    logic [9:0]        count;
    logic [31:0]       value;
    int unsigned       key;
    logic [3:0]        parity;

    operand = word[L2_OPERAND_LSB +: 32];
    opcode = word[L2_OPCODE_LSB +: 4];
    address = word[L2_ADDR_LSB +: 30];
    count = word[L2_COUNT_LSB +: 10];
    key = 32'(address[29:2]);
    words++;
    checks++;
    for (int i = 0; i < 4; i++) begin
      parity[i] = ^word[19 * i +: 19];
    end
    if (parity != word[L2_PARITY_LSB +: 4]) begin
      fail($sformatf("parity %h, expected %h", word[L2_PARITY_LSB +: 4], parity));
    end
    if (address[1:0] != BANK) begin
      fail($sformatf("address %h is not in bank %0d", address, BANK));
    end
    if (count == 0) begin
      fail("count 0");
      return;
    end
    if (!expected.exists(key) || expected[key].size() < int'(count)) begin
      fail($sformatf("address %h: count %0d, but %0d operations outstanding", address, count,
                     expected.exists(key) ? expected[key].size() : 0));
      return;
    end
    value = expected[key][0].operand;
    for (int i = 0; i < int'(count); i++) begin
      if (expected[key][i].opcode != opcode) begin
        fail($sformatf("address %h: opcode %0d, operation %0d of the fold has %0d", address, opcode, i,
                       expected[key][i].opcode));
        return;
      end
      if (i > 0) begin
        value = fold(opcode, value, expected[key][i].operand);
      end
    end
    if (value != operand) begin
      fail($sformatf("address %h opcode %0d count %0d: operand %h, expected %h", address, opcode, count,
                     operand, value));
    end
    if (count > 1) begin
      folded++;
    end
    for (int i = 0; i < int'(count); i++) begin
      void'(expected[key].pop_front());
    end
    outstanding -= int'(count);
  endtask

  // STIMULUS
  // Everything is driven at the falling edge. A transfer is recorded there when l2_valid and the
  // l2_ready just chosen are both high, since both hold until the rising edge that takes the word.
  operation_t  send_operation [$];
  int unsigned send_address [$];
  int          ready_percent;
  int          send_percent;
  int          ready_script [$];
  longint      transfer_cycles [$];
  longint      ready_high_since;       // first cycle of the current run of l2_ready high
  bit          measure_latency;
  longint      latency_start;
  int          latency;

  task automatic queue_sample(input int unsigned address, input logic [3:0] opcode, input logic [31:0] operand);
    send_address.push_back(address);
    send_operation.push_back({opcode, operand});
  endtask

  always @(negedge clk) begin
    if (!rst_core_n) begin
      smp_valid <= 1'b0;
      l2_ready <= 1'b0;
    end else begin
      logic ready;

      if (smp_credit) begin
        credits++;
      end
      combines += int'(stat_combine);
      conflicts += int'(stat_conflict);

      if (ready_script.size() != 0) begin
        ready = ready_script.pop_front() != 0;
      end else begin
        ready = ($urandom_range(99) < ready_percent);
      end
      l2_ready <= ready;
      if (!ready) begin
        ready_high_since = -1;
      end else if (ready_high_since < 0) begin
        ready_high_since = cycle;
      end
      if (measure_latency && latency_start >= 0 && l2_valid) begin
        latency = int'(cycle - latency_start);
        measure_latency = 0;
      end
      if (l2_valid && ready) begin
        check_word(l2_data);
        transfer_cycles.push_back(cycle);
      end

      smp_valid <= 1'b0;
      if (send_address.size() != 0 && credits > 0 && $urandom_range(99) < send_percent) begin
        int unsigned address;
        operation_t  operation;

        address = send_address.pop_front();
        operation = send_operation.pop_front();
        if (address != NO_SAMPLE) begin
          smp_valid <= 1'b1;
          smp_data <= {operation.opcode, 28'(address), operation.operand};
          expected[address].push_back(operation);
          credits--;
          sent++;
          outstanding++;
          if (measure_latency && latency_start < 0) begin
            latency_start = cycle;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DRAIN BOUND
  // An entry's wait counts from when it joined the drain order or from when l2_ready last rose, whichever
  // is later, to the cycle its word is at the port, two cycles after the drain takes it.
  longint joined [N];
  int     bound_checks;
  longint worst_wait;

  always @(posedge clk) begin
    if (rst_core_n && u_dut.rst_n) begin
      if (u_dut.drain_go && ready_high_since >= 0) begin
        longint since;
        longint wait_cycles;

        since = (joined[u_dut.drain_entry] > ready_high_since) ? joined[u_dut.drain_entry] : ready_high_since;
        wait_cycles = cycle + 2 - since;
        bound_checks++;
        if (wait_cycles > worst_wait) begin
          worst_wait = wait_cycles;
        end
        if (wait_cycles > DRAIN_BOUND) begin
          fail($sformatf("entry %0d reached the port %0d cycles after it joined the drain order",
                         u_dut.drain_entry, wait_cycles));
        end
      end
      if (u_dut.order_push) begin
        joined[u_dut.order_push_entry] <= cycle;
      end
    end
  end

  // HEAD WAIT
  // The head of the drain order takes no combine while l2_ready is high, so it waits for the operations already
  // in flight to it, at most four cycles, and for combines in R that take the read port on the drain's 16 credits.
  int head_wait;
  int head_wait_worst;

  always @(posedge clk) begin
    if (rst_core_n && u_dut.rst_n) begin
      if (!u_dut.order_empty && l2_ready && !u_dut.drain_go) begin
        head_wait <= head_wait + 1;
        if (head_wait + 1 > head_wait_worst) begin
          head_wait_worst <= head_wait + 1;
        end
        if (head_wait + 1 > HEAD_WAIT_BOUND) begin
          fail($sformatf("the drain-order head waited %0d cycles with l2_ready high", head_wait + 1));
        end
      end else begin
        head_wait <= 0;
      end
    end
  end

  // READ PORT CREDITS
  // The tenure counts the head's cycles with l2_ready high, and a drain refunds the credits up to CREDITS. An
  // eligible head with l2_ready high gives up its drain only to a combine in R that has no write to its entry in
  // flight, and only while its tenure is below the credit count. Each cycle is checked from the RTL's own count
  // and tenure, so that every wrong cycle is reported and not only the first.
  int tenure_due;
  int credit_due;

  always @(posedge clk) begin
    if (!rst_core_n || !u_dut.rst_n) begin
      tenure_due <= 0;
      credit_due <= CREDITS;
    end else begin
      int tenure;
      int credit;
      bit eligible;
      bit forward;
      bit need;
      bit drain;

      tenure = int'(u_dut.u_drain.tenure_q);
      credit = int'(u_dut.u_drain.credit_q);
      if (tenure != tenure_due) begin
        fail($sformatf("head tenure %0d, expected %0d", tenure, tenure_due));
      end
      if (credit != credit_due) begin
        fail($sformatf("%0d read-port credits, expected %0d", credit, credit_due));
      end

      eligible = |(u_dut.drain_onehot & u_dut.entry_live & u_dut.entry_idle);
      forward = (u_dut.c1_valid_q && u_dut.c1_entry_q == u_dut.r_entry_q)
              || (u_dut.c2_valid_q && u_dut.c2_entry_q == u_dut.r_entry_q)
              || (u_dut.w_valid_q && !u_dut.w_pipe_q && u_dut.w_entry_q == u_dut.r_entry_q);
      need = u_dut.r_valid_q && !u_dut.r_first_q && !forward;
      drain = eligible && l2_ready && !(need && tenure < credit);
      if (u_dut.drain_go != drain) begin
        fail($sformatf("drain %0d, expected %0d (tenure %0d, %0d credits, R needs the RAM %0d)", u_dut.drain_go,
                       drain, tenure, credit, need));
      end

      if (u_dut.drain_go) begin
        credit_due <= (credit + HEAD_CYCLES - 1 - tenure > CREDITS) ? CREDITS : credit + HEAD_CYCLES - 1 - tenure;
      end else begin
        credit_due <= credit;
      end
      if (u_dut.drain_go || u_dut.order_empty) begin
        tenure_due <= 0;
      end else if (l2_ready && tenure < TENURE_TOP) begin
        tenure_due <= tenure + 1;
      end else begin
        tenure_due <= tenure;
      end
    end
  end

  // LOOKUP OUTCOMES
  // Samples that leave from the pipeline, and cycles in which the lookup leaves the sample at the input
  int piped;
  int held;

  always @(posedge clk) begin
    if (rst_core_n && u_dut.rst_n) begin
      piped <= piped + int'(u_dut.issue_pipe);
      held <= held + int'(u_dut.sample_valid && !u_dut.sample_pop);
    end
  end

  // A sample that queues in the cycle that the drain takes its entry
  bit drain_met_conflict;

  always @(posedge clk) begin
    if (u_dut.drain_go && u_dut.conflicted) begin
      drain_met_conflict <= 1'b1;
    end
  end

  // Samples that the lookup takes during a stream, and drains from the operand RAM until the last of them
  bit     stream_watch;
  longint stream_first;
  longint stream_last;
  int     stream_pops;
  int     stream_drains;

  always @(posedge clk) begin
    if (stream_watch && u_dut.sample_pop) begin
      if (stream_pops == 0) begin
        stream_first <= cycle;
      end
      stream_last <= cycle;
      stream_pops <= stream_pops + 1;
    end
    if (stream_watch && stream_pops < STREAM_SAMPLES && u_dut.drain_go) begin
      stream_drains <= stream_drains + 1;
    end
  end

  // PHASES
  // Wait until every sample sent has left for L2 and the bank is quiet, or until the limit.
  task automatic wait_idle(input int limit);
    int quiet;

    quiet = 0;
    for (int i = 0; i < limit && quiet < 20; i++) begin
      @(posedge clk);
      if (send_address.size() == 0 && outstanding == 0 && ready_script.size() == 0 && !l2_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_drained(input string phase);
    checks++;
    if (outstanding != 0) begin
      fail($sformatf("%s: %0d operations never reached L2", phase, outstanding));
    end
    checks++;
    if (credits != SAMPLE_CREDITS) begin
      fail($sformatf("%s: %0d credits held after the bank went idle", phase, credits));
    end
  endtask

  // A reset between phases, once the bank is idle
  task automatic reset_idle();
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // MODEL TRACES
  // A step is one cycle of a bank protocol counterexample: l2_ready and the sample that the lookup sees, on
  // address A or B. The sample is sent one cycle ahead, since it passes the input FIFO's head register first.
  typedef struct {
    bit         ready;
    bit         sample;
    bit         second;
    logic [3:0] opcode;
  } step_t;

  function automatic step_t idle_step(input bit ready);
    return '{ready, 1'b0, 1'b0, OP_ADD};
  endfunction

  function automatic step_t sample_step(input bit ready, input bit second, input logic [3:0] opcode);
    return '{ready, 1'b1, second, opcode};
  endfunction

  // The n-th sample of a trace has the operand n, as in the case files. The L2 operations, the samples that
  // leave from the pipeline and the cycles in which the lookup holds a sample are counted only where their
  // expected number is given.
  task automatic replay_trace(input string name, input step_t steps [$], input int unsigned base,
                              input int expected_conflicts, input int expected_words = -1,
                              input int expected_piped = -1, input int expected_held = -1);
    int conflicts_start;
    int words_start;
    int piped_start;
    int held_start;
    int errors_start;
    int number;

    conflicts_start = conflicts;
    words_start = words;
    piped_start = piped;
    held_start = held;
    errors_start = errors;
    number = 0;
    ready_script.delete();
    ready_script.push_back(0);
    foreach (steps[i]) begin
      ready_script.push_back(int'(steps[i].ready));
      if (steps[i].sample) begin
        number++;
        queue_sample(base + int'(steps[i].second), steps[i].opcode, 32'(number));
      end else begin
        queue_sample(NO_SAMPLE, OP_ADD, '0);
      end
    end
    wait_idle(steps.size() + 500);
    checks++;
    if (conflicts - conflicts_start != expected_conflicts) begin
      fail($sformatf("%s: %0d samples entered the conflict queue, expected %0d", name, conflicts - conflicts_start,
                     expected_conflicts));
    end
    if (expected_words >= 0) begin
      checks++;
      if (words - words_start != expected_words) begin
        fail($sformatf("%s: %0d L2 operations, expected %0d", name, words - words_start, expected_words));
      end
    end
    if (expected_piped >= 0) begin
      checks++;
      if (piped - piped_start != expected_piped) begin
        fail($sformatf("%s: %0d samples left from the pipeline, expected %0d", name, piped - piped_start,
                       expected_piped));
      end
    end
    if (expected_held >= 0) begin
      checks++;
      if (held - held_start != expected_held) begin
        fail($sformatf("%s: the lookup held a sample in %0d cycles, expected %0d", name, held - held_start,
                       expected_held));
      end
    end
    check_drained(name);
    if (errors != errors_start) begin
      $display("ERROR %s: %0d errors in the replay", name, errors - errors_start);
    end
  endtask

  // Addresses of this bank are chosen among a pool from a base.
  function automatic int unsigned pick(input int unsigned base, input int pool);
    return base + $urandom_range(pool - 1);
  endfunction

  function automatic logic [3:0] random_opcode(input int kinds);
    logic [3:0] table_ops [6] = '{OP_ADD, OP_STORE, OP_XOR, OP_UMAX, OP_SMIN, OP_OR};
    return table_ops[$urandom_range(kinds - 1)];
  endfunction

  initial begin
    int words_before;
    int conflicts_before;
    int combines_before;
    step_t steps [$];

    errors = 0;
    checks = 0;
    outstanding = 0;
    credits = SAMPLE_CREDITS;
    cycle = 0;
    ready_high_since = -1;
    worst_wait = 0;
    ready_percent = 100;
    send_percent = 100;
    smp_valid = 1'b0;
    smp_data = '0;
    l2_ready = 1'b0;
    rst_core_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk);

    // LATENCY ON AN IDLE BANK
    // The sample is driven as if from the expander's output register, so it counts from edge 6.
    latency_start = -1;
    latency = -1;
    measure_latency = 1;
    queue_sample(32'h100, OP_ADD, 32'd7);
    wait_idle(100);
    checks++;
    if (latency != 3) begin
      fail($sformatf("latency from smp_valid to l2_valid is %0d cycles, planned 3", latency));
    end
    $display("FIGURE bank_latency_cycles %0d", latency);

    // ONE A CYCLE: NEW ADDRESSES, THEN ONE ADDRESS
    for (int pass = 0; pass < 2; pass++) begin
      transfer_cycles.delete();
      for (int i = 0; i < 200; i++) begin
        queue_sample(pass == 0 ? 32'h1000 + i : 32'h2000, OP_ADD, 32'(i));
      end
      wait_idle(1000);
      checks++;
      if (transfer_cycles.size() != 200 || transfer_cycles[199] - transfer_cycles[0] != 199) begin
        fail($sformatf("%s: %0d words over %0d cycles, expected 200 over 199",
                       pass == 0 ? "new addresses" : "one address", transfer_cycles.size(),
                       transfer_cycles[transfer_cycles.size() - 1] - transfer_cycles[0]));
      end
    end

    // CASE A: l2_ready low in cycles 0 to 4, ADD 1 at cycle 0 and ADD 2 at cycle 2 on one address
    ready_script = '{0, 0, 0, 0, 0};
    words_before = words;
    queue_sample(32'h3000, OP_ADD, 32'd1);
    repeat (2) @(posedge clk);
    queue_sample(32'h3000, OP_ADD, 32'd2);
    wait_idle(200);
    checks++;
    if (words - words_before != 1 && words - words_before != 2) begin
      fail($sformatf("case A: %0d words", words - words_before));
    end
    check_drained("case A");

    // CASE B: ADD with STORE 5 waiting, STORE 9 arrives in the cycle that the drain takes the ADD
    ready_script = '{0, 0, 0, 0, 0, 0, 0, 0, 1};
    drain_met_conflict = 0;
    queue_sample(32'h3100, OP_ADD, 32'd1);
    queue_sample(32'h3100, OP_STORE, 32'd5);
    repeat (7) @(posedge clk);
    queue_sample(32'h3100, OP_STORE, 32'd9);
    wait_idle(200);
    checks++;
    if (!drain_met_conflict) begin
      fail("case B: STORE 9 did not meet the drain of its entry");
    end
    check_drained("case B");

    // HOT HEAD: ten entries wait, then the port opens under a stream of hits on the oldest
    ready_script.delete();
    for (int i = 0; i < 30; i++) begin
      ready_script.push_back(0);
    end
    for (int i = 0; i < 10; i++) begin
      queue_sample(32'h3400 + i, OP_ADD, 32'(i));
    end
    repeat (20) @(posedge clk);
    for (int i = 0; i < 400; i++) begin
      queue_sample(32'h3400, OP_ADD, 32'(i));
    end
    wait_idle(5000);
    check_drained("hot head");

    // COUNT FULL: 1,030 ADDs on one address while the port is closed
    ready_script.delete();
    for (int i = 0; i < 1500; i++) begin
      ready_script.push_back(0);
    end
    for (int i = 0; i < 1030; i++) begin
      queue_sample(32'h3200, OP_ADD, 32'(i));
    end
    wait_idle(3000);
    check_drained("count full");

    // TOGGLING PORT: ten ADDs to one address, one a cycle, while l2_ready toggles every cycle
    // No sample meets another class, so none may wait in the conflict queue, and some must combine.
    for (int phase = 0; phase < 2; phase++) begin
      ready_script.delete();
      for (int i = 0; i < 60; i++) begin
        ready_script.push_back((i + phase) % 2);
      end
      conflicts_before = conflicts;
      combines_before = combines;
      words_before = words;
      for (int i = 0; i < 10; i++) begin
        queue_sample(32'h3500, OP_ADD, 32'd1);
      end
      wait_idle(500);
      checks++;
      if (conflicts != conflicts_before || combines == combines_before) begin
        fail($sformatf("toggling port from %0d: %0d conflicts and %0d combines in ten ADDs to one address", phase,
                       conflicts - conflicts_before, combines - combines_before));
      end
      $display("FIGURE bank_toggling_port_from_%0d words %0d combines %0d", phase, words - words_before,
               combines - combines_before);
      check_drained("toggling port");
    end

    // MODEL COUNTEREXAMPLES OF THE HEAD RULE
    // Pipeline traces, then message traces laid out in cycles: the port is open for the words that the trace
    // sends to L2 and closed while it holds them.
    replay_trace("pipeline head queues same class, no drain mask", '{sample_step(0, 0, OP_ADD),
                 sample_step(1, 0, OP_ADD)}, 32'h3700, 0);
    replay_trace("pipeline short drain bound", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 1, OP_ADD), sample_step(0, 1, OP_STORE), sample_step(0, 1, OP_ADD),
                 sample_step(0, 0, OP_ADD)}, 32'h3710, 2);
    replay_trace("pipeline short hot bound", '{sample_step(0, 0, OP_ADD), idle_step(1), idle_step(1), idle_step(1),
                 idle_step(1)}, 32'h3720, 0);
    replay_trace("pipeline buggy mask with waiters", '{sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE),
                 sample_step(1, 0, OP_ADD)}, 32'h3730, 2);
    replay_trace("pipeline hit wins read port", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD), idle_step(1)}, 32'h3740, 0);
    replay_trace("messages head queues same class", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)}, 32'h3750, 0);
    replay_trace("messages buggy mask with waiters", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE), idle_step(0), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD)}, 32'h3760, 2);
    replay_trace("messages no drain mask", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD)}, 32'h3770, 0);

    // MODEL COUNTEREXAMPLES OF THE JOIN
    // Only the traces of REPLAY_NEVER_JOINS have a join, so only they tell the join from the rule before it.
    // The others check that no join is taken into the drain-order head, across classes or into a full entry. The
    // full-count traces are stretched from the models' full count to 1,023. In the message trace of
    // REPLAY_NEVER_JOINS the join is still in R, forwarding from C1, when the drain takes the B entry in cycle 10.
    // The lookup then takes the last ADD, which meets the STORE entry and queues, so three samples queue. Under the
    // read-port stall before the forwarding rule, the ADD waited a cycle and missed instead.
    replay_trace("pipeline replay never joins", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 sample_step(0, 0, OP_STORE), sample_step(0, 0, OP_STORE), sample_step(1, 1, OP_ADD), idle_step(0),
                 idle_step(0)}, 32'h3780, 2, 3);
    replay_trace("pipeline join takes head", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0),
                 sample_step(0, 0, OP_STORE), sample_step(1, 0, OP_STORE), idle_step(0), idle_step(1), idle_step(1),
                 idle_step(1), idle_step(1), idle_step(1)}, 32'h3790, 2, 3);
    replay_trace("pipeline join any class", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_STORE), idle_step(0), idle_step(0), idle_step(0), idle_step(0), idle_step(1),
                 idle_step(1)}, 32'h37a0, 1, 3);
    steps = '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)};
    for (int i = 0; i < 1023; i++) begin
      steps.push_back(sample_step(0, 0, OP_ADD));
    end
    for (int i = 0; i < 4; i++) begin
      steps.push_back(idle_step(0));
    end
    steps.push_back(idle_step(1));
    steps.push_back(idle_step(1));
    replay_trace("pipeline join full entry", steps, 32'h37b0, 1, 3);
    replay_trace("messages replay never joins", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE), sample_step(0, 0, OP_STORE),
                 sample_step(0, 1, OP_ADD), idle_step(0), idle_step(1), idle_step(0),
                 sample_step(0, 0, OP_ADD)}, 32'h37c0, 3, 6);
    replay_trace("messages join takes head", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE), sample_step(0, 0, OP_STORE), idle_step(0),
                 idle_step(0), idle_step(1), idle_step(1), idle_step(1), idle_step(1), idle_step(1), idle_step(1),
                 idle_step(1)}, 32'h37d0, 2, 5);
    steps = '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD),
              sample_step(0, 1, OP_ADD), sample_step(0, 1, OP_STORE)};
    for (int i = 0; i < 8; i++) begin
      steps.push_back(idle_step(0));
    end
    steps.push_back(idle_step(1));
    replay_trace("messages join any class", steps, 32'h37e0, 1, 5);
    steps = '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD)};
    for (int i = 0; i < 1024; i++) begin
      steps.push_back(sample_step(0, 1, OP_ADD));
    end
    for (int i = 0; i < 5; i++) begin
      steps.push_back(idle_step(0));
    end
    steps.push_back(idle_step(1));
    replay_trace("messages join full entry", steps, 32'h37f0, 1, 5);

    // MODEL COUNTEREXAMPLES OF THE STALL RULES
    // A join that waits for the drain-order head holds back only a sample that hits its entry, and a combine that
    // forwards from a write in flight leaves the read port to the drain. The JOIN_WAIT_HOLDS_ALL traces go on with
    // six ADDs to B while the port stays closed. They all combine into one entry here, but under the stall before
    // the change they wait for the head, and the sixth then meets its entry at the head with l2_ready high.
    replay_trace("pipeline hit wins read port, combine from the RAM", '{sample_step(0, 0, OP_ADD),
                 sample_step(1, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0), sample_step(0, 0, OP_ADD),
                 idle_step(1)}, 32'h3800, 0, 2);
    steps = '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0), sample_step(0, 0, OP_STORE),
              sample_step(1, 0, OP_STORE), idle_step(0)};
    for (int i = 0; i < 6; i++) begin
      steps.push_back(sample_step(0, 1, OP_ADD));
    end
    replay_trace("pipeline join wait holds all", steps, 32'h3810, 2, 4);
    replay_trace("pipeline sample passes waiter", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 idle_step(0), sample_step(0, 0, OP_STORE), sample_step(1, 0, OP_STORE), idle_step(0),
                 sample_step(0, 0, OP_STORE)}, 32'h3820, 2, 4);
    replay_trace("pipeline forward claims port", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)}, 32'h3830, 0, 2);
    replay_trace("pipeline forward reads RAM", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD), idle_step(1), idle_step(0), idle_step(0),
                 idle_step(0), idle_step(1)}, 32'h3840, 0, 2);
    steps = '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD),
              sample_step(0, 0, OP_STORE), sample_step(0, 0, OP_STORE), idle_step(0), idle_step(0), idle_step(1),
              idle_step(0)};
    for (int i = 0; i < 6; i++) begin
      steps.push_back(sample_step(0, 1, OP_ADD));
    end
    replay_trace("messages join wait holds all", steps, 32'h3850, 2, 6);
    replay_trace("messages sample passes waiter", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE), sample_step(0, 0, OP_STORE), idle_step(0),
                 idle_step(0), idle_step(1), idle_step(0), sample_step(0, 0, OP_STORE)}, 32'h3860, 2, 6);

    // MODEL COUNTEREXAMPLES OF THE READ-PORT CREDITS
    // The models hold 2 credits and the RTL 16, so no trace here spends them. The replays check the words and
    // that the lookup holds no sample, and the read-port checks above judge every cycle of the drain. The traces
    // of the three new switches start from reset, as in the models, so that they meet a full credit count. The
    // last three are the current traces of earlier switches, which the credits changed.
    reset_idle();
    replay_trace("pipeline drain takes port", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD), idle_step(0),
                 idle_step(0), idle_step(0), sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)}, 32'h3870, 0, 2, 0,
                 0);
    reset_idle();
    replay_trace("pipeline yield keeps tenure", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 1, OP_ADD), idle_step(0), idle_step(0), sample_step(0, 0, OP_ADD),
                 sample_step(1, 1, OP_ADD), idle_step(1)}, 32'h3880, 0, 3, 0, 0);
    reset_idle();
    replay_trace("pipeline no credit cap", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0),
                 idle_step(0), idle_step(1)}, 32'h3890, 0, 1, 0, 0);
    replay_trace("pipeline hit wins read port, with credits", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 idle_step(0), idle_step(0), idle_step(1), sample_step(0, 0, OP_ADD), idle_step(1)}, 32'h3900, 0, 2, 0,
                 0);
    replay_trace("pipeline short drain bound, with credits", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 1, OP_ADD), sample_step(0, 1, OP_STORE), sample_step(1, 1, OP_ADD),
                 sample_step(0, 0, OP_ADD)}, 32'h3910, 2, 5, 0, 0);
    replay_trace("pipeline forward claims port, with credits", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD), idle_step(1)}, 32'h3920, 0, 2, 0, 0);

    // MODEL COUNTEREXAMPLES OF THE PIPELINE PATH
    // With l2_ready high a miss leaves from the pipeline unless the drain reads in that cycle or the drain-order
    // head holds its address. Behind a head of its address it takes an entry while the head has a write in flight
    // after the cycle, and otherwise waits. In the PIPE_NEVER_WAITS trace the sample meets the head in the cycle of
    // its last write, and waits again in the drain's cycle. The message trace is laid out with the port open for
    // the two samples that leave from the pipeline, closed for the third and open again for the fourth.
    replay_trace("pipeline pipe only when empty", '{sample_step(0, 0, OP_ADD), sample_step(1, 1, OP_ADD)}, 32'h38a0,
                 0, 2, 1, 0);
    replay_trace("pipeline pipe never waits", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0),
                 sample_step(1, 0, OP_ADD)}, 32'h38b0, 0, 2, 1, 2);
    replay_trace("pipeline pipe waits on busy head", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)},
                 32'h38c0, 0, 2, 0, 0);
    replay_trace("pipeline pipe past head", '{sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD), idle_step(0)},
                 32'h38d0, 0, 2, 0, 0);
    replay_trace("pipeline pipe with drain", '{sample_step(0, 0, OP_ADD), idle_step(0), idle_step(0), idle_step(0),
                 idle_step(0), sample_step(1, 1, OP_ADD)}, 32'h38e0, 0, 2, 0, 0);
    replay_trace("messages pipe past head", '{sample_step(1, 0, OP_ADD), sample_step(1, 0, OP_ADD),
                 sample_step(0, 0, OP_ADD), sample_step(1, 0, OP_ADD)}, 32'h38f0, 0, 4, 2, 0);

    // Since the pipeline path changed, a sample that meets the head with waiters in its drain waits for the
    // drain under the faulty mask too, so the message trace of BUGGY_MASK_WITH_WAITERS masks the head while its
    // write is in flight. The ADD on A then queues behind the STORE, and the ADD on B leaves from the pipeline.
    replay_trace("messages buggy mask with waiters, write in flight", '{sample_step(1, 0, OP_ADD),
                 sample_step(1, 0, OP_ADD), sample_step(0, 0, OP_ADD), sample_step(0, 0, OP_STORE),
                 sample_step(1, 0, OP_ADD), sample_step(1, 1, OP_ADD)}, 32'h3930, 2, 6, 3, 0);

    // BUSY PORT STREAM: ADDs to one address, one a cycle, with l2_ready high in a random half of the cycles
    // The bank takes one sample a cycle and loses one input cycle for each entry drained from the operand RAM,
    // so the lookup must take the whole stream within that many cycles.
    ready_percent = 50;
    conflicts_before = conflicts;
    stream_pops = 0;
    stream_drains = 0;
    stream_watch = 1'b1;
    for (int i = 0; i < STREAM_SAMPLES; i++) begin
      queue_sample(32'h3600, OP_ADD, $urandom());
    end
    wait_idle(40000);
    stream_watch = 1'b0;
    ready_percent = 100;
    wait_idle(2000);
    checks++;
    if (conflicts != conflicts_before) begin
      fail($sformatf("busy port stream: %0d samples entered the conflict queue", conflicts - conflicts_before));
    end
    checks++;
    if (stream_pops != STREAM_SAMPLES || stream_last - stream_first + 1 > STREAM_SAMPLES + stream_drains) begin
      fail($sformatf("busy port stream: %0d samples taken in %0d cycles with %0d drains, bound %0d", stream_pops,
                     stream_last - stream_first + 1, stream_drains, STREAM_SAMPLES + stream_drains));
    end
    $display("FIGURE bank_busy_stream_cycles %0d drains %0d conflicts %0d", stream_last - stream_first + 1,
             stream_drains, conflicts - conflicts_before);
    check_drained("busy port stream");

    // RANDOM TRAFFIC
    for (int phase = 0; phase < 8; phase++) begin
      int pool;
      int kinds;

      ready_percent = (phase % 4 == 0) ? 100 : (phase % 4 == 1) ? 70 : (phase % 4 == 2) ? 30 : 5;
      send_percent = (phase < 4) ? 100 : 60;
      pool = (phase % 2 == 0) ? 6 : 48;
      kinds = (phase < 2) ? 2 : 6;
      for (int i = 0; i < 3000; i++) begin
        queue_sample(pick(32'h4000 + phase * 256, pool), random_opcode(kinds), $urandom());
      end
      wait_idle(200000);
      ready_percent = 100;
      wait_idle(2000);
      check_drained($sformatf("random phase %0d", phase));
    end

    // SUMMARY
    checks++;
    if (combines != sent - words) begin
      fail($sformatf("stat_combine counted %0d, the words imply %0d", combines, sent - words));
    end
    $display("FIGURE bank_samples %0d words %0d folded %0d conflicts %0d", sent, words, folded, conflicts);
    $display("FIGURE bank_drain_wait_worst %0d of %0d (%0d checks)", worst_wait, DRAIN_BOUND, bound_checks);
    $display("FIGURE bank_head_wait_worst %0d of %0d", head_wait_worst, HEAD_WAIT_BOUND);
    if (errors == 0 && checks > 0 && bound_checks > 0 && conflicts > 0 && folded > 0) begin
      $display("BENCH PASS (%0d checks)", checks);
    end else begin
      $display("BENCH FAIL (%0d errors, %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
