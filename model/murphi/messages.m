const
  IN_FLIGHT: 2;                  -- credits per bank (8 in the RTL)
  SKID_DEPTH: 2;
  SEQ_MOD: 8;                    -- above the most requests outstanding
  POOL_MAX_CYCLES: 3;            -- longest pool turn the model allows
  AGE_LIMIT: 10;                 -- consumer-ready cycles between responses

  -- credit returned as the response leaves the FIFO, not as it enters
  FIX_CREDIT_ON_FIFO_EXIT: true;

type
  seq_t: 0..SEQ_MOD-1;
  credit_t: 0..IN_FLIGHT;
  message_t: record
    seq: seq_t;
    errored: boolean;
  end;
  slot_t: record                 -- pipeline register
    valid: boolean;
    message: message_t;
  end;
  skid_t: record
    count: 0..SKID_DEPTH;
    entry: array[0..SKID_DEPTH-1] of message_t;
  end;
  fifo_t: record
    count: 0..IN_FLIGHT;
    entry: array[0..IN_FLIGHT-1] of message_t;
  end;

var
  -- PRODUCER AND CONSUMER
  next_seq: seq_t;
  expect_seq: seq_t;
  sent_error: array[seq_t] of boolean;
  outstanding: 0..SEQ_MOD;
  age: 0..AGE_LIMIT;

  -- SPINE
  req_ready: boolean;
  skid: skid_t;
  dispatch: slot_t;
  credits: credit_t;
  resp_fifo: fifo_t;
  resp_port: slot_t;

  -- BANK
  bank_input: slot_t;
  input_fifo: fifo_t;
  tag_compare: slot_t;
  tag_write: boolean;            -- tag SRAM busy with a write this cycle
  pool_queue: fifo_t;
  pool_cycles: 0..POOL_MAX_CYCLES;
  bank_resp: slot_t;

-- FIFO PROCEDURES

procedure clear_slot(var s: slot_t);
begin
  s.valid := false;
  undefine s.message;
end;

procedure load_slot(var s: slot_t; m: message_t);
begin
  s.valid := true;
  s.message := m;
end;

procedure push(var f: fifo_t; m: message_t);
begin
  if f.count = IN_FLIGHT then
    error "push into a full FIFO";
  end;
  f.entry[f.count] := m;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  assert f.count > 0 "pop from an empty FIFO";
  for i := 0 to IN_FLIGHT-2 do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i+1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

function window_count(): 0..4*IN_FLIGHT;
var n: 0..4*IN_FLIGHT;
begin
  n := input_fifo.count + pool_queue.count + resp_fifo.count;
  if dispatch.valid then n := n + 1; end;
  if bank_input.valid then n := n + 1; end;
  if tag_compare.valid then n := n + 1; end;
  if bank_resp.valid then n := n + 1; end;
  return n;
end;

-- ONE CLOCK EDGE

ruleset req_valid: boolean; req_error: boolean; resp_ready: boolean;
        pool_done: boolean; tag_changing: boolean do
rule "clk"
  (req_valid | !req_error) & (tag_compare.valid | !tag_changing) &
  (pool_queue.count > 0 | !pool_done)
==>
var
  take: boolean;
  give_back: boolean;
  consumed: boolean;
  accepted: boolean;
  reader: slot_t;
  from_fifo: boolean;
  m: message_t;
  next_dispatch: slot_t;
  next_bank_input: slot_t;
  next_tag_compare: slot_t;
  next_bank_resp: slot_t;
  next_port: slot_t;
  finished: boolean;
begin
  -- a FIFO that is full at the start of the cycle takes no push
  if bank_resp.valid & resp_fifo.count = IN_FLIGHT then
    error "response FIFO overflow";
  end;
  if tag_compare.valid & pool_queue.count = IN_FLIGHT then
    error "pool queue overflow";
  end;
  if bank_input.valid & input_fifo.count = IN_FLIGHT then
    error "bank input FIFO overflow";
  end;

  -- consumer
  consumed := resp_port.valid & resp_ready;
  if consumed then
    m := resp_port.message;
    if m.seq != expect_seq then
      error "response out of order, lost or duplicated";
    end;
    if m.errored != sent_error[m.seq] then
      error "error flag changed on the way";
    end;
    undefine sent_error[m.seq];
    expect_seq := (expect_seq + 1) % SEQ_MOD;
  end;

  -- response port register and credit return
  next_port := resp_port;
  if consumed then clear_slot(next_port); end;
  give_back := false;
  if !next_port.valid & resp_fifo.count > 0 then
    load_slot(next_port, resp_fifo.entry[0]);
    pop(resp_fifo);
    give_back := FIX_CREDIT_ON_FIFO_EXIT;
  end;

  -- bank response into the response FIFO
  if bank_resp.valid then
    push(resp_fifo, bank_resp.message);
    if !FIX_CREDIT_ON_FIFO_EXIT then give_back := true; end;
  end;

  -- pool stage, one request per turn
  clear_slot(next_bank_resp);
  finished := pool_queue.count > 0 & (pool_done | pool_cycles = POOL_MAX_CYCLES - 1);
  if finished then
    load_slot(next_bank_resp, pool_queue.entry[0]);
    pop(pool_queue);
    pool_cycles := 0;
  elsif pool_queue.count > 0 then
    pool_cycles := pool_cycles + 1;
  end;

  -- compare stage into the pool queue
  if tag_compare.valid then
    push(pool_queue, tag_compare.message);
  end;

  -- tag read from the FIFO head or the bypassed input register
  clear_slot(next_tag_compare);
  from_fifo := input_fifo.count > 0;
  if from_fifo then
    load_slot(reader, input_fifo.entry[0]);
  else
    reader := bank_input;
  end;
  if reader.valid & !tag_write then
    next_tag_compare := reader;
    if from_fifo then pop(input_fifo); end;
  end;
  if bank_input.valid & (from_fifo | tag_write) then
    push(input_fifo, bank_input.message);
  end;
  tag_write := false;
  if tag_compare.valid then
    tag_write := tag_changing & !tag_compare.message.errored;
  end;

  -- dispatch register feeds the bank input register every cycle
  next_bank_input := dispatch;
  clear_slot(next_dispatch);
  take := false;
  if skid.count > 0 & credits > 0 then
    load_slot(next_dispatch, skid.entry[0]);
    take := true;
    for i := 0 to SKID_DEPTH-2 do
      if i + 1 < skid.count then
        skid.entry[i] := skid.entry[i+1];
      end;
    end;
    skid.count := skid.count - 1;
    undefine skid.entry[skid.count];
  end;

  -- request port
  accepted := req_valid & req_ready;
  if accepted then
    if skid.count = SKID_DEPTH then
      error "skid buffer overflow";
    end;
    m.seq := next_seq;
    m.errored := req_error;
    skid.entry[skid.count] := m;
    skid.count := skid.count + 1;
    sent_error[next_seq] := req_error;
    next_seq := (next_seq + 1) % SEQ_MOD;
  end;
  req_ready := skid.count < SKID_DEPTH;

  -- credit counter
  if take then credits := credits - 1; end;
  if give_back then
    if credits = IN_FLIGHT then
      error "credit returned above IN_FLIGHT";
    end;
    credits := credits + 1;
  end;

  -- outstanding count and consumer-ready age
  if accepted then outstanding := outstanding + 1; end;
  if consumed then outstanding := outstanding - 1; end;
  if outstanding = 0 | consumed then
    age := 0;
  elsif resp_ready then
    if age = AGE_LIMIT then
      error "no response for AGE_LIMIT consumer-ready cycles";
    end;
    age := age + 1;
  end;

  dispatch := next_dispatch;
  bank_input := next_bank_input;
  tag_compare := next_tag_compare;
  bank_resp := next_bank_resp;
  resp_port := next_port;
end;
end;

startstate "reset"
begin
  next_seq := 0;
  expect_seq := 0;
  undefine sent_error;
  outstanding := 0;
  age := 0;
  req_ready := true;
  skid.count := 0;
  undefine skid.entry;
  clear_slot(dispatch);
  credits := IN_FLIGHT;
  resp_fifo.count := 0;
  undefine resp_fifo.entry;
  clear_slot(resp_port);
  clear_slot(bank_input);
  input_fifo.count := 0;
  undefine input_fifo.entry;
  clear_slot(tag_compare);
  tag_write := false;
  pool_queue.count := 0;
  undefine pool_queue.entry;
  pool_cycles := 0;
  clear_slot(bank_resp);
end;

-- PROPERTIES

invariant "credits conserved"
  credits + window_count() = IN_FLIGHT;

invariant "outstanding requests accounted"
  outstanding = skid.count + window_count() + (resp_port.valid ? 1 : 0);

invariant "sequence numbers consecutive"
  (next_seq + SEQ_MOD - expect_seq) % SEQ_MOD = outstanding;

invariant "req_ready matches skid room"
  req_ready = (skid.count < SKID_DEPTH);

liveness "every request answered"
  outstanding = 0;
