// Footprint queue, bank credits and output register of one bank lane.
module cpa_expander_egress
  import cpa_pkg::*;
(
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic [SMP_W-1:0] sample_word,
  output logic             room,              // a sample picked at this edge will find space
  output logic             read_pending,
  output logic             smp_valid,
  output logic [SMP_W-1:0] smp_data,
  input  logic             smp_credit
);

  localparam int DEPTH = 128;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int FILL_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(SAMPLE_CREDITS + 1);

  logic                 credit_in_q;
  logic [CREDIT_W-1:0]  credit_q;
  logic [FILL_W-1:0]   count_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic                 read_pending_q;
  logic                 available;
  logic                 queue_empty;
  logic                 send_new;
  logic                 queue_write;
  logic                 queue_read;
  logic                 consume;
  logic [SMP_W-1:0]     queue_data;

  // SEND DECISION
  // A read takes its credit when it is issued, so the word it returns is sent in the next cycle without a
  // second check. A new sample goes straight to the output register only when nothing older is queued or in
  // flight from the RAM.
  assign available = (credit_q != '0) | credit_in_q;
  assign queue_empty = (count_q == '0);
  assign send_new = sample_valid & ~read_pending_q & queue_empty & available;
  assign queue_write = sample_valid & ~send_new;
  assign queue_read = ~queue_empty & available;
  assign consume = send_new | queue_read;
  assign room = (count_q <= FILL_W'(DEPTH - 2));
  assign read_pending = read_pending_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
      credit_q <= CREDIT_W'(SAMPLE_CREDITS);
      count_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_pending_q <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      credit_in_q <= smp_credit;
      credit_q <= credit_q + CREDIT_W'(credit_in_q) - CREDIT_W'(consume);
      count_q <= count_q + FILL_W'(queue_write) - FILL_W'(queue_read);
      write_pointer_q <= write_pointer_q + POINTER_W'(queue_write);
      read_pointer_q <= read_pointer_q + POINTER_W'(queue_read);
      read_pending_q <= queue_read;
      smp_valid <= send_new | read_pending_q;
    end
  end

  // FOOTPRINT QUEUE
  // The write row equals the read row only when the queue is empty, and an empty queue is not read.
  cpa_footprint_ram u_footprint_ram (
    .clk          (clk),
    .read_enable  (queue_read),
    .read_addr    (read_pointer_q),
    .read_data    (queue_data),
    .write_enable (queue_write),
    .write_addr   (write_pointer_q),
    .write_data   (sample_word)
  );

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (send_new | read_pending_q) begin
      smp_data <= read_pending_q ? queue_data : sample_word;
    end
  end

  // CHECKS
  // Flops may start in any state, so the checks wait for the first reset.
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (credit_q <= CREDIT_W'(SAMPLE_CREDITS));
      assert (!(queue_write && count_q == FILL_W'(DEPTH)));
      assert (!(queue_read && queue_write && read_pointer_q == write_pointer_q));
    end
  end

endmodule
