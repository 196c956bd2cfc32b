-- ----------------------------------------------------------------------------
-- reorder_message.m : reorder store and credits, message level
-- ----------------------------------------------------------------------------

const
  PORTS       : 2;
  DEPTH       : 2;
  SLOTS       : 2;
  SEQS        : 2 * SLOTS;
  TAGS        : 2 * SEQS;
  GRANT_DELAY : 16;
  RELEASE_MAX : 12;

  -- 0 none, 1 grant at reset release, 2 copy checked after the pointer
  -- passed it by more than the window, 3 block reset without the senders
  FAULT       : 0;

type
  port_t    : scalarset(PORTS);
  slot_t    : 0..SLOTS-1;
  tag_t     : 0..TAGS-1;
  count_t   : 0..DEPTH;
  index_t   : 0..DEPTH-1;
  release_t : 0..RELEASE_MAX;
  time_t    : 0..GRANT_DELAY+RELEASE_MAX;

  -- the tag is the record's sequence number modulo TAGS, so a record that
  -- lands in the wrong generation of its slot is told apart at retire
  record_t : record
    tag  : tag_t;
    copy : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [index_t] of record_t;
  end;

var
  choosing     : boolean;
  time         : time_t;
  resets_left  : 0..1;

  -- senders and allocator
  sender_on     : array [port_t] of boolean;
  sender_release: array [port_t] of release_t;
  credits       : array [port_t] of count_t;
  pending       : array [slot_t] of port_t;
  alloc_on      : boolean;
  alloc_release : release_t;
  alloc_credits : 0..SLOTS;
  next          : tag_t;

  -- ingress
  wire   : array [port_t] of queue_t;
  buffer : array [port_t] of queue_t;
  freed  : array [port_t] of count_t;
  pulse  : array [port_t] of boolean;

  -- store and retire
  valid      : array [slot_t] of boolean;
  store      : array [slot_t] of tag_t;
  rp         : tag_t;
  slot_count : 0..SLOTS;
  slot_pulse : 0..2;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ahead(tag : tag_t; base : tag_t) : 0..TAGS-1;
begin
  return (tag + TAGS - base) % TAGS;
end;

function slot_tag(slot : slot_t) : tag_t;
begin
  return (rp + (slot + SLOTS - rp % SLOTS) % SLOTS) % TAGS;
end;

function allocated(slot : slot_t) : boolean;
begin
  return ahead(slot_tag(slot), rp) < ahead(next, rp);
end;

function copy_live() : boolean;
begin
  for p : port_t do
    for i : index_t do
      if i < wire[p].count & wire[p].entry[i].copy then return true; endif;
      if i < buffer[p].count & buffer[p].entry[i].copy then return true; endif;
    endfor;
  endfor;
  return false;
end;

function in_flight(tag : tag_t) : boolean;
begin
  for p : port_t do
    for i : index_t do
      if i < wire[p].count & wire[p].entry[i].tag = tag then return true; endif;
      if i < buffer[p].count & buffer[p].entry[i].tag = tag then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- A record behind the pointer is a copy. Its check must come before the
-- pointer is more than SLOTS past it, or its seq reads as the next generation.
function lag_bounded(base : tag_t) : boolean;
begin
  for p : port_t do
    for i : index_t do
      if i < wire[p].count then
        if ahead(wire[p].entry[i].tag, base) >= SLOTS & ahead(base, wire[p].entry[i].tag) > SLOTS then
          return false;
        endif;
      endif;
      if i < buffer[p].count then
        if ahead(buffer[p].entry[i].tag, base) >= SLOTS & ahead(base, buffer[p].entry[i].tag) > SLOTS then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

procedure push(var q : queue_t; r : record_t);
begin
  assert q.count < DEPTH "queue overflow";
  q.entry[q.count] := r;
  q.count := q.count + 1;
end;

procedure remove(var q : queue_t; i : index_t);
begin
  for j : index_t do
    if j >= i & j + 1 < q.count then
      q.entry[j] := q.entry[j + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure clear_queue(var q : queue_t);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure reset_block();
begin
  time := 0;
  for p : port_t do
    clear_queue(buffer[p]);
    freed[p] := 0;
    pulse[p] := false;
  endfor;
  for s : slot_t do
    valid[s] := false;
    undefine store[s];
  endfor;
  rp := 0;
  slot_count := 0;
  slot_pulse := 0;
end;

procedure reset_senders();
begin
  if FAULT = 3 & resets_left = 0 then return; endif;
  choosing := true;
  for p : port_t do
    credits[p] := 0;
    clear_queue(wire[p]);
    sender_on[p] := false;
    undefine sender_release[p];
  endfor;
  for s : slot_t do
    undefine pending[s];
  endfor;
  alloc_credits := 0;
  next := 0;
  alloc_on := false;
  undefine alloc_release;
end;

procedure grant();
begin
  for p : port_t do freed[p] := DEPTH; endfor;
  slot_count := SLOTS;
end;

-- ----------------------------------------------------------------------------
-- Reset and grant
-- ----------------------------------------------------------------------------

startstate "reset"
  resets_left := 1;
  reset_block();
  for p : port_t do
    clear_queue(wire[p]);
    credits[p] := 0;
  endfor;
  reset_senders();
  if FAULT = 1 then grant(); endif;
endstartstate;

-- each sender and the allocator leave reset at their own edge, at most
-- RELEASE_MAX after the block
function all_chosen() : boolean;
begin
  for p : port_t do
    if !sender_on[p] & isundefined(sender_release[p]) then return false; endif;
  endfor;
  return alloc_on | !isundefined(alloc_release);
end;

ruleset p : port_t; r : release_t do
  rule "sender release"
    choosing & !sender_on[p] & isundefined(sender_release[p])
  ==>
    if r = 0 then
      sender_on[p] := true;
    else
      sender_release[p] := r;
    endif;
    choosing := !all_chosen();
  endrule;
end;

ruleset r : release_t do
  rule "allocator release"
    choosing & !alloc_on & isundefined(alloc_release)
  ==>
    if r = 0 then
      alloc_on := true;
    else
      alloc_release := r;
    endif;
    choosing := !all_chosen();
  endrule;
end;

function all_on() : boolean;
begin
  for p : port_t do
    if !sender_on[p] then return false; endif;
  endfor;
  return alloc_on;
end;

rule "tick"
  !choosing & (time < GRANT_DELAY | !all_on())
==>
  time := time + 1;
  for p : port_t do
    if !sender_on[p] & sender_release[p] = time then
      sender_on[p] := true;
      undefine sender_release[p];
    endif;
  endfor;
  if !alloc_on & alloc_release = time then
    alloc_on := true;
    undefine alloc_release;
  endif;
  if time = GRANT_DELAY & FAULT != 1 then grant(); endif;
endrule;

rule "block reset in traffic"
  resets_left = 1 & time >= GRANT_DELAY
==>
  resets_left := 0;
  reset_block();
  reset_senders();
  if FAULT = 1 then grant(); endif;
endrule;

-- ----------------------------------------------------------------------------
-- Allocator and senders
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "allocate"
    alloc_on & alloc_credits > 0
  ==>
  var slot : slot_t;
  begin
    slot := next % SLOTS;
    assert isundefined(pending[slot]) & !valid[slot] & !in_flight(next) "slot reissued while held";
    pending[slot] := p;
    next := (next + 1) % TAGS;
    alloc_credits := alloc_credits - 1;
  endrule;
end;

ruleset p : port_t; s : slot_t do
  rule "send record"
    sender_on[p] & credits[p] > 0 & !isundefined(pending[s]) & pending[s] = p
  ==>
  var r : record_t;
  begin
    r.tag := slot_tag(s);
    r.copy := false;
    push(wire[p], r);
    credits[p] := credits[p] - 1;
    undefine pending[s];
  endrule;

  -- error traffic: one copy of a record already sent and not yet retired
  rule "send copy"
    sender_on[p] & credits[p] > 0 & allocated(s) & isundefined(pending[s]) & !copy_live()
  ==>
  var r : record_t;
  begin
    r.tag := slot_tag(s);
    r.copy := true;
    push(wire[p], r);
    credits[p] := credits[p] - 1;
  endrule;
end;

ruleset p : port_t do
  rule "sender takes credit"
    pulse[p]
  ==>
    assert sender_on[p] "credit pulse to a sender in reset";
    assert credits[p] < DEPTH "credit pulse beyond the buffer depth";
    credits[p] := credits[p] + 1;
    pulse[p] := false;
  endrule;
end;

rule "allocator takes slots"
  slot_pulse > 0
==>
  assert alloc_on "slot pulse to the allocator in reset";
  assert alloc_credits + slot_pulse <= SLOTS "slot credit beyond the window";
  alloc_credits := alloc_credits + slot_pulse;
  slot_pulse := 0;
endrule;

-- ----------------------------------------------------------------------------
-- Block
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "record reaches buffer"
    wire[p].count > 0
  ==>
    assert buffer[p].count < DEPTH "record at a full buffer";
    push(buffer[p], wire[p].entry[0]);
    remove(wire[p], 0);
  endrule;

  rule "credit pulse"
    freed[p] > 0 & !pulse[p]
  ==>
    pulse[p] := true;
    freed[p] := freed[p] - 1;
  endrule;
end;

ruleset p : port_t; i : index_t do
  rule "write or drop"
    i < buffer[p].count
  ==>
  var r : record_t; seq : 0..SEQS-1; slot : slot_t;
  begin
    r := buffer[p].entry[i];
    seq := r.tag % SEQS;
    slot := seq % SLOTS;
    if (seq + SEQS - rp % SEQS) % SEQS < SLOTS & !valid[slot] then
      valid[slot] := true;
      store[slot] := r.tag;
    endif;
    remove(buffer[p], i);
    assert freed[p] < DEPTH "freed count overflow";
    freed[p] := freed[p] + 1;
  endrule;
end;

rule "retire"
  valid[rp % SLOTS] & (FAULT = 2 | lag_bounded((rp + 1) % TAGS))
==>
  assert store[rp % SLOTS] = rp "retired record is not the one written at this seq";
  valid[rp % SLOTS] := false;
  undefine store[rp % SLOTS];
  rp := (rp + 1) % TAGS;
  assert slot_count < SLOTS "slot count overflow";
  slot_count := slot_count + 1;
endrule;

rule "slot pulse"
  slot_count > 0 & slot_pulse = 0
==>
  if slot_count >= 2 then
    slot_pulse := 2;
  else
    slot_pulse := 1;
  endif;
  slot_count := slot_count - slot_pulse;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a valid slot holds a record of its own window"
  forall s : slot_t do
    valid[s] -> (store[s] % SLOTS = s & ahead(store[s], rp) < SLOTS)
  endforall;

invariant "every ingress credit is held exactly once"
  time >= GRANT_DELAY ->
  forall p : port_t do
    credits[p] + wire[p].count + buffer[p].count + freed[p] + (pulse[p] ? 1 : 0) = DEPTH
  endforall;

invariant "every store slot is held exactly once"
  time >= GRANT_DELAY -> alloc_credits + ahead(next, rp) + slot_count + slot_pulse = SLOTS;

liveness "all credits return"
  time >= GRANT_DELAY & alloc_on & alloc_credits = SLOTS & slot_count = 0 & slot_pulse = 0
  & forall p : port_t do sender_on[p] & credits[p] = DEPTH endforall;
