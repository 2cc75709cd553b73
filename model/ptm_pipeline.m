-- Coney-PTM bank pipeline, one rule per clock edge

const
  NUM_TAGS: 2;
  NUM_SETS: 2;
  NUM_WAYS: 3;            -- one SRAM word per set
  NUM_ATAGS: 3;
  LOOKUP_SETS: 1;         -- lookups go to set 0, the walker walks every set
  TAG_HISTORY_DEPTH: 1;   -- edges of write history forwarded
  AGE_HISTORY_DEPTH: 2;
  MAX_AGE: 3;
  FILL_AGE: 2;
  AGES: false;            -- age SRAM and its forwarding
  RETIRES: true;          -- retires offered, so the walker runs
  RETIRING_LOOKUPS: false; -- lookups of a retiring tag offered
  ONE_WAY_WRITES: false;  -- writes offered with the one-way mask

  -- design rules that the checks must catch when they are changed
  FORWARD_ONE_AHEAD: true;
  WALK_READ_MODIFY_WRITE: true;
  WALK_TAGS_AT_EDGE_6: true;
  REISSUE_NAMED_WAY: true;
  POINTER_AT_LAST_REISSUE: true;   -- otherwise at the set op's edge 7
  POINTER_AT_SET_OP_ISSUE: false;  -- or, with this, at the set op's issue
  START_AT_FIRST_SET_OP: true;
  DONE_NEEDS_STARTED: true;
  CLEAR_AT_COMPLETION: true;       -- otherwise the bits clear when the tag is done
  COMPLETE_WITH_LAST_WRITE: true;

  -- off for the runs that show what a broken rule leads to
  CHECK_VIEW: true;

type
  tag_t: scalarset(NUM_TAGS);
  set_t: 0..NUM_SETS-1;
  lookup_set_t: 0..LOOKUP_SETS-1;
  way_t: 0..NUM_WAYS-1;
  atag_t: scalarset(NUM_ATAGS);
  age_t: 0..MAX_AGE;
  tag_index_t: 1..TAG_HISTORY_DEPTH;
  age_index_t: 1..AGE_HISTORY_DEPTH;
  lines_t: 0..NUM_SETS*NUM_WAYS;
  count_t: array [tag_t] of lines_t;

  entry_t: record
    valid: boolean;
    atag: atag_t;
    dirty: boolean;
    owner: tag_t;
  end;

  word_t: array [way_t] of entry_t;
  ages_t: array [way_t] of age_t;
  mask_t: array [way_t] of boolean;
  tag_sram_t: array [set_t] of word_t;
  age_sram_t: array [set_t] of ages_t;
  tag_bits_t: array [tag_t] of boolean;

  request_kind_t: enum { RQ_READ, RQ_WRITE, RQ_RETIRE };

  request_t: record
    kind: request_kind_t;
    tag: tag_t;
    set: set_t;
    atag: atag_t;
    mask: mask_t;
  end;

  op_kind_t: enum { OP_LOOKUP, OP_SET, OP_REISSUE };

  -- an operation between issue and its edge-7 decision
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    write: boolean;
    tag: tag_t;
    set: set_t;
    atag: atag_t;
    mask: mask_t;
    way: way_t;            -- the claimed way of a re-issue
    word: word_t;          -- tag SRAM data read at issue
    ages: ages_t;          -- age SRAM data read at issue, lookups only
    retiring: tag_bits_t;  -- retiring tags tested by a walk op
    completes: tag_bits_t; -- retires that complete with this op's writes
  end;

  lane_kind_t: enum { LANE_READ, LANE_WRITE, LANE_WRITEBACK };

  lane_word_t: record
    kind: lane_kind_t;
    alloc: boolean;
    hit: boolean;
    dirty: boolean;
    way: way_t;
    set: set_t;
    atag: atag_t;          -- the line's address tag (the lane word has it only for writebacks)
    vtag: atag_t;
  end;

  -- edge-7 register: the decision, written at edge 8
  result_t: record
    valid: boolean;
    set: set_t;
    tag_write: boolean;
    age_write: boolean;
    word: word_t;
    ages: ages_t;
    lane: boolean;
    lane_word: lane_word_t;
    completes: tag_bits_t;
  end;

  tag_history_t: record
    valid: boolean;
    set: set_t;
    word: word_t;
  end;

  age_history_t: record
    valid: boolean;
    set: set_t;
    ages: ages_t;
  end;

  dirty_copy_t: record
    present: boolean;
    atag: atag_t;
  end;

var
  -- SRAMs and their write history, newest first
  tag_sram: tag_sram_t;
  age_sram: age_sram_t;
  tag_history: array [tag_index_t] of tag_history_t;
  age_history: array [age_index_t] of age_history_t;

  -- pipeline
  issued: op_t;            -- edge 5 register
  compared: op_t;          -- edge 6 register
  decided: result_t;       -- edge 7 register

  -- counters and walker
  line_count: count_t;
  retiring: tag_bits_t;
  start_known: tag_bits_t; -- the started bits
  start_set: array [tag_t] of set_t;
  advances: array [tag_t] of 0..NUM_SETS;
  walk_set: set_t;         -- the set pointer
  claims: mask_t;
  claim_set: set_t;
  walk_copy: word_t;       -- only for a walker that writes from its set op's read

  -- data array
  array_dirty: array [set_t] of array [way_t] of dirty_copy_t;

  -- abstract memory, updated in processing order at each decision
  spec_word: array [set_t] of word_t;
  spec_ages: array [set_t] of ages_t;

-- procedures

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.atag;
  e.dirty := false;
  undefine e.owner;
end;

function entry_equal(x: entry_t; y: entry_t): boolean;
begin
  if x.valid != y.valid | x.dirty != y.dirty then
    return false;
  endif;
  if x.valid then
    return x.atag = y.atag & x.owner = y.owner;
  endif;
  return true;
end;

function word_equal(x: word_t; y: word_t): boolean;
begin
  return forall w: way_t do entry_equal(x[w], y[w]) endforall;
end;

function lines_of(t: tag_t): lines_t;
var n: lines_t;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      if spec_word[s][w].valid then
        if spec_word[s][w].owner = t then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function any_of(bits: tag_bits_t): boolean;
begin
  return exists t: tag_t do bits[t] endexists;
end;

function any_claim(m: mask_t): boolean;
begin
  return exists w: way_t do m[w] endexists;
end;

function lines_unique(word: word_t): boolean;
begin
  return forall w0: way_t do forall w1: way_t do
    (w0 < w1 & word[w0].valid & word[w1].valid) -> word[w0].atag != word[w1].atag
  endforall endforall;
end;

function is_walk(op: op_t): boolean;
begin
  if op.valid then
    return op.kind != OP_LOOKUP;
  endif;
  return false;
end;

function is_kind(op: op_t; kind: op_kind_t): boolean;
begin
  if op.valid then
    return op.kind = kind;
  endif;
  return false;
end;

function retiring_dirty(e: entry_t; tags: tag_bits_t): boolean;
begin
  if e.valid then
    if e.dirty then
      return tags[e.owner];
    endif;
  endif;
  return false;
end;

-- the SRAMs as the pipeline will see them once the pending write lands

function tag_settled(s: set_t): boolean;
var word: word_t;
begin
  word := tag_sram[s];
  if decided.valid & decided.tag_write & decided.set = s then
    word := decided.word;
  endif;
  return word_equal(word, spec_word[s]) & lines_unique(word);
end;

function ages_settled(s: set_t): boolean;
var ages: ages_t;
begin
  ages := age_sram[s];
  if decided.valid & decided.age_write & decided.set = s then
    ages := decided.ages;
  endif;
  return ages = spec_ages[s];
end;

procedure empty_result(set: set_t; var r: result_t);
begin
  r.valid := true;
  r.set := set;
  r.tag_write := false;
  r.age_write := false;
  r.lane := false;
  undefine r.lane_word;
  undefine r.ages;
  for u: tag_t do
    r.completes[u] := false;
  endfor;
end;

-- lookup at edge 7, as the interface specification gives it (no limit,
-- parity always good)

procedure lookup_decide(op: op_t; var word: word_t; var ages: ages_t; var r: result_t; var count: count_t);
var hit: boolean;
var way: way_t;
var any_candidate: boolean;
var invalid_found: boolean;
var highest: age_t;
begin
  empty_result(op.set, r);
  r.lane := true;
  if op.write then
    r.lane_word.kind := LANE_WRITE;
  else
    r.lane_word.kind := LANE_READ;
  endif;
  r.lane_word.set := op.set;
  r.lane_word.atag := op.atag;
  r.lane_word.alloc := false;
  r.lane_word.hit := false;
  r.lane_word.dirty := false;
  r.lane_word.way := 0;
  undefine r.lane_word.vtag;

  hit := false;
  for w: way_t do
    if !hit & word[w].valid then
      if word[w].atag = op.atag then
        hit := true;
        way := w;
      endif;
    endif;
  endfor;

  if hit then
    r.lane_word.hit := true;
    r.lane_word.dirty := word[way].dirty;
    r.lane_word.way := way;
    ages[way] := 0;
    r.age_write := true;
    if op.write & !word[way].dirty then
      word[way].dirty := true;
      r.tag_write := true;
    endif;
  else
    any_candidate := exists w: way_t do op.mask[w] endexists;
    if any_candidate then
      invalid_found := false;
      for w: way_t do
        if !invalid_found & op.mask[w] & !word[w].valid then
          invalid_found := true;
          way := w;
        endif;
      endfor;
      if !invalid_found then
        highest := 0;
        for w: way_t do
          if op.mask[w] & ages[w] > highest then
            highest := ages[w];
          endif;
        endfor;
        for w: way_t do
          if op.mask[w] then
            ages[w] := ages[w] + (MAX_AGE - highest);
          endif;
        endfor;
        invalid_found := false;
        for w: way_t do
          if !invalid_found & op.mask[w] & ages[w] = MAX_AGE then
            invalid_found := true;
            way := w;
          endif;
        endfor;
      endif;

      r.lane_word.alloc := true;
      r.lane_word.way := way;
      if word[way].valid then
        r.lane_word.dirty := word[way].dirty;
        r.lane_word.vtag := word[way].atag;
        count[word[way].owner] := count[word[way].owner] - 1;
      endif;
      count[op.tag] := count[op.tag] + 1;
      word[way].valid := true;
      word[way].atag := op.atag;
      word[way].dirty := op.write;
      word[way].owner := op.tag;
      ages[way] := FILL_AGE;
      r.tag_write := true;
      r.age_write := true;
    endif;
  endif;

  r.word := word;
  if AGES then
    r.ages := ages;
  else
    r.age_write := false;
  endif;
end;

-- walk ops at edge 7

procedure write_back(set: set_t; way: way_t; var word: word_t; var r: result_t; var count: count_t);
begin
  r.lane := true;
  r.lane_word.kind := LANE_WRITEBACK;
  r.lane_word.alloc := false;
  r.lane_word.hit := false;
  r.lane_word.dirty := true;
  r.lane_word.way := way;
  r.lane_word.set := set;
  r.lane_word.atag := word[way].atag;
  undefine r.lane_word.vtag;
  count[word[way].owner] := count[word[way].owner] - 1;
  clear_entry(word[way]);
  r.tag_write := true;
end;

-- a set op invalidates every clean line of a retiring tag and the lowest
-- dirty one, whose lane word is its writeback, and claims the other dirty ones

procedure set_op_decide(set: set_t; tags: tag_bits_t; var word: word_t; var r: result_t; var count: count_t; var claimed: mask_t);
var writeback: boolean;
var way: way_t;
begin
  empty_result(set, r);
  writeback := false;
  for w: way_t do
    claimed[w] := false;
    if word[w].valid then
      if tags[word[w].owner] then
        if !word[w].dirty then
          count[word[w].owner] := count[word[w].owner] - 1;
          clear_entry(word[w]);
          r.tag_write := true;
        elsif !writeback then
          writeback := true;
          way := w;
        else
          claimed[w] := true;
        endif;
      endif;
    endif;
  endfor;
  if writeback then
    write_back(set, way, word, r, count);
  endif;
  r.word := word;
end;

-- a re-issue writes back its own way if that still holds a dirty line of a
-- retiring tag, and otherwise writes nothing

procedure reissue_decide(set: set_t; way: way_t; tags: tag_bits_t; var word: word_t; var r: result_t; var count: count_t);
var found: boolean;
var target: way_t;
begin
  empty_result(set, r);
  found := false;
  if REISSUE_NAMED_WAY then
    found := retiring_dirty(word[way], tags);
    target := way;
  else
    for w: way_t do
      if !found & retiring_dirty(word[w], tags) then
        found := true;
        target := w;
      endif;
    endfor;
  endif;
  if found then
    write_back(set, target, word, r, count);
  endif;
  r.word := word;
end;

-- data array: checks each lane word against the modified data it holds

procedure lane_arrives(l: lane_word_t);
begin
  switch l.kind
  case LANE_WRITEBACK:
    assert array_dirty[l.set][l.way].present "writeback of a way that holds no modified data";
    assert array_dirty[l.set][l.way].atag = l.atag "writeback names another line than the data array holds";
    array_dirty[l.set][l.way].present := false;
    undefine array_dirty[l.set][l.way].atag;
  else
    if l.hit then
      assert array_dirty[l.set][l.way].present = l.dirty "hit word disagrees with the data array on dirty";
      if l.kind = LANE_WRITE then
        array_dirty[l.set][l.way].present := true;
        array_dirty[l.set][l.way].atag := l.atag;
      endif;
    elsif l.alloc then
      if array_dirty[l.set][l.way].present then
        assert l.dirty "fill overwrites modified data that was not written back";
        assert l.vtag = array_dirty[l.set][l.way].atag "fill writes back another line than the data array holds";
      else
        assert !l.dirty "fill reports a dirty victim that the data array does not hold";
      endif;
      if l.kind = LANE_WRITE then
        array_dirty[l.set][l.way].present := true;
        array_dirty[l.set][l.way].atag := l.atag;
      else
        array_dirty[l.set][l.way].present := false;
        undefine array_dirty[l.set][l.way].atag;
      endif;
    endif;
  endswitch;
end;

-- write history
--
-- The writes that an operation can miss are those of the two edges before
-- its decision, because its SRAM read saw every older one. The design's
-- history of three tag writes and three age writes holds at least these,
-- with one write of each kind per edge, so the model keeps two slots, the
-- newer first. An entry hidden by a newer one of its set is never read, and
-- the model clears it. An entry that ages out must then hold what the SRAM
-- holds, which the model checks.

procedure check_history_age_out();
begin
  if tag_history[TAG_HISTORY_DEPTH].valid then
    assert word_equal(tag_history[TAG_HISTORY_DEPTH].word, tag_sram[tag_history[TAG_HISTORY_DEPTH].set]) "tag history entry ages out unlike the SRAM";
  endif;
  if age_history[AGE_HISTORY_DEPTH].valid then
    assert age_history[AGE_HISTORY_DEPTH].ages = age_sram[age_history[AGE_HISTORY_DEPTH].set] "age history entry ages out unlike the SRAM";
  endif;
end;

procedure shift_history(d: result_t);
begin
  for i: tag_index_t do
    if TAG_HISTORY_DEPTH + 1 - i > 1 then
      tag_history[TAG_HISTORY_DEPTH + 1 - i] := tag_history[TAG_HISTORY_DEPTH - i];
    endif;
  endfor;
  for i: age_index_t do
    if AGE_HISTORY_DEPTH + 1 - i > 1 then
      age_history[AGE_HISTORY_DEPTH + 1 - i] := age_history[AGE_HISTORY_DEPTH - i];
    endif;
  endfor;
  undefine tag_history[1];
  tag_history[1].valid := false;
  undefine age_history[1];
  age_history[1].valid := false;

  if !d.valid then
    return;
  endif;

  if d.tag_write then
    tag_history[1].valid := true;
    tag_history[1].set := d.set;
    tag_history[1].word := d.word;
    for i: tag_index_t do
      if i > 1 & tag_history[i].valid then
        if tag_history[i].set = d.set then
          undefine tag_history[i];
          tag_history[i].valid := false;
        endif;
      endif;
    endfor;
  endif;

  if d.age_write then
    age_history[1].valid := true;
    age_history[1].set := d.set;
    age_history[1].ages := d.ages;
    for i: age_index_t do
      if i > 1 & age_history[i].valid then
        if age_history[i].set = d.set then
          undefine age_history[i];
          age_history[i].valid := false;
        endif;
      endif;
    endfor;
  endif;
end;

-- A start set is read only while its started bit is set, so the model drops
-- it otherwise. The bank keeps it, and reset makes it 0, which matters only
-- to a done test that ignores the started bit.

procedure forget_start(u: tag_t);
begin
  if DONE_NEEDS_STARTED then
    undefine start_set[u];
  elsif isundefined(start_set[u]) then
    start_set[u] := 0;
  endif;
end;

procedure clear_bits(u: tag_t);
begin
  retiring[u] := false;
  start_known[u] := false;
  forget_start(u);
  advances[u] := 0;
end;

-- retire completion, at the edge 8 of the last op of the set before the start

procedure complete(u: tag_t);
begin
  assert lines_of(u) = 0 "retire completes while lines of the tag remain";
  assert line_count[u] = 0 "retire completes with a nonzero line count";
  assert forall s: set_t do forall w: way_t do
    array_dirty[s][w].present -> spec_word[s][w].valid
  endforall endforall "retire completes before its last writeback";
  if CLEAR_AT_COMPLETION | !COMPLETE_WITH_LAST_WRITE then
    clear_bits(u);
  endif;
end;

-- the pointer moves on; a retiring tag whose start it reaches again is done,
-- and its completion goes with the op given

procedure advance_pointer(var completes: tag_bits_t);
begin
  walk_set := (walk_set + 1) % NUM_SETS;
  for u: tag_t do
    if retiring[u] & (start_known[u] | !DONE_NEEDS_STARTED) then
      if start_known[u] then
        assert advances[u] < NUM_SETS "retire walk passes its start set";
        advances[u] := advances[u] + 1;
      endif;
      if start_set[u] = walk_set then
        if COMPLETE_WITH_LAST_WRITE then
          completes[u] := true;
          if !CLEAR_AT_COMPLETION then
            clear_bits(u);
          endif;
        else
          complete(u);
        endif;
      endif;
    endif;
  endfor;
end;

-- one clock edge; the head offers at most one request at the queue head,
-- and a request that does not issue is offered again at a later edge. A
-- retire leaves the queue without an issue slot. The walker takes the slot
-- when no lookup is offered and for every re-issue; the one slot in four that
-- it is owed under load is left out, which only adds orders of lookups and
-- walk ops.

procedure clock(offer: boolean; request: request_t);
var old_decided: result_t;
var old_age_sram: age_sram_t;
var old_retiring: tag_bits_t;
var old_start_known: tag_bits_t;
var old_claims: mask_t;
var set_op_busy: boolean;
var reissue_busy: boolean;
var view_word: word_t;
var view_ages: ages_t;
var spec_w: word_t;
var spec_a: ages_t;
var spec_r: result_t;
var spec_count: count_t;
var spec_claimed: mask_t;
var r: result_t;
var claimed: mask_t;
var steal: boolean;
var lookup_offered: boolean;
var found: boolean;
var op: op_t;
begin
  old_decided := decided;
  old_age_sram := age_sram;
  old_retiring := retiring;
  old_start_known := start_known;
  old_claims := claims;
  set_op_busy := is_kind(issued, OP_SET) | is_kind(compared, OP_SET);
  reissue_busy := is_kind(issued, OP_REISSUE) | is_kind(compared, OP_REISSUE);

  check_history_age_out();

  -- edge 8: tag write, age write, lane word, completions
  if old_decided.valid then
    if old_decided.tag_write then
      tag_sram[old_decided.set] := old_decided.word;
    endif;
    if old_decided.age_write then
      age_sram[old_decided.set] := old_decided.ages;
    endif;
    if old_decided.lane then
      lane_arrives(old_decided.lane_word);
    endif;
    for u: tag_t do
      if old_decided.completes[u] then
        complete(u);
      endif;
    endfor;
  endif;

  -- edge 7: forwarded view, decision, counters, walker
  undefine r;
  r.valid := false;
  if compared.valid then
    view_word := compared.word;
    for i: tag_index_t do
      if tag_history[TAG_HISTORY_DEPTH + 1 - i].valid then
        if tag_history[TAG_HISTORY_DEPTH + 1 - i].set = compared.set then
          view_word := tag_history[TAG_HISTORY_DEPTH + 1 - i].word;
        endif;
      endif;
    endfor;
    if FORWARD_ONE_AHEAD & old_decided.valid then
      if old_decided.set = compared.set & old_decided.tag_write then
        view_word := old_decided.word;
      endif;
    endif;

    -- a walker that reads a set once writes its re-issues from that copy
    if compared.kind = OP_REISSUE & !WALK_READ_MODIFY_WRITE then
      view_word := walk_copy;
    elsif CHECK_VIEW then
      assert word_equal(view_word, spec_word[compared.set]) "stale tag view at edge 7";
    endif;
    if compared.kind != OP_LOOKUP then
      cover "walk op forwarded a fill made after its read"
        exists w: way_t do view_word[w].valid & !compared.word[w].valid endexists;
    endif;

    -- the abstract memory takes the same step on its own copy
    spec_w := spec_word[compared.set];
    spec_count := line_count;
    switch compared.kind
    case OP_SET:
      set_op_decide(compared.set, compared.retiring, view_word, r, line_count, claimed);
      set_op_decide(compared.set, compared.retiring, spec_w, spec_r, spec_count, spec_claimed);
      spec_word[compared.set] := spec_w;
      r.completes := compared.completes;
      if !WALK_READ_MODIFY_WRITE then
        walk_copy := r.word;
      endif;
      if any_claim(claimed) then
        claims := claimed;
        claim_set := compared.set;
      endif;
      if POINTER_AT_LAST_REISSUE then
        if !any_claim(claimed) then
          assert compared.set = walk_set "set op on a set the walker has left";
          advance_pointer(r.completes);
        endif;
      elsif !POINTER_AT_SET_OP_ISSUE then
        advance_pointer(r.completes);
      endif;

    case OP_REISSUE:
      cover "re-issue finds its way taken" !retiring_dirty(view_word[compared.way], compared.retiring);
      reissue_decide(compared.set, compared.way, compared.retiring, view_word, r, line_count);
      reissue_decide(compared.set, compared.way, compared.retiring, spec_w, spec_r, spec_count);
      spec_word[compared.set] := spec_w;
      r.completes := compared.completes;
      if !WALK_READ_MODIFY_WRITE then
        walk_copy := r.word;
      endif;

    case OP_LOOKUP:
      view_ages := compared.ages;
      for i: age_index_t do
        if age_history[AGE_HISTORY_DEPTH + 1 - i].valid then
          if age_history[AGE_HISTORY_DEPTH + 1 - i].set = compared.set then
            view_ages := age_history[AGE_HISTORY_DEPTH + 1 - i].ages;
          endif;
        endif;
      endfor;
      if FORWARD_ONE_AHEAD & old_decided.valid then
        if old_decided.set = compared.set & old_decided.age_write then
          view_ages := old_decided.ages;
        endif;
      endif;
      if CHECK_VIEW then
        assert view_ages = spec_ages[compared.set] "stale age view at edge 7";
      endif;
      cover "lookup hits a fill that its SRAM read missed"
        exists w: way_t do view_word[w].valid & !compared.word[w].valid
          & view_word[w].atag = compared.atag endexists;
      spec_a := spec_ages[compared.set];
      lookup_decide(compared, view_word, view_ages, r, line_count);
      lookup_decide(compared, spec_w, spec_a, spec_r, spec_count);
      spec_word[compared.set] := spec_w;
      if AGES then
        spec_ages[compared.set] := spec_a;
      endif;
    endswitch;
  endif;
  decided := r;

  -- edge 6: a walk op tests the retiring bits, and a set op is the start of
  -- every joining tag that it is the first to see
  compared := issued;
  if is_walk(compared) then
    if WALK_TAGS_AT_EDGE_6 then
      compared.retiring := old_retiring;
    endif;
    if compared.kind = OP_SET & START_AT_FIRST_SET_OP then
      for u: tag_t do
        if old_retiring[u] & !old_start_known[u] then
          start_set[u] := compared.set;
          start_known[u] := true;
        endif;
      endfor;
    endif;
  endif;

  -- edge 5: issue; a tag write at this edge takes the SRAM slot. Claimed
  -- ways go first, lowest first, and the pointer moves at the last one.
  steal := old_decided.valid & old_decided.tag_write;
  lookup_offered := offer & request.kind != RQ_RETIRE;
  undefine op;
  op.valid := false;
  if !steal then
    if any_claim(old_claims) then
      op.valid := true;
      op.kind := OP_REISSUE;
      op.set := claim_set;
      found := false;
      for w: way_t do
        if !found & old_claims[w] then
          found := true;
          op.way := w;
        endif;
      endfor;
      op.word := tag_sram[claim_set];
      op.retiring := old_retiring;
      for u: tag_t do
        op.completes[u] := false;
      endfor;
      cover "two re-issues back to back" is_kind(compared, OP_REISSUE);
      claims[op.way] := false;
      if !any_claim(claims) then
        undefine claim_set;
        if POINTER_AT_LAST_REISSUE then
          advance_pointer(op.completes);
          cover "retire completes with a re-issue's writes" any_of(op.completes);
          cover "retire completes with the second of two back-to-back re-issues"
            any_of(op.completes) & is_kind(compared, OP_REISSUE);
        endif;
      endif;
    elsif any_of(old_retiring) & !set_op_busy & !lookup_offered then
      op.valid := true;
      op.kind := OP_SET;
      op.set := walk_set;
      op.word := tag_sram[walk_set];
      op.retiring := old_retiring;
      for u: tag_t do
        op.completes[u] := false;
      endfor;
      cover "set op issues while a re-issue is in flight" reissue_busy;
      if !POINTER_AT_LAST_REISSUE & POINTER_AT_SET_OP_ISSUE then
        advance_pointer(op.completes);
      endif;
    elsif lookup_offered then
      op.valid := true;
      op.kind := OP_LOOKUP;
      op.write := (request.kind = RQ_WRITE);
      op.tag := request.tag;
      op.set := request.set;
      op.atag := request.atag;
      op.mask := request.mask;
      op.word := tag_sram[request.set];
      op.ages := old_age_sram[request.set];
      for u: tag_t do
        op.completes[u] := false;
      endfor;
    endif;
  endif;
  if op.valid then
    assert !steal "tag SRAM read at the edge of a tag write";
  else
    undefine op;
    op.valid := false;
  endif;
  issued := op;

  -- retire join
  if offer & request.kind = RQ_RETIRE then
    assert !retiring[request.tag] "retire for a tag that the bank is still retiring";
    cover "retire joins during a burst of re-issues" any_claim(old_claims) & is_kind(compared, OP_REISSUE);
    cover "retire joins as a set op issues" is_kind(op, OP_SET);
    retiring[request.tag] := true;
    if !START_AT_FIRST_SET_OP then
      start_set[request.tag] := walk_set;
      start_known[request.tag] := true;
    endif;
  endif;

  -- write history
  shift_history(old_decided);
end;

-- environment: lookups with the mask of every way or of the last way alone,
-- and with an empty mask for a tag that the bank is retiring. To keep the
-- search short, a retiring tag's lookups (which can only hit, as the other
-- tag's can) and writes with the one-way mask (a read fill and a write hit
-- give the same line) are offered only where the constants say so.

-- a lookup that cannot issue at this edge is the same as none

function lookup_issues(): boolean;
begin
  if decided.valid & decided.tag_write then
    return false;
  endif;
  return !any_claim(claims);
end;

rule "edge"
  true
==>
var request: request_t;
begin
  undefine request;
  clock(false, request);
endrule;

ruleset t: tag_t; s: lookup_set_t; a: atag_t; write: boolean; all_ways: boolean do
  rule "edge with lookup"
    lookup_issues() & (!retiring[t] | RETIRING_LOOKUPS) & !(retiring[t] & all_ways)
    & (all_ways | !write | ONE_WAY_WRITES)
  ==>
  var request: request_t;
  begin
    if write then
      request.kind := RQ_WRITE;
    else
      request.kind := RQ_READ;
    endif;
    request.tag := t;
    request.set := s;
    request.atag := a;
    for w: way_t do
      request.mask[w] := !retiring[t] & (all_ways | w = NUM_WAYS - 1);
    endfor;
    clock(true, request);
  endrule;
endruleset;

ruleset t: tag_t do
  rule "edge with retire"
    RETIRES & !retiring[t]
  ==>
  var request: request_t;
  begin
    undefine request;
    request.kind := RQ_RETIRE;
    request.tag := t;
    clock(true, request);
  endrule;
endruleset;

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      clear_entry(tag_sram[s][w]);
      age_sram[s][w] := 0;
      array_dirty[s][w].present := false;
      undefine array_dirty[s][w].atag;
    endfor;
    spec_word[s] := tag_sram[s];
    spec_ages[s] := age_sram[s];
  endfor;
  for i: tag_index_t do
    undefine tag_history[i];
    tag_history[i].valid := false;
  endfor;
  for i: age_index_t do
    undefine age_history[i];
    age_history[i].valid := false;
  endfor;
  undefine issued;
  issued.valid := false;
  undefine compared;
  compared.valid := false;
  undefine decided;
  decided.valid := false;
  for t: tag_t do
    line_count[t] := 0;
    retiring[t] := false;
    start_known[t] := false;
    undefine start_set[t];
    forget_start(t);
    advances[t] := 0;
  endfor;
  walk_set := 0;
  for w: way_t do
    claims[w] := false;
  endfor;
  undefine claim_set;
  undefine walk_copy;
end;

-- checks

invariant "no fill erased, no tag write lost, no line in two ways"
  forall s: set_t do tag_settled(s) endforall;

invariant "no age update lost"
  forall s: set_t do ages_settled(s) endforall;

invariant "line count equals lines of the tag"
  forall t: tag_t do line_count[t] = lines_of(t) endforall;

invariant "data array holds exactly the dirty lines"
  (decided.valid & decided.lane) |
  forall s: set_t do forall w: way_t do
    array_dirty[s][w].present = (spec_word[s][w].valid & spec_word[s][w].dirty)
    & (array_dirty[s][w].present -> array_dirty[s][w].atag = spec_word[s][w].atag)
  endforall endforall;

invariant "one set op in flight"
  !(is_kind(issued, OP_SET) & is_kind(compared, OP_SET));

invariant "no set op while ways are claimed"
  any_claim(claims) -> !is_kind(issued, OP_SET);

-- A retire completes within NUM_SETS moves of the pointer, which the walk
-- asserts, and the pointer leaves a set after its set op and one re-issue
-- per claimed way, at most NUM_WAYS ops. The liveness proof of this property
-- took longer than the search itself, so the model relies on that bound.
