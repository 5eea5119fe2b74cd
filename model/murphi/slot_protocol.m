-- ============================================================================
-- slot_protocol.m   Slice slot protocol, message level
-- ============================================================================

const
  SLOT_COUNT   : 2;
  ADDR_COUNT   : 2;   -- sectors of the one stripe unit
  QUEUE_DEPTH  : 3;   -- entries, one read operation each
  FILL_CREDITS : 2;   -- fills the back end may have on the link

type
  SlotId    : scalarset(SLOT_COUNT);
  Addr      : scalarset(ADDR_COUNT);
  EntryId   : scalarset(QUEUE_DEPTH);
  ReadCount : 0..QUEUE_DEPTH;
  Credits   : 0..FILL_CREDITS;
  Entries   : 0..QUEUE_DEPTH;

  -- Data identity: the address whose fill wrote the slot, and whether an
  -- invalidate of that address was looked up after its request left.
  SectorData : record
    addr : Addr;
    old  : boolean;
  end;

  Slot : record
    valid     : boolean;
    pending   : boolean;
    stale     : boolean;
    requested : boolean;
    addr      : Addr;
    reads     : ReadCount;
    age       : 0..3;
    data      : SectorData;
  end;

  SectorState : enum { EMPTY, PARKED, READY, FORWARD };

  QueueSector : record
    state    : SectorState;
    slot     : SlotId;
    overtook : boolean;   -- an invalidate of the sector was looked up after this read
  end;

  -- one read operation, a sector for each address of the stripe unit
  Entry : array[Addr] of QueueSector;

  Request : record
    live : boolean;
    addr : Addr;
    old  : boolean;
  end;

var
  slots          : array[SlotId] of Slot;
  queue          : array[EntryId] of Entry;
  backend        : array[SlotId] of Request;
  backend_credits: Credits;
  credits_owed   : Credits;
  read_credits   : Entries;
  read_returning : Entries;   -- entry credits on their way to the top
  link_up        : boolean;
  resets_left    : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function matches(s: SlotId; a: Addr): boolean;
begin
  return (slots[s].valid | slots[s].pending) & !slots[s].stale & slots[s].addr = a;
end;

function queued(e: EntryId; a: Addr): boolean;
begin
  return queue[e][a].state = PARKED | queue[e][a].state = READY;
end;

function entries_on(s: SlotId): ReadCount;
var count: ReadCount;
begin
  count := 0;
  for e: EntryId do
    for a: Addr do
      if queued(e, a) & queue[e][a].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function occupied(e: EntryId): boolean;
begin
  return exists a: Addr do queue[e][a].state != EMPTY endexists;
end;

function occupied_entries(): Entries;
var count: Entries;
begin
  count := 0;
  for e: EntryId do
    if occupied(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_slot(s: SlotId);
begin
  slots[s].valid := false;
  slots[s].pending := false;
  undefine slots[s].stale;
  undefine slots[s].requested;
  undefine slots[s].addr;
  slots[s].reads := 0;
  undefine slots[s].age;
end;

procedure clear_sector(e: EntryId; a: Addr);
begin
  undefine queue[e][a];
  queue[e][a].state := EMPTY;
end;

-- An entry frees with its last sector, and its credit heads back to the top.
procedure take_sector(e: EntryId; a: Addr);
begin
  clear_sector(e, a);
  if !occupied(e) then
    read_returning := read_returning + 1;
  end;
end;

procedure forward_parked(s: SlotId);
begin
  for e: EntryId do
    for a: Addr do
      if queue[e][a].state = PARKED & queue[e][a].slot = s then
        queue[e][a].state := FORWARD;
        undefine queue[e][a].slot;
        undefine queue[e][a].overtook;
      end;
    end;
  end;
  slots[s].reads := 0;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

procedure reset_all();
begin
  for s: SlotId do
    clear_slot(s);
    undefine slots[s].data;
    backend[s].live := false;
    undefine backend[s].addr;
    undefine backend[s].old;
  end;
  for e: EntryId do
    for a: Addr do
      clear_sector(e, a);
    end;
  end;
  backend_credits := 0;
  credits_owed := FILL_CREDITS;
  read_credits := QUEUE_DEPTH;
  read_returning := 0;
end;

startstate "after core reset"
  reset_all();
  link_up := true;
  resets_left := 1;
endstartstate;

-- ----------------------------------------------------------------------------
-- Lookup
-- ----------------------------------------------------------------------------

-- A lookup names one address (first = second) or both, because every address
-- of the model lies in one stripe unit. With bypass set, the read engine takes
-- a hit of the first address straight from the lookup, without an entry.
ruleset first: Addr; second: Addr do
  ruleset bypass: boolean do
    rule "read lookup"
      link_up & read_credits > 0
    ==>
    var
      made        : Entry;
      needs_entry : boolean;
      placed      : boolean;
    begin
      read_credits := read_credits - 1;

      needs_entry := false;
      for a: Addr do
        undefine made[a];
        made[a].state := EMPTY;
        if a = first | a = second then
          for s: SlotId do
            if matches(s, a) then
              if slots[s].valid then
                assert slots[s].data.addr = a & !slots[s].data.old "hit on foreign data";
              end;
              if !(bypass & a = first & slots[s].valid) then
                made[a].state := slots[s].pending ? PARKED : READY;
                made[a].slot := s;
                made[a].overtook := false;
                slots[s].reads := slots[s].reads + 1;
                needs_entry := true;
              end;
            end;
          end;
        end;
      end;

      -- A read left without sectors takes no entry and returns its credit.
      if needs_entry then
        placed := false;
        for e: EntryId do
          if !placed & !occupied(e) then
            queue[e] := made;
            placed := true;
          end;
        end;
        assert placed "read queue overflow";
      else
        read_returning := read_returning + 1;
      end;
    endrule;
  endruleset;

  rule "invalidate lookup"
    link_up
  ==>
  begin
    for a: Addr do
      if a = first | a = second then
        for s: SlotId do
          if matches(s, a) then
            slots[s].stale := true;
          end;
          if !isundefined(slots[s].data.addr) then
            if slots[s].data.addr = a then
              slots[s].data.old := true;
            end;
          end;
          if backend[s].live & backend[s].addr = a then
            backend[s].old := true;
          end;
        end;
        for e: EntryId do
          if queued(e, a) then
            queue[e][a].overtook := true;
          end;
        end;
      end;
    end;
  endrule;
endruleset;

ruleset a: Addr; v: SlotId do
  rule "insert"
    link_up
    & !(exists s: SlotId do matches(s, a) endexists)
    & !slots[v].pending & slots[v].reads = 0
  ==>
  begin
    for e: EntryId do
      for b: Addr do
        assert !(queued(e, b) & queue[e][b].slot = v) "victim has a queued read";
      end;
    end;
    slots[v].valid := false;
    slots[v].pending := true;
    slots[v].stale := false;
    slots[v].requested := false;
    slots[v].addr := a;
    slots[v].age := 0;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Back-end link
-- ----------------------------------------------------------------------------

ruleset s: SlotId do
  rule "ra request"
    link_up & slots[s].pending & !slots[s].requested
  ==>
  begin
    assert !backend[s].live "second request for one slot";
    slots[s].requested := true;
    backend[s].live := true;
    backend[s].addr := slots[s].addr;
    backend[s].old := false;
  endrule;

  rule "fill complete"
    link_up & backend[s].live & backend_credits > 0
  ==>
  begin
    backend_credits := backend_credits - 1;
    assert slots[s].pending "fill for a slot that is not pending";
    assert slots[s].addr = backend[s].addr "fill for another allocation";

    slots[s].valid := true;
    slots[s].pending := false;
    undefine slots[s].age;
    slots[s].data.addr := backend[s].addr;
    slots[s].data.old := backend[s].old;
    for e: EntryId do
      for a: Addr do
        if queue[e][a].state = PARKED & queue[e][a].slot = s then
          queue[e][a].state := READY;
        end;
      end;
    end;

    backend[s].live := false;
    undefine backend[s].addr;
    undefine backend[s].old;
    credits_owed := credits_owed + 1;
  endrule;

  rule "fill error"
    link_up & backend[s].live & backend_credits > 0
  ==>
  begin
    backend_credits := backend_credits - 1;
    assert slots[s].pending "fill error for a slot that is not pending";
    assert slots[s].addr = backend[s].addr "fill error for another allocation";

    forward_parked(s);
    clear_slot(s);
    undefine slots[s].data;

    backend[s].live := false;
    undefine backend[s].addr;
    undefine backend[s].old;
    credits_owed := credits_owed + 1;
  endrule;
endruleset;

rule "fill credit"
  link_up & credits_owed > 0
==>
begin
  credits_owed := credits_owed - 1;
  backend_credits := backend_credits + 1;
endrule;

-- ----------------------------------------------------------------------------
-- Time-out tick
-- ----------------------------------------------------------------------------

-- A stale pending slot without reads has nothing to forward and is not timed
-- out again, so that each slot raises ev_timeout once.
rule "tick"
  link_up & exists s: SlotId do slots[s].pending endexists
==>
begin
  for s: SlotId do
    if slots[s].pending then
      if slots[s].age < 3 then
        slots[s].age := slots[s].age + 1;
      elsif !slots[s].stale | slots[s].reads > 0 then
        forward_parked(s);
        slots[s].stale := true;
      end;
    end;
  end;
endrule;

-- ----------------------------------------------------------------------------
-- Read engine
-- ----------------------------------------------------------------------------

-- The sectors of all entries leave in any order.
ruleset e: EntryId; a: Addr do
  rule "return sector"
    link_up & queue[e][a].state = READY
  ==>
  var s: SlotId;
  begin
    s := queue[e][a].slot;
    assert slots[s].valid "read served from a slot that is not valid";
    assert slots[s].data.addr = a "read returned another address";
    assert !slots[s].data.old | queue[e][a].overtook "read returned data older than an invalidate";
    slots[s].reads := slots[s].reads - 1;
    take_sector(e, a);
  endrule;

  rule "forward sector"
    link_up & queue[e][a].state = FORWARD
  ==>
  begin
    take_sector(e, a);
  endrule;
endruleset;

rule "read credit"
  link_up & read_returning > 0
==>
begin
  read_returning := read_returning - 1;
  read_credits := read_credits + 1;
endrule;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- One core reset a run. The states after it hold no reset in hand, so the
-- liveness checks below cannot pass by resetting.
rule "core reset asserted"
  link_up & resets_left > 0
==>
begin
  resets_left := 0;
  reset_all();
  credits_owed := 0;
  link_up := false;
endrule;

ruleset s: SlotId do
  rule "back end drops request"
    !link_up & backend[s].live
  ==>
  begin
    backend[s].live := false;
    undefine backend[s].addr;
    undefine backend[s].old;
  endrule;
endruleset;

rule "core reset released"
  !link_up & !(exists s: SlotId do backend[s].live endexists)
==>
begin
  credits_owed := FILL_CREDITS;
  link_up := true;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "read count equals queued reads"
  forall s: SlotId do slots[s].reads = entries_on(s) endforall;

invariant "parked reads only on pending slots, ready reads only on valid slots"
  forall e: EntryId do forall a: Addr do
    (queue[e][a].state = PARKED -> slots[queue[e][a].slot].pending)
    & (queue[e][a].state = READY -> slots[queue[e][a].slot].valid)
  endforall endforall;

invariant "at most one non-stale slot per address"
  forall a: Addr do
    forall s: SlotId do
      forall t: SlotId do
        (s != t & matches(s, a)) -> !matches(t, a)
      endforall
    endforall
  endforall;

invariant "non-stale valid slot holds its own current data"
  forall s: SlotId do
    (slots[s].valid & !slots[s].stale)
      -> (slots[s].data.addr = slots[s].addr & !slots[s].data.old)
  endforall;

invariant "back-end request belongs to the slot's current allocation"
  forall s: SlotId do
    backend[s].live -> (slots[s].pending & slots[s].requested & slots[s].addr = backend[s].addr)
  endforall;

invariant "valid and pending are exclusive"
  forall s: SlotId do !(slots[s].valid & slots[s].pending) endforall;

invariant "read credits balance"
  read_credits + read_returning + occupied_entries() = QUEUE_DEPTH;

invariant "fill credits balance"
  link_up -> backend_credits + credits_owed = FILL_CREDITS;

liveness "every queued read can leave and return its credit"
  resets_left > 0
  | (read_credits = QUEUE_DEPTH & forall e: EntryId do !occupied(e) endforall);

liveness "every pending slot can end its fill"
  resets_left > 0 | forall s: SlotId do !slots[s].pending endforall;

cover "fill completes on a stale slot"
  exists s: SlotId do slots[s].valid & slots[s].stale & !isundefined(slots[s].data.addr) endexists;

cover "parked read forwarded"
  exists e: EntryId do exists a: Addr do queue[e][a].state = FORWARD endexists endexists;

cover "read ordered before an invalidate returns its data"
  exists e: EntryId do exists a: Addr do
    queue[e][a].state = READY & queue[e][a].overtook
  endexists endexists;

cover "one entry holds a ready and a parked sector"
  exists e: EntryId do exists a: Addr do exists b: Addr do
    queue[e][a].state = READY & queue[e][b].state = PARKED
  endexists endexists endexists;

cover "every entry occupied"
  forall e: EntryId do occupied(e) endforall;

cover "stale pending slot beside a fresh slot of the same address"
  exists s: SlotId do exists t: SlotId do
    s != t & slots[s].pending & slots[s].stale & matches(t, slots[s].addr)
  endexists endexists;
