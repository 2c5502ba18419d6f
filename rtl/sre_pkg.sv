// Plinth-SRE shared parameters

package sre_pkg;

  // sizing
  localparam int SLOTS = 8;
  localparam int LANES = 4;
  localparam int ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int SUM_MACROS = SLOTS / 2;
  localparam int LANE_MACROS = 1 + SUM_MACROS;
  localparam int ALL_MACROS = LANES + LANES * LANE_MACROS;

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_PORTS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // credits
  localparam int OP_QUEUE = 4;
  localparam int FL_CREDITS = 3;

  // flit widths
  localparam int ING_BITS = 128;
  localparam int EGR_BITS = 192;
  localparam int TAG_BITS = 14;
  localparam int JOB_BITS = 8;
  localparam int ADDR_BITS = 24;
  localparam int MAX_INGRESS_WEIGHT = 4;

  // directory entry
  localparam int COUNT_BITS = 6;
  localparam int DIR_BITS = JOB_BITS + TAG_BITS + 2 * COUNT_BITS;
  localparam int JOB_ENTRIES = 16;

  // op kinds
  typedef enum logic [1:0] {
    OP_ALLOC = 2'd0,
    OP_HIT = 2'd1,
    OP_CONFLICT = 2'd2,
    OP_DRAIN = 2'd3
  } op_kind_t;

  // special values
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

endpackage
