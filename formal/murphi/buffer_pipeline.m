-- buffer manager of the merger: rings, write tracking, prefetch, HyperRAM queue

-- each rule is one unit's action in one clock cycle, and registered values
-- (the release evaluation, the tracking fifos) are separate state, so every
-- interleaving of the units is covered. Any slice with a full head may be
-- chosen, because iscr order is checked in release.m.

const
  NUM_SLICES: 2;
  RING_SLOTS: 2;
  BUFFER_SLOTS: 2;
  STAGE_DEPTH: 2;
  WRITE_TRACK: 2;
  READ_TRACK: 3;
  HR_DEPTH: 2;
  TAGS: 2;
  -- strobe errors hit reads of slices below this number
  FLAGGED_SLICES: 2;

type
  slice_t: 0..NUM_SLICES-1;
  ring_t: 0..RING_SLOTS-1;
  ring_count_t: 0..RING_SLOTS;
  buffer_t: 0..BUFFER_SLOTS-1;
  buffer_count_t: 0..BUFFER_SLOTS;
  tag_t: 0..TAGS-1;
  -- RETRY waits for a repeat of its read, FAILED for its drop at the head
  slot_state_t: enum { FREE, PENDING, FULL, SENDING, RETRY, FAILED };

  staged_t: record
    slice: slice_t;
    slot: ring_t;
    tag: tag_t;
  end;

  read_entry_t: record
    slice: slice_t;
    buffer: buffer_t;
  end;

  command_t: record
    write: boolean;
    slice: slice_t;
    slot: ring_t;
    tag: tag_t;
    buffer: buffer_t;
  end;

  buffer_slot_t: record
    state: slot_state_t;
    index: ring_t;
    tag: tag_t;
    flagged: boolean;
  end;

  slice_state_t: record
    wr: ring_t;
    rd: ring_t;
    used: ring_count_t;
    pending: ring_count_t;
    head: buffer_t;
    queued: buffer_count_t;
    buffers: array[buffer_t] of buffer_slot_t;
    next_tag: tag_t;
    live: array[ring_t] of boolean;
    expected: array[ring_t] of tag_t;
  end;

var
  slices: array[slice_t] of slice_state_t;

  stage: array[0..STAGE_DEPTH-1] of staged_t;
  stage_count: 0..STAGE_DEPTH;

  write_track: array[0..WRITE_TRACK-1] of slice_t;
  write_count: 0..WRITE_TRACK;
  read_track: array[0..READ_TRACK-1] of read_entry_t;
  read_count: 0..READ_TRACK;

  hr_queue: array[0..HR_DEPTH-1] of command_t;
  hr_count: 0..HR_DEPTH;
  memory: array[slice_t] of array[ring_t] of tag_t;

  eval_valid: boolean;
  eval_slice: slice_t;
  eval_buffer: buffer_t;
  eval_dirty: boolean;

  sending: boolean;
  send_slice: slice_t;
  send_buffer: buffer_t;
  send_tag: tag_t;

function ring_next(slot: ring_t; step: 0..RING_SLOTS): ring_t;
begin
  return (slot + step) % RING_SLOTS;
end;

function ring_back(slot: ring_t; step: 0..RING_SLOTS): ring_t;
begin
  return (slot + RING_SLOTS - step) % RING_SLOTS;
end;

function buffer_next(slot: buffer_t; step: 0..BUFFER_SLOTS): buffer_t;
begin
  return (slot + step) % BUFFER_SLOTS;
end;

-- records written and not yet in the prefetch queue
function fetchable(k: slice_t): boolean;
begin
  return slices[k].used - slices[k].pending > slices[k].queued;
end;

procedure clear_buffer(k: slice_t; b: buffer_t);
begin
  slices[k].buffers[b].state := FREE;
  undefine slices[k].buffers[b].index;
  undefine slices[k].buffers[b].tag;
  undefine slices[k].buffers[b].flagged;
end;

procedure pop_write_track();
begin
  for e := 0 to WRITE_TRACK-2 do
    if e + 1 < write_count then
      write_track[e] := write_track[e + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_track[write_count];
end;

procedure pop_read_track();
begin
  for e := 0 to READ_TRACK-2 do
    if e + 1 < read_count then
      read_track[e] := read_track[e + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_track[read_count];
end;

procedure pop_hr_queue();
begin
  for e := 0 to HR_DEPTH-2 do
    if e + 1 < hr_count then
      hr_queue[e] := hr_queue[e + 1];
    end;
  end;
  hr_count := hr_count - 1;
  undefine hr_queue[hr_count];
end;

procedure pop_stage();
begin
  for e := 0 to STAGE_DEPTH-1 do
    if e + 1 < stage_count then
      stage[e] := stage[e + 1];
    end;
  end;
  stage_count := stage_count - 1;
  undefine stage[stage_count];
end;

-- a queued buffer that waits for a repeat; the head goes first
function retry_step(k: slice_t): buffer_count_t;
begin
  for step := 0 to BUFFER_SLOTS-1 do
    if step < slices[k].queued then
      if slices[k].buffers[buffer_next(slices[k].head, step)].state = RETRY then
        return step;
      end;
    end;
  end;
  return BUFFER_SLOTS;
end;

procedure push_read(k: slice_t; b: buffer_t; index: ring_t);
begin
  hr_queue[hr_count].write := false;
  hr_queue[hr_count].slice := k;
  hr_queue[hr_count].slot := index;
  undefine hr_queue[hr_count].tag;
  hr_queue[hr_count].buffer := b;
  hr_count := hr_count + 1;
  read_track[read_count].slice := k;
  read_track[read_count].buffer := b;
  read_count := read_count + 1;
end;

-- the oldest read leaves the controller: checks common to a clean and a
-- flagged read, and the slot it was for
procedure take_read(command: command_t; var b: buffer_t);
var
  k: slice_t;
begin
  if read_count = 0 then
    error "read data with no read outstanding";
  end;
  k := read_track[0].slice;
  b := read_track[0].buffer;
  pop_read_track();
  if k != command.slice | b != command.buffer then
    error "read data for another buffer slot";
  end;
  if slices[k].buffers[b].state != PENDING then
    error "read data into a slot that is not pending";
  end;
  if isundefined(memory[k][command.slot]) then
    error "read of a slot never written";
  end;
end;

startstate
begin
  for k: slice_t do
    slices[k].wr := 0;
    slices[k].rd := 0;
    slices[k].used := 0;
    slices[k].pending := 0;
    slices[k].head := 0;
    slices[k].queued := 0;
    for b: buffer_t do
      clear_buffer(k, b);
    end;
    slices[k].next_tag := 0;
    for s: ring_t do
      slices[k].live[s] := false;
      undefine slices[k].expected[s];
    end;
  end;
  undefine stage;
  stage_count := 0;
  undefine write_track;
  write_count := 0;
  undefine read_track;
  read_count := 0;
  undefine hr_queue;
  hr_count := 0;
  undefine memory;
  eval_valid := false;
  undefine eval_slice;
  undefine eval_buffer;
  eval_dirty := false;
  sending := false;
  undefine send_slice;
  undefine send_buffer;
  undefine send_tag;
end;

-- admission of a record from a parser: slot reserved, record staged

ruleset k: slice_t do
  rule "admit record"
    stage_count < STAGE_DEPTH & slices[k].used < RING_SLOTS
  ==>
  var
    slot: ring_t;
  begin
    slot := slices[k].wr;
    if slices[k].live[slot] then
      error "ring slot reused before its record was released";
    end;
    slices[k].live[slot] := true;
    slices[k].expected[slot] := slices[k].next_tag;
    stage[stage_count].slice := k;
    stage[stage_count].slot := slot;
    stage[stage_count].tag := slices[k].next_tag;
    stage_count := stage_count + 1;
    slices[k].next_tag := (slices[k].next_tag + 1) % TAGS;
    slices[k].wr := ring_next(slot, 1);
    slices[k].used := slices[k].used + 1;
    slices[k].pending := slices[k].pending + 1;
    eval_dirty := true;
  end;
end;

-- hyperram command port, staged write or prefetch read

rule "issue write"
  stage_count > 0 & hr_count < HR_DEPTH & write_count < WRITE_TRACK
==>
begin
  hr_queue[hr_count].write := true;
  hr_queue[hr_count].slice := stage[0].slice;
  hr_queue[hr_count].slot := stage[0].slot;
  hr_queue[hr_count].tag := stage[0].tag;
  undefine hr_queue[hr_count].buffer;
  hr_count := hr_count + 1;
  write_track[write_count] := stage[0].slice;
  write_count := write_count + 1;
  pop_stage();
end;

ruleset k: slice_t do
  rule "issue read"
    hr_count < HR_DEPTH & read_count < READ_TRACK & fetchable(k)
    & slices[k].queued < BUFFER_SLOTS & retry_step(k) = BUFFER_SLOTS
    & slices[k].buffers[buffer_next(slices[k].head, slices[k].queued)].state = FREE
  ==>
  var
    b: buffer_t;
    index: ring_t;
  begin
    b := buffer_next(slices[k].head, slices[k].queued);
    index := ring_next(slices[k].rd, slices[k].queued);
    slices[k].buffers[b].state := PENDING;
    slices[k].buffers[b].index := index;
    slices[k].buffers[b].flagged := false;
    slices[k].queued := slices[k].queued + 1;
    push_read(k, b, index);
  end;

  -- the RTL keeps no address per buffer: the slot follows from the place of
  -- the buffer in the queue, which the check below compares with the slot of
  -- the record that the buffer was first read for
  rule "issue repeat"
    hr_count < HR_DEPTH & read_count < READ_TRACK & retry_step(k) < BUFFER_SLOTS
  ==>
  var
    b: buffer_t;
    index: ring_t;
  begin
    b := buffer_next(slices[k].head, retry_step(k));
    index := ring_next(slices[k].rd, retry_step(k));
    if index != slices[k].buffers[b].index then
      error "repeat read of another ring slot";
    end;
    slices[k].buffers[b].state := PENDING;
    push_read(k, b, index);
  end;
end;

-- hyperram controller, in queue order

rule "HyperRAM executes"
  hr_count > 0
==>
var
  command: command_t;
  k: slice_t;
  b: buffer_t;
begin
  command := hr_queue[0];
  pop_hr_queue();
  if command.write then
    memory[command.slice][command.slot] := command.tag;
    if write_count = 0 then
      error "write done with no write outstanding";
    end;
    k := write_track[0];
    pop_write_track();
    if k != command.slice then
      error "write done for another slice";
    end;
    if slices[k].pending = 0 then
      error "write done with no pending record";
    end;
    slices[k].pending := slices[k].pending - 1;
  else
    k := command.slice;
    take_read(command, b);
    if memory[k][command.slot] != slices[k].expected[slices[k].buffers[b].index] then
      error "read returned data of another record";
    end;
    slices[k].buffers[b].state := FULL;
    slices[k].buffers[b].tag := memory[k][command.slot];
    undefine slices[k].buffers[b].flagged;
  end;
end;

-- a read whose capture saw a strobe error: its data is not used, the first
-- one is repeated and a second one marks the record for its drop
rule "HyperRAM executes a read with a strobe error"
  hr_count > 0 & !hr_queue[0].write & hr_queue[0].slice < FLAGGED_SLICES
==>
var
  command: command_t;
  k: slice_t;
  b: buffer_t;
begin
  command := hr_queue[0];
  pop_hr_queue();
  k := command.slice;
  take_read(command, b);
  if slices[k].buffers[b].flagged then
    slices[k].buffers[b].state := FAILED;
    undefine slices[k].buffers[b].flagged;
  else
    slices[k].buffers[b].state := RETRY;
    slices[k].buffers[b].flagged := true;
  end;
end;

-- hram_clk reset alone: the queue is dropped and restart is reported

rule "HyperRAM restart"
  hr_count > 0 | write_count > 0 | read_count > 0
==>
var
  lost: ring_count_t;
begin
  undefine hr_queue;
  hr_count := 0;
  undefine write_track;
  write_count := 0;
  undefine read_track;
  read_count := 0;
  undefine stage;
  stage_count := 0;

  for k: slice_t do
    lost := slices[k].pending;
    for step := 1 to RING_SLOTS do
      if step <= lost then
        slices[k].live[ring_back(slices[k].wr, step)] := false;
        undefine slices[k].expected[ring_back(slices[k].wr, step)];
      end;
    end;
    slices[k].wr := ring_back(slices[k].wr, lost);
    slices[k].used := slices[k].used - lost;
    slices[k].pending := 0;

    -- pending slots keep their place in the queue and are read again
    for b: buffer_t do
      if slices[k].buffers[b].state = PENDING then
        slices[k].buffers[b].state := RETRY;
      end;
    end;
  end;
end;

-- release: a registered evaluation, then a pick in a later cycle

ruleset k: slice_t do
  rule "evaluate"
    slices[k].queued > 0 & slices[k].buffers[slices[k].head].state = FULL
  ==>
  begin
    eval_valid := true;
    eval_slice := k;
    eval_buffer := slices[k].head;
    eval_dirty := false;
  end;
end;

rule "evaluate nothing"
  eval_valid
==>
begin
  eval_valid := false;
  undefine eval_slice;
  undefine eval_buffer;
  eval_dirty := false;
end;

rule "pick"
  eval_valid & !eval_dirty & !sending
==>
var
  k: slice_t;
  b: buffer_t;
  index: ring_t;
begin
  k := eval_slice;
  b := eval_buffer;
  if slices[k].queued = 0 | slices[k].head != b | slices[k].buffers[b].state != FULL then
    error "pick of a stale evaluation";
  end;
  index := slices[k].buffers[b].index;
  if index != slices[k].rd then
    error "release out of ring order";
  end;
  if !slices[k].live[index] then
    error "release of a record that is not live";
  end;
  if slices[k].buffers[b].tag != slices[k].expected[index] then
    error "release of data of another record";
  end;

  slices[k].buffers[b].state := SENDING;
  slices[k].head := buffer_next(b, 1);
  slices[k].queued := slices[k].queued - 1;
  slices[k].live[index] := false;
  undefine slices[k].expected[index];
  slices[k].rd := ring_next(index, 1);
  slices[k].used := slices[k].used - 1;

  sending := true;
  send_slice := k;
  send_buffer := b;
  send_tag := slices[k].buffers[b].tag;
  eval_valid := false;
  undefine eval_slice;
  undefine eval_buffer;
end;

-- a record whose repeat failed too leaves the ring without being sent, and
-- like a pick it makes the registered evaluation stale
ruleset k: slice_t do
  rule "drop failed head"
    slices[k].queued > 0 & slices[k].buffers[slices[k].head].state = FAILED
  ==>
  var
    b: buffer_t;
    index: ring_t;
  begin
    b := slices[k].head;
    index := slices[k].buffers[b].index;
    if index != slices[k].rd then
      error "drop out of ring order";
    end;
    if !slices[k].live[index] then
      error "drop of a record that is not live";
    end;
    clear_buffer(k, b);
    slices[k].head := buffer_next(b, 1);
    slices[k].queued := slices[k].queued - 1;
    slices[k].live[index] := false;
    undefine slices[k].expected[index];
    slices[k].rd := ring_next(index, 1);
    slices[k].used := slices[k].used - 1;
    eval_dirty := true;
  end;
end;

rule "last word sent"
  sending
==>
begin
  if slices[send_slice].buffers[send_buffer].state != SENDING
     | slices[send_slice].buffers[send_buffer].tag != send_tag then
    error "buffer slot changed while its record was sent";
  end;
  clear_buffer(send_slice, send_buffer);
  sending := false;
  undefine send_slice;
  undefine send_buffer;
  undefine send_tag;
end;

-- properties

invariant "ring counts agree"
  forall k: slice_t do
    slices[k].pending <= slices[k].used
    & slices[k].queued + slices[k].pending <= slices[k].used
    & ring_next(slices[k].rd, slices[k].used) = slices[k].wr
  endforall;

invariant "queued buffers hold the records that follow the read index"
  forall k: slice_t do
    forall step: buffer_t do
      (step < slices[k].queued
       -> slices[k].buffers[buffer_next(slices[k].head, step)].state != FREE
          & slices[k].buffers[buffer_next(slices[k].head, step)].state != SENDING
          & slices[k].buffers[buffer_next(slices[k].head, step)].index = ring_next(slices[k].rd, step))
      & (step >= slices[k].queued
         -> (slices[k].buffers[buffer_next(slices[k].head, step)].state = FREE
             | slices[k].buffers[buffer_next(slices[k].head, step)].state = SENDING))
    endforall
  endforall;

invariant "live slots are exactly the ring contents"
  forall k: slice_t do
    forall s: ring_t do
      slices[k].live[s]
      = ((s + RING_SLOTS - slices[k].rd) % RING_SLOTS < slices[k].used)
    endforall
  endforall;

liveness "every ring can drain"
  forall k: slice_t do slices[k].used = 0 endforall & !sending & hr_count = 0;
