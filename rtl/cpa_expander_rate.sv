// Shading-rate lookup and in-band rate writes over the two rate RAMs.
module cpa_expander_rate
  import cpa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  rst_port_n,         // partition reset pin, an edge ahead of rst_n
  `ifdef CPA_FINE_CLOCK_GATES input logic test_mode, `endif
  input  logic                                  input_valid,
  input  logic [OPCODE_W-1:0]                   input_opcode,
  input  logic [OPERAND_W-1:0]                  input_operand,
  input  logic [MAX_SAMPLES-1:0]                input_coverage,
  input  logic [COORD_W-1:0]                    input_x,
  input  logic [COORD_W-1:0]                    input_y,
  input  logic [8:0]                            input_rate_word,
  input  logic [2:0]                            input_rate_nibble,
  input  logic [ADDR_W-1:0]                     input_base,
  input  logic [PITCH_W-1:0]                    input_pitch,
  input  logic [1:0]                            input_spp_log2,
  output logic                                  input_leave,
  output logic                                  rate_valid,
  output logic [OPCODE_W-1:0]                   rate_opcode,
  output logic [OPERAND_W-1:0]                  rate_operand,
  output logic [ADDR_W-1:0]                     rate_row,
  output logic [PITCH_W-1:0]                    rate_pitch,
  output logic [BANKS-1:0][MAX_SAMPLES-1:0]     rate_lane_mask,
  output logic [2:0]                            rate_width_shift,
  input  logic                                  rate_leave          // rate register is emptied at this edge
);
  logic                                  no_sample;
  logic                                  rate_write;
  logic                                  rate_free;
  logic                                  lookup_valid_q;
  logic                                  lookup_leave;
  logic                                  lookup_free;
  logic                                  lookup_load;
  logic                                  ram_access;
  logic [1:0]                            ram_enable;
  logic [31:0]                           ram_data [2];
  logic                                  lookup_select_q;
  logic [2:0]                            lookup_nibble_q;
  logic [OPCODE_W-1:0]                   lookup_opcode_q;
  logic [OPERAND_W-1:0]                  lookup_operand_q;
  logic [MAX_SAMPLES-1:0]                lookup_coverage_q;
  logic [PITCH_W-1:0]                    lookup_pitch_q;
  logic [1:0]                            lookup_spp_log2_q;
  logic [31:0]                           ram_word;
  logic [3:0]                            ram_rate;
  logic                                  held_valid_q;
  logic [3:0]                            held_rate_q;
  logic [3:0]                            lookup_rate;
  logic [1:0]                            lookup_row_low;
  logic [BANKS-1:0][MAX_SAMPLES-1:0]     lane_mask;
  logic [2:0]                            width_shift;

  // PIPELINE CONTROL
  assign no_sample = (input_opcode == OP_RATE) | is_reserved_opcode(input_opcode);
  // A RATE request that a reset catches in the input register is dropped without writing. The write is gated by
  // the reset pin and not by rst_n, because the ingress can take a request at the first edge after the unit's
  // reset falls, and that request reaches this register an edge before rst_n does.
  assign rate_write = rst_port_n & input_valid & (input_opcode == OP_RATE);
  assign rate_free = ~rate_valid | rate_leave;
  assign lookup_leave = lookup_valid_q & rate_free;
  assign lookup_free = ~lookup_valid_q | lookup_leave;
  assign lookup_load = input_valid & ~no_sample & lookup_free;
  assign input_leave = input_valid & (no_sample | lookup_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      held_valid_q <= 1'b0;
      rate_valid <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_load | (lookup_valid_q & ~lookup_leave);
      held_valid_q <= lookup_valid_q & ~lookup_leave;
      rate_valid <= lookup_leave | (rate_valid & ~rate_leave);
    end
  end

  // RATE RAMS
  // A RATE request writes its word at the edge where it leaves the input register, and the request behind it
  // reads at a later edge, so a rate write reaches the very next request without a bypass. RATE and reserved
  // requests leave while the lookup stage is held, because the read data of a held lookup has already been
  // copied to the held rate register.
  assign ram_access = lookup_load | rate_write;

  for (genvar index = 0; index < 2; index++) begin : g_ram
    assign ram_enable[index] = ram_access & (input_rate_word[8] == 1'(index));

    cpa_rate_ram u_rate_ram (
      .clk        (clk),
      .enable     (ram_enable[index]),
      .write      (rate_write),
      .addr       (input_rate_word[7:0]),
      .write_data (input_operand),
      .read_data  (ram_data[index])
    );
  end
  if (!FINE_CLOCK_GATES) begin : g_coarse_lookup
  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_select_q <= input_rate_word[8];
      lookup_nibble_q <= input_rate_nibble;
      lookup_opcode_q <= input_opcode;
      lookup_operand_q <= input_operand;
      lookup_coverage_q <= input_coverage;
      lookup_pitch_q <= input_pitch;
      lookup_spp_log2_q <= input_spp_log2;
    end
  end
  end
  assign ram_word = lookup_select_q ? ram_data[1] : ram_data[0];
  assign ram_rate = ram_word[4 * lookup_nibble_q +: 4];

  // The RAM output is valid only in the cycle after the read, so a held lookup keeps its rate here.
  always_ff @(posedge clk) begin
    if (!held_valid_q) begin
      held_rate_q <= ram_rate;
    end
  end

  assign lookup_rate = held_valid_q ? held_rate_q : ram_rate;

  cpa_expander_row u_row (
    .clk               (clk),
    .surface_base      (input_base),
    .surface_pitch     (input_pitch),
    .spp_log2          (input_spp_log2),
    .input_x           (input_x),
    .input_y           (input_y),
    .lookup_load       (lookup_load),
    .lookup_leave      (lookup_leave),
    .lookup_row_low    (lookup_row_low),
    .rate_row          (rate_row)
  );

  // COVERAGE EXPANSION
  cpa_expander_coverage u_coverage (
    .coverage      (lookup_coverage_q),
    .rate          (lookup_rate),
    .row_low       (lookup_row_low),
    .spp_log2      (lookup_spp_log2_q),
    .pitch_low     (lookup_pitch_q[1:0]),
    .lane_mask     (lane_mask),
    .width_shift   (width_shift)
  );
  if (!FINE_CLOCK_GATES) begin : g_coarse_rate
  // RATE REGISTER
  // The bank masks are formed in the lookup cycle from the RAM data, so the rate register holds them ready
  // for the lane buffer write.
  always_ff @(posedge clk) begin
    if (lookup_leave) begin
      rate_opcode <= lookup_opcode_q;
      rate_operand <= lookup_operand_q;
      rate_pitch <= lookup_pitch_q;
      rate_lane_mask <= lane_mask;
      rate_width_shift <= width_shift;
    end
  end
  end

  // FINE CLOCK GATES
  // In C0 the lookup stage and the rate register have gates that open only on their loads.
  if (FINE_CLOCK_GATES) begin : g_fine
    logic lookup_clk;
    logic rate_clk;

    cpa_clock_gate u_lookup_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lookup_load),
      .test_mode (test_mode),
      .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup_select_q <= input_rate_word[8];
      lookup_nibble_q <= input_rate_nibble;
      lookup_opcode_q <= input_opcode;
      lookup_operand_q <= input_operand;
      lookup_coverage_q <= input_coverage;
      lookup_pitch_q <= input_pitch;
      lookup_spp_log2_q <= input_spp_log2;
    end

    cpa_clock_gate u_rate_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (lookup_leave),
      .test_mode (test_mode),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      rate_opcode <= lookup_opcode_q;
      rate_operand <= lookup_operand_q;
      rate_pitch <= lookup_pitch_q;
      rate_lane_mask <= lane_mask;
      rate_width_shift <= width_shift;
    end
  end

endmodule
