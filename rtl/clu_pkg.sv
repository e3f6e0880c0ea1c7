// Shared sizes, record layouts and register map of Meltwater-CLU
package clu_pkg;

  // Matrix and strips
  localparam int STRIPS = 4;
  localparam int STRIP_COLS = 32;
  localparam int COLS = STRIPS * STRIP_COLS;
  localparam int TOT_W = 4;
  localparam int ROW_W = 10;

  // Open-cluster table depth of each strip, legal from 10 to 16
  localparam int OPEN_DEPTH = 10;
  localparam int ENTRY_W = 4;

  // At most 16 runs or window groups fit in 32 columns
  localparam int MAX_RUNS = STRIP_COLS / 2;

  // Close queue: one row can produce 16 records at any depth
  localparam int CLOSE_DEPTH = 16;

  // Top queues
  localparam int CAPTURE_DEPTH = 8;
  localparam int LINK_DEPTH = 8;
  localparam int JOIN_GROUPS = STRIPS * OPEN_DEPTH;
  localparam int GROUP_W = $clog2(JOIN_GROUPS);

  // Strip record on clo_data, strip-local columns
  localparam int SUM_W = 12;
  localparam int LCOL_W = 5;
  localparam int CLO_W = 61;

  typedef struct packed {
    logic overflow;
    logic [LCOL_W-1:0] max_col;
    logic [LCOL_W-1:0] min_col;
    logic [SUM_W-1:0] sum;
    logic [TOT_W-1:0] q_last;
    logic [LCOL_W-1:0] last_row_col;
    logic [ROW_W-1:0] last_row;
    logic [TOT_W-1:0] q_first;
    logic [LCOL_W-1:0] first_row_col;
    logic [ROW_W-1:0] first_row;
  } strip_record_t;

  // Kept record on rd_data
  localparam int GCOL_W = 7;
  localparam int ANGLE_W = 7;

  typedef struct packed {
    logic [ROW_W-1:0] first_row;
    logic [GCOL_W-1:0] first_col;
    logic [GCOL_W-1:0] width_m1;
    logic [ROW_W-1:0] length_m1;
    logic [SUM_W-1:0] sum;
    logic [TOT_W-1:0] q_first;
    logic [TOT_W-1:0] q_last;
    logic [ANGLE_W-1:0] angle;
    logic split;
    logic overflow;
    logic joined;
  } cluster_record_t;

  // Shape table
  localparam int SHAPE_ADDR_W = 10;
  localparam int SHAPE_DATA_W = 8;
  localparam int RATIO_W = 10;

  // Record buffer
  localparam int BUF_DEPTH = 512;
  localparam int BUF_ADDR_W = 9;

  // Register map, byte addresses
  localparam logic [15:0] REG_CONTROL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_RATIO_LO = 16'h0008;
  localparam logic [15:0] REG_RATIO_HI = 16'h000C;
  localparam logic [15:0] REG_BUF_THRESHOLD = 16'h0010;
  localparam logic [15:0] REG_BUF_LEVEL = 16'h0014;
  localparam logic [15:0] REG_ROWS = 16'h0020;
  localparam logic [15:0] REG_CLOSED = 16'h0024;
  localparam logic [15:0] REG_KEPT = 16'h0028;
  localparam logic [15:0] REG_REJECTED = 16'h002C;
  localparam logic [15:0] REG_OVERFLOWS = 16'h0030;
  localparam logic [15:0] REG_DROPPED = 16'h0034;
  localparam logic [15:0] REG_SPLITS = 16'h0038;
  localparam logic [15:0] SHAPE0_BASE = 16'h1000;
  localparam logic [15:0] SHAPE1_BASE = 16'h2000;

  // Lowest set bit of a word of up to 16 bits
  // Each bit is kept unless any bit below it is set, and each of those ORs
  // is built as a tree of its own. Written as x & (~x + 1), the same word
  // became a carry chain of one gate per bit after synthesis.
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] picked;
    for (int i = 0; i < 16; i++) begin
      picked[i] = bits[i] && !(|(bits & ((16'd1 << i) - 16'd1)));
    end
    return picked;
  endfunction

  localparam logic [RATIO_W-1:0] RATIO_LO_RESET = '0;
  localparam logic [RATIO_W-1:0] RATIO_HI_RESET = '1;
  localparam logic [BUF_ADDR_W:0] BUF_THRESHOLD_RESET = 10'd448;

endpackage
