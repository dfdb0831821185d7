// Two-entry request buffer between the west request port and the expander.
module cpa_ingress
  import cpa_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             test_mode,
  input  logic             cfg_loaded,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,
  output logic             head_valid,
  input  logic             head_ready,
  output logic [REQ_W-1:0] head_data,
  output logic             stat_request,
  output logic             stat_rate_write
);

  logic             ready_q;
  logic             head_valid_q;
  logic             spare_valid_q;
  logic [REQ_W-1:0] head_data_q;
  logic [REQ_W-1:0] spare_data_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             head_valid_d;
  logic             spare_valid_d;
  logic             data_enable;
  logic             data_clk;

  // HANDSHAKES
  assign req_ready = ready_q & rst_core_n;
  assign push = req_valid & req_ready;
  assign pop = head_valid_q & head_ready;
  assign head_load = ~head_valid_q | pop;

  // OCCUPANCY
  // The spare entry fills only while the head is held, and it empties into the head at the next load.
  assign head_valid_d = head_load ? (spare_valid_q | push) : head_valid_q;
  assign spare_valid_d = head_load ? 1'b0 : (spare_valid_q | push);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      ready_q <= cfg_loaded & ~spare_valid_d;
      head_valid_q <= head_valid_d;
      spare_valid_q <= spare_valid_d;
    end
  end

  // STATISTICS PULSES
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_request <= 1'b0;
      stat_rate_write <= 1'b0;
    end else begin
      stat_request <= push;
      stat_rate_write <= push & (req_data[REQ_OPCODE_LSB +: OPCODE_W] == OP_RATE);
    end
  end

  // REQUEST WORDS
  // The data registers load whatever is offered while their entry is free, so their enables
  // never wait for req_valid. The clock gate stops them while nothing is offered or held.
  assign data_enable = req_valid | spare_valid_q;

  cpa_clock_gate u_data_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );
  if (!FINE_CLOCK_GATES) begin : g_coarse_words
  always_ff @(posedge data_clk) begin
    if (head_load) begin
      head_data_q <= spare_valid_q ? spare_data_q : req_data;
    end
    if (!spare_valid_q) begin
      spare_data_q <= req_data;
    end
  end
  end
  assign head_valid = head_valid_q;
  assign head_data = head_data_q;

  // CHECKS
  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n && reset_seen) begin
      assert (!(push & spare_valid_q));
    end
  end

  // FINE CLOCK GATES
  // In C0 the head and spare words have gates of their own in place of the data gate. The head's opens on a
  // data cycle that loads it, and the spare's on a push that the head can't take. Both read the expander's
  // ready, which comes from a register.
  if (FINE_CLOCK_GATES) begin : g_fine
    logic head_clk;
    logic spare_clk;

    cpa_clock_gate u_head_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (data_enable & head_load),
      .test_mode (test_mode),
      .gated_clk (head_clk)
    );

    cpa_clock_gate u_spare_gate (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .enable    (req_valid & ready_q & ~head_load),
      .test_mode (test_mode),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data_q <= spare_valid_q ? spare_data_q : req_data;
    end

    always_ff @(posedge spare_clk) begin
      spare_data_q <= req_data;
    end
  end

endmodule
