// ============================================================================
// rce_pkg.sv           Shared sizes, field positions and encodings
// ============================================================================

`ifndef RCE_LANES
`define RCE_LANES 16
`endif

package rce_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES          = `RCE_LANES;
  localparam int SLICES         = 4;
  localparam int PORTS          = 4;
  localparam int OPS            = 64;
  localparam int SOURCES        = 64;
  localparam int LINES          = 8;
  localparam int DATA_W         = 512;
  localparam int DESC_W         = 64;
  localparam int ELEMS          = DATA_W / 32;
  localparam int WORDS          = 128;
  localparam int PARK_ENTRIES   = 32;
  localparam int QUEUE_DEPTH    = 8;
  localparam int RESULT_ENTRIES = 8;
  localparam int RESULT_QUEUE   = 8;
  localparam int SCAN_CHAINS    = 8;
  localparam int TOP_CHAINS     = 10;

  localparam int OP_W     = 6;
  localparam int RANK_W   = 6;
  localparam int LINE_W   = 3;
  localparam int ADDR_W   = 7;
  localparam int ENTRY_W  = 3;
  localparam int SLOT_W   = 3;

  // ==========================================================================
  // Handler descriptor (hN_desc)
  // ==========================================================================
  localparam int DESC_OP_LO    = 0;
  localparam int DESC_RANK_LO  = 6;
  localparam int DESC_LINE_LO  = 12;
  localparam int DESC_LAST     = 15;
  localparam int DESC_DTYPE_LO = 16;

  localparam logic [1:0] DTYPE_INT32 = 2'd0;
  localparam logic [1:0] DTYPE_FP32  = 2'd1;

  // ==========================================================================
  // Result descriptor (res_desc)
  // ==========================================================================
  localparam int RES_OP_LO    = 0;
  localparam int RES_LINE_LO  = 12;
  localparam int RES_LAST     = 15;
  localparam int RES_DTYPE_LO = 16;
  localparam int RES_FAILED   = 18;

  // ==========================================================================
  // Port beat bundle: port station to sequencer
  // ==========================================================================
  localparam int BEAT_OP_LO     = 512;
  localparam int BEAT_RANK_LO   = 518;
  localparam int BEAT_LINE_LO   = 524;
  localparam int BEAT_LAST      = 527;
  localparam int BEAT_FP        = 528;
  localparam int BEAT_MALFORMED = 529;
  localparam int BEAT_W         = 530;

  // ==========================================================================
  // Slice command bundle: sequencer to slice
  // ==========================================================================
  localparam int CMD_ADDR_LO    = 512;
  localparam int CMD_FP         = 519;
  localparam int CMD_KIND_LO    = 520;
  localparam int CMD_CAPTURE    = 522;
  localparam int CMD_ENTRY_LO   = 523;
  localparam int CMD_PULL       = 526;
  localparam int CMD_PULL_LO    = 527;
  localparam int CMD_SLOT_LO    = 530;
  localparam int CMD_W          = 533;

  localparam logic [1:0] KIND_ADD   = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_KEEP  = 2'd2;

  // ==========================================================================
  // Drain bundle: slice to sequencer
  // ==========================================================================
  localparam int DRAIN_SLOT_LO  = 512;
  localparam int DRAIN_W        = 515;

  // ==========================================================================
  // Configuration request: APB block to sequencer
  // ==========================================================================
  localparam logic [2:0] CFG_READ   = 3'd0;
  localparam logic [2:0] CFG_WRITE  = 3'd1;
  localparam logic [2:0] CFG_ARM    = 3'd2;
  localparam logic [2:0] CFG_DISARM = 3'd3;

  // ==========================================================================
  // Error kinds
  // ==========================================================================
  localparam logic [2:0] ERR_MALFORMED = 3'd0;
  localparam logic [2:0] ERR_SEQUENCE  = 3'd1;
  localparam logic [2:0] ERR_NOT_ARMED = 3'd2;
  localparam logic [2:0] ERR_DTYPE     = 3'd3;
  localparam logic [2:0] ERR_RANK      = 3'd4;
  localparam logic [2:0] ERR_DUPLICATE = 3'd5;
  localparam logic [2:0] ERR_REMOVED   = 3'd6;

endpackage
