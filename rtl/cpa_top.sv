// Top level of the coarse-pixel atomic unit, holding the partitions and the logic between them and the ports.
module cpa_top
  import cpa_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ahb,
  input  logic                        rst_core_n,
  input  logic                        rst_ahb_n,

  // request port, west
  input  logic                        req_valid,
  output logic                        req_ready,
  input  logic [REQ_W-1:0]            req_data,

  // L2 slices, east
  output logic [BANKS-1:0]            l2_valid,
  input  logic [BANKS-1:0]            l2_ready,
  output logic [BANKS*L2_W-1:0]       l2_data,

  // AHB-Lite slave, south
  input  logic                        ahb_hsel,
  input  logic [11:0]                 ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                  ahb_hburst,   // not used, every transfer is decoded alone
  input  logic [3:0]                  ahb_hprot,    // not used
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic [31:0]                 ahb_hrdata,
  output logic                        ahb_hresp,

  // test
  input  logic                        scan_en,
  input  logic                        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]      scan_in,      // bits [44:40] wait for the top's own chains
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int EXPANDER_SCAN_LSB = BANKS * BANK_SCAN_CHAINS;
  localparam int TOP_SCAN_LSB = EXPANDER_SCAN_LSB + EXPANDER_SCAN_CHAINS;

  logic                    core_reset_n;
  logic                    ahb_reset_n;
  logic                    core_running_ahb;
  logic                    ahb_running_core;
  logic                    core_in_reset;
  logic                    ahb_in_reset;

  logic [29:0]             surface_base;
  logic [15:0]             surface_pitch;
  logic [1:0]              spp_log2;
  logic [2:0]              tile_shift;
  logic                    config_write;
  logic                    config_pending;
  logic [29:0]             cfg_surface_base;
  logic [15:0]             cfg_surface_pitch;
  logic [1:0]              cfg_spp_log2;
  logic [2:0]              cfg_tile_shift;
  logic                    cfg_loaded;

  logic [31:0]             stat_requests;
  logic [31:0]             stat_rate_writes;
  logic [31:0]             stat_l2_ops;
  logic [31:0]             stat_combines;
  logic [31:0]             stat_conflicts;
  logic                    stat_request;
  logic                    stat_rate_write;
  logic [BANKS-1:0]        stat_l2_take;
  logic [BANKS-1:0]        stat_combine;
  logic [BANKS-1:0]        stat_conflict;

  logic                    expander_valid;
  logic                    expander_ready;
  logic [REQ_W-1:0]        expander_data;
  logic [BANKS-1:0]        smp_valid;
  logic [BANKS-1:0][SMP_W-1:0] smp_data;
  logic [BANKS-1:0]        smp_credit;
  logic [BANKS-1:0]        bank_valid;
  logic [BANKS-1:0]        bank_ready;
  logic [BANKS-1:0][L2_W-1:0] bank_data;

  // RESETS
  cpa_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  cpa_reset_sync u_ahb_reset_sync (
    .clk       (clk_ahb),
    .rst_in_n  (rst_ahb_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_reset_n)
  );

  // Each domain sees the other's retimed reset and holds its half of both handshakes idle.
  cpa_sync u_core_reset_to_ahb (
    .clk      (clk_ahb),
    .async_in (core_reset_n),
    .sync_out (core_running_ahb)
  );

  cpa_sync u_ahb_reset_to_core (
    .clk      (clk_core),
    .async_in (ahb_reset_n),
    .sync_out (ahb_running_core)
  );

  assign core_in_reset = ~core_running_ahb;
  assign ahb_in_reset = ~ahb_running_core;

  // REGISTERS
  cpa_ahb_regs u_ahb_regs (
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (ahb_reset_n),
    .rst_ahb_port_n   (rst_ahb_n),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .core_in_reset    (core_in_reset),
    .config_pending   (config_pending),
    .stat_requests    (stat_requests),
    .stat_rate_writes (stat_rate_writes),
    .stat_l2_ops      (stat_l2_ops),
    .stat_combines    (stat_combines),
    .stat_conflicts   (stat_conflicts),
    .surface_base     (surface_base),
    .surface_pitch    (surface_pitch),
    .spp_log2         (spp_log2),
    .tile_shift       (tile_shift),
    .config_write     (config_write)
  );

  cpa_config_xfer u_config_xfer (
    .test_mode         (test_mode),
    .clk_ahb           (clk_ahb),
    .rst_ahb_n         (ahb_reset_n),
    .core_in_reset     (core_in_reset),
    .config_write      (config_write),
    .surface_base      (surface_base),
    .surface_pitch     (surface_pitch),
    .spp_log2          (spp_log2),
    .tile_shift        (tile_shift),
    .config_pending    (config_pending),
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .ahb_in_reset      (ahb_in_reset),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_spp_log2      (cfg_spp_log2),
    .cfg_tile_shift    (cfg_tile_shift),
    .cfg_loaded        (cfg_loaded)
  );

  cpa_stat_xfer u_stat_xfer (
    .test_mode        (test_mode),
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .ahb_in_reset     (ahb_in_reset),
    .stat_request     (stat_request),
    .stat_rate_write  (stat_rate_write),
    .stat_l2_take     (stat_l2_take),
    .stat_combine     (stat_combine),
    .stat_conflict    (stat_conflict),
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (ahb_reset_n),
    .core_in_reset    (core_in_reset),
    .stat_requests    (stat_requests),
    .stat_rate_writes (stat_rate_writes),
    .stat_l2_ops      (stat_l2_ops),
    .stat_combines    (stat_combines),
    .stat_conflicts   (stat_conflicts)
  );

  // INGRESS
  cpa_ingress u_ingress (
    .clk_core        (clk_core),
    .rst_core_n      (core_reset_n),
    .test_mode       (test_mode),
    .cfg_loaded      (cfg_loaded),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .head_valid      (expander_valid),
    .head_ready      (expander_ready),
    .head_data       (expander_data),
    .stat_request    (stat_request),
    .stat_rate_write (stat_rate_write)
  );

  // EXPANDER
  cpa_expander u_expander (
    .clk_core          (clk_core),
    .rst_core_n        (core_reset_n),
    .req_valid         (expander_valid),
    .req_ready         (expander_ready),
    .req_data          (expander_data),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_spp_log2      (cfg_spp_log2),
    .cfg_tile_shift    (cfg_tile_shift),
    .smp0_valid        (smp_valid[0]),
    .smp1_valid        (smp_valid[1]),
    .smp2_valid        (smp_valid[2]),
    .smp3_valid        (smp_valid[3]),
    .smp0_data         (smp_data[0]),
    .smp1_data         (smp_data[1]),
    .smp2_data         (smp_data[2]),
    .smp3_data         (smp_data[3]),
    .smp0_credit       (smp_credit[0]),
    .smp1_credit       (smp_credit[1]),
    .smp2_credit       (smp_credit[2]),
    .smp3_credit       (smp_credit[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[EXPANDER_SCAN_LSB +: EXPANDER_SCAN_CHAINS]),
    .scan_out          (scan_out[EXPANDER_SCAN_LSB +: EXPANDER_SCAN_CHAINS])
  );

  // BANKS
  cpa_bank u_bank_0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .bank_id       (2'd0),
    .smp_valid     (smp_valid[0]),
    .smp_data      (smp_data[0]),
    .smp_credit    (smp_credit[0]),
    .l2_valid      (bank_valid[0]),
    .l2_ready      (bank_ready[0]),
    .l2_data       (bank_data[0]),
    .stat_combine  (stat_combine[0]),
    .stat_conflict (stat_conflict[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[0 +: BANK_SCAN_CHAINS])
  );

  cpa_bank u_bank_1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .bank_id       (2'd1),
    .smp_valid     (smp_valid[1]),
    .smp_data      (smp_data[1]),
    .smp_credit    (smp_credit[1]),
    .l2_valid      (bank_valid[1]),
    .l2_ready      (bank_ready[1]),
    .l2_data       (bank_data[1]),
    .stat_combine  (stat_combine[1]),
    .stat_conflict (stat_conflict[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cpa_bank u_bank_2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .bank_id       (2'd2),
    .smp_valid     (smp_valid[2]),
    .smp_data      (smp_data[2]),
    .smp_credit    (smp_credit[2]),
    .l2_valid      (bank_valid[2]),
    .l2_ready      (bank_ready[2]),
    .l2_data       (bank_data[2]),
    .stat_combine  (stat_combine[2]),
    .stat_conflict (stat_conflict[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  cpa_bank u_bank_3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_reset_n),
    .bank_id       (2'd3),
    .smp_valid     (smp_valid[3]),
    .smp_data      (smp_data[3]),
    .smp_credit    (smp_credit[3]),
    .l2_valid      (bank_valid[3]),
    .l2_ready      (bank_ready[3]),
    .l2_data       (bank_data[3]),
    .stat_combine  (stat_combine[3]),
    .stat_conflict (stat_conflict[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out      (scan_out[3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // EGRESS
  for (genvar k = 0; k < BANKS; k++) begin : g_slice
    cpa_egress u_egress (
      .clk_core   (clk_core),
      .rst_core_n (core_reset_n),
      .test_mode  (test_mode),
      .bank_valid (bank_valid[k]),
      .bank_ready (bank_ready[k]),
      .bank_data  (bank_data[k]),
      .l2_valid   (l2_valid[k]),
      .l2_ready   (l2_ready[k]),
      .l2_data    (l2_data[k*L2_W +: L2_W]),
      .l2_taken   (stat_l2_take[k])
    );
  end

  // TOP SCAN CHAINS
  // The top's own chains are stitched by scan insertion, which replaces these ties.
  assign scan_out[TOP_SCAN_LSB +: TOP_CORE_SCAN_CHAINS + TOP_AHB_SCAN_CHAINS] = '0;

endmodule
