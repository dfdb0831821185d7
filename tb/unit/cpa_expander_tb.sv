`timescale 1ns/1ps

module cpa_expander_tb;

  localparam int BANKS = 4;
  localparam int CREDITS = 8;
  localparam logic [3:0] RATE = 4'd12;

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic [29:0]  cfg_surface_base = '0;
  logic [15:0]  cfg_surface_pitch = '0;
  logic [1:0]   cfg_spp_log2 = '0;
  logic [2:0]   cfg_tile_shift = '0;
  logic [3:0]   smp_valid;
  logic [63:0]  smp_data [BANKS];
  logic [3:0]   smp_credit = '0;
  logic [7:0]   scan_out;

  always #0.625 clk_core = ~clk_core;

  cpa_expander u_dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_spp_log2      (cfg_spp_log2),
    .cfg_tile_shift    (cfg_tile_shift),
    .smp0_valid        (smp_valid[0]),
    .smp0_data         (smp_data[0]),
    .smp0_credit       (smp_credit[0]),
    .smp1_valid        (smp_valid[1]),
    .smp1_data         (smp_data[1]),
    .smp1_credit       (smp_credit[1]),
    .smp2_valid        (smp_valid[2]),
    .smp2_data         (smp_data[2]),
    .smp2_credit       (smp_credit[2]),
    .smp3_valid        (smp_valid[3]),
    .smp3_data         (smp_data[3]),
    .smp3_credit       (smp_credit[3]),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  typedef struct packed {
    logic [29:0] base;
    logic [15:0] pitch;
    logic [1:0]  spp;
    logic [2:0]  shift;
  } config_t;

  // MODEL STATE
  int unsigned    errors = 0;
  int unsigned    checked_samples = 0;
  longint         cycle = 0;
  logic [3:0]     rate_table [4096];
  logic [63:0]    expected [BANKS][$];
  logic [127:0]   to_send [$];
  int unsigned    accepted = 0;
  int             valid_percent = 100;
  int             drain_percent [BANKS] = '{100, 100, 100, 100};
  int             credit_delay = 0;                  // extra cycles before a bank returns a credit
  logic [15:0]    credit_line [BANKS] = '{default: '0};
  int             fifo_count [BANKS] = '{0, 0, 0, 0};
  int unsigned    sent_samples = 0;
  longint         last_accept_cycle = -1;
  longint         first_sample_cycle = -1;
  logic [63:0]    scratch [BANKS][$];

  // Requests and samples recorded while a configuration change is under test
  bit             recording = 1'b0;
  logic [127:0]   recorded_word [$];
  config_t        recorded_setting [$];
  logic [63:0]    received [BANKS][$];
  logic [3:0]     rate_saved [4096];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int clamp_log(input logic [1:0] value);
    return (value == 2'd3) ? 2 : int'(value);
  endfunction

  function automatic int tile_of(input int x, input int y, input logic [2:0] shift);
    int tile_x;
    int tile_y;
    tile_x = (x >> shift) % 64;
    tile_y = (y >> shift) % 64;
    return tile_y * 64 + tile_x;
  endfunction

  function automatic config_t current_config();
    return {cfg_surface_base, cfg_surface_pitch, cfg_spp_log2, cfg_tile_shift};
  endfunction

  function automatic logic [127:0] request(input logic [3:0] opcode, input logic [31:0] operand,
                                           input int x, input int y, input logic [63:0] coverage);
    return {opcode, 14'(y), 14'(x), operand, coverage};
  endfunction

  // Address formula of the specification, computed in wide integers. The samples go to scratch, and a RATE
  // request writes the rate table.
  function automatic void expand_samples(input logic [127:0] word, input config_t setting);
    logic [3:0]  opcode;
    logic [31:0] operand;
    logic [63:0] coverage;
    longint      x;
    longint      y;
    int          spp;
    int          width_log;
    int          height_log;
    int          count;
    longint      address;
    logic [3:0]  rate;
    opcode = word[127:124];
    operand = word[95:64];
    coverage = word[63:0];
    x = longint'(word[109:96]);
    y = longint'(word[123:110]);
    for (int bank = 0; bank < BANKS; bank++) begin
      scratch[bank].delete();
    end
    if (opcode == RATE) begin
      for (int index = 0; index < 8; index++) begin
        rate_table[(tile_of(int'(x), int'(y), setting.shift) & ~7) + index] = operand[4 * index +: 4];
      end
      return;
    end
    if (opcode > RATE) begin
      return;
    end
    rate = rate_table[tile_of(int'(x), int'(y), setting.shift)];
    spp = clamp_log(setting.spp);
    width_log = clamp_log(rate[1:0]);
    height_log = clamp_log(rate[3:2]);
    count = 1 << (spp + width_log + height_log);
    for (int sample = 0; sample < count; sample++) begin
      longint s_index;
      longint px;
      longint py;
      if (!coverage[sample]) begin
        continue;
      end
      s_index = sample % (1 << spp);
      px = (sample >> spp) % (1 << width_log);
      py = sample >> (spp + width_log);
      address = longint'(setting.base) + (y + py) * longint'(setting.pitch) + ((x + px) << spp) + s_index;
      address = address % (longint'(1) << 30);
      scratch[address % 4].push_back({opcode, 28'(address >> 2), operand});
    end
  endfunction

  function automatic void expand(input logic [127:0] word);
    expand_samples(word, current_config());
    for (int bank = 0; bank < BANKS; bank++) begin
      foreach (scratch[bank][index]) begin
        expected[bank].push_back(scratch[bank][index]);
      end
    end
  endfunction

  // INGRESS
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (req_valid && req_ready) begin
      if (recording) begin
        recorded_word.push_back(req_data);
        recorded_setting.push_back(current_config());
      end else begin
        expand(req_data);
      end
      accepted++;
      last_accept_cycle = cycle;
    end
    if (!req_valid || req_ready) begin
      if (to_send.size() > 0 && $urandom_range(99) < valid_percent) begin
        req_valid <= 1'b1;
        req_data <= to_send.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // BANKS
  always @(posedge clk_core) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      smp_credit[bank] <= credit_line[bank][0];
      credit_line[bank] = credit_line[bank] >> 1;
      if (rst_core_n && smp_valid[bank]) begin
        sent_samples++;
        if (first_sample_cycle < 0) begin
          first_sample_cycle = cycle;
        end
        if (fifo_count[bank] >= CREDITS) begin
          fail($sformatf("bank %0d input FIFO overrun", bank));
        end
        if (recording) begin
          received[bank].push_back(smp_data[bank]);
        end else if (expected[bank].size() == 0) begin
          fail($sformatf("bank %0d unexpected sample %h", bank, smp_data[bank]));
        end else begin
          logic [63:0] want;
          want = expected[bank].pop_front();
          checked_samples++;
          if (smp_data[bank] !== want) begin
            fail($sformatf("bank %0d sample %h, expected %h", bank, smp_data[bank], want));
          end
        end
        fifo_count[bank]++;
      end
      if (fifo_count[bank] > 0 && $urandom_range(99) < drain_percent[bank]) begin
        fifo_count[bank]--;
        if (credit_delay == 0) begin
          smp_credit[bank] <= 1'b1;
        end else begin
          credit_line[bank][credit_delay - 1] = 1'b1;
        end
      end
    end
  end

  // SEQUENCES
  function automatic int outstanding();
    int total;
    total = to_send.size() + int'(req_valid);
    for (int bank = 0; bank < BANKS; bank++) begin
      total += expected[bank].size();
    end
    return total;
  endfunction

  // Waits for every expected sample, then watches a quiet period for stray ones.
  // A RATE request that inverts the rates of tiles 8 to 15 is taken as rst_core_n falls (at the same edge, or the
  // edge before with `early`); the reset must discard it, so the tiles keep their rates, which the requests after
  // the reset read back.
  task automatic rate_at_reset(input bit early);
    logic [3:0] kept [8];
    logic [31:0] rates;
    int unsigned taken;
    configure(30'h0000_0000, 16'd64, 2'd0, 3'd3);
    for (int index = 0; index < 8; index++) begin
      kept[index] = rate_table[8 + index];
      rates[4 * index +: 4] = ~kept[index];
    end
    @(posedge clk_core);
    taken = accepted;
    req_valid <= 1'b1;
    req_data <= request(RATE, rates, 64, 0, '1);
    if (!early) begin
      rst_core_n <= 1'b0;
    end
    @(posedge clk_core);
    if (early) begin
      rst_core_n <= 1'b0;
    end
    #0.1;
    if (accepted != taken + 1) begin
      fail(early ? "RATE request before the reset was not taken" : "RATE request at reset was not taken");
    end
    repeat (32) @(posedge clk_core);
    for (int index = 0; index < 8; index++) begin
      rate_table[8 + index] = kept[index];
    end
    clear_banks();
    accepted--;
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
    for (int index = 0; index < 8; index++) begin
      to_send.push_back(request(4'd0, index, 64 + 8 * index, 0, '1));
    end
    wait_idle(1000);
  endtask

  task automatic wait_idle(input int limit);
    int steps;
    steps = 0;
    while (outstanding() != 0 && steps < limit) begin
      @(posedge clk_core);
      steps++;
    end
    if (outstanding() != 0) begin
      fail($sformatf("unit did not drain, %0d requests and samples outstanding", outstanding()));
    end
    repeat (40) @(posedge clk_core);
    for (int bank = 0; bank < BANKS; bank++) begin
      expected[bank].delete();
    end
  endtask

  // The banks are reset with the partition, so their FIFOs and credits in flight are dropped.
  function automatic void clear_banks();
    for (int bank = 0; bank < BANKS; bank++) begin
      expected[bank].delete();
      fifo_count[bank] = 0;
      credit_line[bank] = '0;
    end
  endfunction

  task automatic fill_rates(input int mode);
    for (int word = 0; word < 512; word++) begin
      logic [31:0] rates;
      int tile;
      for (int index = 0; index < 8; index++) begin
        case (mode)
          0: rates[4 * index +: 4] = 4'($urandom);
          1: rates[4 * index +: 4] = 4'h5;
          2: rates[4 * index +: 4] = 4'h0;
          4: rates[4 * index +: 4] = 4'hA;
          default: rates[4 * index +: 4] = (word / 8 % 3 == 0) ? 4'h5 : (word / 8 % 3 == 1) ? 4'h4 : 4'hA;
        endcase
      end
      tile = word * 8;
      to_send.push_back(request(RATE, rates, (tile % 64) << cfg_tile_shift, (tile / 64) << cfg_tile_shift, '1));
    end
    wait_idle(5000);
  endtask

  task automatic configure(input logic [29:0] base, input logic [15:0] pitch, input logic [1:0] spp,
                           input logic [2:0] shift);
    cfg_surface_base <= base;
    cfg_surface_pitch <= pitch;
    cfg_spp_log2 <= spp;
    cfg_tile_shift <= shift;
    repeat (4) @(posedge clk_core);
  endtask

  function automatic logic [63:0] random_coverage();
    case ($urandom_range(5))
      0: return '1;
      1: return '0;
      2: return 64'($urandom) & 64'($urandom);
      default: return {$urandom, $urandom};
    endcase
  endfunction

  task automatic random_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      logic [3:0] opcode;
      int x;
      int y;
      int pick;
      pick = $urandom_range(99);
      opcode = (pick < 8) ? RATE : (pick < 11) ? 4'(13 + $urandom_range(2)) : 4'($urandom_range(11));
      x = $urandom_range(16383);
      y = $urandom_range(16383);
      to_send.push_back(request(opcode, $urandom, x, y, random_coverage()));
      // a rate write followed at once by a request on the same tile
      if (opcode == RATE && $urandom_range(1) == 1) begin
        to_send.push_back(request(4'($urandom_range(11)), $urandom, x, y, '1));
      end
    end
  endtask

  // Sends a stream and counts samples in a window that starts after the pipeline has filled.
  task automatic measure(input string name, input real floor);
    longint start;
    int unsigned sent_before;
    real rate;
    repeat (60) @(posedge clk_core);
    start = cycle;
    sent_before = sent_samples;
    repeat (600) @(posedge clk_core);
    rate = real'(sent_samples - sent_before) / real'(cycle - start);
    $display("FIGURE %s_samples_per_cycle %0.3f (window ending %0.1f ns)", name, rate, $realtime);
    if (rate < floor) begin
      fail($sformatf("%s throughput %0.3f below %0.2f", name, rate, floor));
    end
    wait_idle(20000);
  endtask

  // CONFIGURATION CHANGE IN FLIGHT
  // Replays the recorded requests, the first split of them with the old configuration and the rest with the
  // new one, and compares every sample that each bank received. Returns the number of differences and prints
  // the first eight when asked.
  function automatic int replay(input int split, input config_t old_setting, input config_t new_setting,
                               input bit report);
    logic [63:0] want [BANKS][$];
    int          owner [BANKS][$];
    int          differences;
    rate_table = rate_saved;
    for (int index = 0; index < recorded_word.size(); index++) begin
      expand_samples(recorded_word[index], (index < split) ? old_setting : new_setting);
      for (int bank = 0; bank < BANKS; bank++) begin
        foreach (scratch[bank][position]) begin
          want[bank].push_back(scratch[bank][position]);
          owner[bank].push_back(index);
        end
      end
    end
    differences = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int position = 0; position < want[bank].size() || position < received[bank].size(); position++) begin
        if (position >= received[bank].size()) begin
          differences++;
          if (report && differences <= 8) begin
            $display("  bank %0d sample %0d of request %0d missing, expected %h", bank, position,
                     owner[bank][position], want[bank][position]);
          end
        end else if (position >= want[bank].size()) begin
          differences++;
          if (report && differences <= 8) begin
            $display("  bank %0d sample %0d unexpected: %h", bank, position, received[bank][position]);
          end
        end else if (received[bank][position] !== want[bank][position]) begin
          differences++;
          if (report && differences <= 8) begin
            $display("  bank %0d sample %0d of request %0d (x %0d): %h, expected %h", bank, position,
                     owner[bank][position], recorded_word[owner[bank][position]][109:96],
                     received[bank][position], want[bank][position]);
          end
        end
      end
    end
    return differences;
  endfunction

  // Stages that hold a request: input, lookup, rate register, lane buffer, lane work, lane pick
  function automatic logic [5:0] stages_in_use();
    logic [5:0] stages;
    stages[0] = u_dut.input_valid;
    stages[1] = u_dut.u_rate.lookup_valid_q;
    stages[2] = u_dut.rate_valid;
    stages[3] = |u_dut.u_lane_buffer.slot_valid_q;
    stages[4] = |u_dut.lane_busy;
    stages[5] = u_dut.g_lane[0].u_lane.pick_valid_q | u_dut.g_lane[1].u_lane.pick_valid_q
                | u_dut.g_lane[2].u_lane.pick_valid_q | u_dut.g_lane[3].u_lane.pick_valid_q;
    return stages;
  endfunction

  // The requests queued to send form the stream. A configuration copy lands change_delay cycles after its first
  // request is taken. Every request must use either the old or the new configuration whole, in every sample.
  // The requests taken before the change use the old one, except the last of them, which may still wait in the
  // skid entry and take the new one. Every request taken after the change uses the new one.
  task automatic config_change(input string name, input config_t old_setting, input config_t new_setting,
                               input int change_delay, input bit every_stage);
    logic [127:0] stream [$];
    int           taken_before;
    int           split;
    logic [5:0]   stages;
    int           quiet;

    stream = to_send;
    to_send.delete();
    wait_idle(5000);
    cfg_surface_base <= old_setting.base;
    cfg_surface_pitch <= old_setting.pitch;
    cfg_spp_log2 <= old_setting.spp;
    cfg_tile_shift <= old_setting.shift;
    repeat (4) @(posedge clk_core);

    recorded_word.delete();
    recorded_setting.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      received[bank].delete();
    end
    rate_saved = rate_table;
    recording = 1'b1;
    to_send = stream;

    while (recorded_word.size() == 0) begin
      @(posedge clk_core);
    end
    repeat (change_delay - 1) @(posedge clk_core);
    cfg_surface_base <= new_setting.base;
    cfg_surface_pitch <= new_setting.pitch;
    cfg_spp_log2 <= new_setting.spp;
    cfg_tile_shift <= new_setting.shift;
    @(posedge clk_core);
    stages = stages_in_use();

    while (to_send.size() != 0 || req_valid) begin
      @(posedge clk_core);
    end
    quiet = 0;
    while (quiet < 300) begin
      @(posedge clk_core);
      quiet = (smp_valid != '0) ? 0 : quiet + 1;
    end
    recording = 1'b0;

    taken_before = 0;
    foreach (recorded_setting[index]) begin
      if (recorded_setting[index] == old_setting) begin
        taken_before++;
      end
    end
    split = -1;
    for (int candidate = taken_before; candidate >= taken_before - 1 && candidate >= 0; candidate--) begin
      if (split < 0 && replay(candidate, old_setting, new_setting, 1'b0) == 0) begin
        split = candidate;
      end
    end
    if (split < 0) begin
      fail($sformatf("%s: change %0d cycles into the stream, no split fits the samples of %0d requests (%0d before)",
                     name, change_delay, recorded_word.size(), taken_before));
      void'(replay(taken_before, old_setting, new_setting, 1'b1));
    end else begin
      void'(replay(split, old_setting, new_setting, 1'b0));
      $display("%s: change %0d cycles into the stream, stages in use %b, %0d of %0d requests on the old configuration",
               name, change_delay, stages, split, recorded_word.size());
    end
    if (every_stage && stages != '1) begin
      fail($sformatf("%s: stages in use at the change %b, expected all", name, stages));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      checked_samples += received[bank].size();
    end
  endtask

  // The partition's own reset flop starts low, as it would after a reset held before the clock starts.
  initial begin
    u_dut.rst_n = 1'b0;
  end

  initial begin
    for (int tile = 0; tile < 4096; tile++) begin
      rate_table[tile] = 4'h0;
    end
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    configure(30'h0000_1000, 16'd1000, 2'd0, 3'd3);

    // latency into an idle unit
    fill_rates(2);
    first_sample_cycle = -1;
    to_send.push_back(request(4'd0, 32'h1234_5678, 40, 17, 64'h1));
    wait_idle(200);
    if (first_sample_cycle - 1 - last_accept_cycle != 5) begin
      fail($sformatf("output register at %0d edges after the accepting edge, expected 5",
                     first_sample_cycle - 1 - last_accept_cycle));
    end
    $display("FIGURE latency_edges_accept_to_output %0d", first_sample_cycle - 1 - last_accept_cycle);

    // random traffic over several configurations, with credit stalls
    for (int round = 0; round < 6; round++) begin
      configure(30'($urandom), 16'($urandom), 2'(round % 4), 3'($urandom_range(7)));
      fill_rates(0);
      valid_percent = (round % 2 == 0) ? 100 : 60;
      for (int bank = 0; bank < BANKS; bank++) begin
        drain_percent[bank] = (round < 2) ? 100 : $urandom_range(5, 100);
      end
      if (round == 5) begin
        drain_percent[1] = 0;
      end
      random_traffic(600);
      if (round == 5) begin
        repeat (3000) @(posedge clk_core);
        if (req_ready) begin
          fail("request ready still high with bank 1 stalled");
        end
        drain_percent[1] = 100;
      end
      wait_idle(100000);
    end

    // core reset in mid-traffic, then traffic again with the rates kept
    random_traffic(400);
    repeat (300) @(posedge clk_core);
    rst_core_n <= 1'b0;
    to_send.delete();
    req_valid <= 1'b0;
    repeat (2) @(posedge clk_core);
    for (int step = 0; step < 30; step++) begin
      @(posedge clk_core);
      if (req_ready || smp_valid != '0) begin
        fail("request ready or sample valid high during reset");
      end
    end
    clear_banks();
    rst_core_n <= 1'b1;
    random_traffic(400);
    wait_idle(100000);

    // A RATE request taken at the edge where the reset reaches the partition does not write. Nor does one taken an
    // edge earlier, while the reset pin is still high: at the top this is a request that the ingress took at the
    // first edge after the unit's reset fell.
    rate_at_reset(1'b0);
    rate_at_reset(1'b1);

    // throughput with credits returned at once
    for (int bank = 0; bank < BANKS; bank++) begin
      drain_percent[bank] = 100;
    end
    valid_percent = 100;

    configure(30'h0000_0400, 16'd256, 2'd0, 3'd3);
    fill_rates(1);
    for (int index = 0; index < 1200; index++) begin
      to_send.push_back(request(4'd0, index, 2 * (index % 64), 2 * ((index / 64) % 8), 64'hF));
    end
    measure("coarse_2x2_1spp", 3.9);

    configure(30'h0000_0400, 16'd256, 2'd2, 3'd3);
    fill_rates(2);
    for (int index = 0; index < 1200; index++) begin
      to_send.push_back(request(4'd9, index, index % 64, (index / 64) % 8, 64'hF));
    end
    measure("pixel_4spp", 3.9);

    // An eight-cycle credit loop, the longest that eight credits carry at one sample a cycle
    credit_delay = 5;
    for (int index = 0; index < 1200; index++) begin
      to_send.push_back(request(4'd9, index, index % 64, (index / 64) % 8, 64'hF));
    end
    measure("pixel_4spp_credit_loop_8", 3.9);
    credit_delay = 0;

    // 2x2, 1x2 and 4x4 coarse pixels by tile row, one sample a pixel
    configure(30'h0000_0400, 16'd256, 2'd0, 3'd3);
    fill_rates(3);
    for (int index = 0; index < 1200; index++) begin
      int kind;
      kind = index % 4;
      case (kind)
        0: to_send.push_back(request(4'd1, index, 4 * (index % 16), 0, 64'hF));
        1: to_send.push_back(request(4'd1, index, 4 * (index % 16) + 2, 0, 64'hF));
        2: to_send.push_back(request(4'd1, index, (index / 4) % 64, 8, 64'h3));
        default: to_send.push_back(request(4'd1, index, 4 * (index % 16), 16, 64'hFFFF));
      endcase
    end
    measure("mixed_1spp", 3.9);

    // configuration copies that land with requests in every stage
    for (int bank = 0; bank < BANKS; bank++) begin
      drain_percent[bank] = 100;
    end
    valid_percent = 100;
    configure(30'h0000_0000, 16'd64, 2'd1, 3'd0);
    fill_rates(2);
    for (int delay = 6; delay < 14; delay++) begin
      for (int index = 0; index < 40; index++) begin
        to_send.push_back(request(4'd0, index, 100 + index, 9, 64'hF));
      end
      config_change("spp_1_to_2", {30'd0, 16'd64, 2'd1, 3'd0}, {30'd0, 16'd64, 2'd2, 3'd0}, delay, 1'b1);
    end

    configure(30'h0000_0000, 16'd4096, 2'd0, 3'd2);
    fill_rates(4);
    for (int delay = 6; delay < 30; delay += 3) begin
      for (int index = 0; index < 40; index++) begin
        to_send.push_back(request(4'd0, index, 100 + index, 9, '1));
      end
      config_change("pitch_4096_to_12288", {30'd0, 16'd4096, 2'd0, 3'd2}, {30'd0, 16'd12288, 2'd0, 3'd2}, delay,
                    1'b1);
    end

    // back to the reset values, as after a register-domain reset
    configure(30'h0000_0000, 16'd64, 2'd1, 3'd0);
    fill_rates(0);
    for (int delay = 6; delay < 14; delay += 2) begin
      for (int index = 0; index < 40; index++) begin
        to_send.push_back(request(4'd9, index, 100 + 2 * index, 9, '1));
      end
      config_change("reset_values", {30'd0, 16'd64, 2'd1, 3'd0}, {30'd0, 16'd0, 2'd0, 3'd4}, delay, 1'b1);
    end

    // random configurations, traffic and bank stalls, rate writes included
    for (int round = 0; round < 12; round++) begin
      config_t old_setting;
      config_t new_setting;
      old_setting = {30'($urandom), 16'($urandom), 2'($urandom), 3'($urandom_range(7))};
      new_setting = {30'($urandom), 16'($urandom), 2'($urandom), 3'($urandom_range(7))};
      if (round % 4 == 0) begin
        new_setting = old_setting;
        new_setting.pitch = 16'($urandom);
      end
      configure(old_setting.base, old_setting.pitch, old_setting.spp, old_setting.shift);
      fill_rates(0);
      for (int bank = 0; bank < BANKS; bank++) begin
        drain_percent[bank] = (round < 4) ? 100 : $urandom_range(20, 100);
      end
      random_traffic(150);
      config_change($sformatf("random_%0d", round), old_setting, new_setting, $urandom_range(4, 60), 1'b0);
    end

    if (scan_out !== '0) begin
      fail("scan outputs not tied low");
    end
    $display("checked %0d samples from %0d requests", checked_samples, accepted);
    if (errors == 0 && checked_samples > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
