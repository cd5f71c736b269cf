// ============================================================================
// trm_pkg.sv
// Shared widths, encodings and field positions
// ============================================================================

package trm_pkg;

  // ---------------------------------------------------------------------------
  // Queue depths
  // ---------------------------------------------------------------------------
  localparam int OQ_DEPTH      = 8;
  localparam int WDQ_DEPTH     = 16;
  localparam int RSP_DEPTH     = 2;
  localparam int CANDIDATES    = 4;
  localparam int ENGINE_LINES  = 3;

  // ---------------------------------------------------------------------------
  // Block-issued memory tags
  // ---------------------------------------------------------------------------
  localparam int TAG_BLOCK_BIT = 16;
  localparam int TAG_EPOCH_BIT = 15;

  localparam logic [2:0] KIND_TABLE_FETCH     = 3'd0;
  localparam logic [2:0] KIND_LINE_READ       = 3'd1;
  localparam logic [2:0] KIND_MIGRATION_WRITE = 3'd2;
  localparam logic [2:0] KIND_TABLE_WRITE     = 3'd3;

  // Table fetch index: bit 11 marks the engine's own fetch, bits 10:8 the
  // entry within the line, bits 4:0 the miss register
  localparam int FETCH_ENGINE_BIT = 11;

  // Sources of memory write data
  localparam logic [1:0] DATA_HOST   = 2'd0;
  localparam logic [1:0] DATA_ENGINE = 2'd1;
  localparam logic [1:0] DATA_TABLE  = 2'd2;

  localparam logic [1:0] MEM_READ  = 2'd0;
  localparam logic [1:0] MEM_WRITE = 2'd1;

  // ---------------------------------------------------------------------------
  // Remap entry and tag word
  // ---------------------------------------------------------------------------
  localparam int ENTRY_MAPPED     = 63;
  localparam int ENTRY_COMPRESSED = 62;
  localparam int ENTRY_COUNT_MSB  = 61;
  localparam int ENTRY_COUNT_LSB  = 58;

  localparam int TAGWORD_VALID    = 33;
  localparam int TAGWORD_TAG_MSB  = 32;
  localparam int TAGWORD_TAG_LSB  = 7;

  // ---------------------------------------------------------------------------
  // Pipeline operations
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_NONE    = 2'd0;
  localparam logic [1:0] OP_REQUEST = 2'd1;
  localparam logic [1:0] OP_FILL    = 2'd2;
  localparam logic [1:0] OP_UPDATE  = 2'd3;

  // ---------------------------------------------------------------------------
  // Replay wait reasons
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WAIT_NONE      = 2'd0;
  localparam logic [1:0] WAIT_FILL      = 2'd1;
  localparam logic [1:0] WAIT_MISS_SLOT = 2'd2;
  localparam logic [1:0] WAIT_MIGRATION = 2'd3;

  // ---------------------------------------------------------------------------
  // Per-line migration state
  // ---------------------------------------------------------------------------
  // Demotion: idle, read in flight, in page A, sent to the engine
  // Promotion: idle, in page B, written out to the new frame
  localparam logic [1:0] LINE_IDLE     = 2'd0;
  localparam logic [1:0] LINE_READING  = 2'd1;
  localparam logic [1:0] LINE_ARRIVED  = 2'd2;
  localparam logic [1:0] LINE_SENT     = 2'd3;

  localparam logic [1:0] LINE_IN_B     = 2'd2;
  localparam logic [1:0] LINE_WRITTEN  = 2'd3;

endpackage
