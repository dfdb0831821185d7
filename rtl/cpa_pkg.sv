// Shared sizes, opcodes and word formats of the coarse-pixel atomic unit.
package cpa_pkg;

  // SIZES
  localparam int PENDING_ENTRIES = 32;        // pending table entries a bank, 16 to 32
  localparam int ENTRY_W = $clog2(PENDING_ENTRIES);
  localparam int BANKS = 4;
  localparam int SAMPLE_CREDITS = 8;          // bank input FIFO depth
  localparam int LANE_REQUESTS = 8;           // expanded requests in the lane buffer
  localparam int LANE_QUEUE = 4;              // sample masks queued for each bank lane
  localparam int MAX_SAMPLES = 64;

  // WORD WIDTHS
  localparam int REQ_W = 128;
  localparam int SMP_W = 64;
  localparam int L2_W = 80;
  localparam int ADDR_W = 30;                 // word address
  localparam int LOCAL_ADDR_W = 28;           // bank-local word address
  localparam int OPERAND_W = 32;
  localparam int OPCODE_W = 4;
  localparam int COUNT_W = 10;                // combine count, RAM and L2 port alike
  localparam int OPERAND_RAM_W = 46;
  localparam int CONFLICT_RAM_W = 64;
  localparam int COORD_W = 14;
  localparam int PITCH_W = 16;

  // SCAN CHAINS
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int EXPANDER_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_AHB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + EXPANDER_SCAN_CHAINS
                               + TOP_CORE_SCAN_CHAINS + TOP_AHB_SCAN_CHAINS;

  // OPCODES
  localparam logic [3:0] OP_ADD   = 4'd0;
  localparam logic [3:0] OP_AND   = 4'd1;
  localparam logic [3:0] OP_OR    = 4'd2;
  localparam logic [3:0] OP_XOR   = 4'd3;
  localparam logic [3:0] OP_SMIN  = 4'd4;
  localparam logic [3:0] OP_SMAX  = 4'd5;
  localparam logic [3:0] OP_UMIN  = 4'd6;
  localparam logic [3:0] OP_UMAX  = 4'd7;
  localparam logic [3:0] OP_STORE = 4'd8;
  localparam logic [3:0] OP_FADD  = 4'd9;
  localparam logic [3:0] OP_FMIN  = 4'd10;
  localparam logic [3:0] OP_FMAX  = 4'd11;
  localparam logic [3:0] OP_RATE  = 4'd12;    // in-band rate write, no samples

  // REQUEST WORD
  localparam int REQ_COVERAGE_LSB = 0;        // [63:0]
  localparam int REQ_OPERAND_LSB = 64;        // [95:64]
  localparam int REQ_X_LSB = 96;              // [109:96]
  localparam int REQ_Y_LSB = 110;             // [123:110]
  localparam int REQ_OPCODE_LSB = 124;        // [127:124]

  // SAMPLE WORD
  localparam int SMP_OPERAND_LSB = 0;         // [31:0]
  localparam int SMP_ADDR_LSB = 32;           // [59:32]
  localparam int SMP_OPCODE_LSB = 60;         // [63:60]

  // OPERAND RAM WORD
  localparam int ORAM_OPERAND_LSB = 0;        // [31:0]
  localparam int ORAM_OPCODE_LSB = 32;        // [35:32]
  localparam int ORAM_COUNT_LSB = 36;         // [45:36]

  // L2 WORD
  localparam int L2_OPERAND_LSB = 0;          // [31:0]
  localparam int L2_OPCODE_LSB = 32;          // [35:32]
  localparam int L2_ADDR_LSB = 36;            // [65:36]
  localparam int L2_COUNT_LSB = 66;           // [75:66]
  localparam int L2_PARITY_LSB = 76;          // [79:76]
  localparam int L2_PARITY_GROUP = 19;        // data bits under each parity bit

  function automatic logic is_reserved_opcode(input logic [3:0] opcode);
    return opcode > OP_RATE;
  endfunction

  // STEPPING
  // Fine clock gates of the C0 stepping. A0 and B0 build without the define, to the netlists they had before.
  // Those netlists carry source line numbers, so the C0 code stands at the end of each module and leaves the
  // other lines in place, and a port that only C0 needs is declared under the define.
`ifdef CPA_FINE_CLOCK_GATES
  localparam bit FINE_CLOCK_GATES = 1'b1;
`else
  localparam bit FINE_CLOCK_GATES = 1'b0;
`endif

endpackage
