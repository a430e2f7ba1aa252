// Pool allocator: free bitmap, two-level free-index finder and prefetch queue.
module wfvbc_bank_alloc
  import wfvbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    return_valid,    // reservation left unused
  input  logic [INDEX_W-1:0]      return_index,
  input  logic                    free_valid,      // from the free walker
  input  logic [INDEX_W-1:0]      free_index,
  input  logic                    take,
  output logic                    avail,
  output logic [INDEX_W-1:0]      index,
  output logic                    exhausted,
  output logic [FREE_COUNT_W-1:0] free_count
);

  localparam int GROUPS = 32;
  localparam int GROUP_W = POOL_ENTRIES / GROUPS;
  localparam int QUEUE_COUNT_W = ceil_log2(PREFETCH_DEPTH + 1);
  localparam int SOURCES = PREFETCH_DEPTH + 2;

  // A queued index keeps its bitmap bit until it is handed out. The
  // finder skips the queued indices, its own output register and the
  // index handed out in the previous cycle.
  logic [GROUP_W-1:0] bitmap [GROUPS];
  logic [GROUPS-1:0]  group_any;

  // PREFETCH QUEUE, HEAD IN SLOT 0
  logic [INDEX_W-1:0]       queue [PREFETCH_DEPTH];
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic                     out_valid;
  logic [INDEX_W-1:0]       out_index;
  logic                     taken_valid;
  logic [INDEX_W-1:0]       taken_index;

  // UPDATE DECODE
  logic [GROUPS-1:0]  return_group;
  logic [GROUPS-1:0]  free_group;
  logic [GROUPS-1:0]  take_group;
  logic [GROUP_W-1:0] return_bit;
  logic [GROUP_W-1:0] free_bit;
  logic [GROUP_W-1:0] take_bit;

  assign return_group = return_valid ? (GROUPS'(1) << return_index[9:5]) : '0;
  assign free_group = free_valid ? (GROUPS'(1) << free_index[9:5]) : '0;
  assign take_group = take ? (GROUPS'(1) << queue[0][9:5]) : '0;
  assign return_bit = GROUP_W'(1) << return_index[4:0];
  assign free_bit = GROUP_W'(1) << free_index[4:0];
  assign take_bit = GROUP_W'(1) << queue[0][4:0];

  // BITMAP
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_W-1:0] word;
    logic               group_clk;

    wfvbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | return_group[group] | free_group[group] | take_group[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n)
        word <= '1;
      else
        word <= (word | ({GROUP_W{return_group[group]}} & return_bit) | ({GROUP_W{free_group[group]}} & free_bit))
                & ~({GROUP_W{take_group[group]}} & take_bit);
    end

    assign bitmap[group] = word;
    assign group_any[group] = |word;
  end

  // FINDER LEVEL 1, FIRST OPEN GROUP
  // Level 2 owns the group it works through. A group is also closed once
  // all its free bits are queued, until the next free into it.
  logic               pick_valid;
  logic [4:0]         pick_group;
  logic [GROUP_W-1:0] pick_word;
  logic [GROUPS-1:0]  closed;
  logic [GROUPS-1:0]  group_open;
  logic               group_found;
  logic [4:0]         group_sel;

  always_comb begin
    group_open = group_any & ~closed;
    if (pick_valid)
      group_open[pick_group] = 1'b0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  wfvbc_bank_find_first u_group_first (
    .bits     (group_open),
    .found    (group_found),
    .several  (),
    .position (group_sel)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The word is masked once, as it is loaded. Later queue entries of the
  // group can only come from level 2 itself, which drops them.
  logic               source_valid [SOURCES];
  logic [INDEX_W-1:0] source_index [SOURCES];
  logic [GROUP_W-1:0] queued;
  logic [GROUP_W-1:0] load_word;

  always_comb begin
    for (int slot = 0; slot < PREFETCH_DEPTH; slot++) begin
      source_valid[slot] = QUEUE_COUNT_W'(slot) < queue_count;
      source_index[slot] = queue[slot];
    end
    source_valid[PREFETCH_DEPTH] = out_valid;
    source_index[PREFETCH_DEPTH] = out_index;
    source_valid[PREFETCH_DEPTH+1] = taken_valid;
    source_index[PREFETCH_DEPTH+1] = taken_index;
    queued = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (source_valid[source] && source_index[source][9:5] == group_sel)
        queued = queued | (GROUP_W'(1) << source_index[source][4:0]);
    end
  end

  assign load_word = bitmap[group_sel] & ~queued;

  // FINDER LEVEL 2, ONE BIT OF THE GROUP PER CYCLE
  logic               bit_found;
  logic               bit_several;
  logic [4:0]         bit_sel;
  logic               extract;
  logic               finished;
  logic               reload;
  logic               dirty;               // a free reached the group since its load
  logic               group_freed;

  wfvbc_bank_find_first u_bit_first (
    .bits     (pick_word),
    .found    (bit_found),
    .several  (bit_several),
    .position (bit_sel)
  );

  assign extract = pick_valid & bit_found & (queue_count + QUEUE_COUNT_W'(out_valid) < QUEUE_COUNT_W'(PREFETCH_DEPTH));
  assign finished = pick_valid & (~bit_found | (extract & ~bit_several));
  assign reload = group_found & (~pick_valid | finished);
  assign group_freed = return_group[pick_group] | free_group[pick_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      out_valid <= 1'b0;
      closed <= '0;
    end else begin
      pick_valid <= reload | (pick_valid & ~finished);
      out_valid <= extract;
      closed <= (closed | ((finished & ~dirty & ~group_freed) ? (GROUPS'(1) << pick_group) : '0)) & ~(return_group | free_group);
    end
  end

  // The loaded word predates this edge's frees, which mark it dirty.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dirty <= 1'b0;
    else if (reload)
      dirty <= return_group[group_sel] | free_group[group_sel];
    else
      dirty <= dirty | group_freed;
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      pick_group <= group_sel;
      pick_word <= load_word;
    end else if (extract) begin
      pick_word[bit_sel] <= 1'b0;
    end
    if (extract)
      out_index <= {pick_group, bit_sel};
  end

  // PREFETCH QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_valid <= 1'b0;
    else
      taken_valid <= take;
  end

  always_ff @(posedge clk) begin
    taken_index <= queue[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else if (out_valid & ~take)
      queue_count <= queue_count + 1'b1;
    else if (take & ~out_valid)
      queue_count <= queue_count - 1'b1;
  end

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_queue
    logic [INDEX_W-1:0] behind;
    logic               tail_now;
    logic               tail_after_take;
    logic [INDEX_W-1:0] kept;
    logic [INDEX_W-1:0] shifted;

    if (slot < PREFETCH_DEPTH - 1) begin : g_shift
      assign behind = queue[slot+1];
    end else begin : g_last
      assign behind = queue[slot];
    end

    // The hand-out only picks between two prepared values.
    assign tail_now = out_valid & (QUEUE_COUNT_W'(slot) == queue_count);
    assign tail_after_take = out_valid & (QUEUE_COUNT_W'(slot + 1) == queue_count);
    assign kept = tail_now ? out_index : queue[slot];
    assign shifted = tail_after_take ? out_index : behind;

    always_ff @(posedge clk) begin
      queue[slot] <= take ? shifted : kept;
    end
  end

  assign avail = queue_count != '0;
  assign index = queue[0];

  // FREE ENTRIES, THE POPULATION OF THE BITMAP
  // Both late inputs only steer a final select.
  logic [FREE_COUNT_W-1:0] count_base;
  logic [FREE_COUNT_W-1:0] count_up;
  logic [FREE_COUNT_W-1:0] count_down;

  assign count_base = free_count + FREE_COUNT_W'(free_valid);
  assign count_up = count_base + 1'b1;
  assign count_down = count_base - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count <= FREE_COUNT_W'(POOL_ENTRIES);
    else if (return_valid & ~take)
      free_count <= count_up;
    else if (take & ~return_valid)
      free_count <= count_down;
    else
      free_count <= count_base;
  end

  // Registered beside the count, so that the walker's turn does not wait for
  // a compare of the count in the pool stage's cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      exhausted <= 1'b0;
    else if (return_valid & ~take)
      exhausted <= 1'b0;
    else if (take & ~return_valid)
      exhausted <= count_base == FREE_COUNT_W'(1);
    else
      exhausted <= count_base == '0;
  end

endmodule
