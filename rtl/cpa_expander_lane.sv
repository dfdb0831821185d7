// Bank lane: picks its samples in coverage order, forms their words and sends them to its bank.
module cpa_expander_lane
  import cpa_pkg::*;
#(
  parameter  int BANK = 0,
  localparam int SLOT_W = $clog2(LANE_REQUESTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   next_valid,
  input  logic [MAX_SAMPLES-1:0] next_mask,
  input  logic [SLOT_W-1:0]      next_slot,
  input  logic                   work_hint,       // a request for this lane may be stored or arriving
  output logic                   lane_load,
  output logic                   lane_busy,
  output logic [SLOT_W-1:0]      lane_slot,
  input  logic [2:0]             work_width_shift,
  input  logic [PITCH_W-1:0]     work_pitch,        // pitch of the request that the lane works on
  input  logic [PITCH_W+1:0]     work_pitch_triple,
  output logic [SLOT_W-1:0]      pick_slot,
  input  logic [OPCODE_W-1:0]    pick_opcode,
  input  logic [OPERAND_W-1:0]   pick_operand,
  input  logic [ADDR_W-1:0]      pick_row,
  output logic                   smp_valid,
  output logic [SMP_W-1:0]       smp_data,
  input  logic                   smp_credit
);

  logic                   gated_clk;
  logic                   gate_enable;
  logic                   room;
  logic                   read_pending;
  logic                   work_busy_q;
  logic [MAX_SAMPLES-1:0] work_mask_q;
  logic [SLOT_W-1:0]      work_slot_q;
  logic [MAX_SAMPLES-1:0] below;           // bit i: a lower bit of the mask is set
  logic [MAX_SAMPLES-1:0] first;
  logic [MAX_SAMPLES-1:0] remaining;
  logic                   more;
  logic [5:0]             first_index;
  logic                   pick;
  logic                   pick_valid_q;
  logic [SLOT_W-1:0]      pick_slot_q;
  logic [PITCH_W+1:0]     pick_row_offset_q;
  logic [3:0]             pick_column_q;
  logic [1:0]             row_step;
  logic [3:0]             column;
  logic [PITCH_W+1:0]     row_offset;
  logic [ADDR_W-1:0]      address;
  logic [SMP_W-1:0]       sample_word;

  // CLOCK GATE
  assign gate_enable = work_busy_q | pick_valid_q | read_pending | work_hint;

  cpa_clock_gate u_clock_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // LANE PICK
  // This is one of the single-cycle loops: a find-first-set over the registered mask and the mask update.
  always_comb begin
    below = {work_mask_q[MAX_SAMPLES-2:0], 1'b0};
    for (int span = 1; span < MAX_SAMPLES; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign first = work_mask_q & ~below;
  assign remaining = work_mask_q & below;
  assign more = |remaining;

  always_comb begin
    logic [MAX_SAMPLES-1:0] select;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      for (int sample = 0; sample < MAX_SAMPLES; sample++) begin
        select[sample] = first[sample] & (((sample >> bit_index) & 1) != 0);
      end
      first_index[bit_index] = |select;
    end
  end

  assign pick = work_busy_q & room;
  assign lane_load = room & ~(work_busy_q & more) & next_valid;
  assign lane_busy = work_busy_q;
  assign lane_slot = work_slot_q;
  assign pick_slot = pick_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_busy_q <= 1'b0;
      pick_valid_q <= 1'b0;
    end else begin
      if (room) begin
        work_busy_q <= (work_busy_q & more) | next_valid;
      end
      pick_valid_q <= pick;
    end
  end

  // SAMPLE OFFSET
  // The row step and the column, (px << spp) + s, come from the sample number and are registered with the
  // pick, so that only the address adder remains in front of the output register.
  assign row_step = 2'(first_index >> work_width_shift);
  assign column = first_index[3:0] & 4'((5'd1 << work_width_shift) - 5'd1);

  always_comb begin
    case (row_step)
      2'd0: row_offset = '0;
      2'd1: row_offset = (PITCH_W + 2)'(work_pitch);
      2'd2: row_offset = (PITCH_W + 2)'({work_pitch, 1'b0});
      default: row_offset = work_pitch_triple;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (room) begin
      work_mask_q <= (work_busy_q & more) ? remaining : next_mask;
    end
    if (lane_load) begin
      work_slot_q <= next_slot;
    end
    if (pick) begin
      pick_slot_q <= work_slot_q;
      pick_row_offset_q <= row_offset;
      pick_column_q <= column;
    end
  end

  // SAMPLE WORD
  assign address = pick_row + ADDR_W'(pick_row_offset_q) + ADDR_W'(pick_column_q);

  always_comb begin
    sample_word = '0;
    sample_word[SMP_OPERAND_LSB +: OPERAND_W] = pick_operand;
    sample_word[SMP_ADDR_LSB +: LOCAL_ADDR_W] = address[ADDR_W-1:2];
    sample_word[SMP_OPCODE_LSB +: OPCODE_W] = pick_opcode;
  end

  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && pick_valid_q) begin
      assert (address[1:0] == 2'(BANK));
    end
  end

  cpa_expander_egress u_egress (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .sample_valid (pick_valid_q),
    .sample_word  (sample_word),
    .room         (room),
    .read_pending (read_pending),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_credit   (smp_credit)
  );

endmodule
