// Expander input register with a skid entry behind the registered request ready.
module cpa_expander_input
  import cpa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,
  input  logic [ADDR_W-1:0]      cfg_surface_base,
  input  logic [PITCH_W-1:0]     cfg_surface_pitch,
  input  logic [1:0]             cfg_spp_log2,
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
  output logic [ADDR_W-1:0]      input_base,
  output logic [PITCH_W-1:0]     input_pitch,
  output logic [1:0]             input_spp_log2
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
    end else begin
      ready_q <= ~skid_valid_d;
      skid_valid_q <= skid_valid_d;
      input_valid <= input_load | (input_valid & ~input_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_q <= req_data;
    end
  end

  // TILE INDEX AND CONFIGURATION
  // A request takes the whole configuration here, with its tile index, and the later stages use only this
  // copy. A configuration write can land in any cycle while requests are in flight.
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
      input_base <= cfg_surface_base;
      input_pitch <= cfg_surface_pitch;
      input_spp_log2 <= cfg_spp_log2;
    end
  end

endmodule
