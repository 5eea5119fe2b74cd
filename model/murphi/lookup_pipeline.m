-- ============================================================================
-- lookup_pipeline.m   Slice lookup pipeline, cycle by cycle
-- ============================================================================

const
  SLOT_COUNT   : 2;
  ADDR_COUNT   : 2;   -- sectors of the one stripe unit
  ALL_SECTORS  : 3;   -- mask of every sector
  QUEUE_DEPTH  : 2;   -- entries, one read operation each
  BEATS        : 1;   -- beats a sector
  FILL_BUFFER  : 1;   -- beats
  FILL_CREDITS : 1;
  AGE_LIMIT    : 0;   -- a tick that finds this age times the slot out

type
  SlotId  : 0..SLOT_COUNT-1;
  Addr    : 0..ADDR_COUNT-1;
  Mask    : 0..ALL_SECTORS;
  EntryId : scalarset(QUEUE_DEPTH);
  Entries : 0..QUEUE_DEPTH;
  Beat    : 0..BEATS-1;

  -- The incarnation bit flips at every allocation of a slot, so a beat of an
  -- earlier allocation is told apart from the current one. The memory copy
  -- of a slot is forgotten at allocation, so a read of it before the new fill
  -- lands is caught as a read of a beat never written.
  SectorData : record
    addr        : Addr;
    incarnation : boolean;
  end;

  Slot : record
    valid       : boolean;
    pending     : boolean;
    stale       : boolean;
    requested   : boolean;
    used        : boolean;
    addr        : Addr;
    reads       : 0..QUEUE_DEPTH;
    age         : 0..AGE_LIMIT;
    timeout_due : boolean;
    incarnation : boolean;
  end;

  -- The sector's address is its index in the entry.
  SectorState : enum { EMPTY, PARKED, READY, FORWARD };

  QueueSector : record
    state       : SectorState;
    slot        : SlotId;
    incarnation : boolean;
  end;

  Entry : record
    sector  : array[Addr] of QueueSector;
    emptied : boolean;   -- freed in the cycle before
  end;

  OpKind : enum { NO_OP, READ, INVALIDATE, INSERT };

  -- outcome of a read, held for one cycle behind the lookup; a masked sector
  -- counts as a miss
  ResultKind : enum { RESULT_MISS, RESULT_HIT, RESULT_PEND };

  ResultSector : record
    kind        : ResultKind;
    slot        : SlotId;
    incarnation : boolean;
  end;

  Result : record
    read   : boolean;
    sector : array[Addr] of ResultSector;
  end;

  Operation : record
    kind : OpKind;
    mask : Mask;
  end;

  FillAction : enum { NO_BEAT, DATA_BEAT, ERROR_BEAT };

  PortOp : enum { IDLE, SRAM_READ, SRAM_WRITE };

  -- A read carries the data that it must find.
  Port : record
    op   : PortOp;
    slot : SlotId;
    beat : Beat;
    data : SectorData;
  end;

  -- sector that the read engine holds between beats
  Serving : record
    on   : boolean;
    slot : SlotId;
    beat : Beat;
    data : SectorData;
  end;

  FillBeat : record
    slot  : SlotId;
    beat  : Beat;
    failed : boolean;
    data  : SectorData;
  end;

  Request : record
    live : boolean;
    data : SectorData;
  end;

  -- An insert's victim and address, decided in the lookup cycle and written
  -- into the slot at the end of the result cycle
  Held : record
    on   : boolean;
    slot : SlotId;
    addr : Addr;
  end;

var
  slots          : array[SlotId] of Slot;
  pointer        : SlotId;
  held           : Held;
  queue          : array[EntryId] of Entry;
  input          : Operation;
  result         : Result;

  serving        : Serving;
  port           : Port;
  memory         : array[SlotId] of array[Beat] of SectorData;
  read_credits   : Entries;
  read_released  : Entries;   -- rs_credit register

  fill_input     : FillBeat;
  fill_input_on  : boolean;
  buffer         : array[0..FILL_BUFFER-1] of FillBeat;
  buffer_count   : 0..FILL_BUFFER;
  credit_pulse   : boolean;

  backend        : array[SlotId] of Request;
  backend_credits: 0..FILL_CREDITS;
  backend_slot   : SlotId;       -- fill in progress, undefined between fills
  backend_beat   : Beat;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held_now(s: SlotId): boolean;
begin
  return held.on & held.slot = s;
end;

-- The held victim is compared through the held address, because its own
-- fields still belong to the previous allocation.
function matches(s: SlotId; a: Addr): boolean;
begin
  return (slots[s].valid | slots[s].pending) & !slots[s].stale & slots[s].addr = a
         & !held_now(s);
end;

function held_matches(a: Addr): boolean;
begin
  return held.on & held.addr = a;
end;

function in_mask(mask: Mask; a: Addr): boolean;
var rest: Mask;
begin
  rest := mask;
  for i: Addr do
    if i < a then
      rest := rest / 2;
    end;
  end;
  return rest % 2 = 1;
end;

function one_sector(mask: Mask): boolean;
var count: 0..ADDR_COUNT;
begin
  count := 0;
  for a: Addr do
    if in_mask(mask, a) then
      count := count + 1;
    end;
  end;
  return count = 1;
end;

function occupied(e: EntryId): boolean;
begin
  return exists a: Addr do queue[e].sector[a].state != EMPTY endexists;
end;

function eligible(e: EntryId): boolean;
begin
  return exists a: Addr do
    queue[e].sector[a].state = READY | queue[e].sector[a].state = FORWARD
  endexists;
end;

-- sectors queued on a slot
function entries_on(s: SlotId): Entries;
var count: Entries;
begin
  count := 0;
  for e: EntryId do
    for a: Addr do
      if (queue[e].sector[a].state = PARKED | queue[e].sector[a].state = READY)
         & queue[e].sector[a].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function port_on(s: SlotId): 0..1;
begin
  if port.op = SRAM_READ & port.slot = s then
    return 1;
  end;
  return 0;
end;

function fill_outstanding(s: SlotId): boolean;
begin
  if backend[s].live then return true; end;
  if fill_input_on & fill_input.slot = s then return true; end;
  for i: 0..FILL_BUFFER-1 do
    if i < buffer_count & buffer[i].slot = s then return true; end;
  end;
  return port.op = SRAM_WRITE & port.slot = s;
end;

function result_on(s: SlotId): 0..ADDR_COUNT;
var count: 0..ADDR_COUNT;
begin
  count := 0;
  if result.read then
    for a: Addr do
      if result.sector[a].kind != RESULT_MISS & result.sector[a].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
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

function emptied_entries(): Entries;
var count: Entries;
begin
  count := 0;
  for e: EntryId do
    if queue[e].emptied then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_class(s: SlotId): 0..4;
begin
  if slots[s].pending | held_now(s) | slots[s].reads > 0 then return 4; endif;
  if !slots[s].valid then return 0; endif;
  if slots[s].stale then return 1; endif;
  if slots[s].used then return 2; endif;
  return 3;
end;

procedure free_slot(s: SlotId);
var incarnation: boolean;
begin
  incarnation := slots[s].incarnation;
  undefine slots[s];
  slots[s].valid := false;
  slots[s].pending := false;
  slots[s].reads := 0;
  slots[s].timeout_due := false;
  slots[s].incarnation := incarnation;
end;

procedure clear_sector(e: EntryId; a: Addr);
begin
  undefine queue[e].sector[a];
  queue[e].sector[a].state := EMPTY;
end;

procedure forward_parked(s: SlotId);
begin
  for e: EntryId do
    for a: Addr do
      if queue[e].sector[a].state = PARKED & queue[e].sector[a].slot = s then
        queue[e].sector[a].state := FORWARD;
        undefine queue[e].sector[a].slot;
        undefine queue[e].sector[a].incarnation;
      end;
    end;
  end;
  slots[s].reads := 0;
end;

procedure pop_buffer();
begin
  for i: 0..FILL_BUFFER-1 do
    if i + 1 < FILL_BUFFER then
      buffer[i] := buffer[i + 1];
    end;
  end;
  undefine buffer[FILL_BUFFER-1];
  buffer_count := buffer_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "after core reset"
  for s: SlotId do
    undefine slots[s];
    slots[s].valid := false;
    slots[s].pending := false;
    slots[s].reads := 0;
    slots[s].timeout_due := false;
    slots[s].incarnation := false;
    undefine backend[s];
    backend[s].live := false;
  end;
  pointer := 0;
  undefine held;
  held.on := false;
  for e: EntryId do
    for a: Addr do
      clear_sector(e, a);
    end;
    queue[e].emptied := false;
  end;
  input.kind := NO_OP;
  input.mask := 0;
  undefine result;
  result.read := false;

  undefine serving;
  serving.on := false;
  undefine port;
  port.op := IDLE;
  read_credits := QUEUE_DEPTH;
  read_released := 0;

  undefine fill_input;
  fill_input_on := false;
  undefine buffer;
  buffer_count := 0;
  credit_pulse := false;

  undefine memory;
  backend_credits := FILL_CREDITS;
  undefine backend_slot;
  undefine backend_beat;
endstartstate;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- The parameters are the inputs sampled at the end of the cycle: the next
-- lookup operation, the tick, the back end's beat and request handshake, and
-- the read engine's choice among entries with a sector to take. The SRAM
-- takes the access held in the port register at the end of the cycle.
function inputs_allowed(kind: OpKind; mask: Mask; tick: boolean; fill: FillAction;
                        start_slot: SlotId; take_request: boolean): boolean;
begin
  return ((kind = NO_OP) = (mask = 0))
    & (kind = INSERT -> one_sector(mask))
    & (tick -> exists s: SlotId do slots[s].pending endexists)
    & (kind = READ -> read_credits > 0)
    & ((fill = NO_BEAT | !isundefined(backend_slot)) -> start_slot = 0)
    & (fill != NO_BEAT -> backend_credits > 0)
    & ((fill != NO_BEAT & isundefined(backend_slot)) -> backend[start_slot].live)
    & (take_request -> exists s: SlotId do slots[s].pending & !slots[s].requested endexists);
end;

procedure clock(kind: OpKind; mask: Mask; tick: boolean; fill: FillAction;
                start_slot: SlotId; take_request: boolean; pick: boolean; choice: EntryId);
var
  done_slot    : SlotId;   -- fill whose last beat the SRAM takes this cycle
  error_slot   : SlotId;   -- fill that ends with an error this cycle
  timeout_slot : SlotId;
  was_occupied : array[EntryId] of boolean;
  taken        : QueueSector;   -- sector the read engine takes
  taken_addr   : Addr;
  taken_on     : boolean;
  bypass_on    : boolean;
  new_entry    : EntryId;
  new_entry_on : boolean;
  needs_entry  : boolean;
  released     : Entries;
  victim       : SlotId;
  best         : 0..4;
  candidate    : SlotId;
  started      : boolean;
  pulse_in     : boolean;
  requested    : boolean;
  beat_out     : FillBeat;
  held_read    : boolean;
  held_stale   : boolean;
  allocated    : Held;
begin
  undefine done_slot;
  undefine error_slot;
  undefine timeout_slot;
  undefine taken;
  undefine taken_addr;
  undefine new_entry;
  undefine victim;
  undefine allocated;
  allocated.on := false;
  held_read := false;
  held_stale := false;
  taken_on := false;
  bypass_on := false;
  new_entry_on := false;
  released := 0;
  pulse_in := credit_pulse;

  -- Credits of entries emptied last cycle, and occupancy as registered
  for e: EntryId do
    if queue[e].emptied then
      released := released + 1;
    end;
    was_occupied[e] := occupied(e);
  end;

  -- Read engine pick, from the queue as registered
  if pick then
    for a: Addr do
      if !taken_on
         & (queue[choice].sector[a].state = READY | queue[choice].sector[a].state = FORWARD) then
        taken := queue[choice].sector[a];
        taken_addr := a;
        taken_on := true;
      end;
    end;
    clear_sector(choice, taken_addr);
  elsif !serving.on & result.read then
    for a: Addr do
      if !bypass_on & result.sector[a].kind = RESULT_HIT then
        taken.state := READY;
        taken.slot := result.sector[a].slot;
        taken.incarnation := result.sector[a].incarnation;
        taken_addr := a;
        taken_on := true;
        bypass_on := true;
      end;
    end;
  end;

  -- Result stage: the read looked up last cycle takes the lowest entry free
  -- at the start of the cycle, before this cycle's fill events, so a
  -- completion, error or time-out now acts on it as on any parked sector.
  -- The bypass sector needs no entry, and a read left without sectors
  -- returns its credit at once.
  if result.read then
    needs_entry := false;
    for a: Addr do
      if result.sector[a].kind != RESULT_MISS & !(bypass_on & taken_addr = a) then
        needs_entry := true;
      end;
    end;
    if needs_entry then
      for e: EntryId do
        if !new_entry_on & !was_occupied[e] then
          new_entry := e;
          new_entry_on := true;
        end;
      end;
      assert new_entry_on "read queue overflow";
      for a: Addr do
        if result.sector[a].kind != RESULT_MISS & !(bypass_on & taken_addr = a) then
          queue[new_entry].sector[a].state := (result.sector[a].kind = RESULT_HIT) ? READY : PARKED;
          queue[new_entry].sector[a].slot := result.sector[a].slot;
          queue[new_entry].sector[a].incarnation := result.sector[a].incarnation;
        end;
      end;
    else
      released := released + 1;
    end;
  end;
  undefine result;
  result.read := false;

  -- An entry occupied at the start of the cycle and free at its end returns
  -- its credit in the next cycle, as occupied_last & ~occupied does in the RTL.
  for e: EntryId do
    queue[e].emptied := was_occupied[e] & !occupied(e);
  end;

  -- SRAM access registered last cycle
  if port.op = SRAM_WRITE then
    assert slots[port.slot].pending "fill beat for a slot that is not pending";
    assert port.data.incarnation = slots[port.slot].incarnation "fill beat of an earlier allocation";
    memory[port.slot][port.beat] := port.data;
    if port.beat = BEATS - 1 then
      done_slot := port.slot;
    end;
  elsif port.op = SRAM_READ then
    assert slots[port.slot].valid "SRAM read of a slot that is not valid";
    assert !isundefined(memory[port.slot][port.beat].addr) "read of a beat never written";
    assert memory[port.slot][port.beat].addr = port.data.addr "read returned another address";
    assert memory[port.slot][port.beat].incarnation = port.data.incarnation
      "read returned another allocation";
  end;

  assert isundefined(done_slot) | !held_now(done_slot) "fill completes on a held victim";

  -- Fill error at the buffer head
  if buffer_count > 0 then
    if buffer[0].failed then
      assert slots[buffer[0].slot].pending "fill error for a slot that is not pending";
      error_slot := buffer[0].slot;
      assert !held_now(error_slot) "fill error on a held victim";
    end;
  end;

  -- Same-cycle fill events, seen by the compare
  if !isundefined(done_slot) then
    slots[done_slot].valid := true;
    slots[done_slot].pending := false;
    slots[done_slot].timeout_due := false;
    undefine slots[done_slot].age;
    for e: EntryId do
      for a: Addr do
        if queue[e].sector[a].state = PARKED & queue[e].sector[a].slot = done_slot then
          queue[e].sector[a].state := READY;
        end;
      end;
    end;
  end;
  if !isundefined(error_slot) then
    forward_parked(error_slot);
    free_slot(error_slot);
    undefine memory[error_slot];
  end;

  -- Time-out, one slot a cycle, skipped once the fill has ended
  for s: SlotId do
    if isundefined(timeout_slot) & slots[s].timeout_due & !held_now(s) then
      timeout_slot := s;
    end;
  end;
  if !isundefined(timeout_slot) then
    slots[timeout_slot].timeout_due := false;
    if slots[timeout_slot].pending then
      forward_parked(timeout_slot);
      slots[timeout_slot].stale := true;
    end;
  end;

  -- Lookup; a read's outcome goes to the result register
  switch input.kind
  case READ:
    result.read := true;
    for a: Addr do
      result.sector[a].kind := RESULT_MISS;
      if in_mask(input.mask, a) then
        if held_matches(a) then
          result.sector[a].kind := RESULT_PEND;
          result.sector[a].slot := held.slot;
          result.sector[a].incarnation := !slots[held.slot].incarnation;
          held_read := true;
        end;
        for s: SlotId do
          if matches(s, a) then
            result.sector[a].kind := slots[s].valid ? RESULT_HIT : RESULT_PEND;
            result.sector[a].slot := s;
            result.sector[a].incarnation := slots[s].incarnation;
            slots[s].reads := slots[s].reads + 1;
            if slots[s].valid then
              slots[s].used := true;
            end;
          end;
        end;
      end;
    end;

  case INVALIDATE:
    for a: Addr do
      if in_mask(input.mask, a) then
        if held_matches(a) then
          held_stale := true;
        end;
        for s: SlotId do
          if matches(s, a) then
            slots[s].stale := true;
          end;
        end;
      end;
    end;

  case INSERT:
    for a: Addr do
      if in_mask(input.mask, a)
         & !held_matches(a) & !(exists s: SlotId do matches(s, a) endexists) then
        best := 4;
        for step: 0..SLOT_COUNT-1 do
          candidate := (pointer + step) % SLOT_COUNT;
          if victim_class(candidate) < best then
            best := victim_class(candidate);
            victim := candidate;
          end;
        end;
        if best < 4 then
          allocated.on := true;
          allocated.slot := victim;
          allocated.addr := a;
          pointer := (victim + 1) % SLOT_COUNT;
        end;
      end;
    end;

  else
  endswitch;

  -- Read engine: the SRAM read of a last beat releases its slot, and the
  -- sector picked above, or else the bypass sector, registers its read. A
  -- forwarded sector leaves as a miss record.
  if port.op = SRAM_READ & port.beat = BEATS - 1 then
    slots[port.slot].reads := slots[port.slot].reads - 1;
  end;
  started := false;
  undefine port;
  port.op := IDLE;
  if serving.on then
    port.op := SRAM_READ;
    port.slot := serving.slot;
    port.beat := serving.beat;
    port.data := serving.data;
    started := true;
  elsif taken_on & taken.state = READY then
    port.op := SRAM_READ;
    port.slot := taken.slot;
    port.beat := 0;
    port.data.addr := taken_addr;
    port.data.incarnation := taken.incarnation;
    serving.slot := port.slot;
    serving.data := port.data;
    serving.beat := 0;
    started := true;
  end;
  if started & serving.beat < BEATS - 1 then
    serving.on := true;
    serving.beat := serving.beat + 1;
  else
    undefine serving;
    serving.on := false;
  end;

  -- Fill buffer head: an error beat leaves at once, a data beat is written
  -- when no read takes the port.
  credit_pulse := false;
  if buffer_count > 0 then
    if buffer[0].failed then
      pop_buffer();
      credit_pulse := true;
    elsif !started then
      port.op := SRAM_WRITE;
      port.slot := buffer[0].slot;
      port.beat := buffer[0].beat;
      port.data := buffer[0].data;
      pop_buffer();
      credit_pulse := true;
    end;
  end;

  -- Fill input register into the buffer
  if fill_input_on then
    assert buffer_count < FILL_BUFFER "fill buffer overflow";
    buffer[buffer_count] := fill_input;
    buffer_count := buffer_count + 1;
  end;

  -- Time-out tick
  if tick then
    for s: SlotId do
      if slots[s].pending & !held_now(s) then
        if slots[s].age < AGE_LIMIT then
          slots[s].age := slots[s].age + 1;
        elsif !slots[s].stale | slots[s].reads > 0 then
          slots[s].timeout_due := true;
        end;
      end;
    end;
  end;

  -- Read-ahead request of the lowest unrequested slot, taken when the back
  -- end is ready. The held victim waits, because its address field is still
  -- the previous allocation's.
  requested := false;
  if take_request then
    for s: SlotId do
      if !requested & !held_now(s) & slots[s].pending & !slots[s].requested then
        assert !backend[s].live "second request for one slot";
        slots[s].requested := true;
        backend[s].live := true;
        backend[s].data.addr := slots[s].addr;
        backend[s].data.incarnation := slots[s].incarnation;
        requested := true;
      end;
    end;
  end;

  -- Back end
  undefine fill_input;
  fill_input_on := false;
  if fill != NO_BEAT then
    if isundefined(backend_slot) then
      backend_slot := start_slot;
      backend_beat := 0;
    end;
    beat_out.slot := backend_slot;
    beat_out.beat := backend_beat;
    beat_out.failed := fill = ERROR_BEAT;
    if fill = ERROR_BEAT then
      undefine beat_out.data;
    else
      beat_out.data := backend[backend_slot].data;
    end;
    fill_input := beat_out;
    fill_input_on := true;
    backend_credits := backend_credits - 1;
    if fill = ERROR_BEAT | backend_beat = BEATS - 1 then
      undefine backend[backend_slot];
      backend[backend_slot].live := false;
      undefine backend_slot;
      undefine backend_beat;
    else
      backend_beat := backend_beat + 1;
    end;
  end;
  if pulse_in then
    backend_credits := backend_credits + 1;
  end;

  -- Held allocation written into its slot; a read or invalidate of this
  -- cycle that met the held address has already counted against it.
  if held.on then
    slots[held.slot].valid := false;
    slots[held.slot].pending := true;
    slots[held.slot].stale := held_stale;
    slots[held.slot].requested := false;
    slots[held.slot].used := held_read;
    slots[held.slot].addr := held.addr;
    slots[held.slot].age := 0;
    slots[held.slot].timeout_due := false;
    slots[held.slot].incarnation := !slots[held.slot].incarnation;
    if held_read then
      slots[held.slot].reads := slots[held.slot].reads + 1;
    end;
    undefine memory[held.slot];
  end;
  held := allocated;

  -- Top: one entry credit a READ, next operation
  read_credits := read_credits + read_released;
  read_released := released;
  input.kind := kind;
  input.mask := mask;
  if kind = READ then
    read_credits := read_credits - 1;
  end;
end;

-- The read engine takes a queued sector whenever it is idle and one waits.
ruleset kind: OpKind; mask: Mask;
        tick: boolean; fill: FillAction; start_slot: SlotId; take_request: boolean do
  rule "cycle"
    inputs_allowed(kind, mask, tick, fill, start_slot, take_request)
    & (serving.on | !exists e: EntryId do eligible(e) endexists)
  ==>
  var none: EntryId;
  begin
    undefine none;
    clock(kind, mask, tick, fill, start_slot, take_request, false, none);
  endrule;

  ruleset choice: EntryId do
    rule "cycle, queued sector taken"
      inputs_allowed(kind, mask, tick, fill, start_slot, take_request)
      & !serving.on & eligible(choice)
    ==>
    begin
      clock(kind, mask, tick, fill, start_slot, take_request, true, choice);
    endrule;
  endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "read count equals queued reads"
  forall s: SlotId do
    slots[s].reads = entries_on(s) + port_on(s) + result_on(s)
  endforall;

invariant "parked reads only on pending slots, ready reads only on valid slots"
  forall e: EntryId do forall a: Addr do
    (queue[e].sector[a].state = PARKED -> slots[queue[e].sector[a].slot].pending)
    & (queue[e].sector[a].state = READY -> slots[queue[e].sector[a].slot].valid)
  endforall endforall;

invariant "at most one non-stale slot per address"
  forall a: Addr do
    forall s: SlotId do
      forall t: SlotId do
        (s != t & matches(s, a)) -> !matches(t, a)
      endforall
    endforall
  endforall;

invariant "a held victim has no reads, no fill and no request"
  held.on
    -> (!slots[held.slot].pending & slots[held.slot].reads = 0
        & entries_on(held.slot) = 0 & port_on(held.slot) = 0 & result_on(held.slot) = 0
        & !backend[held.slot].live & !fill_outstanding(held.slot))
  ;

invariant "no slot matches the held address"
  held.on -> forall s: SlotId do !matches(s, held.addr) endforall;

invariant "valid and pending are exclusive"
  forall s: SlotId do !(slots[s].valid & slots[s].pending) endforall;

-- An entry emptied last cycle holds its credit until this cycle's count.
invariant "read credits balance"
  read_credits + read_released + emptied_entries() + occupied_entries()
    + (input.kind = READ ? 1 : 0) + (result.read ? 1 : 0) = QUEUE_DEPTH;

invariant "fill credits balance"
  backend_credits + (fill_input_on ? 1 : 0) + buffer_count + (credit_pulse ? 1 : 0)
    = FILL_CREDITS;

invariant "back-end request belongs to the slot's current allocation"
  forall s: SlotId do
    backend[s].live
      -> (slots[s].pending & slots[s].requested
          & slots[s].addr = backend[s].data.addr
          & slots[s].incarnation = backend[s].data.incarnation)
  endforall;

-- Progress is checked as invariants: the read engine takes a sector whenever
-- it is idle, so a read can only wait on a pending slot, and every pending
-- slot must have its fill on the way or its request still to leave.
invariant "every pending slot can still get its fill"
  forall s: SlotId do
    (slots[s].pending & slots[s].requested) -> fill_outstanding(s)
  endforall;

cover "fill beat waits while a read holds the SRAM port"
  port.op = SRAM_READ & buffer_count > 0;

cover "time-out forwards a parked read"
  exists e: EntryId do exists a: Addr do queue[e].sector[a].state = FORWARD endexists endexists;

cover "fill completes on a stale slot"
  exists s: SlotId do slots[s].valid & slots[s].stale endexists;

cover "a late hit enters the queue as its fill completes"
  exists a: Addr do
    result.read & result.sector[a].kind = RESULT_PEND
    & port.op = SRAM_WRITE & port.slot = result.sector[a].slot & port.beat = BEATS - 1
  endexists;

cover "a late hit enters the queue as its fill fails"
  exists a: Addr do
    result.read & result.sector[a].kind = RESULT_PEND
    & buffer_count > 0 & buffer[0].failed & buffer[0].slot = result.sector[a].slot
  endexists;

cover "a late hit enters the queue as its slot times out"
  exists a: Addr do
    result.read & result.sector[a].kind = RESULT_PEND & slots[result.sector[a].slot].timeout_due
  endexists;

cover "a read meets the held allocation"
  held.on & input.kind = READ & in_mask(input.mask, held.addr);

cover "an invalidate meets the held allocation"
  held.on & input.kind = INVALIDATE & in_mask(input.mask, held.addr);

cover "an insert of the held address meets it"
  held.on & input.kind = INSERT & in_mask(input.mask, held.addr);

cover "a read of one hit takes no entry"
  result.read & !serving.on & !(exists e: EntryId do eligible(e) endexists)
  & exists a: Addr do
      result.sector[a].kind = RESULT_HIT
      & forall b: Addr do b != a -> result.sector[b].kind = RESULT_MISS endforall
    endexists;

cover "one entry holds a ready and a parked sector"
  exists e: EntryId do
    exists a: Addr do queue[e].sector[a].state = READY endexists
    & exists a: Addr do queue[e].sector[a].state = PARKED endexists
  endexists;

cover "a late hit meets an entry freed in the cycle before"
  result.read & exists e: EntryId do queue[e].emptied endexists
  & exists a: Addr do result.sector[a].kind = RESULT_PEND endexists;
