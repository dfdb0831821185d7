`timescale 1ns/1ps

module cpa_top_regress_tb;

  import cpa_ref_pkg::*;

  localparam int PENDING_ENTRIES = 32;
  localparam int LATENCY_BOUND = 15;
  localparam real RESET_LENGTH = 40.0;

  // CLOCKS AND RUN ARGUMENTS
  real   core_period;
  real   ahb_period;
  real   ahb_phase;
  string test_name;
  int    seed;
  real   time_limit;

  logic clk_core;
  logic clk_ahb;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    ahb_period = 5.0;
    ahb_phase = 0.37;
    time_limit = 100000.0;
    void'($urandom(seed));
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
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [44:0]  scan_out;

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
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),     // the unit is the only slave
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Read the time through a variable: Verilator folds $realtime to whole units when it is scaled directly.
  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  // RESULTS
  int unsigned errors;
  string       first_error;

  function automatic void fail(string text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", now_ns(), text);
    end
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish(0);
  endtask

  // The long runs raise the limit before their first delay, so it is read after the test has started.
  initial begin
    #1.0;
    #(time_limit - 1.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, time_limit));
    finish_test();
  end

  // CORE DOMAIN
  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_HALF, READY_SCRIPT, READY_TAKES} ready_mode_t;

  typedef struct {
    bit [127:0] word;
    int         at_edge;
  } accepted_t;

  typedef struct {
    int        slice;
    bit [79:0] word;
    int        at_edge;
  } l2_take_t;

  cpa_ref_model model;
  bit           scoreboard_on;

  ready_mode_t  ready_mode[4];
  bit           ready_script[4][$];   // READY_SCRIPT: one value a cycle, then high
  int           ready_takes[4];       // READY_TAKES: high until the slice has taken this many more words
  int unsigned  ready_high_edges[4];
  int unsigned  slice0_high_at[int];   // edges with l2_ready[0] high, up to each edge
  bit [127:0]   request_queue[$];
  bit [127:0]   offered_word;
  bit           offering;
  accepted_t    accepted[$];
  l2_take_t     takes[$];
  int unsigned  accepted_requests;
  int unsigned  accepted_rate_writes;
  int           core_edges;
  int           last_accept_edge;
  int           last_take_edge;

  event         core_tick;

  // port samples 1 ps before each edge
  logic         s_req_valid;
  logic         s_req_ready;
  logic [127:0] s_req_data;
  logic [3:0]   s_l2_valid;
  logic [3:0]   s_l2_ready;
  logic [319:0] s_l2_data;
  logic         s_rst_core_n;
  bit           core_sampled;

  initial begin
    model = new();
    errors = 0;
    first_error = "";
    scoreboard_on = 1'b0;
    offering = 1'b0;
    accepted_requests = 0;
    accepted_rate_writes = 0;
    core_edges = 0;
    last_accept_edge = 0;
    last_take_edge = 0;
    core_sampled = 1'b0;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    l2_ready = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
      ready_takes[k] = 0;
      ready_high_edges[k] = 0;
    end
  end

  // Every core action runs 1 ps after a clk_core edge, on the port values sampled 1 ps before it, so the
  // handshakes seen are exactly those of the edge.
  initial begin
    @(posedge clk_core);
    forever begin
      #0.001;
      core_edges++;
      if (core_sampled) begin
        core_edge();
      end
      drive_core();
      ->core_tick;
      #(core_period - 0.002);
      s_req_valid = req_valid;
      s_req_ready = req_ready;
      s_req_data = req_data;
      s_l2_valid = l2_valid;
      s_l2_ready = l2_ready;
      s_l2_data = l2_data;
      s_rst_core_n = rst_core_n;
      core_sampled = 1'b1;
      @(posedge clk_core);
    end
  end

  function automatic void core_edge();
    sample_t produced[$];
    sample_t retired[$];
    string why;
    l2_take_t take;
    accepted_t item;

    if (!s_rst_core_n) begin
      return;
    end

    for (int k = 0; k < 4; k++) begin
      if (s_l2_ready[k]) begin
        ready_high_edges[k]++;
      end
      if (s_l2_valid[k] && s_l2_ready[k]) begin
        take.slice = k;
        take.word = s_l2_data[80*k +: 80];
        take.at_edge = core_edges;
        takes.push_back(take);
        last_take_edge = core_edges;
        if (ready_mode[k] == READY_TAKES) begin
          ready_takes[k]--;
        end
        if (scoreboard_on && !model.check_l2(k, take.word, why, retired)) begin
          fail($sformatf("slice %0d address %08h %s count %0d operand %08h: %s", k, take.word[65:36],
                         opcode_name(take.word[35:32]), take.word[75:66], take.word[31:0], why));
        end
      end
    end

    slice0_high_at[core_edges] = ready_high_edges[0];

    if (s_req_valid && s_req_ready) begin
      item.word = s_req_data;
      item.at_edge = core_edges;
      accepted.push_back(item);
      accepted_requests++;
      if (s_req_data[127:124] == OP_RATE) begin
        accepted_rate_writes++;
      end
      last_accept_edge = core_edges;
      offering = 1'b0;
      if (scoreboard_on && model.accept(s_req_data, produced) < 0) begin
        fail($sformatf("bench: request %032h reached a tile whose rate was never written", s_req_data));
      end
    end
  endfunction

  function automatic void drive_core();
    bit [3:0] ready;
    for (int k = 0; k < 4; k++) begin
      case (ready_mode[k])
        READY_LOW: ready[k] = 1'b0;
        READY_TOGGLE: ready[k] = ~l2_ready[k];
        READY_HALF: ready[k] = 1'($urandom_range(1));
        READY_SCRIPT: ready[k] = (ready_script[k].size() > 0) ? ready_script[k].pop_front() : 1'b1;
        READY_TAKES: ready[k] = ready_takes[k] > 0;
        default: ready[k] = 1'b1;
      endcase
    end
    l2_ready = ready;

    if (!offering && request_queue.size() > 0) begin
      offered_word = request_queue.pop_front();
      offering = 1'b1;
    end
    req_valid = offering;
    req_data = offering ? offered_word : {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_tick);
  endtask

  // Wait until every queued request is accepted and no L2 operation has left for a while.
  task automatic wait_quiet(int quiet_cycles, int timeout, string where);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || offering || core_edges - last_take_edge < quiet_cycles
           || (scoreboard_on && model.pending != 0)) begin
      @(core_tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d requests queued, %0d samples pending:%s)", where,
                       timeout, request_queue.size() + int'(offering), model.pending, model.pending_summary(6)));
        finish_test();
      end
    end
  endtask

  // AHB-LITE MASTER
  // The master follows HREADY: at an edge with ahb_hreadyout low, neither phase completes, and address,
  // control and write data hold.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] wdata;
    int        ticket;
    int        start_edge;    // the address phase is driven after this clk_ahb edge at the earliest
  } transfer_t;

  transfer_t   ahb_queue[$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_busy;
  bit          data_busy;
  int          next_ticket;
  bit [31:0]   result_data[int];
  bit          result_error[int];
  int          address_end_edge[int];
  int          done_edge[int];
  int          ahb_edges;
  int          ahb_release_edge;      // last clk_ahb edge before rst_ahb_n rose
  int          ahb_fall_edge;         // last clk_ahb edge before rst_ahb_n fell
  bit          ahb_checks_on;
  logic        s_hreadyout;
  logic [31:0] s_hrdata;
  logic        s_hresp;
  logic        s_rst_ahb_n;
  bit          ahb_sampled;

  event        ahb_tick;

  initial begin
    address_busy = 1'b0;
    data_busy = 1'b0;
    next_ticket = 0;
    ahb_edges = 0;
    ahb_release_edge = -100;
    ahb_fall_edge = -100;
    ahb_checks_on = 1'b0;
    ahb_sampled = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    @(posedge clk_ahb);
    forever begin
      #0.001;
      ahb_edges++;
      if (ahb_sampled) begin
        check_hreadyout();
      end
      if (!ahb_sampled || s_hreadyout) begin
        if (ahb_sampled && data_busy) begin
          result_data[data_phase.ticket] = s_hrdata;
          result_error[data_phase.ticket] = s_hresp;
          done_edge[data_phase.ticket] = ahb_edges;
        end
        if (address_busy) begin
          address_end_edge[address_phase.ticket] = ahb_edges;
        end
        data_busy = address_busy;
        data_phase = address_phase;
        ahb_hwdata = (data_busy && data_phase.write) ? data_phase.wdata : $urandom;
        if (ahb_queue.size() > 0 && ahb_queue[0].start_edge <= ahb_edges) begin
          address_phase = ahb_queue.pop_front();
          address_busy = 1'b1;
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = address_phase.write;
          ahb_haddr = address_phase.address;
          ahb_hsize = 3'd2;
        end else begin
          address_busy = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'($urandom_range(1));
          ahb_haddr = 12'($urandom);
        end
      end
      ->ahb_tick;
      #(ahb_period - 0.002);
      s_hreadyout = ahb_hreadyout;
      s_hrdata = ahb_hrdata;
      s_hresp = ahb_hresp;
      s_rst_ahb_n = rst_ahb_n;
      ahb_sampled = 1'b1;
      @(posedge clk_ahb);
    end
  end

  // HREADYOUT is high through a register reset, from the second edge after the assertion, and may be low
  // only in the first 8 clk_ahb cycles after the release.
  function automatic void check_hreadyout();
    if (!ahb_checks_on || s_hreadyout === 1'b1) begin
      return;
    end
    if (!s_rst_ahb_n && ahb_edges > ahb_fall_edge + 1) begin
      fail($sformatf("ahb_hreadyout %b at clk_ahb edge %0d with rst_ahb_n low", s_hreadyout,
                     ahb_edges - ahb_fall_edge));
    end else if (s_rst_ahb_n && ahb_edges - ahb_release_edge > 8) begin
      fail($sformatf("ahb_hreadyout %b at clk_ahb edge %0d after the release of rst_ahb_n", s_hreadyout,
                     ahb_edges - ahb_release_edge));
    end
  endfunction

  function automatic int ahb_push(bit write, bit [11:0] address, bit [31:0] wdata, int start_edge = 0);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.wdata = wdata;
    item.ticket = next_ticket;
    item.start_edge = start_edge;
    next_ticket++;
    ahb_queue.push_back(item);
    return item.ticket;
  endfunction

  task automatic ahb_wait(int ticket, output bit [31:0] data, output bit error);
    int waited;
    waited = 0;
    while (!result_data.exists(ticket)) begin
      @(ahb_tick);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("AHB transfer %0d not completed after 2000 clk_ahb cycles", ticket));
        finish_test();
      end
    end
    data = result_data[ticket];
    error = result_error[ticket];
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    ahb_wait(ahb_push(1'b0, address, 32'h0), data, error);
    if (error) begin
      fail($sformatf("read of %03h answered ERROR", address));
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_wait(ahb_push(1'b1, address, data), unused, error);
    if (error) begin
      fail($sformatf("write of %03h answered ERROR", address));
    end
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) @(ahb_tick);
  endtask

  // Read STATUS back to back until the configuration copy has landed. landed_edge is the core edge at which
  // the read that returned 0 completed, or -1 when STATUS[1] was never seen set.
  task automatic wait_landing(int reads, output int landed_edge);
    bit [31:0] status;
    bit seen_pending;
    seen_pending = 1'b0;
    landed_edge = -1;
    for (int i = 0; i < reads; i++) begin
      ahb_read(REG_STATUS, status);
      if (status[1]) begin
        seen_pending = 1'b1;
      end else if (seen_pending) begin
        landed_edge = core_edges;
        return;
      end
    end
  endtask

  task automatic write_config(bit [31:0] base, bit [31:0] pitch, bit [31:0] sample_config);
    int landed_edge;
    ahb_write(REG_SURFACE_BASE, base);
    ahb_write(REG_SURFACE_PITCH, pitch);
    ahb_write(REG_SAMPLE_CONFIG, sample_config);
    wait_landing(40, landed_edge);
    if (landed_edge < 0) begin
      fail("bench: configuration copy not seen to land after an idle write");
      finish_test();
    end
    model.set_config(base, pitch, sample_config);
  endtask

  // BRING-UP
  // Both resets for 50 ns, the core released first, then every tile at one rate and the configuration.
  task automatic bring_up(bit [3:0] rate, bit [31:0] base, bit [31:0] pitch, bit [31:0] sample_config);
    int waited;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #50.0;
    rst_core_n = 1'b1;
    #3.1;
    rst_ahb_n = 1'b1;
    ahb_release_edge = ahb_edges;
    waited = 0;
    while (!(s_req_ready === 1'b1)) begin
      @(core_tick);
      waited++;
      if (waited > 500) begin
        fail("req_ready not high 500 cycles after the resets");
        finish_test();
      end
    end
    ahb_checks_on = 1'b1;

    scoreboard_on = 1'b1;
    write_rates(rate);
    write_config(base, pitch, sample_config);
  endtask

  // Every tile at one rate, for tiles of 16 pixels.
  task automatic write_rates(bit [3:0] rate);
    bit [31:0] rates;
    for (int i = 0; i < 8; i++) begin
      rates[4*i +: 4] = rate;
    end
    for (int group = 0; group < TILES / 8; group++) begin
      request_queue.push_back(rate_word(group, rates, 4));
    end
    wait_quiet(20, 5000, "rate table");
  endtask

  function automatic bit [127:0] rate_word(int group, bit [31:0] rates, int tile_shift);
    int tile;
    tile = 8 * group;
    return encode_request(OP_RATE, 14'((tile % 64) << tile_shift), 14'((tile / 64) << tile_shift), rates, 64'h0);
  endfunction

  function automatic bit [127:0] sample_word(bit [3:0] opcode, int x, int y, bit [31:0] operand,
                                             bit [63:0] coverage);
    return encode_request(opcode, 14'(x), 14'(y), operand, coverage);
  endfunction

  // CONFIGURATION COPY
  // A request accepted while a copy is pending must reach exactly the words of the old or of the new
  // configuration. Each request has its own operand and no two requests share a word under either
  // configuration, so every L2 operation must have count 1 and names its request by its operand.
  typedef bit [29:0] word_list_t[$];

  function automatic word_list_t request_words(cpa_ref_model config_model, bit [127:0] word);
    sample_t produced[$];
    word_list_t words;
    void'(config_model.accept(word, produced));
    foreach (produced[i]) begin
      words.push_back(produced[i].address);
    end
    words.sort();
    return words;
  endfunction

  function automatic string list_text(word_list_t words);
    string text;
    text = "";
    foreach (words[i]) begin
      text = {text, $sformatf(" %0h", words[i])};
    end
    return words.size() == 0 ? " none" : text;
  endfunction

  function automatic cpa_ref_model config_copy(bit [31:0] base, bit [31:0] pitch, bit [31:0] sample_config);
    cpa_ref_model copy;
    copy = new();
    copy.set_config(base, pitch, sample_config);
    copy.rate = model.rate;
    copy.rate_known = model.rate_known;
    return copy;
  endfunction

  // first: index of the first request of the stream in accepted[]. Requests accepted at or before
  // old_until_edge must use the old configuration, those after new_from_edge the new one.
  function automatic void check_config_stream(cpa_ref_model old_config, cpa_ref_model new_config, int first,
                                              int first_take, int old_until_edge, int new_from_edge);
    int owner[bit [31:0]];
    int owner_of_word[bit [29:0]];
    word_list_t old_words[$];
    word_list_t new_words[$];
    word_list_t got[$];
    int old_count;
    int new_count;
    int mixed;
    int last_old;
    int first_new;

    for (int r = first; r < accepted.size(); r++) begin
      bit [31:0] operand;
      word_list_t none;
      operand = accepted[r].word[95:64];
      if (owner.exists(operand)) begin
        fail("bench: two requests of the stream share an operand");
      end
      owner[operand] = r - first;
      old_words.push_back(request_words(old_config, accepted[r].word));
      new_words.push_back(request_words(new_config, accepted[r].word));
      got.push_back(none);
      foreach (old_words[r - first][i]) begin
        if (owner_of_word.exists(old_words[r - first][i])) begin
          fail($sformatf("bench: word %0h is used twice in the stream", old_words[r - first][i]));
        end
        owner_of_word[old_words[r - first][i]] = r - first;
      end
      foreach (new_words[r - first][i]) begin
        if (owner_of_word.exists(new_words[r - first][i])) begin
          fail($sformatf("bench: word %0h is used twice in the stream", new_words[r - first][i]));
        end
        owner_of_word[new_words[r - first][i]] = r - first;
      end
    end

    for (int t = first_take; t < takes.size(); t++) begin
      l2_word_t w;
      w = decode_l2(takes[t].word);
      if (w.count != 1 || w.opcode != OP_ADD) begin
        fail($sformatf("word %0h got %s count %0d operand %08h, which neither configuration gives", w.address,
                       opcode_name(w.opcode), w.count, w.operand));
      end else if (!owner.exists(w.operand)) begin
        fail($sformatf("word %0h got operand %08h of no request", w.address, w.operand));
      end else begin
        got[owner[w.operand]].push_back(w.address);
      end
    end

    old_count = 0;
    new_count = 0;
    mixed = 0;
    last_old = -1;
    first_new = -1;
    foreach (got[i]) begin
      bit [13:0] x;
      int accept_edge;
      got[i].sort();
      x = accepted[first + i].word[109:96];
      accept_edge = accepted[first + i].at_edge;
      if (got[i] == old_words[i]) begin
        old_count++;
        last_old = i;
        if (accept_edge > new_from_edge) begin
          fail($sformatf("request at x = %0d accepted after the copy landed used the old configuration", x));
        end
      end else if (got[i] == new_words[i]) begin
        new_count++;
        if (first_new < 0) begin
          first_new = i;
        end
        if (accept_edge <= old_until_edge) begin
          fail($sformatf("request at x = %0d accepted before the write used the new configuration", x));
        end
      end else begin
        mixed++;
        fail($sformatf("request at x = %0d reached words%s, neither the old%s nor the new%s", x,
                       list_text(got[i]), list_text(old_words[i]), list_text(new_words[i])));
      end
    end
    $display("stream of %0d requests: %0d old, %0d new, %0d mixed; last old request %0d, first new %0d",
             got.size(), old_count, new_count, mixed, last_old, first_new);
    if (old_count == 0 || new_count == 0) begin
      fail("bench: the copy did not land inside the stream, so the input does not open the window");
    end
  endfunction

  // A write of SAMPLE_CONFIG from SPP_LOG2 1 to 2, with one 1x1 request a cycle from the cycle after its data
  // phase.
  task automatic test_config_spp();
    cpa_ref_model old_config;
    cpa_ref_model new_config;
    int ticket;
    int first;
    int first_take;
    int write_edge;
    int landed_edge;
    bit [31:0] unused;
    bit error;

    bring_up(4'h0, 32'd0, 32'd64, 32'h41);
    old_config = config_copy(32'd0, 32'd64, 32'h41);
    new_config = config_copy(32'd0, 32'd64, 32'h42);
    wait_quiet(20, 2000, "idle");
    scoreboard_on = 1'b0;
    first = accepted.size();
    first_take = takes.size();

    ticket = ahb_push(1'b1, REG_SAMPLE_CONFIG, 32'h42);
    ahb_wait(ticket, unused, error);
    write_edge = core_edges;
    for (int i = 0; i < 100; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 100 + i, 9, 32'hA000_0000 + 32'(i), 64'hF));
    end
    wait_landing(40, landed_edge);
    $display("SAMPLE_CONFIG write done at core edge %0d, STATUS[1] read 0 at edge %0d", write_edge, landed_edge);
    wait_quiet(300, 5000, "stream");
    check_config_stream(old_config, new_config, first, first_take, write_edge - 1,
                        landed_edge < 0 ? 1 << 30 : landed_edge);
  endtask

  // SURFACE_PITCH written from 4096 to 12288 while full-coverage 4x4 requests are accepted.
  task automatic test_config_pitch();
    cpa_ref_model old_config;
    cpa_ref_model new_config;
    int first;
    int first_take;
    int write_edge;
    int landed_edge;

    bring_up(4'hA, 32'd0, 32'd4096, 32'h40);
    old_config = config_copy(32'd0, 32'd4096, 32'h40);
    new_config = config_copy(32'd0, 32'd12288, 32'h40);
    wait_quiet(20, 2000, "idle");
    scoreboard_on = 1'b0;
    first = accepted.size();
    first_take = takes.size();

    for (int i = 0; i < 120; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 100 + 4 * i, 9, 32'hB000_0000 + 32'(i), 64'hFFFF));
    end
    while (accepted.size() < first + 20) begin
      @(core_tick);
    end
    write_edge = core_edges;
    ahb_write(REG_SURFACE_PITCH, 32'd12288);
    wait_landing(40, landed_edge);
    $display("SURFACE_PITCH write started at core edge %0d, STATUS[1] read 0 at edge %0d", write_edge,
             landed_edge);
    wait_quiet(300, 10000, "stream");
    check_config_stream(old_config, new_config, first, first_take, write_edge,
                        landed_edge < 0 ? 1 << 30 : landed_edge);
  endtask

  // A register reset released while idle, with one 1x1 request a cycle from the release on. The reset
  // configuration has SPP_LOG2 0 against 2 before it.
  task automatic test_config_reset();
    cpa_ref_model old_config;
    cpa_ref_model new_config;
    int first;
    int first_take;
    int release_edge;
    int landed_edge;

    bring_up(4'h0, 32'd0, 32'd64, 32'h42);
    old_config = config_copy(32'd0, 32'd64, 32'h42);
    new_config = config_copy(32'd0, 32'd0, SAMPLE_CONFIG_RESET);
    wait_quiet(20, 2000, "idle");
    scoreboard_on = 1'b0;
    first = accepted.size();
    first_take = takes.size();

    @(ahb_tick);
    #1.0;
    rst_ahb_n = 1'b0;
    ahb_fall_edge = ahb_edges;
    #(RESET_LENGTH);
    rst_ahb_n = 1'b1;
    ahb_release_edge = ahb_edges;
    release_edge = core_edges;
    for (int i = 0; i < 120; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 100 + i, 9, 32'hC000_0000 + 32'(i), 64'hF));
    end
    wait_landing(60, landed_edge);
    $display("rst_ahb_n released at core edge %0d, STATUS[1] read 0 at edge %0d", release_edge, landed_edge);
    wait_quiet(300, 5000, "stream");
    check_config_stream(old_config, new_config, first, first_take, release_edge - 1,
                        landed_edge < 0 ? 1 << 30 : landed_edge);
  endtask

  // SAME-CLASS COMBINING ON A BUSY SLICE
  // Pitch 0, SPP_LOG2 0 and 1x1 tiles make a request (x, y 0, coverage 1) one sample at word x.
  task automatic read_statistics(output bit [31:0] values[5]);
    ahb_idle(20);
    ahb_read(REG_STAT_REQUESTS, values[0]);
    ahb_read(REG_STAT_RATE_WRITES, values[1]);
    ahb_read(REG_STAT_L2_OPS, values[2]);
    ahb_read(REG_STAT_COMBINES, values[3]);
    ahb_read(REG_STAT_CONFLICTS, values[4]);
  endtask

  task automatic test_combine_ten();
    bit [31:0] start_counts[5];
    bit [31:0] end_counts[5];
    int first_take;
    int total_count;
    bit [31:0] total_operand;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    read_statistics(start_counts);
    first_take = takes.size();
    ready_mode[0] = READY_TOGGLE;
    for (int i = 0; i < 10; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 4, 0, 32'd1, 64'h1));
    end
    wait_quiet(50, 2000, "ten requests");
    ready_mode[0] = READY_HIGH;
    read_statistics(end_counts);

    total_count = 0;
    total_operand = 0;
    for (int t = first_take; t < takes.size(); t++) begin
      total_count += int'(takes[t].word[75:66]);
      total_operand += takes[t].word[31:0];
    end
    $display("ten ADD 1 on word 4: %0d L2 operations, counts %0d, operands %0d, STAT_COMBINES +%0d, STAT_CONFLICTS +%0d",
             takes.size() - first_take, total_count, total_operand, end_counts[3] - start_counts[3], end_counts[4] - start_counts[4]);
    if (total_count != 10 || total_operand != 10) begin
      fail($sformatf("the L2 operations on word 4 add %0d over %0d samples, expected 10 over 10", total_operand,
                     total_count));
    end
    if (end_counts[4] != start_counts[4]) begin
      fail($sformatf("STAT_CONFLICTS rose by %0d for ten ADD requests of one class", end_counts[4] - start_counts[4]));
    end
  endtask

  // 2,000 requests on one word with l2_ready[0] high in a random half of the cycles. The bank takes one
  // sample a cycle and loses at most one input cycle for each L2 operation, which needs a cycle with
  // l2_ready[0] high. From the first accept to the last take that bounds the stream to its samples, plus
  // those cycles, plus the latency bound and the drain bound of 6 x PENDING_ENTRIES for the last entry.
  task automatic test_combine_stream();
    bit [31:0] start_counts[5];
    bit [31:0] end_counts[5];
    int first;
    int first_take;
    int high_cycles;
    int cycles;
    int bound;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    read_statistics(start_counts);
    first = accepted.size();
    first_take = takes.size();
    ready_mode[0] = READY_HALF;
    for (int i = 0; i < 2000; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 8, 0, 32'd1, 64'h1));
    end
    wait_quiet(400, 30000, "stream");
    ready_mode[0] = READY_HIGH;
    read_statistics(end_counts);

    cycles = last_take_edge - accepted[first].at_edge;
    high_cycles = int'(slice0_high_at[last_take_edge] - slice0_high_at[accepted[first].at_edge]);
    bound = 2000 + high_cycles + LATENCY_BOUND + 6 * PENDING_ENTRIES;
    $display("2000 ADD on word 8: %0d cycles (bound %0d, l2_ready[0] high in %0d), %0d L2 operations, STAT_COMBINES +%0d, STAT_CONFLICTS +%0d",
             cycles, bound, high_cycles, takes.size() - first_take, end_counts[3] - start_counts[3], end_counts[4] - start_counts[4]);
    if (end_counts[4] != start_counts[4]) begin
      fail($sformatf("%0d of 2000 same-class samples entered the conflict queue", end_counts[4] - start_counts[4]));
    end
    if (cycles > bound) begin
      fail($sformatf("the stream took %0d cycles, bound %0d", cycles, bound));
    end
  endtask

  // ONE-WORD STREAMS AFTER A CONFLICT
  // Each stream is one-sample requests on word 8 of slice 0, offered one a cycle from the tick at which its
  // l2_ready[0] script starts, so two streams given the same script meet the same port.
  localparam int QUEUE_DEPTH = 64;
  localparam int HOT_WORD = 8;

  typedef struct {
    int        first;           // index of the stream's first request in accepted[]
    int        first_take;
    int        cycles;
    int        l2_ops;
    int        full_ops;
    int        samples;
    bit [31:0] memory;
    bit [31:0] expected;
    int        combines;
    int        conflicts;
  } stream_result_t;

  // xorshift32, so that the script does not depend on what else drew from the simulator's generator
  function automatic void half_script(int cycles, int unsigned state, ref bit script[$]);
    script.delete();
    state = state * 32'd2654435761 | 32'd1;
    for (int i = 0; i < cycles; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      script.push_back(state[31]);
    end
  endfunction

  function automatic void stall_script(int cycles, ref bit script[$]);
    script.delete();
    for (int i = 0; i < cycles; i++) begin
      script.push_back(1'b0);
    end
  endfunction

  task automatic word_stream(string name, bit [3:0] opcodes[$], bit [31:0] operands[$], bit script[$],
                             int timeout, output stream_result_t result);
    bit [31:0] start_counts[5];
    bit [31:0] end_counts[5];
    l2_word_t w;

    read_statistics(start_counts);
    @(core_tick);
    result.first = accepted.size();
    result.first_take = takes.size();
    ready_script[0] = script;
    ready_mode[0] = READY_SCRIPT;
    foreach (opcodes[i]) begin
      request_queue.push_back(sample_word(opcodes[i], HOT_WORD, 0, operands[i], 64'h1));
    end
    wait_quiet(400, timeout, name);
    ready_mode[0] = READY_HIGH;
    read_statistics(end_counts);

    result.cycles = last_take_edge - accepted[result.first].at_edge;
    result.combines = int'(end_counts[3] - start_counts[3]);
    result.conflicts = int'(end_counts[4] - start_counts[4]);

    // memory image of the word, from the words the slice took
    result.l2_ops = 0;
    result.full_ops = 0;
    result.samples = 0;
    result.memory = 32'd0;
    for (int t = result.first_take; t < takes.size(); t++) begin
      w = decode_l2(takes[t].word);
      if (takes[t].slice != 0 || w.address != 30'(HOT_WORD)) begin
        fail($sformatf("%s: slice %0d took an operation on word %0h", name, takes[t].slice, w.address));
        continue;
      end
      result.l2_ops++;
      result.samples += int'(w.count);
      if (int'(w.count) == MAX_COUNT) begin
        result.full_ops++;
      end
      result.memory = combine(w.opcode, result.memory, w.operand);
    end
    result.expected = 32'd0;
    foreach (opcodes[i]) begin
      result.expected = combine(opcodes[i], result.expected, operands[i]);
    end

    if (result.samples != opcodes.size() || result.memory != result.expected) begin
      fail($sformatf("%s: the slice took %0d samples and word %0h ends at %08h, expected %0d and %08h", name,
                     result.samples, HOT_WORD, result.memory, opcodes.size(), result.expected));
    end
  endtask

  // Accepted requests a cycle between two requests of a stream, by their index in it.
  function automatic real accept_rate(stream_result_t result, int from, int to);
    return real'(to - from) / real'(accepted[result.first + to].at_edge - accepted[result.first + from].at_edge);
  endfunction

  // 2,000 ADD 1 on one word with l2_ready[0] high in a random half of the cycles, then the same stream with its
  // 21st request a STORE, on the same l2_ready[0] script. Only the STORE and the ADDs that meet the entry while
  // it waits may queue, and once they have left the word must combine as before, so the STORE may cost at most
  // 4% more cycles and L2 operations than the stream without it.
  localparam int STORE_AT = 20;
  localparam int STORE_MARGIN_PERCENT = 4;

  task automatic test_combine_store();
    bit [3:0] opcodes[$];
    bit [31:0] operands[$];
    bit script[$];
    stream_result_t plain;
    stream_result_t store;
    int store_edge;
    int waiting;
    int cycle_bound;
    int ops_bound;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    half_script(30000, seed, script);
    for (int i = 0; i < 2000; i++) begin
      opcodes.push_back(OP_ADD);
      operands.push_back(32'd1);
    end
    word_stream("ADD stream", opcodes, operands, script, 40000, plain);
    opcodes[STORE_AT] = OP_STORE;
    operands[STORE_AT] = 32'h0001_0000;
    word_stream("STORE stream", opcodes, operands, script, 40000, store);

    // A request accepted after the edge that took the STORE reaches the lookup after the STORE has left the
    // bank. Only the STORE and the requests accepted up to that edge can meet the entry while it waits.
    store_edge = -1;
    for (int t = store.first_take; t < store.first_take + store.l2_ops; t++) begin
      if (takes[t].word[35:32] == OP_STORE) begin
        store_edge = takes[t].at_edge;
      end
    end
    waiting = 1;
    for (int i = STORE_AT + 1; i < opcodes.size(); i++) begin
      if (accepted[store.first + i].at_edge <= store_edge) begin
        waiting++;
      end
    end
    cycle_bound = plain.cycles + plain.cycles * STORE_MARGIN_PERCENT / 100;
    ops_bound = plain.l2_ops + plain.l2_ops * STORE_MARGIN_PERCENT / 100;

    $display("FIGURES combine_store: without STORE %0d cycles, %0d L2 operations, %0d combines, %0d conflicts; with STORE %0d cycles (bound %0d), %0d L2 operations (bound %0d), %0d combines, %0d conflicts (bound %0d, the STORE taken %0d cycles after its request), word %0h ends at %08h",
             plain.cycles, plain.l2_ops, plain.combines, plain.conflicts, store.cycles, cycle_bound,
             store.l2_ops, ops_bound, store.combines, store.conflicts, waiting,
             store_edge - accepted[store.first + STORE_AT].at_edge, HOT_WORD, store.memory);
    if (plain.conflicts != 0) begin
      fail($sformatf("%0d samples of the ADD stream entered the conflict queue", plain.conflicts));
    end
    if (store_edge < 0) begin
      fail("the slice took no STORE");
    end
    if (store.conflicts > waiting || store.conflicts >= QUEUE_DEPTH) begin
      fail($sformatf("%0d samples of the STORE stream entered the conflict queue, but only %0d can meet the STORE's wait",
                     store.conflicts, waiting));
    end
    if (store.cycles > cycle_bound) begin
      fail($sformatf("the STORE stream took %0d cycles, the ADD stream %0d, bound %0d", store.cycles, plain.cycles,
                     cycle_bound));
    end
    if (store.l2_ops > ops_bound) begin
      fail($sformatf("the STORE stream left in %0d L2 operations, the ADD stream in %0d, bound %0d", store.l2_ops,
                     plain.l2_ops, ops_bound));
    end
  endtask

  // 4,000 ADD 1 on one word with l2_ready[0] low for the first 1,100 cycles, which fills an entry to its full
  // count and the conflict queue behind it, and the same stream after a 200-cycle stall that fills no count.
  // Every sample after a queued one queues too, so the queued samples are the STAT_CONFLICTS samples that follow
  // the full entry in arrival order. The queue has emptied once the slice has taken them, and from the first
  // request accepted after that edge the bank must take one sample a cycle. The input buffers are full at that
  // edge, so the request port then runs at the rate of the bank.
  localparam int FULL_STALL = 1100;
  localparam int SHORT_STALL = 200;
  // Two samples beyond the queue's depth are allowed, for the input head register and the lookup stage.
  localparam int FULL_CONFLICT_BOUND = QUEUE_DEPTH + 2;
  localparam int RATE_WINDOW_MIN = 1000;
  localparam int RATE_CYCLE_MARGIN = 2;     // handshake slack over the whole window

  task automatic test_combine_full_count();
    bit [3:0] opcodes[$];
    bit [31:0] operands[$];
    bit script[$];
    stream_result_t full;
    stream_result_t reference;
    int taken;
    int queued_until;
    int empty_edge;
    int from;
    int to;
    int full_cycles;
    real full_rate;
    real reference_rate;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    for (int i = 0; i < 4000; i++) begin
      opcodes.push_back(OP_ADD);
      operands.push_back(32'd1);
    end
    stall_script(FULL_STALL, script);
    word_stream("full-count stream", opcodes, operands, script, 40000, full);
    stall_script(SHORT_STALL, script);
    word_stream("reference stream", opcodes, operands, script, 40000, reference);

    // edge at which the last queued sample was taken
    taken = 0;
    queued_until = -1;
    empty_edge = -1;
    for (int t = full.first_take; t < full.first_take + full.l2_ops; t++) begin
      taken += int'(takes[t].word[75:66]);
      if (queued_until < 0 && int'(takes[t].word[75:66]) == MAX_COUNT) begin
        queued_until = taken + full.conflicts;
      end
      if (queued_until >= 0 && empty_edge < 0 && taken >= queued_until) begin
        empty_edge = takes[t].at_edge;
      end
    end

    to = opcodes.size() - 1;
    from = 0;
    while (from < to && accepted[full.first + from].at_edge <= empty_edge) begin
      from++;
    end
    full_cycles = accepted[full.first + to].at_edge - accepted[full.first + from].at_edge;
    full_rate = (to - from >= RATE_WINDOW_MIN) ? accept_rate(full, from, to) : 0.0;
    reference_rate = (to - from >= RATE_WINDOW_MIN) ? accept_rate(reference, from, to) : 0.0;

    $display("FIGURES combine_full_count: stall %0d: %0d cycles, %0d L2 operations (%0d at count %0d), %0d combines, %0d conflicts, queue empty at cycle %0d; stall %0d: %0d cycles, %0d L2 operations, %0d conflicts; requests %0d to %0d: %0d cycles (bound %0d), %0.3f and %0.3f samples a cycle",
             FULL_STALL, full.cycles, full.l2_ops, full.full_ops, MAX_COUNT, full.combines, full.conflicts,
             empty_edge - accepted[full.first].at_edge, SHORT_STALL, reference.cycles, reference.l2_ops,
             reference.conflicts, from, to, full_cycles, to - from + RATE_CYCLE_MARGIN, full_rate, reference_rate);
    if (full.full_ops == 0) begin
      fail($sformatf("no L2 operation with count %0d, so the stall did not fill an entry", MAX_COUNT));
    end
    if (full.conflicts > FULL_CONFLICT_BOUND) begin
      fail($sformatf("%0d samples entered the conflict queue, bound %0d", full.conflicts, FULL_CONFLICT_BOUND));
    end
    if (reference.conflicts != 0) begin
      fail($sformatf("%0d samples of the reference stream entered the conflict queue", reference.conflicts));
    end
    if (to - from < RATE_WINDOW_MIN) begin
      fail($sformatf("the last queued sample left after request %0d of %0d was accepted, too late to measure a rate",
                     from, to + 1));
    end else if (full_cycles > to - from + RATE_CYCLE_MARGIN) begin
      fail($sformatf("once its queue has emptied the bank takes %0d samples in %0d cycles (%0.3f a cycle), bound %0d",
                     to - from, full_cycles, full_rate, to - from + RATE_CYCLE_MARGIN));
    end
  endtask

  // JOIN WAITING FOR THE DRAIN-ORDER HEAD
  // Slice 3 is blocked, and four words on other addresses fill the path from its bank to the port. ADD, STORE
  // and eight ADDs on word X then queue nine samples behind X's entry. The slice takes three words, so X's ADD
  // and the STORE drain, the first queued ADD takes X anew at the head of the drain order, and the second waits
  // to join it. Samples on word Y must still be taken: the first allocates an entry and the others combine into
  // it, because that entry is not the head, holds their class and is far from a full count.
  localparam int JOIN_SLICE = 3;
  localparam int JOIN_X = JOIN_SLICE + 4 * 10;
  localparam int JOIN_Y = JOIN_SLICE + 4 * 20;
  localparam int JOIN_QUEUED = 9;
  localparam int JOIN_FIRST_Y = 10;
  localparam int JOIN_MORE_Y = 300;
  localparam int JOIN_WINDOW = 1000;

  task automatic wait_accepted(int timeout, string where);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || offering) begin
      @(core_tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: %0d requests not accepted after %0d cycles", where,
                       request_queue.size() + int'(offering), timeout));
        finish_test();
      end
    end
  endtask

  task automatic test_join_wait_other_address();
    bit [31:0] before_x[5];
    bit [31:0] before_y[5];
    bit [31:0] after_ten[5];
    bit [31:0] after_more[5];
    int first_take;
    int base_requests;
    int start_edge;
    int done_edge;
    int taken_y;
    int release_edge;
    int slice_ops;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    wait_quiet(20, 2000, "idle");
    ready_mode[JOIN_SLICE] = READY_LOW;

    // fill the path to the port
    for (int i = 1; i <= 4; i++) begin
      request_queue.push_back(sample_word(OP_ADD, JOIN_SLICE + 4 * i, 0, 32'(i), 64'h1));
    end
    wait_accepted(200, "four words");
    wait_core(40);
    read_statistics(before_x);

    // nine samples wait on X
    request_queue.push_back(sample_word(OP_ADD, JOIN_X, 0, 32'h10, 64'h1));
    request_queue.push_back(sample_word(OP_STORE, JOIN_X, 0, 32'h100, 64'h1));
    for (int i = 0; i < JOIN_QUEUED - 1; i++) begin
      request_queue.push_back(sample_word(OP_ADD, JOIN_X, 0, 32'h1000 + 32'(i), 64'h1));
    end
    wait_accepted(200, "word X");
    wait_core(40);

    // three words out
    first_take = takes.size();
    ready_takes[JOIN_SLICE] = 3;
    ready_mode[JOIN_SLICE] = READY_TAKES;
    wait_core(200);
    ready_mode[JOIN_SLICE] = READY_LOW;
    if (ready_takes[JOIN_SLICE] != 0) begin
      fail($sformatf("slice %0d took %0d words instead of 3", JOIN_SLICE, 3 - ready_takes[JOIN_SLICE]));
    end
    wait_core(100);
    read_statistics(before_y);

    // ten samples on Y
    base_requests = accepted_requests;
    for (int i = 0; i < JOIN_FIRST_Y; i++) begin
      request_queue.push_back(sample_word(OP_ADD, JOIN_Y, 0, 32'h2_0000 + 32'(i), 64'h1));
    end
    wait_core(200);
    read_statistics(after_ten);

    // 300 more on Y
    start_edge = core_edges;
    for (int i = 0; i < JOIN_MORE_Y; i++) begin
      request_queue.push_back(sample_word(OP_ADD, JOIN_Y, 0, 32'h3_0000 + 32'(i), 64'h1));
    end
    done_edge = -1;
    for (int i = 0; i < JOIN_WINDOW && done_edge < 0; i++) begin
      @(core_tick);
      if (accepted_requests - base_requests == JOIN_FIRST_Y + JOIN_MORE_Y) begin
        done_edge = last_accept_edge;
      end
    end
    taken_y = int'(accepted_requests - base_requests) - JOIN_FIRST_Y;
    read_statistics(after_more);

    // release and drain
    release_edge = core_edges;
    ready_mode[JOIN_SLICE] = READY_HIGH;
    wait_quiet(50, 5000, "release");
    slice_ops = 0;
    for (int t = first_take; t < takes.size(); t++) begin
      if (takes[t].slice == JOIN_SLICE) begin
        slice_ops++;
      end
    end

    $display("FIGURES join_wait_other_address: word X %0d conflicts; ten on Y %0d combines, %0d conflicts; %0d of %0d more on Y taken in %0d cycles (window %0d), %0d combines, %0d conflicts; after the release %0d L2 operations on slice %0d, quiet %0d cycles later",
             before_y[4] - before_x[4], after_ten[3] - before_y[3], after_ten[4] - before_y[4], taken_y, JOIN_MORE_Y,
             done_edge < 0 ? JOIN_WINDOW : done_edge - start_edge, JOIN_WINDOW, after_more[3] - after_ten[3],
             after_more[4] - after_ten[4], slice_ops, JOIN_SLICE, last_take_edge - release_edge);

    // Nine conflicts show that the path was full, since an ADD entry at the head with the port able would have
    // let the STORE take an entry of its own.
    if (before_y[4] - before_x[4] != JOIN_QUEUED) begin
      fail($sformatf("bench: %0d samples on word X entered the conflict queue, expected %0d", before_y[4] - before_x[4],
                     JOIN_QUEUED));
    end
    if (after_ten[3] - before_y[3] != JOIN_FIRST_Y - 1) begin
      fail($sformatf("ten ADDs on word %0h gave %0d combines while a join on word %0h waited, expected %0d", JOIN_Y,
                     after_ten[3] - before_y[3], JOIN_X, JOIN_FIRST_Y - 1));
    end
    if (after_more[4] != before_y[4]) begin
      fail($sformatf("%0d samples on word %0h entered the conflict queue", after_more[4] - before_y[4], JOIN_Y));
    end
    if (taken_y != JOIN_MORE_Y) begin
      fail($sformatf("the request port took %0d of %0d more ADDs on word %0h in %0d cycles while slice %0d was blocked",
                     taken_y, JOIN_MORE_Y, JOIN_Y, JOIN_WINDOW, JOIN_SLICE));
    end
  endtask

  // HOT WORDS AFTER A BLOCK
  // 3,000 one-sample requests on slice 0, offered one a cycle, on one word or on two or four in turn, with
  // l2_ready[0] low for the first 40 cycles and high from then on. The block leaves one entry a word, which
  // reaches the port within 6 x PENDING_ENTRIES cycles of the rise, so from the 500th sample after the rise the
  // bank must take one sample a cycle. The rate is measured over the next 2,000 samples, at the request port and
  // at the slice. The port alone would hide a slow bank until the input buffers fill.
  localparam int HOT_BLOCK = 40;
  localparam int HOT_REQUESTS = 3000;
  localparam int HOT_SKIP = 500;
  localparam int HOT_WINDOW = 2000;
  // The port offers one request a cycle, so two cycles are slack for the handshake. At the slice both ends of the
  // window fall on L2 operations, and a hot word taken at one sample a cycle leaves in operations of about five
  // samples, so the window may be off by four cycles.
  localparam int HOT_PORT_MARGIN = 2;
  localparam int HOT_SLICE_MARGIN = 4;

  typedef struct {
    int port_cycles;
    int slice_cycles;
    int l2_ops;
    int largest;
    int combines;
    int conflicts;
  } hot_result_t;

  task automatic hot_stream(string name, bit [3:0] opcode, int words, int block, output hot_result_t result);
    bit [31:0] start_counts[5];
    bit [31:0] end_counts[5];
    bit [31:0] memory[int];
    bit [31:0] expected[int];
    bit [31:0] operand;
    bit script[$];
    int word;
    int first;
    int first_take;
    int rise_edge;
    int from;
    int to;
    int samples;
    int slice_from;
    int slice_to;
    l2_word_t w;

    read_statistics(start_counts);
    @(core_tick);
    first = accepted.size();
    first_take = takes.size();
    stall_script(block, script);
    ready_script[0] = script;
    ready_mode[0] = READY_SCRIPT;
    for (int i = 0; i < HOT_REQUESTS; i++) begin
      word = HOT_WORD + 4 * (i % words);
      case (opcode)
        OP_ADD: operand = 32'd1;
        OP_FADD: operand = 32'h3F80_0000;
        default: operand = 32'(i) * 32'h9E37_79B9 + 32'd1;
      endcase
      expected[word] = combine(opcode, expected.exists(word) ? expected[word] : 32'd0, operand);
      request_queue.push_back(sample_word(opcode, word, 0, operand, 64'h1));
    end

    // edge of the rise, or of the first accept from rest
    if (block > 0) begin
      while (s_l2_ready[0] !== 1'b0) begin
        @(core_tick);
      end
      while (s_l2_ready[0] !== 1'b1) begin
        @(core_tick);
      end
      rise_edge = core_edges;
    end else begin
      while (accepted.size() == first) begin
        @(core_tick);
      end
      rise_edge = accepted[first].at_edge;
    end
    wait_quiet(400, 40000, name);
    ready_mode[0] = READY_HIGH;
    read_statistics(end_counts);

    // window at the request port
    from = 0;
    while (accepted[first + from].at_edge < rise_edge) begin
      from++;
    end
    from += HOT_SKIP - 1;
    to = from + HOT_WINDOW;
    if (to >= HOT_REQUESTS) begin
      fail($sformatf("%s: %0d requests accepted before the rise leave too few to measure", name, from - HOT_SKIP + 1));
      result.port_cycles = -1;
    end else begin
      result.port_cycles = accepted[first + to].at_edge - accepted[first + from].at_edge;
    end

    // window at the slice, and the memory image of each word
    result.l2_ops = 0;
    result.largest = 0;
    samples = 0;
    slice_from = -1;
    slice_to = -1;
    for (int t = first_take; t < takes.size(); t++) begin
      w = decode_l2(takes[t].word);
      if (takes[t].slice != 0 || !expected.exists(int'(w.address))) begin
        fail($sformatf("%s: slice %0d took an operation on word %0h", name, takes[t].slice, w.address));
        continue;
      end
      result.l2_ops++;
      samples += int'(w.count);
      if (int'(w.count) > result.largest) begin
        result.largest = int'(w.count);
      end
      if (slice_from < 0 && samples >= HOT_SKIP) begin
        slice_from = takes[t].at_edge;
      end
      if (slice_to < 0 && samples >= HOT_SKIP + HOT_WINDOW) begin
        slice_to = takes[t].at_edge;
      end
      memory[int'(w.address)] = combine(w.opcode, memory.exists(int'(w.address)) ? memory[int'(w.address)] : 32'd0,
                                        w.operand);
    end
    result.slice_cycles = (slice_from < 0 || slice_to < 0) ? -1 : slice_to - slice_from;
    result.combines = int'(end_counts[3] - start_counts[3]);
    result.conflicts = int'(end_counts[4] - start_counts[4]);

    $display("%s: from sample %0d after the rise, %0d samples take %0d cycles at the request port and %0d at the slice; %0d L2 operations (largest count %0d), %0d combines, %0d conflicts",
             name, HOT_SKIP, HOT_WINDOW, result.port_cycles, result.slice_cycles, result.l2_ops, result.largest,
             result.combines, result.conflicts);
    if (samples != HOT_REQUESTS) begin
      fail($sformatf("%s: the slice took %0d samples, expected %0d", name, samples, HOT_REQUESTS));
    end
    foreach (expected[a]) begin
      if (!memory.exists(a) || memory[a] != expected[a]) begin
        fail($sformatf("%s: word %0h ends at %08h, expected %08h", name, a, memory.exists(a) ? memory[a] : 32'd0,
                       expected[a]));
      end
    end
    if (result.port_cycles < 0 || result.port_cycles > HOT_WINDOW + HOT_PORT_MARGIN) begin
      fail($sformatf("%s: %0d samples take %0d cycles at the request port, bound %0d", name, HOT_WINDOW,
                     result.port_cycles, HOT_WINDOW + HOT_PORT_MARGIN));
    end
    if (result.slice_cycles < 0 || result.slice_cycles > HOT_WINDOW + HOT_SLICE_MARGIN) begin
      fail($sformatf("%s: %0d samples take %0d cycles at the slice, bound %0d", name, HOT_WINDOW, result.slice_cycles,
                     HOT_WINDOW + HOT_SLICE_MARGIN));
    end
  endtask

  function automatic string hot_text(string text, string name, hot_result_t result);
    string item;
    item = $sformatf("%s %0d/%0d cycles, %0d L2 operations, %0d conflicts", name, result.port_cycles,
                     result.slice_cycles, result.l2_ops, result.conflicts);
    if (text.len() == 0) begin
      return item;
    end
    return {text, "; ", item};
  endfunction

  // One word: ADD from rest, then ADD, FADD, STORE and XOR after the block.
  task automatic test_hot_after_block();
    hot_result_t result;
    string text;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    text = "";
    hot_stream("ADD from rest", OP_ADD, 1, 0, result);
    text = hot_text(text, "ADD from rest", result);
    hot_stream("ADD after the block", OP_ADD, 1, HOT_BLOCK, result);
    text = hot_text(text, "ADD", result);
    hot_stream("FADD after the block", OP_FADD, 1, HOT_BLOCK, result);
    text = hot_text(text, "FADD", result);
    hot_stream("STORE after the block", OP_STORE, 1, HOT_BLOCK, result);
    text = hot_text(text, "STORE", result);
    hot_stream("XOR after the block", OP_XOR, 1, HOT_BLOCK, result);
    text = hot_text(text, "XOR", result);
    $display("FIGURES hot_after_block: %0d samples from sample %0d after the rise, port/slice cycles (bounds %0d/%0d): %s",
             HOT_WINDOW, HOT_SKIP, HOT_WINDOW + HOT_PORT_MARGIN, HOT_WINDOW + HOT_SLICE_MARGIN, text);
  endtask

  // ADD on two and on four words in turn after the block.
  task automatic test_hot_after_block_turns();
    hot_result_t result;
    string text;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    text = "";
    hot_stream("ADD on two words", OP_ADD, 2, HOT_BLOCK, result);
    text = hot_text(text, "two words", result);
    hot_stream("ADD on four words", OP_ADD, 4, HOT_BLOCK, result);
    text = hot_text(text, "four words", result);
    $display("FIGURES hot_after_block_turns: %0d samples from sample %0d after the rise, port/slice cycles (bounds %0d/%0d): %s",
             HOT_WINDOW, HOT_SKIP, HOT_WINDOW + HOT_PORT_MARGIN, HOT_WINDOW + HOT_SLICE_MARGIN, text);
  endtask

  // HOT WORDS AT RANDOM
  // Requests drawn at random over a few anchors, offered one a cycle, with some slices blocked for the first
  // cycles. Every address keeps one class and no count comes near 1,023, so nothing may enter a conflict queue.
  // A short stream is measured from the rise of l2_ready over a count of requests, at the request port and at each
  // timed slice, as the hot words above are. A long stream is counted over a window of cycles instead.
  localparam int RANDOM_TAIL = 200;         // requests beyond the window, so that it ends inside the stream
  localparam int RANDOM_TIMEOUT = 40000;

  // The long streams are counted over a window of cycles from the cycle in which their first request is offered.
  // It starts 2,000 cycles after the longest block, far beyond the 6 x PENDING_ENTRIES cycles in which the entries
  // left from the block must drain.
  localparam int WINDOW_START = 2200;
  localparam int WINDOW_CYCLES = 20000;
  localparam int LONG_REQUESTS = WINDOW_START + WINDOW_CYCLES + RANDOM_TAIL;
  // A loss of 1% is 200 samples over the window. At full rate the request port takes a request in every cycle, and
  // the slice count differs from the samples that the bank takes in the window only by the samples that its entries
  // hold at the two ends. With l2_ready high an entry leaves a few cycles after it is allocated, in an operation of
  // a few samples, so 20 covers both ends. It is a tenth of a 1% loss, so such a loss cannot hide in it.
  localparam int WINDOW_ALLOWANCE = 20;

  typedef struct {
    int first;                               // index of the stream's first request in accepted[]
    int first_take;
    int start_edge;                          // edge after which the first request is offered
    int window_requests;                     // requests accepted in the cycle window
    int window_slice_samples[4];             // samples taken by each slice in the cycle window
    int port_cycles;
    int slice_cycles[4];
    int stream_cycles;                       // first accept to last take
    int stream_samples[4];
    int window_samples[4];                   // samples of the requests in the port window, by bank
    int l2_ops;
    int largest;
    int combines;
    int conflicts;
  } random_result_t;

  bit [31:0] draw_state;

  // xorshift32, seeded from +seed and the run, so that a stream depends on nothing else that draws
  function automatic void seed_draws(bit [31:0] run);
    draw_state = (32'(seed) * 32'd2654435761) ^ (run * 32'd40503) | 32'd1;
  endfunction

  function automatic bit [31:0] draw_word();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic int draw(int low, int high);
    return low + int'(draw_word() % 32'(high - low + 1));
  endfunction

  // count distinct values from low, low + step, ..., low + (choices - 1) * step
  function automatic void draw_distinct(int count, int low, int step, int choices, ref int values[$]);
    bit used[int];
    int value;
    values.delete();
    while (values.size() < count) begin
      value = low + step * draw(0, choices - 1);
      if (!used.exists(value)) begin
        used[value] = 1'b1;
        values.push_back(value);
      end
    end
  endfunction

  // FMIN and FMAX operands have bit 30 clear, so that no NaN or infinity makes the fold trivial.
  function automatic bit [31:0] class_operand(bit [3:0] opcode);
    case (opcode)
      OP_ADD: return 32'd1;
      OP_FADD: return 32'h3F80_0000;
      OP_FMIN, OP_FMAX: return draw_word() & 32'hBFFF_FFFF;
      default: return draw_word();
    endcase
  endfunction

  function automatic bit in_cycle_window(random_result_t result, int at_edge);
    return at_edge > result.start_edge + WINDOW_START && at_edge <= result.start_edge + WINDOW_START + WINDOW_CYCLES;
  endfunction

  task automatic random_stream(string name, bit [127:0] requests[$], bit [3:0] blocked, int block, int skip,
                               int window, cpa_ref_model layout, output random_result_t result);
    bit [31:0] start_counts[5];
    bit [31:0] end_counts[5];
    bit [31:0] memory[int];
    bit [31:0] expected[int];
    int expected_samples[int];
    int taken_samples[int];
    bit [31:0] bank_counts[$];
    bit [31:0] counts;
    word_list_t words;
    bit script[$];
    int watch;
    int address;
    int first;
    int first_take;
    int rise_edge;
    int from;
    int to;
    int samples[4];
    int slice_from[4];
    int slice_to[4];
    l2_word_t w;

    // expected image of each word
    foreach (requests[i]) begin
      words = request_words(layout, requests[i]);
      counts = '0;
      foreach (words[j]) begin
        address = int'(words[j]);
        expected[address] = combine(requests[i][127:124], expected.exists(address) ? expected[address] : 32'd0,
                                    requests[i][95:64]);
        expected_samples[address] = (expected_samples.exists(address) ? expected_samples[address] : 0) + 1;
        counts[8 * int'(words[j][1:0]) +: 8] += 8'd1;
      end
      bank_counts.push_back(counts);
    end

    read_statistics(start_counts);
    @(core_tick);
    first = accepted.size();
    first_take = takes.size();
    result.first = first;
    result.first_take = first_take;
    result.start_edge = core_edges + 1;
    stall_script(block, script);
    watch = -1;
    for (int k = 3; k >= 0; k--) begin
      if (blocked[k]) begin
        ready_script[k] = script;
        ready_mode[k] = READY_SCRIPT;
        watch = k;
      end
    end
    foreach (requests[i]) begin
      request_queue.push_back(requests[i]);
    end

    // edge of the rise, or of the first accept from rest
    if (block > 0 && watch >= 0) begin
      while (s_l2_ready[watch] !== 1'b0) begin
        @(core_tick);
      end
      while (s_l2_ready[watch] !== 1'b1) begin
        @(core_tick);
      end
      rise_edge = core_edges;
    end else begin
      while (accepted.size() == first) begin
        @(core_tick);
      end
      rise_edge = accepted[first].at_edge;
    end
    wait_quiet(400, RANDOM_TIMEOUT + 2 * requests.size(), name);
    for (int k = 0; k < 4; k++) begin
      ready_mode[k] = READY_HIGH;
    end
    read_statistics(end_counts);
    result.stream_cycles = last_take_edge - accepted[first].at_edge;
    result.combines = int'(end_counts[3] - start_counts[3]);
    result.conflicts = int'(end_counts[4] - start_counts[4]);

    // window at the request port, if the stream has one counted in requests
    from = 0;
    while (accepted[first + from].at_edge < rise_edge) begin
      from++;
    end
    from += skip - 1;
    to = from + window;
    for (int k = 0; k < 4; k++) begin
      result.window_samples[k] = 0;
      result.stream_samples[k] = 0;
    end
    if (window == 0) begin
      result.port_cycles = -1;
    end else if (to >= requests.size()) begin
      fail($sformatf("%s: %0d requests accepted before the rise leave too few to measure", name, from - skip + 1));
      result.port_cycles = -1;
    end else begin
      result.port_cycles = accepted[first + to].at_edge - accepted[first + from].at_edge;
      for (int i = from + 1; i <= to; i++) begin
        for (int k = 0; k < 4; k++) begin
          result.window_samples[k] += int'(bank_counts[i][8*k +: 8]);
        end
      end
    end

    // windows at the slices, counted from the rise, and the memory image of each word
    result.l2_ops = 0;
    result.largest = 0;
    for (int k = 0; k < 4; k++) begin
      samples[k] = 0;
      slice_from[k] = -1;
      slice_to[k] = -1;
    end
    for (int t = first_take; t < takes.size(); t++) begin
      w = decode_l2(takes[t].word);
      address = int'(w.address);
      if (!expected.exists(address)) begin
        fail($sformatf("%s: slice %0d took an operation on word %0h", name, takes[t].slice, w.address));
        continue;
      end
      result.l2_ops++;
      result.stream_samples[takes[t].slice] += int'(w.count);
      if (int'(w.count) > result.largest) begin
        result.largest = int'(w.count);
      end
      memory[address] = combine(w.opcode, memory.exists(address) ? memory[address] : 32'd0, w.operand);
      taken_samples[address] = (taken_samples.exists(address) ? taken_samples[address] : 0) + int'(w.count);
      if (takes[t].at_edge >= rise_edge) begin
        samples[takes[t].slice] += int'(w.count);
        if (slice_from[takes[t].slice] < 0 && samples[takes[t].slice] >= skip) begin
          slice_from[takes[t].slice] = takes[t].at_edge;
        end
        if (slice_to[takes[t].slice] < 0 && samples[takes[t].slice] >= skip + window) begin
          slice_to[takes[t].slice] = takes[t].at_edge;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      result.slice_cycles[k] = (slice_from[k] < 0 || slice_to[k] < 0) ? -1 : slice_to[k] - slice_from[k];
    end

    // cycle window, whose cycle c ends at edge start_edge + 1 + c
    result.window_requests = 0;
    for (int k = 0; k < 4; k++) begin
      result.window_slice_samples[k] = 0;
    end
    for (int r = first; r < accepted.size(); r++) begin
      if (in_cycle_window(result, accepted[r].at_edge)) begin
        result.window_requests++;
      end
    end
    for (int t = first_take; t < takes.size(); t++) begin
      if (in_cycle_window(result, takes[t].at_edge)) begin
        result.window_slice_samples[takes[t].slice] += int'(takes[t].word[75:66]);
      end
    end

    if (window > 0) begin
      $display("%s: %0d requests, block %0d cycles on slices %b; from request %0d after the rise, %0d take %0d cycles at the request port, slices 0 to 3 %0d/%0d/%0d/%0d; %0d L2 operations (largest count %0d), %0d combines, %0d conflicts",
               name, requests.size(), block, blocked, skip, window, result.port_cycles, result.slice_cycles[0],
               result.slice_cycles[1], result.slice_cycles[2], result.slice_cycles[3], result.l2_ops, result.largest,
               result.combines, result.conflicts);
    end else begin
      $display("%s: %0d requests, block %0d cycles on slices %b; in cycles %0d to %0d the port takes %0d requests and slices 0 to 3 take %0d/%0d/%0d/%0d samples; %0d L2 operations (largest count %0d), %0d combines, %0d conflicts",
               name, requests.size(), block, blocked, WINDOW_START, WINDOW_START + WINDOW_CYCLES - 1,
               result.window_requests, result.window_slice_samples[0], result.window_slice_samples[1],
               result.window_slice_samples[2], result.window_slice_samples[3], result.l2_ops, result.largest,
               result.combines, result.conflicts);
    end

    foreach (expected[a]) begin
      if (!taken_samples.exists(a) || taken_samples[a] != expected_samples[a] || memory[a] != expected[a]) begin
        fail($sformatf("%s: word %0h got %0d samples and ends at %08h, expected %0d and %08h", name, a,
                       taken_samples.exists(a) ? taken_samples[a] : 0, memory.exists(a) ? memory[a] : 32'd0,
                       expected_samples[a], expected[a]));
      end
    end
    if (result.conflicts != 0) begin
      fail($sformatf("%s: %0d samples entered a conflict queue, though every address keeps one class", name,
                     result.conflicts));
    end
  endtask

  // One sample a cycle at the port and at each slice that carries samples. The port offers one request a cycle,
  // so two cycles are slack for the handshake. At the slice both ends of the window fall on L2 operations, and a
  // word hit again before its entry leaves goes out in an operation of a few samples, so the window may be off
  // by four cycles.
  function automatic void check_full_rate(string name, random_result_t result, int window, bit [3:0] timed);
    if (result.port_cycles < 0 || result.port_cycles > window + HOT_PORT_MARGIN) begin
      fail($sformatf("%s: %0d requests take %0d cycles at the request port, expected %0d (bound %0d)", name, window,
                     result.port_cycles, window, window + HOT_PORT_MARGIN));
    end
    for (int k = 0; k < 4; k++) begin
      if (timed[k] && (result.slice_cycles[k] < 0 || result.slice_cycles[k] > window + HOT_SLICE_MARGIN)) begin
        fail($sformatf("%s: %0d samples take %0d cycles at slice %0d, expected %0d (bound %0d)", name, window,
                       result.slice_cycles[k], k, window, window + HOT_SLICE_MARGIN));
      end
    end
  endfunction

  function automatic string random_text(string text, string name, random_result_t result, bit [3:0] timed);
    string item;
    item = $sformatf("%s %0d", name, result.port_cycles);
    for (int k = 0; k < 4; k++) begin
      if (timed[k]) begin
        item = {item, $sformatf("/%0d", result.slice_cycles[k])};
      end
    end
    item = {item, $sformatf(" cycles, %0d L2 operations, %0d combines, %0d conflicts", result.l2_ops,
                            result.combines, result.conflicts)};
    return text.len() == 0 ? item : {text, "; ", item};
  endfunction

  // One request a cycle at the port and one sample a cycle at each slice that carries samples, over the cycle
  // window.
  function automatic void check_cycle_window(string name, random_result_t result, bit [3:0] timed);
    if (result.window_requests < WINDOW_CYCLES - WINDOW_ALLOWANCE) begin
      fail($sformatf("%s: the request port takes %0d requests in %0d cycles, at least %0d expected", name,
                     result.window_requests, WINDOW_CYCLES, WINDOW_CYCLES - WINDOW_ALLOWANCE));
    end
    for (int k = 0; k < 4; k++) begin
      if (timed[k] && result.window_slice_samples[k] < WINDOW_CYCLES - WINDOW_ALLOWANCE) begin
        fail($sformatf("%s: slice %0d takes %0d samples in %0d cycles, at least %0d expected", name, k,
                       result.window_slice_samples[k], WINDOW_CYCLES, WINDOW_CYCLES - WINDOW_ALLOWANCE));
      end
    end
  endfunction

  function automatic string window_text(string text, string name, random_result_t result, bit [3:0] timed);
    string item;
    item = $sformatf("%s %0d", name, result.window_requests);
    for (int k = 0; k < 4; k++) begin
      if (timed[k]) begin
        item = {item, $sformatf("/%0d", result.window_slice_samples[k])};
      end
    end
    item = {item, $sformatf(", %0d L2 operations, %0d combines, %0d conflicts", result.l2_ops, result.combines,
                            result.conflicts)};
    return text.len() == 0 ? item : {text, "; ", item};
  endfunction

  function automatic real long_time_limit(int streams);
    return 20000.0 + 2.0 * real'(streams * LONG_REQUESTS) * core_period;
  endfunction

  // Sixteen words of slice 0 at random, ADD 1, with l2_ready[0] low for the first 200 cycles, timed from the
  // 1,000th sample after the rise over 4,000, and the same stream from rest.
  localparam int SIXTEEN_BLOCK = 200;
  localparam int SIXTEEN_SKIP = 1000;
  localparam int SIXTEEN_WINDOW = 4000;

  task automatic test_hot_random_after_block();
    bit [127:0] requests[$];
    random_result_t rest;
    random_result_t result;
    cpa_ref_model layout;
    string text;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    layout = config_copy(32'd0, 32'd0, 32'h40);
    seed_draws(1);
    for (int i = 0; i < SIXTEEN_BLOCK + SIXTEEN_SKIP + SIXTEEN_WINDOW + RANDOM_TAIL; i++) begin
      requests.push_back(sample_word(OP_ADD, 4 * draw(0, 15), 0, 32'd1, 64'h1));
    end
    random_stream("sixteen words from rest", requests, 4'b0000, 0, SIXTEEN_SKIP, SIXTEEN_WINDOW, layout, rest);
    random_stream("sixteen words after the block", requests, 4'b0001, SIXTEEN_BLOCK, SIXTEEN_SKIP, SIXTEEN_WINDOW,
                  layout, result);
    text = random_text("", "from rest", rest, 4'b0001);
    text = random_text(text, "after the block", result, 4'b0001);
    $display("FIGURES hot_random_after_block: %0d samples from sample %0d after the rise, port/slice cycles (bounds %0d/%0d): %s",
             SIXTEEN_WINDOW, SIXTEEN_SKIP, SIXTEEN_WINDOW + HOT_PORT_MARGIN, SIXTEEN_WINDOW + HOT_SLICE_MARGIN, text);
    check_full_rate("sixteen words from rest", rest, SIXTEEN_WINDOW, 4'b0001);
    check_full_rate("sixteen words after the block", result, SIXTEEN_WINDOW, 4'b0001);
  endtask

  // Eight words of one slice, each with its own class, at random, after a block of HOT_BLOCK cycles, and the
  // same stream from rest, counted over the cycle window.
  task automatic test_hot_random_classes_after_block();
    bit [3:0] classes[8] = '{OP_ADD, OP_FADD, OP_STORE, OP_XOR, OP_SMIN, OP_SMAX, OP_AND, OP_OR};
    bit [127:0] requests[$];
    int words[$];
    int slice;
    int pick;
    random_result_t rest;
    random_result_t result;
    cpa_ref_model layout;
    string text;

    time_limit = long_time_limit(2);
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    layout = config_copy(32'd0, 32'd0, 32'h40);
    seed_draws(2);
    slice = draw(0, 3);
    draw_distinct(8, slice, 4, 16, words);
    for (int i = 0; i < LONG_REQUESTS; i++) begin
      pick = draw(0, 7);
      requests.push_back(sample_word(classes[pick], words[pick], 0, class_operand(classes[pick]), 64'h1));
    end
    random_stream("eight classes from rest", requests, 4'b0000, 0, 0, 0, layout, rest);
    random_stream("eight classes after the block", requests, 4'(1 << slice), HOT_BLOCK, 0, 0, layout, result);
    text = window_text("", "from rest", rest, 4'(1 << slice));
    text = window_text(text, "after the block", result, 4'(1 << slice));
    $display("FIGURES hot_random_classes_after_block: slice %0d, words %0h %0h %0h %0h %0h %0h %0h %0h, requests at the port/samples at the slice in %0d cycles from cycle %0d (at least %0d): %s",
             slice, words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7], WINDOW_CYCLES,
             WINDOW_START, WINDOW_CYCLES - WINDOW_ALLOWANCE, text);
    check_cycle_window("eight classes from rest", rest, 4'(1 << slice));
    check_cycle_window("eight classes after the block", result, 4'(1 << slice));
  endtask

  // With SPP_LOG2 2 and 1x1 tiles, a request at (x, 0) with coverage 0xF is one sample at each of words 4x to
  // 4x + 3, one in each slice. Each anchor keeps one class, and the classes repeat from the thirteenth anchor.

  task automatic four_bank_stream(string name, bit [3:0] blocked, int anchors, int block, cpa_ref_model layout,
                                  output random_result_t result);
    bit [3:0] classes[12] = '{OP_ADD, OP_FADD, OP_STORE, OP_XOR, OP_SMIN, OP_SMAX, OP_AND, OP_OR, OP_UMIN, OP_UMAX,
                              OP_FMIN, OP_FMAX};
    bit [127:0] requests[$];
    int x[$];
    int pick;

    draw_distinct(anchors, 0, 1, 64, x);
    for (int i = 0; i < LONG_REQUESTS; i++) begin
      pick = draw(0, anchors - 1);
      requests.push_back(sample_word(classes[pick % 12], x[pick], 0, class_operand(classes[pick % 12]), 64'hF));
    end
    random_stream(name, requests, blocked, block, 0, 0, layout, result);
  endtask

  task automatic test_hot_random_four_banks();
    random_result_t rest;
    random_result_t one;
    random_result_t all;
    cpa_ref_model layout;
    int rest_anchors;
    int one_slice;
    int one_anchors;
    int one_block;
    int all_anchors;
    int all_block;
    string text;

    time_limit = long_time_limit(3);
    bring_up(4'h0, 32'd0, 32'd0, 32'h42);
    layout = config_copy(32'd0, 32'd0, 32'h42);
    seed_draws(3);
    rest_anchors = draw(6, 16);
    one_slice = draw(0, 3);
    one_anchors = draw(6, 16);
    one_block = draw(65, 258);
    all_anchors = draw(6, 16);
    all_block = draw(65, 258);
    four_bank_stream($sformatf("%0d anchors from rest", rest_anchors), 4'b0000, rest_anchors, 0, layout, rest);
    four_bank_stream($sformatf("%0d anchors, slice %0d blocked %0d cycles", one_anchors, one_slice, one_block),
                     4'(1 << one_slice), one_anchors, one_block, layout, one);
    four_bank_stream($sformatf("%0d anchors, all slices blocked %0d cycles", all_anchors, all_block), 4'b1111,
                     all_anchors, all_block, layout, all);
    text = window_text("", $sformatf("from rest (%0d anchors)", rest_anchors), rest, 4'b1111);
    text = window_text(text, $sformatf("slice %0d blocked %0d cycles (%0d anchors)", one_slice, one_block,
                                       one_anchors), one, 4'b1111);
    text = window_text(text, $sformatf("all blocked %0d cycles (%0d anchors)", all_block, all_anchors), all, 4'b1111);
    $display("FIGURES hot_random_four_banks: requests of four samples at the port/samples at slices 0 to 3 in %0d cycles from cycle %0d (at least %0d): %s",
             WINDOW_CYCLES, WINDOW_START, WINDOW_CYCLES - WINDOW_ALLOWANCE, text);
    check_cycle_window("four banks from rest", rest, 4'b1111);
    check_cycle_window($sformatf("four banks, slice %0d blocked", one_slice), one, 4'b1111);
    check_cycle_window("four banks, all slices blocked", all, 4'b1111);
  endtask

  // NEW WORDS AMONG HOT WORDS
  // Pitch 0 puts the one sample of a request (x, 0) at word SURFACE_BASE + x. Words 0 to n - 1 of bank k take the
  // samples in turn or at random, ADD 1 on each, and every m-th sample goes to a word of the bank that the run uses
  // once. l2_ready[k] is low in the first NEW_WORD_BLOCK cycles and the other slices are always ready. Each stream
  // has a SURFACE_BASE of its own, so no word is shared between streams, and the bank moves on from stream to
  // stream.
  localparam int NEW_WORD_BLOCK = 200;
  localparam int NEW_WORD_SPAN = 32'h1_0000;

  task automatic new_word_stream(int index, int words, int period, bit at_random, int block,
                                 output random_result_t result);
    bit [127:0] requests[$];
    cpa_ref_model layout;
    bit [31:0] base;
    int bank;
    int turn;
    int fresh;
    int word;
    string name;

    bank = index % 4;
    base = NEW_WORD_SPAN * (index + 1);
    write_config(base, 32'd0, 32'h40);
    layout = config_copy(base, 32'd0, 32'h40);
    turn = 0;
    fresh = 0;
    for (int i = 0; i < LONG_REQUESTS; i++) begin
      if (i % period == period - 1) begin
        word = words + fresh;
        fresh++;
      end else if (at_random) begin
        word = draw(0, words - 1);
      end else begin
        word = turn;
        turn = (turn + 1) % words;
      end
      requests.push_back(sample_word(OP_ADD, bank + 4 * word, 0, 32'd1, 64'h1));
    end
    name = $sformatf("bank %0d, %0d words %s, a new word every %0d", bank, words, at_random ? "at random" : "in turn",
                     period);
    random_stream(name, requests, 4'(1 << bank), block, 0, 0, layout, result);
  endtask

  // one stream for each word count and period, and for each draw if the words are taken at random
  task automatic new_word_streams(string run, int counts[$], int periods[$], bit at_random, int draws);
    random_result_t result;
    string text;
    int index;

    time_limit = long_time_limit(counts.size() * draws);
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    text = "";
    index = 0;
    for (int d = 1; d <= draws; d++) begin
      seed_draws(32'(10 + d));
      foreach (counts[p]) begin
        new_word_stream(index, counts[p], periods[p], at_random, NEW_WORD_BLOCK, result);
        text = window_text(text, $sformatf("(%0d, %0d)%s", counts[p], periods[p],
                                           at_random ? $sformatf(" draw %0d", d) : ""), result, 4'(1 << (index % 4)));
        check_cycle_window($sformatf("%0d words %s, a new word every %0d", counts[p],
                                     at_random ? $sformatf("at random (draw %0d)", d) : "in turn", periods[p]),
                           result, 4'(1 << (index % 4)));
        index++;
      end
    end
    $display("FIGURES %s: requests at the port/samples at the slice in %0d cycles from cycle %0d (at least %0d), by (words, period): %s",
             run, WINDOW_CYCLES, WINDOW_START, WINDOW_CYCLES - WINDOW_ALLOWANCE, text);
  endtask

  // The seven pairs first seen to lose rate, the corners of 3 to 24 words and periods of 6 to 24 with eight pairs
  // spread between them, and the seven pairs with the words at random.
  task automatic test_hot_turns_new_words();
    new_word_streams("hot_turns_new_words", '{6, 8, 4, 12, 10, 16, 8}, '{16, 24, 12, 12, 12, 12, 12}, 1'b0, 1);
  endtask

  task automatic test_hot_turns_new_words_more();
    new_word_streams("hot_turns_new_words_more", '{3, 3, 24, 24, 5, 7, 9, 13, 15, 18, 20, 22},
                     '{6, 24, 6, 24, 18, 8, 20, 15, 10, 9, 21, 13}, 1'b0, 1);
  endtask

  task automatic test_hot_random_new_words();
    new_word_streams("hot_random_new_words", '{6, 8, 4, 12, 10, 16, 8}, '{16, 24, 12, 12, 12, 12, 12}, 1'b1, 2);
  endtask

  // Three words in turn with a new word every 13th sample, after the block on bank 0 and from rest on bank 1
  task automatic test_hot_three_words_new_words();
    random_result_t block;
    random_result_t rest;
    string text;

    time_limit = long_time_limit(2);
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    new_word_stream(0, 3, 13, 1'b0, NEW_WORD_BLOCK, block);
    new_word_stream(1, 3, 13, 1'b0, 0, rest);
    text = window_text("", "after the block", block, 4'b0001);
    text = window_text(text, "from rest", rest, 4'b0010);
    $display("FIGURES hot_three_words_new_words: requests at the port/samples at the slice in %0d cycles from cycle %0d (at least %0d): %s",
             WINDOW_CYCLES, WINDOW_START, WINDOW_CYCLES - WINDOW_ALLOWANCE, text);
    check_cycle_window("3 words in turn, a new word every 13, after the block", block, 4'b0001);
    check_cycle_window("3 words in turn, a new word every 13, from rest", rest, 4'b0010);
  endtask

  // ONE BANK A REQUEST
  // Rate 0x8 is one pixel wide and four tall, so on a pitch of 4,096 a full-coverage request has its four samples
  // in bank x mod 4. Anchors x = 0, 1, 2, ... visit the banks in turn, so the loads even out over every four
  // requests, and the unit must take one request and four sample operations a cycle.
  localparam int ONE_BANK_REQUESTS = 1200;
  localparam int ONE_BANK_SKIP = 100;
  localparam int ONE_BANK_WINDOW = 1000;

  task automatic test_one_bank_requests();
    bit [127:0] requests[$];
    random_result_t turn;
    cpa_ref_model layout;

    bring_up(4'h8, 32'd0, 32'd4096, 32'h40);
    layout = config_copy(32'd0, 32'd4096, 32'h40);
    for (int i = 0; i < ONE_BANK_REQUESTS; i++) begin
      requests.push_back(sample_word(OP_ADD, i, 100, 32'd1, 64'hF));
    end
    random_stream("1x4 in turn", requests, 4'b0000, 0, ONE_BANK_SKIP, ONE_BANK_WINDOW, layout, turn);
    $display("FIGURES one_bank_requests: %0d requests from the %0dth, port/slice 0 to 3 cycles (bounds %0d/%0d): %s",
             ONE_BANK_WINDOW, ONE_BANK_SKIP, ONE_BANK_WINDOW + HOT_PORT_MARGIN, ONE_BANK_WINDOW + HOT_SLICE_MARGIN,
             random_text("", "1x4 in turn", turn, 4'b1111));
    check_full_rate("1x4 in turn", turn, ONE_BANK_WINDOW, 4'b1111);
  endtask

  // UNEVEN BANK LOADS
  // The same requests at random anchors, and the 2x2 coarse pixel at random anchors, which puts two samples in each
  // of banks x mod 4 and x + 1 mod 4. Their loads do not even out over a few requests, so no rate is given for
  // them, and the busiest bank, at one sample a cycle, bounds the stream from below.
  //
  // Four a cycle on the anchors in turn needs lanes that can run four requests apart, because each request keeps
  // its bank busy for four cycles while the port takes the next three. A unit that does this must do as well at
  // random anchors as the schedule below, in which the port takes a request a cycle while fewer than four
  // requests wait for some lane, and each lane takes one sample a cycle in request order. The margin over the
  // busiest bank is what that schedule loses on the stream, plus the latency bound for the path from the port to
  // the slice, which the schedule leaves out.
  localparam int EVEN_REQUESTS = 4;
  localparam int BUFFER_SLOTS = 8;
  localparam int BUFFER_QUEUE = 4;
  localparam int UNEVEN_DRAWS = 3;

  typedef bit [31:0] load_list_t[$];       // samples of each request by bank, a byte each

  function automatic load_list_t bank_loads(cpa_ref_model layout, bit [127:0] requests[$]);
    load_list_t loads;
    word_list_t words;
    bit [31:0] counts;
    foreach (requests[i]) begin
      words = request_words(layout, requests[i]);
      counts = '0;
      foreach (words[j]) begin
        counts[8 * int'(words[j][1:0]) +: 8] += 8'd1;
      end
      loads.push_back(counts);
    end
    return loads;
  endfunction

  // Cycles from the first request taken to the last sample taken by a lane, where each lane takes one sample a cycle
  // in request order and the port takes a request a cycle while there is room:
  // - in_order: fewer than `slots` requests since the oldest one that some lane has not finished (the four-request
  //   schedule above);
  // - otherwise the lane buffer that the interface states (Throughput and latency), with no cycle of its own: fewer
  //   than `slots` requests wait for some lane, and no lane holds `queue` requests with samples that it has not
  //   begun. This one is printed as a figure beside the stream and bounds nothing; the verification notes compare
  //   the RTL's streams with it.
  function automatic int lane_schedule(load_list_t loads, int slots, int queue, bit in_order);
    int left[];
    int next[4];
    int taken;
    int oldest;
    int waiting;
    int unbegun;
    bit room;
    int cycle;
    int first_cycle;
    int last_cycle;

    left = new[4 * loads.size()];
    foreach (loads[i]) begin
      for (int k = 0; k < 4; k++) begin
        left[4 * i + k] = int'(loads[i][8*k +: 8]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      next[k] = 0;
    end
    taken = 0;
    oldest = 0;
    cycle = 0;
    first_cycle = -1;
    last_cycle = 0;
    while (oldest < loads.size()) begin
      cycle++;

      // each lane takes a sample of the requests already taken
      for (int k = 0; k < 4; k++) begin
        while (next[k] < taken && left[4 * next[k] + k] == 0) begin
          next[k]++;
        end
        if (next[k] < taken) begin
          left[4 * next[k] + k]--;
          last_cycle = cycle;
        end
        while (next[k] < taken && left[4 * next[k] + k] == 0) begin
          next[k]++;
        end
      end

      // the oldest request that some lane has not finished
      oldest = next[0];
      for (int k = 1; k < 4; k++) begin
        if (next[k] < oldest) begin
          oldest = next[k];
        end
      end

      room = (taken < loads.size());
      if (in_order) begin
        room = room && (taken - oldest < slots);
      end else begin
        waiting = 0;
        for (int i = oldest; i < taken; i++) begin
          if (left[4 * i] != 0 || left[4 * i + 1] != 0 || left[4 * i + 2] != 0 || left[4 * i + 3] != 0) begin
            waiting++;
          end
        end
        room = room && (waiting < slots);
        for (int k = 0; k < 4; k++) begin
          unbegun = 0;
          for (int i = next[k]; i < taken; i++) begin
            if (left[4 * i + k] != 0 && left[4 * i + k] == int'(loads[i][8*k +: 8])) begin
              unbegun++;
            end
          end
          room = room && (unbegun < queue);
        end
      end
      if (room) begin
        if (first_cycle < 0) begin
          first_cycle = cycle;
        end
        taken++;
      end
    end
    return last_cycle - first_cycle;
  endfunction

  // Anchors x from 0 to 4,095 and y from 0 to 1,023 at random, ADD 1 with full coverage.
  task automatic uneven_streams(string run, bit [3:0] rate);
    bit [127:0] requests[$];
    load_list_t loads;
    random_result_t result;
    cpa_ref_model layout;
    int busiest;
    int busiest_window;
    int schedule;
    int buffer;
    string text;

    bring_up(rate, 32'd0, 32'd4096, 32'h40);
    layout = config_copy(32'd0, 32'd4096, 32'h40);
    text = "";
    for (int d = 1; d <= UNEVEN_DRAWS; d++) begin
      seed_draws(32'(20 + d));
      requests.delete();
      for (int i = 0; i < ONE_BANK_REQUESTS; i++) begin
        requests.push_back(sample_word(OP_ADD, draw(0, 4095), draw(0, 1023), 32'd1, 64'hF));
      end
      random_stream($sformatf("draw %0d", d), requests, 4'b0000, 0, ONE_BANK_SKIP, ONE_BANK_WINDOW, layout, result);

      // busiest bank over the stream, and over the requests of the window at the port
      busiest = 0;
      busiest_window = 0;
      for (int k = 0; k < 4; k++) begin
        busiest = (result.stream_samples[k] > busiest) ? result.stream_samples[k] : busiest;
        busiest_window = (result.window_samples[k] > busiest_window) ? result.window_samples[k] : busiest_window;
      end
      loads = bank_loads(layout, requests);
      schedule = lane_schedule(loads, EVEN_REQUESTS, 0, 1'b1);
      buffer = lane_schedule(loads, BUFFER_SLOTS, BUFFER_QUEUE, 1'b0);

      text = {text, $sformatf("; draw %0d: stream %0d cycles, busiest bank %0d samples, bound %0d (margin %0d), lane-buffer schedule %0d; %0d requests from the %0dth %0d cycles, busiest bank %0d samples",
                              d, result.stream_cycles, busiest, schedule + LATENCY_BOUND,
                              schedule + LATENCY_BOUND - busiest, buffer, ONE_BANK_WINDOW, ONE_BANK_SKIP,
                              result.port_cycles, busiest_window)};
      if (result.stream_cycles < busiest) begin
        fail($sformatf("bench: draw %0d takes %0d cycles, fewer than the %0d samples of its busiest bank", d,
                       result.stream_cycles, busiest));
      end
      if (result.stream_cycles > schedule + LATENCY_BOUND) begin
        fail($sformatf("draw %0d takes %0d cycles from its first request to its last L2 operation, bound %0d: busiest bank %0d samples, schedule over %0d requests %0d cycles, latency bound %0d",
                       d, result.stream_cycles, schedule + LATENCY_BOUND, busiest, EVEN_REQUESTS, schedule,
                       LATENCY_BOUND));
      end
    end
    $display("FIGURES %s: %0d requests%s", run, ONE_BANK_REQUESTS, text);
  endtask

  task automatic test_one_bank_random_anchors();
    uneven_streams("one_bank_random_anchors", 4'h8);
  endtask

  task automatic test_square_random_anchors();
    uneven_streams("square_random_anchors", 4'h5);
  endtask

  // STATISTICS DURING A STALL
  // Slice 2 is blocked and one-sample requests to bank 2 are offered while req_ready is seen high, until the
  // port stops. With rate_between set, each of them is followed by a RATE request, so that the requests held
  // when the port stops include RATE requests. Then six RATE requests are offered, and the counts are read
  // after 3,000 cycles without a transfer and 20 clk_ahb cycles.
  task automatic test_statistics_stall(bit rate_between);
    bit [31:0] counts[5];
    int slice;
    int sent;
    int stopped_edges;

    slice = 2;
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    wait_quiet(20, 2000, "idle");
    ready_mode[slice] = READY_LOW;

    sent = 0;
    stopped_edges = 0;
    while (stopped_edges < 200) begin
      if (request_queue.size() == 0 && !offering && s_req_ready) begin
        if (rate_between && sent % 2 == 1) begin
          request_queue.push_back(rate_word(sent % (TILES / 8), 32'h0, 4));
        end else begin
          request_queue.push_back(sample_word(OP_ADD, slice + 4 * sent, 0, 32'd1, 64'h1));
        end
        sent++;
      end
      @(core_tick);
      stopped_edges = core_edges - last_accept_edge;
    end
    $display("port stopped after %0d requests (%0d RATE) with bank %0d blocked%s", accepted_requests,
             accepted_rate_writes, slice, offering ? ", one request still offered" : "");

    for (int i = 0; i < 6; i++) begin
      request_queue.push_back(rate_word(i, 32'h0, 4));
    end
    while (core_edges - last_accept_edge < 3000) begin
      @(core_tick);
    end
    $display("six RATE requests offered, %0d left unaccepted; %0d requests and %0d RATE requests accepted in all",
             request_queue.size() + int'(offering), accepted_requests, accepted_rate_writes);
    read_statistics(counts);
    $display("STAT_REQUESTS %0d, STAT_RATE_WRITES %0d", counts[0], counts[1]);
    if (counts[0] != accepted_requests) begin
      fail($sformatf("STAT_REQUESTS %0d, but %0d requests were accepted at the port", counts[0],
                     accepted_requests));
    end
    if (counts[1] != accepted_rate_writes) begin
      fail($sformatf("STAT_RATE_WRITES %0d, but %0d RATE requests were accepted at the port", counts[1],
                     accepted_rate_writes));
    end
  endtask

  // FADD CHAIN AT THE OVERFLOW THRESHOLD
  // Slice 1 is blocked behind eight entries, so three FADD samples sent back to back chain into one entry.
  task automatic fadd_chain(int case_index, bit [31:0] operands[3], bit [31:0] allowed[$]);
    int address;
    int first_take;
    int found;
    l2_word_t w;
    bit good;

    address = 1 + 4 * (64 * case_index + 40);
    first_take = takes.size();
    ready_mode[1] = READY_LOW;
    for (int i = 0; i < 8; i++) begin
      request_queue.push_back(sample_word(OP_ADD, 1 + 4 * (64 * case_index + i), 0, 32'(i + 1), 64'h1));
    end
    foreach (operands[i]) begin
      request_queue.push_back(sample_word(OP_FADD, address, 0, operands[i], 64'h1));
    end
    wait_core(100);
    ready_mode[1] = READY_HIGH;
    wait_quiet(50, 2000, "FADD chain");

    found = 0;
    for (int t = first_take; t < takes.size(); t++) begin
      w = decode_l2(takes[t].word);
      if (w.address != 30'(address)) begin
        continue;
      end
      found++;
      if (w.count != 3) begin
        fail($sformatf("bench: FADD %08h %08h %08h did not chain, an L2 operation has count %0d", operands[0],
                       operands[1], operands[2], w.count));
        continue;
      end
      good = 1'b0;
      foreach (allowed[i]) begin
        if (w.operand == allowed[i]) begin
          good = 1'b1;
        end
      end
      $display("FADD %08h %08h %08h: count %0d operand %08h", operands[0], operands[1], operands[2], w.count,
               w.operand);
      if (!good) begin
        fail($sformatf("FADD %08h %08h %08h chained to %08h, expected%s", operands[0], operands[1], operands[2],
                       w.operand, allowed.size() == 1 ? $sformatf(" %08h", allowed[0])
                                                      : $sformatf(" %08h or %08h", allowed[0], allowed[1])));
      end
    end
    if (found == 0) begin
      fail($sformatf("no L2 operation on word %0h", address));
    end
  endtask

  // -FLT_MAX, -2^103, +2^127: the serial partial sum is exactly the threshold.
  task automatic test_fadd_threshold();
    bit [31:0] allowed[$];
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    allowed = '{32'hFF80_0000, 32'hFF7F_FFFF};
    fadd_chain(0, '{32'hFF7F_FFFF, 32'hF300_0000, 32'h7F00_0000}, allowed);
    allowed = '{32'h7F80_0000, 32'h7F7F_FFFF};
    fadd_chain(1, '{32'h7F7F_FFFF, 32'h7300_0000, 32'hFF00_0000}, allowed);
  endtask

  // -2^127, -2^127, +2^127: -2^128 rounds to -inf.
  task automatic test_fadd_double();
    bit [31:0] allowed[$];
    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    allowed = '{32'hFF80_0000};
    fadd_chain(0, '{32'hFF00_0000, 32'hFF00_0000, 32'h7F00_0000}, allowed);
    allowed = '{32'h7F80_0000};
    fadd_chain(1, '{32'h7F00_0000, 32'h7F00_0000, 32'hFF00_0000}, allowed);
  endtask

  // REGISTER WRITE AFTER THE REGISTER RESET
  // rst_ahb_n low for 40 ns, then a write of 0x1235 to SURFACE_PITCH whose address phase is driven to end
  // at clk_ahb edge N after the release, and a read 12 cycles after it completes.
  task automatic test_ahb_reset_write();
    bit [31:0] data;
    bit [31:0] unused;
    bit error;
    int ticket;
    string response;

    bring_up(4'h0, 32'd0, 32'd0, 32'h40);
    for (int n = 2; n <= 5; n++) begin
      ahb_write(REG_SURFACE_PITCH, 32'h0777);
      ahb_idle(4);
      #1.0;
      rst_ahb_n = 1'b0;
      ahb_fall_edge = ahb_edges;
      #(RESET_LENGTH);
      rst_ahb_n = 1'b1;
      ahb_release_edge = ahb_edges;
      ticket = ahb_push(1'b1, REG_SURFACE_PITCH, 32'h1235, ahb_release_edge + n - 1);
      ahb_wait(ticket, unused, error);
      ahb_idle(12);
      ahb_read(REG_SURFACE_PITCH, data);
      response = error ? "ERROR" : "OKAY";
      $display("edge %0d: address phase ended at edge %0d, completed at edge %0d with %s, SURFACE_PITCH reads %08h",
               n, address_end_edge[ticket] - ahb_release_edge, done_edge[ticket] - ahb_release_edge,
               response, data);
      if (!error && data != 32'h1235) begin
        fail($sformatf("a write of 1235 whose address phase ended at clk_ahb edge %0d after the release was answered OKAY, and SURFACE_PITCH reads %0h",
                       address_end_edge[ticket] - ahb_release_edge, data));
      end
      ahb_idle(40);
    end
  endtask

  // TESTS
  initial begin
    #0.5;
    case (test_name)
      "config_spp": test_config_spp();
      "config_pitch": test_config_pitch();
      "config_reset": test_config_reset();
      "combine_ten": test_combine_ten();
      "combine_stream": test_combine_stream();
      "combine_store": test_combine_store();
      "combine_full_count": test_combine_full_count();
      "join_wait_other_address": test_join_wait_other_address();
      "hot_after_block": test_hot_after_block();
      "hot_after_block_turns": test_hot_after_block_turns();
      "hot_random_after_block": test_hot_random_after_block();
      "hot_random_classes_after_block": test_hot_random_classes_after_block();
      "hot_random_four_banks": test_hot_random_four_banks();
      "hot_turns_new_words": test_hot_turns_new_words();
      "hot_turns_new_words_more": test_hot_turns_new_words_more();
      "hot_random_new_words": test_hot_random_new_words();
      "hot_three_words_new_words": test_hot_three_words_new_words();
      "one_bank_requests": test_one_bank_requests();
      "one_bank_random_anchors": test_one_bank_random_anchors();
      "square_random_anchors": test_square_random_anchors();
      "statistics_stall": test_statistics_stall(1'b0);
      "statistics_stall_rate": test_statistics_stall(1'b1);
      "fadd_threshold": test_fadd_threshold();
      "fadd_double": test_fadd_double();
      "ahb_reset_write": test_ahb_reset_write();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
