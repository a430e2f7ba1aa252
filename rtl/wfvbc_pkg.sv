// Shared sizes, codes and field positions of the extent-map cache.
package wfvbc_pkg;

  // SIZING
  localparam int IN_FLIGHT = 8;               // entries in flight per bank, 8 to 12
  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int POOL_ENTRIES = 1024;
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = 32;

  // FIELD WIDTHS
  localparam int OP_W = 2;
  localparam int TAG_W = 8;
  localparam int VOLUME_W = 12;
  localparam int EXTENT_W = 24;
  localparam int GEN_W = 12;
  localparam int PBN_W = 36;
  localparam int SET_W = 7;
  localparam int WAY_W = 2;
  localparam int INDEX_W = 10;
  localparam int STATUS_W = 4;
  localparam int FREE_COUNT_W = 11;

  localparam int REQ_W = 112;
  localparam int RESP_W = 72;
  localparam int BANK_REQ_W = 102;
  localparam int BANK_RESP_W = 70;
  localparam int DMA_W = 576;
  localparam int RING_W = 16;

  // OPERATIONS
  localparam logic [OP_W-1:0] OP_LOOKUP = 2'd0;
  localparam logic [OP_W-1:0] OP_FILL = 2'd1;
  localparam logic [OP_W-1:0] OP_FORK = 2'd2;
  localparam logic [OP_W-1:0] OP_INVALIDATE = 2'd3;

  // STATUS CODES
  localparam logic [STATUS_W-1:0] ST_HIT = 4'd0;
  localparam logic [STATUS_W-1:0] ST_MISS = 4'd1;
  localparam logic [STATUS_W-1:0] ST_FILLED = 4'd2;
  localparam logic [STATUS_W-1:0] ST_EXISTS = 4'd3;
  localparam logic [STATUS_W-1:0] ST_FULL = 4'd4;
  localparam logic [STATUS_W-1:0] ST_UPDATED = 4'd5;
  localparam logic [STATUS_W-1:0] ST_FORKED = 4'd6;
  localparam logic [STATUS_W-1:0] ST_STALE = 4'd7;
  localparam logic [STATUS_W-1:0] ST_INVALIDATED = 4'd8;
  localparam logic [STATUS_W-1:0] ST_ERROR = 4'd9;

  // REQUEST WORD AT THE TOP PORT
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_TAG_LSB = 2;
  localparam int REQ_VOLUME_LSB = 10;
  localparam int REQ_EXTENT_LSB = 22;
  localparam int REQ_GEN_LSB = 46;
  localparam int REQ_PBN_LSB = 58;
  localparam int REQ_RESERVED_LSB = 94;

  // BANK REQUEST WORD (top request fields, then set and error flag)
  localparam int BREQ_SET_LSB = 94;
  localparam int BREQ_ERROR_BIT = 101;

  // RESPONSE WORD
  localparam int RESP_TAG_LSB = 0;
  localparam int RESP_STATUS_LSB = 8;
  localparam int RESP_PBN_LSB = 12;
  localparam int RESP_BIRTH_LSB = 48;
  localparam int RESP_VERSION_LSB = 60;

  // TAG ENTRY, 64-BIT SRAM WORD
  typedef struct packed {
    logic [63-1-VOLUME_W-EXTENT_W-INDEX_W-GEN_W:0] unused;
    logic [GEN_W-1:0] head_birth;
    logic [INDEX_W-1:0] head_index;
    logic [EXTENT_W-1:0] extent;
    logic [VOLUME_W-1:0] volume;
    logic valid;
  } tag_entry_t;

  // VERSION ENTRY, 64-BIT SRAM WORD
  typedef struct packed {
    logic [63-PBN_W-GEN_W-INDEX_W-1:0] unused;
    logic link_valid;
    logic [INDEX_W-1:0] link;
    logic [GEN_W-1:0] birth;
    logic [PBN_W-1:0] pbn;
  } version_entry_t;

endpackage
