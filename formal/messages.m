-- Slice and scheduler messages

-- Slots are held relative to the releaser, so the state space stays finite
-- while the timebase runs. The timebase leads the releaser by at most MAX_LAG
-- slots (a longer lead is held as MAX_LAG), and a release slot is drawn from
-- the current slot up to the first far slot, since a slot further out only
-- waits longer at the input. The lead F is taken as 0, which lets
-- descriptors arrive late. Credits return at once, the grant FIFO holds 1
-- grant, and oversize packets are left out because their cells are freed as
-- a lost packet's are.

const
  CELL_COUNT: 4;
  FLOW_COUNT: 2;
  ENTRY_COUNT: 3;
  FIFO_CREDITS: 2;
  GRANT_CREDITS: 1;
  WHEEL_SIZE: 4;
  MAX_LAG: 2;

type
  Cell: scalarset(CELL_COUNT);
  Flow: scalarset(FLOW_COUNT);
  Entry: scalarset(ENTRY_COUNT);

  -- Every slot the releaser has already passed is held as -1.
  Slot: -1 .. WHEEL_SIZE;
  Lag: 0 .. MAX_LAG;
  WheelIndex: 1 .. WHEEL_SIZE - 1;

  Stage: enum { Arrived, Issued };

  Packet: record
    flow: Flow;
    stage: Stage;
    reordered: boolean;
    outstanding: 0 .. 2;
  end;

  Descriptor: record
    cell: Cell;
    slot: Slot;
    free: boolean;
  end;

  Grant: record
    cell: Cell;
    free: boolean;
  end;

  CellQueue: record
    items: array [0 .. CELL_COUNT - 1] of Cell;
    count: 0 .. CELL_COUNT;
  end;

  DescriptorQueue: record
    items: array [0 .. FIFO_CREDITS - 1] of Descriptor;
    count: 0 .. FIFO_CREDITS;
  end;

  GrantQueue: record
    items: array [0 .. GRANT_CREDITS - 1] of Grant;
    count: 0 .. GRANT_CREDITS;
  end;

  EntryList: record
    items: array [0 .. ENTRY_COUNT - 1] of Entry;
    count: 0 .. ENTRY_COUNT;
  end;

var
  -- slice buffer
  owner: array [Cell] of Cell;
  link: array [Cell] of Cell;
  packet: array [Cell] of Packet;
  pending: CellQueue;
  arrivals: array [Flow] of CellQueue;
  last_slot: array [Flow] of Slot;

  -- slice credits and grant FIFO
  fifo_credits: 0 .. FIFO_CREDITS;
  entry_credits: 0 .. ENTRY_COUNT;
  grants: GrantQueue;

  -- descriptor bus
  descriptors: DescriptorQueue;

  -- scheduler
  entry: array [Entry] of Descriptor;
  wheel: array [WheelIndex] of EntryList;
  active: EntryList;
  grant_credits: 0 .. GRANT_CREDITS;
  lag: Lag;
  granted: boolean;

-- Queue procedures

procedure PushCell(var queue: CellQueue; cell: Cell);
begin
  if queue.count = CELL_COUNT then
    error "cell queue overflow";
  end;
  queue.items[queue.count] := cell;
  queue.count := queue.count + 1;
end;

procedure RemoveCell(var queue: CellQueue; cell: Cell);
var found: boolean;
begin
  found := false;
  for i := 0 to CELL_COUNT - 1 do
    if i < queue.count then
      if !found then
        found := queue.items[i] = cell;
      end;
      if found & i + 1 < queue.count then
        queue.items[i] := queue.items[i + 1];
      end;
    end;
  end;
  if !found then
    error "packet missing from its queue";
  end;
  undefine queue.items[queue.count - 1];
  queue.count := queue.count - 1;
end;

procedure PushDescriptor(cell: Cell; slot: Slot; free: boolean);
begin
  if descriptors.count = FIFO_CREDITS then
    error "descriptor sent to a full input FIFO";
  end;
  descriptors.items[descriptors.count].cell := cell;
  descriptors.items[descriptors.count].slot := slot;
  descriptors.items[descriptors.count].free := free;
  descriptors.count := descriptors.count + 1;
end;

procedure PopDescriptor();
begin
  for i := 0 to FIFO_CREDITS - 2 do
    if i + 1 < descriptors.count then
      descriptors.items[i] := descriptors.items[i + 1];
    end;
  end;
  undefine descriptors.items[descriptors.count - 1];
  descriptors.count := descriptors.count - 1;
end;

procedure PushEntry(var list: EntryList; e: Entry);
begin
  if list.count = ENTRY_COUNT then
    error "slot list overflow";
  end;
  list.items[list.count] := e;
  list.count := list.count + 1;
end;

procedure PopEntry(var list: EntryList);
begin
  for i := 0 to ENTRY_COUNT - 2 do
    if i + 1 < list.count then
      list.items[i] := list.items[i + 1];
    end;
  end;
  undefine list.items[list.count - 1];
  list.count := list.count - 1;
end;

procedure ClearList(var list: EntryList);
begin
  undefine list.items;
  list.count := 0;
end;

-- Credit returns

procedure ReturnFifoCredit();
begin
  if fifo_credits = FIFO_CREDITS then
    error "FIFO credit above its initial value";
  end;
  fifo_credits := fifo_credits + 1;
end;

procedure ReturnEntryCredit();
begin
  if entry_credits = ENTRY_COUNT then
    error "entry credit above its initial value";
  end;
  entry_credits := entry_credits + 1;
end;

procedure ReturnGrantCredit();
begin
  if grant_credits = GRANT_CREDITS then
    error "grant credit above its initial value";
  end;
  grant_credits := grant_credits + 1;
end;

-- Slice buffer procedures

procedure FreeCells(first: Cell);
var cell: Cell;
begin
  cell := first;
  if isundefined(owner[cell]) then
    error "cell freed twice";
  end;
  if owner[cell] != first then
    error "cell freed by a packet that does not own it";
  end;
  undefine owner[cell];
  if !isundefined(link[first]) then
    cell := link[first];
    if isundefined(owner[cell]) then
      error "cell freed twice";
    end;
    if owner[cell] != first then
      error "cell freed by a packet that does not own it";
    end;
    undefine owner[cell];
    undefine link[first];
  end;
end;

procedure CheckCells(first: Cell);
begin
  if isundefined(owner[first]) then
    error "read of a free cell";
  end;
  if owner[first] != first then
    error "read of a cell owned by another packet";
  end;
  if !isundefined(link[first]) then
    if isundefined(owner[link[first]]) then
      error "read of a free cell";
    end;
    if owner[link[first]] != first then
      error "read of a cell owned by another packet";
    end;
  end;
end;

-- Every earlier packet of the flow that is still live must be reordered.
procedure CheckOrder(first: Cell);
var flow: Flow;
    before: boolean;
begin
  flow := packet[first].flow;
  before := true;
  for i := 0 to CELL_COUNT - 1 do
    if i < arrivals[flow].count then
      if arrivals[flow].items[i] = first then
        before := false;
      end;
      if before then
        if packet[arrivals[flow].items[i]].stage != Issued then
          error "packet leaves ahead of an earlier packet not yet issued";
        end;
        if !packet[arrivals[flow].items[i]].reordered then
          error "packet leaves ahead of an earlier packet of its flow";
        end;
      end;
    end;
  end;
end;

function Behind(slot: Slot; step: Lag): Slot;
begin
  if slot - step < -1 then
    return -1;
  end;
  return slot - step;
end;

-- Releaser move

procedure Advance(step: Lag);
begin
  active := wheel[step];
  for i: WheelIndex do
    if i + step <= WHEEL_SIZE - 1 then
      wheel[i] := wheel[i + step];
    else
      ClearList(wheel[i]);
    end;
  end;

  for e: Entry do
    if !isundefined(entry[e].cell) then
      entry[e].slot := Behind(entry[e].slot, step);
    end;
  end;
  for i := 0 to FIFO_CREDITS - 1 do
    if i < descriptors.count then
      descriptors.items[i].slot := Behind(descriptors.items[i].slot, step);
    end;
  end;
  for f: Flow do
    last_slot[f] := Behind(last_slot[f], step);
  end;
  lag := lag - step;
end;

startstate "reset"
begin
  undefine owner;
  undefine link;
  undefine packet;
  undefine pending.items;
  pending.count := 0;
  for f: Flow do
    undefine arrivals[f].items;
    arrivals[f].count := 0;
    last_slot[f] := -1;
  end;
  fifo_credits := FIFO_CREDITS;
  entry_credits := ENTRY_COUNT;
  undefine grants.items;
  grants.count := 0;
  undefine descriptors.items;
  descriptors.count := 0;
  undefine entry;
  for i: WheelIndex do
    ClearList(wheel[i]);
  end;
  ClearList(active);
  grant_credits := GRANT_CREDITS;
  lag := 0;
  granted := false;
end;

-- Timebase

rule "timebase enters the next slot"
  lag < MAX_LAG | granted
==>
begin
  if lag < MAX_LAG then
    lag := lag + 1;
  end;
  granted := false;
end;

-- Ingress

ruleset flow: Flow; first: Cell do
  rule "one-cell packet written"
    isundefined(owner[first])
  ==>
  begin
    owner[first] := first;
    packet[first].flow := flow;
    packet[first].stage := Arrived;
    packet[first].reordered := false;
    packet[first].outstanding := 0;
    PushCell(pending, first);
    PushCell(arrivals[flow], first);
  end;

  ruleset second: Cell do
    rule "two-cell packet written"
      first != second & isundefined(owner[first]) & isundefined(owner[second])
    ==>
    begin
      owner[first] := first;
      owner[second] := first;
      link[first] := second;
      packet[first].flow := flow;
      packet[first].stage := Arrived;
      packet[first].reordered := false;
      packet[first].outstanding := 0;
      PushCell(pending, first);
      PushCell(arrivals[flow], first);
    end;
  end;
end;

-- Loss decision

rule "packet lost"
  pending.count > 0
==>
var first: Cell;
begin
  first := pending.items[0];
  FreeCells(first);
  RemoveCell(arrivals[packet[first].flow], first);
  undefine packet[first];
  RemoveCell(pending, first);
end;

-- Descriptor issue

ruleset duplicated: boolean; reordered: boolean; drawn: 0 .. WHEEL_SIZE do
  rule "descriptor issued"
    pending.count > 0 & drawn >= lag
    & fifo_credits >= (duplicated ? 2 : 1)
    & entry_credits >= (duplicated ? 2 : 1)
  ==>
  var first: Cell;
      flow: Flow;
      slot: Slot;
  begin
    first := pending.items[0];
    flow := packet[first].flow;
    packet[first].reordered := reordered;

    -- order clamp
    slot := drawn;
    if last_slot[flow] > slot then
      slot := last_slot[flow];
    end;
    if !packet[first].reordered then
      last_slot[flow] := slot;
    end;

    -- send with credits
    if duplicated then
      PushDescriptor(first, slot, false);
      PushDescriptor(first, slot, true);
      fifo_credits := fifo_credits - 2;
      entry_credits := entry_credits - 2;
      packet[first].outstanding := 2;
    else
      PushDescriptor(first, slot, true);
      fifo_credits := fifo_credits - 1;
      entry_credits := entry_credits - 1;
      packet[first].outstanding := 1;
    end;
    packet[first].stage := Issued;
    RemoveCell(pending, first);
  end;
end;

-- Enqueue

-- A descriptor one wheel or more past the releaser stays at the head of the
-- input FIFO, and every later descriptor of the port waits behind it.
ruleset e: Entry do
  rule "descriptor enqueued"
    descriptors.count > 0 & descriptors.items[0].slot < WHEEL_SIZE
    & isundefined(entry[e].cell)
  ==>
  var slot: Slot;
  begin
    slot := descriptors.items[0].slot;
    entry[e] := descriptors.items[0];
    PopDescriptor();
    ReturnFifoCredit();

    -- late descriptors join the next slot the releaser takes
    if slot <= 0 then
      PushEntry(wheel[1], e);
    else
      PushEntry(wheel[slot], e);
    end;
  end;
end;

rule "descriptor without a free entry"
  descriptors.count > 0 & descriptors.items[0].slot < WHEEL_SIZE
  & forall e: Entry do !isundefined(entry[e].cell) endforall
==>
begin
  error "descriptor arrived with every entry in use";
end;

-- Releaser

rule "grant sent"
  active.count > 0 & grant_credits > 0 & !granted
==>
var e: Entry;
begin
  e := active.items[0];
  if entry[e].slot > lag then
    error "grant before its release slot";
  end;
  if grants.count = GRANT_CREDITS then
    error "grant sent to a full grant FIFO";
  end;
  grants.items[grants.count].cell := entry[e].cell;
  grants.items[grants.count].free := entry[e].free;
  grants.count := grants.count + 1;
  grant_credits := grant_credits - 1;
  granted := true;

  -- free the entry
  undefine entry[e];
  PopEntry(active);
  ReturnEntryCredit();
end;

-- With its list empty the releaser jumps to the first occupied slot that is
-- due, or to the current slot when none is.
rule "releaser takes the next slot"
  active.count = 0 & lag > 0
==>
var step: Lag;
begin
  step := lag;
  for i := MAX_LAG to 1 by -1 do
    if i <= lag then
      if wheel[i].count > 0 then
        step := i;
      end;
    end;
  end;
  Advance(step);
end;

-- Egress reader

rule "grant read out"
  grants.count > 0
==>
var first: Cell;
    free: boolean;
begin
  first := grants.items[0].cell;
  free := grants.items[0].free;
  for i := 0 to GRANT_CREDITS - 1 do
    if i + 1 < grants.count then
      grants.items[i] := grants.items[i + 1];
    end;
  end;
  undefine grants.items[grants.count - 1];
  grants.count := grants.count - 1;
  ReturnGrantCredit();

  -- check the packet
  if isundefined(packet[first].stage) then
    error "grant for a cell that starts no packet";
  end;
  if packet[first].stage != Issued | packet[first].outstanding = 0 then
    error "grant without an outstanding descriptor";
  end;
  CheckCells(first);
  CheckOrder(first);

  -- only the last copy frees the cells
  packet[first].outstanding := packet[first].outstanding - 1;
  if free then
    if packet[first].outstanding != 0 then
      error "cells freed while a copy is still to be sent";
    end;
    FreeCells(first);
    RemoveCell(arrivals[packet[first].flow], first);
    undefine packet[first];
  elsif packet[first].outstanding = 0 then
    error "last copy leaves without freeing its cells";
  end;
end;

-- Cell ownership

invariant "every owned cell belongs to a live packet that links it"
  forall c: Cell do
    isundefined(owner[c])
    | (!isundefined(packet[owner[c]].stage)
       & (owner[c] = c
          | (!isundefined(link[owner[c]]) & link[owner[c]] = c)))
  endforall;

invariant "every live packet owns its cells"
  forall c: Cell do
    isundefined(packet[c].stage)
    | (!isundefined(owner[c]) & owner[c] = c
       & (isundefined(link[c])
          | (!isundefined(owner[link[c]]) & owner[link[c]] = c)))
  endforall;

-- Descriptor ownership

function Listed(e: Entry): 0 .. WHEEL_SIZE * ENTRY_COUNT;
var count: 0 .. WHEEL_SIZE * ENTRY_COUNT;
begin
  count := 0;
  for i := 0 to ENTRY_COUNT - 1 do
    if i < active.count then
      if active.items[i] = e then
        count := count + 1;
      end;
    end;
  end;
  for w: WheelIndex do
    for i := 0 to ENTRY_COUNT - 1 do
      if i < wheel[w].count then
        if wheel[w].items[i] = e then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

invariant "every entry is free or in exactly one slot list"
  forall e: Entry do
    (isundefined(entry[e].cell) & Listed(e) = 0)
    | (!isundefined(entry[e].cell) & Listed(e) = 1)
  endforall;

function Copies(first: Cell): 0 .. 2 * (FIFO_CREDITS + ENTRY_COUNT + GRANT_CREDITS);
var count: 0 .. 2 * (FIFO_CREDITS + ENTRY_COUNT + GRANT_CREDITS);
begin
  count := 0;
  for i := 0 to FIFO_CREDITS - 1 do
    if i < descriptors.count then
      if descriptors.items[i].cell = first then
        count := count + 1;
      end;
    end;
  end;
  for e: Entry do
    if !isundefined(entry[e].cell) then
      if entry[e].cell = first then
        count := count + 1;
      end;
    end;
  end;
  for i := 0 to GRANT_CREDITS - 1 do
    if i < grants.count then
      if grants.items[i].cell = first then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "descriptors in flight match each packet's outstanding count"
  forall c: Cell do
    (isundefined(packet[c].stage) & Copies(c) = 0)
    | (!isundefined(packet[c].stage) & Copies(c) = packet[c].outstanding)
  endforall;

-- Slot lists

invariant "no listed descriptor is due after its list's slot"
  (forall i := 0 to ENTRY_COUNT - 1 do
     i >= active.count | entry[active.items[i]].slot <= 0
   endforall)
  & (forall w: WheelIndex do
       forall i := 0 to ENTRY_COUNT - 1 do
         i >= wheel[w].count | entry[wheel[w].items[i]].slot <= w
       endforall
     endforall);

-- Credits

function UsedEntries(): 0 .. ENTRY_COUNT;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if !isundefined(entry[e].cell) then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "FIFO credits are conserved"
  fifo_credits + descriptors.count = FIFO_CREDITS;

invariant "entry credits are conserved"
  entry_credits + descriptors.count + UsedEntries() = ENTRY_COUNT;

invariant "grant credits are conserved"
  grant_credits + grants.count = GRANT_CREDITS;
