// Lane buffer of expanded requests, read by every bank lane at its own pace.
module cpa_expander_lane_buffer
  import cpa_pkg::*;
#(
  localparam int SLOT_W = $clog2(LANE_REQUESTS)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  `ifdef CPA_FINE_CLOCK_GATES input logic test_mode, `endif
  input  logic                              rate_valid,
  output logic                              rate_leave,
  input  logic [OPCODE_W-1:0]               rate_opcode,
  input  logic [OPERAND_W-1:0]              rate_operand,
  input  logic [ADDR_W-1:0]                 rate_row,
  input  logic [PITCH_W-1:0]                rate_pitch,
  input  logic [2:0]                        width_shift,
  input  logic [BANKS-1:0][MAX_SAMPLES-1:0] lane_mask,
  input  logic [BANKS-1:0]                  lane_busy,       // lane still has samples of lane_slot
  input  logic [BANKS-1:0][SLOT_W-1:0]      lane_slot,
  output logic [BANKS-1:0][2:0]             work_width_shift,
  output logic [BANKS-1:0][PITCH_W-1:0]     work_pitch,
  output logic [BANKS-1:0][PITCH_W+1:0]     work_pitch_triple,
  input  logic [BANKS-1:0]                  lane_load,       // lane takes next_mask at this edge
  output logic [BANKS-1:0]                  next_valid,
  output logic [BANKS-1:0][MAX_SAMPLES-1:0] next_mask,
  output logic [BANKS-1:0][SLOT_W-1:0]      next_slot,
  output logic [BANKS-1:0]                  lane_waiting,    // a stored request holds samples for the lane
  input  logic [BANKS-1:0][SLOT_W-1:0]      pick_slot,
  output logic [BANKS-1:0][OPCODE_W-1:0]    pick_opcode,
  output logic [BANKS-1:0][OPERAND_W-1:0]   pick_operand,
  output logic [BANKS-1:0][ADDR_W-1:0]      pick_row
);
  logic [LANE_REQUESTS-1:0]                               slot_valid_q;
  logic [LANE_REQUESTS-1:0][BANKS-1:0]                    pending_q;       // lane has not yet taken the slot
  logic [SLOT_W-1:0]                                      head_q;
  logic [SLOT_W-1:0]                                      tail_q;
  logic [LANE_REQUESTS-1:0][OPCODE_W-1:0]                 slot_opcode_q;
  logic [LANE_REQUESTS-1:0][OPERAND_W-1:0]                slot_operand_q;
  logic [LANE_REQUESTS-1:0][ADDR_W-1:0]                   slot_row_q;
  logic [LANE_REQUESTS-1:0][2:0]                          slot_width_shift_q;
  logic [LANE_REQUESTS-1:0][PITCH_W-1:0]                  slot_pitch_q;
  logic [LANE_REQUESTS-1:0][PITCH_W+1:0]                  slot_pitch_triple_q;
  logic [LANE_REQUESTS-1:0][BANKS-1:0][MAX_SAMPLES-1:0]   slot_mask_q;
  logic                                                   head_busy;
  logic                                                   retire;
  logic                                                   full;
  logic                                                   write;
  logic [BANKS-1:0]                                       found;
  logic [BANKS-1:0][SLOT_W-1:0]                           oldest;
  logic [BANKS-1:0]                                       take_stored;
  logic [BANKS-1:0]                                       take_new;
  logic [BANKS-1:0]                                       lane_any;
  logic [PITCH_W+1:0]                                     pitch_triple;

  // RETIRE AND ADMIT
  // The head leaves once every lane has taken it and no lane still picks from it. A lane whose last pick of
  // the head is in its pick register still reads the slot fields in this cycle, which the write at this edge
  // does not disturb.
  always_comb begin
    head_busy = 1'b0;
    for (int lane = 0; lane < BANKS; lane++) begin
      head_busy = head_busy | (lane_busy[lane] & (lane_slot[lane] == head_q));
    end
  end

  assign retire = slot_valid_q[head_q] & ~|pending_q[head_q] & ~head_busy;
  assign full = slot_valid_q[tail_q];
  assign rate_leave = rate_valid & (~full | retire);
  assign write = rate_leave & |lane_any;

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_any
    assign lane_any[lane] = |lane_mask[lane];
  end

  // NEXT REQUEST OF EACH LANE
  always_comb begin
    logic [SLOT_W-1:0] slot;
    for (int lane = 0; lane < BANKS; lane++) begin
      found[lane] = 1'b0;
      oldest[lane] = head_q;
      for (int step = LANE_REQUESTS - 1; step >= 0; step--) begin
        slot = head_q + SLOT_W'(step);
        if (pending_q[slot][lane]) begin
          found[lane] = 1'b1;
          oldest[lane] = slot;
        end
      end
    end
  end

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_next
    assign lane_waiting[lane] = found[lane];
    assign next_valid[lane] = found[lane] | (write & lane_any[lane]);
    assign next_mask[lane] = found[lane] ? slot_mask_q[oldest[lane]][lane] : lane_mask[lane];
    assign next_slot[lane] = found[lane] ? oldest[lane] : tail_q;
    assign take_stored[lane] = lane_load[lane] & found[lane];
    assign take_new[lane] = lane_load[lane] & ~found[lane];
  end

  // Three pitches, the offset of a sample three rows down, are formed once here, so that the lane pick only
  // selects them.
  assign pitch_triple = (PITCH_W + 2)'(rate_pitch) + (PITCH_W + 2)'({rate_pitch, 1'b0});

  // SLOT STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      pending_q <= '0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      for (int lane = 0; lane < BANKS; lane++) begin
        if (take_stored[lane]) begin
          pending_q[oldest[lane]][lane] <= 1'b0;
        end
      end
      if (retire) begin
        slot_valid_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      if (write) begin
        slot_valid_q[tail_q] <= 1'b1;
        pending_q[tail_q] <= lane_any & ~take_new;
        tail_q <= tail_q + 1'b1;
      end
    end
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_slots
  // Slot contents load whenever the rate register leaves, so that their enable does not wait for the sample
  // masks. A request without samples writes a slot that stays free.
  always_ff @(posedge clk) begin
    if (rate_leave) begin
      slot_opcode_q[tail_q] <= rate_opcode;
      slot_operand_q[tail_q] <= rate_operand;
      slot_row_q[tail_q] <= rate_row;
      slot_width_shift_q[tail_q] <= width_shift;
      slot_pitch_q[tail_q] <= rate_pitch;
      slot_pitch_triple_q[tail_q] <= pitch_triple;
      slot_mask_q[tail_q] <= lane_mask;
    end
  end
  end
  // SLOT FIELDS OF EACH LANE
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_pick
    assign work_width_shift[lane] = slot_width_shift_q[lane_slot[lane]];
    assign work_pitch[lane] = slot_pitch_q[lane_slot[lane]];
    assign work_pitch_triple[lane] = slot_pitch_triple_q[lane_slot[lane]];
    assign pick_opcode[lane] = slot_opcode_q[pick_slot[lane]];
    assign pick_operand[lane] = slot_operand_q[pick_slot[lane]];
    assign pick_row[lane] = slot_row_q[pick_slot[lane]];
  end

  // FINE CLOCK GATES
  // In C0 each slot's fields, and each lane's mask in the slot, have a gate that opens only on the write of the
  // slot. A lane reads a stored mask only when the request had samples for it, so the mask gate also waits for
  // that lane's samples.
  if (FINE_CLOCK_GATES) begin : g_fine
    for (genvar slot = 0; slot < LANE_REQUESTS; slot++) begin : g_slot
      logic                 fields_open;
      logic                 fields_clk;
      logic [OPCODE_W-1:0]  opcode_q;
      logic [OPERAND_W-1:0] operand_q;
      logic [ADDR_W-1:0]    row_q;
      logic [2:0]           width_shift_q;
      logic [PITCH_W-1:0]   pitch_q;
      logic [PITCH_W+1:0]   pitch_triple_q;

      assign fields_open = rate_leave & (tail_q == SLOT_W'(slot));

      cpa_clock_gate u_fields_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (fields_open),
        .test_mode (test_mode),
        .gated_clk (fields_clk)
      );

      always_ff @(posedge fields_clk) begin
        opcode_q <= rate_opcode;
        operand_q <= rate_operand;
        row_q <= rate_row;
        width_shift_q <= width_shift;
        pitch_q <= rate_pitch;
        pitch_triple_q <= pitch_triple;
      end

      assign slot_opcode_q[slot] = opcode_q;
      assign slot_operand_q[slot] = operand_q;
      assign slot_row_q[slot] = row_q;
      assign slot_width_shift_q[slot] = width_shift_q;
      assign slot_pitch_q[slot] = pitch_q;
      assign slot_pitch_triple_q[slot] = pitch_triple_q;

      for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
        logic                   mask_clk;
        logic [MAX_SAMPLES-1:0] mask_q;

        cpa_clock_gate u_mask_gate (
          .clk       (clk),
          .rst_n     (rst_n),
          .enable    (fields_open & lane_any[lane]),
          .test_mode (test_mode),
          .gated_clk (mask_clk)
        );

        always_ff @(posedge mask_clk) begin
          mask_q <= lane_mask[lane];
        end

        assign slot_mask_q[slot][lane] = mask_q;
      end
    end
  end

endmodule
