package rrm_pkg;

  // sizing
  localparam int BANKS = 10;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SHARDS = 4;
  localparam int ROWS = 256;
  localparam int ROB_SLOTS = 64;
  localparam int MACROS = SHARDS * BANKS + 4;

  // field widths
  localparam int KEY_BITS = 192;
  localparam int FP_BITS = 24;
  localparam int CLASS_BITS = 4;
  localparam int EPOCH_BITS = 3;
  localparam int TAG_BITS = 6;
  localparam int WAY_BITS = 32;
  localparam int ROW_BITS = 4 * WAY_BITS;

  // key fields
  localparam int KEY_PORT_LSB = 128;
  localparam int KEY_CUSTOMER_LSB = 160;
  localparam int KEY_KIND_LSB = 172;
  localparam int HASHED_BITS = 172;

  // verdict and answer kinds
  localparam logic [1:0] WORD_VERDICT = 2'd0;
  localparam logic [1:0] WORD_DONE = 2'd1;
  localparam logic [1:0] WORD_BUSY = 2'd2;
  localparam logic [1:0] WORD_ERROR = 2'd3;

  // shard sizing
  localparam int WAYS = 4;
  localparam int ROW_INDEX_BITS = $clog2(ROWS);
  localparam int WINDOW_BITS = 3;
  localparam int PIPE_ENTRIES = 8;
  localparam int RESULT_SLOTS = 4;
  localparam int SHARD_CHAINS = 16;

endpackage
