-- Context pipeline and ready-list heads, one rule firing per core cycle, for rumur

const
  CONTEXTS: 3;
  BANKS: 2;
  CHAINS: 2;
  QUEUE_DEPTH: 4;
  REFILL_QUEUE_LIMIT: 3;
  REFILL_QUEUE_LIMIT_BUSY: 2;
  CREDIT_MAX: 2;
  EVENTS: 4;

  -- C5 write ports, in the order in which they enter a queue
  WRITE_PORTS: 4;
  SLOT_A: 0;
  WRITE_BACK: 1;
  DROP_LINK: 2;
  APPEND_LINK: 3;

  -- Design rules that the fault variants turn off one at a time
  PATCH: true;
  FREEZE: true;
  HOLD: true;
  DRAIN_GUARD: true;
  SLOT_A_WAIT: true;
  SNOOP_SKIP: true;

  -- slot A operation codes; NONE is an empty C0
  ERDY: 0;
  NRDY: 1;
  KINDS: 2;
  NONE: KINDS * CONTEXTS;

type
  context_t: 0 .. CONTEXTS - 1;
  bank_t: 0 .. BANKS - 1;
  chain_t: 0 .. CHAINS - 1;
  port_t: 0 .. WRITE_PORTS - 1;
  kind_t: 0 .. KINDS - 1;
  credit_t: 0 .. CREDIT_MAX;
  count_t: 0 .. WRITE_PORTS;
  state_t: enum { READY, PARKED };

  word_t: record
    state: state_t;
    listed: boolean;
    credits: credit_t;
    next: context_t;
  end;

  -- ports 2 and 3 and their queue entries carry next alone
  write_t: record
    valid: boolean;
    index: context_t;
    link: boolean;
    data: word_t;
  end;

  patch_t: record
    rest: boolean;
    link: boolean;
    data: word_t;
  end;

  slot_a_t: record
    valid: boolean;
    kind: kind_t;
    index: context_t;
    held: boolean;
    word: word_t;
  end;

  slot_b_t: record
    valid: boolean;
    index: context_t;
    chain: chain_t;
    held: boolean;
    word: word_t;
  end;

  writes_t: array [port_t] of write_t;
  chain_flags_t: array [chain_t] of boolean;

  head_status_t: enum { EMPTY, PENDING, RESIDENT };

  chain_reg_t: record
    status: head_status_t;
    head: context_t;
    tail: context_t;
    word: word_t;
  end;

  action_t: record
    valid: boolean;
    chain: chain_t;
    drop: boolean;
  end;

var
  sram: array [context_t] of word_t;
  queue: array [bank_t] of array [0 .. QUEUE_DEPTH - 1] of write_t;
  queue_count: array [bank_t] of 0 .. QUEUE_DEPTH;

  -- read data at the pins in the cycle after a read, then the read-capture register and its patch
  read_last: array [bank_t] of boolean;
  pins: array [bank_t] of word_t;
  pins_index: array [bank_t] of context_t;
  captured: array [bank_t] of boolean;
  capture: array [bank_t] of word_t;
  capture_index: array [bank_t] of context_t;
  patch: array [bank_t] of patch_t;

  c5: writes_t;

  -- slot A from C1 to C4; word is the C3 hold word or the C4 base
  a1: slot_a_t;
  a2: slot_a_t;
  a3: slot_a_t;
  a4: slot_a_t;

  b2: slot_b_t;
  b3: slot_b_t;
  b4: slot_b_t;

  chain: array [chain_t] of chain_reg_t;
  hit: array [chain_t] of boolean;
  waiting: array [chain_t] of boolean;
  retry_valid: array [bank_t] of boolean;
  retry_chain: array [bank_t] of chain_t;
  retry_pointer: array [bank_t] of chain_t;
  retry_start: bank_t;
  s2: action_t;
  grant_pointer: chain_t;
  append_pointer: chain_t;
  events_left: 0 .. EVENTS;
  idle_phase: boolean;

  -- value of every context in a machine that applies the same changes one at a time
  ghost: array [context_t] of word_t;

function bank(x: context_t): bank_t;
begin
  return x % BANKS;
end;

function wants(w: word_t): boolean;
begin
  return w.state = READY & w.credits > 0;
end;

function merge(w: word_t; x: write_t): word_t;
var v: word_t;
begin
  v := w;
  if x.link then
    v.next := x.data.next;
  else
    v := x.data;
  end;
  return v;
end;

function apply_event(kind: kind_t; w: word_t): word_t;
var v: word_t;
begin
  v := w;
  if kind = ERDY then
    v.credits := CREDIT_MAX;
    v.state := READY;
  else
    v.credits := 0;
    v.state := PARKED;
  end;
  return v;
end;

-- C5 writes to one index, laid over a word in port order
function overlay_c5(w: word_t; x: context_t): word_t;
var v: word_t;
begin
  v := w;
  for p: port_t do
    if c5[p].valid then
      if c5[p].index = x then
        v := merge(v, c5[p]);
      end;
    end;
  end;
  return v;
end;

-- C3 merge of one bank: captured word, patch, then the queue entries of the captured row, oldest first
function bank_word(b: bank_t; x: context_t): word_t;
var v: word_t;
begin
  assert "C3 finds another read in the capture register" captured[b] & capture_index[b] = x;
  v := capture[b];
  if PATCH then
    if patch[b].rest then
      v := patch[b].data;
    end;
    if patch[b].link then
      v.next := patch[b].data.next;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[b] then
      if queue[b][i].index = x then
        v := merge(v, queue[b][i]);
      end;
    end;
  end;
  return v;
end;

function a3_merged(): word_t;
var v: word_t;
begin
  if a3.held then
    v := a3.word;
  else
    v := bank_word(bank(a3.index), a3.index);
  end;
  return overlay_c5(v, a3.index);
end;

function b3_merged(): word_t;
var v: word_t;
begin
  if b3.held then
    v := b3.word;
  else
    v := bank_word(bank(b3.index), b3.index);
  end;
  return overlay_c5(v, b3.index);
end;

-- what a read issued now would give: resident head, else memory with every pending write
function current(x: context_t): word_t;
var
  v: word_t;
  b: bank_t;
begin
  for k: chain_t do
    if chain[k].status = RESIDENT then
      if chain[k].head = x then
        return chain[k].word;
      end;
    end;
  end;
  v := sram[x];
  b := bank(x);
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count[b] then
      if queue[b][i].index = x then
        v := merge(v, queue[b][i]);
      end;
    end;
  end;
  return overlay_c5(v, x);
end;

function resident_at(x: context_t): boolean;
begin
  return exists k: chain_t do chain[k].status = RESIDENT & chain[k].head = x end;
end;

procedure post(var writes: writes_t; p: port_t; x: context_t; w: word_t);
begin
  writes[p].valid := true;
  writes[p].index := x;
  writes[p].link := p >= DROP_LINK;
  if p >= DROP_LINK then
    undefine writes[p].data;
    writes[p].data.next := w.next;
  else
    writes[p].data := w;
  end;
end;

procedure clear_write(var x: write_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_a(var x: slot_a_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_b(var x: slot_b_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_chain(k: chain_t);
begin
  undefine chain[k];
  chain[k].status := EMPTY;
end;

-- first waiting chain from start on, round-robin
function first_from(mask: chain_flags_t; start: chain_t): 0 .. CHAINS;
begin
  for i := 0 to CHAINS - 1 do
    if mask[(start + i) % CHAINS] then
      return (start + i) % CHAINS;
    end;
  end;
  return CHAINS;
end;

-- the capture register and patch of a bank are kept only while an operation at C2 or C3 still needs them
function capture_needed(b: bank_t): boolean;
begin
  return (a3.valid & !a3.held & bank(a3.index) = b) |
         (b3.valid & !b3.held & bank(b3.index) = b) |
         (a2.valid & !read_last[b] & bank(a2.index) = b) |
         (b2.valid & !read_last[b] & bank(b2.index) = b);
end;

procedure cycle(op: 0 .. NONE);
var
  room: array [bank_t] of count_t;
  needed: array [bank_t] of count_t;
  entering: array [bank_t] of count_t;
  accepted: array [port_t] of boolean;
  drain_needed: array [bank_t] of boolean;
  blocked: array [bank_t] of boolean;
  frozen: boolean;
  take_a: boolean;
  read_b: boolean;
  fresh_request: boolean;
  fresh_go: boolean;
  fresh_index: context_t;
  retry_first: 0 .. BANKS;
  retry_go: boolean;
  retry_sent: boolean;
  refill_index: context_t;
  refill_chain: chain_t;
  reading: array [bank_t] of boolean;
  read_index: array [bank_t] of context_t;
  drained: write_t;
  pending: boolean;
  issued: writes_t;
  start_status: array [chain_t] of head_status_t;
  start_word: array [chain_t] of word_t;
  snoop: array [chain_t] of boolean;
  busy: array [chain_t] of boolean;
  hit_next: array [chain_t] of boolean;
  stay: boolean;
  remove: boolean;
  single: boolean;
  link_valid: boolean;
  link_index: context_t;
  link_next: context_t;
  hit_chain: 0 .. CHAINS;
  appending: boolean;
  append_install: boolean;
  append_chain: chain_t;
  tail_install: boolean;
  found: boolean;
  next_a4: slot_a_t;
  next_b4: slot_b_t;
  bank_pick: array [bank_t] of 0 .. CHAINS;
  on_bank: chain_flags_t;
  start_waiting: chain_flags_t;
  previous: chain_t;
  merged_a3: word_t;
  merged_b3: word_t;
  x: context_t;
  y: context_t;
  t: context_t;
  k: chain_t;
  r: bank_t;
  w: word_t;
  v: word_t;
begin
  -- C5 writes to each bank
  for b: bank_t do
    needed[b] := 0;
    entering[b] := 0;
  end;
  for p: port_t do
    if c5[p].valid then
      needed[bank(c5[p].index)] := needed[bank(c5[p].index)] + 1;
    end;
  end;

  -- queue room from registers: a bank that slot A does not read, or waits on, drains in this cycle
  frozen := false;
  for b: bank_t do
    drain_needed[b] := needed[b] > QUEUE_DEPTH - queue_count[b];
    room[b] := QUEUE_DEPTH - queue_count[b];
    if queue_count[b] > 0 & !(a1.valid & bank(a1.index) = b & !drain_needed[b]) then
      room[b] := room[b] + 1;
    end;
    if needed[b] > room[b] & FREEZE then
      frozen := true;
    end;
  end;
  for p: port_t do
    accepted[p] := false;
    if c5[p].valid then
      if entering[bank(c5[p].index)] < room[bank(c5[p].index)] then
        accepted[p] := true;
      end;
      entering[bank(c5[p].index)] := entering[bank(c5[p].index)] + 1;
    end;
  end;

  -- C1 bank arbitration: slot A first unless its bank must drain, slot B on the banks that are left
  take_a := a1.valid & !frozen;
  if take_a & SLOT_A_WAIT then
    take_a := !drain_needed[bank(a1.index)];
  end;
  for b: bank_t do
    blocked[b] := queue_count[b] >= REFILL_QUEUE_LIMIT | (a1.valid & queue_count[b] >= REFILL_QUEUE_LIMIT_BUSY)
                  | (a1.valid & bank(a1.index) = b);
    if DRAIN_GUARD & drain_needed[b] then
      blocked[b] := true;
    end;
  end;
  fresh_request := false;
  fresh_go := false;
  undefine fresh_index;
  undefine previous;
  if s2.valid then
    k := s2.chain;
    previous := k;
    assert "S2 acts on a chain without a resident head" chain[k].status = RESIDENT;
    if chain[k].tail != chain[k].head then
      fresh_request := true;
      fresh_index := chain[k].word.next;
      fresh_go := !blocked[bank(fresh_index)];
    end;
  end;

  -- retry: the first open candidate from the bank after the last one sent
  retry_first := BANKS;
  for i := 0 to BANKS - 1 do
    r := (retry_start + i) % BANKS;
    if retry_valid[r] then
      assert "a retry candidate is not a waiting chain of its bank"
        waiting[retry_chain[r]] & chain[retry_chain[r]].status = PENDING & bank(chain[retry_chain[r]].head) = r;
      if retry_first = BANKS & !blocked[r] then
        retry_first := r;
      end;
    end;
  end;
  retry_go := retry_first < BANKS & !fresh_go;
  undefine refill_index;
  undefine refill_chain;
  if fresh_go then
    refill_index := fresh_index;
    refill_chain := s2.chain;
  elsif retry_go then
    refill_chain := retry_chain[retry_first];
    refill_index := chain[refill_chain].head;
  end;
  read_b := (fresh_go | retry_go) & !frozen;

  for b: bank_t do
    reading[b] := false;
    undefine read_index[b];
  end;
  if take_a then
    reading[bank(a1.index)] := true;
    read_index[bank(a1.index)] := a1.index;
  end;
  if read_b then
    assert "two reads of one bank" !reading[bank(refill_index)];
    reading[bank(refill_index)] := true;
    read_index[bank(refill_index)] := refill_index;
  end;

  for j: chain_t do
    start_status[j] := chain[j].status;
    start_word[j] := chain[j].word;
    snoop[j] := a3.valid & chain[j].status = RESIDENT & chain[j].head = a3.index;
    busy[j] := hit[j];
    if SNOOP_SKIP & snoop[j] then
      busy[j] := true;
    end;
    hit_next[j] := false;
    start_waiting[j] := waiting[j];
  end;
  for p: port_t do
    clear_write(issued[p]);
  end;

  -- C3 merge
  undefine merged_a3;
  undefine merged_b3;
  if a3.valid then
    merged_a3 := a3_merged();
  end;
  if b3.valid then
    merged_b3 := b3_merged();
  end;

  clear_a(next_a4);
  clear_b(next_b4);
  if frozen then
    -- C3 keeps its merged word and C4 absorbs what leaves C5
    if a3.valid & HOLD then
      a3.held := true;
      a3.word := merged_a3;
    end;
    if b3.valid & HOLD then
      b3.held := true;
      b3.word := merged_b3;
    end;
    if a4.valid then
      a4.word := overlay_c5(a4.word, a4.index);
    end;
    if b4.valid then
      b4.word := overlay_c5(b4.word, b4.index);
    end;
  else
    if a3.valid then
      next_a4 := a3;
      next_a4.held := false;
      next_a4.word := merged_a3;
    end;
    if b3.valid then
      next_b4 := b3;
      next_b4.held := false;
      next_b4.word := merged_b3;
    end;

    -- S2 update of the granted or dropped head
    stay := false;
    link_valid := false;
    undefine link_index;
    undefine link_next;
    if s2.valid then
      k := s2.chain;
      x := chain[k].head;
      w := chain[k].word;
      assert "head register differs from the true value" w = ghost[x];
      if s2.drop then
        assert "drop of an eligible head" !wants(w);
      else
        assert "grant to an ineligible head" wants(w);
        w.credits := w.credits - 1;
      end;
      remove := s2.drop | w.credits = 0;
      w.listed := !remove;
      single := chain[k].tail = x;
      stay := !remove & single;
      if stay then
        chain[k].word := w;
      else
        post(issued, WRITE_BACK, x, w);
        if remove & single then
          clear_chain(k);
        else
          if remove then
            link_valid := true;
            link_index := chain[k].tail;
            link_next := w.next;
            undefine v;
            v.next := w.next;
            post(issued, DROP_LINK, chain[k].tail, v);
            ghost[chain[k].tail].next := w.next;
          else
            chain[k].tail := x;
          end;
          chain[k].status := PENDING;
          chain[k].head := w.next;
          undefine chain[k].word;
        end;
      end;
      ghost[x] := w;
    end;

    -- slot A at C4: the head registers on a hit, else the base with C5 laid over it
    appending := false;
    append_install := false;
    tail_install := false;
    undefine append_chain;
    if a4.valid then
      x := a4.index;
      hit_chain := CHAINS;
      for j: chain_t do
        if hit[j] then
          assert "two head hits" hit_chain = CHAINS;
          assert "head hit on a chain without a resident head" start_status[j] = RESIDENT;
          hit_chain := j;
        end;
      end;
      if hit_chain < CHAINS then
        v := start_word[hit_chain];
      else
        v := overlay_c5(a4.word, x);
      end;
      if link_valid then
        if link_index = x then
          v.next := link_next;
        end;
      end;
      assert "slot A reads a stale value at C4" v = ghost[x];
      v := apply_event(a4.kind, v);

      appending := wants(v) & !v.listed;
      if appending then
        assert "append of a resident head" hit_chain = CHAINS;
        append_chain := append_pointer;
        append_pointer := (append_pointer + 1) % CHAINS;
        k := append_chain;
        v.listed := true;
        if chain[k].status = EMPTY then
          append_install := true;
          v.next := x;
          chain[k].status := RESIDENT;
          chain[k].head := x;
          chain[k].tail := x;
          chain[k].word := v;
        else
          v.next := chain[k].head;
          t := chain[k].tail;
          if chain[k].status = RESIDENT & chain[k].head = t then
            chain[k].word.next := x;
          elsif b4.valid & b4.index = t then
            tail_install := true;
          else
            undefine w;
            w.next := x;
            post(issued, APPEND_LINK, t, w);
          end;
          ghost[t].next := x;
          chain[k].tail := x;
          post(issued, SLOT_A, x, v);
        end;
      elsif hit_chain < CHAINS then
        -- a grant that keeps a single head resident loads its own word first
        if !(stay & s2.chain = hit_chain) then
          chain[hit_chain].word := v;
        end;
      else
        post(issued, SLOT_A, x, v);
      end;
      ghost[x] := v;
    end;

    -- slot B at C4: the refilled head is installed
    if b4.valid then
      y := b4.index;
      k := b4.chain;
      assert "refill for a chain that is not waiting for it" chain[k].status = PENDING & chain[k].head = y;
      v := overlay_c5(b4.word, y);
      if tail_install then
        v.next := a4.index;
      end;
      assert "refill reads a stale value at C4" v = ghost[y];
      chain[k].status := RESIDENT;
      chain[k].word := v;
    end;

    -- head hits for the next C4, from the snoop at C3
    if a3.valid then
      for j: chain_t do
        hit_next[j] := snoop[j] & !(s2.valid & !stay & s2.chain = j);
      end;
      if append_install & a4.index = a3.index then
        hit_next[append_chain] := true;
      end;
      if b4.valid & b4.index = a3.index then
        hit_next[b4.chain] := true;
      end;
    end;

    -- S1 from the eligibility that S0 registered, skipping busy heads and the chain in S2
    if s2.valid then
      busy[s2.chain] := true;
    end;
    found := false;
    undefine s2;
    for i := 0 to CHAINS - 1 do
      k := (grant_pointer + i) % CHAINS;
      if !found & start_status[k] = RESIDENT & !busy[k] then
        found := true;
        s2.chain := k;
        s2.drop := !wants(start_word[k]);
        grant_pointer := (k + 1) % CHAINS;
      end;
    end;
    s2.valid := found;
  end;

  -- Retry candidates are chosen a cycle ahead, one a bank, from the chains that were waiting at the start of
  -- the cycle, from each bank's own pointer. A bank whose candidate goes has none in the next cycle.
  for b: bank_t do
    for j: chain_t do
      on_bank[j] := start_waiting[j] & bank(chain[j].head) = b;
    end;
    bank_pick[b] := first_from(on_bank, retry_pointer[b]);
  end;
  retry_sent := retry_go & !frozen;
  if retry_sent then
    waiting[refill_chain] := false;
    bank_pick[retry_first] := CHAINS;
    retry_pointer[retry_first] := (refill_chain + 1) % CHAINS;
    retry_start := (retry_first + 1) % BANKS;
  end;
  if fresh_request & !fresh_go & !frozen then
    waiting[previous] := true;
  end;

  -- bank edge: reads sample the SRAM, idle banks drain, the capture and patch follow
  for b: bank_t do
    clear_write(drained);
    if !reading[b] & queue_count[b] > 0 then
      drained := queue[b][0];
      sram[drained.index] := merge(sram[drained.index], drained);
      for i := 0 to QUEUE_DEPTH - 2 do
        queue[b][i] := queue[b][i + 1];
      end;
      clear_write(queue[b][QUEUE_DEPTH - 1]);
      queue_count[b] := queue_count[b] - 1;
    end;

    if read_last[b] then
      captured[b] := true;
      capture[b] := pins[b];
      capture_index[b] := pins_index[b];
      patch[b].rest := false;
      patch[b].link := false;
      undefine patch[b].data;
      if drained.valid & drained.index = pins_index[b] then
        patch[b].rest := !drained.link;
        patch[b].link := true;
        patch[b].data := merge(patch[b].data, drained);
      end;
    elsif captured[b] then
      if drained.valid & drained.index = capture_index[b] then
        patch[b].rest := patch[b].rest | !drained.link;
        patch[b].link := true;
        patch[b].data := merge(patch[b].data, drained);
      end;
    end;

    read_last[b] := reading[b];
    undefine pins[b];
    undefine pins_index[b];
    if reading[b] then
      pins[b] := sram[read_index[b]];
      pins_index[b] := read_index[b];
    end;

    -- order: the last pending write of a context leaves the SRAM at the true value
    if drained.valid then
      x := drained.index;
      pending := false;
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count[b] then
          if queue[b][i].index = x then
            pending := true;
          end;
        end;
      end;
      for p: port_t do
        if c5[p].valid & c5[p].index = x then
          pending := true;
        end;
        if issued[p].valid & issued[p].index = x then
          pending := true;
        end;
      end;
      if !pending & !resident_at(x) then
        assert "writes to one context take effect out of order" sram[x] = ghost[x];
      end;
    end;
  end;

  -- C5 writes that fit enter their queues in port order; a frozen cycle keeps the rest at C5
  for p: port_t do
    if accepted[p] then
      x := c5[p].index;
      assert "queue overflow" queue_count[bank(x)] < QUEUE_DEPTH;
      queue[bank(x)][queue_count[bank(x)]] := c5[p];
      queue_count[bank(x)] := queue_count[bank(x)] + 1;
      clear_write(c5[p]);
    end;
  end;

  if !frozen then
    -- writes of the C5 that were not accepted are lost when the freeze is off
    c5 := issued;
    for j: chain_t do
      hit[j] := hit_next[j];
    end;

    a4 := next_a4;
    a3 := a2;
    clear_a(a2);
    if take_a then
      a2 := a1;
    end;
    b4 := next_b4;
    b3 := b2;
    clear_b(b2);
    if read_b then
      b2.valid := true;
      b2.index := refill_index;
      b2.chain := refill_chain;
      b2.held := false;
    end;
  end;
  if a3.valid then
    if !a3.held then
      undefine a3.word;
    end;
  end;
  if b3.valid then
    if !b3.held then
      undefine b3.word;
    end;
  end;

  for b: bank_t do
    retry_valid[b] := bank_pick[b] < CHAINS;
    if retry_valid[b] then
      retry_chain[b] := bank_pick[b];
    else
      undefine retry_chain[b];
    end;
  end;

  -- C0 fills an empty C1 or follows the operation that C1 issued
  if !a1.valid | take_a then
    clear_a(a1);
    if op != NONE then
      events_left := events_left - 1;
      a1.valid := true;
      a1.kind := op / CONTEXTS;
      a1.index := op % CONTEXTS;
      a1.held := false;
    end;
  end;

  for b: bank_t do
    if !capture_needed(b) then
      captured[b] := false;
      undefine capture[b];
      undefine capture_index[b];
      undefine patch[b];
    end;
  end;
end;

function idle(): boolean;
begin
  return !a1.valid & !a2.valid & !a3.valid & !a4.valid & !b2.valid & !b3.valid & !b4.valid & !s2.valid &
         forall p: port_t do !c5[p].valid end &
         forall b: bank_t do queue_count[b] = 0 & !read_last[b] & !retry_valid[b] end &
         forall k: chain_t do chain[k].status = EMPTY & !waiting[k] end;
end;

-- chain 0 holds 0 and 2, chain 1 holds 1, every context ready with two credits
startstate
begin
  for x: context_t do
    ghost[x].state := READY;
    ghost[x].listed := true;
    ghost[x].credits := CREDIT_MAX;
  end;
  ghost[0].next := 2;
  ghost[2].next := 0;
  ghost[1].next := 1;
  for x: context_t do
    sram[x] := ghost[x];
  end;
  for b: bank_t do
    for i := 0 to QUEUE_DEPTH - 1 do
      clear_write(queue[b][i]);
    end;
    queue_count[b] := 0;
    read_last[b] := false;
    retry_valid[b] := false;
    undefine retry_chain[b];
    undefine pins[b];
    undefine pins_index[b];
    captured[b] := false;
    undefine capture[b];
    undefine capture_index[b];
    undefine patch[b];
  end;
  for p: port_t do
    clear_write(c5[p]);
  end;
  clear_a(a1);
  clear_a(a2);
  clear_a(a3);
  clear_a(a4);
  clear_b(b2);
  clear_b(b3);
  clear_b(b4);
  chain[0].status := RESIDENT;
  chain[0].head := 0;
  chain[0].tail := 2;
  chain[0].word := ghost[0];
  chain[1].status := RESIDENT;
  chain[1].head := 1;
  chain[1].tail := 1;
  chain[1].word := ghost[1];
  for k: chain_t do
    hit[k] := false;
    waiting[k] := false;
  end;
  for b: bank_t do
    retry_pointer[b] := 0;
  end;
  retry_start := 0;
  s2.valid := false;
  undefine s2.chain;
  undefine s2.drop;
  grant_pointer := 0;
  append_pointer := 0;
  events_left := EVENTS;
  idle_phase := false;
end;

-- C0 offers one slot-A event per cycle until the event budget is spent
ruleset op: 0 .. NONE do
  rule "core cycle"
    !(idle() & events_left = 0) & (op = NONE | events_left > 0)
  ==>
  begin
    cycle(op);
  end;
end;

-- Once the budget is spent and everything has drained, these two states alternate. Any other state in
-- which a cycle changes nothing is reported by rumur as a deadlock.
rule "idle"
  idle() & events_left = 0
==>
begin
  idle_phase := !idle_phase;
end;

-- data

function reads_true(x: context_t): boolean;
var v: word_t;
begin
  v := current(x);
  return v = ghost[x];
end;

invariant "every context reads its true value"
  forall x: context_t do
    reads_true(x)
  end;

-- ownership

function refills_for(k: chain_t): 0 .. 4;
var n: 0 .. 4;
begin
  n := (waiting[k] ? 1 : 0);
  if b2.valid then if b2.chain = k then n := n + 1; end; end;
  if b3.valid then if b3.chain = k then n := n + 1; end; end;
  if b4.valid then if b4.chain = k then n := n + 1; end; end;
  return n;
end;

-- walk a chain through the true next fields: it must close on its head with the tail last
function chain_holds(k: chain_t; x: context_t): boolean;
var
  p: context_t;
begin
  if chain[k].status = EMPTY then
    return false;
  end;
  p := chain[k].head;
  for i := 0 to CONTEXTS - 1 do
    if p = x then
      return true;
    end;
    if p = chain[k].tail then
      return false;
    end;
    p := ghost[p].next;
  end;
  return false;
end;

function chain_closes(k: chain_t): boolean;
var
  p: context_t;
begin
  if chain[k].status = EMPTY then
    return true;
  end;
  p := chain[k].head;
  for i := 0 to CONTEXTS - 1 do
    if p = chain[k].tail then
      return ghost[p].next = chain[k].head;
    end;
    p := ghost[p].next;
  end;
  return false;
end;

invariant "chains close on their heads"
  forall k: chain_t do
    chain_closes(k)
  end;

invariant "listed exactly when in one chain"
  forall x: context_t do
    (ghost[x].listed -> exists k: chain_t do chain_holds(k, x) end) &
    (!ghost[x].listed -> forall k: chain_t do !chain_holds(k, x) end) &
    forall j: chain_t do forall k: chain_t do
      (j != k) -> !(chain_holds(j, x) & chain_holds(k, x))
    end end
  end;

invariant "a head is resident or refilled in one place only"
  forall k: chain_t do
    (chain[k].status = PENDING -> refills_for(k) = 1) &
    (chain[k].status != PENDING -> refills_for(k) = 0) &
    (b2.valid & b2.chain = k -> b2.index = chain[k].head) &
    (b3.valid & b3.chain = k -> b3.index = chain[k].head) &
    (b4.valid & b4.chain = k -> b4.index = chain[k].head)
  end;

invariant "no context that wants a burst is left unlisted"
  forall x: context_t do
    wants(ghost[x]) -> ghost[x].listed
  end;
