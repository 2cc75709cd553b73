-- Tag protocol of Coney-PTM as messages between the head, one bank and its walker

const
  NUM_TAGS: 2;
  NUM_VMIDS: 1;
  NUM_SETS: 2;
  NUM_WAYS: 2;
  NUM_ATAGS: 2;
  QUEUE_DEPTH: 2;

  -- design rules that the checks must catch when they are changed
  REFUSE_MASK_WHILE_RETIRING: true;
  REFUSE_MAP_WHILE_RETIRING: true;
  START_AT_FIRST_SET_OP: true;

type
  tag_t: scalarset(NUM_TAGS);
  vmid_t: scalarset(NUM_VMIDS);
  set_t: 0..NUM_SETS-1;
  way_t: 0..NUM_WAYS-1;
  atag_t: scalarset(NUM_ATAGS);
  qindex_t: 0..QUEUE_DEPTH-1;
  qcount_t: 0..QUEUE_DEPTH;
  lines_t: 0..NUM_SETS*NUM_WAYS;
  mask_t: array [way_t] of boolean;

  line_t: record
    valid: boolean;
    atag: atag_t;
    dirty: boolean;
    owner: tag_t;
  end;

  request_kind_t: enum { RQ_LOOKUP, RQ_RETIRE };

  map_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- a lookup that misses the map has tag 0, whose mask the model keeps
  -- empty, so it carries no tag and cannot allocate
  request_t: record
    kind: request_kind_t;
    tag: tag_t;
    may_allocate: boolean;  -- way mask not empty at ingress
    write: boolean;
    set: set_t;
    atag: atag_t;
  end;

  dirty_copy_t: record
    present: boolean;
    atag: atag_t;
  end;

var
  -- head
  map: array [vmid_t] of map_entry_t;
  mask_empty: array [tag_t] of boolean;
  head_retiring: array [tag_t] of boolean;
  queue_free: qcount_t;

  -- bank queue, oldest first
  queue: array [qindex_t] of request_t;
  queue_count: qcount_t;

  -- bank
  lines: array [set_t] of array [way_t] of line_t;
  line_count: array [tag_t] of lines_t;
  retiring: array [tag_t] of boolean;
  start_known: array [tag_t] of boolean;
  start_set: array [tag_t] of set_t;
  walk_set: set_t;
  claims: mask_t;
  done_pending: array [tag_t] of boolean;

  -- data array: the modified data it holds for each way
  array_dirty: array [set_t] of array [way_t] of dirty_copy_t;

function lines_of(t: tag_t): lines_t;
var n: lines_t;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      if lines[s][w].valid then
        if lines[s][w].owner = t then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function walker_active(): boolean;
begin
  return exists t: tag_t do retiring[t] endexists;
end;

function any_claim(): boolean;
begin
  return exists w: way_t do claims[w] endexists;
end;

procedure clear_line(s: set_t; w: way_t);
begin
  lines[s][w].valid := false;
  undefine lines[s][w].atag;
  lines[s][w].dirty := false;
  undefine lines[s][w].owner;
end;

-- lane words as the data array sees them

procedure lane_hit(s: set_t; w: way_t; write: boolean; dirty: boolean; a: atag_t);
begin
  assert array_dirty[s][w].present = dirty "hit word disagrees with the data array on dirty";
  if dirty then
    assert array_dirty[s][w].atag = a "hit word names another line";
  endif;
  if write then
    array_dirty[s][w].present := true;
    array_dirty[s][w].atag := a;
  endif;
end;

procedure lane_fill(s: set_t; w: way_t; write: boolean; a: atag_t);
begin
  assert !array_dirty[s][w].present "fill overwrites modified data that was not written back";
  array_dirty[s][w].present := write;
  if write then
    array_dirty[s][w].atag := a;
  endif;
end;

procedure lane_writeback(s: set_t; w: way_t; a: atag_t);
begin
  assert array_dirty[s][w].present "writeback of a way that holds no modified data";
  assert array_dirty[s][w].atag = a "writeback names another line than the data array holds";
  array_dirty[s][w].present := false;
  undefine array_dirty[s][w].atag;
end;

-- bank queue

procedure push_request(r: request_t);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure pop_request();
begin
  for i: qindex_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  queue_free := queue_free + 1;
end;

-- lookup, served whole in queue order

procedure serve_lookup(r: request_t);
var hit: boolean;
var way: way_t;
var found_invalid: boolean;
begin
  hit := false;
  for w: way_t do
    if !hit & lines[r.set][w].valid then
      if lines[r.set][w].atag = r.atag then
        hit := true;
        way := w;
      endif;
    endif;
  endfor;

  if hit then
    cover "write hit dirties a line of a retiring tag"
      r.write & !lines[r.set][way].dirty & retiring[lines[r.set][way].owner];
    lane_hit(r.set, way, r.write, lines[r.set][way].dirty, r.atag);
    if r.write then
      lines[r.set][way].dirty := true;
    endif;
  elsif r.may_allocate then
    -- lookups behind a retire in ingress order carry an empty mask, and
    -- those ahead of it were served before it joined
    if retiring[r.tag] | done_pending[r.tag] then
      error "a lookup accepted after a retire allocated a line for the retiring tag";
    endif;
    cover "lookup ahead of a retire fills after the retire is accepted" head_retiring[r.tag];

    -- two address tags never fill both ways, so a miss finds an invalid way
    found_invalid := false;
    for w: way_t do
      if !found_invalid & !lines[r.set][w].valid then
        found_invalid := true;
        way := w;
      endif;
    endfor;
    assert found_invalid "miss without an invalid way";

    lane_fill(r.set, way, r.write, r.atag);
    lines[r.set][way].valid := true;
    lines[r.set][way].atag := r.atag;
    lines[r.set][way].dirty := r.write;
    lines[r.set][way].owner := r.tag;
    line_count[r.tag] := line_count[r.tag] + 1;
  endif;
end;

-- walker: a set op examines the pointer's set, invalidates every clean line
-- of a retiring tag and the lowest dirty one, and claims the other dirty
-- ones. Each re-issue then writes back its claimed way if that still holds a
-- dirty line of a retiring tag. The pointer moves on after the last one.

procedure retire_done(t: tag_t);
begin
  assert lines_of(t) = 0 "retire completes while lines of the tag remain";
  assert line_count[t] = 0 "retire completes with a nonzero line count";
  retiring[t] := false;
  start_known[t] := false;
  undefine start_set[t];
  done_pending[t] := true;
end;

procedure write_back(s: set_t; w: way_t);
begin
  lane_writeback(s, w, lines[s][w].atag);
  line_count[lines[s][w].owner] := line_count[lines[s][w].owner] - 1;
  clear_line(s, w);
end;

procedure advance_pointer();
begin
  walk_set := (walk_set + 1) % NUM_SETS;
  for t: tag_t do
    if retiring[t] & start_known[t] then
      if start_set[t] = walk_set then
        retire_done(t);
      endif;
    endif;
  endfor;
end;

procedure set_op();
var s: set_t;
var writeback: boolean;
var wb_way: way_t;
begin
  s := walk_set;
  if START_AT_FIRST_SET_OP then
    for t: tag_t do
      if retiring[t] & !start_known[t] then
        start_set[t] := s;
        start_known[t] := true;
      endif;
    endfor;
  endif;

  writeback := false;
  for w: way_t do
    if lines[s][w].valid then
      if retiring[lines[s][w].owner] then
        if !lines[s][w].dirty then
          line_count[lines[s][w].owner] := line_count[lines[s][w].owner] - 1;
          clear_line(s, w);
        elsif !writeback then
          writeback := true;
          wb_way := w;
        else
          claims[w] := true;
        endif;
      endif;
    endif;
  endfor;
  if writeback then
    write_back(s, wb_way);
  endif;

  if !any_claim() then
    advance_pointer();
  endif;
end;

procedure reissue();
var s: set_t;
var way: way_t;
var found: boolean;
begin
  s := walk_set;
  found := false;
  for w: way_t do
    if !found & claims[w] then
      found := true;
      way := w;
    endif;
  endfor;
  claims[way] := false;

  if lines[s][way].valid then
    if lines[s][way].dirty & retiring[lines[s][way].owner] then
      write_back(s, way);
    endif;
  endif;

  if !any_claim() then
    advance_pointer();
  endif;
end;

-- ingress: flits of both links in any interleaving, in ingress order

ruleset v: vmid_t; s: set_t; a: atag_t; wr: boolean do
  rule "lookup accepted"
    queue_free > 0
  ==>
  var r: request_t;
  begin
    r.kind := RQ_LOOKUP;
    if map[v].valid then
      r.tag := map[v].tag;
      r.may_allocate := !mask_empty[r.tag];
    else
      undefine r.tag;
      r.may_allocate := false;
    endif;
    r.write := wr;
    r.set := s;
    r.atag := a;
    queue_free := queue_free - 1;
    push_request(r);
  endrule;
endruleset;

ruleset v: vmid_t; t: tag_t do
  rule "MAP_WRITE accepted"
    !map[v].valid | map[v].tag != t
  ==>
  begin
    if head_retiring[t] & REFUSE_MAP_WHILE_RETIRING then
      -- refused with BUSY
    else
      map[v].valid := true;
      map[v].tag := t;
    endif;
  endrule;
endruleset;

ruleset v: vmid_t do
  rule "MAP_WRITE invalidates"
    map[v].valid
  ==>
  begin
    map[v].valid := false;
    undefine map[v].tag;
  endrule;
endruleset;

ruleset t: tag_t do
  rule "MASK_WRITE accepted"
    mask_empty[t]
  ==>
  begin
    if head_retiring[t] & REFUSE_MASK_WHILE_RETIRING then
      -- refused with BUSY
    else
      mask_empty[t] := false;
    endif;
  endrule;

  rule "RETIRE accepted"
    !head_retiring[t] & queue_free > 0
  ==>
  var r: request_t;
  begin
    mask_empty[t] := true;
    head_retiring[t] := true;
    r.kind := RQ_RETIRE;
    r.tag := t;
    undefine r.may_allocate;
    undefine r.write;
    undefine r.set;
    undefine r.atag;
    queue_free := queue_free - 1;
    push_request(r);
  endrule;

  -- a RETIRE of a retiring tag is refused with BUSY and changes nothing

  rule "retire done received"
    done_pending[t]
  ==>
  begin
    done_pending[t] := false;
    if !head_retiring[t] then
      error "retire done for a tag that the head is not retiring";
    endif;
    assert lines_of(t) = 0 "retire response while lines of the tag remain";
    head_retiring[t] := false;
  endrule;
endruleset;

-- bank: the queue head and the walker take the issue slot in any order

rule "lookup served"
  queue_count > 0 & queue[0].kind = RQ_LOOKUP
==>
begin
  serve_lookup(queue[0]);
  pop_request();
endrule;

rule "retire joins the walk"
  queue_count > 0 & queue[0].kind = RQ_RETIRE
==>
var t: tag_t;
begin
  t := queue[0].tag;
  if retiring[t] | done_pending[t] then
    error "retire for a tag that the bank is still retiring";
  endif;
  cover "retire joins a running walk" walker_active();
  cover "retire joins while the walker holds a claim" any_claim();
  retiring[t] := true;
  if !START_AT_FIRST_SET_OP then
    start_set[t] := walk_set;
    start_known[t] := true;
  endif;
  pop_request();
endrule;

rule "walk op"
  walker_active() | any_claim()
==>
begin
  if any_claim() then
    reissue();
  else
    set_op();
  endif;
endrule;

startstate "reset"
begin
  for v: vmid_t do
    map[v].valid := false;
    undefine map[v].tag;
  endfor;
  for t: tag_t do
    mask_empty[t] := false;
    head_retiring[t] := false;
    line_count[t] := 0;
    retiring[t] := false;
    start_known[t] := false;
    undefine start_set[t];
    done_pending[t] := false;
  endfor;
  queue_free := QUEUE_DEPTH;
  for i: qindex_t do
    undefine queue[i];
  endfor;
  queue_count := 0;
  for s: set_t do
    for w: way_t do
      clear_line(s, w);
      array_dirty[s][w].present := false;
      undefine array_dirty[s][w].atag;
    endfor;
  endfor;
  walk_set := 0;
  for w: way_t do
    claims[w] := false;
  endfor;
end;

-- checks

invariant "a line is held by one way of its set"
  forall s: set_t do forall w0: way_t do forall w1: way_t do
    (w0 < w1 & lines[s][w0].valid & lines[s][w1].valid) -> lines[s][w0].atag != lines[s][w1].atag
  endforall endforall endforall;

invariant "line count equals lines of the tag"
  forall t: tag_t do line_count[t] = lines_of(t) endforall;

invariant "data array holds exactly the dirty lines"
  forall s: set_t do forall w: way_t do
    array_dirty[s][w].present = (lines[s][w].valid & lines[s][w].dirty)
    & (array_dirty[s][w].present -> array_dirty[s][w].atag = lines[s][w].atag)
  endforall endforall;

invariant "bank retires only what the head retires"
  forall t: tag_t do (retiring[t] | done_pending[t]) -> head_retiring[t] endforall;

invariant "queue credits balance"
  queue_free + queue_count = QUEUE_DEPTH;

liveness "every retire completes"
  forall t: tag_t do !head_retiring[t] endforall;
