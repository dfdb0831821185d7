// Lane buffer of expanded requests, read by every bank lane at its own pace.
module cpa_expander_lane_buffer
  import cpa_pkg::*;
#(
  localparam int SLOT_W = $clog2(LANE_REQUESTS),
  localparam int QUEUE_W = $clog2(LANE_QUEUE)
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
  output logic [BANKS-1:0]                  lane_waiting,    // the lane's queue holds a mask
  input  logic [BANKS-1:0][SLOT_W-1:0]      pick_slot,
  output logic [BANKS-1:0][OPCODE_W-1:0]    pick_opcode,
  output logic [BANKS-1:0][OPERAND_W-1:0]   pick_operand,
  output logic [BANKS-1:0][ADDR_W-1:0]      pick_row
);
  logic [LANE_REQUESTS-1:0]                          slot_valid_q;
  logic [LANE_REQUESTS-1:0][BANKS-1:0]               pending_q;       // lane has the slot's mask queued
  logic [LANE_REQUESTS-1:0][OPCODE_W-1:0]            slot_opcode_q;
  logic [LANE_REQUESTS-1:0][OPERAND_W-1:0]           slot_operand_q;
  logic [LANE_REQUESTS-1:0][ADDR_W-1:0]              slot_row_q;
  logic [LANE_REQUESTS-1:0][2:0]                     slot_width_shift_q;
  logic [LANE_REQUESTS-1:0][PITCH_W-1:0]             slot_pitch_q;
  logic [LANE_REQUESTS-1:0][PITCH_W+1:0]             slot_pitch_triple_q;
  logic [BANKS-1:0][LANE_QUEUE-1:0][MAX_SAMPLES-1:0] queue_mask_q;
  logic [BANKS-1:0][LANE_QUEUE-1:0][SLOT_W-1:0]      queue_slot_q;
  logic [BANKS-1:0][QUEUE_W-1:0]                     queue_read_q;
  logic [BANKS-1:0][QUEUE_W-1:0]                     queue_write_q;
  logic [BANKS-1:0][QUEUE_W:0]                       queue_count_q;
  logic [LANE_REQUESTS-1:0]                          slot_busy;
  logic [LANE_REQUESTS-1:0]                          retire;
  logic [SLOT_W-1:0]                                 tail;            // lowest free slot
  logic [BANKS-1:0]                                  queue_room;
  logic                                              write;
  logic [BANKS-1:0]                                  found;
  logic [BANKS-1:0][MAX_SAMPLES-1:0]                 queue_mask;
  logic [BANKS-1:0][SLOT_W-1:0]                      queue_slot;
  logic [BANKS-1:0]                                  take_stored;
  logic [BANKS-1:0]                                  take_new;
  logic [BANKS-1:0]                                  enqueue;
  logic [BANKS-1:0]                                  lane_any;
  logic [PITCH_W+1:0]                                pitch_triple;

  // RETIRE AND ADMIT
  // A slot is freed once every lane has taken its mask and no lane still picks from it, whatever the order of
  // the slots. A lane whose last pick of the slot is in its pick register still reads the slot fields in the
  // cycle of the retire, and a new request is written only into a slot that was free at the start of the cycle.
  always_comb begin
    for (int slot = 0; slot < LANE_REQUESTS; slot++) begin
      slot_busy[slot] = |pending_q[slot];
      for (int lane = 0; lane < BANKS; lane++) begin
        slot_busy[slot] = slot_busy[slot] | (lane_busy[lane] & (lane_slot[lane] == SLOT_W'(slot)));
      end
    end
  end

  assign retire = slot_valid_q & ~slot_busy;

  always_comb begin
    tail = '0;
    for (int slot = LANE_REQUESTS - 1; slot >= 0; slot--) begin
      if (!slot_valid_q[slot]) begin
        tail = SLOT_W'(slot);
      end
    end
  end

  // A request waits while any lane's queue is full, also when it has no samples for that lane, so that
  // rate_leave does not wait for the OR of the masks.
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_any
    assign lane_any[lane] = |lane_mask[lane];
    assign queue_room[lane] = (queue_count_q[lane] != (QUEUE_W + 1)'(LANE_QUEUE));
  end

  assign rate_leave = rate_valid & ~&slot_valid_q & &queue_room;
  assign write = rate_leave & |lane_any;

  // NEXT REQUEST OF EACH LANE
  // Each lane has its own queue of sample masks in request order. A lane whose queue is empty takes a new
  // request's mask as the slot is written.
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_next
    always_comb begin
      queue_mask[lane] = '0;
      queue_slot[lane] = '0;
      for (int entry = 0; entry < LANE_QUEUE; entry++) begin
        if (queue_read_q[lane] == QUEUE_W'(entry)) begin
          queue_mask[lane] = queue_mask[lane] | queue_mask_q[lane][entry];
          queue_slot[lane] = queue_slot[lane] | queue_slot_q[lane][entry];
        end
      end
    end

    assign found[lane] = (queue_count_q[lane] != '0);
    assign lane_waiting[lane] = found[lane];
    assign next_valid[lane] = found[lane] | (write & lane_any[lane]);
    assign next_mask[lane] = found[lane] ? queue_mask[lane] : lane_mask[lane];
    assign next_slot[lane] = found[lane] ? queue_slot[lane] : tail;
    assign take_stored[lane] = lane_load[lane] & found[lane];
    assign take_new[lane] = lane_load[lane] & ~found[lane];
    assign enqueue[lane] = rate_leave & lane_any[lane] & ~take_new[lane];
  end

  // Three pitches, the offset of a sample three rows down, are formed once here, so that the lane pick only
  // selects them.
  assign pitch_triple = (PITCH_W + 2)'(rate_pitch) + (PITCH_W + 2)'({rate_pitch, 1'b0});

  // SLOT AND QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      pending_q <= '0;
      queue_read_q <= '0;
      queue_write_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int lane = 0; lane < BANKS; lane++) begin
        if (take_stored[lane]) begin
          pending_q[queue_slot[lane]][lane] <= 1'b0;
          queue_read_q[lane] <= queue_read_q[lane] + 1'b1;
        end
        if (enqueue[lane]) begin
          queue_write_q[lane] <= queue_write_q[lane] + 1'b1;
        end
        if (enqueue[lane] != take_stored[lane]) begin
          queue_count_q[lane] <= enqueue[lane] ? queue_count_q[lane] + 1'b1 : queue_count_q[lane] - 1'b1;
        end
      end
      slot_valid_q <= slot_valid_q & ~retire;
      if (write) begin
        slot_valid_q[tail] <= 1'b1;
        pending_q[tail] <= enqueue;
      end
    end
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_slots
  // Slot contents load whenever the rate register leaves, so that their enable does not wait for the sample
  // masks. A request without samples writes a slot that stays free. A queue entry loads on every request with
  // samples for its lane, also when the lane takes the mask at once and the entry stays free.
  always_ff @(posedge clk) begin
    if (rate_leave) begin
      slot_opcode_q[tail] <= rate_opcode;
      slot_operand_q[tail] <= rate_operand;
      slot_row_q[tail] <= rate_row;
      slot_width_shift_q[tail] <= width_shift;
      slot_pitch_q[tail] <= rate_pitch;
      slot_pitch_triple_q[tail] <= pitch_triple;
    end
    for (int lane = 0; lane < BANKS; lane++) begin
      if (rate_leave & lane_any[lane]) begin
        queue_mask_q[lane][queue_write_q[lane]] <= lane_mask[lane];
        queue_slot_q[lane][queue_write_q[lane]] <= tail;
      end
    end
  end
  end
  // SLOT FIELDS OF EACH LANE
  // The reads are an OR of the slots that the decoded slot number selects. Synthesis builds fewer cells from
  // this than from an indexed read of the packed arrays.
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_pick
    always_comb begin
      work_width_shift[lane] = '0;
      work_pitch[lane] = '0;
      work_pitch_triple[lane] = '0;
      pick_opcode[lane] = '0;
      pick_operand[lane] = '0;
      pick_row[lane] = '0;
      for (int slot = 0; slot < LANE_REQUESTS; slot++) begin
        if (lane_slot[lane] == SLOT_W'(slot)) begin
          work_width_shift[lane] = work_width_shift[lane] | slot_width_shift_q[slot];
          work_pitch[lane] = work_pitch[lane] | slot_pitch_q[slot];
          work_pitch_triple[lane] = work_pitch_triple[lane] | slot_pitch_triple_q[slot];
        end
        if (pick_slot[lane] == SLOT_W'(slot)) begin
          pick_opcode[lane] = pick_opcode[lane] | slot_opcode_q[slot];
          pick_operand[lane] = pick_operand[lane] | slot_operand_q[slot];
          pick_row[lane] = pick_row[lane] | slot_row_q[slot];
        end
      end
    end
  end

  // FINE CLOCK GATES
  // In C0 each slot's fields, and each entry of a lane's queue, have a gate that opens only on their write.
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

      assign fields_open = rate_leave & (tail == SLOT_W'(slot));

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
    end

    for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
      for (genvar entry = 0; entry < LANE_QUEUE; entry++) begin : g_entry
        logic                   entry_open;
        logic                   entry_clk;
        logic [MAX_SAMPLES-1:0] mask_q;
        logic [SLOT_W-1:0]      slot_q;

        assign entry_open = rate_leave & lane_any[lane] & (queue_write_q[lane] == QUEUE_W'(entry));

        cpa_clock_gate u_entry_gate (
          .clk       (clk),
          .rst_n     (rst_n),
          .enable    (entry_open),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          mask_q <= lane_mask[lane];
          slot_q <= tail;
        end

        assign queue_mask_q[lane][entry] = mask_q;
        assign queue_slot_q[lane][entry] = slot_q;
      end
    end
  end

endmodule
