// Behavioural model of the ASAP7 integrated clock gate, which read_liberty leaves out.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
