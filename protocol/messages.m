const
  QUEUE_COUNT : 2;
  FRAME_COUNT : 8;
  FRAME_RESERVE : 1;
  SPILL_BELOW : 2;
  LOOKAHEAD : 3;
  REFILL_AFTER_NEAR : 2;
  SEGMENT_COUNT : 5;
  PAGE_SEGMENTS : 2;
  LOGICAL_PAGES : 3;
  PAGE_COUNT : 2;
  REORDER_SLOTS : 2;
  WRITEBACK_SLOTS : 2;

  -- each broken variant sets one of these to false
  HOLD_FREE_BEHIND_REFILL : true;
  HOLD_MISS_BEHIND_WRITEBACK : true;
  HOLD_WRITEBACK_BEHIND_WRITEBACK : true;
  HOLD_MISS_BEHIND_REFILL : true;
  HOLD_REFILL_BEHIND_SPILL : true;
  HOLD_RING_READ_BEHIND_WRITE : true;
  INVALIDATE_SPILL_PAGE : true;
  SPILL_NEAR_HEAD : true;

type
  queue_id : scalarset(QUEUE_COUNT);
  page_id : scalarset(PAGE_COUNT);
  writeback_id : scalarset(WRITEBACK_SLOTS);
  position : 0..SEGMENT_COUNT;
  segment : 0..SEGMENT_COUNT - 1;
  logical_page : 0..LOGICAL_PAGES - 1;
  page_slot : 0..PAGE_SEGMENTS - 1;
  ring_slot : 0..PAGE_COUNT - 1;
  ring_count : 0..PAGE_COUNT;
  frame_count : 0..FRAME_COUNT;

  segment_data : record
    queue : queue_id;
    index : segment;
  end;

  -- frames are interchangeable, so each segment records where it is held and a count stands for the frames
  location : enum { off_chip, resident, lookup, held, reading };

  queue_entry : record
    head : position;
    tail : position;
    spill_lo : position;
    spill_hi : position;
    spill_page : page_id;
  end;

  spill_entry : record
    busy : boolean;
    queue : queue_id;
    index : segment;
    page : page_id;
  end;

  map_phase : enum { map_invalid, map_valid, map_filling };

  map_entry : record
    phase : map_phase;
    queue : queue_id;
    logical : logical_page;
    page : page_id;
    dirty : boolean;
  end;

  read_phase : enum { read_idle, read_held, read_issued };

  miss_entry : record
    phase : read_phase;
    queue : queue_id;
    logical : logical_page;
  end;

  writeback_entry : record
    busy : boolean;
    waits : boolean;
    queue : queue_id;
    logical : logical_page;
    page : page_id;
  end;

  ring_entry : record
    busy : boolean;
    slot : ring_slot;
    page : page_id;
  end;

  page_place : enum { in_ring, in_pool, in_use, freeing };

  page_entry : record
    place : page_place;
    queue : queue_id;
    logical : logical_page;
  end;

var
  dram_data : array [page_id] of array [page_slot] of segment_data;
  page_table : array [queue_id] of array [logical_page] of page_id;
  ring_data : array [ring_slot] of page_id;

  queues : array [queue_id] of queue_entry;
  where : array [queue_id] of array [segment] of location;
  refill_page : array [queue_id] of array [segment] of page_id;
  staging : spill_entry;
  map : map_entry;
  miss : miss_entry;
  writebacks : array [writeback_id] of writeback_entry;
  ring_read : ring_entry;
  ring_write : ring_entry;
  ring_head : ring_slot;
  ring_used : ring_count;

  pages : array [page_id] of page_entry;
  page_of : array [queue_id] of array [logical_page] of page_id;

  consumer_stopped : boolean;
  fallback : boolean;

function logical_of(index : segment) : logical_page;
begin
  return index / PAGE_SEGMENTS;
end;

function slot_of(index : segment) : page_slot;
begin
  return index % PAGE_SEGMENTS;
end;

function used_frames() : 0..QUEUE_COUNT * SEGMENT_COUNT;
var count : 0..QUEUE_COUNT * SEGMENT_COUNT;
begin
  count := 0;
  for q : queue_id do
    for s : segment do
      if where[q][s] != off_chip then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function free_frames() : frame_count;
begin
  return FRAME_COUNT - used_frames();
end;

function frames_short() : boolean;
begin
  return free_frames() < SPILL_BELOW;
end;

function refills_outstanding() : frame_count;
var count : frame_count;
begin
  count := 0;
  for q : queue_id do
    for s : segment do
      if where[q][s] = lookup | where[q][s] = held | where[q][s] = reading then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function refill_starting(q : queue_id) : boolean;
begin
  return exists s : segment do where[q][s] = lookup | where[q][s] = held end;
end;

function window_empty(q : queue_id) : boolean;
begin
  return queues[q].spill_lo = queues[q].spill_hi;
end;

function in_window(q : queue_id; index : segment) : boolean;
begin
  return queues[q].spill_lo <= index & index < queues[q].spill_hi;
end;

function pool_pages() : ring_count;
var count : ring_count;
begin
  count := 0;
  for p : page_id do
    if pages[p].place = in_pool then
      count := count + 1;
    end;
  end;
  return count;
end;

function writeback_free() : boolean;
begin
  return exists w : writeback_id do !writebacks[w].busy end;
end;

function writeback_in_flight(q : queue_id; logical : logical_page) : boolean;
begin
  return exists w : writeback_id do
    writebacks[w].busy & writebacks[w].queue = q & writebacks[w].logical = logical
  end;
end;

function refill_in_flight(q : queue_id; logical : logical_page) : boolean;
begin
  return exists s : segment do where[q][s] = reading & logical_of(s) = logical end;
end;

function page_being_read(p : page_id) : boolean;
begin
  return exists q : queue_id do exists s : segment do where[q][s] = reading & refill_page[q][s] = p end end;
end;

function segment_being_written(p : page_id; index : segment) : boolean;
begin
  return staging.busy & staging.page = p & slot_of(staging.index) = slot_of(index);
end;

-- a dirty victim leaves as a page table write that carries its own value
procedure evict();
var placed : boolean;
begin
  if map.phase = map_valid & map.dirty then
    placed := false;
    for w : writeback_id do
      if !placed & !writebacks[w].busy then
        writebacks[w].waits := HOLD_WRITEBACK_BEHIND_WRITEBACK & writeback_in_flight(map.queue, map.logical);
        writebacks[w].busy := true;
        writebacks[w].queue := map.queue;
        writebacks[w].logical := map.logical;
        writebacks[w].page := map.page;
        placed := true;
      end;
    end;
    assert placed "write-back with no free slot";
  end;
  undefine map;
  map.phase := map_invalid;
end;

function map_can_evict() : boolean;
begin
  return map.phase != map_filling & (map.phase = map_invalid | !map.dirty | writeback_free());
end;

-- ingress and egress

ruleset q : queue_id do
  rule "append segment"
    queues[q].tail < SEGMENT_COUNT & free_frames() > FRAME_RESERVE
  ==>
  begin
    where[q][queues[q].tail] := resident;
    queues[q].tail := queues[q].tail + 1;
  end;
end;

ruleset q : queue_id do
  rule "consume segment"
    !consumer_stopped & queues[q].head < queues[q].tail & where[q][queues[q].head] = resident
  ==>
  begin
    where[q][queues[q].head] := off_chip;
    queues[q].head := queues[q].head + 1;
  end;
end;

-- spill

-- a complete middle segment beyond the margin that adjoins the window, or any one when the window is empty
function spill_candidate(q : queue_id; index : segment) : boolean;
begin
  return queues[q].head + 2 <= index & index + 1 < queues[q].tail
    & (window_empty(q) | index = queues[q].spill_hi | (index + 1 = queues[q].spill_lo & !refill_starting(q)))
    & (SPILL_NEAR_HEAD | index >= queues[q].head + LOOKAHEAD);
end;

-- a page is taken when the spill starts a logical page or the spill page is invalid, and below the
-- window when spill_lo is the first segment of its page
function below_window(q : queue_id; index : segment) : boolean;
begin
  return !window_empty(q) & index + 1 = queues[q].spill_lo;
end;

function needs_page(q : queue_id; index : segment) : boolean;
begin
  if below_window(q, index) then
    return slot_of(queues[q].spill_lo) = 0;
  end;
  return isundefined(queues[q].spill_page) | slot_of(index) = 0;
end;

procedure spill(q : queue_id; index : segment; p : page_id);
begin
  if index < queues[q].head + LOOKAHEAD then
    fallback := true;
  end;
  assert pages[p].place = in_use & pages[p].queue = q & pages[p].logical = logical_of(index) "spill into a page the queue does not own";
  staging.busy := true;
  staging.queue := q;
  staging.index := index;
  staging.page := p;
  where[q][index] := off_chip;
  if window_empty(q) then
    queues[q].spill_lo := index;
    queues[q].spill_hi := index + 1;
  elsif index = queues[q].spill_hi then
    queues[q].spill_hi := index + 1;
  else
    queues[q].spill_lo := index;
  end;
end;

ruleset q : queue_id; index : segment do
  rule "spill segment"
    frames_short() & !staging.busy & where[q][index] = resident
    & spill_candidate(q, index) & !needs_page(q, index)
  ==>
  var p : page_id;
  begin
    if index + 1 = queues[q].spill_lo then
      p := page_of[q][logical_of(index)];
    else
      p := queues[q].spill_page;
    end;
    spill(q, index, p);
  end;
end;

ruleset q : queue_id; index : segment do
  rule "spill segment to a new page"
    frames_short() & !staging.busy & where[q][index] = resident
    & spill_candidate(q, index) & needs_page(q, index)
    & pool_pages() > 0 & map_can_evict()
  ==>
  var p : page_id;
  var logical : logical_page;
  var taken : boolean;
  begin
    logical := logical_of(index);
    assert isundefined(page_of[q][logical]) "logical page mapped to two DRAM pages";
    taken := false;
    for candidate : page_id do
      if !taken & pages[candidate].place = in_pool then
        p := candidate;
        taken := true;
      end;
    end;
    pages[p].place := in_use;
    pages[p].queue := q;
    pages[p].logical := logical;
    page_of[q][logical] := p;
    if !below_window(q, index) then
      queues[q].spill_page := p;
    end;

    evict();
    map.phase := map_valid;
    map.queue := q;
    map.logical := logical;
    map.page := p;
    map.dirty := true;

    spill(q, index, p);
  end;
end;

-- refill

ruleset q : queue_id do
  rule "start refill"
    !window_empty(q) & !refill_starting(q) & refills_outstanding() < REORDER_SLOTS & free_frames() > 0
    & queues[q].spill_lo < queues[q].head + (fallback ? REFILL_AFTER_NEAR : LOOKAHEAD)
  ==>
  begin
    where[q][queues[q].spill_lo] := lookup;
  end;
end;

ruleset q : queue_id; index : segment do
  rule "map hit"
    where[q][index] = lookup & map.phase = map_valid & map.queue = q & map.logical = logical_of(index)
  ==>
  begin
    refill_page[q][index] := map.page;
    where[q][index] := held;
  end;

  rule "map miss"
    where[q][index] = lookup & miss.phase = read_idle & map_can_evict()
    & !(map.phase = map_valid & map.queue = q & map.logical = logical_of(index))
  ==>
  begin
    evict();
    map.phase := map_filling;
    map.queue := q;
    map.logical := logical_of(index);
    miss.phase := read_held;
    miss.queue := q;
    miss.logical := logical_of(index);
  end;
end;

rule "issue page table read"
  miss.phase = read_held
  & (!HOLD_MISS_BEHIND_WRITEBACK | !writeback_in_flight(miss.queue, miss.logical))
  & (!HOLD_MISS_BEHIND_REFILL | !refill_in_flight(miss.queue, miss.logical))
==>
begin
  miss.phase := read_issued;
end;

-- the refill read of the last spilled segment of a page also frees the page
procedure free_page(q : queue_id; logical : logical_page; p : page_id);
begin
  assert pages[p].place = in_use & pages[p].queue = q "page freed by a queue that does not own it";
  pages[p].place := freeing;
  undefine page_of[q][logical];
  undefine page_table[q][logical];
  if map.phase = map_valid & map.queue = q & map.logical = logical then
    undefine map;
    map.phase := map_invalid;
  end;
  if INVALIDATE_SPILL_PAGE & !isundefined(queues[q].spill_page) then
    if queues[q].spill_page = p then
      undefine queues[q].spill_page;
    end;
  end;
end;

ruleset q : queue_id; index : segment do
  rule "issue refill read"
    where[q][index] = held
    & (!HOLD_REFILL_BEHIND_SPILL | !segment_being_written(refill_page[q][index], index))
  ==>
  begin
    assert queues[q].spill_lo = index "refill out of window order";
    where[q][index] := reading;
    queues[q].spill_lo := index + 1;
    if queues[q].spill_lo = queues[q].spill_hi | slot_of(index) = PAGE_SEGMENTS - 1 then
      free_page(q, logical_of(index), refill_page[q][index]);
    end;
    if window_empty(q) then
      queues[q].spill_lo := 0;
      queues[q].spill_hi := 0;
    end;
  end;
end;

ruleset p : page_id do
  rule "release freed page"
    pages[p].place = freeing & (!HOLD_FREE_BEHIND_REFILL | !page_being_read(p))
  ==>
  begin
    pages[p].place := in_pool;
    undefine pages[p].queue;
    undefine pages[p].logical;
    undefine dram_data[p];
  end;
end;

-- free ring

rule "issue free ring read"
  pool_pages() = 0 & ring_used > 0 & !ring_read.busy
  & (!HOLD_RING_READ_BEHIND_WRITE | !(ring_write.busy & ring_write.slot = ring_head))
==>
begin
  ring_read.busy := true;
  ring_read.slot := ring_head;
  ring_head := (ring_head + 1) % PAGE_COUNT;
  ring_used := ring_used - 1;
end;

ruleset p : page_id do
  rule "issue free ring write"
    pool_pages() > 1 & pages[p].place = in_pool & !ring_write.busy
  ==>
  begin
    ring_write.busy := true;
    ring_write.slot := (ring_head + ring_used) % PAGE_COUNT;
    ring_write.page := p;
    pages[p].place := in_ring;
    ring_used := ring_used + 1;
  end;
end;

-- refill is limited to the next segment after a near spill until frames recover
rule "frames recovered"
  fallback & !frames_short()
==>
begin
  fallback := false;
end;

-- DRAM responses, in any order

rule "spill write response"
  staging.busy
==>
begin
  assert pages[staging.page].place = in_use & pages[staging.page].queue = staging.queue "spill write landed in a page the queue does not own";
  dram_data[staging.page][slot_of(staging.index)].queue := staging.queue;
  dram_data[staging.page][slot_of(staging.index)].index := staging.index;
  undefine staging;
  staging.busy := false;
end;

ruleset q : queue_id; index : segment do
  rule "refill read response"
    where[q][index] = reading
  ==>
  var stored : segment_data;
  begin
    assert !isundefined(dram_data[refill_page[q][index]][slot_of(index)].queue) "refill read a segment that was never written";
    stored := dram_data[refill_page[q][index]][slot_of(index)];
    assert stored.queue = q & stored.index = index "refill returned data that its spill did not write";
    where[q][index] := resident;
    undefine refill_page[q][index];
  end;
end;

rule "page table read response"
  miss.phase = read_issued
==>
var value : page_id;
begin
  if map.phase != map_filling | map.queue != miss.queue | map.logical != miss.logical then
    error "page table entry that no miss expects";
  end;
  assert !isundefined(page_table[miss.queue][miss.logical]) "map miss read a page table entry that was never written";
  value := page_table[miss.queue][miss.logical];
  assert !isundefined(page_of[miss.queue][miss.logical]) "map miss for a page that is not mapped";
  assert value = page_of[miss.queue][miss.logical] "map miss read a stale page table entry";
  map.phase := map_valid;
  map.page := value;
  map.dirty := false;
  for index : segment do
    if where[miss.queue][index] = lookup & logical_of(index) = miss.logical then
      refill_page[miss.queue][index] := value;
      where[miss.queue][index] := held;
    end;
  end;
  undefine miss;
  miss.phase := read_idle;
end;

-- a write-back can meet an older one of the same entry whose page has since been freed and taken again
ruleset w : writeback_id do
  rule "write-back response"
    writebacks[w].busy & !writebacks[w].waits
  ==>
  begin
    page_table[writebacks[w].queue][writebacks[w].logical] := writebacks[w].page;
    for v : writeback_id do
      if v != w & writebacks[v].busy then
        if writebacks[v].queue = writebacks[w].queue & writebacks[v].logical = writebacks[w].logical then
          writebacks[v].waits := false;
        end;
      end;
    end;
    undefine writebacks[w];
    writebacks[w].busy := false;
  end;
end;

rule "free ring read response"
  ring_read.busy
==>
var value : page_id;
begin
  if isundefined(ring_data[ring_read.slot]) then
    error "free ring read returned a page that is not free";
  end;
  value := ring_data[ring_read.slot];
  if pages[value].place != in_ring then
    error "free ring read returned a page that is not free";
  end;
  undefine ring_data[ring_read.slot];
  pages[value].place := in_pool;
  undefine ring_read;
  ring_read.busy := false;
end;

rule "free ring write response"
  ring_write.busy
==>
begin
  ring_data[ring_write.slot] := ring_write.page;
  undefine ring_write;
  ring_write.busy := false;
end;

-- deadlock is a state with no rule enabled, so the end of the workload is marked by a rule that changes nothing
rule "workload finished"
  forall q : queue_id do
    queues[q].tail = SEGMENT_COUNT & (consumer_stopped | queues[q].head = SEGMENT_COUNT)
  end
==>
begin
end;

-- the consumer either reads every queue or reads none, and in both cases the workload must finish
ruleset stopped : boolean do
  startstate "reset"
  var slot : ring_count;
  begin
    undefine dram_data;
    undefine page_table;
    undefine ring_data;
    undefine queues;
    undefine refill_page;
    undefine staging;
    undefine map;
    undefine miss;
    undefine writebacks;
    undefine ring_read;
    undefine ring_write;
    undefine pages;
    undefine page_of;

    for q : queue_id do
      queues[q].head := 0;
      queues[q].tail := 0;
      queues[q].spill_lo := 0;
      queues[q].spill_hi := 0;
    end;
    for q : queue_id do
      for index : segment do
        where[q][index] := off_chip;
      end;
    end;
    staging.busy := false;
    map.phase := map_invalid;
    miss.phase := read_idle;
    for w : writeback_id do
      writebacks[w].busy := false;
    end;
    ring_read.busy := false;
    ring_write.busy := false;

    slot := 0;
    for p : page_id do
      ring_data[slot] := p;
      pages[p].place := in_ring;
      slot := slot + 1;
    end;
    ring_head := 0;
    ring_used := PAGE_COUNT;

    consumer_stopped := stopped;
    fallback := false;
  end;
end;

-- ownership

invariant "a DRAM page has one owner"
  forall p : page_id do
    pages[p].place = in_use -> (!isundefined(page_of[pages[p].queue][pages[p].logical]) & page_of[pages[p].queue][pages[p].logical] = p)
  end
  & forall q : queue_id do forall l : logical_page do
    !isundefined(page_of[q][l]) -> (pages[page_of[q][l]].place = in_use & pages[page_of[q][l]].queue = q & pages[page_of[q][l]].logical = l)
  end end;

invariant "a segment lives in one frame or in DRAM"
  forall q : queue_id do forall s : segment do
    (queues[q].head <= s & s < queues[q].tail) -> (in_window(q, s) = (where[q][s] != resident & where[q][s] != reading))
  end end;

invariant "a frame holds only a segment that its queue holds"
  used_frames() <= FRAME_COUNT
  & forall q : queue_id do forall s : segment do
    (s < queues[q].head | s >= queues[q].tail) -> where[q][s] = off_chip
  end end;

-- order

invariant "a page in the pool or ring is not being read"
  forall q : queue_id do forall s : segment do
    where[q][s] = reading -> (pages[refill_page[q][s]].place = in_use | pages[refill_page[q][s]].place = freeing)
  end end;

invariant "a spill write goes only to a page its queue owns"
  staging.busy -> (pages[staging.page].place = in_use & pages[staging.page].queue = staging.queue);

