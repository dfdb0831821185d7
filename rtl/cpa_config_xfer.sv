// Configuration copy from the register domain to the core domain by a toggle handshake.
module cpa_config_xfer (
  input  logic        test_mode,

  // register domain
  input  logic        clk_ahb,
  input  logic        rst_ahb_n,
  input  logic        core_in_reset,      // core reset state, synchronized to clk_ahb
  input  logic        config_write,
  input  logic [29:0] surface_base,
  input  logic [15:0] surface_pitch,
  input  logic [1:0]  spp_log2,
  input  logic [2:0]  tile_shift,
  output logic        config_pending,     // STATUS[1]

  // core domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ahb_in_reset,       // register reset state, synchronized to clk_core
  output logic [29:0] cfg_surface_base,
  output logic [15:0] cfg_surface_pitch,
  output logic [1:0]  cfg_spp_log2,
  output logic [2:0]  cfg_tile_shift,
  output logic        cfg_loaded
);

  localparam int CONFIG_W = 51;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {30'd0, 16'd0, 2'd0, 3'd4};

  logic                pending_q;
  logic                request_q;         // toggles once a copy
  logic                acknowledge;
  logic                busy;
  logic                start;
  logic [CONFIG_W-1:0] shadow_q;
  logic                shadow_clk;
  logic                request_seen;
  logic                accepted_q;        // last request toggle taken by the core
  logic                load;
  logic [CONFIG_W-1:0] config_q;
  logic                loaded_q;
  logic                config_clk;

  // REQUEST SIDE
  // While the core domain is in reset the request toggle is held low and a copy is kept pending,
  // so the reset values that the core reloads to are replaced as soon as it leaves reset.
  cpa_sync u_acknowledge_sync (
    .clk      (clk_ahb),
    .async_in (accepted_q),
    .sync_out (acknowledge)
  );

  assign busy = request_q ^ acknowledge;
  assign start = pending_q & ~busy & ~core_in_reset;

  always_ff @(posedge clk_ahb) begin
    if (!rst_ahb_n) begin
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else if (core_in_reset) begin
      pending_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      pending_q <= config_write | (pending_q & ~start);
      request_q <= request_q ^ start;
    end
  end

  assign config_pending = pending_q | busy;

  // SHADOW REGISTER
  // The shadow loads only at the start of a copy and holds until the acknowledge returns, so the
  // core samples it without a synchronizer.
  cpa_clock_gate u_shadow_gate (
    .clk       (clk_ahb),
    .rst_n     (rst_ahb_n),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (start) begin
      shadow_q <= {surface_base, surface_pitch, spp_log2, tile_shift};
    end
  end

  // CORE SIDE
  cpa_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  assign load = (request_seen ^ accepted_q) & ~ahb_in_reset;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      accepted_q <= 1'b0;
      loaded_q <= 1'b0;
    end else if (ahb_in_reset) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= request_seen;
      loaded_q <= loaded_q | load;
    end
  end

  // CORE CONFIGURATION
  cpa_clock_gate u_config_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_core_n) begin
      config_q <= CONFIG_RESET;
    end else if (load) begin
      config_q <= shadow_q;
    end
  end

  assign cfg_surface_base = config_q[50:21];
  assign cfg_surface_pitch = config_q[20:5];
  assign cfg_spp_log2 = config_q[4:3];
  assign cfg_tile_shift = config_q[2:0];
  assign cfg_loaded = loaded_q;

endmodule
