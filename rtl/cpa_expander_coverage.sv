// Per-bank sample masks of a request from its rate, coverage and the sample count a pixel.
module cpa_expander_coverage
  import cpa_pkg::*;
(
  input  logic [MAX_SAMPLES-1:0]            coverage,
  input  logic [3:0]                        rate,
  input  logic [1:0]                        row_low,           // row address bits [1:0]
  input  logic [1:0]                        spp_log2,
  input  logic [1:0]                        pitch_low,         // pitch bits [1:0]
  output logic [BANKS-1:0][MAX_SAMPLES-1:0] lane_mask,
  output logic [2:0]                        width_shift        // log2 of samples a pixel row
);

  logic [1:0] spp;
  logic [1:0] width_log;
  logic [1:0] height_log;
  logic [2:0] sample_shift;
  logic [1:0] column_mask;

  // RATE DECODE
  assign spp = (spp_log2 == 2'd3) ? 2'd2 : spp_log2;
  assign width_log = (rate[1:0] == 2'd3) ? 2'd2 : rate[1:0];
  assign height_log = (rate[3:2] == 2'd3) ? 2'd2 : rate[3:2];
  assign width_shift = 3'(spp) + 3'(width_log);
  assign sample_shift = width_shift + 3'(height_log);
  assign column_mask = {width_shift > 3'd1, width_shift != 3'd0};

  // BANK OF EACH SAMPLE
  // Only the two low address bits matter here: row low bits, py times pitch low bits, and the low bits of
  // (px << spp) + s, which are the low bits of the sample number below the row step.
  always_comb begin
    logic [1:0] row_step;
    logic [1:0] row_offset;
    logic [1:0] column;
    logic [1:0] bank;
    logic       covered;
    for (int sample = 0; sample < MAX_SAMPLES; sample++) begin
      row_step = 2'(sample >> width_shift);
      row_offset = (row_step[0] ? pitch_low : 2'd0) + (row_step[1] ? {pitch_low[0], 1'b0} : 2'd0);
      column = 2'(sample) & column_mask;
      bank = row_low + row_offset + column;
      covered = coverage[sample] & ((sample >> sample_shift) == 0);
      for (int lane = 0; lane < BANKS; lane++) begin
        lane_mask[lane][sample] = covered & (bank == 2'(lane));
      end
    end
  end

endmodule
