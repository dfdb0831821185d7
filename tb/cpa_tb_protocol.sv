`timescale 1ns/1ps

module cpa_tb_protocol (
  input logic         clk_core,
  input logic         clk_ahb,
  input logic         rst_core_n,
  input logic         rst_ahb_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [127:0] req_data,
  input logic [3:0]   l2_valid,
  input logic [3:0]   l2_ready,
  input logic [319:0] l2_data,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp
);

  real core_period;
  real ahb_period;

  // Read the time through a variable: Verilator folds $realtime to whole units when it is scaled directly.
  function automatic real now_ns();
    real t;
    t = $realtime;
    return t;
  endfunction

  int unsigned errors;
  int unsigned checks;
  bit armed;                       // set once the first reset has acted

  // core edge samples
  logic         prev_req_valid;
  logic         prev_req_ready;
  logic [127:0] prev_req_data;
  logic [3:0]   prev_l2_valid;
  logic [3:0]   prev_l2_ready;
  logic [319:0] prev_l2_data;
  logic         mid_req_ready;
  logic [3:0]   mid_l2_valid;
  logic [319:0] mid_l2_data;
  bit           have_prev;
  bit           have_mid;
  int           reset_edges;       // core edges seen with rst_core_n low
  bit           reset_in_cycle;    // rst_core_n fell or rose since the last edge

  initial begin
    errors = 0;
    checks = 0;
    armed = 1'b0;
    have_prev = 1'b0;
    have_mid = 1'b0;
    reset_edges = 0;
    reset_in_cycle = 1'b0;
    prev_rst_core_n = 1'b1;
    mid_rst_core_n = 1'b1;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    ahb_period = 5.0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns protocol: %s", now_ns(), text);
    end
  endfunction

  // Resets last at least 40 ns, so comparing the samples at the last edge, mid-cycle and now shows any change.
  logic prev_rst_core_n;
  logic mid_rst_core_n;

  // CORE PORTS AT EACH EDGE
  // Ports are sampled 1 ps before the edge, where every input and output has settled, and again mid-cycle
  // to show that the outputs come from flops and do not follow the ready inputs driven after the edge.
  initial begin
    @(posedge clk_core);
    forever begin
      #(core_period / 2.0);
      mid_req_ready = req_ready;
      mid_l2_valid = l2_valid;
      mid_l2_data = l2_data;
      mid_rst_core_n = rst_core_n;
      have_mid = 1'b1;
      #(core_period / 2.0 - 0.001);
      check_core_edge();
      @(posedge clk_core);
    end
  end

  task automatic check_core_edge();
    bit reset_now;
    reset_now = !rst_core_n;
    reset_in_cycle = have_mid && (mid_rst_core_n !== prev_rst_core_n || mid_rst_core_n !== rst_core_n);
    if (reset_now) begin
      armed = 1'b1;
    end

    if (reset_now) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
    end

    // quiet in reset once the second edge has passed
    if (reset_edges >= 3) begin
      checks++;
      if (req_ready) begin
        report($sformatf("req_ready high after core edge %0d of reset", reset_edges - 1));
      end
      if (l2_valid != 4'b0) begin
        report($sformatf("l2_valid %b after core edge %0d of reset", l2_valid, reset_edges - 1));
      end
    end

    // outputs change only at edges
    if (armed && have_mid && !reset_in_cycle) begin
      checks++;
      if (mid_req_ready != req_ready || mid_l2_valid != l2_valid || mid_l2_data != l2_data) begin
        report($sformatf("an output changed between clk_core edges (req_ready %b to %b, l2_valid %b to %b, rst %b)",
                         mid_req_ready, req_ready, mid_l2_valid, l2_valid, rst_core_n));
      end
    end

    // offered words hold until taken
    if (armed && have_prev && !reset_in_cycle && rst_core_n) begin
      for (int k = 0; k < 4; k++) begin
        if (prev_l2_valid[k] && !prev_l2_ready[k]) begin
          checks++;
          if (!l2_valid[k]) begin
            report($sformatf("l2_valid[%0d] fell before the word was taken", k));
          end else if (l2_data[80*k +: 80] != prev_l2_data[80*k +: 80]) begin
            report($sformatf("l2_data of slice %0d changed while not taken", k));
          end
        end
      end
      if (prev_req_valid && !prev_req_ready) begin
        checks++;
        if (!req_valid || req_data != prev_req_data) begin
          report("req_valid or req_data changed before the request was taken");
        end
      end
    end

    prev_req_valid = req_valid;
    prev_req_ready = req_ready;
    prev_req_data = req_data;
    prev_l2_valid = l2_valid;
    prev_l2_ready = l2_ready;
    prev_l2_data = l2_data;
    prev_rst_core_n = rst_core_n;
    have_prev = armed && rst_core_n;
  endtask

  // AHB RESPONSE
  // Wait states are allowed only in the first 8 clk_ahb cycles after rst_ahb_n rises, while the register
  // domain leaves its reset. During the reset itself AHB-Lite asks for HREADYOUT high.
  int unsigned ahb_edges_released;

  initial begin
    ahb_edges_released = 1000;
    @(posedge clk_ahb);
    forever begin
      #(ahb_period - 0.001);
      if (armed) begin
        checks++;
        if (ahb_hresp !== 1'b0 || (ahb_hreadyout !== 1'b1
                                   && !(rst_ahb_n === 1'b1 && ahb_hreadyout === 1'b0 && ahb_edges_released < 8))) begin
          report($sformatf("AHB response hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp));
        end
      end
      @(posedge clk_ahb);
      if (rst_ahb_n !== 1'b1) begin
        ahb_edges_released = 0;
      end else if (ahb_edges_released < 1000) begin
        ahb_edges_released++;
      end
    end
  end

endmodule
