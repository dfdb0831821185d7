// Stimulus of the power breakdown's SAIF case: 400 cycles of random enable and data at 800 MHz.
`timescale 1ns/1ps
module tiny_power_tb;
  logic clk = 1'b0;
  logic en = 1'b0;
  logic d = 1'b0;
  wire [1:0] q;
  wire flag;
  string saif;

  tiny_power dut (.clk(clk), .en(en), .d(d), .q(q), .flag(flag));

  always #0.625 clk = ~clk;

  initial begin
    if (!$value$plusargs("saif=%s", saif)) $fatal(1, "no +saif=FILE");
    $dumpfile(saif);
    $dumpvars(0, dut);
    repeat (400) begin
      @(negedge clk);
      en = ($urandom % 4) != 0;
      d = 1'($urandom % 2);
    end
    $finish;
  end
endmodule
