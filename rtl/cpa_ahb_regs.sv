// AHB-Lite slave and register file of the register domain.
module cpa_ahb_regs (
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        rst_ahb_port_n,     // rst_ahb_n at the port, before its synchronizer
  input  logic        test_mode,
  input  logic        ahb_hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,          // bits [1:0] ignored
  input  logic [1:0]  ahb_htrans,         // only NONSEQ and SEQ are decoded
  input  logic [31:0] ahb_hwdata,         // bits [31:30] unmapped
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  input  logic        core_in_reset,      // synchronized to clk_ahb
  input  logic        config_pending,
  input  logic [31:0] stat_requests,
  input  logic [31:0] stat_rate_writes,
  input  logic [31:0] stat_l2_ops,
  input  logic [31:0] stat_combines,
  input  logic [31:0] stat_conflicts,
  output logic [29:0] surface_base,
  output logic [15:0] surface_pitch,
  output logic [1:0]  spp_log2,
  output logic [2:0]  tile_shift,
  output logic        config_write        // data phase of a configuration write
);

  localparam logic [31:0] UNIT_ID = 32'h4350_4101;

  // WORD OFFSETS
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SURFACE_BASE = 10'h001;
  localparam logic [9:0] WORD_SURFACE_PITCH = 10'h002;
  localparam logic [9:0] WORD_SAMPLE_CONFIG = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_STAT_REQUESTS = 10'h008;
  localparam logic [9:0] WORD_STAT_RATE_WRITES = 10'h009;
  localparam logic [9:0] WORD_STAT_L2_OPS = 10'h00A;
  localparam logic [9:0] WORD_STAT_COMBINES = 10'h00B;
  localparam logic [9:0] WORD_STAT_CONFLICTS = 10'h00C;

  logic        transfer;
  logic        write_word;
  logic        read;
  logic [9:0]  word;
  logic        data_phase;
  logic        data_phase_q;
  logic        ready_q;
  logic        write_base_q;
  logic        write_pitch_q;
  logic        write_sample_q;
  logic        write_base;
  logic        write_pitch;
  logic        write_sample;
  logic [29:0] surface_base_q;
  logic [15:0] surface_pitch_q;
  logic [1:0]  spp_log2_q;
  logic [2:0]  tile_shift_q;
  logic [29:0] surface_base_d;
  logic [15:0] surface_pitch_d;
  logic [1:0]  spp_log2_d;
  logic [2:0]  tile_shift_d;
  logic [31:0] read_word;
  logic [31:0] hrdata_q;
  logic        register_clk;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign write_word = transfer & ahb_hwrite & (ahb_hsize == 3'd2);
  assign read = transfer & ~ahb_hwrite;
  assign word = ahb_haddr[11:2];

  // DATA PHASE
  // The decoded address phase loads only while HREADY is high, so it holds through wait states and a write
  // lands at the edge that completes its data phase.
  always_ff @(posedge clk_ahb) begin
    if (ahb_hready) begin
      data_phase_q <= transfer;
      write_base_q <= write_word & (word == WORD_SURFACE_BASE);
      write_pitch_q <= write_word & (word == WORD_SURFACE_PITCH);
      write_sample_q <= write_word & (word == WORD_SAMPLE_CONFIG);
    end
  end

  assign write_base = write_base_q & ahb_hready;
  assign write_pitch = write_pitch_q & ahb_hready;
  assign write_sample = write_sample_q & ahb_hready;

  // WAIT STATES
  // A transfer whose address phase ends while the retimed reset still holds the registers waits until they
  // leave it. The flop is set straight from the port so that HREADYOUT is high for the whole reset. At the
  // first edge after the release its D is high, because a master that is reset with rst_ahb_n ends no address
  // phase there, so the release cannot leave it metastable.
  assign data_phase = ahb_hready ? transfer : data_phase_q;

  always_ff @(posedge clk_ahb or negedge rst_ahb_port_n) begin
    if (!rst_ahb_port_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~(data_phase & ~rst_ahb_n);
    end
  end

  // CONFIGURATION REGISTERS
  assign config_write = write_base | write_pitch | write_sample;
  assign surface_base_d = write_base ? ahb_hwdata[29:0] : surface_base_q;
  assign surface_pitch_d = write_pitch ? ahb_hwdata[15:0] : surface_pitch_q;
  assign spp_log2_d = write_sample ? ahb_hwdata[1:0] : spp_log2_q;
  assign tile_shift_d = write_sample ? ahb_hwdata[6:4] : tile_shift_q;

  cpa_clock_gate u_register_gate (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .enable    (config_write),
    .test_mode (test_mode),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_ahb_n) begin
      surface_base_q <= '0;
      surface_pitch_q <= '0;
      spp_log2_q <= 2'd0;
      tile_shift_q <= 3'd4;
    end else begin
      surface_base_q <= surface_base_d;
      surface_pitch_q <= surface_pitch_d;
      spp_log2_q <= spp_log2_d;
      tile_shift_q <= tile_shift_d;
    end
  end

  assign surface_base = surface_base_q;
  assign surface_pitch = surface_pitch_q;
  assign spp_log2 = spp_log2_q;
  assign tile_shift = tile_shift_q;

  // READ DATA
  // A read in the cycle after a write returns the written value, so the multiplexer takes the
  // registers' next values and counts a configuration write in its data phase as pending.
  always_comb begin
    read_word = '0;
    case (word)
      WORD_ID: read_word = UNIT_ID;
      WORD_SURFACE_BASE: read_word[29:0] = surface_base_d;
      WORD_SURFACE_PITCH: read_word[15:0] = surface_pitch_d;
      WORD_SAMPLE_CONFIG: read_word = {25'd0, tile_shift_d, 2'd0, spp_log2_d};
      WORD_STATUS: read_word[1:0] = {config_pending | config_write, core_in_reset};
      WORD_STAT_REQUESTS: read_word = stat_requests;
      WORD_STAT_RATE_WRITES: read_word = stat_rate_writes;
      WORD_STAT_L2_OPS: read_word = stat_l2_ops;
      WORD_STAT_COMBINES: read_word = stat_combines;
      WORD_STAT_CONFLICTS: read_word = stat_conflicts;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk_ahb) begin
    if (ahb_hready) begin
      hrdata_q <= read ? read_word : 32'd0;
    end
  end

  // RESPONSE
  // The retimed reset masks the read data at once, so no transfer sees a register value after the
  // second clk_ahb edge of a reset.
  assign ahb_hrdata = hrdata_q & {32{rst_ahb_n}};
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = 1'b0;

endmodule
