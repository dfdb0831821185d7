// Expander partition: rate lookup, coverage expansion and the four bank lanes.
module cpa_expander
  import cpa_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_core_n,
  input  logic                            req_valid,
  output logic                            req_ready,
  input  logic [REQ_W-1:0]                req_data,
  input  logic [ADDR_W-1:0]               cfg_surface_base,
  input  logic [PITCH_W-1:0]              cfg_surface_pitch,
  input  logic [1:0]                      cfg_spp_log2,
  input  logic [2:0]                      cfg_tile_shift,
  output logic                            smp0_valid,
  output logic [SMP_W-1:0]                smp0_data,
  input  logic                            smp0_credit,
  output logic                            smp1_valid,
  output logic [SMP_W-1:0]                smp1_data,
  input  logic                            smp1_credit,
  output logic                            smp2_valid,
  output logic [SMP_W-1:0]                smp2_data,
  input  logic                            smp2_credit,
  output logic                            smp3_valid,
  output logic [SMP_W-1:0]                smp3_data,
  input  logic                            smp3_credit,
  // Scan chains are stitched in the netlist, so the RTL leaves scan_en and scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                            scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [EXPANDER_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [EXPANDER_SCAN_CHAINS-1:0] scan_out
);

  localparam int SLOT_W = $clog2(LANE_REQUESTS);

  logic                              rst_n;
  logic                              input_valid;
  logic                              input_leave;
  logic [OPCODE_W-1:0]               input_opcode;
  logic [OPERAND_W-1:0]              input_operand;
  logic [MAX_SAMPLES-1:0]            input_coverage;
  logic [COORD_W-1:0]                input_x;
  logic [COORD_W-1:0]                input_y;
  logic [8:0]                        input_rate_word;
  logic [2:0]                        input_rate_nibble;
  logic [ADDR_W-1:0]                 input_base;
  logic [PITCH_W-1:0]                input_pitch;
  logic [1:0]                        input_spp_log2;
  logic                              rate_valid;
  logic                              rate_leave;
  logic [OPCODE_W-1:0]               rate_opcode;
  logic [OPERAND_W-1:0]              rate_operand;
  logic [ADDR_W-1:0]                 rate_row;
  logic [PITCH_W-1:0]                rate_pitch;
  logic [BANKS-1:0][MAX_SAMPLES-1:0] lane_mask;
  logic [2:0]                        width_shift;
  logic [BANKS-1:0]                  lane_busy;
  logic [BANKS-1:0][SLOT_W-1:0]      lane_slot;
  logic [BANKS-1:0][2:0]             work_width_shift;
  logic [BANKS-1:0][PITCH_W-1:0]     work_pitch;
  logic [BANKS-1:0][PITCH_W+1:0]     work_pitch_triple;
  logic [BANKS-1:0]                  lane_load;
  logic [BANKS-1:0]                  next_valid;
  logic [BANKS-1:0][MAX_SAMPLES-1:0] next_mask;
  logic [BANKS-1:0][SLOT_W-1:0]      next_slot;
  logic [BANKS-1:0]                  lane_waiting;
  logic [BANKS-1:0][SLOT_W-1:0]      pick_slot;
  logic [BANKS-1:0][OPCODE_W-1:0]    pick_opcode;
  logic [BANKS-1:0][OPERAND_W-1:0]   pick_operand;
  logic [BANKS-1:0][ADDR_W-1:0]      pick_row;
  logic [BANKS-1:0]                  smp_valid;
  logic [BANKS-1:0][SMP_W-1:0]       smp_data;
  logic [BANKS-1:0]                  smp_credit;

  // RESET
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // INPUT REGISTER
  cpa_expander_input u_input (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_spp_log2      (cfg_spp_log2),
    .cfg_tile_shift    (cfg_tile_shift),
    .input_leave       (input_leave),
    .input_valid       (input_valid),
    .input_opcode      (input_opcode),
    .input_operand     (input_operand),
    .input_coverage    (input_coverage),
    .input_x           (input_x),
    .input_y           (input_y),
    .input_rate_word   (input_rate_word),
    .input_rate_nibble (input_rate_nibble),
    .input_base        (input_base),
    .input_pitch       (input_pitch),
    .input_spp_log2    (input_spp_log2)
  );

  // RATE LOOKUP
  cpa_expander_rate u_rate (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .rst_port_n        (rst_core_n),
    `ifdef CPA_FINE_CLOCK_GATES .test_mode (test_mode), `endif
    .input_valid       (input_valid),
    .input_opcode      (input_opcode),
    .input_operand     (input_operand),
    .input_coverage    (input_coverage),
    .input_x           (input_x),
    .input_y           (input_y),
    .input_rate_word   (input_rate_word),
    .input_rate_nibble (input_rate_nibble),
    .input_base        (input_base),
    .input_pitch       (input_pitch),
    .input_spp_log2    (input_spp_log2),
    .input_leave       (input_leave),
    .rate_valid        (rate_valid),
    .rate_opcode       (rate_opcode),
    .rate_operand      (rate_operand),
    .rate_row          (rate_row),
    .rate_pitch        (rate_pitch),
    .rate_lane_mask    (lane_mask),
    .rate_width_shift  (width_shift),
    .rate_leave        (rate_leave)
  );
  // LANE BUFFER
  cpa_expander_lane_buffer u_lane_buffer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    `ifdef CPA_FINE_CLOCK_GATES .test_mode (test_mode), `endif
    .rate_valid        (rate_valid),
    .rate_leave        (rate_leave),
    .rate_opcode       (rate_opcode),
    .rate_operand      (rate_operand),
    .rate_row          (rate_row),
    .rate_pitch        (rate_pitch),
    .width_shift       (width_shift),
    .lane_mask         (lane_mask),
    .lane_busy         (lane_busy),
    .lane_slot         (lane_slot),
    .work_width_shift  (work_width_shift),
    .work_pitch        (work_pitch),
    .work_pitch_triple (work_pitch_triple),
    .lane_load         (lane_load),
    .next_valid        (next_valid),
    .next_mask         (next_mask),
    .next_slot         (next_slot),
    .lane_waiting      (lane_waiting),
    .pick_slot         (pick_slot),
    .pick_opcode       (pick_opcode),
    .pick_operand      (pick_operand),
    .pick_row          (pick_row)
  );
  // BANK LANES
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    cpa_expander_lane #(
      .BANK (lane)
    ) u_lane (
      .clk               (clk_core),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .next_valid        (next_valid[lane]),
      .next_mask         (next_mask[lane]),
      .next_slot         (next_slot[lane]),
      .work_hint         (lane_waiting[lane] | rate_valid),
      .lane_load         (lane_load[lane]),
      .lane_busy         (lane_busy[lane]),
      .lane_slot         (lane_slot[lane]),
      .work_width_shift  (work_width_shift[lane]),
      .work_pitch        (work_pitch[lane]),
      .work_pitch_triple (work_pitch_triple[lane]),
      .pick_slot         (pick_slot[lane]),
      .pick_opcode       (pick_opcode[lane]),
      .pick_operand      (pick_operand[lane]),
      .pick_row          (pick_row[lane]),
      .smp_valid         (smp_valid[lane]),
      .smp_data          (smp_data[lane]),
      .smp_credit        (smp_credit[lane])
    );
  end

  // BANK PORTS
  assign smp0_valid = smp_valid[0];
  assign smp1_valid = smp_valid[1];
  assign smp2_valid = smp_valid[2];
  assign smp3_valid = smp_valid[3];
  assign smp0_data = smp_data[0];
  assign smp1_data = smp_data[1];
  assign smp2_data = smp_data[2];
  assign smp3_data = smp_data[3];
  assign smp_credit = {smp3_credit, smp2_credit, smp1_credit, smp0_credit};

endmodule
