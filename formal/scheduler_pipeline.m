-- Release scheduler pipeline

-- The model holds one port, in phase 0, with a wheel of 4 slots in two words,
-- 4 descriptors (ids 0 and 1 in SRAM A, 2 and 3 in SRAM B), two flows, an
-- input FIFO of two entries and two grant credits. It leaves out the other
-- three ports, the width of slots (they are held as exact integers relative
-- to the current slot), the configuration registers and the late and far
-- counters. It assumes that the releaser lags the timebase by at most two
-- slots. Phase k of the clock rule is cycle k of the port's turn. The RTL
-- captures the FIFO head one cycle early and sets the occupancy bit one cycle
-- later than the model does. Neither changes what any stage sees.

const
  WHEEL: 4;
  NDESC: 4;
  NFLOW: 2;
  FIFOSZ: 2;
  GCRED: 2;
  LAGMAX: 2;
  AHEAD: 4;
  WAITMAX: 8;

type
  idx_t: 0..WHEEL-1;
  word_t: 0..(WHEEL/2)-1;
  half_t: 0..1;
  grp_t: 0..(WHEEL/2)-1;
  id_t: 0..NDESC-1;
  flow_t: 0..NFLOW-1;
  seq_t: 0..NDESC-1;
  rel_t: -8..8;
  phase_t: 0..3;
  count_t: 0..NDESC;

  data_t: record
    flow: flow_t;
    seq: seq_t;
    slot: rel_t;
  end;

  entry_t: record
    next: id_t;
    data: data_t;
  end;

  half_word_t: record
    head: id_t;
    tail: id_t;
  end;

  wheel_word_t: array[half_t] of half_word_t;

  stage_t: record
    valid: boolean;
    target: idx_t;
    id: id_t;
    wasocc: boolean;
    oldtail: id_t;
    wrap: boolean;
    data: data_t;
  end;

var
  -- time
  phase: phase_t;
  nmod: idx_t;

  -- memories and occupancy
  wheel: array[word_t] of wheel_word_t;
  desc: array[id_t] of entry_t;
  occ: array[idx_t] of boolean;

  -- read data, valid only in the cycle after the read
  wheel_rd: wheel_word_t;
  desc_rd: entry_t;
  enq_rd: wheel_word_t;
  tail_rd: entry_t;

  -- free descriptors
  free_valid: boolean;
  free_id: id_t;
  free_head: id_t;
  free_count: count_t;
  alloc: 0..NDESC;

  -- input FIFO, entry 0 is the head
  fifo: array[0..FIFOSZ-1] of data_t;
  fifo_count: 0..FIFOSZ;

  -- releaser
  rel_slot: rel_t;
  list_valid: boolean;
  list_head: id_t;
  list_tail: id_t;
  pre: entry_t;
  take_pending: boolean;
  prefetch_pending: boolean;
  pop_pending: boolean;
  need_prefetch: boolean;
  credits: 0..GCRED;
  granted_valid: boolean;
  granted_id: id_t;

  -- occupancy search, three stages
  s1_hi: array[grp_t] of boolean;
  s1_lo: array[grp_t] of boolean;
  s2_group: grp_t;
  s2_wrap: boolean;
  s2_found: boolean;
  res_found: boolean;
  res_key: 1..WHEEL-1;
  res_due: boolean;

  -- enqueue pipeline registers, named after the stage that uses them
  e2: stage_t;
  e3: stage_t;
  e4: stage_t;
  e5: stage_t;

  -- the slice
  fifo_credits: 0..FIFOSZ;
  entry_credits: 0..NDESC;
  slice_grants: 0..GCRED;
  sent_this_cycle: boolean;
  outstanding: array[flow_t] of 0..NDESC;
  last_slot: array[flow_t] of rel_t;
  idle_wait: 0..WAITMAX;
  granted_this_turn: boolean;

-- Procedures

function mod_wheel(x: rel_t): idx_t;
begin
  return (x + 4 * WHEEL) % WHEEL;
end;

function rel_index(): idx_t;
begin
  return mod_wheel(rel_slot + nmod);
end;

function key_of(i: idx_t): 0..WHEEL-1;
begin
  return (i - rel_index() + WHEEL) % WHEEL;
end;

function bank(i: id_t): 0..1;
begin
  return i / (NDESC / 2);
end;

function pending_next(x: id_t; var found: boolean): id_t;
begin
  -- a tail link still in flight
  if e4.valid & e4.wasocc & e4.oldtail = x then
    found := true;
    return e4.id;
  end;
  if e5.valid & e5.wasocc & e5.oldtail = x then
    found := true;
    return e5.id;
  end;
  found := false;
  return x;
end;

function next_of(x: id_t; var ok: boolean): id_t;
var
  over: boolean;
  n: id_t;
begin
  n := pending_next(x, over);
  if over then
    ok := true;
    return n;
  end;
  if isundefined(desc[x].next) then
    ok := false;
    return x;
  end;
  ok := true;
  return desc[x].next;
end;

procedure copy_half(var dst: half_word_t; src: half_word_t);
begin
  if isundefined(src.head) then
    undefine dst.head;
  else
    dst.head := src.head;
  end;
  if isundefined(src.tail) then
    undefine dst.tail;
  else
    dst.tail := src.tail;
  end;
end;

-- Count every place that holds each descriptor
function owners_ok(): boolean;
var
  count: array[id_t] of 0..8;
  cur: id_t;
  ok: boolean;
  steps: 0..NDESC+1;
  done: boolean;
  w: word_t;
  h: half_t;
begin
  for i: id_t do
    count[i] := 0;
  end;

  -- registers and the counter
  if free_valid then
    count[free_id] := count[free_id] + 1;
  end;
  if granted_valid then
    count[granted_id] := count[granted_id] + 1;
  end;
  for i: id_t do
    if i >= alloc then
      count[i] := count[i] + 1;
    end;
  end;

  -- free list
  if free_count > 0 then
    cur := free_head;
    for k: 1..NDESC do
      if k <= free_count then
        count[cur] := count[cur] + 1;
        if k < free_count then
          if isundefined(desc[cur].next) then
            return false;
          end;
          cur := desc[cur].next;
        end;
      end;
    end;
  end;

  -- enqueues not yet in the wheel
  if e2.valid then
    count[e2.id] := count[e2.id] + 1;
  end;
  if e3.valid then
    count[e3.id] := count[e3.id] + 1;
  end;

  -- wheel lists
  for i: idx_t do
    if occ[i] & !((e2.valid & e2.target = i & !e2.wasocc) | (e3.valid & e3.target = i & !e3.wasocc)) then
      w := i / 2;
      h := i % 2;
      if isundefined(wheel[w][h].head) | isundefined(wheel[w][h].tail) then
        return false;
      end;
      cur := wheel[w][h].head;
      done := false;
      steps := 0;
      while !done do
        count[cur] := count[cur] + 1;
        steps := steps + 1;
        if cur = wheel[w][h].tail then
          done := true;
        elsif steps = NDESC then
          return false;
        else
          cur := next_of(cur, ok);
          if !ok then
            return false;
          end;
        end;
      end;
    end;
  end;

  -- the releaser's list, or the list being taken
  if list_valid | take_pending then
    if take_pending then
      if isundefined(wheel_rd[0].head) then
        return false;
      end;
      cur := wheel_rd[0].head;
    else
      cur := list_head;
    end;
    done := false;
    steps := 0;
    while !done do
      count[cur] := count[cur] + 1;
      steps := steps + 1;
      if (take_pending & cur = wheel_rd[0].tail) | (!take_pending & cur = list_tail) then
        done := true;
      elsif steps = NDESC then
        return false;
      else
        cur := next_of(cur, ok);
        if !ok then
          return false;
        end;
      end;
    end;
  end;

  for i: id_t do
    if count[i] != 1 then
      return false;
    end;
  end;
  return true;
end;

-- Check that no list holds a descriptor ahead of its own slot
function list_not_early(head: id_t; tail: id_t; list_slot: rel_t): boolean;
var
  cur: id_t;
  ok: boolean;
  done: boolean;
  steps: 0..NDESC+1;
begin
  cur := head;
  done := false;
  steps := 0;
  while !done do
    if isundefined(desc[cur].data.slot) then
      return false;
    end;
    if desc[cur].data.slot > 0 & desc[cur].data.slot > list_slot then
      return false;
    end;
    steps := steps + 1;
    if cur = tail then
      done := true;
    elsif steps = NDESC then
      return false;
    else
      cur := next_of(cur, ok);
      if !ok then
        return false;
      end;
    end;
  end;
  return true;
end;

function slots_ok(): boolean;
begin
  for i: idx_t do
    if occ[i] & !((e2.valid & e2.target = i) | (e3.valid & e3.target = i)) then
      if !list_not_early(wheel[i / 2][i % 2].head, wheel[i / 2][i % 2].tail, rel_slot + key_of(i)) then
        return false;
      end;
    end;
  end;
  if list_valid & !isundefined(pre.data.slot) then
    if !list_not_early(list_head, list_tail, rel_slot) then
      return false;
    end;
  end;
  return true;
end;

-- A grant moves every later descriptor of its flow one place up. The
-- sequence number of a descriptor is its place among the flow's descriptors
-- not yet granted.
procedure next_in_flow(f: flow_t);
begin
  outstanding[f] := outstanding[f] - 1;
  for i: 0..FIFOSZ-1 do
    if i < fifo_count & fifo[i].flow = f then
      fifo[i].seq := fifo[i].seq - 1;
    end;
  end;
  for i: id_t do
    if !isundefined(desc[i].data.flow) then
      if desc[i].data.flow = f & desc[i].data.seq > 0 then
        desc[i].data.seq := desc[i].data.seq - 1;
      end;
    end;
  end;
end;

-- Whether the next descriptor of a flow to be granted is due
function head_due(f: flow_t): boolean;
begin
  for i: 0..FIFOSZ-1 do
    if i < fifo_count & fifo[i].flow = f & fifo[i].seq = 0 & fifo[i].slot <= 0 then
      return true;
    end;
  end;
  for i: id_t do
    if !isundefined(desc[i].data.flow) then
      if desc[i].data.flow = f & desc[i].data.seq = 0 & desc[i].data.slot <= 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Count the turns without a grant in which some flow's next descriptor is
-- due and the releaser holds a credit
procedure count_waits(granted: boolean);
var
  waiting: boolean;
begin
  waiting := false;
  for f: flow_t do
    if outstanding[f] > 0 & head_due(f) then
      waiting := true;
    end;
  end;
  if waiting & credits > 0 & !granted then
    assert idle_wait < WAITMAX "due descriptor not granted";
    idle_wait := idle_wait + 1;
  else
    idle_wait := 0;
  granted_this_turn := false;
  end;
end;

-- Move every relative slot one step at the end of a turn
procedure advance_slot();
var
  swap_word: wheel_word_t;
  swap_bit: boolean;
begin
  nmod := (nmod + 1) % WHEEL;

  -- rotate the wheel by one word so that states that differ only in the
  -- wheel's position are stored once
  if nmod >= 2 then
    nmod := nmod - 2;
    swap_word := wheel[0];
    wheel[0] := wheel[1];
    wheel[1] := swap_word;
    for i: 0..1 do
      swap_bit := occ[i];
      occ[i] := occ[i + 2];
      occ[i + 2] := swap_bit;
    end;
  end;
  rel_slot := rel_slot - 1;
  -- a FIFO slot far behind the releaser is late whatever its value
  for i: 0..FIFOSZ-1 do
    if i < fifo_count & fifo[i].slot > -6 then
      fifo[i].slot := fifo[i].slot - 1;
    end;
  end;
  for i: id_t do
    if !isundefined(desc[i].data.slot) & desc[i].data.slot > 0 then
      desc[i].data.slot := desc[i].data.slot - 1;
    end;
  end;
  if !isundefined(pre.data.slot) & pre.data.slot > 0 then
    pre.data.slot := pre.data.slot - 1;
  end;
  for f: flow_t do
    if last_slot[f] > -1 then
      last_slot[f] := last_slot[f] - 1;
    end;
  end;
end;

startstate
begin
  phase := 0;
  nmod := 0;
  for w: word_t do
    undefine wheel[w];
  end;
  undefine desc;
  for i: idx_t do
    occ[i] := false;
  end;
  undefine wheel_rd;
  undefine desc_rd;
  undefine enq_rd;
  undefine tail_rd;
  free_valid := true;
  free_id := 0;
  alloc := 1;
  undefine free_head;
  free_count := 0;
  undefine fifo;
  fifo_count := 0;
  rel_slot := 0;
  list_valid := false;
  undefine list_head;
  undefine list_tail;
  undefine pre;
  take_pending := false;
  prefetch_pending := false;
  pop_pending := false;
  need_prefetch := false;
  credits := GCRED;
  granted_valid := false;
  undefine granted_id;
  for g: grp_t do
    s1_hi[g] := false;
    s1_lo[g] := false;
  end;
  undefine s2_group;
  s2_wrap := false;
  s2_found := false;
  res_found := false;
  undefine res_key;
  res_due := false;
  undefine e2;
  e2.valid := false;
  undefine e3;
  e3.valid := false;
  undefine e4;
  e4.valid := false;
  undefine e5;
  e5.valid := false;
  fifo_credits := FIFOSZ;
  entry_credits := NDESC;
  slice_grants := 0;
  sent_this_cycle := false;
  for f: flow_t do
    outstanding[f] := 0;
    last_slot[f] := -1;
  end;
  idle_wait := 0;
  granted_this_turn := false;
end;

-- Slice sends a descriptor, with slots in order within a flow. The FIFO is
-- read only in the classify cycle, so every arrival is placed just before it.
ruleset f: flow_t; s: -1..AHEAD do
  rule "send descriptor"
    phase = 1 & !sent_this_cycle & fifo_credits > 0 & entry_credits > 0 & s >= last_slot[f]
  ==>
  begin
    fifo[fifo_count].flow := f;
    fifo[fifo_count].seq := outstanding[f];
    fifo[fifo_count].slot := s;
    fifo_count := fifo_count + 1;
    fifo_credits := fifo_credits - 1;
    entry_credits := entry_credits - 1;
    outstanding[f] := outstanding[f] + 1;
    last_slot[f] := s;
    sent_this_cycle := true;
  end;
endruleset;

-- Slice frees a grant FIFO entry, seen by the grant cycle only
rule "grant credit"
  phase = 0 & slice_grants > 0
==>
begin
  slice_grants := slice_grants - 1;
  credits := credits + 1;
end;

rule "clock"
  true
==>
var
  wheel_access: 0..4;
  bank_access: array[0..1] of 0..4;
  grant: boolean;
  take: boolean;
  x: idx_t;
  diff: -16..16;
  late: boolean;
  far: boolean;
  target_rel: rel_t;
  target: idx_t;
  new_id: id_t;
  can_alloc: boolean;
  hi: array[grp_t] of boolean;
  lo: array[grp_t] of boolean;
  tidx: idx_t;
  bit_found: boolean;
  bit: idx_t;
  neww: wheel_word_t;
  f: flow_t;
begin
  wheel_access := 0;
  bank_access[0] := 0;
  bank_access[1] := 0;
  tidx := rel_index();

  switch phase
  case 0:
    -- grant the head of the list
    grant := list_valid & credits > 0;
    if grant then
      f := pre.data.flow;
      assert pre.data.seq = 0 "grant out of order or with wrong data";
      assert pre.data.slot <= 0 "grant before its slot";
      next_in_flow(f);
      granted_this_turn := true;
      credits := credits - 1;
      slice_grants := slice_grants + 1;
      entry_credits := entry_credits + 1;
      granted_valid := true;
      granted_id := list_head;
      if list_head = list_tail then
        list_valid := false;
        undefine list_head;
        undefine list_tail;
      else
        list_head := pre.next;
        need_prefetch := true;
      end;
      undefine pre;
    end;

    -- take the next due slot, or catch up with the timebase
    take := !list_valid & res_found & res_due;
    if take then
      x := (tidx + res_key) % WHEEL;
      for i: idx_t do
        assert !(occ[i] & key_of(i) != 0 & key_of(i) < res_key) "take skips an occupied slot";
      end;
      wheel_access := wheel_access + 1;
      wheel_rd[0] := wheel[x / 2][x % 2];
      undefine wheel_rd[1];
      occ[x] := false;
      undefine wheel[x / 2][x % 2];
      rel_slot := rel_slot + res_key;
      take_pending := true;
    elsif !list_valid & rel_slot < 0 then
      rel_slot := 0;
    end;

    -- read the old tail for the last enqueue
    if e4.valid & e4.wasocc then
      bank_access[bank(e4.oldtail)] := bank_access[bank(e4.oldtail)] + 1;
      tail_rd := desc[e4.oldtail];
    end;
    e5 := e4;
    undefine e4;
    e4.valid := false;

  case 1:
    -- load the taken list
    if take_pending then
      list_valid := true;
      list_head := wheel_rd[0].head;
      list_tail := wheel_rd[0].tail;
      need_prefetch := true;
      take_pending := false;
      undefine wheel_rd;
    end;

    -- write the old tail with its link
    if e5.valid & e5.wasocc then
      bank_access[bank(e5.oldtail)] := bank_access[bank(e5.oldtail)] + 1;
      desc[e5.oldtail].data := tail_rd.data;
      desc[e5.oldtail].next := e5.id;
    end;
    undefine tail_rd;
    undefine e5;
    e5.valid := false;

    -- search stage 1 sees the occupancy before this cycle's enqueue
    for g: grp_t do
      s1_hi[g] := false;
      s1_lo[g] := false;
    end;
    for i: idx_t do
      if occ[i] then
        if i > tidx then
          s1_hi[i / 2] := true;
        else
          s1_lo[i / 2] := true;
        end;
      end;
    end;

    -- classify the FIFO head
    if fifo_count > 0 then
      diff := fifo[0].slot - rel_slot;
      late := diff <= 0;
      far := diff >= WHEEL;
      can_alloc := free_valid | granted_valid;
      if !far & can_alloc then
        if free_valid then
          new_id := free_id;
          free_valid := false;
          undefine free_id;
        else
          new_id := granted_id;
          undefine desc[granted_id];
          granted_valid := false;
          undefine granted_id;
        end;
        if late then
          target_rel := rel_slot + 1;
        else
          target_rel := fifo[0].slot;
        end;
        target := mod_wheel(target_rel + nmod);
        e2.valid := true;
        e2.target := target;
        e2.id := new_id;
        e2.wasocc := occ[target];
        e2.wrap := target <= tidx;
        e2.data := fifo[0];
        if e2.data.slot < 0 then
          e2.data.slot := 0;
        end;
        undefine e2.oldtail;
        occ[target] := true;
        for i: 0..FIFOSZ-2 do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          end;
        end;
        undefine fifo[fifo_count - 1];
        fifo_count := fifo_count - 1;
        fifo_credits := fifo_credits + 1;
      end;
    end;

    -- refill the free register
    if !free_valid then
      if granted_valid then
        free_valid := true;
        free_id := granted_id;
        undefine desc[granted_id];
        granted_valid := false;
        undefine granted_id;
      elsif alloc < NDESC then
        free_valid := true;
        free_id := alloc;
        alloc := alloc + 1;
      end;
    end;

  case 2:
    -- prefetch the list head, else pop the free list
    if need_prefetch & list_valid then
      bank_access[bank(list_head)] := bank_access[bank(list_head)] + 1;
      desc_rd := desc[list_head];
      prefetch_pending := true;
    elsif !free_valid & free_count > 0 then
      bank_access[bank(free_head)] := bank_access[bank(free_head)] + 1;
      desc_rd := desc[free_head];
      pop_pending := true;
    end;
    need_prefetch := false;

    -- read the wheel word for the enqueue
    if e2.valid then
      wheel_access := wheel_access + 1;
      enq_rd := wheel[e2.target / 2];
    end;

    -- search stage 2 adds this turn's enqueue and picks a group
    for g: grp_t do
      hi[g] := s1_hi[g];
      lo[g] := s1_lo[g];
    end;
    if e2.valid then
      if e2.wrap then
        lo[e2.target / 2] := true;
      else
        hi[e2.target / 2] := true;
      end;
    end;
    s2_found := false;
    s2_wrap := false;
    undefine s2_group;
    for g: grp_t do
      if hi[g] & !s2_found then
        s2_found := true;
        s2_group := g;
      end;
    end;
    for g: grp_t do
      if lo[g] & !s2_found then
        s2_found := true;
        s2_wrap := true;
        s2_group := g;
      end;
    end;
    e3 := e2;
    undefine e2;
    e2.valid := false;
    for g: grp_t do
      s1_hi[g] := false;
      s1_lo[g] := false;
    end;

  case 3:
    -- load the prefetched head or the popped free descriptor
    if prefetch_pending then
      assert !isundefined(desc_rd.data.flow) "prefetch read an empty entry";
      pre := desc_rd;
      prefetch_pending := false;
    end;
    if pop_pending then
      free_valid := true;
      free_id := free_head;
      free_count := free_count - 1;
      if free_count > 0 then
        free_head := desc_rd.next;
      else
        undefine free_head;
      end;
      pop_pending := false;
    end;
    undefine desc_rd;

    -- write the wheel word and the new descriptor
    if e3.valid then
      assert !granted_valid "push and new write in one cycle";
      for h: half_t do
        copy_half(neww[h], enq_rd[h]);
      end;
      if e3.wasocc then
        neww[e3.target % 2].head := enq_rd[e3.target % 2].head;
        e3.oldtail := enq_rd[e3.target % 2].tail;
      else
        neww[e3.target % 2].head := e3.id;
      end;
      neww[e3.target % 2].tail := e3.id;
      wheel_access := wheel_access + 1;
      wheel[e3.target / 2] := neww;
      bank_access[bank(e3.id)] := bank_access[bank(e3.id)] + 1;
      desc[e3.id].data := e3.data;
      undefine desc[e3.id].next;
    end;
    undefine enq_rd;

    -- push a granted descriptor that no register took
    if granted_valid then
      bank_access[bank(granted_id)] := bank_access[bank(granted_id)] + 1;
      undefine desc[granted_id];
      if free_count > 0 then
        desc[granted_id].next := free_head;
      end;
      free_head := granted_id;
      free_count := free_count + 1;
      granted_valid := false;
      undefine granted_id;
    end;

    -- search stage 3 picks the slot inside the group
    if s2_found then
      bit_found := false;
      for j: half_t do
        if !bit_found & occ[s2_group * 2 + j] & (s2_wrap | s2_group != tidx / 2 | s2_group * 2 + j > tidx) then
          bit_found := true;
          bit := s2_group * 2 + j;
        end;
      end;
      assert bit_found "search lost its slot";
      res_found := true;
      res_key := key_of(bit);
      res_due := rel_slot + key_of(bit) <= 2;
    else
      res_found := false;
      undefine res_key;
      res_due := false;
    end;
    e4 := e3;
    undefine e4.data;
    undefine e4.target;
    undefine e4.wrap;
    undefine e3;
    e3.valid := false;
    undefine s2_group;
    s2_found := false;
    s2_wrap := false;

    count_waits(granted_this_turn);
    granted_this_turn := false;
    advance_slot();
  endswitch;

  assert wheel_access <= 1 "two wheel accesses in one cycle";
  assert bank_access[0] <= 1 & bank_access[1] <= 1 "two descriptor accesses in one cycle";
  phase := (phase + 1) % 4;
  sent_this_cycle := false;
end;

-- The model's time window
assume "releaser lag" rel_slot >= -LAGMAX;

invariant "descriptor ownership" owners_ok();

invariant "entry credits match" entry_credits + fifo_count = (NDESC - alloc) + free_count + (free_valid ? 1 : 0) + (granted_valid ? 1 : 0);

invariant "never early" owners_ok() -> slots_ok();

invariant "no stranded slot" forall i: idx_t do occ[i] -> key_of(i) != 0 endforall;
