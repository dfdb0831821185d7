// Integrated clock gate, held open during reset and in test mode.
module cpa_clock_gate (
  input  logic clk,
  input  logic rst_n,       // domain reset, forces the gate open
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic open_gate;

  assign open_gate = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
