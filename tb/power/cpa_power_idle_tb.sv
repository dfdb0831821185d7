`timescale 1ns/1ps

module cpa_power_idle_tb;

  // Registers as the workload run leaves them: SPP_LOG2 = 2, TILE_SHIFT = 3.
  localparam logic [31:0] SURFACE_BASE = 32'h0010_0000;
  localparam logic [31:0] SURFACE_PITCH = 32'd4096;
  localparam logic [31:0] SAMPLE_CONFIG = 32'h32;
  localparam logic [31:0] ID_VALUE = 32'h4350_4101;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SURFACE_BASE = 12'h004;
  localparam logic [11:0] REG_SURFACE_PITCH = 12'h008;
  localparam logic [11:0] REG_SAMPLE_CONFIG = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;

  localparam real RESET_NS = 40.0;                 // minimum length of each reset
  localparam real AHB_PERIOD = 5.0;
  localparam real AHB_PHASE = 1.1;

  // The window starts and ends between the edges of both clocks, so that a run stopped at its start and the
  // full run agree on every event before it.
  localparam real WINDOW_START_NS = 1500.3;
  localparam int  WINDOW_CYCLES = 4000;
  localparam int  SETTLE_CYCLES = 400;             // quiet core cycles after the copy has landed

  // CLOCKS
  real  core_period;
  logic clk_core;
  logic clk_ahb;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    clk_core = 1'b0;
    clk_ahb = 1'b0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(AHB_PHASE);
        forever #(AHB_PERIOD / 2.0) clk_ahb = ~clk_ahb;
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

  // Read the time through a variable: Verilator folds $realtime to whole units when it is scaled directly.
  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  // RESULTS
  int unsigned errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", now_ns(), text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // AHB-LITE MASTER
  // One transfer at a time. Inputs change 1 ps after a clk_ahb edge, and read data is taken at the falling
  // edge inside the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge clk_ahb);
    #0.001;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge clk_ahb);
    #0.001;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hwdata = write ? wdata : 32'h0;
    @(negedge clk_ahb);
    rdata = ahb_hrdata;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("AHB transfer to %03h answered hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    @(posedge clk_ahb);
    #0.001;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  // Read STATUS until the bits in mask are clear, for at most reads transfers.
  task automatic wait_status_clear(input logic [31:0] mask, input int reads, input string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == 0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still %08h after %0d reads", what, status, reads));
    finish_run();
  endtask

  // PORT MONITOR
  // Outputs are sampled at the falling edge of clk_core, half a cycle away from every update. Every L2 valid
  // after the reset is an error, and req_ready must stay high through the window.
  bit          watching = 1'b0;
  bit          in_window = 1'b0;
  int unsigned window_cycles = 0;
  int unsigned valid_cycles = 0;
  int unsigned not_ready_cycles = 0;

  always @(negedge clk_core) begin
    if (watching && l2_valid != 4'b0) begin
      valid_cycles++;
      fail($sformatf("l2_valid is %b with no request sent", l2_valid));
    end
    if (in_window) begin
      window_cycles++;
      if (!req_ready) begin
        not_ready_cycles++;
        fail("req_ready is low in the window");
      end
    end
  end

  // Test only: +idle_fault=request offers one request in the middle of the window, which the checks above
  // must report.
  task automatic offer_fault_request();
    @(posedge clk_core);
    #0.001;
    req_data = {4'd0, 14'd0, 14'd0, 32'd1, 64'h1};
    req_valid = 1'b1;
    do begin
      @(posedge clk_core);
    end while (!req_ready);
    #0.001;
    req_valid = 1'b0;
    req_data = '0;
  endtask

  // SEQUENCE
  initial begin
    string fault;
    real   ready_time;
    real   window_end;

    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    req_valid = 1'b0;
    req_data = '0;
    l2_ready = 4'hF;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd3;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("idle_fault=%s", fault)) begin
      fault = "";
    end

    // both resets at their minimum length
    #0.3;
    rst_core_n = 1'b0;
    rst_ahb_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_ahb_n = 1'b1;
    watching = 1'b1;

    // the reset values' copy, then the workload's configuration
    wait_status_clear(32'h3, 32, "core reset or reset copy");
    check_register(REG_ID, ID_VALUE);
    ahb_write(REG_SURFACE_BASE, SURFACE_BASE);
    ahb_write(REG_SURFACE_PITCH, SURFACE_PITCH);
    ahb_write(REG_SAMPLE_CONFIG, SAMPLE_CONFIG);
    wait_status_clear(32'h2, 16, "configuration copy");
    check_register(REG_SURFACE_BASE, SURFACE_BASE);
    check_register(REG_SURFACE_PITCH, SURFACE_PITCH);
    check_register(REG_SAMPLE_CONFIG, SAMPLE_CONFIG);

    // settle
    @(negedge clk_core);
    for (int i = 0; i < 200 && !req_ready; i++) begin
      @(negedge clk_core);
    end
    if (!req_ready) begin
      fail("req_ready still low 200 cycles after the configuration copy landed");
    end
    ready_time = now_ns();
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    if (now_ns() > WINDOW_START_NS) begin
      fail($sformatf("the unit settled at %0.3f ns, after the window start", now_ns()));
    end
    if (errors != 0) begin
      finish_run();
    end
    $display("IDLE configuration landed and req_ready high at %0.3f ns", ready_time);

    // window
    #(WINDOW_START_NS - now_ns());
    in_window = 1'b1;
    window_end = WINDOW_START_NS + real'(WINDOW_CYCLES) * core_period;
    if (fault == "request") begin
      #(real'(WINDOW_CYCLES / 2) * core_period);
      offer_fault_request();
    end else if (fault != "") begin
      fail($sformatf("unknown fault %s", fault));
    end
    #(window_end - now_ns());
    in_window = 1'b0;

    if (window_cycles != WINDOW_CYCLES) begin
      fail($sformatf("window holds %0d clk_core cycles, expected %0d", window_cycles, WINDOW_CYCLES));
    end
    $display("IDLE WINDOW %0d %0d ps, %0d clk_core cycles of %0.3f ns", longint'(WINDOW_START_NS * 1000.0),
             longint'(window_end * 1000.0), window_cycles, core_period);
    $display("IDLE CHECKS l2_valid_cycles=%0d req_ready_low_cycles=%0d errors=%0d", valid_cycles,
             not_ready_cycles, errors);
    finish_run();
  end

endmodule
