// ============================================================================
// kgu_pkg.sv
// Sizes and field positions of Galliwasp-KGU
// ============================================================================

package kgu_pkg;

  // Header window depth, set after the first synthesis (48 to 96)
  localparam int WINDOW_BYTES_DEFAULT = 48;

  // Packet and context sizes
  localparam int CONTEXTS       = 256;
  localparam int CONTEXT_BITS   = 8;
  localparam int GEN_BITS       = 4;
  localparam int SLOTS          = 4;
  localparam int SLOT_BITS      = 2;
  localparam int PROFILES       = 64;
  localparam int PROFILE_BITS   = 6;
  localparam int KEY_BYTES      = 40;
  localparam int KEY_BITS       = 320;
  localparam int BEAT_BYTES     = 32;
  localparam int MAX_BEATS      = 3;
  localparam int META_BITS      = 64;
  localparam int TIME_BITS      = 15;
  localparam int TIMEOUT_BITS   = 14;
  localparam int DRAIN_BITS     = 16;
  localparam int FIFO_DEPTH     = 8;

  // Template line: five 128-bit words
  localparam int TPL_WORDS      = 5;
  localparam int TPL_WORD_BITS  = 128;
  localparam int TPL_BITS       = 640;
  localparam int TPL_FIELD_BITS = 15;
  localparam int SRC_BITS       = 7;
  localparam int TPL_TYPE_LSB   = 600;
  localparam int TPL_TARGET_LSB = 608;
  localparam int TYPE_BITS      = 8;
  localparam int TARGET_BITS    = 32;

  // Request word
  localparam int REQ_BITS        = 384;
  localparam int REQ_TYPE_LSB    = 320;
  localparam int REQ_TARGET_LSB  = 328;
  localparam int REQ_CONTEXT_LSB = 360;
  localparam int REQ_SLOT_LSB    = 368;
  localparam int REQ_GEN_LSB     = 370;
  localparam int REQ_PROFILE_LSB = 374;

  // Response word
  localparam int RSP_BITS        = 80;
  localparam int RESULT_BITS     = 64;
  localparam int RSP_STATUS_LSB  = 64;
  localparam int RSP_CONTEXT_LSB = 66;
  localparam int RSP_SLOT_LSB    = 74;
  localparam int RSP_GEN_LSB     = 76;

  // Merged result
  localparam int RES_BITS        = 320;
  localparam int RES_STATUS_BITS = 8;

  // Slot outcome codes on res_status
  localparam logic [1:0] OUTCOME_NONE   = 2'b00;
  localparam logic [1:0] OUTCOME_FAILED = 2'b01;
  localparam logic [1:0] OUTCOME_MISS   = 2'b10;
  localparam logic [1:0] OUTCOME_HIT    = 2'b11;

  // Register ring
  localparam int RING_BITS              = 32;
  localparam logic [15:0] REG_LINE0          = 16'h0000;
  localparam logic [15:0] REG_TEMPLATE_WRITE = 16'h0004;
  localparam logic [15:0] REG_LOOKUP_ENABLE  = 16'h0005;
  localparam logic [15:0] REG_TIMEOUT        = 16'h0006;
  localparam logic [15:0] REG_DRAIN          = 16'h0007;
  localparam logic [15:0] REG_DROP_COUNT     = 16'h0008;
  localparam logic [15:0] REG_TIMEOUT_COUNT  = 16'h0009;
  localparam logic [15:0] REG_STATUS         = 16'h000A;
  localparam logic [TIMEOUT_BITS-1:0] TIMEOUT_DEFAULT = 14'd2048;
  localparam logic [DRAIN_BITS-1:0]   DRAIN_DEFAULT   = 16'd4096;

  // Handover line kinds
  localparam logic [1:0] LINE_TEMPLATE = 2'd0;
  localparam logic [1:0] LINE_ENABLE   = 2'd1;
  localparam logic [1:0] LINE_TIMEOUT  = 2'd2;
  localparam logic [1:0] LINE_DRAIN    = 2'd3;

endpackage
