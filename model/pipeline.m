-- One engine's pipeline from cycle 5 to 12, with its list and counter memories.

-- SIZES
-- Slots 0 and 1 share counter word 0 and slot 2 has word 1 to itself.
-- The list of a slot is abstracted to a count of descriptors since its
-- clear, and each counter half to a count since its clear or read, both
-- modulo VALUES, which is enough to show a lost or repeated update.
const
  SLOTS: 3;
  WORDS: 2;
  VALUES: 2;

-- CHECK VARIANTS
-- Each names the rule as the engine must build it. The other values are
-- run to show that the checks catch them.
  BYPASS_DEPTH: 2;      -- earlier ops compared: 2, or 1 for the newest only
  COUNTER_BY_WORD: 1;   -- 1 compares counter words, 0 compares slots
  CLEAR_BYPASS: 1;      -- 1 makes a clear a bypass source, 0 leaves it out
  MARK_WRITE_EDGE: 12;  -- tap A's mark write edge, 12 or 11

type
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  half_t: 0..1;
  value_t: 0..VALUES-1;
  stage_t: 5..12;
  kind_t: enum { OP_NONE, OP_DESC, OP_CLEAR, OP_CREAD };

  op_t: record
    kind: kind_t;
    slot: slot_t;                          -- undefined for OP_NONE
    expect_list: value_t;                  -- list value the op must see
    expect_count: array [half_t] of value_t;
    list: value_t;                         -- read data, then bypassed, then result
    count: array [half_t] of value_t;
    count_from_ahead: boolean;             -- take the word from the op two cycles ahead
  end;

var
  pipe: array [stage_t] of op_t;
  list_mem: array [slot_t] of value_t;
  count_mem: array [word_t] of array [half_t] of value_t;
  list_ref: array [slot_t] of value_t;     -- every op issued so far applied in order
  count_ref: array [word_t] of array [half_t] of value_t;
  odd_cycle: boolean;                      -- absolute cycle is odd, tap A's ops are in cycle 5

-- HELPERS
function word_of(s: slot_t): word_t;
begin
  return s / 2;
end;

function half_of(s: slot_t): half_t;
begin
  return s % 2;
end;

function writes_list(var op: op_t): boolean;
begin
  return op.kind = OP_DESC | op.kind = OP_CLEAR;
end;

function writes_count(var op: op_t): boolean;
begin
  return op.kind = OP_DESC | op.kind = OP_CLEAR | op.kind = OP_CREAD;
end;

function list_source(var op: op_t): boolean;
begin
  return op.kind = OP_DESC | (op.kind = OP_CLEAR & CLEAR_BYPASS = 1);
end;

function count_source(var op: op_t): boolean;
begin
  return op.kind = OP_DESC | (op.kind = OP_CLEAR & CLEAR_BYPASS = 1) | op.kind = OP_CREAD;
end;

function same_count(x: slot_t; y: slot_t): boolean;
begin
  if COUNTER_BY_WORD = 1 then
    return word_of(x) = word_of(y);
  endif;
  return x = y;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := OP_NONE;
end;

-- ABSTRACT UPDATE
function next_list(kind: kind_t; v: value_t): value_t;
begin
  if kind = OP_DESC then
    return (v + 1) % VALUES;
  elsif kind = OP_CLEAR then
    return 0;
  endif;
  return v;
end;

function next_count(kind: kind_t; v: value_t): value_t;
begin
  if kind = OP_DESC then
    return (v + 1) % VALUES;
  elsif kind = OP_CLEAR | kind = OP_CREAD then
    return 0;
  endif;
  return v;
end;

-- ONE CORE CYCLE
-- The steps inside a cycle read only values registered at earlier edges,
-- so their order here does not matter. Then the edge: memory writes and
-- reads, the mark write, the shift and the new op in cycle 5.
procedure cycle(new_kind: kind_t; new_slot: slot_t; b_reads_mark: boolean);
var
  op: op_t;
  w: word_t;
  h: half_t;
begin
  -- c7: list bypass, newest match wins
  if pipe[7].kind != OP_NONE then
    if pipe[9].kind != OP_NONE & list_source(pipe[9]) & pipe[9].slot = pipe[7].slot then
      pipe[7].list := pipe[9].list;
    elsif BYPASS_DEPTH = 2 & pipe[11].kind != OP_NONE & list_source(pipe[11]) & pipe[11].slot = pipe[7].slot then
      pipe[7].list := pipe[11].list;
    endif;
    assert pipe[7].list = pipe[7].expect_list "op sees a list other than the result of all earlier ops";
    undefine pipe[7].expect_list;

  -- c7: counter compare, the word of the op two cycles ahead is not ready yet
    pipe[7].count_from_ahead := false;
    if pipe[9].kind != OP_NONE & count_source(pipe[9]) & same_count(pipe[9].slot, pipe[7].slot) then
      pipe[7].count_from_ahead := true;
    elsif BYPASS_DEPTH = 2 & pipe[11].kind != OP_NONE & count_source(pipe[11]) & same_count(pipe[11].slot, pipe[7].slot) then
      pipe[7].count := pipe[11].count;
    endif;
  endif;

  -- c8: merge, and the word of the op now in cycle 10
  if pipe[8].kind != OP_NONE then
    if pipe[8].count_from_ahead then
      assert pipe[10].kind != OP_NONE "counter bypass source left the pipe";
      pipe[8].count := pipe[10].count;
    endif;
    undefine pipe[8].count_from_ahead;
    pipe[8].list := next_list(pipe[8].kind, pipe[8].list);
  endif;

  -- c9: counter update, a counter read returns its half here
  if pipe[9].kind != OP_NONE then
    h := half_of(pipe[9].slot);
    if pipe[9].kind = OP_CREAD then
      assert pipe[9].count[h] = pipe[9].expect_count[h]
        "counter read returns other than the count since the last clear or read";
    endif;
    assert pipe[9].count[0] = pipe[9].expect_count[0]
         & pipe[9].count[1] = pipe[9].expect_count[1]
         "op sees a counter word other than the result of all earlier ops";
    undefine pipe[9].expect_count;
    pipe[9].count[h] := next_count(pipe[9].kind, pipe[9].count[h]);
  endif;

  -- E11: list and counter write
  if pipe[10].kind != OP_NONE then
    assert pipe[5].kind = OP_NONE "single-port memory read and written on one edge";
    if writes_list(pipe[10]) then
      list_mem[pipe[10].slot] := pipe[10].list;
    endif;
    if writes_count(pipe[10]) then
      count_mem[word_of(pipe[10].slot)] := pipe[10].count;
    endif;
  endif;

  -- E6: list and counter read
  if pipe[5].kind != OP_NONE then
    pipe[5].list := list_mem[pipe[5].slot];
    pipe[5].count := count_mem[word_of(pipe[5].slot)];
  endif;

  -- E12 and E6 of tap B: the mark ports
  if b_reads_mark then
    assert !(pipe[MARK_WRITE_EDGE - 1].kind = OP_DESC | pipe[MARK_WRITE_EDGE - 1].kind = OP_CLEAR)
      "mark written and read on one edge";
  endif;

  -- shift
  for k: 6..12 do
    pipe[18 - k] := pipe[17 - k];
  endfor;
  clear_op(pipe[5]);
  if pipe[12].kind != OP_NONE then
    op.kind := pipe[12].kind;
    clear_op(pipe[12]);
    pipe[12].kind := op.kind;
  endif;

  -- new op in cycle 5, every other cycle
  odd_cycle := !odd_cycle;
  if new_kind != OP_NONE then
    assert odd_cycle "op enters cycle 5 off its tap's cadence";
    op.kind := new_kind;
    op.slot := new_slot;
    w := word_of(new_slot);
    h := half_of(new_slot);
    op.expect_list := list_ref[new_slot];
    op.expect_count := count_ref[w];
    undefine op.list;
    undefine op.count;
    undefine op.count_from_ahead;
    if new_kind = OP_DESC | new_kind = OP_CLEAR then
      list_ref[new_slot] := next_list(new_kind, list_ref[new_slot]);
    endif;
    count_ref[w][h] := next_count(new_kind, count_ref[w][h]);
    pipe[5] := op;
  endif;
end;

-- START
-- The init sequencer has zeroed every memory word.
startstate "after init"
begin
  for k: stage_t do
    clear_op(pipe[k]);
  endfor;
  for s: slot_t do
    list_mem[s] := 0;
    list_ref[s] := 0;
  endfor;
  for w: word_t do
    for h: half_t do
      count_mem[w][h] := 0;
      count_ref[w][h] := 0;
    endfor;
  endfor;
  odd_cycle := false;
end;

-- SOURCE
-- Tap A issues on even cycles, so its ops reach cycle 5 on odd ones, at
-- most one every two cycles. Tap B issues on odd cycles and reads the mark
-- at E6 of its ops, which is the edge that ends an even cycle. Whether an
-- op of either tap comes, and which, is free.
ruleset s: slot_t; kind: kind_t; b_read: boolean do
  rule "cycle"
    (kind = OP_NONE | !odd_cycle)
    & (kind = OP_NONE -> s = 0)
    & (b_read -> !odd_cycle)
  ==>
  begin
    cycle(kind, s, b_read);
  end;
endruleset;

-- STATE INVARIANTS
-- With nothing in flight, memory holds the result of every op in order.
invariant "memory matches the ops once the pipe is empty"
  (forall k: stage_t do pipe[k].kind = OP_NONE endforall)
  -> (forall s: slot_t do list_mem[s] = list_ref[s] endforall
      & forall w: word_t do
          count_mem[w][0] = count_ref[w][0] & count_mem[w][1] = count_ref[w][1]
        endforall);

invariant "ops in flight are at least two cycles apart"
  forall k: stage_t do
    (k < 12 & pipe[k].kind != OP_NONE) -> pipe[k+1].kind = OP_NONE
  endforall;
