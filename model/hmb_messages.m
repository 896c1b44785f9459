-- fault switches, all false in the checked model
const
  FAULT_UPDATE_BLOCKS_AT_I: false;
  FAULT_FREE_AT_DRAIN_END: false;
  FAULT_KEEP_WINDOWS_ON_ENABLE: false;
  FAULT_UPDATE_UNSEEN_BY_READ: false;
  FAULT_PREFETCH_INTO_NEXT_WINDOW: false;
  FAULT_REUSE_RELEASED_SLOT: false;
  FAULT_LATE_ERROR_POISONS: false;

-- sizes
const
  PAGES: 2;
  CHUNKS: 4;
  CHUNKS_PER_PAGE: 2;
  ENTRIES_PER_CHUNK: 1;
  ENTRIES: 4;
  STREAMS: 2;
  WINDOW_CHUNKS: 2;
  TRACKER_ENTRIES: 2;
  SLOTS: 1;
  SLOT_DELTAS: 2;
  WRITES: 2;
  VERSIONS: 2;

type
  page_t: 0..PAGES-1;
  chunk_t: 0..CHUNKS-1;
  entry_t: 0..ENTRIES-1;
  offset_t: 0..ENTRIES_PER_CHUNK-1;
  stream_t: 0..STREAMS-1;
  tracker_t: 0..TRACKER_ENTRIES-1;
  slot_t: 0..SLOTS-1;
  delta_count_t: 0..SLOT_DELTAS;
  delta_t: 0..SLOT_DELTAS-1;
  write_count_t: 0..WRITES;
  write_t: 0..WRITES-1;
  value_t: 0..VERSIONS;

  chunk_state_t: enum { chunk_empty, chunk_in_flight, chunk_resident, chunk_failed };

  ring_slot_t: record
    state: chunk_state_t;
    data: array [offset_t] of value_t;
  end;

  window_t: record
    active: boolean;
    base: chunk_t;
  end;

  read_kind_t: enum { read_idle, read_prefetch, read_line };

  read_t: record
    kind: read_kind_t;
    stream: stream_t;
    chunk: chunk_t;
    entry: entry_t;
  end;

  request_kind_t: enum { request_none, request_lookup, request_update };
  request_phase_t: enum { phase_wait, phase_line_read, phase_write_through, phase_append };

  request_t: record
    kind: request_kind_t;
    phase: request_phase_t;
    entry: entry_t;
    value: value_t;
    checked: boolean;
    tracker: tracker_t;
  end;

  delta_rec_t: record
    entry: entry_t;
    value: value_t;
  end;

  slot_rec_t: record
    used: boolean;
    page: page_t;
    count: delta_count_t;
    deltas: array [delta_t] of delta_rec_t;
    written: delta_count_t;
    answered: delta_count_t;
    drain_end: delta_count_t;
    poisoned: boolean;
    -- released with writes still awaiting B: the page is kept for reads
    retiring: boolean;
  end;

  write_rec_t: record
    slot: slot_t;
    entry: entry_t;
    value: value_t;
    answered: boolean;
    failed: boolean;
    -- its slot was released after the write was issued
    released: boolean;
  end;

var
  enabled: boolean;
  version: value_t;
  map: array [entry_t] of value_t;
  lost: array [entry_t] of boolean;
  host: array [entry_t] of value_t;
  windows: array [stream_t] of window_t;
  rings: array [stream_t] of array [chunk_t] of ring_slot_t;
  reads: array [tracker_t] of read_t;
  queue: array [0..1] of request_t;
  slots: array [slot_t] of slot_rec_t;
  writeback_busy: boolean;
  writeback_slot: slot_t;
  writes: array [write_t] of write_rec_t;
  write_count: write_count_t;

function chunk_of(e: entry_t): chunk_t;
begin
  return e / ENTRIES_PER_CHUNK;
end;

function offset_of(e: entry_t): offset_t;
begin
  return e % ENTRIES_PER_CHUNK;
end;

function page_of(c: chunk_t): page_t;
begin
  return c / CHUNKS_PER_PAGE;
end;

-- window of a stream, cut below the base of the next window above it
function in_window(s: stream_t; c: chunk_t): boolean;
begin
  if !windows[s].active then return false; endif;
  if c < windows[s].base | c >= windows[s].base + WINDOW_CHUNKS then return false; endif;
  if !FAULT_PREFETCH_INTO_NEXT_WINDOW then
    for t: stream_t do
      if t != s & windows[t].active & windows[t].base > windows[s].base & c >= windows[t].base then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function in_any_window(c: chunk_t): boolean;
begin
  for s: stream_t do
    if in_window(s, c) then return true; endif;
  endfor;
  return false;
end;

function slot_of_page(p: page_t): slot_t;
begin
  for i: slot_t do
    if slots[i].used & slots[i].page = p then return i; endif;
  endfor;
  error "page has no slot";
end;

function page_has_slot(p: page_t): boolean;
begin
  for i: slot_t do
    if slots[i].used & slots[i].page = p then return true; endif;
  endfor;
  return false;
end;

-- a released slot keeps its page for reads until its writes are answered
function page_held(p: page_t): boolean;
begin
  for i: slot_t do
    if (slots[i].used | slots[i].retiring) & slots[i].page = p then return true; endif;
  endfor;
  return false;
end;

function slot_free(i: slot_t): boolean;
begin
  return !slots[i].used & (FAULT_REUSE_RELEASED_SLOT | !slots[i].retiring);
end;

function free_slot_exists(): boolean;
begin
  for i: slot_t do
    if slot_free(i) then return true; endif;
  endfor;
  return false;
end;

function slot_writes_outstanding(i: slot_t): boolean;
begin
  for w: write_t do
    if w < write_count & writes[w].slot = i then return true; endif;
  endfor;
  return false;
end;

function page_poisoned(p: page_t): boolean;
begin
  for i: slot_t do
    if slots[i].used & slots[i].page = p & slots[i].poisoned then return true; endif;
  endfor;
  return false;
end;

function update_at_m(p: page_t): boolean;
begin
  return queue[0].kind = request_update & page_of(chunk_of(queue[0].entry)) = p;
end;

function update_at_i(p: page_t): boolean;
begin
  return queue[1].kind = request_update & page_of(chunk_of(queue[1].entry)) = p;
end;

-- rule 1, decided at the same point as the update's own decision
function page_readable(p: page_t): boolean;
begin
  if page_held(p) then return false; endif;
  if !FAULT_UPDATE_UNSEEN_BY_READ & update_at_m(p) then return false; endif;
  if FAULT_UPDATE_BLOCKS_AT_I & update_at_i(p) then return false; endif;
  return true;
end;

function read_in_flight(p: page_t): boolean;
begin
  for t: tracker_t do
    if reads[t].kind != read_idle & page_of(reads[t].chunk) = p then return true; endif;
  endfor;
  return false;
end;

function stream_has_reads(s: stream_t): boolean;
begin
  for c: chunk_t do
    if rings[s][c].state = chunk_in_flight then return true; endif;
  endfor;
  return false;
end;

function tracker_free(): boolean;
begin
  for t: tracker_t do
    if reads[t].kind = read_idle then return true; endif;
  endfor;
  return false;
end;

function update_pending(e: entry_t): boolean;
begin
  return (queue[0].kind = request_update & queue[0].entry = e)
         | (queue[1].kind = request_update & queue[1].entry = e);
end;

function queue_empty(): boolean;
begin
  return queue[0].kind = request_none;
end;

function queue_has_update(): boolean;
begin
  return queue[0].kind = request_update | queue[1].kind = request_update;
end;

function engine_idle(): boolean;
begin
  if !queue_empty() | write_count != 0 then return false; endif;
  for t: tracker_t do
    if reads[t].kind != read_idle then return false; endif;
  endfor;
  return true;
end;

function journal_empty(): boolean;
begin
  for i: slot_t do
    if slots[i].used | slots[i].retiring then return false; endif;
  endfor;
  return true;
end;

procedure clear_ring_slot(s: stream_t; c: chunk_t);
begin
  rings[s][c].state := chunk_empty;
  undefine rings[s][c].data;
end;

procedure clear_read(t: tracker_t);
begin
  undefine reads[t];
  reads[t].kind := read_idle;
end;

procedure clear_slot(i: slot_t);
begin
  undefine slots[i];
  slots[i].used := false;
  slots[i].poisoned := false;
  slots[i].retiring := false;
end;

procedure pop_request();
begin
  queue[0] := queue[1];
  undefine queue[1];
  queue[1].kind := request_none;
end;

procedure push_request(r: request_t);
begin
  if queue[0].kind = request_none then
    queue[0] := r;
  else
    assert queue[1].kind = request_none "request accepted into a full pipeline";
    queue[1] := r;
  endif;
end;

procedure respond(err: boolean; value: value_t);
var e: entry_t;
begin
  e := queue[0].entry;
  if !err & queue[0].checked & !lost[e] then
    assert value = queue[0].value "lookup returned a value older than an accepted update";
  endif;
  pop_request();
end;

-- a hit moves the base up, but never past a chunk still in flight
procedure advance_window(s: stream_t; c: chunk_t);
var base: chunk_t;
begin
  base := c;
  for b: chunk_t do
    if b >= windows[s].base & b < base & rings[s][b].state = chunk_in_flight then
      base := b;
    endif;
  endfor;
  windows[s].base := base;
  for b: chunk_t do
    if b < base & rings[s][b].state = chunk_resident then
      clear_ring_slot(s, b);
    endif;
  endfor;
end;

startstate
begin
  enabled := true;
  version := 0;
  for e: entry_t do
    map[e] := 0;
    host[e] := 0;
    lost[e] := false;
  endfor;
  for s: stream_t do
    undefine windows[s];
    windows[s].active := false;
    for c: chunk_t do
      clear_ring_slot(s, c);
    endfor;
  endfor;
  for t: tracker_t do
    clear_read(t);
  endfor;
  for q: 0..1 do
    undefine queue[q];
    queue[q].kind := request_none;
  endfor;
  for i: slot_t do
    clear_slot(i);
  endfor;
  writeback_busy := false;
  undefine writeback_slot;
  undefine writes;
  write_count := 0;
end;

-- request ports

ruleset e: entry_t do
  rule "accept lookup"
    enabled & queue[1].kind = request_none & !queue_has_update()
  ==>
  var r: request_t;
  begin
    r.kind := request_lookup;
    r.phase := phase_wait;
    r.entry := e;
    r.value := map[e];
    r.checked := !lost[e];
    undefine r.tracker;
    push_request(r);
  end;
endruleset;

ruleset e: entry_t do
  rule "accept update"
    enabled & queue[1].kind = request_none & !queue_has_update() & version < VERSIONS
  ==>
  var r: request_t;
  begin
    version := version + 1;
    map[e] := version;
    lost[e] := false;
    r.kind := request_update;
    r.phase := phase_wait;
    r.entry := e;
    r.value := version;
    r.checked := true;
    undefine r.tracker;
    push_request(r);
  end;
endruleset;

ruleset l: entry_t; u: entry_t do
  rule "accept lookup and update at one edge"
    enabled & queue_empty() & version < VERSIONS
  ==>
  var r: request_t;
  begin
    r.kind := request_lookup;
    r.phase := phase_wait;
    r.entry := l;
    r.value := map[l];
    r.checked := !lost[l];
    undefine r.tracker;
    push_request(r);
    version := version + 1;
    map[u] := version;
    lost[u] := false;
    r.kind := request_update;
    r.entry := u;
    r.value := version;
    r.checked := true;
    push_request(r);
  end;
endruleset;

-- lookup at stage M

ruleset s: stream_t do
  rule "lookup hit"
    queue[0].kind = request_lookup & queue[0].phase = phase_wait
    & in_window(s, chunk_of(queue[0].entry))
    & rings[s][chunk_of(queue[0].entry)].state = chunk_resident
  ==>
  var c: chunk_t;
  begin
    c := chunk_of(queue[0].entry);
    respond(false, rings[s][c].data[offset_of(queue[0].entry)]);
    advance_window(s, c);
  end;
endruleset;

ruleset s: stream_t do
  rule "lookup of a failed chunk"
    queue[0].kind = request_lookup & queue[0].phase = phase_wait
    & rings[s][chunk_of(queue[0].entry)].state = chunk_failed
  ==>
  begin
    clear_ring_slot(s, chunk_of(queue[0].entry));
    respond(true, 0);
  end;
endruleset;

function lookup_needs_read(): boolean;
var c: chunk_t;
begin
  if queue[0].kind != request_lookup | queue[0].phase != phase_wait then return false; endif;
  c := chunk_of(queue[0].entry);
  for s: stream_t do
    if rings[s][c].state != chunk_empty & in_window(s, c) then return false; endif;
  endfor;
  return true;
end;

rule "lookup of a poisoned page"
  lookup_needs_read() & page_poisoned(page_of(chunk_of(queue[0].entry)))
==>
begin
  respond(true, 0);
end;

ruleset t: tracker_t do
  rule "issue line read"
    lookup_needs_read() & reads[t].kind = read_idle
    & page_readable(page_of(chunk_of(queue[0].entry)))
  ==>
  begin
    reads[t].kind := read_line;
    reads[t].entry := queue[0].entry;
    reads[t].chunk := chunk_of(queue[0].entry);
    queue[0].phase := phase_line_read;
    queue[0].tracker := t;
  end;
endruleset;

-- the miss history and claim age are left open: any miss may claim
ruleset s: stream_t do
  rule "claim stream"
    queue[0].kind = request_lookup & queue[0].phase = phase_wait
    & !in_any_window(chunk_of(queue[0].entry)) & !stream_has_reads(s)
  ==>
  begin
    for c: chunk_t do
      clear_ring_slot(s, c);
    endfor;
    windows[s].active := true;
    windows[s].base := chunk_of(queue[0].entry);
  end;
endruleset;

-- update at stage M

function update_may_decide(): boolean;
var c: chunk_t;
var p: page_t;
begin
  if queue[0].kind != request_update | queue[0].phase != phase_wait then return false; endif;
  c := chunk_of(queue[0].entry);
  p := page_of(c);
  for s: stream_t do
    if rings[s][c].state = chunk_in_flight then return false; endif;
  endfor;
  if page_has_slot(p) then
    return slots[slot_of_page(p)].count < SLOT_DELTAS;
  endif;
  return free_slot_exists();
end;

rule "update decides"
  update_may_decide()
==>
var c: chunk_t;
var resident: boolean;
begin
  c := chunk_of(queue[0].entry);
  resident := false;
  for s: stream_t do
    if rings[s][c].state = chunk_resident then resident := true; endif;
  endfor;
  if resident then
    queue[0].phase := phase_write_through;
  else
    queue[0].phase := phase_append;
  endif;
end;

rule "update commits"
  queue[0].kind = request_update
  & (queue[0].phase = phase_write_through | queue[0].phase = phase_append)
==>
var c: chunk_t;
var p: page_t;
var i: slot_t;
var found: boolean;
begin
  c := chunk_of(queue[0].entry);
  p := page_of(c);
  if queue[0].phase = phase_write_through then
    found := false;
    for s: stream_t do
      if rings[s][c].state = chunk_resident then
        rings[s][c].data[offset_of(queue[0].entry)] := queue[0].value;
        found := true;
      endif;
    endfor;
    assert found "write-through to a chunk that is no longer resident";
  endif;

  if !page_has_slot(p) then
    found := false;
    for j: slot_t do
      if !found & slot_free(j) then
        i := j;
        found := true;
      endif;
    endfor;
    assert found "no free slot at commit";
    slots[i].used := true;
    slots[i].page := p;
    slots[i].count := 0;
    slots[i].written := 0;
    slots[i].answered := 0;
    slots[i].poisoned := false;
    slots[i].retiring := false;
  endif;
  i := slot_of_page(p);
  assert slots[i].count < SLOT_DELTAS "slot filled between decision and commit";
  slots[i].deltas[slots[i].count].entry := queue[0].entry;
  slots[i].deltas[slots[i].count].value := queue[0].value;
  slots[i].count := slots[i].count + 1;
  pop_request();
end;

-- prefetch

ruleset s: stream_t; c: chunk_t; t: tracker_t do
  rule "issue prefetch"
    enabled & in_window(s, c) & rings[s][c].state = chunk_empty
    & reads[t].kind = read_idle & page_readable(page_of(c))
  ==>
  begin
    rings[s][c].state := chunk_in_flight;
    reads[t].kind := read_prefetch;
    reads[t].stream := s;
    reads[t].chunk := c;
  end;
endruleset;

-- host memory answers a read with OKAY or an error, and R data goes to a ring or to the waiting lookup

ruleset t: tracker_t; err: boolean do
  rule "R data"
    reads[t].kind != read_idle
  ==>
  var s: stream_t;
  var c: chunk_t;
  var waiting: boolean;
  begin
    c := reads[t].chunk;
    if reads[t].kind = read_line then
      if queue[0].kind != request_lookup | queue[0].phase != phase_line_read | queue[0].tracker != t then
        error "line data with no lookup waiting for it";
      endif;
      if err then
        respond(true, 0);
      else
        respond(false, host[reads[t].entry]);
      endif;
    else
      s := reads[t].stream;
      if rings[s][c].state != chunk_in_flight then
        error "fill data for a chunk that is not in flight";
      endif;
      if !in_window(s, c) then
        error "fill data for a chunk outside its window";
      endif;
      if err then
        waiting := queue[0].kind = request_lookup & queue[0].phase = phase_wait
                   & chunk_of(queue[0].entry) = c;
        if waiting then
          rings[s][c].state := chunk_failed;
        else
          clear_ring_slot(s, c);
        endif;
      else
        rings[s][c].state := chunk_resident;
        for o: offset_t do
          rings[s][c].data[o] := host[c * ENTRIES_PER_CHUNK + o];
        endfor;
      endif;
    endif;
    clear_read(t);
  end;
endruleset;

-- write-back

ruleset i: slot_t do
  rule "write-back starts"
    !writeback_busy & slots[i].used & !slots[i].poisoned
    & slots[i].answered < slots[i].count & !read_in_flight(slots[i].page)
  ==>
  begin
    writeback_busy := true;
    writeback_slot := i;
    if FAULT_FREE_AT_DRAIN_END then
      slots[i].drain_end := slots[i].count;
    endif;
  end;
endruleset;

function writeback_limit(i: slot_t): delta_count_t;
begin
  if FAULT_FREE_AT_DRAIN_END then return slots[i].drain_end; endif;
  return slots[i].count;
end;

rule "AW and W"
  writeback_busy & !slots[writeback_slot].poisoned
  & slots[writeback_slot].written < writeback_limit(writeback_slot)
  & write_count < WRITES
==>
var i: slot_t;
begin
  i := writeback_slot;
  writes[write_count].slot := i;
  writes[write_count].entry := slots[i].deltas[slots[i].written].entry;
  writes[write_count].value := slots[i].deltas[slots[i].written].value;
  writes[write_count].answered := false;
  undefine writes[write_count].failed;
  writes[write_count].released := false;
  write_count := write_count + 1;
  slots[i].written := slots[i].written + 1;
end;

-- one AWID, so host memory takes and answers writes in order
ruleset err: boolean do
  rule "host takes write"
    exists w: write_t do w < write_count & !writes[w].answered endexists
  ==>
  var done: boolean;
  begin
    done := false;
    for w: write_t do
      if !done & w < write_count & !writes[w].answered then
        if !err then
          host[writes[w].entry] := writes[w].value;
        endif;
        writes[w].answered := true;
        writes[w].failed := err;
        done := true;
      endif;
    endfor;
  end;
endruleset;

-- a B response acts on the slot that its write was issued for, by number
rule "B response"
  write_count > 0 & writes[0].answered
==>
var i: slot_t;
var released: boolean;
var failed: boolean;
begin
  i := writes[0].slot;
  released := writes[0].released;
  failed := writes[0].failed;
  for w: write_t do
    if w + 1 < write_count then
      writes[w] := writes[w + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];

  if released then
    -- a write of a released slot retires on the issue count alone
    if slots[i].used then
      error "a write of a released slot acts on a slot opened after the release";
    endif;
    if !slots[i].retiring then
      error "B response for a released slot that is not retiring";
    endif;
    if FAULT_LATE_ERROR_POISONS & failed then
      slots[i].poisoned := true;
    endif;
    if !slot_writes_outstanding(i) then
      slots[i].retiring := false;
      undefine slots[i].page;
    endif;
  else
    if !slots[i].used | !writeback_busy | writeback_slot != i then
      error "B response for a slot that is not being written back";
    endif;
    if failed then
      slots[i].poisoned := true;
    endif;
    slots[i].answered := slots[i].answered + 1;

    if slots[i].poisoned then
      if slots[i].answered = slots[i].written then
        writeback_busy := false;
        undefine writeback_slot;
      endif;
    elsif slots[i].answered = writeback_limit(i) then
      if FAULT_FREE_AT_DRAIN_END | slots[i].answered = slots[i].count then
        clear_slot(i);
        writeback_busy := false;
        undefine writeback_slot;
      endif;
    endif;
  endif;
end;

-- firmware

-- RELEASE frees the slot at once; an update that has decided on the slot
-- appends at the same edge in the RTL, so a release between its decision and
-- its append is the release of the edge after the append
function update_decided_on(p: page_t): boolean;
begin
  return queue[0].kind = request_update & page_of(chunk_of(queue[0].entry)) = p
         & (queue[0].phase = phase_write_through | queue[0].phase = phase_append);
end;

ruleset i: slot_t do
  rule "release poisoned slot"
    slots[i].used & slots[i].poisoned & !update_decided_on(slots[i].page)
  ==>
  var p: page_t;
  begin
    for d: delta_t do
      if d < slots[i].count then
        lost[slots[i].deltas[d].entry] := true;
        for q: 0..1 do
          if queue[q].kind = request_lookup & queue[q].entry = slots[i].deltas[d].entry then
            queue[q].checked := false;
          endif;
        endfor;
      endif;
    endfor;
    for w: write_t do
      if w < write_count & writes[w].slot = i then
        writes[w].released := true;
      endif;
    endfor;
    if writeback_busy & writeback_slot = i then
      writeback_busy := false;
      undefine writeback_slot;
    endif;
    p := slots[i].page;
    clear_slot(i);
    if slot_writes_outstanding(i) then
      slots[i].retiring := true;
      slots[i].page := p;
    endif;
  end;
endruleset;

rule "disable"
  enabled
==>
begin
  enabled := false;
end;

rule "enable"
  !enabled & engine_idle() & journal_empty()
==>
begin
  enabled := true;
  if !FAULT_KEEP_WINDOWS_ON_ENABLE then
    for s: stream_t do
      undefine windows[s];
      windows[s].active := false;
      for c: chunk_t do
        clear_ring_slot(s, c);
      endfor;
    endfor;
  endif;
end;

-- firmware may rewrite the map while the engine is off
ruleset e: entry_t do
  rule "firmware writes host memory"
    !enabled & engine_idle() & journal_empty() & version < VERSIONS
  ==>
  begin
    version := version + 1;
    host[e] := version;
    map[e] := version;
    lost[e] := false;
  end;
endruleset;

-- properties

invariant "one window holds a chunk"
  forall c: chunk_t do
    forall s: stream_t do
      forall t: stream_t do
        s = t | rings[s][c].state = chunk_empty | rings[t][c].state = chunk_empty
      endforall
    endforall
  endforall;

invariant "resident chunks lie in their window"
  forall s: stream_t do
    forall c: chunk_t do
      rings[s][c].state != chunk_resident | in_window(s, c)
    endforall
  endforall;

-- rings go stale while firmware rewrites the map, and enable empties them
invariant "ring copies match the map"
  !enabled | forall s: stream_t do
    forall c: chunk_t do
      rings[s][c].state != chunk_resident
      | forall o: offset_t do
          lost[c * ENTRIES_PER_CHUNK + o] | update_pending(c * ENTRIES_PER_CHUNK + o)
          | rings[s][c].data[o] = map[c * ENTRIES_PER_CHUNK + o]
        endforall
    endforall
  endforall;

invariant "POISON shows only slots in use"
  forall i: slot_t do slots[i].used | !slots[i].poisoned endforall;

invariant "host memory equals the map after drain"
  !(journal_empty() & write_count = 0 & !queue_has_update())
  | forall e: entry_t do lost[e] | host[e] = map[e] endforall;
