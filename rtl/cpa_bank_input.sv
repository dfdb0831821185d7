// Bank input FIFO: a head register at the west edge and seven slots behind it.
module cpa_bank_input
  import cpa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             smp_valid,
  input  logic [SMP_W-1:0] smp_data,
  output logic             smp_credit,
  output logic             head_valid,
  output logic [SMP_W-1:0] head_word,
  input  logic             pop                 // head taken by the lookup at this edge
);

  localparam int SLOTS = SAMPLE_CREDITS - 1;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int FILL_W = $clog2(SLOTS + 1);

  logic                  head_valid_q;
  logic [SMP_W-1:0]      head_q;
  logic [SMP_W-1:0]      slot_q [SLOTS];
  logic [SLOT_W-1:0]     write_ptr_q;
  logic [SLOT_W-1:0]     read_ptr_q;
  logic [FILL_W-1:0]     count_q;
  logic                  credit_q;
  logic                  head_open;
  logic                  slots_empty;
  logic                  to_head;
  logic                  to_slot;
  logic                  from_slot;
  logic                  head_load;
  logic                  head_clk;

  // HEAD AND SLOT CHOICE
  // A sample goes straight into the head register when nothing waits ahead of it, so an idle bank
  // looks it up in the cycle after it arrives.
  assign head_open = ~head_valid_q | pop;
  assign slots_empty = count_q == '0;
  assign to_head = smp_valid & head_open & slots_empty;
  assign to_slot = smp_valid & ~to_head;
  assign from_slot = head_open & ~slots_empty;
  assign head_load = to_head | from_slot;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] ptr);
    return (ptr == SLOT_W'(SLOTS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid_q <= smp_valid | ~slots_empty;
      end
      if (to_slot) begin
        write_ptr_q <= next_slot(write_ptr_q);
      end
      if (from_slot) begin
        read_ptr_q <= next_slot(read_ptr_q);
      end
      count_q <= count_q + FILL_W'(to_slot) - FILL_W'(from_slot);
      credit_q <= pop;
    end
  end

  // SLOTS
  // Each slot has its own clock gate, opened by the port's valid, so the late sample only meets the
  // gate's enable.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic             slot_clk;
    logic [SMP_W-1:0] word_q;

    cpa_clock_gate u_slot_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (smp_valid & (write_ptr_q == SLOT_W'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word_q <= smp_data;
    end

    assign slot_q[s] = word_q;
  end

  // HEAD REGISTER
  // The gate opens for any sample that could reach the head, and the register loads on head_load. The
  // lookup's pop, which ends the single-cycle lookup, so meets only the register's data enable and not the
  // gate, which sits about 110 ps ahead of its registers in the tree.
  cpa_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (smp_valid | ~slots_empty),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      head_q <= slots_empty ? smp_data : slot_q[read_ptr_q];
    end
  end

  assign head_valid = head_valid_q;
  assign head_word = head_q;
  assign smp_credit = credit_q;

  // CHECKS
  // The expander holds eight credits, so a sample never meets a full FIFO.
  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(to_slot && count_q == FILL_W'(SLOTS) && !from_slot));
      assert (!(pop && !head_valid_q));
      assert (!(head_load && !(smp_valid || !slots_empty)));
    end
  end

endmodule
