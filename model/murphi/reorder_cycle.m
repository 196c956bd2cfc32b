-- ----------------------------------------------------------------------------
-- reorder_cycle.m : write and retire pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule firing is one clk edge. PORTS stays 2, because the clock rule
-- takes one launch choice for each port.
const
  PORTS       : 2;
  DEPTH       : 2;
  SLOTS       : 4;
  SEQS        : 2 * SLOTS;
  TAGS        : 2 * SEQS;
  GRANT_DELAY : 16;
  RELEASE_MAX : 12;
  COPIES      : 1;
  DRAIN_CHECK : false;

  -- 0 none, 1 duplicate check without the write register, 2 no pointer
  -- priority in the bank choice, 3 read rows from the next pointer,
  -- 4 grant at reset release
  FAULT       : 0;

type
  port_t    : 0..PORTS-1;
  bank_t    : 0..1;
  slot_t    : 0..SLOTS-1;
  seq_t     : 0..SEQS-1;
  tag_t     : 0..TAGS-1;
  count_t   : 0..DEPTH;
  index_t   : 0..DEPTH-1;
  release_t : 0..RELEASE_MAX;
  time_t    : 0..GRANT_DELAY+RELEASE_MAX;
  choice_t  : 0..2*SLOTS;

  -- the tag is the sequence number modulo TAGS, one bit wider than the
  -- hardware's, so a record in the wrong generation of a slot is caught
  beat_t : record
    valid : boolean;
    last  : boolean;
    tag   : tag_t;
    copy  : boolean;
  end;

  record_t : record
    tag  : tag_t;
    copy : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [index_t] of record_t;
  end;

  write_t : record
    valid : boolean;
    tag   : tag_t;
  end;

var
  choosing       : boolean;
  copies_left    : 0..COPIES;
  time           : time_t;

  -- senders and allocator
  sender_on      : array [port_t] of boolean;
  sender_release : array [port_t] of release_t;
  credits        : array [port_t] of count_t;
  sampled        : array [port_t] of boolean;
  sender_out     : array [port_t] of beat_t;
  alloc_on       : boolean;
  alloc_release  : release_t;
  alloc_next     : tag_t;
  sent           : array [slot_t] of boolean;

  -- ingress
  input_reg      : array [port_t] of beat_t;
  buffer         : array [port_t] of queue_t;
  freed          : array [port_t] of count_t;
  crd_ing        : array [port_t] of boolean;

  -- store write
  write_reg      : array [bank_t] of write_t;
  round_robin    : array [bank_t] of port_t;

  -- store and retire
  valid          : array [slot_t] of boolean;
  store          : array [slot_t] of tag_t;
  rp             : tag_t;
  ready          : boolean;
  slot_count     : 0..SLOTS;
  crd_slot       : 0..2;
  read_count     : 0..2;
  read_base      : tag_t;
  read_data      : array [0..1] of tag_t;
  read_clash     : array [0..1] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ahead(tag : tag_t; base : tag_t) : tag_t;
begin
  return (tag + TAGS - base) % TAGS;
end;

function slot_tag(slot : slot_t) : tag_t;
begin
  return (rp + (slot + SLOTS - rp % SLOTS) % SLOTS) % TAGS;
end;

function allocated(slot : slot_t) : boolean;
begin
  return ahead(slot_tag(slot), rp) < ahead(alloc_next, rp);
end;

function in_window(tag : tag_t) : boolean;
begin
  return (tag % SEQS + SEQS - rp % SEQS) % SEQS < SLOTS;
end;

function pointer_record(tag : tag_t) : boolean;
begin
  return tag % SEQS = rp % SEQS | tag % SEQS = (rp + 1) % SEQS;
end;

function copy_live() : boolean;
begin
  for p : port_t do
    if sender_out[p].valid & sender_out[p].copy then return true; endif;
    if input_reg[p].valid & input_reg[p].copy then return true; endif;
    for i : index_t do
      if i < buffer[p].count & buffer[p].entry[i].copy then return true; endif;
    endfor;
  endfor;
  return false;
end;

function behind_too_far(tag : tag_t) : boolean;
begin
  return ahead(tag, rp) >= SLOTS & ahead(rp, tag) > SLOTS;
end;

-- A copy held upstream or in a buffer until the pointer is more than
-- SLOTS past its original reads as the next generation of its slot.
function lag_bounded() : boolean;
begin
  for p : port_t do
    if sender_out[p].valid & behind_too_far(sender_out[p].tag) then return false; endif;
    if input_reg[p].valid & behind_too_far(input_reg[p].tag) then return false; endif;
    for i : index_t do
      if i < buffer[p].count then
        if behind_too_far(buffer[p].entry[i].tag) then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function down(tag : tag_t; shift : 0..2) : tag_t;
begin
  return (tag + TAGS - shift) % TAGS;
end;

-- The pipeline looks the same after every tag moves down by two and the
-- slot tables rotate with them, so states are kept with rp at 0 or 1.
procedure normalize();
var shift : 0..2; old_valid : array [slot_t] of boolean; old_store : array [slot_t] of tag_t;
    old_sent : array [slot_t] of boolean;
begin
  shift := rp - rp % 2;
  if shift = 0 then return; endif;
  rp := rp - shift;
  alloc_next := down(alloc_next, shift);
  if read_count > 0 then
    read_base := down(read_base, shift);
    for k : 0..1 do
      if k < read_count & !isundefined(read_data[k]) then
        read_data[k] := down(read_data[k], shift);
      endif;
    endfor;
  endif;
  for q : port_t do
    if sender_out[q].valid then sender_out[q].tag := down(sender_out[q].tag, shift); endif;
    if input_reg[q].valid then input_reg[q].tag := down(input_reg[q].tag, shift); endif;
    for i : index_t do
      if i < buffer[q].count then buffer[q].entry[i].tag := down(buffer[q].entry[i].tag, shift); endif;
    endfor;
  endfor;
  for b : bank_t do
    if write_reg[b].valid then write_reg[b].tag := down(write_reg[b].tag, shift); endif;
  endfor;
  old_valid := valid;
  old_store := store;
  old_sent := sent;
  for t : slot_t do
    valid[t] := old_valid[(t + shift) % SLOTS];
    if isundefined(old_store[(t + shift) % SLOTS]) then
      undefine store[t];
    else
      store[t] := down(old_store[(t + shift) % SLOTS], shift);
    endif;
    if isundefined(old_sent[(t + shift) % SLOTS]) then
      undefine sent[t];
    else
      sent[t] := old_sent[(t + shift) % SLOTS];
    endif;
  endfor;
end;

procedure clear_beat(var b : beat_t);
begin
  b.valid := false;
  undefine b.last;
  undefine b.tag;
  undefine b.copy;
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

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  choosing := true;
  copies_left := COPIES;
  time := 0;
  for p : port_t do
    sender_on[p] := false;
    undefine sender_release[p];
    credits[p] := 0;
    sampled[p] := false;
    clear_beat(sender_out[p]);
    clear_beat(input_reg[p]);
    buffer[p].count := 0;
    undefine buffer[p].entry;
    freed[p] := 0;
    crd_ing[p] := false;
  endfor;
  alloc_on := false;
  undefine alloc_release;
  alloc_next := 0;
  undefine sent;
  for b : bank_t do
    write_reg[b].valid := false;
    undefine write_reg[b].tag;
    round_robin[b] := 0;
  endfor;
  for s : slot_t do
    valid[s] := false;
  endfor;
  undefine store;
  rp := 0;
  ready := false;
  slot_count := 0;
  crd_slot := 0;
  read_count := 0;
  undefine read_base;
  undefine read_data;
  undefine read_clash;
  if FAULT = 4 then
    for p : port_t do freed[p] := DEPTH; endfor;
    slot_count := SLOTS;
  endif;
endstartstate;

function all_chosen() : boolean;
begin
  for p : port_t do
    if !sender_on[p] & isundefined(sender_release[p]) then return false; endif;
  endfor;
  return alloc_on | !isundefined(alloc_release);
end;

-- each sender and the allocator leave reset at their own edge, at most
-- RELEASE_MAX edges after the block's synchronized reset ends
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

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Each port's choice for this edge: 0 idle, 1 to SLOTS launch the record of
-- slot c-1, above SLOTS launch a copy of the record of slot c-SLOTS-1.
function launch_legal(p : port_t; c : choice_t; other : choice_t) : boolean;
var slot : slot_t;
begin
  if c = 0 then return true; endif;
  if !sender_on[p] | credits[p] + (sampled[p] ? 1 : 0) = 0 then return false; endif;
  if sender_out[p].valid & !sender_out[p].last then return false; endif;
  if c <= SLOTS then
    slot := c - 1;
    return allocated(slot) & !sent[slot] & other != c;
  endif;
  slot := c - SLOTS - 1;
  return copies_left > 0 & allocated(slot) & (sent[slot] | other = slot + 1) & !copy_live() & other <= SLOTS;
end;

ruleset c0 : choice_t; c1 : choice_t; next_ready : boolean do
  rule "clock"
    !choosing & launch_legal(0, c0, c1) & launch_legal(1, c1, c0)
  ==>
  var
    choice      : array [port_t] of choice_t;
    held        : array [port_t] of count_t;
    freed_now   : array [port_t] of count_t;
    new_write   : array [bank_t] of write_t;
    taken       : array [port_t] of array [0..DEPTH] of boolean;
    found       : boolean;
    waiting     : boolean;
    pick_port   : port_t;
    pick_index  : 0..DEPTH;
    pick        : record_t;
    p           : port_t;
    seq         : seq_t;
    slot        : slot_t;
    advance     : 0..2;
    retired     : array [slot_t] of boolean;
    written     : array [slot_t] of boolean;
    read_rp     : tag_t;
    avail       : 0..DEPTH+1;
    pulse       : boolean;
    r           : record_t;
  begin
    choice[0] := c0;
    choice[1] := c1;

    -- R2 read registers hold the records retired at the last edge
    for k : 0..1 do
      if k < read_count then
        assert !read_clash[k] "read row written at the edge it was read";
        if isundefined(read_data[k]) then
          error "read record is not the one written at this seq";
        endif;
        assert read_data[k] = (read_base + k) % TAGS "read record is not the one written at this seq";
      endif;
    endfor;

    -- W1 candidates, buffer first then the record complete in the input register
    for q : port_t do
      held[q] := buffer[q].count;
      freed_now[q] := 0;
      for i : 0..DEPTH do taken[q][i] := false; endfor;
    endfor;

    for b : bank_t do
      found := false;
      waiting := false;

      -- the pointer's records win their bank
      for step : port_t do
        p := (round_robin[b] + step) % PORTS;
        for i : 0..DEPTH do
          if !found & FAULT != 2 then
            if i < buffer[p].count then
              if buffer[p].entry[i].tag % 2 = b & pointer_record(buffer[p].entry[i].tag) then
                found := true; pick_port := p; pick_index := i; pick := buffer[p].entry[i];
              endif;
            elsif i = buffer[p].count & input_reg[p].valid & input_reg[p].last then
              if input_reg[p].tag % 2 = b & pointer_record(input_reg[p].tag) then
                found := true; pick_port := p; pick_index := i;
                pick.tag := input_reg[p].tag; pick.copy := input_reg[p].copy;
              endif;
            endif;
          endif;
        endfor;
      endfor;

      -- round-robin over ports, the port's oldest record of this parity
      if !found then
        for step : port_t do
          p := (round_robin[b] + step) % PORTS;
          for i : 0..DEPTH do
            if !found then
              if i < buffer[p].count then
                if buffer[p].entry[i].tag % 2 = b then
                  found := true; pick_port := p; pick_index := i; pick := buffer[p].entry[i];
                endif;
              elsif i = buffer[p].count & input_reg[p].valid & input_reg[p].last then
                if input_reg[p].tag % 2 = b then
                  found := true; pick_port := p; pick_index := i;
                  pick.tag := input_reg[p].tag; pick.copy := input_reg[p].copy;
                endif;
              endif;
            endif;
          endfor;
        endfor;
        if found then
          round_robin[b] := (pick_port + 1) % PORTS;
        endif;
      endif;

      -- a record of the pointer left waiting while its bank loads another
      for q : port_t do
        for i : 0..DEPTH do
          if i < buffer[q].count then
            if buffer[q].entry[i].tag % 2 = b & pointer_record(buffer[q].entry[i].tag)
               & !(found & pointer_record(pick.tag)) then
              waiting := true;
            endif;
          elsif i = buffer[q].count & input_reg[q].valid & input_reg[q].last then
            if input_reg[q].tag % 2 = b & pointer_record(input_reg[q].tag)
               & !(found & pointer_record(pick.tag)) then
              waiting := true;
            endif;
          endif;
        endfor;
      endfor;
      assert !waiting "bank loads another record while the pointer's record waits";

      -- window and duplicate checks, then load or drop
      new_write[b].valid := false;
      undefine new_write[b].tag;
      if found then
        taken[pick_port][pick_index] := true;
        freed_now[pick_port] := freed_now[pick_port] + 1;
        seq := pick.tag % SEQS;
        if in_window(pick.tag) & !valid[seq % SLOTS]
           & !(FAULT != 1 & write_reg[b].valid & write_reg[b].tag % SEQS = seq) then
          new_write[b].valid := true;
          new_write[b].tag := pick.tag;
        endif;
      endif;
    endfor;

    -- W2 macro write and valid set, R1 retire and clear, at one edge
    for s : slot_t do
      retired[s] := false;
      written[s] := false;
    endfor;
    advance := 0;
    if ready & valid[rp % SLOTS] then
      advance := 1;
      if valid[(rp + 1) % SLOTS] then advance := 2; endif;
    endif;
    for k : 0..1 do
      if k < advance then retired[(rp + k) % SLOTS] := true; endif;
    endfor;
    for b : bank_t do
      if write_reg[b].valid then
        slot := write_reg[b].tag % SLOTS;
        assert !valid[slot] | retired[slot] "write to a slot that holds a record";
        written[slot] := true;
      endif;
    endfor;

    -- the macros read the rows of the pointer register at this edge
    if FAULT = 3 then
      read_rp := (rp + advance) % TAGS;
    else
      read_rp := rp;
    endif;
    read_count := advance;
    if advance > 0 then
      read_base := rp;
    else
      undefine read_base;
    endif;
    for k : 0..1 do
      if k < advance then
        slot := (read_rp + k) % SLOTS;
        read_clash[k] := written[slot];
        if isundefined(store[slot]) then
          undefine read_data[k];
        else
          read_data[k] := store[slot];
        endif;
      else
        undefine read_clash[k];
        undefine read_data[k];
      endif;
    endfor;

    for s : slot_t do
      assert !(retired[s] & written[s]) "valid bit set and cleared at one edge";
      if retired[s] then
        valid[s] := false;
        undefine store[s];
        undefine sent[s];
      endif;
    endfor;
    for b : bank_t do
      if write_reg[b].valid then
        slot := write_reg[b].tag % SLOTS;
        valid[slot] := true;
        store[slot] := write_reg[b].tag;
      endif;
      write_reg[b] := new_write[b];
    endfor;
    rp := (rp + advance) % TAGS;
    ready := next_ready;

    -- store credits, a count returned at up to two a cycle
    if alloc_on then
      for k : 0..1 do
        if k < crd_slot then
          slot := alloc_next % SLOTS;
          assert ahead(alloc_next, rp) < SLOTS "slot reissued before its record retired";
          sent[slot] := false;
          alloc_next := (alloc_next + 1) % TAGS;
        endif;
      endfor;
    else
      assert crd_slot = 0 "slot credit to the allocator in reset";
    endif;
    if slot_count >= 2 then
      crd_slot := 2;
    else
      crd_slot := slot_count;
    endif;
    slot_count := slot_count + advance - crd_slot;
    if time = GRANT_DELAY - 1 & FAULT != 4 then
      slot_count := slot_count + SLOTS;
    endif;

    -- buffers keep the records that were not chosen
    for q : port_t do
      for i : 0..DEPTH-1 do
        if DEPTH - 1 - i < buffer[q].count & taken[q][DEPTH - 1 - i] then
          remove(buffer[q], DEPTH - 1 - i);
        endif;
      endfor;
      if input_reg[q].valid & input_reg[q].last & !taken[q][held[q]] then
        assert buffer[q].count < DEPTH "record at a full buffer";
        r.tag := input_reg[q].tag;
        r.copy := input_reg[q].copy;
        buffer[q].entry[buffer[q].count] := r;
        buffer[q].count := buffer[q].count + 1;
      endif;
    endfor;

    -- ingress credits from a registered count of freed slots
    for q : port_t do
      pulse := freed[q] > 0;
      assert freed[q] + freed_now[q] <= DEPTH + (pulse ? 1 : 0) "freed count overflow";
      freed[q] := freed[q] + freed_now[q] - (pulse ? 1 : 0);
      if time = GRANT_DELAY - 1 & FAULT != 4 then
        freed[q] := freed[q] + DEPTH;
      endif;

      -- sender samples the credit register and launches beat 0 an edge later
      if sender_on[q] then
        avail := credits[q] + (sampled[q] ? 1 : 0);
        assert avail <= DEPTH "credit beyond the buffer depth";
        sampled[q] := crd_ing[q];
        input_reg[q] := sender_out[q];
        if sender_out[q].valid & !sender_out[q].last then
          sender_out[q].last := true;
        elsif choice[q] > 0 then
          sender_out[q].valid := true;
          sender_out[q].last := false;
          if choice[q] <= SLOTS then
            slot := choice[q] - 1;
            sender_out[q].tag := slot_tag(slot);
            sender_out[q].copy := false;
            sent[slot] := true;
          else
            slot := choice[q] - SLOTS - 1;
            sender_out[q].tag := slot_tag(slot);
            sender_out[q].copy := true;
            copies_left := copies_left - 1;
          endif;
          avail := avail - 1;
        else
          clear_beat(sender_out[q]);
        endif;
        credits[q] := avail;
      else
        assert !crd_ing[q] "credit pulse to a sender in reset";
        clear_beat(input_reg[q]);
      endif;
      crd_ing[q] := pulse;
    endfor;

    -- reset release of senders and allocator
    if time < GRANT_DELAY | !(alloc_on & sender_on[0] & sender_on[1]) then
      time := time + 1;
      for q : port_t do
        if !sender_on[q] & sender_release[q] = time then
          sender_on[q] := true;
          undefine sender_release[q];
        endif;
      endfor;
      if !alloc_on & alloc_release = time then
        alloc_on := true;
        undefine alloc_release;
      endif;
    endif;

    normalize();
  endrule;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

assume "a copy is checked before the pointer is a window past it"
  lag_bounded();

invariant "a valid slot holds a record of its own window"
  forall s : slot_t do
    valid[s] -> (store[s] % SLOTS = s & ahead(store[s], rp) < SLOTS)
  endforall;

invariant "every ingress credit is held exactly once"
  time >= GRANT_DELAY ->
  forall q : port_t do
    credits[q] + (sampled[q] ? 1 : 0) + (crd_ing[q] ? 1 : 0) + freed[q]
    + ((sender_out[q].valid & !sender_out[q].last) ? 1 : 0)
    + (input_reg[q].valid ? 1 : 0)
    + buffer[q].count = DEPTH
  endforall;

-- the drain check is slow, so it is switched off in the run with copies
liveness "traffic drains and every credit returns"
  !DRAIN_CHECK
  | (time >= GRANT_DELAY & alloc_on & ahead(alloc_next, rp) = SLOTS & crd_slot = 0 & slot_count = 0
     & read_count = 0
     & (forall s : slot_t do !valid[s] & !sent[s] endforall)
     & (forall b : bank_t do !write_reg[b].valid endforall)
     & (forall q : port_t do
          sender_on[q] & credits[q] = DEPTH & !sampled[q] & !crd_ing[q] & freed[q] = 0
          & !sender_out[q].valid & !input_reg[q].valid & buffer[q].count = 0
        endforall));
