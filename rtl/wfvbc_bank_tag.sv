// Tag stage: set read, way compare, operation decision and tag writes.
module wfvbc_bank_tag
  import wfvbc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               head_valid,
  input  bank_req_t          head,
  output logic               pop,
  input  logic               alloc_avail,
  input  logic [INDEX_W-1:0] alloc_index,
  output logic               alloc_take,
  output logic               push,
  output pool_op_t           push_op,
  output logic               init_done
);

  // SET CLEAR AFTER RESET
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_W'(SETS - 1))
        init_done <= 1'b1;
    end
  end

  // TRACKER
  logic               write_load;
  logic [WAY_W-1:0]   write_way;
  tag_entry_t         write_entry;
  logic               write_valid;
  logic [SET_W-1:0]   write_set;
  logic [WAY_W-1:0]   pending_way;
  tag_entry_t         pending_entry;
  logic               request_valid;
  bank_req_t          request;
  tag_entry_t         read_entry [WAYS];
  tag_entry_t         view [WAYS];

  wfvbc_bank_tracker u_tracker (
    .clk        (clk),
    .rst_n      (rst_n),
    .capture    (request_valid),
    .load       (write_load),
    .load_set   (request.set),
    .load_way   (write_way),
    .load_entry (write_entry),
    .launch_set (head.set),
    .valid      (write_valid),
    .set        (write_set),
    .way        (pending_way),
    .entry      (pending_entry),
    .read_entry (read_entry),
    .view       (view)
  );

  // READ LAUNCH, NONE WHILE A WRITE LANDS
  logic launch;

  assign launch = init_done & head_valid & ~write_valid;
  assign pop = launch;

  // TAG SRAMS
  logic [SET_W-1:0] ram_addr;
  tag_entry_t       ram_wdata;

  assign ram_addr = !init_done ? init_set : (write_valid ? write_set : head.set);
  assign ram_wdata = write_valid ? pending_entry : '0;

  for (genvar slot = 0; slot < WAYS; slot++) begin : g_way
    logic [63:0] rdata;

    wfvbc_tag_ram u_ram (
      .clk   (clk),
      .ce    (~init_done | launch | (write_valid & (pending_way == WAY_W'(slot)))),
      .we    (~init_done | write_valid),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (rdata)
    );

    assign read_entry[slot] = rdata;
  end

  // COMPARE CYCLE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= launch;
  end

  always_ff @(posedge clk) begin
    if (launch)
      request <= head;
  end

  // WAY COMPARE
  logic [WAYS-1:0]    hit;
  logic [WAYS-1:0]    newer;
  logic [WAYS-1:0]    older;
  logic [WAYS-1:0]    empty;
  logic               any_hit;
  logic               hit_newer;
  logic               hit_older;
  logic [WAY_W-1:0]   hit_way;
  logic [INDEX_W-1:0] hit_head;
  logic [GEN_W-1:0]   hit_birth;
  logic               any_empty;
  logic [WAY_W-1:0]   empty_way;

  always_comb begin
    any_hit = 1'b0;
    hit_way = '0;
    hit_head = '0;
    hit_birth = '0;
    for (int slot = 0; slot < WAYS; slot++) begin
      hit[slot] = view[slot].valid & (view[slot].volume == request.volume) & (view[slot].extent == request.extent);
      newer[slot] = request.gen > view[slot].head_birth;
      older[slot] = request.gen < view[slot].head_birth;
      empty[slot] = ~view[slot].valid;
      any_hit = any_hit | hit[slot];
      if (hit[slot]) begin
        hit_way = hit_way | WAY_W'(slot);
        hit_head = hit_head | view[slot].head_index;
        hit_birth = hit_birth | view[slot].head_birth;
      end
    end
    hit_newer = |(hit & newer);
    hit_older = |(hit & older);
  end

  // LOWEST EMPTY WAY
  always_comb begin
    any_empty = |empty;
    empty_way = '0;
    for (int slot = WAYS - 1; slot >= 0; slot--) begin
      if (empty[slot])
        empty_way = WAY_W'(slot);
    end
  end

  // EVICTION COUNTER
  logic [WAY_W-1:0] victim;
  logic             evict;

  always_ff @(posedge clk) begin
    if (!rst_n)
      victim <= '0;
    else if (evict)
      victim <= victim + 1'b1;
  end

  // OUTCOME
  logic is_lookup;
  logic is_fill;
  logic is_fork;
  logic is_invalidate;
  logic hit_same;
  logic fill_new_way;
  logic fill_evict;
  logic fill_head;
  logic fill_tail;
  logic fork_head;
  logic needs_entry;
  logic full;
  logic [INDEX_W-1:0] victim_head;

  assign is_lookup = ~request.error & (request.op == OP_LOOKUP);
  assign is_fill = ~request.error & (request.op == OP_FILL);
  assign is_fork = ~request.error & (request.op == OP_FORK);
  assign is_invalidate = ~request.error & (request.op == OP_INVALIDATE);
  assign hit_same = any_hit & ~hit_newer & ~hit_older;

  assign fill_new_way = is_fill & ~any_hit & any_empty;
  assign fill_evict = is_fill & ~any_hit & ~any_empty;
  assign fill_head = is_fill & hit_newer;
  assign fill_tail = is_fill & hit_older;
  assign fork_head = is_fork & hit_newer;

  // No queued free index means FULL, with no wait.
  assign needs_entry = fill_new_way | fill_head | fill_tail | fork_head;
  assign full = needs_entry & ~alloc_avail;
  assign victim_head = view[victim].head_index;

  always_comb begin
    push_op = '0;
    push_op.tag = request.tag;
    push_op.gen = request.gen;
    push_op.pbn = request.pbn;
    push_op.head = fill_evict ? victim_head : hit_head;
    push_op.alloc = alloc_index;
    push_op.link_valid = any_hit;

    if (full) begin
      push_op.action = POOL_NONE;
      push_op.status = ST_FULL;
    end else if (is_lookup & any_hit) begin
      push_op.action = POOL_WALK;
      push_op.status = ST_HIT;
    end else if (is_invalidate & any_hit) begin
      push_op.action = POOL_FREE;
      push_op.status = ST_INVALIDATED;
      push_op.gen = hit_birth;
    end else if (fill_new_way | fill_head) begin
      push_op.action = POOL_WRITE;
      push_op.status = ST_FILLED;
    end else if (fill_evict) begin
      push_op.action = POOL_EVICT;
      push_op.status = ST_FILLED;
    end else if (fill_tail) begin
      push_op.action = POOL_APPEND;
      push_op.status = ST_FILLED;
    end else if (is_fill & hit_same) begin
      push_op.action = POOL_WALK;
      push_op.status = ST_EXISTS;
    end else if (fork_head) begin
      push_op.action = POOL_WRITE;
      push_op.status = ST_FORKED;
    end else if (is_fork & hit_older) begin
      push_op.action = POOL_WALK;
      push_op.status = ST_STALE;
      push_op.gen = '1;
    end else if (is_fork & hit_same) begin
      push_op.action = POOL_UPDATE;
      push_op.status = ST_UPDATED;
    end else begin
      push_op.action = POOL_NONE;
      push_op.status = request.error ? ST_ERROR : ST_MISS;
    end
  end

  // TAG WRITE
  always_comb begin
    write_way = hit_way;
    if (fill_new_way)
      write_way = empty_way;
    else if (fill_evict)
      write_way = victim;
  end

  always_comb begin
    write_entry = '0;
    if (request.op != OP_INVALIDATE) begin
      write_entry.valid = 1'b1;
      write_entry.volume = request.volume;
      write_entry.extent = request.extent;
      write_entry.head_index = fill_evict ? victim_head : alloc_index;
      write_entry.head_birth = request.gen;
    end
  end

  assign evict = request_valid & fill_evict;
  assign write_load = request_valid & ((is_invalidate & any_hit) | fill_evict | ((fill_new_way | fill_head | fork_head) & alloc_avail));
  assign alloc_take = request_valid & needs_entry & alloc_avail;
  assign push = request_valid;

endmodule
