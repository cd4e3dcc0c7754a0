// ============================================================================
// l2p_pkg.sv : sizes and codes shared by the l2p units
// ============================================================================
package l2p_pkg;

  // Sizes
  localparam int LANES         = 4;
  localparam int SLOTS         = 48;
  localparam int ENTRIES       = 16;
  localparam int REPLAY_DEPTH  = 64;
  localparam int HOLD_DEPTH    = 8;
  localparam int BANKS         = 12;
  localparam int EVICT_JOBS    = 2;

  localparam int LBA_BITS      = 32;
  localparam int SEG_BITS      = 24;
  localparam int PPA_BITS      = 28;
  localparam int TAG_BITS      = 8;
  localparam int SLOT_BITS     = 6;
  localparam int ENTRY_BITS    = 4;
  localparam int WORD_BITS     = 7;
  localparam int ROW_BITS      = 9;
  localparam int BANK_BITS     = 4;
  localparam int DATA_BITS     = 57;
  localparam int CODE_BITS     = 64;
  localparam int RING_BITS     = 9;
  localparam int PTR_BITS      = 10;

  localparam int FILL_BEATS    = 257;
  localparam int WB_BEATS      = 258;
  localparam int PIN_SLOT_MAX  = 24;

  // Command types
  localparam logic [1:0] CMD_LOOKUP = 2'd0;
  localparam logic [1:0] CMD_UPDATE = 2'd1;
  localparam logic [1:0] CMD_CONFIG = 2'd2;

  // Response codes
  localparam logic [1:0] ST_OK     = 2'd0;
  localparam logic [1:0] ST_CRC    = 2'd1;
  localparam logic [1:0] ST_ABORT  = 2'd2;
  localparam logic [1:0] ST_REJECT = 2'd3;

  // Lane operations from stage 1 to the map cache
  localparam logic [1:0] OP_READ   = 2'd0;
  localparam logic [1:0] OP_RMW    = 2'd1;
  localparam logic [1:0] OP_BYPASS = 2'd2;

  // Configuration addresses
  localparam logic [7:0] CFG_CONTROL        = 8'h00;
  localparam logic [7:0] CFG_ECC_INJECT     = 8'h01;
  localparam logic [7:0] CFG_STATUS         = 8'h02;
  localparam logic [7:0] CFG_CRC_ERRORS     = 8'h03;
  localparam logic [7:0] CFG_PROTOCOL_ERRS  = 8'h04;
  localparam logic [7:0] CFG_ECC_CORRECTED  = 8'h05;
  localparam logic [7:0] CFG_ECC_UNCORRECT  = 8'h06;
  localparam logic [7:0] CFG_REFUSED_OPENS  = 8'h07;
  localparam logic [7:0] CFG_FILL_ABORTS    = 8'h08;

endpackage
