`timescale 1ns/1ps

module cpa_top_statistics_tb;

  localparam logic [3:0]  RATE = 4'd12;
  localparam logic [11:0] SAMPLE_CONFIG = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] STAT_REQUESTS = 12'h020;
  localparam logic [11:0] STAT_RATE_WRITES = 12'h024;

  logic clk_core = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  always #0.625 clk_core = ~clk_core;
  always #2.5 clk_ahb = ~clk_ahb;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data = '0;
  logic [3:0]   l2_valid;
  logic [3:0]   l2_ready = '1;
  logic [319:0] l2_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [44:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  cpa_top u_dut (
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (45'd0),
    .scan_out      (scan_out)
  );

  int unsigned  errors = 0;
  logic [127:0] to_send [$];
  int unsigned  accepted = 0;
  int unsigned  accepted_rates = 0;
  int unsigned  stopped_cycles = 0;
  longint       last_l2_cycle = 0;
  longint       cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  function automatic logic [127:0] request(input logic [3:0] opcode, input logic [31:0] operand, input int x,
                                           input int y, input logic [63:0] coverage);
    return {opcode, 14'(y), 14'(x), operand, coverage};
  endfunction

  // REQUEST PORT
  // An offered word holds until the port takes it, as the handshake requires.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (req_valid && req_ready) begin
      accepted++;
      if (req_data[127:124] == RATE) begin
        accepted_rates++;
      end
    end
    stopped_cycles <= (req_valid && !req_ready) ? stopped_cycles + 1 : 0;
    if (!req_valid || req_ready) begin
      if (to_send.size() > 0) begin
        req_valid <= 1'b1;
        req_data <= to_send.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
    end
    if ((l2_valid & l2_ready) != '0) begin
      last_l2_cycle <= cycle;
    end
  end

  // AHB-LITE MASTER
  // The address phase ends at an edge with ahb_hready high, and so does the data phase. The master samples the
  // slave at each edge and drives 100 ps after it.
  logic        sampled_hready;
  logic [31:0] sampled_hrdata;

  always @(posedge clk_ahb) begin
    sampled_hready <= ahb_hready;
    sampled_hrdata <= ahb_hrdata;
  end

  task automatic ahb_edge();
    @(posedge clk_ahb);
    #0.1;
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              output logic [31:0] read_data);
    ahb_edge();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      ahb_edge();
    end while (!sampled_hready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      ahb_edge();
    end while (!sampled_hready);
    read_data = sampled_hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, '0, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  // Reads both counters after 20 clk_ahb cycles without a transfer, and compares them with the port's count.
  task automatic check_counts(input string when);
    logic [31:0] requests;
    logic [31:0] rate_writes;
    repeat (20) @(posedge clk_ahb);
    ahb_read(STAT_REQUESTS, requests);
    ahb_read(STAT_RATE_WRITES, rate_writes);
    $display("%s: STAT_REQUESTS %0d for %0d accepted, STAT_RATE_WRITES %0d for %0d accepted", when, requests,
             accepted, rate_writes, accepted_rates);
    if (requests != accepted || rate_writes != accepted_rates) begin
      fail($sformatf("%s: statistics do not match the requests accepted at the port", when));
    end
  endtask

  // Slice k is blocked while requests with one sample for bank k, RATE requests, reserved opcodes and requests
  // without samples are offered until the port has stopped taking them. The counts must equal the requests
  // taken at the port during the stall and again after the slice drains.
  task automatic stall_slice(input int slice, input int rate_percent);
    l2_ready[slice] <= 1'b0;
    while (stopped_cycles < 300) begin
      if (to_send.size() < 4) begin
        int pick;
        pick = $urandom_range(99);
        if (pick < rate_percent) begin
          to_send.push_back(request(RATE, 32'h0, 128 * $urandom_range(7), 0, '1));
        end else if (pick < rate_percent + 4) begin
          to_send.push_back(request(4'd14, $urandom, slice, 0, 64'h1));
        end else if (pick < rate_percent + 8) begin
          to_send.push_back(request(4'd0, $urandom, slice, 0, 64'h0));
        end else begin
          to_send.push_back(request(4'd0, $urandom, slice + 4 * $urandom_range(4095), 0, 64'h1));
        end
      end
      @(posedge clk_core);
    end
    repeat (3000) @(posedge clk_core);
    check_counts($sformatf("slice %0d blocked", slice));

    l2_ready[slice] <= 1'b1;
    while (to_send.size() > 0 || req_valid || cycle - last_l2_cycle < 200) begin
      @(posedge clk_core);
    end
    check_counts($sformatf("slice %0d drained", slice));
  endtask

  initial begin
    logic [31:0] status;
    #40;
    rst_core_n <= 1'b1;
    rst_ahb_n <= 1'b1;

    // Every tile of the first tile row is 1x1, and SURFACE_BASE, SURFACE_PITCH and SPP_LOG2 are 0, so a request
    // at x has its one sample at word x.
    repeat (10) @(posedge clk_ahb);
    ahb_write(SAMPLE_CONFIG, 32'h40);
    do begin
      ahb_read(STATUS, status);
    end while (status[1:0] != 2'b00);
    for (int word = 0; word < 8; word++) begin
      to_send.push_back(request(RATE, 32'h0, 128 * word, 0, '1));
    end

    stall_slice(0, 30);
    stall_slice(3, 30);
    stall_slice(1, 60);
    stall_slice(2, 0);

    if (errors == 0 && accepted > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, %0d requests)", errors, accepted);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
