// ============================================================================
// mss_pkg.sv : Tonale-MSS shared constants and types
// ============================================================================

package mss_pkg;

  // ---------------------------------------------------------------------------
  // Event opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP         = 4'h0;
  localparam logic [3:0] OP_ALIGN       = 4'h1;
  localparam logic [3:0] OP_CAPTURE_NEW = 4'h2;
  localparam logic [3:0] OP_CAPTURE_ADD = 4'h3;
  localparam logic [3:0] OP_SOURCE      = 4'h4;

  // ---------------------------------------------------------------------------
  // Trigger kinds held in the queue
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_CAPTURE_NEW = 2'd0;
  localparam logic [1:0] KIND_CAPTURE_ADD = 2'd1;
  localparam logic [1:0] KIND_SOURCE      = 2'd2;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int QUEUE_DEPTH   = 8;
  localparam int BUSY_LEVEL    = 3;    // busy while fewer than six entries are free
  localparam int SRC_MIN_LEAD  = 14;   // earliest index the source path can still meet

  // ---------------------------------------------------------------------------
  // Bus map, offsets inside a channel slot
  // ---------------------------------------------------------------------------
  localparam logic [31:0] BLOCK_ID = 32'h4d53_5301;

  localparam logic [9:0] REG_RATIO_FRAC = 10'h000;
  localparam logic [9:0] REG_RATIO_INT  = 10'h004;
  localparam logic [9:0] REG_LEAD       = 10'h008;
  localparam logic [9:0] REG_GAIN       = 10'h00c;
  localparam logic [9:0] REG_OFFSET     = 10'h010;
  localparam logic [9:0] REG_CAP_LEN    = 10'h014;
  localparam logic [9:0] REG_SRC_START  = 10'h018;
  localparam logic [9:0] REG_SRC_STEP   = 10'h01c;
  localparam logic [9:0] REG_SRC_LEN    = 10'h020;

  localparam logic [9:0] REG_STATUS     = 10'h100;
  localparam logic [9:0] REG_FLAGS      = 10'h104;
  localparam logic [9:0] REG_DROP_COUNT = 10'h108;
  localparam logic [9:0] REG_RESIDUAL   = 10'h10c;
  localparam logic [9:0] REG_LAST_FIRE  = 10'h110;
  localparam logic [9:0] REG_ALIGN_IDX  = 10'h114;
  localparam logic [9:0] REG_CAP_COUNT  = 10'h118;
  localparam logic [9:0] REG_SRC_COUNT  = 10'h11c;

  // FLAGS bits
  localparam int FLAG_QUEUE_DROP     = 0;
  localparam int FLAG_UNALIGNED_DROP = 1;
  localparam int FLAG_LATE           = 2;
  localparam int FLAG_SMP_RESET      = 3;
  localparam int FLAG_VEC_RESET      = 4;
  localparam int FLAG_ALIGN_REJECT   = 5;
  localparam int FLAG_DAC_LATE       = 6;

endpackage
