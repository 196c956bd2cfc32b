-- ----------------------------------------------------------------------------
-- reorder_cycle.m : write and retire pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- One rule firing is one clk edge, with one launch choice for each of up
-- to four ports.
const
  PORTS       : 2;
  DEPTH       : 2;
  SLOTS       : 4;
  SEQS        : 2 * SLOTS;
  TAGS        : 2 * SEQS;
  GRANT_DELAY : 16;
  RELEASE_MAX : 12;
  COPIES      : 1;
  WAIT_BOUND  : 2;
  READY_FREE  : true;    -- pa_ready free, else high
  STALL_LIMIT : 0;       -- edges at which it may still be low
  DIRECT_FEED : false;
  DROP_PORTS  : 0;
  DROP_BEHIND : true;
  DROP_SENT   : false;
  DROP_LIMIT  : 0;
  IN_ORDER    : false;
  DRAIN_CHECK : false;

  -- With DIRECT_FEED the input registers take records straight from the
  -- window whenever the port has room, and the lowest DROP_PORTS ports send
  -- only copies: with DROP_BEHIND late copies of the record at rp-1, and
  -- with DROP_SENT copies of any record of the window already sent. A
  -- DROP_LIMIT above 0 caps the copies that they send in a run, and with
  -- IN_ORDER the other ports send the window in sequence order.

  -- 0 none, 1 duplicate check on the valid bit instead of the row table,
  -- 2 no pointer priority in the bank choice, 3 read rows from the next
  -- pointer, 4 grant at reset release, 5 urgent flags one cycle later,
  -- 6 lowest urgent port wins, buffered or arriving, 7 buffered drops urgent,
  -- 8 valid bit set at the take, one edge before the macro write, 9 write
  -- enable without the drop flag
  FAULT       : 0;

  LAUNCHES    : (COPIES > 0 ? 2 * SLOTS : (DROP_SENT ? SLOTS + 1 : SLOTS));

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
  choice_t  : 0..LAUNCHES;
  third_t   : 0..(PORTS > 2 ? LAUNCHES : 0);
  fourth_t  : 0..(PORTS > 3 ? LAUNCHES : 0);
  step_t    : 0..2;
  age_t     : 1..3;

  -- the tag is the sequence number modulo TAGS, one bit wider than the
  -- hardware's, so a record in the wrong generation of a slot is caught
  beat_t : record
    valid : boolean;
    last  : boolean;
    tag   : tag_t;
    copy  : boolean;
  end;

  -- a taken entry is the registered take, written into its macro row at the
  -- next edge, when the port clears the entry
  entry_state_t : enum { free, queued, taken };

  entry_t : record
    state : entry_state_t;
    tag   : tag_t;
    drop  : boolean;
    copy  : boolean;
  end;

var
  choosing       : boolean;
  copies_left    : 0..COPIES;
  drops_left     : 0..DROP_LIMIT;
  stalls_left    : 0..STALL_LIMIT;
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
  buffer         : array [port_t] of array [index_t] of entry_t;
  older          : array [port_t] of array [index_t] of array [index_t] of boolean;
  credit_count   : array [port_t] of count_t;
  crd_ing        : array [port_t] of boolean;

  -- store write
  history        : array [age_t] of step_t;
  lap            : array [slot_t] of boolean;
  wait           : array [bank_t] of 0..WAIT_BOUND;

  -- store and retire
  valid          : array [slot_t] of boolean;
  store          : array [slot_t] of tag_t;
  rp             : tag_t;
  ready          : boolean;
  slot_count     : 0..SLOTS;
  crd_slot       : 0..2;

  -- macro outputs, marked by the advance registered beside the read
  read_advance   : 0..2;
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

function down(tag : tag_t; shift : step_t) : tag_t;
begin
  return (tag + TAGS - shift) % TAGS;
end;

function slot_tag(slot : slot_t) : tag_t;
begin
  return (rp + (slot + SLOTS - rp % SLOTS) % SLOTS) % TAGS;
end;

function allocated(slot : slot_t) : boolean;
begin
  if DIRECT_FEED then return true; endif;
  return ahead(slot_tag(slot), rp) < ahead(alloc_next, rp);
end;

function in_window(tag : tag_t; base : tag_t) : boolean;
begin
  return (tag % SEQS + SEQS - base % SEQS) % SEQS < SLOTS;
end;

function pointer_record(tag : tag_t; base : tag_t) : boolean;
begin
  return tag % SEQS = base % SEQS | tag % SEQS = (base + 1) % SEQS;
end;

-- bit 8 of the sequence number, as the row table keeps it
function lap_bit(tag : tag_t) : boolean;
begin
  return tag % SEQS >= SLOTS;
end;

function candidate(p : port_t; i : index_t; b : bank_t) : boolean;
begin
  return buffer[p][i].state = queued & buffer[p][i].tag % 2 = b;
end;

function is_older(p : port_t; i : index_t; j : index_t) : boolean;
begin
  if i < j then
    return older[p][i][j];
  endif;
  return !older[p][j][i];
end;

function queued_count(p : port_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : index_t do
    if buffer[p][i].state = queued then count := count + 1; endif;
  endfor;
  return count;
end;

function choice_pending() : boolean;
begin
  for p : port_t do
    if input_reg[p].valid & input_reg[p].last then return true; endif;
    if queued_count(p) > 0 then return true; endif;
  endfor;
  return false;
end;

function held(p : port_t) : count_t;
var count : count_t;
begin
  count := 0;
  for i : index_t do
    if buffer[p][i].state != free then count := count + 1; endif;
  endfor;
  return count;
end;

function copy_live() : boolean;
begin
  for p : port_t do
    if sender_out[p].valid & sender_out[p].copy then return true; endif;
    if input_reg[p].valid & input_reg[p].copy then return true; endif;
    for i : index_t do
      if buffer[p][i].state != free & buffer[p][i].copy then return true; endif;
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
      if buffer[p][i].state != free then
        if behind_too_far(buffer[p][i].tag) then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- The pipeline looks the same after every tag moves down by two and the
-- slot tables rotate with them, so states are kept with rp at 0 or 1.
procedure normalize();
var shift : step_t; old_valid : array [slot_t] of boolean; old_store : array [slot_t] of tag_t;
    old_sent : array [slot_t] of boolean; old_lap : array [slot_t] of boolean;
begin
  shift := rp - rp % 2;
  if shift = 0 then return; endif;
  rp := rp - shift;
  alloc_next := down(alloc_next, shift);
  if read_advance > 0 then
    read_base := down(read_base, shift);
    for k : 0..1 do
      if k < read_advance & !isundefined(read_data[k]) then
        read_data[k] := down(read_data[k], shift);
      endif;
    endfor;
  endif;
  for q : port_t do
    if sender_out[q].valid then sender_out[q].tag := down(sender_out[q].tag, shift); endif;
    if input_reg[q].valid then input_reg[q].tag := down(input_reg[q].tag, shift); endif;
    for i : index_t do
      if buffer[q][i].state != free then buffer[q][i].tag := down(buffer[q][i].tag, shift); endif;
    endfor;
  endfor;

  -- slot tables, and the row table whose bit flips where a slot wraps
  old_valid := valid;
  old_store := store;
  old_sent := sent;
  old_lap := lap;
  for t : slot_t do
    valid[t] := old_valid[(t + shift) % SLOTS];
    lap[t] := old_lap[(t + shift) % SLOTS] != (t + shift >= SLOTS);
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

procedure clear_entry(var e : entry_t);
begin
  e.state := free;
  undefine e.tag;
  undefine e.drop;
  undefine e.copy;
end;

-- arrival order is kept only between queued entries of one bank
procedure tidy_order(p : port_t);
begin
  for i : index_t do
    for j : index_t do
      if !(i < j & buffer[p][i].state = queued & buffer[p][j].state = queued
           & buffer[p][i].tag % 2 = buffer[p][j].tag % 2) then
        undefine older[p][i][j];
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  choosing := true;
  copies_left := COPIES;
  drops_left := DROP_LIMIT;
  stalls_left := STALL_LIMIT;
  time := 0;
  for p : port_t do
    sender_on[p] := false;
    undefine sender_release[p];
    credits[p] := 0;
    sampled[p] := false;
    clear_beat(sender_out[p]);
    clear_beat(input_reg[p]);
    for i : index_t do clear_entry(buffer[p][i]); endfor;
    undefine older[p];
    credit_count[p] := 0;
    crd_ing[p] := false;
  endfor;
  alloc_on := false;
  undefine alloc_release;
  alloc_next := 0;
  undefine sent;
  for k : age_t do history[k] := 0; endfor;
  for b : bank_t do wait[b] := 0; endfor;

  -- rows start at 1, since the first window holds generation 0 only
  for s : slot_t do
    valid[s] := false;
    lap[s] := true;
  endfor;
  undefine store;
  rp := 0;
  ready := false;
  slot_count := 0;
  crd_slot := 0;
  read_advance := 0;
  undefine read_base;
  undefine read_data;
  undefine read_clash;
  if FAULT = 4 then
    for p : port_t do credit_count[p] := DEPTH; endfor;
    slot_count := SLOTS;
  endif;

  -- records straight into the input registers, every credit at hand
  if DIRECT_FEED then
    choosing := false;
    time := GRANT_DELAY;
    for p : port_t do sender_on[p] := true; endfor;
    alloc_on := true;
    for s : slot_t do sent[s] := false; endfor;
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
-- slot c-1, above SLOTS launch a copy of the record of slot c-SLOTS-1. The
-- checks are split so that the guard stays cheap.
function launch_ok(p : port_t; c : choice_t) : boolean;
var slot : slot_t;
begin
  if DIRECT_FEED then
    if input_reg[p].valid & !input_reg[p].last then return false; endif;
    if (input_reg[p].valid ? 1 : 0) + queued_count(p) >= DEPTH then return false; endif;
    if p < DROP_PORTS then
      return (DROP_BEHIND & c = 1) | (DROP_SENT & c >= 2 & sent[(rp + c - 2) % SLOTS]);
    endif;
  else
    if !sender_on[p] | credits[p] + (sampled[p] ? 1 : 0) = 0 then return false; endif;
    if sender_out[p].valid & !sender_out[p].last then return false; endif;
  endif;
  if c <= SLOTS then
    slot := c - 1;
    if IN_ORDER then
      for k : slot_t do
        if !sent[k] & ahead(slot_tag(k), rp) < ahead(slot_tag(slot), rp) then return false; endif;
      endfor;
    endif;
    return allocated(slot) & !sent[slot];
  endif;
  slot := c - SLOTS - 1;
  return copies_left > 0 & allocated(slot) & !copy_live();
end;

function plain(p : 0..3; c : choice_t) : choice_t;
begin
  return (p < DROP_PORTS ? 0 : c);
end;

function drops_ok(c0 : choice_t; c1 : choice_t) : boolean;
begin
  if DROP_LIMIT = 0 then return true; endif;
  return ((DROP_PORTS > 0 & c0 != 0) ? 1 : 0) + ((DROP_PORTS > 1 & c1 != 0) ? 1 : 0) <= drops_left;
end;

-- one launch a slot and one copy an edge
function pair_ok(a : choice_t; b : choice_t) : boolean;
begin
  return a = 0 | b = 0 | (a != b & (a <= SLOTS | b <= SLOTS));
end;

-- a copy goes with or after its original
function original_ok(c : choice_t; c0 : choice_t; c1 : choice_t; c2 : choice_t; c3 : choice_t) : boolean;
begin
  if c <= SLOTS then return true; endif;
  return sent[c - SLOTS - 1] | c0 = c - SLOTS | c1 = c - SLOTS | c2 = c - SLOTS | c3 = c - SLOTS;
end;

-- beat 0 of a record, or of a copy above SLOTS, or nothing
procedure launch(var beat : beat_t; p : port_t; c : choice_t; tag : tag_t);
begin
  if c = 0 then
    clear_beat(beat);
    return;
  endif;
  beat.valid := true;
  beat.last := false;
  beat.tag := tag;
  beat.copy := c > SLOTS | p < DROP_PORTS;
  if p < DROP_PORTS then
    if DROP_LIMIT > 0 then drops_left := drops_left - 1; endif;
    return;
  endif;
  if c > SLOTS then
    copies_left := copies_left - 1;
  else
    sent[c - 1] := true;
  endif;
end;

-- ahead of the other port in the nearest order, drops first, ties to the
-- lower port, from the top bit of the difference of seq[8:1]
function nearer(tag : tag_t; drop : boolean; other_tag : tag_t; other_drop : boolean) : boolean;
var distance : seq_t;
begin
  if drop != other_drop then return drop; endif;
  distance := (tag % SEQS + SEQS - other_tag % SEQS) % SEQS;
  return distance = 0 | distance >= SEQS / 2;
end;

ruleset c0 : choice_t; c1 : choice_t; c2 : third_t; c3 : fourth_t; next_ready : boolean do
  rule "clock"
    !choosing & (READY_FREE | next_ready | stalls_left > 0)
    & (c0 = 0 | launch_ok(0, c0)) & (c1 = 0 | launch_ok(1, c1))
    & (c2 = 0 | launch_ok(2, c2)) & (c3 = 0 | launch_ok(3, c3)) & drops_ok(c0, c1)
    & pair_ok(plain(0, c0), plain(1, c1)) & pair_ok(plain(0, c0), plain(2, c2))
    & pair_ok(plain(0, c0), plain(3, c3)) & pair_ok(plain(1, c1), plain(2, c2))
    & pair_ok(plain(1, c1), plain(3, c3)) & pair_ok(plain(2, c2), plain(3, c3))
    & original_ok(plain(0, c0), plain(0, c0), plain(1, c1), plain(2, c2), plain(3, c3))
    & original_ok(plain(1, c1), plain(0, c0), plain(1, c1), plain(2, c2), plain(3, c3))
    & original_ok(plain(2, c2), plain(0, c0), plain(1, c1), plain(2, c2), plain(3, c3))
    & original_ok(plain(3, c3), plain(0, c0), plain(1, c1), plain(2, c2), plain(3, c3))
  ==>
  var
    choice        : array [port_t] of choice_t;
    launch_tag    : array [port_t] of tag_t;
    rp_last       : tag_t;
    rp_slot_flag  : tag_t;
    rp_arrival    : tag_t;
    arriving      : array [port_t] of boolean;
    outside       : array [port_t] of boolean;
    duplicate     : array [port_t] of boolean;
    hit           : boolean;
    free_index    : array [port_t] of 0..DEPTH;
    has_slot      : array [port_t] of boolean;
    has_urgent    : array [port_t] of boolean;
    offer_index   : array [port_t] of index_t;
    pick_arrival  : array [port_t] of boolean;
    port_valid    : array [port_t] of boolean;
    port_urgent   : array [port_t] of boolean;
    offer_tag     : array [port_t] of tag_t;
    offer_drop    : array [port_t] of boolean;
    arrival_offer : boolean;
    oldest_here   : boolean;
    wins          : boolean;
    found         : boolean;
    winner        : port_t;
    take_index    : array [port_t] of array [index_t] of boolean;
    take_arrival  : array [port_t] of boolean;
    present       : boolean;
    served        : boolean;
    write_enable  : boolean;
    freed         : array [port_t] of 0..2;
    b             : bank_t;
    seq           : seq_t;
    slot          : slot_t;
    index         : index_t;
    advance       : 0..2;
    retired       : array [slot_t] of boolean;
    written       : array [slot_t] of boolean;
    read_rp       : tag_t;
    avail         : 0..DEPTH+1;
    pulse         : boolean;
    count         : 0..2*DEPTH+2;
  begin
    -- launches, named from the pointer before this edge
    for p : port_t do
      choice[p] := (p = 0 ? c0 : (p = 1 ? c1 : (p = 2 ? c2 : c3)));
      if choice[p] = 0 then
        undefine launch_tag[p];
      elsif p < DROP_PORTS then
        launch_tag[p] := (rp + TAGS + choice[p] - 2) % TAGS;
      elsif choice[p] <= SLOTS then
        launch_tag[p] := slot_tag(choice[p] - 1);
      else
        launch_tag[p] := slot_tag(choice[p] - SLOTS - 1);
      endif;
    endfor;

    -- P1 takes the records retired at the last edge from the macro outputs
    for k : 0..1 do
      if k < read_advance then
        assert !read_clash[k] "read row written at the edge it was read";
        if isundefined(read_data[k]) then
          error "read record is not the one written at this seq";
        endif;
        assert read_data[k] = (read_base + k) % TAGS "read record is not the one written at this seq";
      endif;
    endfor;

    -- pointer copies: rp_last for the window and arrival flags, one edge
    -- older again for the flags of buffered records
    rp_last := down(rp, history[1]);
    rp_arrival := rp_last;
    rp_slot_flag := down(rp_last, history[2]);
    if FAULT = 5 then
      rp_arrival := rp_slot_flag;
      rp_slot_flag := down(rp_slot_flag, history[3]);
    endif;

    -- I1 arrival checks, in port order
    for p : port_t do
      arriving[p] := input_reg[p].valid & input_reg[p].last;
      for i : index_t do take_index[p][i] := false; endfor;
      take_arrival[p] := false;
      freed[p] := 0;
    endfor;
    for p : port_t do
      if arriving[p] then
        seq := input_reg[p].tag % SEQS;
        outside[p] := !in_window(input_reg[p].tag, rp_last);
        if FAULT = 1 then
          hit := valid[seq % SLOTS];
        else
          hit := lap[seq % SLOTS] = lap_bit(input_reg[p].tag);
        endif;
        for q : port_t do
          if q < p & arriving[q] & input_reg[q].tag % SEQS = seq then hit := true; endif;
        endfor;
        duplicate[p] := !outside[p] & hit;
      else
        undefine outside[p];
        undefine duplicate[p];
      endif;
    endfor;

    -- lowest free entry of each port, taken entries still held
    for p : port_t do
      free_index[p] := DEPTH;
      for i : index_t do
        if free_index[p] = DEPTH & buffer[p][i].state = free then free_index[p] := i; endif;
      endfor;
    endfor;

    -- W1 bank choice
    for bank : bank_t do
      b := bank;

      -- each port offers its lowest urgent entry, an urgent arrival, its
      -- oldest entry or its arrival, in that order
      for p : port_t do
        has_slot[p] := false;
        has_urgent[p] := false;
        undefine offer_index[p];
        for i : index_t do
          if candidate(p, i, b) then
            has_slot[p] := true;
            if FAULT != 2 & !has_urgent[p] & (!buffer[p][i].drop | FAULT = 7)
               & pointer_record(buffer[p][i].tag, rp_slot_flag) then
              has_urgent[p] := true;
              offer_index[p] := i;
            endif;
          endif;
        endfor;
        if has_slot[p] & !has_urgent[p] then
          for i : index_t do
            if candidate(p, i, b) then
              oldest_here := true;
              for j : index_t do
                if j != i & candidate(p, j, b) then
                  if is_older(p, j, i) then oldest_here := false; endif;
                endif;
              endfor;
              if oldest_here then offer_index[p] := i; endif;
            endif;
          endfor;
        endif;

        arrival_offer := arriving[p] & input_reg[p].tag % 2 = b;
        port_urgent[p] := has_urgent[p]
          | (arrival_offer & FAULT != 2 & pointer_record(input_reg[p].tag, rp_arrival));
        pick_arrival[p] := arrival_offer & !has_urgent[p] & (port_urgent[p] | !has_slot[p]);
        port_valid[p] := has_slot[p] | arrival_offer;

        -- an arrival's copy check is too late for the order across ports
        if pick_arrival[p] then
          offer_tag[p] := input_reg[p].tag;
          offer_drop[p] := outside[p];
        elsif has_slot[p] then
          offer_tag[p] := buffer[p][offer_index[p]].tag;
          offer_drop[p] := buffer[p][offer_index[p]].drop;
        else
          undefine offer_tag[p];
          undefine offer_drop[p];
        endif;
      endfor;

      -- lowest port with an urgent entry, else the lowest urgent arrival,
      -- else the offer nearest to rp
      found := false;
      undefine winner;
      for p : port_t do
        if !found & (has_urgent[p] | (FAULT = 6 & port_urgent[p])) then
          found := true;
          winner := p;
        endif;
      endfor;
      for p : port_t do
        if !found & port_urgent[p] then
          found := true;
          winner := p;
        endif;
      endfor;
      if !found then
        for p : port_t do
          if port_valid[p] then
            wins := true;
            for q : port_t do
              if q != p & port_valid[q] then
                if p < q then
                  if !nearer(offer_tag[p], offer_drop[p], offer_tag[q], offer_drop[q]) then wins := false; endif;
                else
                  if nearer(offer_tag[q], offer_drop[q], offer_tag[p], offer_drop[p]) then wins := false; endif;
                endif;
              endif;
            endfor;
            if wins & !found then
              found := true;
              winner := p;
            endif;
          endif;
        endfor;
      endif;
      if found then
        if pick_arrival[winner] then
          take_arrival[winner] := true;
        else
          take_index[winner][offer_index[winner]] := true;
        endif;
      endif;

      -- the bank's record of rp or rp+1, complete and not a drop, passed over
      present := false;
      served := false;
      for p : port_t do
        for i : index_t do
          if candidate(p, i, b) then
            if !buffer[p][i].drop & pointer_record(buffer[p][i].tag, rp) then
              present := true;
              if take_index[p][i] then served := true; endif;
            endif;
          endif;
        endfor;
        if arriving[p] & input_reg[p].tag % 2 = b then
          if !outside[p] & !duplicate[p] & pointer_record(input_reg[p].tag, rp) then
            present := true;
            if take_arrival[p] then served := true; endif;
          endif;
        endif;
      endfor;
      if present & !served then
        assert wait[b] < WAIT_BOUND "pointer's record waits beyond the bound behind its bank";
        wait[b] := wait[b] + 1;
      else
        wait[b] := 0;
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

    -- One registered term, the take without any drop reason, drives both
    -- the macro write enable and the valid bit of the row.
    for p : port_t do
      for i : index_t do
        if buffer[p][i].state = taken then
          write_enable := !buffer[p][i].drop | FAULT = 9;
          if write_enable then
            slot := buffer[p][i].tag % SLOTS;
            assert !valid[slot] | retired[slot] "write to a slot that holds a record";
            written[slot] := true;
          endif;
        endif;
      endfor;
    endfor;

    -- the macros read the rows of the pointer register at this edge
    if FAULT = 3 then
      read_rp := (rp + advance) % TAGS;
    else
      read_rp := rp;
    endif;
    read_advance := advance;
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
        if DIRECT_FEED then
          sent[s] := false;
        else
          undefine sent[s];
        endif;
      endif;
    endfor;

    -- rows and valid bits written, taken entries cleared, credits freed
    for p : port_t do
      for i : index_t do
        if buffer[p][i].state = taken then
          write_enable := !buffer[p][i].drop | FAULT = 9;
          if write_enable then
            slot := buffer[p][i].tag % SLOTS;
            valid[slot] := true;
            store[slot] := buffer[p][i].tag;
          endif;
          freed[p] := freed[p] + 1;
          clear_entry(buffer[p][i]);
        endif;
      endfor;
    endfor;

    -- W1 takes, and every arrival written to its lowest free entry
    for p : port_t do
      for i : index_t do
        if take_index[p][i] then
          buffer[p][i].state := taken;
          if FAULT = 8 & !buffer[p][i].drop then valid[buffer[p][i].tag % SLOTS] := true; endif;
        endif;
      endfor;
      if arriving[p] then
        assert free_index[p] < DEPTH "record at a full buffer";
        index := free_index[p];
        buffer[p][index].tag := input_reg[p].tag;
        buffer[p][index].drop := outside[p] | duplicate[p];
        buffer[p][index].copy := input_reg[p].copy;
        if take_arrival[p] then
          buffer[p][index].state := taken;
          if FAULT = 8 & !buffer[p][index].drop then valid[input_reg[p].tag % SLOTS] := true; endif;
        else
          buffer[p][index].state := queued;
          for i : index_t do
            if i != index & candidate(p, i, input_reg[p].tag % 2) then
              if i < index then
                older[p][i][index] := true;
              else
                older[p][index][i] := false;
              endif;
            endif;
          endfor;
        endif;
        if !outside[p] & !duplicate[p] then
          lap[input_reg[p].tag % SLOTS] := lap_bit(input_reg[p].tag);
        endif;
      endif;
      tidy_order(p);
    endfor;

    rp := (rp + advance) % TAGS;
    ready := next_ready;
    if !READY_FREE & !next_ready then stalls_left := stalls_left - 1; endif;
    if FAULT = 5 then history[3] := history[2]; endif;
    history[2] := history[1];
    history[1] := advance;

    -- store credits, a count returned at up to two a cycle
    if !DIRECT_FEED then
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
    endif;

    for q : port_t do
      if DIRECT_FEED then
        if input_reg[q].valid & !input_reg[q].last then
          input_reg[q].last := true;
        else
          launch(input_reg[q], q, choice[q], launch_tag[q]);
        endif;
      else

        -- ingress credits from the count and the entries freed in this cycle
        pulse := credit_count[q] > 0 | freed[q] > 0;
        count := credit_count[q] + freed[q] - (pulse ? 1 : 0);
        if time = GRANT_DELAY - 1 & FAULT != 4 then
          count := count + DEPTH;
        endif;
        assert count <= DEPTH "credit count beyond the buffer depth";
        credit_count[q] := count;

        -- sender samples the credit register and launches beat 0 an edge later
        if sender_on[q] then
          avail := credits[q] + (sampled[q] ? 1 : 0);
          assert avail <= DEPTH "credit beyond the buffer depth";
          sampled[q] := crd_ing[q];
          input_reg[q] := sender_out[q];
          if sender_out[q].valid & !sender_out[q].last then
            sender_out[q].last := true;
          else
            launch(sender_out[q], q, choice[q], launch_tag[q]);
            if choice[q] > 0 then avail := avail - 1; endif;
          endif;
          credits[q] := avail;
        else
          assert !crd_ing[q] "credit pulse to a sender in reset";
          clear_beat(input_reg[q]);
        endif;
        crd_ing[q] := pulse;
      endif;
    endfor;

    -- reset release of senders and allocator
    if !DIRECT_FEED & (time < GRANT_DELAY | !(alloc_on & forall q : port_t do sender_on[q] endforall)) then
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

    -- the pointer copies matter only while a record can still be chosen
    if FAULT != 5 & !choice_pending() then
      history[1] := 0;
      history[2] := 0;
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
    valid[s] -> (!isundefined(store[s]) & store[s] % SLOTS = s & ahead(store[s], rp) < SLOTS)
  endforall;

invariant "every ingress credit is held exactly once"
  !DIRECT_FEED & time >= GRANT_DELAY ->
  forall q : port_t do
    credits[q] + (sampled[q] ? 1 : 0) + (crd_ing[q] ? 1 : 0) + credit_count[q]
    + ((sender_out[q].valid & !sender_out[q].last) ? 1 : 0)
    + (input_reg[q].valid ? 1 : 0)
    + held(q)
    = DEPTH
  endforall;

-- the drain check is slow, so it is switched off in the run with copies
liveness "traffic drains and every credit returns"
  !DRAIN_CHECK
  | (time >= GRANT_DELAY & alloc_on & ahead(alloc_next, rp) = SLOTS & crd_slot = 0 & slot_count = 0
     & read_advance = 0
     & (forall s : slot_t do !valid[s] & !sent[s] endforall)
     & (forall q : port_t do
          sender_on[q] & credits[q] = DEPTH & !sampled[q] & !crd_ing[q] & credit_count[q] = 0
          & !sender_out[q].valid & !input_reg[q].valid
          & (forall i : index_t do buffer[q][i].state = free endforall)
        endforall));
