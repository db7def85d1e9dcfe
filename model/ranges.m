-- Per-flow range lists of both taps, one flow, scaled sequence space.

-- SIZES
-- The 2^32 serial space is scaled to SEQ units, the window 2^30 to SEQ/4
-- and the serial half 2^31 to SEQ/2. Five units of window is the smallest
-- in which a full list of two ranges retires a hole before the window
-- trims it. The window trims a range only when the sent data is longer
-- than the window, and seven units leave room for a late segment below.
const
  SEQ: 20;
  HALF: 10;
  WIN: 5;
  N: 2;
  UNITS: 7;        -- sent data, one unit per sequence number
  MAXLEN: 3;       -- segment length in units

-- CHECK VARIANTS
-- SPLIT_CHECK selects the split property at tap B:
--   0  upstream loss is counted upstream under the exact condition
--   1  the same without excluding units that tap A counted first
--   2  the same without excluding units below tap A's lowest range
--   3  the same without excluding the mark written for a true end of 0
--   4  loss between the taps is always counted between
-- Only 0 holds. The others are run to show their counterexamples.
  SPLIT_CHECK: 0;

-- TRIM_COVER selects the window trim:
--   0  the hole above a dropped range is counted and left open
--   1  the same, and the lowest remaining range is extended down to the
--      window, so the counted hole stays covered
-- With 0 a late segment inside the counted hole opens part of it again,
-- and that part is counted a second time.
  TRIM_COVER: 1;

-- HALF_RULE selects x <= y for x and y exactly half the space apart:
--   0  false, from x <= y written as y ahead of or equal to x
--   1  true, because x counts as behind y
-- With 0 a segment ending exactly at the window's low end plus half the
-- space is taken as new, and where the lowest range starts at the low end
-- it is inserted below the list.
  HALF_RULE: 1;

-- MARK_ZERO is the mark written for a true end of 0. A mark of 1 claims
-- one unit that tap A may not have seen, a mark of SEQ-1 claims one less.
  MARK_ZERO: 1;

type
  seq_t: 0..SEQ-1;
  dist_t: 0..SEQ;
  unit_t: 0..UNITS-1;
  tap_t: 0..1;           -- 0 is tap A, 1 is tap B
  class_t: enum { NEW, RETRANSMITTED, OUT_OF_ORDER };
  a_view_t: enum { A_OPEN, A_COUNTED, A_BELOW };   -- a unit at tap A as tap B opens a hole

  range_t: record
    start: seq_t;        -- undefined when empty
    len: 0..WIN;         -- 0 is empty
    up: boolean;         -- flag of the hole below, undefined when empty
  end;

  list_t: array [0..N-1] of range_t;

  work_range_t: record
    start: seq_t;
    len: 0..SEQ-1;
    up: boolean;
  end;

  work_t: record
    count: 0..N+1;
    r: array [0..N] of work_range_t;
  end;

var
  isn: seq_t;
  list: array [tap_t] of list_t;
  mark: seq_t;                                    -- tap A's mark as tap B reads it
  mark_true_zero: boolean;                        -- mark is MARK_ZERO for a true end of 0
  seen: array [tap_t] of array [unit_t] of boolean;
  counted: array [tap_t] of array [unit_t] of boolean;
  a_view: array [unit_t] of a_view_t;             -- tap B hole units only
  zero_mark_flag: array [unit_t] of boolean;      -- tap B hole units only

-- SERIAL ARITHMETIC
function dist(x: seq_t; y: seq_t): seq_t;
begin
  return (x - y + SEQ) % SEQ;
end;

function ahead_eq(x: seq_t; ref: seq_t): boolean;
begin
  return dist(x, ref) < HALF;
end;

function lt(x: seq_t; y: seq_t): boolean;
begin
  return !ahead_eq(x, y);
end;

function le(x: seq_t; y: seq_t): boolean;
begin
  if HALF_RULE = 1 then
    return lt(x, y) | x = y;
  endif;
  return ahead_eq(y, x);
end;

function minus(x: seq_t; d: dist_t): seq_t;
begin
  return (x + SEQ - d) % SEQ;
end;

function plus(x: seq_t; d: dist_t): seq_t;
begin
  return (x + d) % SEQ;
end;

function seq_of(u: dist_t): seq_t;
begin
  return plus(isn, u);
end;

-- LIST HELPERS
function count_of(var l: list_t): 0..N;
var c: 0..N;
begin
  c := 0;
  for i: 0..N-1 do
    if l[i].len > 0 then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

function end_of(s: seq_t; len: 0..SEQ-1): seq_t;
begin
  return plus(s, len);
end;

function top_end(var l: list_t): seq_t;
var c: 0..N;
begin
  c := count_of(l);
  return end_of(l[c-1].start, l[c-1].len);
end;

function covers(var l: list_t; x: seq_t): boolean;
begin
  for i: 0..N-1 do
    if l[i].len > 0 then
      if dist(x, l[i].start) < l[i].len then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_hole(var l: list_t; x: seq_t): boolean;
var c: 0..N;
begin
  c := count_of(l);
  if c < 2 then
    return false;
  endif;
  return !covers(l, x)
       & lt(l[0].start, x)
       & lt(x, top_end(l));
end;

-- Distances below the top end order the ranges: each start and end lies
-- strictly below the one above it, so the ranges are sorted, disjoint and
-- non-adjacent, and the lowest start lies within the window.
function list_in_order(var l: list_t): boolean;
var
  h: seq_t;
  below: dist_t;
begin
  if l[0].len = 0 then
    return true;
  endif;
  h := top_end(l);
  below := WIN + 1;
  for n: 0..N-1 do
    if l[n].len > 0 then
      if dist(h, l[n].start) >= below then
        return false;
      endif;
      if dist(h, end_of(l[n].start, l[n].len)) >= dist(h, l[n].start) then
        return false;
      endif;
      below := dist(h, end_of(l[n].start, l[n].len));
    endif;
  endfor;
  return below = 0;
end;

function mark_flag(t: tap_t; x: seq_t): boolean;
begin
  if t = 1 & mark != 0 & le(x, mark) then
    return false;
  endif;
  return true;
end;

function same_list(var x: list_t; var y: list_t): boolean;
begin
  for n: 0..N-1 do
    if x[n].len != y[n].len then
      return false;
    endif;
    if x[n].len > 0 then
      if x[n].start != y[n].start | x[n].up != y[n].up then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure remove_at(var w: work_t; i: 0..N);
var j: 0..N+1;
begin
  j := i;
  while j + 1 < w.count do
    w.r[j] := w.r[j+1];
    j := j + 1;
  endwhile;
  w.count := w.count - 1;
  undefine w.r[w.count];
end;

procedure insert_at(var w: work_t; i: 0..N; s: seq_t; len: 0..SEQ-1; up: boolean);
var j: 0..N+1;
begin
  assert w.count <= N "work list overflow";
  j := w.count;
  while j > i do
    w.r[j] := w.r[j-1];
    j := j - 1;
  endwhile;
  w.r[i].start := s;
  w.r[i].len := len;
  w.r[i].up := up;
  w.count := w.count + 1;
end;

-- TAP B HOLE GHOSTS
-- A hole that tap B opens remembers, per unit, where the unit stood in tap
-- A's list and whether the flag rested on the mark that stands for a true
-- end of 0.
procedure open_hole(x: seq_t; y: seq_t);
var u: dist_t;
begin
  for i: 0..HALF-1 do
    if i < dist(y, x) then
    u := dist(plus(x, i), isn);
    assert u < UNITS "tap B hole outside the sent data";
    if counted[0][u] then
      a_view[u] := A_COUNTED;
    elsif list[0][0].len > 0 & lt(seq_of(u), list[0][0].start) then
      a_view[u] := A_BELOW;
    else
      a_view[u] := A_OPEN;
    endif;
    zero_mark_flag[u] := mark_true_zero & (le(y, MARK_ZERO) != le(y, 0));
    endif;
  endfor;
end;

-- COUNTING A HOLE
procedure count_hole(t: tap_t; x: seq_t; y: seq_t; up: boolean; checked: boolean);
var
  u: dist_t;
  unseen_a: boolean;
  seen_a: boolean;
  a_counted: boolean;
  a_below: boolean;
  zero_flag: boolean;
begin
  assert lt(x, y) "counted hole is empty or reversed";
  if !checked then
    return;
  endif;
  unseen_a := true;
  seen_a := true;
  a_counted := false;
  a_below := false;
  zero_flag := false;
  for i: 0..HALF-1 do
    if i < dist(y, x) then
    u := dist(plus(x, i), isn);
    assert u < UNITS "counted hole outside the sent data";
    assert !seen[t][u] "counted hole holds a unit the tap has seen";
    assert !counted[t][u] "unit counted twice at one tap";
    counted[t][u] := true;
    if seen[0][u] then
      unseen_a := false;
    else
      seen_a := false;
    endif;
    if t = 1 then
      assert !isundefined(a_view[u]) "tap B hole without its opening record";
      a_counted := a_counted | a_view[u] = A_COUNTED;
      a_below := a_below | a_view[u] = A_BELOW;
      zero_flag := zero_flag | zero_mark_flag[u];
    endif;
    endif;
  endfor;

  if t = 1 then
    if unseen_a
       & (SPLIT_CHECK = 1 | !a_counted)
       & (SPLIT_CHECK = 2 | !a_below)
       & (SPLIT_CHECK = 3 | !zero_flag)
       & SPLIT_CHECK != 4 then
      assert up "loss upstream of both taps counted as between the taps";
    endif;
    if SPLIT_CHECK = 4 & seen_a then
      assert !up "loss between the taps counted as upstream";
    endif;
  endif;
end;

-- ENGINE UPDATE
-- One descriptor [a, b) on one tap's list, following the engine update
-- rule step by step. The class is returned for the checks of the caller.
function update(t: tap_t; a: seq_t; b: seq_t; checked: boolean): class_t;
var
  w: work_t;
  k: 0..N;
  h: seq_t;
  win_low: seq_t;
  a_clamped: seq_t;
  cls: class_t;
  first: 0..N+1;
  last: 0..N+1;
  j: 0..N+1;
  lo: seq_t;
  hi: seq_t;
  up: boolean;
  i: 0..N+1;
  dropped: boolean;
begin
  -- load
  k := count_of(list[t]);
  w.count := k;
  for n: 0..N-1 do
    if n < k then
      w.r[n].start := list[t][n].start;
      w.r[n].len := list[t][n].len;
      w.r[n].up := list[t][n].up;
    endif;
  endfor;

  -- empty list
  if k = 0 then
    list[t][0].start := a;
    list[t][0].len := dist(b, a);
    list[t][0].up := true;
    return NEW;
  endif;

  -- classify
  h := end_of(w.r[k-1].start, w.r[k-1].len);
  win_low := minus(h, WIN);
  if le(b, win_low) then
    return RETRANSMITTED;
  endif;
  for n: 0..N-1 do
    if n < k then
      if le(w.r[n].start, a) & le(b, end_of(w.r[n].start, w.r[n].len)) then
        return RETRANSMITTED;
      endif;
    endif;
  endfor;
  if lt(h, b) then
    cls := NEW;
  else
    cls := OUT_OF_ORDER;
  endif;

  -- clamp to the window
  if lt(a, win_low) then
    a_clamped := win_low;
  else
    a_clamped := a;
  endif;

  -- merge or insert
  first := N + 1;
  last := N + 1;
  for n: 0..N-1 do
    if n < k then
      if le(w.r[n].start, b) & le(a_clamped, end_of(w.r[n].start, w.r[n].len)) then
        if first = N + 1 then
          first := n;
        else
          assert last = n - 1 "touching ranges are not contiguous";
        endif;
        last := n;
      endif;
    endif;
  endfor;

  if first != N + 1 then
    lo := w.r[first].start;
    if lt(a_clamped, lo) then
      lo := a_clamped;
    endif;
    hi := end_of(w.r[last].start, w.r[last].len);
    if lt(hi, b) then
      hi := b;
    endif;
    up := w.r[first].up;
    for n: 0..N do
      if n >= first & n <= last then
        remove_at(w, first);
      endif;
    endfor;
    insert_at(w, first, lo, dist(hi, lo), up);
  else
    j := N + 1;
    for n: 0..N-1 do
      if n < k & j = N + 1 then
        if lt(b, w.r[n].start) then
          j := n;
        endif;
      endif;
    endfor;
    if j = N + 1 then
      if t = 1 & checked then
        open_hole(h, a_clamped);
      endif;
      insert_at(w, k, a_clamped, dist(b, a_clamped), mark_flag(t, a_clamped));
    elsif j = 0 then
      w.r[0].up := mark_flag(t, w.r[0].start);
      if t = 1 & checked then
        open_hole(b, w.r[0].start);
      endif;
      insert_at(w, 0, a_clamped, dist(b, a_clamped), true);
    else
      insert_at(w, j, a_clamped, dist(b, a_clamped), w.r[j].up);
    endif;
  endif;

  -- window trim
  h := end_of(w.r[w.count-1].start, w.r[w.count-1].len);
  win_low := minus(h, WIN);
  i := 0;
  dropped := false;
  while i < w.count do
    if le(end_of(w.r[i].start, w.r[i].len), win_low) then
      assert i + 1 < w.count "window trim dropped the top range";
      count_hole(t, end_of(w.r[i].start, w.r[i].len), w.r[i+1].start, w.r[i+1].up, checked);
      remove_at(w, i);
      dropped := true;
    else
      i := i + 1;
    endif;
  endwhile;
  if dropped & TRIM_COVER = 1 then
    w.r[0].len := dist(end_of(w.r[0].start, w.r[0].len), win_low);
    w.r[0].start := win_low;
  endif;
  for n: 0..N do
    if n < w.count then
      if lt(w.r[n].start, win_low) then
        w.r[n].len := dist(end_of(w.r[n].start, w.r[n].len), win_low);
        w.r[n].start := win_low;
      endif;
    endif;
  endfor;

  -- retire the lowest hole of a full list
  if w.count = N + 1 then
    count_hole(t, end_of(w.r[0].start, w.r[0].len), w.r[1].start, w.r[1].up, checked);
    w.r[0].len := dist(end_of(w.r[1].start, w.r[1].len), w.r[0].start);
    remove_at(w, 1);
  endif;

  -- store
  for n := 0 to N - 1 do
    if n < w.count then
      assert w.r[n].len <= WIN "range wider than the window";
      list[t][n].start := w.r[n].start;
      list[t][n].len := w.r[n].len;
      list[t][n].up := w.r[n].up;
    else
      undefine list[t][n];
      list[t][n].len := 0;
    endif;
  endfor;
  return cls;
end;

-- MARK AND GHOST UPKEEP
procedure write_mark();
var e: seq_t;
begin
  if list[0][0].len = 0 then
    mark := 0;
    mark_true_zero := false;
  else
    e := end_of(list[0][0].start, list[0][0].len);
    mark_true_zero := e = 0;
    if e = 0 then
      mark := MARK_ZERO;
    else
      mark := e;
    endif;
  endif;
end;

procedure tidy_ghosts();
begin
  for u: unit_t do
    if !in_hole(list[1], seq_of(u)) then
      undefine a_view[u];
      undefine zero_mark_flag[u];
    endif;
  endfor;
end;

-- START
-- The rule is the same at every offset but for the mark of a true end of
-- 0, so the flow starts at 0, and twice where the data crosses 0.
ruleset start: 0..2 do
  startstate "flow start"
  begin
    isn := (SEQ - 2 * start) % SEQ;
    for t: tap_t do
      for n: 0..N-1 do
        undefine list[t][n];
        list[t][n].len := 0;
      endfor;
      for u: unit_t do
        seen[t][u] := false;
        counted[t][u] := false;
      endfor;
    endfor;
    for u: unit_t do
      undefine a_view[u];
      undefine zero_mark_flag[u];
    endfor;
    mark := 0;
    mark_true_zero := false;

    -- exactly half the space apart, each side counts as behind the other
    for x: seq_t do
      assert lt(x, plus(x, HALF)) & lt(plus(x, HALF), x) "half-space comparison is not behind";
    endfor;
  end;
endruleset;

-- SEGMENT REACH
-- A segment must end less than WIN above the top of the list, because the
-- window's low end is then less than half the space below it. TCP's
-- largest window keeps real traffic inside this.
function in_reach(t: tap_t; b: dist_t): boolean;
begin
  if list[t][0].len = 0 then
    return true;
  endif;
  return b < dist(top_end(list[t]), isn) + HALF - WIN;
end;

-- SEGMENTS AT TAP A
-- Any segment of the sent data can reach tap A at any time, so loss
-- upstream, reordering and retransmission are all choices of this rule.
ruleset u: unit_t; len: 1..MAXLEN do
  rule "segment at tap A"
    u + len <= UNITS
    & in_reach(0, u + len)
  ==>
  var cls: class_t;
  begin
    cls := update(0, seq_of(u), seq_of(u + len), true);
    for v := u to u + len - 1 do
      seen[0][v] := true;
    endfor;
    write_mark();
  end;
endruleset;

-- SEGMENTS AT TAP B
-- A segment reaches tap B only after tap A has seen every unit of it.
-- Loss between the taps is a segment that never takes this rule.
ruleset u: unit_t; len: 1..MAXLEN do
  rule "segment at tap B"
    u + len <= UNITS
    & in_reach(1, u + len)
    & forall v: unit_t do (v >= u & v < u + len) -> seen[0][v] endforall
  ==>
  var cls: class_t;
  begin
    cls := update(1, seq_of(u), seq_of(u + len), true);
    for v := u to u + len - 1 do
      seen[1][v] := true;
    endfor;
    tidy_ghosts();
  end;
endruleset;

-- SEGMENTS AT THE EDGE OF REACH
-- A segment that ends WIN above the top lies exactly half the space above
-- the window's low end, and one that ends HALF above the top lies exactly
-- half the space above the top. Neither belongs to the sent data, so the
-- update runs without the unit checks and its result is put back after
-- the list has been checked.
ruleset t: tap_t; far: 0..1 do
  rule "segment at the edge of reach"
    list[t][0].len > 0
  ==>
  var
    before: list_t;
    b: seq_t;
    cls: class_t;
  begin
    before := list[t];
    b := plus(top_end(list[t]), far = 0 ? HALF - WIN : HALF);
    cls := update(t, minus(b, 1), b, false);
    assert cls = RETRANSMITTED "segment at the edge of reach not counted as behind";
    assert same_list(list[t], before) "segment at the edge of reach changed the list";
    list[t] := before;
  end;
endruleset;

-- LIST INVARIANTS
function seen_covered(t: tap_t): boolean;
var
  h: seq_t;
  d: dist_t;
begin
  if list[t][0].len = 0 then
    return true;
  endif;
  h := top_end(list[t]);
  for u: unit_t do
    d := dist(h, seq_of(u));
    if seen[t][u] & d > 0 & d <= WIN then
      if !covers(list[t], seq_of(u)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "list sorted, disjoint, non-adjacent and within the window"
  forall t: tap_t do
    list_in_order(list[t])
  endforall;

invariant "empty ranges are at the top and have no fields"
  forall t: tap_t do
    forall n: 0..N-1 do
      (list[t][n].len = 0 -> (isundefined(list[t][n].start) & isundefined(list[t][n].up)))
      & (list[t][n].len > 0 -> (!isundefined(list[t][n].start) & !isundefined(list[t][n].up)))
      & (n + 1 < N -> (list[t][n].len = 0 -> list[t][n+1].len = 0))
    endforall
  endforall;

invariant "every seen unit in the window is covered"
  forall t: tap_t do
    seen_covered(t)
  endforall;

invariant "every covered unit was seen or counted"
  forall t: tap_t do
    forall u: unit_t do
      covers(list[t], seq_of(u)) -> (seen[t][u] | counted[t][u])
    endforall
  endforall;

invariant "mark is the end of tap A's lowest range"
  list[0][0].len = 0
    ? mark = 0
    : (end_of(list[0][0].start, list[0][0].len) = 0
        ? mark = MARK_ZERO
        : mark = end_of(list[0][0].start, list[0][0].len));
