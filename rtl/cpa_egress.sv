// Egress retiming for one L2 slice, with a two-entry skid buffer ahead of the output register.
module cpa_egress
  import cpa_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            test_mode,
  input  logic            bank_valid,
  output logic            bank_ready,
  input  logic [L2_W-1:0] bank_data,
  output logic            l2_valid,
  input  logic            l2_ready,
  output logic [L2_W-1:0] l2_data,
  output logic            l2_taken    // one pulse a word taken by the slice, a cycle late
);

  logic            bank_ready_q;
  logic            out_valid_q;
  logic [L2_W-1:0] out_data_q;
  logic [L2_W-1:0] skid_data_q [2];
  logic            skid_write_q;        // slot of the next push
  logic            skid_read_q;         // slot of the oldest word
  logic [1:0]      skid_count_q;
  logic            taken_q;
  logic            push;
  logic            pop;
  logic            out_load;
  logic            skid_empty;
  logic            skid_to_out;
  logic            push_to_skid;
  logic            out_valid_d;
  logic [1:0]      skid_count_d;
  logic            skid_clk;
  logic            out_clk;
  logic            out_enable;

  // HANDSHAKES
  // l2_ready reaches the output register's load enable without a register, so the slice can take
  // one word a cycle. The bank side sees only the registered ready.
  assign l2_valid = out_valid_q & rst_core_n;
  assign pop = l2_valid & l2_ready;
  assign push = bank_valid & bank_ready_q;
  assign out_load = ~out_valid_q | pop;

  // OCCUPANCY
  assign skid_empty = skid_count_q == 2'd0;
  assign skid_to_out = out_load & ~skid_empty;
  assign push_to_skid = push & ~(out_load & skid_empty);
  assign out_valid_d = out_load ? (~skid_empty | push) : out_valid_q;
  assign skid_count_d = skid_count_q + {1'b0, push_to_skid} - {1'b0, skid_to_out};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      bank_ready_q <= 1'b0;
      out_valid_q <= 1'b0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      bank_ready_q <= skid_count_d != 2'd2;
      out_valid_q <= out_valid_d;
      skid_write_q <= skid_write_q ^ push_to_skid;
      skid_read_q <= skid_read_q ^ skid_to_out;
      skid_count_q <= skid_count_d;
    end
  end

  always_ff @(posedge clk_core) begin
    taken_q <= pop;
  end

  // SKID BUFFER
  // Every push writes the free slot at the write pointer, so the data enables do not depend on
  // l2_ready. A word that goes straight to the output register leaves the pointer where it is.
  cpa_clock_gate u_skid_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (push),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );
  if (!FINE_CLOCK_GATES) begin : g_coarse_skid
  always_ff @(posedge skid_clk) begin
    if (push & ~skid_write_q) begin
      skid_data_q[0] <= bank_data;
    end
    if (push & skid_write_q) begin
      skid_data_q[1] <= bank_data;
    end
  end
  end
  // OUTPUT REGISTER
  assign out_enable = push | ~skid_empty;

  cpa_clock_gate u_out_gate (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .enable    (out_enable),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      out_data_q <= skid_empty ? bank_data : skid_data_q[skid_read_q];
    end
  end

  assign bank_ready = bank_ready_q;
  assign l2_data = out_data_q;
  assign l2_taken = taken_q;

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
      assert (!(push & (skid_count_q == 2'd2)));
      assert (skid_empty | out_valid_q);
    end
  end

  // FINE CLOCK GATES
  // In C0 each skid slot has a gate of its own, opened by a push to the slot under the write pointer. A stream
  // that passes straight to the output register then clocks one slot only.
  if (FINE_CLOCK_GATES) begin : g_fine
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic            slot_clk;
      logic [L2_W-1:0] word_q;

      cpa_clock_gate u_slot_gate (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .enable    (push & (skid_write_q == 1'(slot))),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        word_q <= bank_data;
      end

      assign skid_data_q[slot] = word_q;
    end
  end

endmodule
