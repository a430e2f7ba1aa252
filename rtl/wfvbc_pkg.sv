// Shared sizes, codes and field positions of the extent-map cache.
package wfvbc_pkg;

  // SIZING
  localparam int IN_FLIGHT = 12;               // entries in flight per bank, 8 to 12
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

  // BANK REQUEST AND RESPONSE WORDS
  typedef struct packed {
    logic error;
    logic [SET_W-1:0] set;
    logic [PBN_W-1:0] pbn;
    logic [GEN_W-1:0] gen;
    logic [EXTENT_W-1:0] extent;
    logic [VOLUME_W-1:0] volume;
    logic [TAG_W-1:0] tag;
    logic [OP_W-1:0] op;
  } bank_req_t;

  typedef struct packed {
    logic [INDEX_W-1:0] index;
    logic [GEN_W-1:0] birth;
    logic [PBN_W-1:0] pbn;
    logic [STATUS_W-1:0] status;
    logic [TAG_W-1:0] tag;
  } bank_resp_t;

  // POOL STAGE ACTIONS
  localparam int ACTION_W = 3;
  localparam logic [ACTION_W-1:0] POOL_NONE = 3'd0;     // answer only
  localparam logic [ACTION_W-1:0] POOL_WALK = 3'd1;     // walk from the head
  localparam logic [ACTION_W-1:0] POOL_APPEND = 3'd2;   // walk, then append at the tail
  localparam logic [ACTION_W-1:0] POOL_WRITE = 3'd3;    // write one new version
  localparam logic [ACTION_W-1:0] POOL_UPDATE = 3'd4;   // rewrite the head PBN
  localparam logic [ACTION_W-1:0] POOL_EVICT = 3'd5;    // replace the victim head
  localparam logic [ACTION_W-1:0] POOL_FREE = 3'd6;     // hand the chain to the walker

  // POOL QUEUE ENTRY
  typedef struct packed {
    logic [ACTION_W-1:0] action;
    logic [STATUS_W-1:0] status;
    logic [TAG_W-1:0] tag;
    logic [GEN_W-1:0] gen;               // walk limit, or birth of the new version
    logic [PBN_W-1:0] pbn;
    logic [INDEX_W-1:0] head;
    logic [INDEX_W-1:0] alloc;
    logic link_valid;                    // new version links to head
  } pool_op_t;

  localparam int PREFETCH_DEPTH = 4;      // prefetched free indices per bank

  // POINTER AND COUNTER WIDTHS
  function automatic int ceil_log2(input int value);
    int width;
    width = 0;
    while ((1 << width) < value)
      width = width + 1;
    return width;
  endfunction

  // REGISTER RING
  localparam int RING_ADDRESS_W = 8;
  localparam int RING_HOPS_W = 4;
  localparam int RING_STATUS_W = 2;
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [RING_STATUS_W-1:0] RING_OK = 2'd0;
  localparam logic [RING_STATUS_W-1:0] RING_ERROR = 2'd1;
  localparam logic [RING_STATUS_W-1:0] RING_BAD_ADDRESS = 2'd2;

  // REGISTER MAP
  localparam logic [RING_ADDRESS_W-1:0] REG_ID = 8'h00;
  localparam logic [RING_ADDRESS_W-1:0] REG_CONFIG = 8'h01;
  localparam logic [RING_ADDRESS_W-1:0] REG_STATUS = 8'h02;
  localparam logic [RING_ADDRESS_W-1:0] REG_FREE_COUNT0 = 8'h04;
  localparam logic [RING_ADDRESS_W-1:0] REG_ACCEPTED = 8'h08;
  localparam logic [RING_ADDRESS_W-1:0] REG_HITS = 8'h09;
  localparam logic [RING_ADDRESS_W-1:0] REG_MISSES = 8'h0A;
  localparam logic [RING_ADDRESS_W-1:0] REG_FULLS = 8'h0B;
  localparam logic [RING_ADDRESS_W-1:0] REG_ERRORS = 8'h0C;
  localparam logic [RING_W-1:0] ID_VALUE = 16'h5646;

endpackage
