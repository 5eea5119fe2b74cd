-- ============================================================================
-- lookup_pipeline.m   Slice lookup pipeline, cycle by cycle
-- ============================================================================

const
  SLOT_COUNT   : 2;
  ADDR_COUNT   : 2;
  QUEUE_DEPTH  : 2;
  BEATS        : 1;   -- beats a sector
  FILL_BUFFER  : 1;   -- beats
  FILL_CREDITS : 1;
  AGE_LIMIT    : 0;   -- a tick that finds this age times the slot out

type
  SlotId  : 0..SLOT_COUNT-1;
  Addr    : 0..ADDR_COUNT-1;
  EntryId : scalarset(QUEUE_DEPTH);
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

  EntryState : enum { FREE, PARKED, READY, SERVING, FORWARD };

  Entry : record
    state       : EntryState;
    slot        : SlotId;
    addr        : Addr;
    incarnation : boolean;
  end;

  OpKind : enum { NO_OP, READ, INVALIDATE, INSERT };

  -- outcome of a read, held for one cycle behind the lookup
  ResultKind : enum { NO_RESULT, RESULT_MISS, RESULT_HIT, RESULT_PEND };

  Result : record
    kind        : ResultKind;
    slot        : SlotId;
    addr        : Addr;
    incarnation : boolean;
  end;

  Operation : record
    kind   : OpKind;
    addr   : Addr;
  end;

  FillAction : enum { NO_BEAT, DATA_BEAT, ERROR_BEAT };

  PortOp : enum { IDLE, SRAM_READ, SRAM_WRITE };

  Port : record
    op    : PortOp;
    slot  : SlotId;
    beat  : Beat;
    data  : SectorData;   -- write
    entry : EntryId;      -- read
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

  serving        : EntryId;   -- undefined while the read engine is idle
  serving_beat   : Beat;
  port           : Port;
  memory         : array[SlotId] of array[Beat] of SectorData;
  read_credits   : 0..QUEUE_DEPTH;
  read_released  : 0..QUEUE_DEPTH;   -- rs_credit register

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

function entries_on(s: SlotId): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for e: EntryId do
    if (queue[e].state = PARKED | queue[e].state = READY | queue[e].state = SERVING)
       & queue[e].slot = s then
      count := count + 1;
    end;
  end;
  return count;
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

function result_on(s: SlotId): 0..1;
begin
  if (result.kind = RESULT_HIT | result.kind = RESULT_PEND) & result.slot = s then
    return 1;
  end;
  return 0;
end;

function busy_entries(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for e: EntryId do
    if queue[e].state != FREE then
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

procedure free_entry(e: EntryId);
begin
  undefine queue[e];
  queue[e].state := FREE;
end;

procedure forward_parked(s: SlotId);
begin
  for e: EntryId do
    if queue[e].state = PARKED & queue[e].slot = s then
      queue[e].state := FORWARD;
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
    free_entry(e);
  end;
  undefine input;
  input.kind := NO_OP;
  undefine result;
  result.kind := NO_RESULT;

  undefine serving;
  undefine serving_beat;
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

-- The rule parameters are the inputs sampled at the end of the cycle: the
-- next lookup operation, the tick, the back end's beat and request handshake,
-- and the read engine's choice among waiting entries. The SRAM takes the
-- access held in the port register at the end of the cycle.
ruleset kind: OpKind; addr: Addr;
        tick: boolean; fill: FillAction; start_slot: SlotId;
        take_request: boolean; choice: EntryId do
rule "cycle"
  (kind = NO_OP -> addr = 0)
  & (tick -> exists s: SlotId do slots[s].pending endexists)
  & (!isundefined(serving) -> choice = serving)
  & ((isundefined(serving) & exists e: EntryId do
        queue[e].state = READY | queue[e].state = FORWARD endexists)
     -> (queue[choice].state = READY | queue[choice].state = FORWARD))
  & (kind = READ -> read_credits > 0)
  & ((fill = NO_BEAT | !isundefined(backend_slot)) -> start_slot = 0)
  & (fill != NO_BEAT -> backend_credits > 0)
  & ((fill != NO_BEAT & isundefined(backend_slot)) -> backend[start_slot].live)
  & (take_request -> exists s: SlotId do slots[s].pending & !slots[s].requested endexists)
==>
var
  done_slot    : SlotId;   -- fill whose last beat the SRAM takes this cycle
  error_slot   : SlotId;   -- fill that ends with an error this cycle
  timeout_slot : SlotId;
  new_entry    : EntryId;
  new_entry_on : boolean;
  released     : 0..QUEUE_DEPTH;
  victim       : SlotId;
  best         : 0..4;
  candidate    : SlotId;
  started      : boolean;
  pulse_in     : boolean;
  taken        : boolean;
  beat_out     : FillBeat;
  held_read    : boolean;
  held_stale   : boolean;
  allocated    : Held;
begin
  undefine done_slot;
  undefine error_slot;
  undefine timeout_slot;
  undefine new_entry;
  undefine victim;
  undefine allocated;
  allocated.on := false;
  held_read := false;
  held_stale := false;
  new_entry_on := false;
  released := 0;
  pulse_in := credit_pulse;

  -- Result stage: the read looked up last cycle enters the queue before
  -- this cycle's fill events, so a completion, error or time-out now acts on
  -- it as on any parked entry. A hit may be chosen by the engine below,
  -- which is the bypass to the SRAM.
  if result.kind = RESULT_HIT | result.kind = RESULT_PEND then
    for e: EntryId do
      if !new_entry_on & queue[e].state = FREE then
        new_entry := e;
        new_entry_on := true;
      end;
    end;
    assert new_entry_on "read queue overflow";
    queue[new_entry].state := (result.kind = RESULT_HIT) ? READY : PARKED;
    queue[new_entry].slot := result.slot;
    queue[new_entry].addr := result.addr;
    queue[new_entry].incarnation := result.incarnation;
  elsif result.kind = RESULT_MISS then
    released := released + 1;
  end;
  undefine result;
  result.kind := NO_RESULT;

  -- SRAM access registered last cycle
  if port.op = SRAM_WRITE then
    assert slots[port.slot].pending "fill beat for a slot that is not pending";
    assert port.data.incarnation = slots[port.slot].incarnation "fill beat of an earlier allocation";
    memory[port.slot][port.beat] := port.data;
    if port.beat = BEATS - 1 then
      done_slot := port.slot;
    end;
  elsif port.op = SRAM_READ then
    assert queue[port.entry].state = SERVING "SRAM read for an entry not in service";
    assert slots[port.slot].valid "SRAM read of a slot that is not valid";
    assert !isundefined(memory[port.slot][port.beat].addr) "read of a beat never written";
    assert memory[port.slot][port.beat].addr = queue[port.entry].addr "read returned another address";
    assert memory[port.slot][port.beat].incarnation = queue[port.entry].incarnation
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
      if queue[e].state = PARKED & queue[e].slot = done_slot then
        queue[e].state := READY;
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
    result.kind := RESULT_MISS;
    if held_matches(input.addr) then
      result.kind := RESULT_PEND;
      result.slot := held.slot;
      result.addr := input.addr;
      result.incarnation := !slots[held.slot].incarnation;
      held_read := true;
    end;
    for s: SlotId do
      if matches(s, input.addr) then
        result.kind := slots[s].valid ? RESULT_HIT : RESULT_PEND;
        result.slot := s;
        result.addr := input.addr;
        result.incarnation := slots[s].incarnation;
        slots[s].reads := slots[s].reads + 1;
        if slots[s].valid then
          slots[s].used := true;
        end;
      end;
    end;

  case INVALIDATE:
    held_stale := held_matches(input.addr);
    for s: SlotId do
      if matches(s, input.addr) then
        slots[s].stale := true;
      end;
    end;

  case INSERT:
    if !held_matches(input.addr) & !(exists s: SlotId do matches(s, input.addr) endexists) then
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
        allocated.addr := input.addr;
        pointer := (victim + 1) % SLOT_COUNT;
      end;
    end;

  else
  endswitch;

  -- Read engine
  if port.op = SRAM_READ & port.beat = BEATS - 1 then
    slots[port.slot].reads := slots[port.slot].reads - 1;
    free_entry(port.entry);
    released := released + 1;
  end;
  started := false;
  if !isundefined(serving) then
    undefine port;
    port.op := SRAM_READ;
    port.slot := queue[serving].slot;
    port.beat := serving_beat;
    port.entry := serving;
    if serving_beat = BEATS - 1 then
      undefine serving;
      undefine serving_beat;
    else
      serving_beat := serving_beat + 1;
    end;
    started := true;
  else
    -- A hit of this cycle may be chosen here, so its read starts at once.
    if queue[choice].state = FORWARD then
      free_entry(choice);
      released := released + 1;
    elsif queue[choice].state = READY then
      queue[choice].state := SERVING;
      undefine port;
      port.op := SRAM_READ;
      port.slot := queue[choice].slot;
      port.beat := 0;
      port.entry := choice;
      if BEATS > 1 then
        serving := choice;
        serving_beat := 1 % BEATS;
      end;
      started := true;
    end;
  end;

  -- Fill buffer head: an error beat leaves at once, a data beat is written
  -- when no read takes the port.
  credit_pulse := false;
  if !started then
    undefine port;
    port.op := IDLE;
  end;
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
  taken := false;
  if take_request then
    for s: SlotId do
      if !taken & !held_now(s) & slots[s].pending & !slots[s].requested then
        assert !backend[s].live "second request for one slot";
        slots[s].requested := true;
        backend[s].live := true;
        backend[s].data.addr := slots[s].addr;
        backend[s].data.incarnation := slots[s].incarnation;
        taken := true;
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

  -- Top: read-queue credits, next operation
  read_credits := read_credits + read_released;
  read_released := released;
  input.kind := kind;
  if kind = NO_OP then
    undefine input.addr;
  else
    input.addr := addr;
  end;
  if kind = READ then
    read_credits := read_credits - 1;
  end;
endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "read count equals queued reads"
  forall s: SlotId do slots[s].reads = entries_on(s) + result_on(s) endforall;

invariant "parked reads only on pending slots, ready reads only on valid slots"
  forall e: EntryId do
    (queue[e].state = PARKED -> slots[queue[e].slot].pending)
    & ((queue[e].state = READY | queue[e].state = SERVING) -> slots[queue[e].slot].valid)
  endforall;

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
        & entries_on(held.slot) = 0 & result_on(held.slot) = 0
        & !backend[held.slot].live & !fill_outstanding(held.slot))
  ;

invariant "no slot matches the held address"
  held.on -> forall s: SlotId do !matches(s, held.addr) endforall;

invariant "valid and pending are exclusive"
  forall s: SlotId do !(slots[s].valid & slots[s].pending) endforall;

invariant "read credits balance"
  read_credits + read_released + busy_entries() + (input.kind = READ ? 1 : 0)
    + (result.kind = NO_RESULT ? 0 : 1) = QUEUE_DEPTH;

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

-- Progress is checked as invariants: the read engine takes work whenever it
-- is idle, so a read can only wait on a pending slot, and every pending slot
-- must have its fill on the way or its request still to leave.
invariant "every pending slot can still get its fill"
  forall s: SlotId do
    (slots[s].pending & slots[s].requested) -> fill_outstanding(s)
  endforall;

invariant "every read in service holds the read engine"
  forall e: EntryId do
    queue[e].state = SERVING
      -> ((port.op = SRAM_READ & port.entry = e) | (!isundefined(serving) & serving = e))
  endforall;

cover "fill beat waits while a read holds the SRAM port"
  port.op = SRAM_READ & buffer_count > 0;

cover "time-out forwards a parked read"
  exists e: EntryId do queue[e].state = FORWARD endexists;

cover "fill completes on a stale slot"
  exists s: SlotId do slots[s].valid & slots[s].stale endexists;

cover "a late hit enters the queue as its fill completes"
  result.kind = RESULT_PEND & port.op = SRAM_WRITE & port.slot = result.slot
    & port.beat = BEATS - 1;

cover "a late hit enters the queue as its fill fails"
  result.kind = RESULT_PEND & buffer_count > 0 & buffer[0].failed
    & buffer[0].slot = result.slot;

cover "a read meets the held allocation"
  held.on & input.kind = READ & input.addr = held.addr;

cover "an invalidate meets the held allocation"
  held.on & input.kind = INVALIDATE & input.addr = held.addr;

cover "an insert of the held address meets it"
  held.on & input.kind = INSERT & input.addr = held.addr;

cover "a late hit enters the queue as its slot times out"
  result.kind = RESULT_PEND & slots[result.slot].timeout_due;
