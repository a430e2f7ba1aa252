const
  WAYS: 2;
  POOL: 3;                       -- version pool entries (1024 in the RTL)
  EXTENTS: 3;
  GENS: 3;
  PBNS: 2;
  IN_FLIGHT: 2;                  -- requests accepted and not answered
  PREFETCH_DEPTH: 2;
  WALKER_DEPTH: IN_FLIGHT;
  GAP_LIMIT: 6;                  -- longest wait for the next response

  -- hazard fixes, each can be removed to show the counterexample
  FIX_TRACKER_BY_SET: true;
  FIX_FINDER_MASK: true;
  FIX_EVICT_SAVED_LINK: true;
  FIX_RESERVE_AT_TAG: true;

type
  way_t: 0..WAYS-1;
  index_t: 0..POOL-1;
  extent_t: scalarset(EXTENTS);
  gen_t: 0..GENS-1;
  pbn_t: 0..PBNS-1;

  op_t: enum { LOOKUP, FILL, FORK, INVALIDATE, ERRORED };
  status_t: enum { S_HIT, S_MISS, S_FILLED, S_EXISTS, S_FULL, S_UPDATED, S_FORKED, S_STALE,
                   S_INVALIDATED, S_ERROR };

  -- pool stage work decided at the tag stage
  kind_t: enum { K_ERROR, K_MISS, K_FULL, K_LOOKUP, K_NEW, K_EVICT, K_HEAD,
                 K_TAIL, K_HEAD_READ, K_UPDATE, K_FORK_NEW, K_INVALIDATE };

  pool_step_t: enum { P_FIRST, P_WALK, P_TAIL_WALK, P_APPEND_WRITE,
                      P_APPEND_RELINK, P_EVICT_WRITE, P_UPDATE_WRITE };

  owner_t: enum { O_FREE, O_QUEUED, O_HELD, O_LIVE, O_WALKER };

  request_t: record
    op: op_t;
    extent: extent_t;
    gen: gen_t;
    pbn: pbn_t;
  end;

  response_t: record
    status: status_t;
    pbn: pbn_t;
    birth: gen_t;
    index: index_t;
  end;

  tag_entry_t: record
    valid: boolean;
    extent: extent_t;
    head: index_t;
    birth: gen_t;
  end;

  version_t: record
    pbn: pbn_t;
    birth: gen_t;
    link: index_t;
    link_valid: boolean;
  end;

  tag_set_t: array[way_t] of tag_entry_t;

  compare_t: record              -- request in its compare cycle
    valid: boolean;
    request: request_t;
    read_data: tag_set_t;
  end;

  tracker_t: record              -- tag write not yet landed
    valid: boolean;
    way: way_t;
    entry: tag_entry_t;
    key_extent: extent_t;        -- only used when keyed by extent
  end;

  work_t: record                 -- pool queue entry
    request: request_t;
    kind: kind_t;
    status: status_t;
    head: index_t;
    birth: gen_t;
    new_index: index_t;
  end;

  ref_version_t: record
    index: index_t;
    birth: gen_t;
    pbn: pbn_t;
  end;

  ref_way_t: record
    valid: boolean;
    extent: extent_t;
    length: 0..POOL;
    chain: array[0..POOL-1] of ref_version_t;
  end;

var
  -- BANK STATE
  tags: tag_set_t;
  pool: array[index_t] of version_t;
  bitmap: array[index_t] of boolean;
  evict_counter: way_t;

  input_count: 0..IN_FLIGHT;
  input_fifo: array[0..IN_FLIGHT-1] of request_t;
  compare: compare_t;
  tracker: tracker_t;

  pool_count: 0..IN_FLIGHT;
  pool_queue: array[0..IN_FLIGHT-1] of work_t;
  pool_step: pool_step_t;
  pool_cur: index_t;             -- address of the next hop
  match_valid: boolean;          -- first version with birth <= gen
  match: ref_version_t;
  tail_index: index_t;
  tail: version_t;
  saved_link_valid: boolean;
  saved_link: index_t;

  found_valid: boolean;          -- finder output register
  found: index_t;
  prefetch_count: 0..PREFETCH_DEPTH;
  prefetch: array[0..PREFETCH_DEPTH-1] of index_t;

  walker_count: 0..WALKER_DEPTH;
  walker_queue: array[0..WALKER_DEPTH-1] of index_t;
  walker_cur_valid: boolean;
  walker_cur: index_t;
  walker_turn: boolean;

  -- GHOST AND REFERENCE
  in_flight: 0..IN_FLIGHT;
  response_gap: 0..GAP_LIMIT;
  owner: array[index_t] of owner_t;
  ref_ways: array[way_t] of ref_way_t;
  ref_evict: way_t;

-- TAG AND OWNER PROCEDURES

function entry_hit(e: tag_entry_t; x: extent_t): boolean;
begin
  if !e.valid then return false; end;
  return e.extent = x;
end;

procedure clear_tag(var e: tag_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure set_owner(i: index_t; before: owner_t; after: owner_t);
begin
  if owner[i] != before then
    error "pool entry changes hands from an unexpected owner";
  end;
  owner[i] := after;
end;

-- GHOST: hand a whole chain to the walker
procedure mark_walker_chain(head: index_t);
var i: index_t; more: boolean;
begin
  i := head;
  more := true;
  while more do
    if owner[i] != O_LIVE then
      error "chain handed to the walker holds an entry that is not live";
    end;
    owner[i] := O_WALKER;
    more := pool[i].link_valid;
    if more then i := pool[i].link; end;
  end;
end;

-- ALLOCATOR

function prefetch_holds(i: index_t): boolean;
begin
  for k := 0 to PREFETCH_DEPTH-1 do
    if k < prefetch_count then
      if prefetch[k] = i then return true; end;
    end;
  end;
  return false;
end;

procedure prefetch_pop(var i: index_t);
begin
  i := prefetch[0];
  for k := 0 to PREFETCH_DEPTH-2 do
    if k + 1 < prefetch_count then prefetch[k] := prefetch[k+1]; end;
  end;
  prefetch_count := prefetch_count - 1;
  undefine prefetch[prefetch_count];
  set_owner(i, O_QUEUED, O_HELD);
  bitmap[i] := false;
end;

function bitmap_empty(): boolean;
begin
  for i: index_t do
    if bitmap[i] then return false; end;
  end;
  return true;
end;

-- ORDER: an allocation refused while a younger request holds an entry
procedure check_full_order(position: 0..IN_FLIGHT);
begin
  for k := 0 to IN_FLIGHT-1 do
    if k > position & k < pool_count then
      if !isundefined(pool_queue[k].new_index) then
        error "FULL while a younger request holds a pool entry";
      end;
    end;
  end;
end;

-- REFERENCE MODEL, applied in acceptance order at response time

function ref_find(x: extent_t): 0..WAYS;
begin
  for w: way_t do
    if ref_ways[w].valid then
      if ref_ways[w].extent = x then return w; end;
    end;
  end;
  return WAYS;
end;

function ref_live(i: index_t): boolean;
begin
  for w: way_t do
    if ref_ways[w].valid then
      for k := 0 to POOL-1 do
        if k < ref_ways[w].length then
          if ref_ways[w].chain[k].index = i then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure expect(r: response_t; s: status_t; pbn: pbn_t; birth: gen_t; index: index_t);
begin
  if r.status != s then error "response status differs from the reference"; end;
  if r.pbn != pbn then error "response pbn differs from the reference"; end;
  if r.birth != birth then error "response birth differs from the reference"; end;
  if r.index != index then error "response index differs from the reference"; end;
end;

procedure expect_version(r: response_t; s: status_t; v: ref_version_t);
begin
  expect(r, s, v.pbn, v.birth, v.index);
end;

procedure expect_new(r: response_t; s: status_t; q: request_t);
begin
  if r.status != s then error "response status differs from the reference"; end;
  if r.pbn != q.pbn | r.birth != q.gen then
    error "new version differs from the request";
  end;
  if ref_live(r.index) then error "new version placed on a live entry"; end;
end;

-- first version of way w with birth <= g, or none
function ref_lookup_at(w: way_t; g: gen_t): 0..POOL;
begin
  for k := 0 to POOL-1 do
    if k < ref_ways[w].length then
      if ref_ways[w].chain[k].birth <= g then return k; end;
    end;
  end;
  return POOL;
end;

procedure ref_new_way(w: way_t; q: request_t; i: index_t);
begin
  undefine ref_ways[w];
  ref_ways[w].valid := true;
  ref_ways[w].extent := q.extent;
  ref_ways[w].length := 1;
  ref_ways[w].chain[0].index := i;
  ref_ways[w].chain[0].birth := q.gen;
  ref_ways[w].chain[0].pbn := q.pbn;
end;

procedure ref_step(q: request_t; r: response_t);
var w: 0..WAYS; k: 0..POOL; n: 0..POOL; head: ref_version_t; free_way: 0..WAYS;
begin
  if q.op = ERRORED then
    expect(r, S_ERROR, 0, 0, 0);
    return;
  end;

  w := ref_find(q.extent);
  if w != WAYS then head := ref_ways[w].chain[0]; end;

  switch q.op
  case LOOKUP:
    if w = WAYS then
      expect(r, S_MISS, 0, 0, 0);
    else
      k := ref_lookup_at(w, q.gen);
      if k = POOL then
        expect(r, S_MISS, 0, 0, 0);
      else
        expect_version(r, S_HIT, ref_ways[w].chain[k]);
      end;
    end;

  case FILL:
    if w = WAYS then
      free_way := WAYS;
      for v: way_t do
        if free_way = WAYS & !ref_ways[v].valid then free_way := v; end;
      end;
      if free_way != WAYS then
        if r.status = S_FULL then
          expect(r, S_FULL, 0, 0, 0);
        else
          expect_new(r, S_FILLED, q);
          ref_new_way(free_way, q, r.index);
        end;
      else
        k := ref_ways[ref_evict].chain[0].index;
        expect(r, S_FILLED, q.pbn, q.gen, k);
        ref_new_way(ref_evict, q, k);
        ref_evict := (ref_evict + 1) % WAYS;
      end;
    elsif q.gen = head.birth then
      expect_version(r, S_EXISTS, head);
    elsif r.status = S_FULL then
      expect(r, S_FULL, 0, 0, 0);
    elsif q.gen > head.birth then
      expect_new(r, S_FILLED, q);
      n := ref_ways[w].length;
      if n = POOL then error "reference chain longer than the pool"; end;
      for j := POOL-1 to 1 by -1 do
        if j <= n then ref_ways[w].chain[j] := ref_ways[w].chain[j-1]; end;
      end;
      ref_ways[w].chain[0].index := r.index;
      ref_ways[w].chain[0].birth := q.gen;
      ref_ways[w].chain[0].pbn := q.pbn;
      ref_ways[w].length := n + 1;
    else
      n := ref_ways[w].length;
      if q.gen < ref_ways[w].chain[n-1].birth then
        expect_new(r, S_FILLED, q);
        if n = POOL then error "reference chain longer than the pool"; end;
        ref_ways[w].chain[n].index := r.index;
        ref_ways[w].chain[n].birth := q.gen;
        ref_ways[w].chain[n].pbn := q.pbn;
        ref_ways[w].length := n + 1;
      else
        k := ref_lookup_at(w, q.gen);
        if k = POOL then error "EXISTS without a version at or below gen"; end;
        expect_version(r, S_EXISTS, ref_ways[w].chain[k]);
      end;
    end;

  case FORK:
    if w = WAYS then
      expect(r, S_MISS, 0, 0, 0);
    elsif q.gen = head.birth then
      expect(r, S_UPDATED, q.pbn, head.birth, head.index);
      ref_ways[w].chain[0].pbn := q.pbn;
    elsif q.gen < head.birth then
      expect_version(r, S_STALE, head);
    elsif r.status = S_FULL then
      expect(r, S_FULL, 0, 0, 0);
    else
      expect_new(r, S_FORKED, q);
      n := ref_ways[w].length;
      if n = POOL then error "reference chain longer than the pool"; end;
      for j := POOL-1 to 1 by -1 do
        if j <= n then ref_ways[w].chain[j] := ref_ways[w].chain[j-1]; end;
      end;
      ref_ways[w].chain[0].index := r.index;
      ref_ways[w].chain[0].birth := q.gen;
      ref_ways[w].chain[0].pbn := q.pbn;
      ref_ways[w].length := n + 1;
    end;

  case INVALIDATE:
    if w = WAYS then
      expect(r, S_MISS, 0, 0, 0);
    else
      expect(r, S_INVALIDATED, 0, head.birth, head.index);
      undefine ref_ways[w];
      ref_ways[w].valid := false;
    end;
  end;
end;

-- POOL STAGE

procedure respond(r: response_t);
var q: request_t;
begin
  q := pool_queue[0].request;
  ref_step(q, r);
  for k := 0 to IN_FLIGHT-2 do
    if k + 1 < pool_count then pool_queue[k] := pool_queue[k+1]; end;
  end;
  pool_count := pool_count - 1;
  undefine pool_queue[pool_count];
  in_flight := in_flight - 1;
  response_gap := 0;
  pool_step := P_FIRST;
  undefine pool_cur;
  match_valid := false;
  undefine match;
  undefine tail_index;
  undefine tail;
  saved_link_valid := false;
  undefine saved_link;
end;

procedure respond_fields(s: status_t; pbn: pbn_t; birth: gen_t; index: index_t);
var r: response_t;
begin
  r.status := s;
  r.pbn := pbn;
  r.birth := birth;
  r.index := index;
  respond(r);
end;

procedure respond_zero(s: status_t);
begin
  respond_fields(s, 0, 0, 0);
end;

function read_live(i: index_t): version_t;
begin
  if owner[i] != O_LIVE then
    error "request reads a pool entry that is not live";
  end;
  return pool[i];
end;

procedure write_new(i: index_t; v: version_t);
begin
  set_owner(i, O_HELD, O_LIVE);
  pool[i] := v;
end;

procedure write_live(i: index_t; v: version_t);
begin
  if owner[i] != O_LIVE then
    error "request rewrites a pool entry that is not live";
  end;
  pool[i] := v;
end;

function walker_push(i: index_t): boolean;
begin
  if walker_count = WALKER_DEPTH then return false; end;
  walker_queue[walker_count] := i;
  walker_count := walker_count + 1;
  mark_walker_chain(i);
  return true;
end;

-- one pool cycle of the request at the head of the pool queue; returns
-- true when it used the pool SRAM port
function pool_cycle(): boolean;
var
  w: work_t;
  v: version_t;
  nv: version_t;
  i: index_t;
begin
  w := pool_queue[0];

  switch pool_step
  case P_FIRST:
    switch w.kind
    case K_ERROR:
      respond_zero(S_ERROR);
      return false;
    case K_MISS:
      respond_zero(S_MISS);
      return false;
    case K_FULL:
      respond_zero(S_FULL);
      return false;
    case K_LOOKUP, K_TAIL:
      pool_cur := w.head;
      pool_step := (w.kind = K_LOOKUP) ? P_WALK : P_TAIL_WALK;
    case K_HEAD_READ:
      v := read_live(w.head);
      respond_fields(w.status, v.pbn, v.birth, w.head);
      return true;
    case K_NEW:
      nv.pbn := w.request.pbn;
      nv.birth := w.request.gen;
      undefine nv.link;
      nv.link_valid := false;
      write_new(w.new_index, nv);
      respond_fields(S_FILLED, nv.pbn, nv.birth, w.new_index);
      return true;
    case K_HEAD, K_FORK_NEW:
      nv.pbn := w.request.pbn;
      nv.birth := w.request.gen;
      nv.link := w.head;
      nv.link_valid := true;
      write_new(w.new_index, nv);
      respond_fields((w.kind = K_HEAD) ? S_FILLED : S_FORKED, nv.pbn, nv.birth,
                     w.new_index);
      return true;
    case K_UPDATE:
      tail := read_live(w.head);
      pool_step := P_UPDATE_WRITE;
      return true;
    case K_EVICT:
      v := read_live(w.head);
      saved_link_valid := v.link_valid;
      if v.link_valid then saved_link := v.link; end;
      pool_step := P_EVICT_WRITE;
      return true;
    case K_INVALIDATE:
      if !walker_push(w.head) then return false; end;
      respond_fields(S_INVALIDATED, 0, w.birth, w.head);
      return false;
    end;

  case P_UPDATE_WRITE:
    nv := tail;
    nv.pbn := w.request.pbn;
    write_live(w.head, nv);
    respond_fields(S_UPDATED, nv.pbn, nv.birth, w.head);
    return true;

  case P_EVICT_WRITE:
    if FIX_EVICT_SAVED_LINK then
      if saved_link_valid then
        if !walker_push(saved_link) then return false; end;
      end;
    else
      if !walker_push(w.head) then return false; end;
    end;
    nv.pbn := w.request.pbn;
    nv.birth := w.request.gen;
    undefine nv.link;
    nv.link_valid := false;
    write_live(w.head, nv);
    respond_fields(S_FILLED, nv.pbn, nv.birth, w.head);
    return true;

  case P_APPEND_WRITE:
    if FIX_RESERVE_AT_TAG then
      i := w.new_index;
    else
      -- allocation at the pool stage, as without the fix
      if prefetch_count = 0 then
        check_full_order(0);
        respond_zero(S_FULL);
        return false;
      end;
      prefetch_pop(i);
      pool_queue[0].new_index := i;
    end;
    nv.pbn := w.request.pbn;
    nv.birth := w.request.gen;
    undefine nv.link;
    nv.link_valid := false;
    write_new(i, nv);
    pool_step := P_APPEND_RELINK;
    return true;

  case P_APPEND_RELINK:
    nv := tail;
    nv.link := w.new_index;
    nv.link_valid := true;
    write_live(tail_index, nv);
    respond_fields(S_FILLED, w.request.pbn, w.request.gen, w.new_index);
    return true;
  else
  end;

  -- one hop of a walk at pool_cur
  v := read_live(pool_cur);
  if !match_valid & v.birth <= w.request.gen then
    match_valid := true;
    match.index := pool_cur;
    match.birth := v.birth;
    match.pbn := v.pbn;
  end;

  if pool_step = P_WALK then
    if match_valid then
      respond_fields(S_HIT, match.pbn, match.birth, match.index);
    elsif v.link_valid then
      pool_cur := v.link;
    else
      respond_zero(S_MISS);
    end;
    return true;
  end;

  -- tail walk
  if v.link_valid then
    pool_cur := v.link;
    return true;
  end;
  if w.request.gen < v.birth then
    tail_index := pool_cur;
    tail := v;
    undefine pool_cur;
    pool_step := P_APPEND_WRITE;
    return true;
  end;
  if !match_valid then error "EXISTS without a version at or below gen"; end;
  if FIX_RESERVE_AT_TAG then
    set_owner(w.new_index, O_HELD, O_FREE);
    bitmap[w.new_index] := true;
  end;
  respond_fields(S_EXISTS, match.pbn, match.birth, match.index);
  return true;
end;

-- FREE WALKER, one entry per granted cycle
procedure walker_cycle();
var i: index_t;
begin
  if walker_cur_valid then
    i := walker_cur;
  else
    i := walker_queue[0];
    for k := 0 to WALKER_DEPTH-2 do
      if k + 1 < walker_count then walker_queue[k] := walker_queue[k+1]; end;
    end;
    walker_count := walker_count - 1;
    undefine walker_queue[walker_count];
  end;
  set_owner(i, O_WALKER, O_FREE);
  walker_cur_valid := pool[i].link_valid;
  if walker_cur_valid then
    walker_cur := pool[i].link;
  else
    undefine walker_cur;
  end;
  undefine pool[i];
  bitmap[i] := true;
end;

-- TAG STAGE COMPARE

procedure compare_cycle(var next_tracker: tracker_t; var work: work_t);
var
  view: tag_set_t;
  q: request_t;
  hit: 0..WAYS;
  free_way: 0..WAYS;
  e: tag_entry_t;
  change: boolean;
  i: index_t;
begin
  q := compare.request;
  view := compare.read_data;

  -- overlay of the tag write not yet landed
  if tracker.valid & q.op != ERRORED then
    if FIX_TRACKER_BY_SET then
      view[tracker.way] := tracker.entry;
    elsif tracker.key_extent = q.extent then
      view[tracker.way] := tracker.entry;
    end;
  end;

  undefine work;
  work.request := q;
  change := false;
  if q.op = ERRORED then
    work.kind := K_ERROR;
    return;
  end;

  hit := WAYS;
  free_way := WAYS;
  for w: way_t do
    if entry_hit(view[w], q.extent) then
      if hit != WAYS then error "extent held by two ways of the set"; end;
      hit := w;
    end;
    if free_way = WAYS & !view[w].valid then free_way := w; end;
  end;

  if hit = WAYS then
    if q.op = FILL then
      if free_way != WAYS then
        if prefetch_count = 0 then
          work.kind := K_FULL;
        else
          prefetch_pop(i);
          work.kind := K_NEW;
          work.new_index := i;
          change := true;
          next_tracker.way := free_way;
          e.valid := true;
          e.extent := q.extent;
          e.head := i;
          e.birth := q.gen;
        end;
      else
        work.kind := K_EVICT;
        work.head := view[evict_counter].head;
        change := true;
        next_tracker.way := evict_counter;
        e.valid := true;
        e.extent := q.extent;
        e.head := view[evict_counter].head;
        e.birth := q.gen;
        evict_counter := (evict_counter + 1) % WAYS;
      end;
    else
      work.kind := K_MISS;
    end;
  else
    e := view[hit];
    work.head := e.head;
    work.birth := e.birth;
    switch q.op
    case LOOKUP:
      work.kind := K_LOOKUP;
    case FILL:
      if q.gen = e.birth then
        work.kind := K_HEAD_READ;
        work.status := S_EXISTS;
      elsif q.gen > e.birth then
        if prefetch_count = 0 then
          work.kind := K_FULL;
        else
          prefetch_pop(i);
          work.kind := K_HEAD;
          work.new_index := i;
          change := true;
          next_tracker.way := hit;
          e.head := i;
          e.birth := q.gen;
        end;
      elsif FIX_RESERVE_AT_TAG then
        if prefetch_count = 0 then
          work.kind := K_FULL;
        else
          prefetch_pop(i);
          work.kind := K_TAIL;
          work.new_index := i;
        end;
      else
        work.kind := K_TAIL;
      end;
    case FORK:
      if q.gen = e.birth then
        work.kind := K_UPDATE;
      elsif q.gen < e.birth then
        work.kind := K_HEAD_READ;
        work.status := S_STALE;
      elsif prefetch_count = 0 then
        work.kind := K_FULL;
      else
        prefetch_pop(i);
        work.kind := K_FORK_NEW;
        work.new_index := i;
        change := true;
        next_tracker.way := hit;
        e.head := i;
        e.birth := q.gen;
      end;
    case INVALIDATE:
      work.kind := K_INVALIDATE;
      change := true;
      next_tracker.way := hit;
      clear_tag(e);
    end;
  end;

  if change then
    next_tracker.valid := true;
    next_tracker.entry := e;
    next_tracker.key_extent := q.extent;
  end;
end;

-- ONE CLOCK EDGE

procedure clock(has_request: boolean; q: request_t);
var
  next_tracker: tracker_t;
  work: work_t;
  pushing: boolean;
  port_used: boolean;
  walker_busy: boolean;
  walker_first: boolean;
  empty_at_start: boolean;
  candidate_valid: boolean;
  candidate: index_t;
  stall_read: boolean;
begin
  -- bounded wait for the next response
  if in_flight > 0 then
    if response_gap = GAP_LIMIT then
      error "no response for GAP_LIMIT cycles with requests in flight";
    end;
    response_gap := response_gap + 1;
  end;

  -- finder candidate from the bitmap at the start of the cycle
  empty_at_start := bitmap_empty();
  candidate_valid := false;
  for j: index_t do
    if !candidate_valid & bitmap[j] then
      if !FIX_FINDER_MASK then
        candidate_valid := true;
        candidate := j;
      elsif !prefetch_holds(j) & !(found_valid & found = j) then
        candidate_valid := true;
        candidate := j;
      end;
    end;
  end;

  -- tag compare, allocation taken here in acceptance order
  undefine next_tracker;
  next_tracker.valid := false;
  pushing := compare.valid;
  if pushing then
    if pool_count = IN_FLIGHT then error "pool queue overflow"; end;
    compare_cycle(next_tracker, work);
  end;

  -- pool stage and walker share the pool port
  walker_busy := walker_cur_valid | walker_count > 0;
  walker_first := walker_busy & walker_turn & empty_at_start;
  port_used := false;
  if pool_count > 0 & !walker_first then
    port_used := pool_cycle();
  end;
  if walker_busy & !port_used then
    walker_cycle();
  end;
  walker_turn := walker_busy & empty_at_start & !walker_turn;

  if pushing then
    pool_queue[pool_count] := work;
    pool_count := pool_count + 1;
  end;

  -- tag SRAM: the pending write lands, or a read is issued
  stall_read := tracker.valid;
  if tracker.valid then
    tags[tracker.way] := tracker.entry;
  end;
  tracker := next_tracker;

  undefine compare;
  compare.valid := false;
  if !stall_read & input_count > 0 then
    compare.valid := true;
    compare.request := input_fifo[0];
    compare.read_data := tags;
    for k := 0 to IN_FLIGHT-2 do
      if k + 1 < input_count then input_fifo[k] := input_fifo[k+1]; end;
    end;
    input_count := input_count - 1;
    undefine input_fifo[input_count];
  end;

  -- prefetch queue fill from the finder register
  if found_valid & prefetch_count < PREFETCH_DEPTH then
    set_owner(found, O_FREE, O_QUEUED);
    prefetch[prefetch_count] := found;
    prefetch_count := prefetch_count + 1;
    found_valid := false;
    undefine found;
  end;
  if !found_valid & candidate_valid then
    found_valid := true;
    found := candidate;
  end;

  -- new request into the bank input register or FIFO
  if has_request then
    if input_count = IN_FLIGHT then error "bank input FIFO overflow"; end;
    input_fifo[input_count] := q;
    input_count := input_count + 1;
    in_flight := in_flight + 1;
  end;
  if in_flight = 0 then response_gap := 0; end;
end;

-- RULES: one edge per rule, with or without a new request

rule "idle"
  true
==>
var q: request_t;
begin
  undefine q;
  clock(false, q);
end;

ruleset x: extent_t; g: gen_t do
  rule "lookup"
    in_flight < IN_FLIGHT
  ==>
  var q: request_t;
  begin
    q.op := LOOKUP; q.extent := x; q.gen := g; q.pbn := 0;
    clock(true, q);
  end;
end;

-- fills carry pbn 0 and forks pbn 1, so an in-place update is visible
ruleset x: extent_t; g: gen_t do
  rule "fill"
    in_flight < IN_FLIGHT
  ==>
  var q: request_t;
  begin
    q.op := FILL; q.extent := x; q.gen := g; q.pbn := 0;
    clock(true, q);
  end;

  rule "fork"
    in_flight < IN_FLIGHT
  ==>
  var q: request_t;
  begin
    q.op := FORK; q.extent := x; q.gen := g; q.pbn := 1;
    clock(true, q);
  end;
end;

ruleset x: extent_t do
  rule "invalidate"
    in_flight < IN_FLIGHT
  ==>
  var q: request_t;
  begin
    q.op := INVALIDATE; q.extent := x; q.gen := 0; q.pbn := 0;
    clock(true, q);
  end;
end;

rule "errored"
  in_flight < IN_FLIGHT
==>
var q: request_t;
begin
  q.op := ERRORED; undefine q.extent; q.gen := 0; q.pbn := 0;
  clock(true, q);
end;

startstate "after init"
begin
  for w: way_t do
    clear_tag(tags[w]);
    undefine ref_ways[w];
    ref_ways[w].valid := false;
  end;
  undefine pool;
  for i: index_t do
    bitmap[i] := true;
    owner[i] := O_FREE;
  end;
  evict_counter := 0;
  ref_evict := 0;

  input_count := 0;
  undefine input_fifo;
  undefine compare;
  compare.valid := false;
  undefine tracker;
  tracker.valid := false;

  pool_count := 0;
  undefine pool_queue;
  pool_step := P_FIRST;
  undefine pool_cur;
  match_valid := false;
  undefine match;
  undefine tail_index;
  undefine tail;
  saved_link_valid := false;
  undefine saved_link;

  found_valid := false;
  undefine found;
  prefetch_count := 0;
  undefine prefetch;

  walker_count := 0;
  undefine walker_queue;
  walker_cur_valid := false;
  undefine walker_cur;
  walker_turn := false;

  in_flight := 0;
  response_gap := 0;
end;

-- PROPERTIES

function idle_bank(): boolean;
begin
  return in_flight = 0 & input_count = 0 & !compare.valid & pool_count = 0
         & !tracker.valid;
end;

invariant "requests accounted"
  in_flight = input_count + (compare.valid ? 1 : 0) + pool_count;

-- bitmap, prefetch queue and finder register agree with the owners; with
-- every queued owner found in the queue, equal counts rule out duplicates
function free_entries_ok(): boolean;
var queued: 0..POOL;
begin
  queued := 0;
  for i: index_t do
    if bitmap[i] != (owner[i] = O_FREE | owner[i] = O_QUEUED) then
      return false;
    end;
    if owner[i] = O_QUEUED then
      if !prefetch_holds(i) then return false; end;
      queued := queued + 1;
    end;
  end;
  if queued != prefetch_count then return false; end;
  if found_valid then
    if owner[found] != O_FREE then return false; end;
  end;
  return true;
end;

invariant "free entries match the bitmap, prefetch queue and finder"
  free_entries_ok();

-- ownership of every entry when the bank is idle
function chain_ok(w: way_t): boolean;
var i: index_t; k: 0..POOL;
begin
  if tags[w].valid != ref_ways[w].valid then return false; end;
  if !tags[w].valid then return true; end;
  if tags[w].extent != ref_ways[w].extent then return false; end;
  if tags[w].birth != ref_ways[w].chain[0].birth then return false; end;
  i := tags[w].head;
  for k := 0 to POOL-1 do
    if k < ref_ways[w].length then
      if i != ref_ways[w].chain[k].index then return false; end;
      if owner[i] != O_LIVE then return false; end;
      if pool[i].birth != ref_ways[w].chain[k].birth then return false; end;
      if pool[i].pbn != ref_ways[w].chain[k].pbn then return false; end;
      if pool[i].link_valid != (k + 1 < ref_ways[w].length) then return false; end;
      if pool[i].link_valid then i := pool[i].link; end;
    end;
  end;
  return true;
end;

function live_count(): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for w: way_t do
    if ref_ways[w].valid then n := n + ref_ways[w].length; end;
  end;
  return n;
end;

function owned(o: owner_t): 0..POOL;
var n: 0..POOL;
begin
  n := 0;
  for i: index_t do
    if owner[i] = o then n := n + 1; end;
  end;
  return n;
end;

invariant "idle bank matches the reference and owns every entry once"
  idle_bank() ->
    (forall w: way_t do chain_ok(w) end &
     live_count() = owned(O_LIVE) &
     owned(O_HELD) = 0 &
     evict_counter = ref_evict);

-- walker chains are intact and hold exactly the walker's entries
function walker_chain_length(head: index_t): 0..POOL+1;
var i: index_t; n: 0..POOL+1; more: boolean;
begin
  i := head;
  n := 0;
  more := true;
  while more & n <= POOL do
    if owner[i] != O_WALKER then return POOL + 1; end;
    n := n + 1;
    more := pool[i].link_valid;
    if more then i := pool[i].link; end;
  end;
  return n;
end;

function walker_entries(): 0..POOL+1;
var n: 0..(WALKER_DEPTH+1)*(POOL+1);
begin
  n := 0;
  if walker_cur_valid then n := walker_chain_length(walker_cur); end;
  for k := 0 to WALKER_DEPTH-1 do
    if k < walker_count then
      n := n + walker_chain_length(walker_queue[k]);
    end;
  end;
  if n > POOL then return POOL + 1; end;
  return n;
end;

invariant "walker owns exactly its chains"
  walker_entries() = owned(O_WALKER);
