`timescale 1ns/1ps

module cpa_top_units_tb;

  localparam real AHB_PERIOD = 5.003;       // slightly off 200 MHz, so the phase between the clocks drifts

  // A second run slows the core clock below the register clock (+core_period_ns=12.5), which
  // makes every crossing wait on the core side. The specification's bounds in clk_ahb cycles
  // hold only at the nominal 1.25 ns and are checked only there.
  real core_period = 1.25;
  bit  nominal = 1'b1;
  real reset_length = 40.0;
  int  landing_bound = 16;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("core_period_ns=%f", core_period)) begin
      nominal = core_period == 1.25;
    end
    if (32 * core_period > reset_length) begin
      reset_length = 32 * core_period;
    end
    if (!nominal) begin
      landing_bound = 200;
    end
  end

  // REGISTER OFFSETS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SURFACE_BASE = 12'h004;
  localparam logic [11:0] SURFACE_PITCH = 12'h008;
  localparam logic [11:0] SAMPLE_CONFIG = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] STAT_REQUESTS = 12'h020;
  localparam logic [11:0] STAT_RATE_WRITES = 12'h024;
  localparam logic [11:0] STAT_L2_OPS = 12'h028;
  localparam logic [11:0] STAT_COMBINES = 12'h02C;
  localparam logic [11:0] STAT_CONFLICTS = 12'h030;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  always #(core_period / 2) clk_core = ~clk_core;
  always #(AHB_PERIOD / 2) clk_ahb = ~clk_ahb;

  // AHB MASTER SIGNALS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        other_slave_ready = 1'b1;   // low to hold an address phase behind another slave's wait
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // CORE SIGNALS
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic         head_valid;
  logic         head_ready = 1'b0;
  logic [127:0] head_data;
  logic         bank_valid = 1'b0;
  logic         bank_ready;
  logic [79:0]  bank_data = '0;
  logic         l2_valid;
  logic         l2_ready = 1'b0;
  logic [79:0]  l2_data;
  logic         l2_taken;
  logic         stat_request = 1'b0;
  logic         stat_rate_write = 1'b0;
  logic [3:1]   stat_l2_take_other = '0;
  logic [3:0]   stat_combine = '0;
  logic [3:0]   stat_conflict = '0;

  // HARNESS WIRING
  logic        core_reset_n;
  logic        ahb_reset_n;
  logic        core_running_ahb;
  logic        ahb_running_core;
  logic [29:0] surface_base;
  logic [15:0] surface_pitch;
  logic [1:0]  spp_log2;
  logic [2:0]  tile_shift;
  logic        config_write;
  logic        config_pending;
  logic [29:0] cfg_surface_base;
  logic [15:0] cfg_surface_pitch;
  logic [1:0]  cfg_spp_log2;
  logic [2:0]  cfg_tile_shift;
  logic        cfg_loaded;
  logic [31:0] stat_requests;
  logic [31:0] stat_rate_writes;
  logic [31:0] stat_l2_ops;
  logic [31:0] stat_combines;
  logic [31:0] stat_conflicts;

  cpa_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  cpa_reset_sync u_ahb_reset_sync (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (1'b0),
    .rst_out_n (ahb_reset_n)
  );

  cpa_sync u_core_reset_to_ahb (
    .clk      (clk_ahb),
    .async_in (core_reset_n),
    .sync_out (core_running_ahb)
  );

  cpa_sync u_ahb_reset_to_core (
    .clk      (clk_core),
    .async_in (ahb_reset_n),
    .sync_out (ahb_running_core)
  );

  cpa_ahb_regs u_ahb_regs (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (ahb_reset_n),
    .rst_ahb_port_n   (rst_ahb_n),
    .test_mode        (1'b0),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .core_in_reset    (~core_running_ahb),
    .config_pending   (config_pending),
    .stat_requests    (stat_requests),
    .stat_rate_writes (stat_rate_writes),
    .stat_l2_ops      (stat_l2_ops),
    .stat_combines    (stat_combines),
    .stat_conflicts   (stat_conflicts),
    .surface_base     (surface_base),
    .surface_pitch    (surface_pitch),
    .spp_log2         (spp_log2),
    .tile_shift       (tile_shift),
    .config_write     (config_write)
  );

  cpa_config_xfer u_config_xfer (
    .test_mode         (1'b0),
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (ahb_reset_n),
    .core_in_reset     (~core_running_ahb),
    .config_write      (config_write),
    .surface_base      (surface_base),
    .surface_pitch     (surface_pitch),
    .spp_log2          (spp_log2),
    .tile_shift        (tile_shift),
    .config_pending    (config_pending),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .ahb_in_reset      (~ahb_running_core),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_spp_log2      (cfg_spp_log2),
    .cfg_tile_shift    (cfg_tile_shift),
    .cfg_loaded        (cfg_loaded)
  );

  cpa_stat_xfer u_stat_xfer (
    .test_mode        (1'b0),
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .ahb_in_reset     (~ahb_running_core),
    .stat_request     (stat_request),
    .stat_rate_write  (stat_rate_write),
    .stat_l2_take     ({stat_l2_take_other, l2_taken}),
    .stat_combine     (stat_combine),
    .stat_conflict    (stat_conflict),
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (ahb_reset_n),
    .core_in_reset    (~core_running_ahb),
    .stat_requests    (stat_requests),
    .stat_rate_writes (stat_rate_writes),
    .stat_l2_ops      (stat_l2_ops),
    .stat_combines    (stat_combines),
    .stat_conflicts   (stat_conflicts)
  );

  cpa_ingress u_ingress (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .test_mode  (1'b0),
    .cfg_loaded (cfg_loaded),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .head_valid (head_valid),
    .head_ready (head_ready),
    .head_data  (head_data)
  );

  cpa_egress u_egress (
    .clk_core   (clk_core),
    .rst_core_n (core_reset_n),
    .test_mode  (1'b0),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_data  (bank_data),
    .l2_valid   (l2_valid),
    .l2_ready   (l2_ready),
    .l2_data    (l2_data),
    .l2_taken   (l2_taken)
  );

  // RESULTS
  int unsigned errors = 0;
  int unsigned checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $realtime, message);
      end
    end
  endtask

  // CYCLE COUNTERS
  longint core_cycle = 0;
  longint ahb_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_ahb) begin
    ahb_cycle <= ahb_cycle + 1;
  end

  // AHB MASTER
  // Every task starts and ends 0.1 ns after a clk_ahb edge, so consecutive transfers pipeline
  // as on a real bus. The unit is the one slave, so HREADY is its HREADYOUT unless the bench holds
  // it low for another slave. A task returns in the last cycle of its data phase.
  assign ahb_hready = ahb_hreadyout & other_slave_ready;

  int ahb_edges_released = 1000;          // clk_ahb edges since rst_ahb_n rose
  int address_end_edge;
  int data_end_edge;

  task automatic ahb_align();
    @(posedge clk_ahb);
    #0.1;
  endtask

  task automatic ahb_address_phase();
    logic ready;
    do begin
      ready = ahb_hready;
      ahb_align();
    end while (ready !== 1'b1);
    address_end_edge = ahb_edges_released;
  endtask

  task automatic ahb_data_phase();
    while (ahb_hready !== 1'b1) begin
      ahb_align();
    end
    data_end_edge = ahb_edges_released + 1;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_address_phase();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    ahb_data_phase();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
    ahb_address_phase();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_data_phase();
    data = ahb_hrdata;
  endtask

  task automatic ahb_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_ahb);
    end
    #0.1;
  endtask

  // AHB RESPONSE
  // HREADYOUT is high throughout a register reset and may fall only in the first 7 clk_ahb cycles after
  // the release. The first edge of the run is skipped, because no flop has seen the power-up reset before it.
  always @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      ahb_edges_released = 0;
    end else if (ahb_edges_released < 1000) begin
      ahb_edges_released = ahb_edges_released + 1;
    end
    if (ahb_cycle > 0) begin
      check(ahb_hresp === 1'b0, "HRESP not OKAY");
      if (!rst_ahb_n) begin
        check(ahb_hreadyout === 1'b1, "HREADYOUT low at a clk_ahb edge of the register reset");
      end else begin
        check(ahb_hreadyout === 1'b1 || ahb_edges_released < 8,
              $sformatf("HREADYOUT %b at clk_ahb edge %0d after the release of rst_ahb_n", ahb_hreadyout,
                        ahb_edges_released));
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (!rst_ahb_n) begin
      check(ahb_hreadyout === 1'b1, "HREADYOUT low in the middle of a register reset cycle");
    end
  end

  // REGISTER MODEL
  logic [29:0] model_base = '0;
  logic [15:0] model_pitch = '0;
  logic [1:0]  model_spp = '0;
  logic [2:0]  model_tile = 3'd4;
  logic [50:0] allowed [$];

  function automatic logic [50:0] model_config();
    return {model_base, model_pitch, model_spp, model_tile};
  endfunction

  task automatic model_reset();
    model_base = '0;
    model_pitch = '0;
    model_spp = '0;
    model_tile = 3'd4;
    allowed.push_back(model_config());
  endtask

  task automatic config_write_word(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    case (address)
      SURFACE_BASE: model_base = data[29:0];
      SURFACE_PITCH: model_pitch = data[15:0];
      SAMPLE_CONFIG: begin
        model_spp = data[1:0];
        model_tile = data[6:4];
      end
      default: ;
    endcase
    allowed.push_back(model_config());
  endtask

  // The core copy may only ever hold a complete register state that existed on the AHB side.
  logic [50:0] core_config_previous = '0;

  always @(posedge clk_core) begin
    #0.1;
    if ({cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift} != core_config_previous) begin
      core_config_previous = {cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift};
      check(core_config_previous inside {allowed} || core_config_previous == {30'd0, 16'd0, 2'd0, 3'd4},
            $sformatf("core configuration %h mixes register states", core_config_previous));
    end
  end

  task automatic wait_config_landed(input int bound, output int cycles);
    logic [31:0] value;
    longint start;
    start = ahb_cycle;
    value = 32'h2;
    while (value[1] && (ahb_cycle - start) < 200) begin
      ahb_read(STATUS, value);
    end
    cycles = int'(ahb_cycle - start);
    check(!value[1], "configuration transfer never landed");
    check(cycles <= bound, $sformatf("configuration transfer took %0d clk_ahb cycles", cycles));
  endtask

  task automatic check_core_config(input string when);
    check({cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift} == model_config(),
          $sformatf("%s: core configuration %h, registers %h", when,
                    {cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift}, model_config()));
  endtask

  // CORE RESET WINDOW
  // From the second clk_core edge after rst_core_n falls, neither port may offer or accept.
  int core_reset_edges = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    #0.1;
    if (core_reset_edges >= 2) begin
      check(!req_ready && !l2_valid, "req_ready or l2_valid high during core reset");
    end
  end

  // STATISTICS MODEL
  bit          stat_traffic = 1'b0;
  int unsigned model_requests = 0;
  int unsigned model_rate_writes = 0;
  int unsigned model_l2_ops = 0;
  int unsigned model_combines = 0;
  int unsigned model_conflicts = 0;

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      model_requests = 0;
      model_rate_writes = 0;
      model_l2_ops = 0;
      model_combines = 0;
      model_conflicts = 0;
    end else begin
      model_requests += 32'(stat_request);
      model_rate_writes += 32'(stat_rate_write);
      model_l2_ops += 32'($countones(stat_l2_take_other)) + 32'(l2_valid & l2_ready);
      model_combines += 32'($countones(stat_combine));
      model_conflicts += 32'($countones(stat_conflict));
    end
    #0.1;
    if (stat_traffic) begin
      stat_request = 1'($urandom_range(1));
      stat_rate_write = 1'($urandom_range(3) == 0);
      stat_l2_take_other = 3'($urandom);
      stat_combine = 4'($urandom);
      stat_conflict = 4'($urandom);
    end else begin
      stat_request = 1'b0;
      stat_rate_write = 1'b0;
      stat_l2_take_other = '0;
      stat_combine = '0;
      stat_conflict = '0;
    end
  end

  // Every snapshot that reaches the registers must lie between the last one and the true count.
  bit          stat_monitor = 1'b0;
  logic [31:0] stat_previous [5] = '{default: '0};
  int unsigned model_counts [5];

  always @(posedge clk_ahb) begin
    #0.1;
    model_counts = '{model_requests, model_rate_writes, model_l2_ops, model_combines, model_conflicts};
    if (stat_monitor) begin
      foreach (stat_previous[i]) begin
        automatic logic [31:0] current = i == 0 ? stat_requests : i == 1 ? stat_rate_writes : i == 2 ? stat_l2_ops :
                                         i == 3 ? stat_combines : stat_conflicts;
        check(current >= stat_previous[i] && current <= model_counts[i],
              $sformatf("statistic %0d snapshot %0d after %0d, count %0d", i, current, stat_previous[i], model_counts[i]));
        stat_previous[i] = current;
      end
    end
  end

  // EGRESS BANK SIDE
  // The bank offers numbered words and holds each until it is taken at its registered ready.
  int          bank_mode = 0;             // 0 idle, 1 random, 2 always
  int unsigned bank_sequence = 0;
  int unsigned l2_expected = 0;
  int          l2_mode = 0;               // 0 low, 1 random, 2 always
  longint      bank_take_cycle [int unsigned];
  longint      l2_take_count = 0;

  longint      l2_take_cycle [int unsigned];

  always @(posedge clk_core) begin
    automatic bit bank_taken = bank_valid && bank_ready;
    if (bank_taken) begin
      bank_take_cycle[bank_sequence] = core_cycle;
    end
    if (l2_valid && l2_ready) begin
      check(l2_data == {48'h0, l2_expected}, $sformatf("L2 word %0d where %0d was due", l2_data[31:0], l2_expected));
      l2_take_cycle[l2_expected] = core_cycle;
      l2_expected = l2_expected + 1;
      l2_take_count = l2_take_count + 1;
    end
    #0.1;
    if (bank_taken) begin
      bank_sequence = bank_sequence + 1;
      bank_valid = 1'b0;
    end
    if (!bank_valid) begin
      bank_valid = (bank_mode == 2) || (bank_mode == 1 && $urandom_range(2) != 0);
      bank_data = {48'h0, bank_sequence};
    end
    l2_ready = (l2_mode == 2) || (l2_mode == 1 && $urandom_range(1) == 1);
  end

  // INGRESS REQUEST SIDE
  int          request_mode = 0;          // 0 idle, 1 random, 2 always
  int          head_mode = 0;             // 0 low, 1 random, 2 always
  int unsigned request_sequence = 0;
  int unsigned head_expected = 0;
  longint      request_take_cycle [int unsigned];
  longint      head_take_count = 0;

  longint      head_take_cycle [int unsigned];

  always @(posedge clk_core) begin
    automatic bit request_taken = req_valid && req_ready;
    if (request_taken) begin
      request_take_cycle[request_sequence] = core_cycle;
    end
    if (head_valid && head_ready) begin
      check(head_data == {96'h0, head_expected}, $sformatf("request %0d where %0d was due", head_data[31:0], head_expected));
      head_take_cycle[head_expected] = core_cycle;
      head_expected = head_expected + 1;
      head_take_count = head_take_count + 1;
    end
    #0.1;
    if (request_taken) begin
      request_sequence = request_sequence + 1;
      req_valid = 1'b0;
    end
    if (!req_valid) begin
      req_valid = (request_mode == 2) || (request_mode == 1 && $urandom_range(2) != 0);
      req_data = {96'h0, request_sequence};
    end
    head_ready = (head_mode == 2) || (head_mode == 1 && $urandom_range(1) == 1);
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #0.2;
  endtask

  task automatic settle_statistics();
    ahb_wait(16);
    if (!nominal) begin
      core_wait(16);
      ahb_align();
    end
  endtask

  task automatic read_stats_final(input string when);
    logic [31:0] value;
    ahb_read(STAT_L2_OPS, value);
    check(value == model_l2_ops, $sformatf("%s: STAT_L2_OPS %0d, expected %0d", when, value, model_l2_ops));
    ahb_read(STAT_REQUESTS, value);
    check(value == model_requests, $sformatf("%s: STAT_REQUESTS %0d, expected %0d", when, value, model_requests));
    ahb_read(STAT_RATE_WRITES, value);
    check(value == model_rate_writes, $sformatf("%s: STAT_RATE_WRITES %0d, expected %0d", when, value, model_rate_writes));
    ahb_read(STAT_COMBINES, value);
    check(value == model_combines, $sformatf("%s: STAT_COMBINES %0d, expected %0d", when, value, model_combines));
    ahb_read(STAT_CONFLICTS, value);
    check(value == model_conflicts, $sformatf("%s: STAT_CONFLICTS %0d, expected %0d", when, value, model_conflicts));
  endtask

  // Wait for a core reset to end and for req_ready to rise within its bound.
  task automatic release_core_reset();
    realtime fourth_edge;
    realtime bound;
    rst_core_n = 1'b1;
    repeat (4) begin
      @(posedge clk_core);
    end
    fourth_edge = $realtime;
    bound = 8 * AHB_PERIOD + 8 * core_period;
    while (!req_ready && ($realtime - fourth_edge) < 10 * bound) begin
      @(posedge clk_core);
      #0.1;
    end
    check(req_ready, "req_ready never rose after the core reset");
    check(cfg_loaded, "req_ready rose before the configuration was loaded");
    // The loop samples 0.1 ns after the edge at which req_ready rose.
    check(($realtime - fourth_edge - 0.1) <= bound,
          $sformatf("req_ready rose %.2f ns after the core left reset, bound %.2f ns", $realtime - fourth_edge - 0.1, bound));
    $display("core reset release: req_ready rose %.2f ns after the fourth clk_core edge", $realtime - fourth_edge - 0.1);
  endtask

  // A core reset with words held in both buffers and register writes while it lasts.
  task automatic core_reset_test(input logic [31:0] base_value, input logic [31:0] sample_value);
    logic [31:0] snapshot;
    logic [31:0] status;
    logic [31:0] reading;
    realtime     fall;
    bank_mode = 1;
    l2_mode = 0;
    request_mode = 1;
    head_mode = 0;
    ahb_read(STAT_REQUESTS, snapshot);
    #($urandom_range(4999) / 1000.0);
    rst_core_n = 1'b0;
    fall = $realtime;
    ahb_wait(3);
    ahb_read(STATUS, status);
    check(status[0] || !nominal, "STATUS[0] not set within 4 clk_ahb cycles of the core reset");
    config_write_word(SURFACE_BASE, base_value);
    config_write_word(SAMPLE_CONFIG, sample_value);
    ahb_read(STAT_REQUESTS, reading);
    check(reading == snapshot, "statistic registers lost their snapshot during the core reset");
    ahb_read(STATUS, status);
    check(status[1], "STATUS[1] low during the core reset");
    check(!cfg_loaded, "cfg_loaded high during the core reset");
    check({cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift} == {30'd0, 16'd0, 2'd0, 3'd4},
          "core configuration not at its reset value during the core reset");

    // The reset discards what the buffers held, so both sides restart from the next number.
    bank_mode = 0;
    request_mode = 0;
    bank_valid = 1'b0;
    req_valid = 1'b0;
    l2_expected = bank_sequence;
    head_expected = request_sequence;
    l2_mode = 2;
    head_mode = 2;
    while ($realtime - fall < reset_length) begin
      #0.1;
    end
    fork
      release_core_reset();
      begin
        ahb_wait(3);
        ahb_read(STATUS, status);
        check(!status[0] || !nominal, "STATUS[0] still set 4 clk_ahb cycles after the core reset was released");
      end
    join
    check_core_config("after the core reset");
    ahb_align();
    settle_statistics();
    read_stats_final("after the core reset");
  endtask

  // A register reset of the minimum length, released in the middle of a clk_ahb cycle. Returns 0.1 ns
  // after the first edge of the release, so that the next address phase ends at the 2nd.
  task automatic pulse_register_reset();
    ahb_align();
    #($urandom_range(3000) / 1000.0 + 1.0);
    rst_ahb_n = 1'b0;
    #(reset_length);
    rst_ahb_n = 1'b1;
    model_reset();
    ahb_align();
    check(ahb_edges_released == 1, $sformatf("%0d clk_ahb edges counted at the first edge of the release",
                                             ahb_edges_released));
  endtask

  // TEST SEQUENCE
  logic [31:0] value;
  logic [31:0] previous;
  int          cycles;
  int          completed_edge;
  longint      window_start;
  longint      take_start;
  realtime     fall_time;

  initial begin
    // power-up with both resets, released at unrelated times
    allowed.push_back({30'd0, 16'd0, 2'd0, 3'd4});
    #(reset_length + 7.3);
    rst_ahb_n = 1'b1;
    #3.1;
    release_core_reset();
    check(cfg_loaded, "configuration not loaded after power-up");
    check_core_config("power-up");

    // REGISTER FILE
    ahb_align();
    ahb_read(ID, value);
    check(value == 32'h4350_4101, $sformatf("ID reads %h", value));
    ahb_read(SURFACE_BASE, value);
    check(value == 32'h0, "SURFACE_BASE reset value");
    ahb_read(SURFACE_PITCH, value);
    check(value == 32'h0, "SURFACE_PITCH reset value");
    ahb_read(SAMPLE_CONFIG, value);
    check(value == 32'h40, $sformatf("SAMPLE_CONFIG reads %h after reset", value));
    ahb_read(12'h014, value);
    check(value == 32'h0, "unmapped 0x014 reads nonzero");
    ahb_read(12'h034, value);
    check(value == 32'h0, "unmapped 0x034 reads nonzero");
    ahb_read(12'hFFC, value);
    check(value == 32'h0, "unmapped 0xFFC reads nonzero");

    config_write_word(SURFACE_BASE, 32'hFFFF_FFFF);
    ahb_read(SURFACE_BASE, value);
    check(value == 32'h3FFF_FFFF, $sformatf("SURFACE_BASE read right after its write gives %h", value));
    ahb_read(STATUS, value);
    check(value[1], "STATUS[1] low right after a configuration write");
    config_write_word(SURFACE_PITCH, 32'hABCD_1234);
    config_write_word(SAMPLE_CONFIG, 32'hFFFF_FFFF);
    ahb_read(SURFACE_PITCH, value);
    check(value == 32'h1234, $sformatf("SURFACE_PITCH reads %h", value));
    ahb_read(SAMPLE_CONFIG, value);
    check(value == 32'h73, $sformatf("SAMPLE_CONFIG reads %h", value));
    ahb_read(12'h005, value);
    check(value == 32'h3FFF_FFFF, "address bits [1:0] are not ignored");

    ahb_write(SURFACE_PITCH, 32'h5555, 3'd1);
    ahb_write(ID, 32'h1234_5678);
    ahb_write(STAT_REQUESTS, 32'h1234_5678);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = SURFACE_PITCH;
    ahb_align();
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h7777;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = SURFACE_PITCH;
    other_slave_ready = 1'b0;
    ahb_align();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    other_slave_ready = 1'b1;
    ahb_hwdata = 32'h6666;
    ahb_align();
    ahb_read(SURFACE_PITCH, value);
    check(value == 32'h1234, "a halfword, IDLE or unready write changed SURFACE_PITCH");
    ahb_read(ID, value);
    check(value == 32'h4350_4101, "a write changed ID");
    wait_config_landed(landing_bound, cycles);
    check_core_config("after the first writes");

    // CONFIGURATION TRANSFER
    for (int i = 0; i < 12; i++) begin
      config_write_word(SURFACE_BASE, $urandom);
      if ($urandom_range(1) != 0) begin
        config_write_word(SURFACE_PITCH, $urandom);
      end
      if ($urandom_range(1) != 0) begin
        ahb_wait($urandom_range(3));
        config_write_word(SAMPLE_CONFIG, $urandom);
      end
      wait_config_landed(landing_bound, cycles);
      check_core_config($sformatf("transfer %0d", i));
    end

    // STATISTICS, INGRESS AND EGRESS TRAFFIC
    stat_traffic = 1'b1;
    bank_mode = 1;
    l2_mode = 1;
    request_mode = 1;
    head_mode = 1;
    stat_monitor = 1'b1;
    previous = 0;
    repeat (1500) begin
      ahb_read(STAT_COMBINES, value);
      check(value >= previous, $sformatf("STAT_COMBINES fell from %0d to %0d", previous, value));
      check(value <= model_combines, $sformatf("STAT_COMBINES %0d ahead of the count %0d", value, model_combines));
      previous = value;
    end
    stat_monitor = 1'b0;
    check(model_combines > 8192 || !nominal, "too few combine events to carry through the low byte");

    // one word a cycle with both readies held high
    bank_mode = 2;
    l2_mode = 2;
    request_mode = 2;
    head_mode = 2;
    core_wait(20);
    window_start = l2_take_count;
    take_start = head_take_count;
    core_wait(200);
    check(l2_take_count - window_start == 200, $sformatf("egress moved %0d words in 200 cycles", l2_take_count - window_start));
    check(head_take_count - take_start == 200, $sformatf("ingress moved %0d requests in 200 cycles", head_take_count - take_start));

    // drain, then one word into an idle egress and one request into an idle ingress
    bank_mode = 0;
    request_mode = 0;
    stat_traffic = 1'b0;
    core_wait(10);
    check(l2_expected == bank_sequence && !l2_valid, "egress did not drain");
    check(head_expected == request_sequence && !head_valid, "ingress did not drain");
    bank_mode = 2;
    request_mode = 2;
    core_wait(1);
    bank_mode = 0;
    request_mode = 0;
    core_wait(4);
    check(l2_expected == bank_sequence, "idle egress word not delivered");
    check(head_expected == request_sequence, "idle ingress request not delivered");
    check(l2_take_cycle[l2_expected - 1] == bank_take_cycle[l2_expected - 1] + 1,
          "a word into an idle egress did not leave at the next edge");
    check(head_take_cycle[head_expected - 1] == request_take_cycle[head_expected - 1] + 1,
          "a request into an idle ingress did not reach the expander at the next edge");
    ahb_align();
    settle_statistics();
    read_stats_final("after traffic");

    // CORE RESET IN MID-TRAFFIC WITH A WRITE DURING IT
    // Two runs, so the request toggle enters the reset once at each level.
    core_reset_test(32'h0123_4567, 32'h21);
    core_reset_test(32'h0765_0123, 32'h32);

    // AHB RESET ALONE
    stat_traffic = 1'b1;
    config_write_word(SURFACE_PITCH, 32'h0BAD);
    wait_config_landed(landing_bound, cycles);
    #($urandom_range(4999) / 1000.0);
    rst_ahb_n = 1'b0;
    fall_time = $realtime;
    ahb_align();
    ahb_read(ID, value);
    check(value == 32'h0, "a read decoded at the second clk_ahb edge of the register reset returned data");
    ahb_wait(2);
    ahb_read(ID, value);
    check(value == 32'h0, "read data not 0 during the register reset");
    ahb_write(SURFACE_PITCH, 32'h0DAD);
    for (int i = 0; i < 20; i++) begin
      @(posedge clk_core);
      #0.1;
      check(cfg_loaded && req_ready, "core side stopped during the register reset");
      check(cfg_surface_pitch == 16'h0BAD, "core configuration changed during the register reset");
    end
    while ($realtime - fall_time < reset_length) begin
      #0.1;
    end
    rst_ahb_n = 1'b1;
    model_reset();
    stat_traffic = 1'b0;
    ahb_wait(4);
    ahb_read(STAT_REQUESTS, value);
    check(value == 32'h0, "STAT_REQUESTS not 0 in the first access after the register reset");
    ahb_read(SURFACE_PITCH, value);
    check(value == 32'h0, "SURFACE_PITCH not at its reset value after the register reset");
    wait_config_landed(landing_bound, cycles);
    check_core_config("after the register reset");
    settle_statistics();
    read_stats_final("after the register reset");

    // TRANSFERS AS THE REGISTER RESET ENDS
    // A word write of 1235 to SURFACE_PITCH whose address phase ends at the nth clk_ahb edge after the
    // release, for n from 2 to 5, must land: a read whose address phase ends 12 edges later returns it, and
    // its copy reaches the core. A read of ID at the 2nd edge must return the ID.
    for (int n = 2; n <= 5; n++) begin
      pulse_register_reset();
      while (ahb_edges_released < n - 1) begin
        ahb_align();
      end
      config_write_word(SURFACE_PITCH, 32'h1235);
      check(address_end_edge == n, $sformatf("write address phase ended at edge %0d, not %0d", address_end_edge, n));
      completed_edge = data_end_edge;
      while (ahb_edges_released < n + 11) begin
        ahb_align();
      end
      ahb_read(SURFACE_PITCH, value);
      check(address_end_edge == n + 12, $sformatf("read address phase ended at edge %0d", address_end_edge));
      $display("register reset release: write at edge %0d completed at edge %0d, SURFACE_PITCH reads %h", n,
               completed_edge, value);
      check(value == 32'h1235, $sformatf("a write whose address phase ended at clk_ahb edge %0d after the release was lost, SURFACE_PITCH reads %h",
                                         n, value));
      wait_config_landed(landing_bound, cycles);
      check_core_config($sformatf("after a write at edge %0d after the release", n));
    end

    pulse_register_reset();
    ahb_read(ID, value);
    check(address_end_edge == 2, $sformatf("ID read address phase ended at edge %0d, not 2", address_end_edge));
    $display("register reset release: ID read at edge 2 completed at edge %0d with %h", data_end_edge, value);
    check(value == 32'h4350_4101, $sformatf("an ID read whose address phase ended at clk_ahb edge 2 after the release returned %h",
                                            value));
    wait_config_landed(landing_bound, cycles);
    check_core_config("after an ID read at the release");

    // BOTH RESETS TOGETHER
    config_write_word(SURFACE_BASE, 32'h0765_4321);
    wait_config_landed(landing_bound, cycles);
    #($urandom_range(4999) / 1000.0);
    rst_ahb_n = 1'b0;
    #($urandom_range(4999) / 1000.0);
    rst_core_n = 1'b0;
    #(reset_length);
    rst_ahb_n = 1'b1;
    model_reset();
    #($urandom_range(4999) / 1000.0);
    release_core_reset();
    check_core_config("after both resets");
    ahb_align();
    settle_statistics();
    read_stats_final("after both resets");

    if (errors == 0) begin
      $display("BENCH PASS checks=%0d", checks);
    end else begin
      $display("BENCH FAIL errors=%0d checks=%0d", errors, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL time-out");
    $finish;
  end

endmodule
