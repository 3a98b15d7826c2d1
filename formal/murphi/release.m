-- release protocol of one bonding group

-- every iscr-valued field holds its value relative to the headend's current
-- iscr, so a packet is always emitted with iscr 0 and a time step subtracts
-- one from each field. The offset is kept in the same frame, and a packet x
-- is due when x + offset + DELAY <= 0. A headend restart then shifts every
-- stored iscr.

const
  NUM_SLICES: 2;
  ISCR_RANGE: 20;
  HALF_RANGE: 10;
  -- run.sh checks the model twice: as it stands, and with records dropped
  -- after flagged reads, a longer ISCR range and no headend restart
  READ_DROPS: false;
  HEADEND_RESTARTS: true;
  DELAY: 2;
  HOLD_LIMIT: 2;
  SKEW_LIMIT: 1;
  RING_DEPTH: 2;

type
  slice_t: 0..NUM_SLICES-1;
  iscr_t: 0..ISCR_RANGE-1;
  diff_t: -HALF_RANGE..HALF_RANGE-1;
  count_t: 0..RING_DEPTH;
  entry_t: 0..RING_DEPTH-1;
  choice_t: -1..NUM_SLICES-1;

  record_t: record
    iscr: iscr_t;
    written: boolean;
  end;

  slice_state_t: record
    up: boolean;
    in_link: boolean;
    link_iscr: iscr_t;
    ring: array[entry_t] of record_t;
    count: count_t;
    present: boolean;
    newest: iscr_t;
    dropped: boolean;
  end;

var
  slices: array[slice_t] of slice_state_t;

  emitted: boolean;

  offset: iscr_t;
  offset_valid: boolean;
  acquiring: boolean;
  release_point: iscr_t;
  release_valid: boolean;
  gap: boolean;
  dropped: boolean;
  intact: boolean;
  stall: 0..HOLD_LIMIT+2;

-- wrap-around arithmetic

function wrap(value: -2*ISCR_RANGE..2*ISCR_RANGE): iscr_t;
begin
  return (value + 2*ISCR_RANGE) % ISCR_RANGE;
end;

function signed(value: iscr_t): diff_t;
begin
  if value >= HALF_RANGE then
    return value - ISCR_RANGE;
  end;
  return value;
end;

-- as in the RTL, a value half the range ahead counts as later
function later(a: iscr_t; b: iscr_t): boolean;
begin
  return signed(wrap(a - b)) > 0 | wrap(a - b) = HALF_RANGE;
end;

-- time since the release time of an ISCR, negative before it
function overdue(x: iscr_t): diff_t;
begin
  return signed(wrap(0 - x - offset - DELAY));
end;

-- release selection

function any_present(): boolean;
begin
  return exists k: slice_t do slices[k].present endexists;
end;

function has_key(k: slice_t): boolean;
begin
  return slices[k].count > 0 | slices[k].present;
end;

function key(k: slice_t): iscr_t;
begin
  if slices[k].count > 0 then
    return slices[k].ring[0].iscr;
  end;
  return slices[k].newest;
end;

-- a slice with an empty ring stands for its newest ISCR and wins ties, so
-- a packet is never released ahead of one that a present slice may still send
function key_before(a: slice_t; b: slice_t): boolean;
begin
  if key(a) != key(b) then
    return later(key(b), key(a));
  end;
  if slices[a].count = 0 & slices[b].count > 0 then
    return true;
  end;
  if slices[b].count = 0 & slices[a].count > 0 then
    return false;
  end;
  return a < b;
end;

function best(): choice_t;
var
  winner: choice_t;
begin
  winner := -1;
  for k: slice_t do
    if has_key(k) then
      if winner = -1 then
        winner := k;
      elsif key_before(k, winner) then
        winner := k;
      end;
    end;
  end;
  return winner;
end;

function any_wait(): boolean;
begin
  return exists k: slice_t do slices[k].count > 0 & !slices[k].ring[0].written endexists;
end;

function head_ready(): boolean;
var
  winner: choice_t;
begin
  if !offset_valid | any_wait() then
    return false;
  end;
  winner := best();
  if winner = -1 then
    return false;
  end;
  return slices[winner].count > 0;
end;

function releasable(): boolean;
begin
  if !head_ready() then
    return false;
  end;
  return overdue(slices[best()].ring[0].iscr) >= 0;
end;

function hold_expired(k: slice_t): boolean;
begin
  return slices[k].present & slices[k].count = 0 & offset_valid
         & overdue(slices[k].newest) >= HOLD_LIMIT;
end;

function due_waiting(): boolean;
begin
  return offset_valid
         & exists k: slice_t do
             slices[k].count > 0 & overdue(slices[k].ring[0].iscr) >= 0
           endexists;
end;

function quiescent(): boolean;
begin
  return !releasable()
         & !(exists k: slice_t do exists e: entry_t do
               e < slices[k].count & !slices[k].ring[e].written
             endexists endexists)
         & !(exists k: slice_t do hold_expired(k) endexists);
end;

-- state changes

procedure shift_time(step: iscr_t);
begin
  for k: slice_t do
    if slices[k].in_link then
      slices[k].link_iscr := wrap(slices[k].link_iscr - step);
    end;
    for e: entry_t do
      if e < slices[k].count then
        slices[k].ring[e].iscr := wrap(slices[k].ring[e].iscr - step);
      end;
    end;
    if slices[k].present then
      slices[k].newest := wrap(slices[k].newest - step);
    end;
  end;
  if release_valid then
    release_point := wrap(release_point - step);
  end;
end;

procedure go_idle();
begin
  release_valid := false;
  undefine release_point;
  offset_valid := false;
  undefine offset;
  acquiring := false;
end;

procedure admit(k: slice_t; x: iscr_t);
begin
  if slices[k].count = RING_DEPTH then
    error "ring full at admission";
  end;
  slices[k].ring[slices[k].count].iscr := x;
  slices[k].ring[slices[k].count].written := false;
  slices[k].count := slices[k].count + 1;
  slices[k].newest := x;

  if !offset_valid then
    offset := wrap(0 - x);
    offset_valid := true;
    acquiring := true;
  elsif acquiring & signed(wrap(0 - x - offset)) < 0 then
    offset := wrap(0 - x);
  end;
end;

startstate
begin
  for k: slice_t do
    slices[k].up := true;
    slices[k].in_link := false;
    undefine slices[k].link_iscr;
    undefine slices[k].ring;
    slices[k].count := 0;
    slices[k].present := false;
    undefine slices[k].newest;
    slices[k].dropped := false;
  end;
  emitted := false;
  dropped := false;
  go_idle();
  gap := false;
  intact := true;
  stall := 0;
end;

-- headend and front-ends

ruleset k: slice_t do
  rule "emit"
    !emitted & slices[k].up & !slices[k].in_link
  ==>
  begin
    slices[k].in_link := true;
    slices[k].link_iscr := 0;
    emitted := true;
  end;

  rule "lose lock or stop link"
    slices[k].up
  ==>
  begin
    slices[k].up := false;
    slices[k].in_link := false;
    undefine slices[k].link_iscr;
  end;

  rule "relock"
    !slices[k].up
  ==>
  begin
    slices[k].up := true;
  end;
end;

ruleset jump: iscr_t do
  rule "headend restart"
    HEADEND_RESTARTS & jump != 0 & !(exists k: slice_t do slices[k].in_link endexists)
  ==>
  begin
    shift_time(wrap(0 - jump));
    if offset_valid then
      offset := wrap(offset - jump);
    end;
    intact := false;
  end;

end;

-- the merger adds the step of the time base to the offset as it sees it,
-- so in this frame a time base restart leaves every release time in place
rule "time base restart"
  any_present()
==>
begin
  acquiring := true;
  gap := true;
end;

-- a front-end that is up delivers within SKEW_LIMIT steps, so a slower
-- link is modelled by its loss of lock
function link_overdue(): boolean;
begin
  return exists k: slice_t do
    slices[k].in_link & signed(wrap(0 - slices[k].link_iscr)) >= SKEW_LIMIT
  endexists;
end;

rule "time step"
  quiescent() & !link_overdue()
==>
begin
  if intact & due_waiting() then
    if stall <= HOLD_LIMIT + 1 then
      stall := stall + 1;
    end;
  else
    stall := 0;
  end;
  shift_time(1);
  emitted := false;
end;

-- merger: admission

ruleset k: slice_t do
  rule "packet arrives"
    slices[k].up & slices[k].in_link & slices[k].count < RING_DEPTH
  ==>
  var
    x: iscr_t;
  begin
    x := slices[k].link_iscr;
    slices[k].in_link := false;
    undefine slices[k].link_iscr;

    if !any_present() then
      for j: slice_t do
        if slices[j].count != 0 then
          error "group start with records left in a ring";
        end;
      end;
      go_idle();
      gap := true;
      intact := true;
      slices[k].present := true;
      admit(k, x);
    elsif offset_valid & signed(wrap(0 - x - offset)) < -SKEW_LIMIT then
      gap := true;
    elsif !slices[k].present then
      if !release_valid | later(x, release_point) then
        slices[k].present := true;
        admit(k, x);
      end;
    elsif !later(x, slices[k].newest) then
      gap := true;
    else
      if release_valid & !later(x, release_point) then
        if intact then
          error "packet of a present slice dropped as late";
        end;
        gap := true;
      else
        admit(k, x);
      end;
    end;
  end;
end;

-- merger: HyperRAM write completion and restart

-- writes of one slice complete in order, and the order across slices is
-- checked in buffer_pipeline.m
ruleset k: slice_t do
  rule "write done"
    exists e: entry_t do e < slices[k].count & !slices[k].ring[e].written endexists
  ==>
  var
    found: boolean;
  begin
    found := false;
    for e: entry_t do
      if !found & e < slices[k].count then
        if !slices[k].ring[e].written then
          slices[k].ring[e].written := true;
          found := true;
        end;
      end;
    end;
  end;
end;

rule "HyperRAM restart"
  !READ_DROPS
  & exists k: slice_t do exists e: entry_t do
    e < slices[k].count & !slices[k].ring[e].written
  endexists endexists
==>
var
  lost: boolean;
begin
  for k: slice_t do
    lost := false;
    for e: entry_t do
      if e < slices[k].count then
        if !slices[k].ring[e].written then
          slices[k].count := e;
          lost := true;
          gap := true;
        end;
      end;
    end;
    for e: entry_t do
      if e >= slices[k].count then
        undefine slices[k].ring[e];
      end;
    end;

    -- lost records do not count as delivered
    if lost then
      if slices[k].count > 0 then
        slices[k].newest := slices[k].ring[slices[k].count - 1].iscr;
      else
        slices[k].present := false;
        undefine slices[k].newest;
      end;
    end;
  end;
  if !any_present() then
    go_idle();
  end;
end;

-- a record whose read and repeated read were both flagged leaves the head of
-- its ring unsent; its ISCR is unknown to the merger, so the gap goes on the
-- next packet released, and the slice's newest ISCR stays. The group drops
-- no second record before it has released one, and a slice none before one
-- of its own, because each loss without a release leaves the release point
-- further behind
ruleset k: slice_t do
  rule "head record dropped after two flagged reads"
    READ_DROPS & slices[k].count > 0 & slices[k].ring[0].written & !dropped & !slices[k].dropped
  ==>
  begin
    dropped := true;
    slices[k].dropped := true;
    for e := 0 to RING_DEPTH-2 do
      if e + 1 < slices[k].count then
        slices[k].ring[e] := slices[k].ring[e + 1];
      end;
    end;
    slices[k].count := slices[k].count - 1;
    undefine slices[k].ring[slices[k].count];
    gap := true;
  end;
end;

-- merger: release, absence and offset tracking

rule "release"
  releasable()
==>
var
  winner: slice_t;
  x: iscr_t;
begin
  winner := best();
  x := slices[winner].ring[0].iscr;
  if !slices[winner].ring[0].written then
    error "record released before its write completed";
  end;
  if intact & release_valid & !later(x, release_point) then
    error "release out of ISCR order or repeated";
  end;
  release_point := x;
  release_valid := true;
  gap := false;
  dropped := false;
  slices[winner].dropped := false;

  for e := 0 to RING_DEPTH-2 do
    if e + 1 < slices[winner].count then
      slices[winner].ring[e] := slices[winner].ring[e + 1];
    end;
  end;
  slices[winner].count := slices[winner].count - 1;
  undefine slices[winner].ring[slices[winner].count];
end;

ruleset k: slice_t do
  rule "mark absent"
    hold_expired(k)
  ==>
  begin
    slices[k].present := false;
    undefine slices[k].newest;
    gap := true;
    if !any_present() then
      go_idle();
    end;
  end;
end;

rule "acquisition ends"
  acquiring
==>
begin
  acquiring := false;
end;

-- properties

invariant "absent slices hold no records"
  forall k: slice_t do slices[k].present | slices[k].count = 0 endforall;

invariant "hold bounded"
  stall <= HOLD_LIMIT + 1;
