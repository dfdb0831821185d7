`timescale 1ns/1ps

module cpa_tb;

  import cpa_ref_pkg::*;

  localparam int PENDING_ENTRIES = cpa_pkg::PENDING_ENTRIES;
  localparam int DRAIN_BOUND = 6 * PENDING_ENTRIES;
  localparam int CONFLICT_DEPTH = 64;

  // CLOCKS AND RUN ARGUMENTS
  real core_period;
  real ahb_period;
  real ahb_phase;
  string test_name;
  int seed;

  logic clk_core;
  logic clk_ahb;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    ahb_period = 5.0;
    void'($urandom(seed));
    ahb_phase = 0.005 * real'(1 + $urandom_range(998));
    clk_core = 1'b0;
    clk_ahb = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(ahb_phase);
        forever #(ahb_period / 2.0) clk_ahb = ~clk_ahb;
      end
    join_none
  end

  // DESIGN
  logic         rst_core_n;
  logic         rst_ahb_n;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic [3:0]   l2_valid;
  logic [3:0]   l2_ready;
  logic [319:0] l2_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [44:0]  scan_in;
  logic [44:0]  scan_out;

  // The unit is the one slave on the bus, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  cpa_top dut (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_data       (l2_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cpa_tb_protocol protocol (
    .clk_core      (clk_core),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ahb_n     (rst_ahb_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .l2_valid      (l2_valid),
    .l2_ready      (l2_ready),
    .l2_data       (l2_data),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  initial begin
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    l2_ready = 4'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Read the time through a variable: Verilator folds $realtime to whole units when it is scaled directly.
  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  // RESULTS
  cpa_ref_model model;
  int unsigned errors;
  int unsigned l2_checks;
  int unsigned sample_checks;
  int unsigned register_checks;
  int unsigned reset_checks;
  int unsigned directed_checks;
  int unsigned discarded_requests;
  bit finishing;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns: %s", now_ns(), text);
    end
  endfunction

  function automatic void check(bit condition, string text);
    directed_checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  task automatic finish_run();
    int unsigned total_errors;
    finishing = 1'b1;
    total_errors = errors + protocol.errors;
    if (model.pending != 0) begin
      $display("pending at the end:%s", model.pending_summary(8));
    end
    $display("statistics at the last quiet point: combines %0d, conflicts %0d", model.combines, last_conflicts);
    $display("CHECKS l2_operations=%0d sample_operations=%0d folds=%0d fadd_relaxed=%0d registers=%0d resets=%0d directed=%0d protocol=%0d errors=%0d",
             l2_checks, sample_checks, model.fold_checks, model.fadd_relaxed, register_checks, reset_checks,
             directed_checks, protocol.checks, total_errors);
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors);
    end
    $finish(0);
  endtask

  // CORE DOMAIN STATE
  typedef struct {
    bit [127:0] word;
    int         gap;     // idle cycles before it is offered
    int         tag;
  } req_item_t;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_BURSTY, READY_SCRIPT} ready_mode_t;

  req_item_t   req_queue[$];
  req_item_t   req_current;
  bit          req_offering;
  int          req_gap_left;
  int          next_tag;
  int          accept_edge_of_tag[int];
  int          request_of_tag[int];

  ready_mode_t ready_mode[4];
  int          ready_percent[4];
  int          stall_min[4];
  int          stall_max[4];
  int          run_min[4];
  int          run_max[4];
  int          ready_left[4];
  bit          ready_state[4];
  bit          ready_script[4][$];
  int          script_anchor_tag[4];  // the script starts once this request is accepted

  int unsigned edge_count;
  real         edge_time;
  int unsigned last_progress_edge;
  int unsigned l2_ops_taken;
  int unsigned l2_samples_taken;
  int unsigned accepted_requests;
  int          core_reset_edges;
  bit          waiting_ready;
  real         ready_deadline;
  bit          ready_bound_applies;
  int          core_resets;
  bit          track_requests;
  int          first_take_edge[int];
  int          accept_edge_of_request[int];
  bit          log_enabled;
  bit [79:0]   l2_log[bit [29:0]][$];
  int          l2_log_edge[bit [29:0]][$];

  event        core_tick;
  event        ahb_tick;

  // samples 1 ps before the edge
  logic         s_req_valid;
  logic         s_req_ready;
  logic [127:0] s_req_data;
  logic [3:0]   s_l2_valid;
  logic [3:0]   s_l2_ready;
  logic [319:0] s_l2_data;
  logic         s_rst_core_n;
  logic         s_rst_ahb_n;
  bit           core_sampled;

  // generator view of the rate table, ahead of the model by the requests still queued
  bit       gen_known[TILES];
  int       follow_group;

  // register domain shadow
  bit [31:0] reg_base;
  bit [31:0] reg_pitch;
  bit [31:0] reg_sample_config;
  bit        ahb_reset_seen;

  initial begin
    model = new();
    errors = 0;
    l2_checks = 0;
    sample_checks = 0;
    register_checks = 0;
    reset_checks = 0;
    directed_checks = 0;
    discarded_requests = 0;
    finishing = 1'b0;
    req_offering = 1'b0;
    req_gap_left = -1;
    next_tag = 0;
    edge_count = 0;
    last_progress_edge = 0;
    l2_ops_taken = 0;
    l2_samples_taken = 0;
    accepted_requests = 0;
    core_reset_edges = 0;
    waiting_ready = 1'b0;
    core_resets = 0;
    track_requests = 1'b0;
    log_enabled = 1'b0;
    core_sampled = 1'b0;
    follow_group = -1;
    reg_base = 0;
    reg_pitch = 0;
    reg_sample_config = SAMPLE_CONFIG_RESET;
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
      ready_percent[k] = 100;
      stall_min[k] = 1;
      stall_max[k] = 1;
      run_min[k] = 1;
      run_max[k] = 1;
      ready_left[k] = 0;
      ready_state[k] = 1'b1;
      script_anchor_tag[k] = -1;
    end
    foreach (gen_known[i]) begin
      gen_known[i] = 1'b0;
    end
  end

  // CORE TICK
  // Every bench action in the core domain runs 1 ps after a clk_core edge, on the port values sampled 1 ps
  // before it, so that the handshakes seen are exactly those of the edge.
  initial begin
    @(posedge clk_core);
    forever begin
      #0.001;
      edge_count++;
      edge_time = now_ns() - 0.001;
      if (core_sampled && !finishing) begin
        process_core_edge();
      end
      drive_l2_ready();
      drive_request();
      ->core_tick;
      #(core_period - 0.002);
      s_req_valid = req_valid;
      s_req_ready = req_ready;
      s_req_data = req_data;
      s_l2_valid = l2_valid;
      s_l2_ready = l2_ready;
      s_l2_data = l2_data;
      s_rst_core_n = rst_core_n;
      s_rst_ahb_n = rst_ahb_n;
      core_sampled = 1'b1;
      @(posedge clk_core);
    end
  end

  task automatic process_core_edge();
    sample_t produced[$];
    sample_t taken[$];
    string why;
    int id;

    // reset bookkeeping
    if (!s_rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges == 3) begin
        discard_core_work();
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_released();
      end
      core_reset_edges = 0;
    end
    if (waiting_ready && !s_rst_ahb_n) begin
      ready_bound_applies = 1'b0;
    end
    if (waiting_ready && s_rst_core_n && s_req_ready) begin
      waiting_ready = 1'b0;
      reset_checks++;
      if (ready_bound_applies && edge_time - core_period > ready_deadline + 0.002) begin
        fail($sformatf("req_ready rose at %0.3f ns after the core reset, bound %0.3f ns",
                       edge_time - core_period, ready_deadline));
      end
    end

    // L2 operations
    // Before the first release of the core reset the outputs come from the power-up state, which the
    // specification leaves open, so no take is checked then.
    for (int k = 0; k < 4; k++) begin
      if (s_l2_valid[k] && s_l2_ready[k] && core_reset_edges < 3 && core_resets > 0) begin
        bit [79:0] word;
        word = s_l2_data[80*k +: 80];
        l2_checks++;
        l2_ops_taken++;
        l2_samples_taken += int'(word[75:66]);
        last_progress_edge = edge_count;
        if (log_enabled) begin
          l2_log[word[65:36]].push_back(word);
          l2_log_edge[word[65:36]].push_back(int'(edge_count));
        end
        if (!model.check_l2(k, word, why, taken)) begin
          fail($sformatf("slice %0d address %08h opcode %s count %0d operand %08h: %s", k, word[65:36],
                         opcode_name(word[35:32]), word[75:66], word[31:0], why));
        end else begin
          sample_checks += taken.size();
          if (track_requests) begin
            foreach (taken[i]) begin
              if (!first_take_edge.exists(int'(taken[i].request))) begin
                first_take_edge[int'(taken[i].request)] = int'(edge_count);
              end
            end
          end
        end
      end
    end

    // request handshake
    if (s_req_valid && s_req_ready) begin
      last_progress_edge = edge_count;
      if (!s_rst_core_n) begin
        discarded_requests++;
      end else begin
        id = model.accept(s_req_data, produced);
        if (id < 0) begin
          fail($sformatf("bench: request %032h reached a tile whose rate was never written", s_req_data));
        end else begin
          accepted_requests++;
          accept_edge_of_tag[req_current.tag] = int'(edge_count);
          request_of_tag[req_current.tag] = id;
          if (track_requests) begin
            accept_edge_of_request[id] = int'(edge_count);
          end
        end
      end
      req_offering = 1'b0;
    end

    // watchdog
    if ((model.pending != 0 || req_offering) && edge_count - last_progress_edge > 20000) begin
      fail($sformatf("watchdog: no progress for 20000 cycles, pending:%s", model.pending_summary(8)));
      finish_run();
    end
  endtask

  function automatic void discard_core_work();
    model.discard_all();
    clear_statistic_history();
    req_queue.delete();
    req_offering = 1'b0;
    req_gap_left = -1;
    follow_group = -1;
    foreach (gen_known[i]) begin
      gen_known[i] = model.rate_known[i];
    end
    for (int k = 0; k < 4; k++) begin
      ready_script[k].delete();
      script_anchor_tag[k] = -1;
    end
  endfunction

  // req_ready must rise within 8 clk_ahb plus 8 clk_core cycles of the fourth core edge after the release.
  function automatic void core_released();
    core_resets++;
    waiting_ready = 1'b1;
    ready_bound_applies = s_rst_ahb_n && !ahb_reset_seen;
    ready_deadline = edge_time + 3.0 * core_period + 8.0 * ahb_period + 8.0 * core_period;
  endfunction

  // L2 READY PATTERNS
  function automatic void drive_l2_ready();
    bit [3:0] value;
    for (int k = 0; k < 4; k++) begin
      case (ready_mode[k])
        READY_HIGH: value[k] = 1'b1;
        READY_LOW: value[k] = 1'b0;
        READY_RANDOM: value[k] = ($urandom_range(99) < ready_percent[k]);
        READY_BURSTY: begin
          if (ready_left[k] <= 0) begin
            ready_state[k] = !ready_state[k];
            ready_left[k] = ready_state[k] ? $urandom_range(run_max[k], run_min[k])
                                           : $urandom_range(stall_max[k], stall_min[k]);
          end
          ready_left[k]--;
          value[k] = ready_state[k];
        end
        READY_SCRIPT: begin
          if (script_anchor_tag[k] >= 0 && !accept_edge_of_tag.exists(script_anchor_tag[k])) begin
            value[k] = 1'b0;
          end else if (ready_script[k].size() > 0) begin
            value[k] = ready_script[k].pop_front();
          end else begin
            value[k] = 1'b1;
          end
        end
        default: value[k] = 1'b1;
      endcase
    end
    l2_ready <= value;
  endfunction

  // REQUEST DRIVER
  function automatic void drive_request();
    if (!req_offering && req_queue.size() > 0) begin
      if (req_gap_left < 0) begin
        req_gap_left = req_queue[0].gap;
      end
      if (req_gap_left > 0) begin
        req_gap_left--;
      end else begin
        req_current = req_queue.pop_front();
        req_offering = 1'b1;
        req_gap_left = -1;
      end
    end
    req_valid <= req_offering;
    req_data <= req_offering ? req_current.word : {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int push_request(bit [127:0] word, int gap);
    req_item_t item;
    item.word = word;
    item.gap = gap;
    item.tag = next_tag;
    next_tag++;
    req_queue.push_back(item);
    return item.tag;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_accepted(int tag);
    int waited;
    waited = 0;
    while (!accept_edge_of_tag.exists(tag)) begin
      @(core_tick);
      waited++;
      if (waited > 50000) begin
        fail($sformatf("request tag %0d never accepted", tag));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(int timeout, string where);
    int waited;
    waited = 0;
    while (req_queue.size() != 0 || req_offering || model.pending != 0) begin
      @(core_tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not drained after %0d cycles, pending:%s", where, timeout,
                       model.pending_summary(8)));
        finish_run();
      end
    end
    repeat (12) @(core_tick);
    model.mark_quiet();
  endtask

  function automatic void set_ready_all(ready_mode_t mode);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = mode;
    end
  endfunction

  // AHB-LITE MASTER
  typedef struct {
    bit        select;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        ticket;
  } ahb_item_t;

  ahb_item_t   ahb_queue[$];
  ahb_item_t   ahb_address_item;
  ahb_item_t   ahb_data_item;
  bit          ahb_address_busy;
  bit          ahb_data_busy;
  int          ahb_next_ticket;
  bit [31:0]   ahb_result[int];
  bit          ahb_result_reset[int];   // the transfer met rst_ahb_n low
  int unsigned ahb_edge_count;
  logic [31:0] s_hrdata;
  logic        s_hready;
  logic        s_ahb_rst_n;
  bit          ahb_sampled;
  bit          ahb_address_reset;

  initial begin
    ahb_address_busy = 1'b0;
    ahb_data_busy = 1'b0;
    ahb_next_ticket = 0;
    ahb_edge_count = 0;
    ahb_sampled = 1'b0;
    @(posedge clk_ahb);
    forever begin
      #0.001;
      ahb_edge_count++;
      // At an edge with HREADY low neither phase completes, and address, control and write data hold.
      if (!ahb_sampled || s_hready !== 1'b0) begin
        if (ahb_sampled && ahb_data_busy) begin
          ahb_result[ahb_data_item.ticket] = s_hrdata;
          ahb_result_reset[ahb_data_item.ticket] = ahb_address_reset || !s_ahb_rst_n;
        end
        ahb_data_busy = ahb_address_busy;
        ahb_data_item = ahb_address_item;
        ahb_address_reset = ahb_sampled && !s_ahb_rst_n;
        ahb_hwdata <= (ahb_data_busy && ahb_data_item.write) ? ahb_data_item.wdata : $urandom;
        if (ahb_queue.size() > 0) begin
          ahb_address_item = ahb_queue.pop_front();
          ahb_address_busy = 1'b1;
          ahb_hsel <= ahb_address_item.select;
          ahb_htrans <= ahb_address_item.trans;
          ahb_hwrite <= ahb_address_item.write;
          ahb_haddr <= ahb_address_item.address;
          ahb_hsize <= ahb_address_item.size;
        end else begin
          ahb_address_busy = 1'b0;
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwrite <= $urandom_range(1);
          ahb_haddr <= 12'($urandom);
          ahb_hsize <= 3'd2;
        end
      end
      ->ahb_tick;
      #(ahb_period - 0.002);
      s_hrdata = ahb_hrdata;
      s_hready = ahb_hreadyout;
      s_ahb_rst_n = rst_ahb_n;
      ahb_sampled = 1'b1;
      @(posedge clk_ahb);
    end
  end

  function automatic int ahb_push(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                  bit select = 1'b1, bit [1:0] trans = 2'b10);
    ahb_item_t item;
    item.select = select;
    item.trans = trans;
    item.write = write;
    item.address = address;
    item.size = size;
    item.wdata = wdata;
    item.ticket = ahb_next_ticket;
    ahb_next_ticket++;
    ahb_queue.push_back(item);
    return item.ticket;
  endfunction

  task automatic ahb_wait(int ticket, output bit [31:0] data, output bit met_reset);
    while (!ahb_result.exists(ticket)) begin
      @(ahb_tick);
    end
    data = ahb_result[ticket];
    met_reset = ahb_result_reset[ticket];
    ahb_result.delete(ticket);
    ahb_result_reset.delete(ticket);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    bit met_reset;
    int ticket;
    ticket = ahb_push(1'b0, address, 32'h0, size);
    ahb_wait(ticket, data, met_reset);
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, input bit [2:0] size = 3'd2);
    bit [31:0] unused;
    bit met_reset;
    int ticket;
    ticket = ahb_push(1'b1, address, data, size);
    ahb_wait(ticket, unused, met_reset);
    if (size == 3'd2 && !met_reset && rst_ahb_n) begin
      case (address & 12'hFFC)
        REG_SURFACE_BASE: reg_base = data;
        REG_SURFACE_PITCH: reg_pitch = data;
        REG_SAMPLE_CONFIG: reg_sample_config = data;
        default: ;
      endcase
    end
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) @(ahb_tick);
  endtask

  // REGISTER CHECKS
  function automatic bit [31:0] register_expected(bit [11:0] address, output bit known);
    known = 1'b1;
    case (address & 12'hFFC)
      REG_ID: return ID_VALUE;
      REG_SURFACE_BASE: return reg_base;
      REG_SURFACE_PITCH: return reg_pitch;
      REG_SAMPLE_CONFIG: return reg_sample_config;
      REG_STATUS, REG_STAT_REQUESTS, REG_STAT_RATE_WRITES, REG_STAT_L2_OPS, REG_STAT_COMBINES,
      REG_STAT_CONFLICTS: begin
        known = 1'b0;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_register(bit [11:0] address, input bit [2:0] size = 3'd2);
    bit [31:0] value;
    bit [31:0] expected;
    bit known;
    ahb_read(address, value, size);
    expected = register_expected(address, known);
    if (known) begin
      register_checks++;
      if (value != expected) begin
        fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
      end
    end
  endtask

  task automatic check_config_registers();
    check_register(REG_ID);
    check_register(REG_SURFACE_BASE);
    check_register(REG_SURFACE_PITCH);
    check_register(REG_SAMPLE_CONFIG);
  endtask

  // Write the configuration while idle and wait until STATUS[1] shows that the copy has landed.
  // The three writes and 24 STATUS reads go back to back, so read i samples STATUS i + 1 cycles after the
  // last write.
  task automatic write_config(bit [31:0] base, bit [31:0] pitch, bit [31:0] sample_config);
    int tickets[$];
    bit [31:0] status;
    bit met_reset;
    int landed;
    bit seen_pending;
    void'(ahb_push(1'b1, REG_SURFACE_BASE, base));
    void'(ahb_push(1'b1, REG_SURFACE_PITCH, pitch));
    tickets.push_back(ahb_push(1'b1, REG_SAMPLE_CONFIG, sample_config));
    for (int i = 0; i < 24; i++) begin
      tickets.push_back(ahb_push(1'b0, REG_STATUS, 0));
    end
    reg_base = base;
    reg_pitch = pitch;
    reg_sample_config = sample_config;
    landed = -1;
    seen_pending = 1'b0;
    foreach (tickets[i]) begin
      ahb_wait(tickets[i], status, met_reset);
      if (i == 0) begin
        continue;
      end
      if (status[1]) begin
        seen_pending = 1'b1;
        if (landed >= 0) begin
          fail("STATUS[1] set again after the configuration copy had landed");
        end
      end else if (landed < 0) begin
        landed = i;
      end
    end
    register_checks++;
    if (!seen_pending) begin
      fail("STATUS[1] never read 1 after a configuration write");
    end
    if (landed < 0 || landed > 16) begin
      fail($sformatf("configuration copy still pending %0d clk_ahb cycles after the write", landed < 0 ? 24 : landed));
    end
    model.set_config(reg_base, reg_pitch, reg_sample_config);
    check_config_registers();
  endtask

  // Read the statistics once the traffic has stopped and compare them with the model.
  bit [31:0] last_conflicts;

  task automatic check_statistics(int conflicts_at_least, string where);
    bit [31:0] value;
    ahb_idle(20);
    ahb_read(REG_STAT_REQUESTS, value);
    register_checks++;
    if (value != model.requests) begin
      fail($sformatf("%s: STAT_REQUESTS %0d, expected %0d", where, value, model.requests));
    end
    ahb_read(REG_STAT_RATE_WRITES, value);
    register_checks++;
    if (value != model.rate_writes) begin
      fail($sformatf("%s: STAT_RATE_WRITES %0d, expected %0d", where, value, model.rate_writes));
    end
    ahb_read(REG_STAT_L2_OPS, value);
    register_checks++;
    if (value != model.l2_ops) begin
      fail($sformatf("%s: STAT_L2_OPS %0d, expected %0d", where, value, model.l2_ops));
    end
    ahb_read(REG_STAT_COMBINES, value);
    register_checks++;
    if (value != model.combines) begin
      fail($sformatf("%s: STAT_COMBINES %0d, expected %0d", where, value, model.combines));
    end
    ahb_read(REG_STAT_CONFLICTS, value);
    last_conflicts = value;
    register_checks++;
    if (conflicts_at_least < 0) begin
      if (value != 0) begin
        fail($sformatf("%s: STAT_CONFLICTS %0d without any hit on a pending address", where, value));
      end
    end else if (value < conflicts_at_least) begin
      fail($sformatf("%s: STAT_CONFLICTS %0d, at least %0d expected", where, value, conflicts_at_least));
    end
    ahb_read(REG_STATUS, value);
    register_checks++;
    if (value[1:0] != 2'b00) begin
      fail($sformatf("%s: STATUS %08h while idle", where, value));
    end
  endtask

  // Register traffic beside the requests: statistics grow and stay below the counts seen at the ports,
  // configuration and ID read back, and transfers that must not write leave the registers alone.
  bit        register_traffic_on;
  bit [31:0] last_stat[5];
  real       stat_settle_time;        // statistics may show the snapshot from before a reset until then
  int        reset_events;            // assertions and releases of either reset

  // A register access is judged only when no reset edge fell inside it and the statistics have settled.
  function automatic bit registers_settled(int events_before);
    return register_traffic_on && rst_core_n && rst_ahb_n && core_reset_edges == 0
           && reset_events == events_before && now_ns() >= stat_settle_time;
  endfunction

  task automatic register_traffic();
    bit [31:0] value;
    bit [31:0] bound;
    bit known;
    int choice;
    int events;
    bit [11:0] address;
    forever begin
      ahb_idle($urandom_range(12, 1));
      events = reset_events;
      if (!registers_settled(events)) begin
        continue;
      end
      choice = $urandom_range(99);
      if (choice < 50) begin
        int which;
        which = $urandom_range(4);
        address = REG_STAT_REQUESTS + 12'(4 * which);
        ahb_read(address, value);
        if (!registers_settled(events)) begin
          continue;
        end
        case (which)
          0: bound = model.requests;
          1: bound = model.rate_writes;
          2: bound = model.l2_ops;
          default: bound = model.samples;
        endcase
        register_checks++;
        if ((which < 4 && value > bound) || value < last_stat[which]) begin
          fail($sformatf("statistic %03h reads %0d, previous %0d, at most %0d", address, value,
                         last_stat[which], bound));
        end
        last_stat[which] = value;
      end else if (choice < 65) begin
        ahb_read(REG_STATUS, value);
        if (registers_settled(events)) begin
          register_checks++;
          if (value[1:0] != 2'b00) begin
            fail($sformatf("STATUS %08h during traffic with no reset and no configuration write", value));
          end
        end
      end else if (choice < 85) begin
        address = 12'($urandom_range(3) * 4 + $urandom_range(3));
        ahb_read(address, value, 3'($urandom_range(2)));
        bound = register_expected(address, known);
        if (registers_settled(events)) begin
          register_checks++;
          if (value != bound) begin
            fail($sformatf("register %03h reads %08h during traffic, expected %08h", address, value, bound));
          end
        end
      end else if (choice < 92) begin
        // narrow write to a configuration register: ignored
        address = 12'($urandom_range(3, 1) * 4);
        ahb_write(address, $urandom, 3'($urandom_range(1)));
      end else begin
        // write to a read-only or unmapped register: ignored
        case ($urandom_range(3))
          0: address = REG_ID;
          1: address = REG_STATUS;
          2: address = REG_STAT_L2_OPS;
          default: address = 12'h100 + 12'($urandom_range(200) * 4);
        endcase
        ahb_write(address, $urandom);
        ahb_read(address, value);
        if (registers_settled(events)) begin
          register_checks++;
          if (address >= 12'h100 && value != 0) begin
            fail($sformatf("unmapped register %03h reads %08h", address, value));
          end
          if (address == REG_ID && value != ID_VALUE) begin
            fail($sformatf("ID reads %08h after a write", value));
          end
        end
      end
    end
  endtask

  function automatic void clear_statistic_history();
    foreach (last_stat[i]) begin
      last_stat[i] = 0;
    end
  endfunction

  // RATE TABLE
  function automatic bit [127:0] rate_request(int group, bit [31:0] rates);
    int tile;
    int shift;
    bit [13:0] x;
    bit [13:0] y;
    tile = 8 * group;
    shift = int'(model.tile_shift);
    x = 14'(((tile % 64) << shift) + $urandom_range((8 << shift) - 1));
    y = 14'(((tile / 64) << shift) + $urandom_range((1 << shift) - 1));
    if ($urandom_range(1)) begin
      x = x + 14'(64 << shift);
    end
    return encode_request(OP_RATE, x, y, rates, {$urandom, $urandom});
  endfunction

  function automatic void queue_rate_write(int group, bit [31:0] rates, int gap);
    void'(push_request(rate_request(group, rates), gap));
    for (int i = 0; i < 8; i++) begin
      gen_known[8 * group + i] = 1'b1;
    end
  endfunction

  // Write every tile's rate: rate_of(tile) is given by the caller as one 4-bit value a tile.
  task automatic write_rate_table(bit [3:0] rates[TILES]);
    for (int group = 0; group < TILES / 8; group++) begin
      bit [31:0] word;
      for (int i = 0; i < 8; i++) begin
        word[4*i +: 4] = rates[8 * group + i];
      end
      queue_rate_write(group, word, 0);
    end
    wait_idle(5000, "rate table");
  endtask

  task automatic write_random_rate_table();
    bit [3:0] rates[TILES];
    foreach (rates[i]) begin
      rates[i] = 4'($urandom);
    end
    write_rate_table(rates);
  endtask

  // RANDOM TRAFFIC
  typedef struct {
    int x_low;
    int x_span;
    int y_low;
    int y_span;
    int far_percent;
    int rate_percent;
    int reserved_percent;
    int zero_percent;
    int full_percent;
    int density;
    int gap_max;
    int gap_zero_percent;
    int follow_percent;
    int fp_special_percent;
    bit [11:0] classes;         // opcodes 0 to 11 in use
  } profile_t;

  profile_t profile;
  bit       traffic_on;

  function automatic bit [31:0] random_fp(int special_percent);
    int pick;
    if ($urandom_range(99) < special_percent) begin
      pick = $urandom_range(9);
      case (pick)
        0: return 32'h0000_0000;
        1: return 32'h8000_0000;
        2: return {1'($urandom), 8'h00, 23'($urandom)};
        3: return FP_INF;
        4: return 32'hFF80_0000;
        5: return {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
        6: return {1'($urandom), 8'hFE, 23'($urandom)};
        7: return {1'($urandom), 8'h01, 23'($urandom)};
        8: return {1'($urandom), 8'h00, 23'h1};
        default: return FP_MAX;
      endcase
    end
    return {1'($urandom), 8'($urandom_range(150, 104)), 23'($urandom)};
  endfunction

  function automatic bit [3:0] random_class(bit [11:0] classes);
    int choice;
    if (classes == 0) begin
      return OP_ADD;
    end
    do begin
      choice = $urandom_range(11);
    end while (!classes[choice]);
    return 4'(choice);
  endfunction

  function automatic bit [31:0] random_operand(bit [3:0] opcode);
    if (opcode >= OP_FADD && opcode <= OP_FMAX) begin
      return random_fp(profile.fp_special_percent);
    end
    case ($urandom_range(7))
      0: return 32'h0;
      1: return 32'hFFFF_FFFF;
      2: return 32'h8000_0000;
      3: return 32'h7FFF_FFFF;
      4: return 32'($urandom_range(15));
      default: return $urandom;
    endcase
  endfunction

  // Anchor of a random request inside the profile's window, or near the top of the coordinate range.
  function automatic void random_anchor(output bit [13:0] x, output bit [13:0] y);
    if ($urandom_range(99) < profile.far_percent) begin
      x = 14'(16383 - $urandom_range(5));
      y = 14'(16383 - $urandom_range(5));
      if ($urandom_range(1)) begin
        x = 14'(profile.x_low + $urandom_range(profile.x_span - 1));
      end
      return;
    end
    x = 14'(profile.x_low + $urandom_range(profile.x_span - 1));
    y = 14'(profile.y_low + $urandom_range(profile.y_span - 1));
  endfunction

  function automatic bit [63:0] random_coverage();
    bit [63:0] coverage;
    int pick;
    pick = $urandom_range(99);
    if (pick < profile.zero_percent) begin
      return 64'h0;
    end
    if (pick < profile.zero_percent + profile.full_percent) begin
      return '1;
    end
    for (int j = 0; j < 64; j++) begin
      coverage[j] = ($urandom_range(99) < profile.density);
    end
    return coverage;
  endfunction

  function automatic int random_gap();
    if ($urandom_range(99) < profile.gap_zero_percent) begin
      return 0;
    end
    return $urandom_range(profile.gap_max, 1);
  endfunction

  // One random request, preceded by a rate write where the tile's rate is not known.
  function automatic void queue_random_request();
    bit [13:0] x;
    bit [13:0] y;
    bit [3:0] opcode;
    int tile;
    int pick;
    int shift;

    shift = int'(model.tile_shift);
    random_anchor(x, y);
    if (follow_group >= 0) begin
      tile = 8 * follow_group + $urandom_range(7);
      x = 14'(((tile % 64) << shift) + $urandom_range((1 << shift) - 1));
      y = 14'(((tile / 64) << shift) + $urandom_range((1 << shift) - 1));
      follow_group = -1;
    end
    tile = model.tile_index(x, y);

    pick = $urandom_range(99);
    if (!gen_known[tile] || pick < profile.rate_percent) begin
      queue_rate_write(tile >> 3, $urandom, random_gap());
      if ($urandom_range(99) < profile.follow_percent) begin
        follow_group = tile >> 3;
      end
      return;
    end
    if (pick < profile.rate_percent + profile.reserved_percent) begin
      opcode = 4'($urandom_range(15, 13));
    end else begin
      opcode = random_class(profile.classes);
    end
    void'(push_request(encode_request(opcode, x, y, random_operand(opcode), random_coverage()),
                       random_gap()));
  endfunction

  task automatic traffic_source();
    forever begin
      @(core_tick);
      if (traffic_on && rst_core_n && core_reset_edges == 0 && req_queue.size() < 4) begin
        queue_random_request();
      end
    end
  endtask

  function automatic bit [31:0] random_sample_config();
    return {25'b0, 3'($urandom), 2'b0, 2'($urandom)};
  endfunction

  function automatic bit [31:0] random_pitch();
    case ($urandom_range(5))
      0: return 32'h0;
      1: return 32'($urandom_range(8));
      2: return 32'(4 * $urandom_range(64));
      3: return 32'hFFFF;
      default: return 32'($urandom_range(65535));
    endcase
  endfunction

  function automatic bit [31:0] random_base();
    case ($urandom_range(3))
      0: return 32'h0;
      1: return 32'h3FFF_FFF0 + 32'($urandom_range(15));
      default: return {2'b00, 30'($urandom)};
    endcase
  endfunction

  function automatic void set_default_profile();
    profile.x_low = 100;
    profile.x_span = 24;
    profile.y_low = 60;
    profile.y_span = 24;
    profile.far_percent = 2;
    profile.rate_percent = 4;
    profile.reserved_percent = 2;
    profile.zero_percent = 3;
    profile.full_percent = 10;
    profile.density = 30;
    profile.gap_max = 4;
    profile.gap_zero_percent = 60;
    profile.follow_percent = 60;
    profile.fp_special_percent = 10;
    profile.classes = 12'hFFF;
  endfunction

  task automatic random_ready_modes(int long_stalls);
    for (int k = 0; k < 4; k++) begin
      case ($urandom_range(long_stalls ? 4 : 3))
        0: ready_mode[k] = READY_HIGH;
        1: begin
          ready_mode[k] = READY_RANDOM;
          ready_percent[k] = $urandom_range(95, 20);
        end
        2, 3: begin
          ready_mode[k] = READY_BURSTY;
          stall_min[k] = 1;
          stall_max[k] = $urandom_range(60, 2);
          run_min[k] = 1;
          run_max[k] = $urandom_range(40, 2);
        end
        default: begin
          ready_mode[k] = READY_BURSTY;
          stall_min[k] = 100;
          stall_max[k] = $urandom_range(700, 200);
          run_min[k] = 20;
          run_max[k] = 200;
        end
      endcase
    end
    if (long_stalls) begin
      ready_mode[$urandom_range(3)] = READY_BURSTY;
      for (int k = 0; k < 4; k++) begin
        if (ready_mode[k] == READY_BURSTY && $urandom_range(1)) begin
          stall_min[k] = 100;
          stall_max[k] = $urandom_range(700, 200);
        end
      end
    end
  endtask

  task automatic run_random_phase(int cycles, string where);
    register_traffic_on = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(cycles);
    traffic_on = 1'b0;
    register_traffic_on = 1'b0;
    set_ready_all(READY_RANDOM);
    for (int k = 0; k < 4; k++) begin
      ready_percent[k] = 70;
    end
    wait_idle(40000, where);
    set_ready_all(READY_HIGH);
  endtask

  // TESTS: WORKLOAD
  // SPP_LOG2 = 2 and a pitch of 4,096 words put sample s of every pixel on slice s. Each tile column carries
  // one kind of coarse pixel, and each kind walks its own anchors, so no address is used twice.
  localparam int WORKLOAD_KINDS = 5;
  int workload_cursor[WORKLOAD_KINDS];

  function automatic bit [3:0] workload_rate(int kind);
    case (kind)
      0: return 4'h5;   // 2x2, full coverage of 4 samples
      1: return 4'h0;   // 1x1, full coverage
      2: return 4'h5;   // 2x2, one sample of each pixel
      3: return 4'h4;   // 1x2, full coverage
      4: return 4'h4;   // 1x2, one sample of each pixel
      default: return 4'h0;
    endcase
  endfunction

  function automatic bit [127:0] workload_request(int kind, int lane);
    int width;
    int height;
    int per_row;
    int per_tile;
    int n;
    int tile_row;
    int column;
    int position;
    bit [13:0] x;
    bit [13:0] y;
    bit [63:0] coverage;
    bit [3:0] opcode;

    width = (kind == 0 || kind == 2) ? 2 : 1;
    height = (kind == 1) ? 1 : 2;
    per_row = 8 / width;
    per_tile = per_row * (8 / height);
    n = workload_cursor[kind];
    workload_cursor[kind]++;
    position = n % per_tile;
    column = (n / per_tile) % 16;
    tile_row = n / (per_tile * 16);
    x = 14'(8 * (8 * column + kind) + width * (position % per_row));
    y = 14'(8 * tile_row + height * (position / per_row));
    case (kind)
      0: coverage = 64'hFFFF;
      1: coverage = 64'hF;
      2: coverage = 64'h1111 << lane;
      3: coverage = 64'hFF;
      default: coverage = 64'h11 << lane;
    endcase
    opcode = 4'($urandom_range(11));
    return encode_request(opcode, x, y, random_operand(opcode), coverage);
  endfunction

  task automatic test_workload();
    bit [3:0] rates[TILES];
    int groups;
    int requests;
    int window_start_edge;
    int window_end_edge;
    int samples_start;
    int samples_end;
    int latency;
    int worst_latency;
    int tag;

    profile.fp_special_percent = 2;
    write_config(32'h0010_0000, 32'd4096, 32'h32);
    foreach (rates[i]) begin
      rates[i] = workload_rate((i % 64) % 8);
    end
    write_rate_table(rates);
    check_statistics(-1, "after the rate table");

    // latency into an idle unit
    worst_latency = 0;
    track_requests = 1'b1;
    for (int i = 0; i < 8; i++) begin
      tag = push_request(workload_request(1, 0), 0);
      wait_idle(2000, "latency request");
      latency = first_take_edge[request_of_tag[tag]] - accept_edge_of_tag[tag];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      wait_cycles(20);
    end
    track_requests = 1'b0;

    // sustained stream
    groups = 2400;
    requests = 0;
    window_start_edge = -1;
    window_end_edge = -1;
    samples_start = 0;
    samples_end = 0;
    for (int g = 0; g < groups; g++) begin
      for (int kind = 0; kind < WORKLOAD_KINDS; kind++) begin
        int lane;
        lane = (kind == 2) ? g % 4 : (g + 2) % 4;
        void'(push_request(workload_request(kind, lane), 0));
        requests++;
      end
      while (req_queue.size() > 16) begin
        @(core_tick);
      end
      if (g == groups / 10) begin
        window_start_edge = int'(edge_count);
        samples_start = int'(l2_samples_taken);
      end
      if (g == groups - groups / 10) begin
        window_end_edge = int'(edge_count);
        samples_end = int'(l2_samples_taken);
      end
    end
    wait_idle(20000, "workload drain");
    check_statistics(-1, "workload");

    $display("FIGURE sample_ops_per_kcycle %0d",
             (1000 * (samples_end - samples_start)) / (window_end_edge - window_start_edge));
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("workload: %0d requests, window of %0d cycles, latency the worst of 8 requests into an idle unit",
             requests, window_end_edge - window_start_edge);
  endtask

  // TESTS: RANDOM TRAFFIC
  task automatic test_random(int variant);
    int phases;
    bit [31:0] sample_config;
    set_default_profile();
    write_random_rate_table();
    phases = 6;
    for (int phase = 0; phase < phases; phase++) begin
      sample_config = random_sample_config();
      write_config(random_base(), random_pitch(), sample_config);
      set_default_profile();
      case (variant)
        0: begin
          profile.x_span = $urandom_range(40, 4);
          profile.y_span = $urandom_range(40, 4);
          random_ready_modes(0);
        end
        1: begin
          // hot addresses with few classes: conflicts, replays and full queues
          profile.x_span = $urandom_range(4, 1);
          profile.y_span = $urandom_range(4, 1);
          profile.classes = 12'(1 << $urandom_range(11)) | 12'(1 << $urandom_range(11))
                          | 12'(1 << $urandom_range(11));
          profile.density = 60;
          profile.gap_zero_percent = 90;
          random_ready_modes(0);
          if (phase % 2 == 0) begin
            set_ready_all(READY_BURSTY);
            for (int k = 0; k < 4; k++) begin
              stall_min[k] = 20;
              stall_max[k] = 150;
              run_min[k] = 1;
              run_max[k] = 10;
            end
          end
        end
        default: begin
          profile.x_span = $urandom_range(64, 8);
          profile.y_span = $urandom_range(64, 8);
          random_ready_modes(1);
        end
      endcase
      run_random_phase(3000, $sformatf("random phase %0d", phase));
      check_statistics(0, $sformatf("random phase %0d", phase));
    end
  endtask

  // TESTS: FP32
  // Operands meet on one address of a slice whose l2_ready is held low, so they combine in the bank.
  int unsigned next_fp_address;

  function automatic void fp_address(int slice, output bit [13:0] x);
    x = 14'(4 * next_fp_address + slice);
    next_fp_address++;
  endfunction

  task automatic blocked_fold(int slice, bit [3:0] opcode, bit [31:0] operands[$], int gap);
    bit [13:0] x;
    fp_address(slice, x);
    ready_mode[slice] = READY_LOW;
    wait_cycles(2);
    foreach (operands[i]) begin
      void'(push_request(encode_request(opcode, x, 14'd0, operands[i], 64'h1), i == 0 ? 0 : gap));
    end
    while (req_queue.size() != 0 || req_offering) begin
      @(core_tick);
    end
    wait_cycles(30);
    ready_mode[slice] = READY_HIGH;
  endtask

  task automatic fill_egress(int slice);
    bit [13:0] x;
    for (int i = 0; i < 8; i++) begin
      fp_address(slice, x);
      void'(push_request(encode_request(OP_OR, x, 14'd0, $urandom, 64'h1), 0));
    end
  endtask

  task automatic fp_case(bit [3:0] opcode, bit [31:0] operands[$]);
    int slice;
    slice = $urandom_range(3);
    ready_mode[slice] = READY_LOW;
    fill_egress(slice);
    blocked_fold(slice, opcode, operands, $urandom_range(1) ? 0 : $urandom_range(3));
    wait_idle(3000, "fp case");
  endtask

  // Integer MIN and MAX on operands that agree above a random bit, so that the compare is decided by the
  // low bits. Random operands almost never meet this, because they differ in their top bits.
  task automatic close_integer_folds();
    bit [3:0] opcodes[4] = '{OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX};
    bit [31:0] ops[$];
    bit [31:0] base;
    bit [31:0] low_mask;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (opcodes[o]) begin
        for (int round = 0; round < 6; round++) begin
          low_mask = (32'd1 << (4 + 2 * round)) - 1;
          base = $urandom;
          ops.delete();
          repeat (2 + $urandom_range(4)) ops.push_back((base & ~low_mask) | ($urandom & low_mask));
          ready_mode[slice] = READY_LOW;
          fill_egress(slice);
          blocked_fold(slice, opcodes[o], ops, $urandom_range(1) ? 0 : $urandom_range(3));
          wait_idle(3000, "close integer fold");
        end
      end
    end
  endtask

  task automatic test_fp();
    bit [31:0] ops[$];
    bit [31:0] values[$];

    write_config(32'h0000_4000, 32'd0, 32'h00);
    begin
      bit [3:0] rates[TILES];
      foreach (rates[i]) begin
        rates[i] = 4'h0;
      end
      write_rate_table(rates);
    end
    next_fp_address = 16;

    // directed FADD cases
    ops = '{32'h7E61_D1D9, 32'h7E61_D1D9, 32'hFE61_D1D9};     // 3.0e38, 3.0e38, -3.0e38: +inf
    fp_case(OP_FADD, ops);
    ops = '{32'h7E61_D1D9, 32'h7E61_D1D9};                   // overflow by the sum
    fp_case(OP_FADD, ops);
    ops = '{32'hFE61_D1D9, 32'hFE61_D1D9};
    fp_case(OP_FADD, ops);
    ops = '{FP_MAX, 32'h7300_0000};                          // MAX + half an ulp: tie to even, overflow
    fp_case(OP_FADD, ops);
    ops = '{FP_MAX, 32'h72FF_FFFF};                          // just below the tie: stays MAX
    fp_case(OP_FADD, ops);
    ops = '{32'hFF7F_FFFF, 32'hF300_0000};
    fp_case(OP_FADD, ops);
    ops = '{FP_INF, 32'h3F80_0000, 32'hBF80_0000};
    fp_case(OP_FADD, ops);
    ops = '{32'hFF80_0000, 32'h4000_0000};
    fp_case(OP_FADD, ops);
    ops = '{FP_INF, 32'hFF80_0000};                          // +inf + -inf: NaN
    fp_case(OP_FADD, ops);
    ops = '{32'h3F80_0000, 32'h7FA0_0001, 32'h3F80_0000};    // signalling NaN in the middle
    fp_case(OP_FADD, ops);
    ops = '{32'hFFC1_2345, 32'h3F80_0000};
    fp_case(OP_FADD, ops);
    ops = '{32'h8000_0000, 32'h8000_0000};                   // -0 + -0 = -0
    fp_case(OP_FADD, ops);
    ops = '{32'h8000_0000, 32'h0000_0000};                   // -0 + +0 = +0
    fp_case(OP_FADD, ops);
    ops = '{32'h3FC0_0000, 32'hBFC0_0000};                   // x + -x = +0
    fp_case(OP_FADD, ops);
    ops = '{32'hBFC0_0000, 32'h3FC0_0000};
    fp_case(OP_FADD, ops);
    ops = '{32'h0040_0000, 32'h3F80_0000};                   // denormal read as zero
    fp_case(OP_FADD, ops);
    ops = '{32'h8000_0001, 32'h8000_0001};                   // two denormals: -0
    fp_case(OP_FADD, ops);
    ops = '{32'h0080_0001, 32'h8080_0000};                   // difference below the smallest normal: flush
    fp_case(OP_FADD, ops);
    ops = '{32'h8080_0000, 32'h0080_0001};                   // same, with the sign of the exact sum
    fp_case(OP_FADD, ops);
    ops = '{32'h0100_0000, 32'h8080_0001};                   // difference exactly normal
    fp_case(OP_FADD, ops);
    ops = '{32'h3F80_0000, 32'h3380_0000};                   // 1 + 2^-24: tie, stays 1
    fp_case(OP_FADD, ops);
    ops = '{32'h3F80_0001, 32'h3380_0000};                   // tie, rounds up to even
    fp_case(OP_FADD, ops);
    ops = '{32'h3F80_0000, 32'h3380_0001};                   // just above the tie
    fp_case(OP_FADD, ops);
    ops = '{32'h4B80_0000, 32'hBF80_0000};                   // 2^24 - 1: exact after cancellation
    fp_case(OP_FADD, ops);
    ops = '{32'h7F80_0001, 32'h7F80_0002};                   // two NaN operands
    fp_case(OP_FADD, ops);
    ops = '{32'h0000_0001};                                  // count 1 carries a denormal unchanged
    fp_case(OP_FADD, ops);
    ops = '{32'h7FBF_FFFF};                                  // and a NaN payload
    fp_case(OP_FADD, ops);

    // directed FMIN and FMAX cases
    values = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, FP_INF, 32'hFF80_0000,
               32'h7FC0_0000, 32'hFFF0_0001, 32'h7F80_0001, 32'h3F80_0000, 32'hBF80_0000, FP_MAX};
    foreach (values[i]) begin
      foreach (values[j]) begin
        ops = '{values[i], values[j]};
        fp_case(OP_FMIN, ops);
        fp_case(OP_FMAX, ops);
      end
    end
    ops = '{32'h7FC0_0000, 32'h7FA0_0000, 32'h3F80_0000};
    fp_case(OP_FMIN, ops);
    ops = '{32'h7FA0_0000, 32'h7FC0_0000, 32'hBF80_0000};
    fp_case(OP_FMAX, ops);

    // random FP chains, blocked and free-running
    for (int i = 0; i < 160; i++) begin
      bit [3:0] opcode;
      int length;
      opcode = 4'(OP_FADD + $urandom_range(2));
      if (i % 3 != 0) begin
        opcode = OP_FADD;
      end
      length = $urandom_range(12, 2);
      ops.delete();
      for (int j = 0; j < length; j++) begin
        ops.push_back(random_fp(i % 4 == 0 ? 15 : 0));
      end
      if (i % 2 == 0) begin
        fp_case(opcode, ops);
      end else begin
        bit [13:0] x;
        fp_address(i % 4, x);
        foreach (ops[j]) begin
          void'(push_request(encode_request(opcode, x, 14'd0, ops[j], 64'h1), 0));
        end
        wait_idle(3000, "fp chain");
      end
    end

    // chains of one FP class over a few addresses at full rate with random stalls
    set_default_profile();
    profile.x_low = 0;
    profile.x_span = 8;
    profile.y_span = 1;
    profile.classes = 12'(1 << OP_FADD);
    profile.rate_percent = 0;
    profile.reserved_percent = 0;
    profile.zero_percent = 0;
    profile.full_percent = 0;
    profile.density = 100;
    profile.far_percent = 0;
    profile.gap_zero_percent = 100;
    profile.fp_special_percent = 2;
    random_ready_modes(0);
    run_random_phase(3000, "fp stream");
    profile.classes = 12'(1 << OP_FMIN) | 12'(1 << OP_FMAX);
    random_ready_modes(0);
    run_random_phase(1500, "fp min max stream");

    close_integer_folds();

    // a fold that is never combined would leave the FP combine untested
    check(model.combined_ops[OP_FADD] >= 40,
          $sformatf("only %0d FADD operations with a count above 1", model.combined_ops[OP_FADD]));
    check(model.combined_ops[OP_FMIN] >= 20 && model.combined_ops[OP_FMAX] >= 20,
          "too few combined FMIN or FMAX operations");
    check_statistics(0, "fp");
    $display("fp: combined operations FADD %0d FMIN %0d FMAX %0d, relaxed FADD checks %0d",
             model.combined_ops[OP_FADD], model.combined_ops[OP_FMIN], model.combined_ops[OP_FMAX],
             model.fadd_relaxed);
  endtask

  // TESTS: ORDERING
  int unsigned next_order_address;

  function automatic bit [13:0] order_x(int slice);
    bit [13:0] x;
    x = 14'(4 * next_order_address + slice);
    next_order_address++;
    return x;
  endfunction

  function automatic bit [31:0] class_operand(bit [3:0] opcode);
    if (opcode >= OP_FADD) begin
      return random_fp(0);
    end
    return $urandom;
  endfunction

  // Memory at one address after applying its logged L2 operations to zero.
  function automatic bit [31:0] memory_after(bit [29:0] address);
    bit [31:0] value;
    bit [79:0] word;
    value = 0;
    if (l2_log.exists(address)) begin
      for (int i = 0; i < l2_log[address].size(); i++) begin
        word = l2_log[address][i];
        value = combine(word[35:32], value, word[31:0]);
      end
    end
    return value;
  endfunction

  function automatic bit [29:0] order_address(bit [13:0] x);
    return model.sample_address(x, 14'd0, 0, 0, 0);
  endfunction

  // Finding 1: same-address samples back to back on an idle port, every class pair.
  task automatic order_class_pairs();
    for (int first = 0; first < 12; first++) begin
      for (int second = 0; second < 12; second++) begin
        for (int gap = 0; gap < 3; gap++) begin
          bit [13:0] x;
          x = order_x((first + second + gap) % 4);
          void'(push_request(encode_request(4'(first), x, 14'd0, class_operand(4'(first)), 64'h1), 0));
          void'(push_request(encode_request(4'(second), x, 14'd0, class_operand(4'(second)), 64'h1), gap));
          if (gap == 2) begin
            void'(push_request(encode_request(4'(first), x, 14'd0, class_operand(4'(first)), 64'h1), 0));
          end
          wait_idle(2000, "class pair");
        end
      end
    end
  endtask

  // Replay a bank-level sequence: samples[i] enters at request cycle i (opcode 15 for none), and the slice's
  // l2_ready follows script after the first request is accepted.
  typedef struct {
    bit [3:0]  opcode;
    int        address;   // 0 is A, 1 is B
    bit [31:0] operand;
  } trace_sample_t;

  task automatic replay_trace(trace_sample_t samples[$], bit script[$], int slice, int fillers,
                              output bit [29:0] address_a, output bit [29:0] address_b);
    bit [13:0] x[2];
    int gap;
    int first_tag;
    x[0] = order_x(slice);
    x[1] = order_x(slice);
    address_a = order_address(x[0]);
    address_b = order_address(x[1]);
    ready_mode[slice] = READY_LOW;
    wait_cycles(3);
    for (int i = 0; i < fillers; i++) begin
      void'(push_request(encode_request(OP_OR, order_x(slice), 14'd0, $urandom, 64'h1), 0));
    end
    if (fillers > 0) begin
      wait_cycles(30);
    end
    ready_script[slice] = script;
    gap = 0;
    first_tag = -1;
    foreach (samples[i]) begin
      if (samples[i].opcode == 4'hF) begin
        gap++;
      end else begin
        int tag;
        tag = push_request(encode_request(samples[i].opcode, x[samples[i].address], 14'd0, samples[i].operand,
                                          64'h1), gap);
        if (first_tag < 0) begin
          first_tag = tag;
        end
        gap = 0;
      end
    end
    script_anchor_tag[slice] = first_tag;
    ready_mode[slice] = READY_SCRIPT;
    wait_idle(5000, "trace replay");
    ready_mode[slice] = READY_HIGH;
    script_anchor_tag[slice] = -1;
  endtask

  function automatic trace_sample_t trace_op(bit [3:0] opcode, int address, bit [31:0] operand);
    trace_sample_t t;
    t.opcode = opcode;
    t.address = address;
    t.operand = operand;
    return t;
  endfunction

  function automatic trace_sample_t trace_none();
    return trace_op(4'hF, 0, 0);
  endfunction

  // Case A: ADD 1 to A at cycle 0 and ADD 2 at cycle 2, port blocked until cycle 5. L2 must see ADD 3 count 2,
  // or ADD 1 then ADD 2. The opening is swept over the latency of the expander.
  task automatic case_a();
    trace_sample_t samples[$];
    bit script[$];
    bit [29:0] a;
    bit [29:0] b;
    for (int open = 0; open < 24; open++) begin
      for (int fillers = 0; fillers < 2; fillers++) begin
        samples = '{trace_op(OP_ADD, 0, 1), trace_none(), trace_op(OP_ADD, 0, 2)};
        script.delete();
        repeat (open) script.push_back(1'b0);
        replay_trace(samples, script, open % 4, 3 * fillers, a, b);
        check(memory_after(a) == 3, $sformatf("case A: memory %0d, expected 3", memory_after(a)));
      end
    end
  endtask

  // Case B: ADD to A with STORE 5 waiting behind it, then STORE 9 as the drain takes the entry. The STORE
  // operations leave in arrival order, so memory ends at 9.
  task automatic case_b();
    trace_sample_t samples[$];
    bit script[$];
    bit [29:0] a;
    bit [29:0] b;
    for (int open = 4; open < 28; open++) begin
      for (int late = 0; late < 6; late++) begin
        samples = '{trace_op(OP_ADD, 0, 1), trace_op(OP_STORE, 0, 5)};
        repeat (open + late - 2) samples.push_back(trace_none());
        samples.push_back(trace_op(OP_STORE, 0, 9));
        script.delete();
        repeat (open) script.push_back(1'b0);
        replay_trace(samples, script, (open + late) % 4, 3 * (late % 2), a, b);
        check(memory_after(a) == 9, $sformatf("case B: memory %0d, expected 9", memory_after(a)));
      end
    end
  endtask

  // MODEL COUNTEREXAMPLES
  // A single-sample request accepted at edge E reaches the lookup in the cycle that starts at edge
  // E + LOOKUP_LATENCY, and the bank sees l2_ready one cycle after the slice drives it. Three fillers fill
  // the egress, so the bank sees its port closed until the script opens it; two leave it open for two
  // samples. The opening is also tried one cycle either side of the trace's cycle.
  localparam int LOOKUP_LATENCY = 7;

  task automatic replay_counterexample(string name, trace_sample_t samples[$], int fillers, int pulse, int open,
                                       bit [31:0] memory_a, bit [31:0] memory_b);
    bit script[$];
    bit [29:0] a;
    bit [29:0] b;
    for (int shift = -1; shift <= 1; shift++) begin
      script.delete();
      for (int i = 0; i < LOOKUP_LATENCY + open + shift - 1; i++) begin
        script.push_back(pulse >= 0 && i == LOOKUP_LATENCY + pulse - 1);
      end
      replay_trace(samples, script, (shift + 1 + next_order_address) % 4, fillers, a, b);
      check(memory_after(a) == memory_a,
            $sformatf("%s, opening %0d: memory at A %0d, expected %0d", name, open + shift, memory_after(a),
                      memory_a));
      check(memory_after(b) == memory_b,
            $sformatf("%s, opening %0d: memory at B %0d, expected %0d", name, open + shift, memory_after(b),
                      memory_b));
    end
  endtask

  function automatic void trace_at(ref trace_sample_t samples[$], input int cycle, input bit [3:0] opcode,
                                   input int address, input bit [31:0] operand);
    while (samples.size() <= cycle) begin
      samples.push_back(trace_none());
    end
    samples[cycle] = trace_op(opcode, address, operand);
  endfunction

  // Pipeline model traces, cycle for cycle.
  task automatic pipeline_counterexamples();
    trace_sample_t samples[$];

    samples.delete();
    trace_at(samples, 0, OP_STORE, 0, 1);
    trace_at(samples, 4, OP_STORE, 0, 2);
    trace_at(samples, 5, OP_STORE, 0, 3);
    replay_counterexample("pipeline BUGGY_MASK_WITH_WAITERS", samples, 3, -1, 4, 3, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 3, OP_ADD, 0, 2);
    replay_counterexample("pipeline BUGGY_WRITE_PENDING_BIT", samples, 3, -1, 5, 3, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 4, OP_ADD, 0, 2);
    replay_counterexample("pipeline HEAD_TAKES_COMBINES", samples, 3, -1, 1, 3, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 3, OP_ADD, 1, 2);
    trace_at(samples, 4, OP_ADD, 1, 3);
    replay_counterexample("pipeline HIT_WINS_READ_PORT", samples, 3, -1, 5, 1, 5);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 5, OP_ADD, 0, 2);
    replay_counterexample("pipeline NO_DRAIN_MASK", samples, 3, -1, 5, 3, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    replay_counterexample("pipeline NO_WRITE_PENDING", samples, 3, -1, 1, 1, 0);

    // The trace ends with the stale write. A sample for B in cycle 1, 2 or 3 takes the entry that the
    // faulty rule frees early, so the fault also shows at the ports.
    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    replay_counterexample("pipeline PIPE_DRAIN_FREES_ENTRY", samples, 3, 0, 5, 1, 0);
    for (int cycle = 1; cycle <= 3; cycle++) begin
      samples.delete();
      trace_at(samples, 0, OP_ADD, 0, 1);
      trace_at(samples, cycle, OP_ADD, 1, 2);
      trace_at(samples, cycle + 1, OP_ADD, 1, 4);
      replay_counterexample($sformatf("pipeline PIPE_DRAIN_FREES_ENTRY, B from cycle %0d", cycle), samples, 3, 0,
                            5, 1, 6);
    end
  endtask

  // Message model traces in the order of their messages. The first two samples leave from the pipeline
  // while the bank port is open. Their words fill the egress, so the port is closed from cycle 3 until the
  // drain step of the trace.
  task automatic message_counterexamples();
    trace_sample_t samples[$];

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 1, OP_ADD, 0, 2);
    trace_at(samples, 3, OP_ADD, 0, 3);
    trace_at(samples, 4, OP_STORE, 0, 4);
    trace_at(samples, 9, OP_ADD, 0, 5);
    replay_counterexample("messages BUGGY_MASK_WITH_WAITERS", samples, 2, -1, 9, 9, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 1, OP_ADD, 0, 2);
    trace_at(samples, 3, OP_ADD, 0, 3);
    trace_at(samples, 5, OP_ADD, 0, 4);
    replay_counterexample("messages BUGGY_WRITE_PENDING_BIT", samples, 2, -1, 8, 10, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 1, OP_ADD, 0, 2);
    trace_at(samples, 3, OP_ADD, 0, 3);
    trace_at(samples, 8, OP_ADD, 0, 4);
    replay_counterexample("messages NO_DRAIN_MASK", samples, 2, -1, 8, 10, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    trace_at(samples, 1, OP_ADD, 0, 2);
    trace_at(samples, 3, OP_ADD, 0, 3);
    replay_counterexample("messages NO_WRITE_PENDING", samples, 2, -1, 4, 6, 0);

    samples.delete();
    trace_at(samples, 0, OP_ADD, 0, 1);
    replay_counterexample("messages PIPE_DRAIN_FREES_ENTRY", samples, 0, -1, 0, 1, 0);
  endtask

  task automatic model_counterexamples();
    case_a();
    case_b();
    pipeline_counterexamples();
    message_counterexamples();
  endtask

  // Finding 2: the port opens one to four cycles after a miss, with a second operation close behind.
  task automatic order_release_after_miss();
    bit [3:0] opcodes[3] = '{OP_ADD, OP_FADD, OP_STORE};
    for (int open = 0; open < 21; open++) begin
      for (int second = 0; second < 5; second++) begin
        foreach (opcodes[o]) begin
          trace_sample_t samples[$];
          bit script[$];
          bit [29:0] a;
          bit [29:0] b;
          samples = '{trace_op(opcodes[o], 0, class_operand(opcodes[o]))};
          if (second > 0) begin
            repeat (second - 1) samples.push_back(trace_none());
            samples.push_back(trace_op(opcodes[o], 0, class_operand(opcodes[o])));
          end
          samples.push_back(trace_op(opcodes[o], 1, class_operand(opcodes[o])));
          script.delete();
          repeat (open) script.push_back(1'b0);
          replay_trace(samples, script, (open + second + o) % 4, 0, a, b);
        end
      end
    end
  endtask

  // Finding 4: a long stall fills the table, then a hot stream hits the waiting entries with l2_ready high.
  // Every address pending at the release must reach L2 within the drain bound.
  task automatic order_hot_stream();
    bit [13:0] x[PENDING_ENTRIES];
    bit [29:0] address[PENDING_ENTRIES];
    int release_edge;
    int slice;
    int gap_bound;
    slice = 2;
    log_enabled = 1'b1;
    ready_mode[slice] = READY_LOW;
    wait_cycles(3);
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      x[i] = order_x(slice);
      address[i] = order_address(x[i]);
      void'(push_request(encode_request(OP_ADD, x[i], 14'd0, 32'(i + 1), 64'h1), 0));
    end
    wait_cycles(300);
    release_edge = int'(edge_count) + 1;
    ready_mode[slice] = READY_HIGH;
    for (int n = 0; n < 600; n++) begin
      void'(push_request(encode_request(OP_ADD, x[n % 10], 14'd0, 32'(n), 64'h1), 0));
      if (req_queue.size() > 8) begin
        @(core_tick);
      end
    end
    wait_idle(20000, "hot stream");
    // Gaps between L2 operations of one hot address allow a full conflict queue and the pipeline on top of
    // the drain bound, because a waiting sample replays before it can allocate.
    gap_bound = DRAIN_BOUND + CONFLICT_DEPTH + 16;
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      int first;
      first = l2_log_edge[address[i]].size() > 0 ? l2_log_edge[address[i]][0] : -1;
      check(first >= 0 && first - release_edge <= DRAIN_BOUND,
            $sformatf("hot stream: address %08h first reached L2 %0d cycles after the release, bound %0d",
                      address[i], first - release_edge, DRAIN_BOUND));
      if (i < 10) begin
        for (int j = 1; j < l2_log_edge[address[i]].size(); j++) begin
          check(l2_log_edge[address[i]][j] - l2_log_edge[address[i]][j - 1] <= gap_bound,
                $sformatf("hot stream: address %08h waited %0d cycles between L2 operations", address[i],
                          l2_log_edge[address[i]][j] - l2_log_edge[address[i]][j - 1]));
        end
      end
    end
  endtask

  // Every entry of every slice's table is taken with the port blocked, and then combines twice more in
  // turn with the others, so each entry's count must survive the other entries' samples.
  task automatic order_full_table();
    bit [13:0] x[PENDING_ENTRIES];
    bit [29:0] address[PENDING_ENTRIES];
    bit [13:0] filler;
    for (int slice = 0; slice < 4; slice++) begin
      ready_mode[slice] = READY_LOW;
      wait_cycles(3);
      for (int i = 0; i < 4; i++) begin
        filler = order_x(slice);
        void'(push_request(encode_request(OP_OR, filler, 14'd0, $urandom, 64'h1), 0));
      end
      wait_cycles(30);
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        x[i] = order_x(slice);
        address[i] = order_address(x[i]);
      end
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < PENDING_ENTRIES; i++) begin
          void'(push_request(encode_request(OP_ADD, x[i], 14'd0, 32'(100 * round + i + 1), 64'h1), 0));
          if (req_queue.size() > 8) begin
            @(core_tick);
          end
        end
      end
      while (req_queue.size() != 0 || req_offering) begin
        @(core_tick);
      end
      wait_cycles(40);
      ready_mode[slice] = READY_HIGH;
      wait_idle(5000, "full table");
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        check(l2_log[address[i]].size() == 1 && l2_log[address[i]][0][75:66] == 10'd3,
              $sformatf("full table: slice %0d address %08h reached L2 in %0d operations, expected one of count 3",
                        slice, address[i], l2_log[address[i]].size()));
      end
    end
  endtask

  // Finding 9: fill one entry's count to 1,023 with the port blocked, then the following operations replay.
  task automatic order_full_count(bit [3:0] opcode, int slice);
    bit [13:0] x;
    bit [29:0] address;
    bit [31:0] operand;
    int full_ops;
    bit [13:0] filler;
    operand = (opcode == OP_FADD) ? 32'h3F80_0000 : 32'd1;
    // one request gives four operations on one address: rate 1x4, pitch 0
    ready_mode[slice] = READY_LOW;
    wait_cycles(3);
    for (int i = 0; i < 4; i++) begin
      filler = order_x(slice);
      void'(push_request(encode_request(OP_OR, filler, 14'd0, $urandom, 64'hF), 0));
    end
    wait_cycles(30);
    x = order_x(slice);
    address = order_address(x);
    for (int i = 0; i < 257; i++) begin
      void'(push_request(encode_request(opcode, x, 14'd0, operand, 64'hF), 0));
      if (req_queue.size() > 8) begin
        @(core_tick);
      end
    end
    while (req_queue.size() != 0 || req_offering) begin
      @(core_tick);
    end
    wait_cycles(100);
    ready_mode[slice] = READY_HIGH;
    wait_idle(5000, "full count");
    full_ops = 0;
    for (int i = 0; i < l2_log[address].size(); i++) begin
      bit [79:0] word;
      word = l2_log[address][i];
      if (word[75:66] == 10'd1023) begin
        full_ops++;
      end
    end
    check(full_ops == 1, $sformatf("full count: %0d L2 operations with count 1023 on %08h, expected 1", full_ops,
                                   address));
    check(l2_log[address].size() >= 2, "full count: the operations after the full entry did not follow");
  endtask

  // Finding 5: random l2_ready and req_valid patterns over hot addresses of every class.
  task automatic order_random_patterns();
    set_default_profile();
    profile.x_low = 0;
    profile.x_span = 12;
    profile.y_span = 1;
    profile.rate_percent = 0;
    profile.reserved_percent = 1;
    profile.far_percent = 0;
    profile.gap_zero_percent = 50;
    profile.gap_max = 3;
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_RANDOM;
      ready_percent[k] = 30 + 20 * k;
    end
    run_random_phase(4000, "random patterns");
  endtask

  task automatic test_ordering();
    bit [3:0] rates[TILES];
    write_config(32'h0002_0000, 32'd0, 32'h40);
    foreach (rates[i]) begin
      rates[i] = 4'h8;   // 1x4: with pitch 0 the four samples of a request share one address
    end
    write_rate_table(rates);
    next_order_address = 64;
    log_enabled = 1'b1;

    order_class_pairs();
    check_statistics(0, "class pairs");
    order_release_after_miss();
    model_counterexamples();
    order_hot_stream();
    order_full_table();
    order_full_count(OP_ADD, 1);
    order_full_count(OP_FADD, 3);
    check(model.full_count_ops == 2, $sformatf("%0d full-count operations", model.full_count_ops));
    check_statistics(10, "full count");
    order_random_patterns();
    check_statistics(0, "ordering");
  endtask

  // TESTS: RESETS
  typedef enum int {RESET_CORE, RESET_AHB, RESET_BOTH} reset_kind_t;

  // Reset times avoid the edges and the sampling points of both clocks by at least 2 ps.
  function automatic real reset_jitter();
    return 0.003 + 0.010 * real'($urandom_range(499));
  endfunction

  task automatic align_reset_time();
    longint now_ps;
    longint wait_ps;
    now_ps = longint'(now_ns() * 1000.0 + 0.5);
    wait_ps = (13 - now_ps % 10) % 10;
    if (wait_ps <= 0) begin
      wait_ps += 10;
    end
    #(real'(wait_ps) / 1000.0);
  endtask

  // Hold the chosen resets low for length ns from now.
  task automatic pulse_reset(reset_kind_t kind, real length);
    align_reset_time();
    reset_events++;
    if (kind != RESET_AHB) begin
      rst_core_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      rst_ahb_n = 1'b0;
      ahb_reset_seen = 1'b1;
      reg_base = 0;
      reg_pitch = 0;
      reg_sample_config = SAMPLE_CONFIG_RESET;
      clear_statistic_history();
    end
    model.set_config(reg_base, reg_pitch, reg_sample_config);
    #(length);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    reset_events++;
    stat_settle_time = now_ns() + 40.0 * ahb_period;
  endtask

  // STATUS[0] reads 1 from 4 clk_ahb cycles after the core reset falls until it rises, and 0 from 4 cycles
  // after the release. Statistic registers hold their snapshot through the reset.
  task automatic watch_core_reset(real length, bit [31:0] requests_before);
    real fall;
    bit [31:0] value;
    bit [31:0] held;
    int reads;
    fall = now_ns();
    reads = 0;
    while (now_ns() < fall + length - 2.0 * ahb_period) begin
      @(ahb_tick);
      if (now_ns() >= fall + 4.0 * ahb_period + 0.002 && now_ns() < fall + length - ahb_period) begin
        int ticket;
        bit met_reset;
        ticket = ahb_push(1'b0, REG_STATUS, 0);
        ahb_wait(ticket, value, met_reset);
        if (!rst_core_n) begin
          reset_checks++;
          if (!value[0]) begin
            fail("STATUS[0] reads 0 four clk_ahb cycles into a core reset");
          end
        end
        ahb_read(REG_STAT_REQUESTS, value);
        if (!rst_core_n) begin
          reset_checks++;
          if (reads > 0 && value != held) begin
            fail($sformatf("STAT_REQUESTS moved from %0d to %0d during a core reset", held, value));
          end
          if (value > requests_before) begin
            fail($sformatf("STAT_REQUESTS reads %0d during a core reset, %0d were accepted", value,
                           requests_before));
          end
          held = value;
          reads++;
        end
      end
    end
  endtask

  task automatic check_status_after_release();
    bit [31:0] value;
    real released;
    released = now_ns();
    while (now_ns() < released + 4.0 * ahb_period + 0.002) begin
      @(ahb_tick);
    end
    ahb_read(REG_STATUS, value);
    reset_checks++;
    if (value[0] && rst_core_n) begin
      fail("STATUS[0] still reads 1 four clk_ahb cycles after the core reset");
    end
  endtask

  // Accesses offered across the release: a request held from the reset onward, and back-to-back ID reads
  // whose first address phase is the first clk_ahb edge after the release.
  int first_cycle_tag;

  task automatic offer_first_cycle_request();
    bit [13:0] x;
    bit [13:0] y;
    first_cycle_tag = -1;
    for (int tries = 0; tries < 50; tries++) begin
      random_anchor(x, y);
      if (gen_known[model.tile_index(x, y)]) begin
        first_cycle_tag = push_request(encode_request(OP_ADD, x, y, 32'd1, '1), 0);
        break;
      end
    end
    for (int tile = 0; tile < TILES && first_cycle_tag < 0; tile++) begin
      if (gen_known[tile]) begin
        x = 14'((tile % 64) << model.tile_shift);
        y = 14'((tile / 64) << model.tile_shift);
        first_cycle_tag = push_request(encode_request(OP_ADD, x, y, 32'd1, '1), 0);
      end
    end
    if (first_cycle_tag < 0) begin
      fail("bench: no tile with a known rate for the request after the reset");
    end
  endtask

  task automatic read_id_across_release(int reads, bit ahb_was_reset);
    int tickets[$];
    bit [31:0] value;
    bit met_reset;
    bit decoded;
    for (int i = 0; i < reads; i++) begin
      tickets.push_back(ahb_push(1'b0, REG_ID, 0));
    end
    decoded = 1'b0;
    foreach (tickets[i]) begin
      ahb_wait(tickets[i], value, met_reset);
      reset_checks++;
      if (met_reset) begin
        if (value != 0) begin
          fail($sformatf("AHB read during the register reset returned %08h", value));
        end
      end else if (value == ID_VALUE) begin
        decoded = 1'b1;
      end else if (!ahb_was_reset || decoded || value != 0) begin
        fail($sformatf("ID read %0d after the release returned %08h", i, value));
      end
    end
    if (!decoded) begin
      fail("no ID read decoded after the release");
    end
  endtask

  // Writes during a register reset are not decoded.
  task automatic write_during_ahb_reset();
    int ticket;
    bit [31:0] value;
    bit met_reset;
    ticket = ahb_push(1'b1, REG_SURFACE_BASE, 32'h0123_4567);
    ahb_wait(ticket, value, met_reset);
    ticket = ahb_push(1'b0, REG_SURFACE_BASE, 0);
    ahb_wait(ticket, value, met_reset);
    if (met_reset) begin
      reset_checks++;
      if (value != 0) begin
        fail($sformatf("read during the register reset returned %08h", value));
      end
    end
  endtask

  // One reset in the middle of random traffic, with the checks of what each side sees. The core traffic runs
  // on through a register reset, with the configuration at its reset values so that the copy changes nothing.
  task automatic reset_in_traffic(reset_kind_t kind, real length, int traffic_cycles, bit write_during);
    bit [31:0] requests_before;
    random_ready_modes(0);
    register_traffic_on = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(traffic_cycles);
    requests_before = model.requests;
    register_traffic_on = 1'b0;
    if (kind != RESET_AHB) begin
      traffic_on = 1'b0;
    end
    fork
      pulse_reset(kind, length);
      begin
        if (kind == RESET_CORE) begin
          watch_core_reset(length, requests_before);
        end else begin
          #(10.0);
          write_during_ahb_reset();
        end
      end
      begin
        #(5.0);
        if (kind == RESET_CORE && write_during) begin
          ahb_write(REG_SAMPLE_CONFIG, random_sample_config());
          model.set_config(reg_base, reg_pitch, reg_sample_config);
        end
      end
      begin
        #(length - 12.0);
        fork
          if (kind != RESET_AHB) begin
            offer_first_cycle_request();
          end
          read_id_across_release(8, kind != RESET_CORE);
        join
      end
    join
    if (kind == RESET_CORE) begin
      check_status_after_release();
    end
    wait_post_reset_copy(kind);
    traffic_on = 1'b1;
    register_traffic_on = 1'b1;
    wait_cycles($urandom_range(600, 200));
    traffic_on = 1'b0;
    register_traffic_on = 1'b0;
    set_ready_all(READY_HIGH);
    wait_idle(40000, "after reset");
    check_statistics(0, kind == RESET_AHB ? "after the register reset" : "after the reset");
    check_config_registers();
    if (kind == RESET_BOTH) begin
      write_config(32'h0123_4560 + 32'($urandom_range(15)), 32'($urandom_range(400)), random_sample_config());
    end
  endtask

  // After a core reset the requests use the registers, copied again before req_ready rises. After a register
  // reset the reset values are copied, and STATUS[1] shows when they have landed.
  task automatic wait_post_reset_copy(reset_kind_t kind);
    bit [31:0] status;
    int polls;
    if (kind != RESET_CORE) begin
      ahb_idle(4);
      polls = 0;
      do begin
        ahb_read(REG_STATUS, status);
        polls++;
      end while (status[1] && polls < 40);
      reset_checks++;
      if (status[1]) begin
        fail("STATUS[1] still set 40 clk_ahb cycles after the register reset");
      end
    end
    model.set_config(reg_base, reg_pitch, reg_sample_config);
    while (core_reset_edges != 0) begin
      @(core_tick);
    end
    ahb_reset_seen = 1'b0;
  endtask

  // Sweep the reset over a configuration transfer: the write, then the reset some core cycles later.
  task automatic reset_in_transfer(reset_kind_t kind, int delay_cycles);
    bit [31:0] base;
    bit [31:0] pitch;
    bit [31:0] sample_config;
    base = {2'b00, 30'($urandom)};
    pitch = 32'($urandom_range(65535));
    sample_config = random_sample_config();
    ahb_write(REG_SURFACE_BASE, base);
    ahb_write(REG_SURFACE_PITCH, pitch);
    ahb_write(REG_SAMPLE_CONFIG, sample_config);
    #(real'(delay_cycles) * core_period + reset_jitter());
    pulse_reset(kind, 40.0);
    fork
      if (kind != RESET_AHB) begin
        offer_first_cycle_request();
      end
      read_id_across_release(4, kind != RESET_CORE);
    join
    wait_post_reset_copy(kind);
    while (req_queue.size() != 0 || req_offering) begin
      @(core_tick);
    end
    // requests that show which configuration the core uses
    for (int i = 0; i < 6; i++) begin
      queue_random_request();
    end
    wait_idle(20000, "reset sweep");
    check_config_registers();
    if (kind != RESET_CORE) begin
      write_config(base, pitch, sample_config);
    end
  endtask

  // Block every slice, fill its egress and give each of 32 addresses an ADD that allocates and an OR that
  // waits on it in the conflict queue.
  task automatic wait_on_every_entry();
    bit [13:0] x;
    set_ready_all(READY_LOW);
    wait_cycles(3);
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 4; i++) begin
        void'(push_request(encode_request(OP_OR, order_x(slice), 14'd0, $urandom, 64'h1), 0));
      end
    end
    wait_cycles(30);
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        x = order_x(slice);
        void'(push_request(encode_request(OP_ADD, x, 14'd0, $urandom, 64'h1), 0));
        void'(push_request(encode_request(OP_OR, x, 14'd0, $urandom, 64'h1), 0));
      end
    end
    while (req_queue.size() != 0 || req_offering) begin
      @(core_tick);
    end
    wait_cycles(40);
  endtask

  // A core reset while every entry has a waiter must leave no waiter count behind. The entries then take
  // waiters again and drain, and the full-table case needs every one of them free afterwards.
  task automatic reset_with_waiters();
    write_config(32'h0002_0000, 32'd0, 32'h40);
    for (int group = 0; group < 8; group++) begin
      queue_rate_write(group, 32'h8888_8888, 0);
    end
    wait_idle(2000, "rates before the waiter reset");
    next_order_address = 64;
    log_enabled = 1'b1;

    wait_on_every_entry();
    pulse_reset(RESET_CORE, 40.0);
    wait_post_reset_copy(RESET_CORE);

    wait_on_every_entry();
    set_ready_all(READY_HIGH);
    wait_idle(5000, "waiters after the core reset");
    check_statistics(4 * PENDING_ENTRIES, "waiters after the core reset");

    order_full_table();
    check_statistics(0, "full table after the core reset");
  endtask

  task automatic test_reset(reset_kind_t kind);
    set_default_profile();
    profile.x_span = 16;
    profile.y_span = 16;
    write_random_rate_table();
    if (kind == RESET_AHB) begin
      write_config(0, 0, SAMPLE_CONFIG_RESET);
    end else begin
      write_config(32'h0123_4560, 32'd300, 32'h21);
    end

    // in mid-traffic, longer than the minimum
    for (int i = 0; i < 4; i++) begin
      reset_in_traffic(kind, 40.0 + real'($urandom_range(200)), $urandom_range(1500, 100), i % 2);
      reset_checks++;
    end

    // at the minimum length from a random start
    for (int i = 0; i < 6; i++) begin
      reset_in_traffic(kind, 40.0, $urandom_range(800, 20), 0);
    end

    // over every cycle of a configuration transfer
    for (int delay = 0; delay < 72; delay++) begin
      reset_in_transfer(kind, delay);
    end

    if (kind == RESET_CORE) begin
      reset_with_waiters();
    end
    $display("resets: %0d core resets, %0d requests discarded at a reset", core_resets, discarded_requests);
  endtask

  // MAIN
  initial begin
    real limit_ns;
    limit_ns = 2.0e5;
    fork
      traffic_source();
      register_traffic();
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run passed %0.0f ns", limit_ns));
        finish_run();
      end
    join_none
    traffic_on = 1'b0;
    register_traffic_on = 1'b0;
    clear_statistic_history();
    ahb_reset_seen = 1'b0;

    // power-up reset of both domains
    ahb_reset_seen = 1'b1;
    stat_settle_time = 0.0;
    reset_events = 0;
    #(0.503);
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(60.0);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    wait_post_reset_copy(RESET_BOTH);
    check_config_registers();
    set_ready_all(READY_HIGH);
    wait_cycles(20);

    case (test_name)
      "workload": test_workload();
      "random": test_random(0);
      "conflict": test_random(1);
      "stall": test_random(2);
      "fp": test_fp();
      "ordering": test_ordering();
      "reset_core": test_reset(RESET_CORE);
      "reset_ahb": test_reset(RESET_AHB);
      "reset_both": test_reset(RESET_BOTH);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(40000, "end of run");
    check(model.pending == 0 && model.pending_addresses() == 0, "expected operations left at the end");
    finish_run();
  end

endmodule
