// Row address of a request, base + y * pitch + (x << spp), over the two rate lookup stages.
module cpa_expander_row
  import cpa_pkg::*;
(
  input  logic                 clk,
  input  logic [ADDR_W-1:0]    surface_base,
  input  logic [PITCH_W-1:0]   surface_pitch,
  input  logic [1:0]           spp_log2,
  input  logic [COORD_W-1:0]   input_x,
  input  logic [COORD_W-1:0]   input_y,
  input  logic                 lookup_load,
  input  logic                 lookup_leave,
  output logic [1:0]           lookup_row_low,     // row address bits [1:0] during the lookup stage
  output logic [ADDR_W-1:0]    rate_row
);

  localparam int TERMS = COORD_W + 2;     // y partial products, base and x
  localparam int LEVELS = 6;              // 3:2 levels from 16 terms to 2

  function automatic int term_count(input int level);
    int count;
    count = TERMS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic logic [ADDR_W-1:0] sum3(input logic [ADDR_W-1:0] a, input logic [ADDR_W-1:0] b,
                                              input logic [ADDR_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ADDR_W-1:0] carry3(input logic [ADDR_W-1:0] a, input logic [ADDR_W-1:0] b,
                                                input logic [ADDR_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0]        spp;
  logic [ADDR_W-1:0] x_offset;
  logic [ADDR_W-1:0] sum_q;
  logic [ADDR_W-1:0] carry_q;

  // TERMS
  assign spp = (spp_log2 == 2'd3) ? 2'd2 : spp_log2;
  assign x_offset = ADDR_W'(input_x) << spp;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [ADDR_W-1:0] term [term_count(level)];
  end

  for (genvar row = 0; row < COORD_W; row++) begin : g_product
    assign g_level[0].term[row] = input_y[row] ? (ADDR_W'(surface_pitch) << row) : '0;
  end
  assign g_level[0].term[COORD_W] = surface_base;
  assign g_level[0].term[COORD_W + 1] = x_offset;

  // CARRY-SAVE TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_reduce
    localparam int COUNT = term_count(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign g_level[level + 1].term[2 * group] = sum3(g_level[level].term[3 * group],
                                                       g_level[level].term[3 * group + 1],
                                                       g_level[level].term[3 * group + 2]);
      assign g_level[level + 1].term[2 * group + 1] = carry3(g_level[level].term[3 * group],
                                                             g_level[level].term[3 * group + 1],
                                                             g_level[level].term[3 * group + 2]);
    end
    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign g_level[level + 1].term[rest - GROUPS] = g_level[level].term[rest];
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      sum_q <= g_level[LEVELS].term[0];
      carry_q <= g_level[LEVELS].term[1];
    end
  end

  assign lookup_row_low = sum_q[1:0] + carry_q[1:0];

  always_ff @(posedge clk) begin
    if (lookup_leave) begin
      rate_row <= sum_q + carry_q;
    end
  end

endmodule
