// Expander input register with a skid entry behind the registered request ready.
module cpa_expander_input
  import cpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,
  input  logic [2:0]             cfg_tile_shift,
  input  logic                   input_leave,        // input register is emptied at this edge
  output logic                   input_valid,
  output logic [OPCODE_W-1:0]    input_opcode,
  output logic [OPERAND_W-1:0]   input_operand,
  output logic [MAX_SAMPLES-1:0] input_coverage,
  output logic [COORD_W-1:0]     input_x,
  output logic [COORD_W-1:0]     input_y,
  output logic [8:0]             input_rate_word,    // tile >> 3
  output logic [2:0]             input_rate_nibble,  // tile & 7
  output logic                   stat_request,
  output logic                   stat_rate_write
);

  logic             ready_q;
  logic             skid_valid_q;
  logic [REQ_W-1:0] skid_q;
  logic             accept;
  logic             input_free;
  logic             input_load;
  logic             skid_load;
  logic             skid_valid_d;
  logic [REQ_W-1:0] next_word;
  logic [COORD_W-1:0] next_x;
  logic [COORD_W-1:0] next_y;
  logic [5:0]       tile_x;
  logic [5:0]       tile_y;

  assign req_ready = ready_q;

  // HANDSHAKE
  assign accept = req_valid & ready_q;
  assign input_free = ~input_valid | input_leave;
  assign input_load = input_free & (skid_valid_q | accept);
  assign skid_load = accept & (skid_valid_q | ~input_free);
  assign skid_valid_d = skid_load | (skid_valid_q & ~input_free);

  // Ready for the next cycle is computed from the skid state after this edge. A word can still be taken at
  // the edge where ready falls, and the skid entry holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      skid_valid_q <= 1'b0;
      input_valid <= 1'b0;
      stat_request <= 1'b0;
      stat_rate_write <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_d;
      skid_valid_q <= skid_valid_d;
      input_valid <= input_load | (input_valid & ~input_leave);
      stat_request <= accept;
      stat_rate_write <= accept & (req_data[REQ_OPCODE_LSB +: OPCODE_W] == OP_RATE);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_q <= req_data;
    end
  end

  // TILE INDEX
  assign next_word = skid_valid_q ? skid_q : req_data;
  assign next_x = next_word[REQ_X_LSB +: COORD_W];
  assign next_y = next_word[REQ_Y_LSB +: COORD_W];
  assign tile_x = 6'(next_x >> cfg_tile_shift);
  assign tile_y = 6'(next_y >> cfg_tile_shift);

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_opcode <= next_word[REQ_OPCODE_LSB +: OPCODE_W];
      input_operand <= next_word[REQ_OPERAND_LSB +: OPERAND_W];
      input_coverage <= next_word[REQ_COVERAGE_LSB +: MAX_SAMPLES];
      input_x <= next_x;
      input_y <= next_y;
      input_rate_word <= {tile_y, tile_x[5:3]};
      input_rate_nibble <= tile_x[2:0];
    end
  end

endmodule
