`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int WINDOW = 256;                   // bits compared after the longest chain has filled
  localparam int CYCLES = LONGEST + WINDOW;
  localparam real SHIFT_PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in_bits = '0;
  wire  [CHAINS-1:0] scan_out_bits;

  // Shift mode: test_mode and scan_en high, resets inactive, every clock port on the shift clock.
  `include "dut.svh"

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a swap between chains shows too.
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        stimulus[cycle][chain] = state[chain][31];
      end
    end
  end

  // SHIFT
  // scan_out is sampled and scan_in changed at the falling edge, half a period away from every capture.
  // After k rising edges, scan_out of a chain of L flops holds the bit driven before edge k-L+1.
  initial begin
    int failures;
    failures = 0;
    #(SHIFT_PERIOD / 4);
    scan_in_bits = stimulus[0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      response[cycle] = scan_out_bits;
      scan_in_bits = stimulus[cycle];
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first;
      int unknown;
      int wrong;
      int first_wrong;
      int measured;
      bit measured_parity;
      logic sampled;

      length = traced_length(chain);
      first = length > 1 ? length : 1;
      wrong = 0;
      first_wrong = -1;
      measured = -1;
      measured_parity = 1'b0;

      if (length >= 0) begin
        for (int cycle = first; cycle < CYCLES; cycle++) begin
          // Icarus misjudges $isunknown on a select of an array word, so the bit is copied and compared
          // with !==, which also fails an X.
          sampled = response[cycle][chain];
          if (sampled !== (stimulus[cycle - length][chain] ^ traced_parity(chain))) begin
            wrong++;
            if (first_wrong < 0) first_wrong = cycle;
          end
        end
      end

      if (length >= 0 && wrong == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits compared", chain, length,
                 traced_parity(chain) ? "inverting" : "not inverting", CYCLES - first);
        continue;
      end

      // Search the delay at which the chain does return the pattern, to report what it looks like.
      for (int delay = 1; delay < CYCLES - WINDOW / 2 && measured < 0; delay++) begin
        for (int parity = 0; parity < 2 && measured < 0; parity++) begin
          bit agrees;
          agrees = 1'b1;
          for (int cycle = delay; cycle < CYCLES && agrees; cycle++) begin
            agrees = response[cycle][chain] === (stimulus[cycle - delay][chain] ^ 1'(parity));
          end
          if (agrees) begin
            measured = delay;
            measured_parity = 1'(parity);
          end
        end
      end

      unknown = 0;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++) begin
        sampled = response[cycle][chain];
        unknown += sampled !== 1'b0 && sampled !== 1'b1;
      end

      failures++;
      if (length < 0) begin
        $write("FAIL chain %0d: not traced in the netlist", chain);
      end else begin
        $write("FAIL chain %0d: traced %0d flops, %0d of %0d bits wrong (first at cycle %0d)", chain, length,
               wrong, CYCLES - first, first_wrong);
      end
      $write(", %0d of the last %0d bits X", unknown, WINDOW);
      if (measured >= 0) begin
        $display(", the simulation returns the pattern after %0d flops, %0s", measured,
                 measured_parity ? "inverting" : "not inverting");
      end else begin
        $display(", the simulation returns the pattern at no length");
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
