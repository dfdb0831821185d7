`timescale 1ns/1ps

module cpa_xreset_tb;

  localparam int BANKS = 4;
  localparam int L2_W = 80;
  localparam int SCAN_CHAINS = 45;
  localparam real RESET_NS = 40.0;               // minimum reset length of the interface specification
  localparam logic [31:0] UNIT_ID = 32'h4350_4101;
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_RATE = 4'd12;

  // PORTS
  logic                  clk_core = 1'b0;
  logic                  clk_ahb = 1'b0;
  logic                  rst_core_n;
  logic                  rst_ahb_n;
  logic                  req_valid;
  wire                   req_ready;
  logic [127:0]          req_data;
  wire  [BANKS-1:0]      l2_valid;
  logic [BANKS-1:0]      l2_ready;
  wire  [BANKS*L2_W-1:0] l2_data;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  wire                   ahb_hreadyout;
  wire  [31:0]           ahb_hrdata;
  wire                   ahb_hresp;
  logic                  scan_en;
  logic                  test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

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

  // CLOCKS
  // The AHB clock starts 1.9 ns late, so that its edges never meet those of the core clock.
  always #0.625 clk_core = ~clk_core;

  initial begin
    #1.9;
    forever #2.5 clk_ahb = ~clk_ahb;
  end

  // CHECK STATE
  string           test_case;
  int              failures = 0;
  int              reported = 0;
  int              core_edges = -1;              // clk_core edges since rst_core_n last fell
  int              ahb_edges = -1;               // clk_ahb edges since rst_ahb_n last fell
  bit              core_armed = 1'b0;
  bit              ahb_armed = 1'b0;
  bit              core_low_before = 1'b0;
  int              core_samples = 0;
  int              ahb_samples = 0;
  int              valid_beats [BANKS];
  int              reads_checked = 0;
  bit              read_due = 1'b0;
  logic [31:0]     read_expected;
  logic            slice_valid;
  logic [L2_W-1:0] slice_word;

  task automatic fail(input string message);
    failures++;
    if (reported < 40) begin
      $display("FAIL %s: %s at %0.3f ns", test_case, message, $realtime);
      reported++;
    end
  endtask

  // CORE DOMAIN OUTPUTS
  // From the third clk_core edge after rst_core_n falls, req_ready and l2_valid must be known at every edge.
  // The specification holds them low from the second edge after the fall until after the release, and a
  // value set up by the second edge is the one sampled at the third.
  always @(posedge clk_core) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
    if (core_edges >= 3) begin
      core_armed = 1'b1;
    end

    if (core_armed) begin
      core_samples++;
      if ($isunknown(req_ready)) begin
        fail($sformatf("req_ready is %b", req_ready));
      end
      // Icarus misjudges $isunknown on a select of a vector, so bits and words are copied first.
      for (int k = 0; k < BANKS; k++) begin
        slice_valid = l2_valid[k];
        slice_word = l2_data[k*L2_W +: L2_W];
        if ($isunknown(slice_valid)) begin
          fail($sformatf("l2_valid[%0d] is %b", k, slice_valid));
        end else if (slice_valid) begin
          valid_beats[k]++;
          if ($isunknown(slice_word)) begin
            fail($sformatf("l2_data of slice %0d is %h while l2_valid is high", k, slice_word));
          end
        end
      end

      if ((!rst_core_n || core_low_before) && core_edges >= 3) begin
        if (req_ready !== 1'b0) begin
          fail($sformatf("req_ready is %b during the core reset", req_ready));
        end
        if (l2_valid !== '0) begin
          fail($sformatf("l2_valid is %b during the core reset", l2_valid));
        end
      end
    end
    core_low_before = !rst_core_n;
  end

  // AHB DOMAIN OUTPUTS
  // ahb_hresp is always OKAY, and ahb_hreadyout falls only for a transfer that meets the end of a register reset,
  // which no transfer here does, so both are compared with 1 and 0 from the third clk_ahb edge after rst_ahb_n
  // falls. ahb_hrdata is checked at the edge that ends a read's data phase.
  always @(posedge clk_ahb) begin
    if (ahb_edges >= 0) begin
      ahb_edges++;
    end
    if (ahb_edges >= 3) begin
      ahb_armed = 1'b1;
    end

    if (ahb_armed) begin
      ahb_samples++;
      if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      end
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      end
    end

    if (read_due) begin
      reads_checked++;
      if (ahb_hrdata !== read_expected) begin
        fail($sformatf("ahb_hrdata is %h, expected %h", ahb_hrdata, read_expected));
      end
    end
    read_due = 1'b0;
  end

  // RESETS
  task automatic core_reset_pulse();
    rst_core_n = 1'b0;
    core_edges = 0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic ahb_reset_pulse();
    rst_ahb_n = 1'b0;
    ahb_edges = 0;
    #(RESET_NS);
    rst_ahb_n = 1'b1;
  endtask

  // STIMULUS
  // Inputs that carry no transfer are driven X, so that any path from them to a control output shows.
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hburst = 'x;
    ahb_hprot = 'x;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_read(input logic [11:0] address, input logic [31:0] expected);
    @(negedge clk_ahb);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    @(negedge clk_ahb);
    ahb_idle();
    read_expected = expected;
    read_due = 1'b1;
    @(posedge clk_ahb);
  endtask

  task automatic send(input logic [3:0] opcode, input int x, input int y, input logic [31:0] operand,
                      input logic [63:0] coverage);
    int waited = 0;
    @(negedge clk_core);
    req_valid = 1'b1;
    req_data = {opcode, 14'(y), 14'(x), operand, coverage};
    @(posedge clk_core);
    while (req_ready !== 1'b1) begin
      waited++;
      if (waited > 400) begin
        fail("req_ready did not rise within 400 cycles");
        break;
      end
      @(posedge clk_core);
    end
    @(negedge clk_core);
    req_valid = 1'b0;
    req_data = 'x;
  endtask

  // Rates of tiles 0 to 7 set to 1x1, then eight single-sample atomics along one row, which spread over
  // the four slices.
  task automatic traffic();
    send(OP_RATE, 0, 0, 32'h0, 64'h0);
    for (int x = 0; x < 8; x++) begin
      send(OP_ADD, x, 3, 32'(x + 1), 64'h1);
    end
  endtask

  task automatic idle_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  always @(negedge clk_core) begin
    l2_ready = 4'($urandom);
  end

  // SEQUENCE
  // Every flop starts X. Each case holds both resets for the minimum length at power-up. The single-reset
  // cases then reset one domain alone while traffic is in flight, with the other running throughout.
  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "both";
    end
    foreach (valid_beats[k]) valid_beats[k] = 0;

    req_valid = 1'b0;
    req_data = 'x;
    ahb_hready = 1'b1;
    ahb_idle();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      core_reset_pulse();
      ahb_reset_pulse();
    join

    idle_cycles(200);
    ahb_read(12'h000, UNIT_ID);
    traffic();
    idle_cycles(200);

    // Icarus runs no case statement on a string, so the cases are told apart by if.
    if (test_case == "core") begin
      traffic();
      #0.31;
      core_reset_pulse();
    end else if (test_case == "ahb") begin
      traffic();
      #0.31;
      fork
        ahb_reset_pulse();
        begin
          #20;
          ahb_read(12'h000, 32'h0);
        end
      join
    end else if (test_case != "both") begin
      fail($sformatf("unknown case %s", test_case));
    end

    if (test_case != "both") begin
      idle_cycles(200);
      ahb_read(12'h000, UNIT_ID);
      traffic();
      idle_cycles(200);
    end

    // The checks must have seen the ports, or the case proves nothing.
    if (core_samples < 400 || ahb_samples < 100) begin
      fail($sformatf("only %0d clk_core and %0d clk_ahb edges were checked", core_samples, ahb_samples));
    end
    for (int k = 0; k < BANKS; k++) begin
      if (valid_beats[k] == 0) begin
        fail($sformatf("slice %0d never offered a word, so its l2_data went unchecked", k));
      end
    end
    if (reads_checked != (test_case == "both" ? 1 : test_case == "core" ? 2 : 3)) begin
      fail($sformatf("%0d AHB reads were checked", reads_checked));
    end

    $display("xreset %s: %0d clk_core and %0d clk_ahb edges checked, l2 words %0d %0d %0d %0d, %0d AHB reads",
             test_case, core_samples, ahb_samples, valid_beats[0], valid_beats[1], valid_beats[2],
             valid_beats[3], reads_checked);
    if (failures == 0) begin
      $display("XRESET PASS %s", test_case);
    end else begin
      $display("XRESET FAIL %s: %0d failures", test_case, failures);
    end
    $finish;
  end

endmodule
