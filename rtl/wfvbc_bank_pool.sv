// Pool stage: chain walks, version writes and the four pool SRAMs.
module wfvbc_bank_pool
  import wfvbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               next_valid,
  input  pool_op_t           next_op,
  output logic               next_pop,
  input  logic               walk_request,
  input  logic [INDEX_W-1:0] walk_index,
  input  logic               walk_has_work,
  output logic               walk_grant,
  output logic [INDEX_W-1:0] read_link,
  output logic               read_link_valid,
  output logic               walker_push,
  output logic [INDEX_W-1:0] walker_push_index,
  input  logic               walker_full,
  input  logic               exhausted,
  output logic               return_valid,
  output logic [INDEX_W-1:0] return_index,
  output logic               result_valid,
  output bank_resp_t         result
);

  typedef enum logic [2:0] {
    PH_START,                              // first access made, read data or walk in progress
    PH_WRITE_NEW,
    PH_WRITE_TAIL,
    PH_WRITE_BACK,
    PH_EVICT_WRITE,
    PH_DONE
  } phase_t;

  // CURRENT REQUEST
  logic     current_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  pool_op_t current;                       // link_valid is used from next_op
  /* verilator lint_on UNUSEDSIGNAL */
  phase_t   phase;
  logic     current_append;

  assign current_append = current.action == POOL_APPEND;

  // LAST ACCESS AND SAVED ENTRY
  logic               hop_valid;           // walk read data arrives this cycle
  logic               resume;              // walk interrupted by the walker
  logic [INDEX_W-1:0] resume_index;
  logic [INDEX_W-1:0] read_index;
  logic [PBN_W-1:0]   saved_pbn;
  logic [GEN_W-1:0]   saved_birth;
  logic [INDEX_W-1:0] saved_link;
  logic               saved_link_valid;
  logic [INDEX_W-1:0] saved_index;
  logic               exists;              // tail walk passed a version in range

  // WALKER TURN
  // While nothing is free, every other cycle goes to the walker.
  logic turn;
  logic walker_turn;
  logic pool_turn;

  assign walker_turn = exhausted & walk_has_work & ~turn;
  assign pool_turn = ~walker_turn;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= 1'b0;
    else if (exhausted & walk_has_work)
      turn <= ~turn;
    else
      turn <= 1'b0;
  end

  // SRAMS
  logic [3:0]         ram_ce;
  logic               ram_we;
  logic [INDEX_W-1:0] ram_index;
  version_entry_t     ram_wdata;
  logic [63:0]        ram_rdata [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_ram
    wfvbc_pool_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we),
      .addr  (ram_index[INDEX_W-1:2]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[bank])
    );
  end

  // HOP COMPARE
  /* verilator lint_off UNUSEDSIGNAL */
  version_entry_t entry;                   // spare bits unread
  /* verilator lint_on UNUSEDSIGNAL */
  logic           found;
  logic           hop_continue;
  logic           hop_end;
  logic           hop_go;

  assign entry = ram_rdata[read_index[1:0]];
  assign found = entry.birth <= current.gen;
  assign hop_continue = hop_valid & entry.link_valid & (~found | current_append);
  assign hop_end = hop_valid & ~hop_continue;
  assign hop_go = hop_continue & pool_turn;

  assign read_link = entry.link;
  assign read_link_valid = entry.link_valid;

  // COMPLETION
  logic current_done;
  logic overlap;                           // next may start as current completes

  always_comb begin
    current_done = 1'b0;
    overlap = 1'b0;
    case (phase)
      PH_START: begin
        case (current.action)
          POOL_WALK: begin
            current_done = hop_end;
            overlap = 1'b1;
          end
          POOL_APPEND: begin
            current_done = hop_end & (exists | found);
            overlap = 1'b1;
          end
          POOL_UPDATE, POOL_EVICT: begin
          end
          POOL_FREE: begin
            current_done = ~walker_full;
            overlap = ~walker_full;
          end
          default: begin
            current_done = 1'b1;
            overlap = 1'b1;
          end
        endcase
      end
      PH_DONE: begin
        current_done = 1'b1;
        overlap = 1'b1;
      end
      default: begin
      end
    endcase
  end

  logic may_start;
  logic start_next;
  logic next_reads;
  logic next_writes;

  assign may_start = next_valid & pool_turn & (~current_valid | overlap);
  assign start_next = may_start & (~current_valid | current_done);
  assign next_pop = start_next;

  assign next_reads = next_op.action inside {POOL_WALK, POOL_APPEND, POOL_UPDATE, POOL_EVICT};
  assign next_writes = next_op.action == POOL_WRITE;

  // ACCESS WHEN NO HOP FOLLOWS
  // A write that follows a read is made in the next cycle, from the read data. Only a cycle that the walker's
  // turn or a full walker queue takes sends it through the saved entry and a phase of its own.
  logic start_access;
  logic tail_end_new;                      // a tail walk ends with no version in range
  logic tail_write_new;
  logic write_back_read;
  logic evict_write_read;
  logic resume_read;
  logic write_new;
  logic write_tail;
  logic write_back;
  logic evict_write;

  assign start_access = current_valid & pool_turn & (phase == PH_START);
  assign tail_end_new = current_append & hop_end & ~exists & ~found;
  assign tail_write_new = start_access & tail_end_new;
  assign write_back_read = start_access & (current.action == POOL_UPDATE);
  assign evict_write_read = start_access & (current.action == POOL_EVICT) & ~walker_full;
  assign resume_read = start_access & resume;
  assign write_new = current_valid & pool_turn & (phase == PH_WRITE_NEW);
  assign write_tail = current_valid & pool_turn & (phase == PH_WRITE_TAIL);
  assign write_back = current_valid & pool_turn & (phase == PH_WRITE_BACK);
  assign evict_write = current_valid & pool_turn & (phase == PH_EVICT_WRITE) & ~walker_full;

  logic               fallback_access;
  logic               fallback_write;
  logic               fallback_walker;
  logic [INDEX_W-1:0] fallback_index;

  always_comb begin
    fallback_access = 1'b1;
    fallback_write = 1'b1;
    fallback_walker = 1'b0;
    fallback_index = current.alloc;

    if (resume_read) begin
      fallback_write = 1'b0;
      fallback_index = resume_index;
    end else if (write_new) begin
      fallback_index = current.alloc;
    end else if (write_tail) begin
      fallback_index = saved_index;
    end else if (write_back) begin
      fallback_index = current.head;
    end else if (evict_write || evict_write_read) begin
      fallback_index = current.head;
    end else if (write_back_read) begin
      fallback_index = current.head;
    end else if (may_start && next_reads) begin
      fallback_write = 1'b0;
      fallback_index = next_op.head;
    end else if (may_start && next_writes) begin
      fallback_index = next_op.alloc;
    end else begin
      fallback_access = walk_request;
      fallback_write = 1'b0;
      fallback_walker = 1'b1;
      fallback_index = walk_index;
    end
  end

  // HOP LOOP
  // The next address and chip enables come straight from the compare: the
  // next hop, or at the end of a tail walk that found no version in range
  // the write of the new version. This is the one combinational loop
  // through the SRAMs, so nothing else may be added to it.
  for (genvar bank = 0; bank < 4; bank++) begin : g_ce
    assign ram_ce[bank] = hop_go ? (entry.link[1:0] == 2'(bank))
                        : tail_write_new ? (current.alloc[1:0] == 2'(bank))
                        : (fallback_access & (fallback_index[1:0] == 2'(bank)));
  end

  assign ram_we = tail_write_new | (fallback_write & ~hop_go);
  assign ram_index = hop_go ? entry.link : tail_write_new ? current.alloc : fallback_index;
  assign walk_grant = fallback_walker & walk_request & ~hop_go & ~tail_write_new;

  // WRITE DATA
  // Selected as the writes above are, but without the walker's turn, which
  // only holds a write back: the data matter only in a cycle that writes.
  always_comb begin
    ram_wdata = '0;
    ram_wdata.pbn = current.pbn;
    ram_wdata.birth = current.gen;
    if (current_valid && phase == PH_WRITE_TAIL) begin
      ram_wdata.pbn = saved_pbn;
      ram_wdata.birth = saved_birth;
      ram_wdata.link = current.alloc;
      ram_wdata.link_valid = 1'b1;
    end else if (current_valid && phase == PH_WRITE_BACK) begin
      ram_wdata.birth = saved_birth;
      ram_wdata.link = saved_link;
      ram_wdata.link_valid = saved_link_valid;
    end else if (current_valid && phase == PH_START && current.action == POOL_UPDATE) begin
      ram_wdata.birth = entry.birth;
      ram_wdata.link = entry.link;
      ram_wdata.link_valid = entry.link_valid;
    end else if (current_valid && phase == PH_START && tail_end_new) begin
      ram_wdata.link_valid = 1'b0;         // the new version, at the end of the tail
    end else if (next_valid && next_writes && (!current_valid || overlap)) begin
      ram_wdata.pbn = next_op.pbn;
      ram_wdata.birth = next_op.gen;
      ram_wdata.link = next_op.head;
      ram_wdata.link_valid = next_op.link_valid;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      phase <= PH_START;
      hop_valid <= 1'b0;
      resume <= 1'b0;
    end else begin
      hop_valid <= hop_go | resume_read | (start_next & (next_op.action inside {POOL_WALK, POOL_APPEND}));
      if (start_next) begin
        current_valid <= 1'b1;
        phase <= PH_START;
        resume <= 1'b0;
      end else if (current_valid & current_done) begin
        current_valid <= 1'b0;
      end else if (current_valid) begin
        case (phase)
          PH_START: begin
            if (hop_continue & ~pool_turn)
              resume <= 1'b1;
            else if (resume_read)
              resume <= 1'b0;
            if (current_append & hop_end)
              phase <= tail_write_new ? PH_WRITE_TAIL : PH_WRITE_NEW;
            if (current.action == POOL_UPDATE)
              phase <= write_back_read ? PH_DONE : PH_WRITE_BACK;
            if (current.action == POOL_EVICT)
              phase <= evict_write_read ? PH_DONE : PH_EVICT_WRITE;
          end
          PH_WRITE_NEW: begin
            if (write_new)
              phase <= PH_WRITE_TAIL;
          end
          PH_WRITE_TAIL: begin
            if (write_tail)
              phase <= PH_DONE;
          end
          PH_WRITE_BACK: begin
            if (write_back)
              phase <= PH_DONE;
          end
          PH_EVICT_WRITE: begin
            if (evict_write)
              phase <= PH_DONE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The tail walk keeps the first version in range and stops saving there.
  logic save_entry;

  assign save_entry = current_valid & (phase == PH_START) & ((current.action inside {POOL_UPDATE, POOL_EVICT}) | (current_append & hop_valid & ~exists));

  always_ff @(posedge clk) begin
    if (!rst_n | start_next)
      exists <= 1'b0;
    else if (current_append & hop_valid & found)
      exists <= 1'b1;
  end

  always_ff @(posedge clk) begin
    read_index <= ram_index;
    if (start_next)
      current <= next_op;
    if (hop_continue & ~pool_turn)
      resume_index <= entry.link;
    if (save_entry) begin
      saved_pbn <= entry.pbn;
      saved_birth <= entry.birth;
      saved_link <= entry.link;
      saved_link_valid <= entry.link_valid;
      saved_index <= read_index;
    end
  end

  // RESULT
  always_comb begin
    result = '0;
    result.tag = current.tag;
    result.status = current.status;
    result.pbn = current.pbn;
    result.birth = current.gen;
    result.index = current.head;
    case (current.action)
      POOL_WALK: begin
        result.pbn = entry.pbn;
        result.birth = entry.birth;
        result.index = read_index;
        if (!found) begin
          result.status = ST_MISS;
          result.pbn = '0;
          result.birth = '0;
          result.index = '0;
        end
      end
      POOL_APPEND: begin
        result.index = current.alloc;
        if (phase == PH_START) begin
          result.status = ST_EXISTS;
          result.pbn = exists ? saved_pbn : entry.pbn;
          result.birth = exists ? saved_birth : entry.birth;
          result.index = exists ? saved_index : read_index;
        end
      end
      POOL_WRITE: begin
        result.index = current.alloc;
      end
      POOL_FREE: begin
        result.pbn = '0;
      end
      POOL_NONE: begin
        result.pbn = '0;
        result.birth = '0;
        result.index = '0;
      end
      default: begin
      end
    endcase
  end

  assign result_valid = current_valid & current_done;

  // FREES
  logic free_push;

  assign free_push = current_valid & (phase == PH_START) & (current.action == POOL_FREE) & ~walker_full;
  assign walker_push = free_push | (evict_write & saved_link_valid) | (evict_write_read & entry.link_valid);
  assign walker_push_index = evict_write ? saved_link : evict_write_read ? entry.link : current.head;
  assign return_valid = current_valid & current_done & (phase == PH_START) & current_append;
  assign return_index = current.alloc;

endmodule
