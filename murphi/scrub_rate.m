-- Scrub of gregale_fetch fed by a fixed-rate producer through the input FIFO, one rule per core clock edge

const
  -- map corner
  ROWS: 1;
  COLUMNS: 6;
  PAIRS: 3;
  WORDS: 3;
  PIXELS: 6;
  ADDRESSES: 2;

  -- producer: a word on every core edge but one in IDLE_SPACING, fixed phase
  IDLE_SPACING: 3;
  DEPTH: 2;

  -- bounds, each exact: one lower fails
  SLOT_LIMIT: 3;
  WITHHOLD_LIMIT: 1;
  STALE_LIMIT: 3 * (ADDRESSES + 1) * IDLE_SPACING - 1;

  -- entry ages in units of 8192 ticks, then the markers
  FRESH: 1;
  STALE: 2;
  EMPTY: 3;
  GARBAGE: 4;
  NEWER: 5;

type
  pixel_t: 0..PIXELS - 1;
  watch_t: 0..PIXELS;
  word_t: 0..WORDS - 1;
  address_t: 0..ADDRESSES - 1;
  bank_t: 0..7;
  half_t: 0..1;
  entry_t: 0..NEWER;
  stamp_t: 0..1;
  phase_t: 0..IDLE_SPACING - 1;
  kind_t: enum { IDLE, EVENT, SCRUB };
  data_t: array [word_t] of array [half_t] of entry_t;

  slot_t: record
    kind: kind_t;
    pixel: pixel_t;
    stamp: stamp_t;
    data: data_t;
  end;

  forward_t: record
    valid: boolean;
    pixel: pixel_t;
    written: entry_t;
    mate: entry_t;
  end;

var
  map: array [pixel_t] of entry_t;
  reference: array [pixel_t] of entry_t;
  f1: slot_t;
  f2: slot_t;
  f3: slot_t;
  forward: forward_t;
  read_address: address_t;
  pending: array [word_t] of array [half_t] of boolean;
  stuck: boolean;
  fifo: 0..DEPTH;
  phase: phase_t;
  counting: boolean;
  slots: 0..SLOT_LIMIT + 1;
  withheld_run: 0..WITHHOLD_LIMIT + 1;
  watched: watch_t;
  stale_cycles: 0..STALE_LIMIT + 1;

-- geometry

function row_of(p: pixel_t): 0..ROWS - 1;
begin
  return p / COLUMNS;
end;

function column_of(p: pixel_t): 0..COLUMNS - 1;
begin
  return p % COLUMNS;
end;

function word_of(p: pixel_t): word_t;
begin
  return row_of(p) * PAIRS + column_of(p) / 2;
end;

function half_of(p: pixel_t): half_t;
begin
  return column_of(p) % 2;
end;

function pixel_at(w: word_t; h: half_t): pixel_t;
begin
  return (w / PAIRS) * COLUMNS + (w % PAIRS) * 2 + h;
end;

function bank_of(w: word_t): bank_t;
begin
  return 2 * ((w / PAIRS) % 4) + (w % PAIRS) % 2;
end;

function address_of(w: word_t): address_t;
begin
  return ((w / PAIRS) / 4) * ((PAIRS + 1) / 2) + (w % PAIRS) / 2;
end;

function near(a: 0..COLUMNS; b: 0..COLUMNS): boolean;
begin
  return a <= b + 1 & b <= a + 1;
end;

function in_window(centre: pixel_t; q: pixel_t): boolean;
begin
  return near(row_of(centre), row_of(q)) & near(column_of(centre), column_of(q));
end;

function event_reads(centre: pixel_t; w: word_t): boolean;
begin
  return exists h: half_t do in_window(centre, pixel_at(w, h)) endexists;
end;

-- what F4 sees: distance from the event's own stamp, or empty

function effective(x: entry_t; stamp: stamp_t): 0..NEWER;
begin
  if x = EMPTY | x = GARBAGE then
    return x;
  endif;
  if x < stamp then
    return NEWER;
  endif;
  if x - stamp >= FRESH then
    return EMPTY;
  endif;
  return x - stamp;
end;

function absolute(d: entry_t; stamp: stamp_t): entry_t;
begin
  if d < FRESH then
    return d + stamp;
  endif;
  return d;
end;

function older(x: entry_t): entry_t;
begin
  if x < STALE then
    return x + 1;
  endif;
  return x;
end;

function any_pending(): boolean;
begin
  return exists w: word_t do exists h: half_t do pending[w][h] endexists endexists;
end;

procedure clear_slot(var s: slot_t);
begin
  s.kind := IDLE;
  undefine s.pixel;
  undefine s.stamp;
  undefine s.data;
end;

-- one core clock edge

procedure clock_edge(p: pixel_t);
var
  write_word: word_t;
  write_half: half_t;
  writing: boolean;
  scrub_slot: boolean;
  scrub_read: boolean;
  collision: boolean;
  load: boolean;
  withhold: boolean;
  pop: boolean;
  reads: array [word_t] of boolean;
  clearing: array [word_t] of boolean;
  written: array [word_t] of array [half_t] of boolean;
  found: data_t;
  resolved: entry_t;
  next_forward: forward_t;
begin
  -- the F1 event takes its pixel only when its read is sampled
  if f1.kind = EVENT then
    f1.pixel := p;
  endif;

  -- port B write-back of the F2 event
  writing := f2.kind = EVENT;
  if writing then
    write_word := word_of(f2.pixel);
    write_half := half_of(f2.pixel);
  endif;
  for w: word_t do
    for h: half_t do
      written[w][h] := writing & w = write_word & h = write_half;
    endfor;
  endfor;

  -- scrub read, one in flight
  scrub_slot := f1.kind = IDLE;
  scrub_read := scrub_slot & f2.kind != SCRUB & f3.kind != SCRUB;
  collision := writing & address_of(write_word) = read_address;

  -- clears: port B of the bank free and no event read of the word sampled
  for w: word_t do
    reads[w] := f1.kind = EVENT & event_reads(f1.pixel, w);
    clearing[w] := (pending[w][0] | pending[w][1])
                 & !(writing & bank_of(w) = bank_of(write_word))
                 & !reads[w];
  endfor;

  -- pop withheld for a colliding read, or for a stuck clear whose bank is written now
  withhold := scrub_slot
            & ((scrub_read & collision)
               | (stuck & exists w: word_t do exists h: half_t do
                    pending[w][h] & writing & bank_of(w) = bank_of(write_word) & !written[w][h]
                  endexists endexists));

  -- port A data, wrong in both halves where the word is written or cleared
  undefine found;
  for w: word_t do
    if reads[w] | (scrub_read & address_of(w) = read_address) then
      for h: half_t do
        if (writing & w = write_word) | clearing[w] then
          assert f1.kind = EVENT | collision "scrub read meets a write it does not see";
          found[w][h] := GARBAGE;
        elsif f1.kind = EVENT then
          found[w][h] := effective(map[pixel_at(w, h)], f1.stamp);
        else
          found[w][h] := map[pixel_at(w, h)];
        endif;
      endfor;
    endif;
  endfor;

  -- F3 resolve with forwarding from the previous slot
  next_forward.valid := false;
  undefine next_forward.pixel;
  undefine next_forward.written;
  undefine next_forward.mate;
  if f3.kind = EVENT then
    for q: pixel_t do
      if in_window(f3.pixel, q) then
        if forward.valid & word_of(q) = word_of(forward.pixel) then
          if q = forward.pixel then
            resolved := effective(forward.written, f3.stamp);
          else
            resolved := effective(forward.mate, f3.stamp);
          endif;
        else
          resolved := f3.data[word_of(q)][half_of(q)];
        endif;
        assert resolved = effective(reference[q], f3.stamp) "F3 window differs from the map";
        if word_of(q) = word_of(f3.pixel) & q != f3.pixel then
          next_forward.mate := absolute(resolved, f3.stamp);
        endif;
      endif;
    endfor;
    next_forward.valid := true;
    next_forward.pixel := f3.pixel;
    next_forward.written := f3.stamp;
    reference[f3.pixel] := f3.stamp;
  endif;

  -- clears and the write-back land
  for w: word_t do
    if clearing[w] then
      for h: half_t do
        if pending[w][h] then
          assert map[pixel_at(w, h)] = STALE "clear hits an entry that is not stale";
          map[pixel_at(w, h)] := EMPTY;
          pending[w][h] := false;
        endif;
      endfor;
    endif;
  endfor;
  if writing then
    map[f2.pixel] := f2.stamp;
  endif;

  -- a pixel written on the clear word is never cleared
  for w: word_t do
    for h: half_t do
      if written[w][h] then
        pending[w][h] := false;
      endif;
    endfor;
  endfor;

  -- F3 check: the next address is taken only once every clear is out
  load := f3.kind = SCRUB & !any_pending();
  if counting & scrub_slot & slots <= SLOT_LIMIT then
    slots := slots + 1;
  endif;
  if load then
    assert slots <= SLOT_LIMIT "scrub slots per address";
    counting := true;
    for w: word_t do
      if address_of(w) = read_address then
        for h: half_t do
          pending[w][h] := f3.data[w][h] = STALE & !written[w][h];
        endfor;
      endif;
    endfor;
    read_address := (read_address + 1) % ADDRESSES;
    slots := 0;
    stuck := false;
  else
    stuck := any_pending() & (stuck | !writing);
  endif;

  -- stages advance
  forward := next_forward;
  f3 := f2;
  f2 := f1;
  f2.data := found;
  if scrub_read & !collision then
    f2.kind := SCRUB;
  endif;

  -- FIFO pop, and the producer's word for this edge
  pop := fifo > 0 & !withhold;
  clear_slot(f1);
  if pop then
    f1.kind := EVENT;
    f1.stamp := 0;
    fifo := fifo - 1;
  endif;
  if phase != 0 then
    assert fifo < DEPTH "FIFO overflow";
    fifo := fifo + 1;
  endif;
  phase := (phase + 1) % IDLE_SPACING;

  -- bookkeeping for the bounds
  if withhold & withheld_run <= WITHHOLD_LIMIT then
    withheld_run := withheld_run + 1;
  elsif !withhold then
    withheld_run := 0;
  endif;
  if watched != PIXELS then
    if stale_cycles <= STALE_LIMIT then
      stale_cycles := stale_cycles + 1;
    endif;
    assert stale_cycles <= STALE_LIMIT "stale entry cleared in time";
    if map[watched] != STALE then
      watched := PIXELS;
      stale_cycles := 0;
    endif;
  endif;
end;

-- time base advances by one unit

procedure age_slot(var s: slot_t);
begin
  if s.kind = EVENT then
    s.stamp := s.stamp + 1;
  endif;
  if s.kind = SCRUB then
    for w: word_t do
      for h: half_t do
        if !isundefined(s.data[w][h]) then
          s.data[w][h] := older(s.data[w][h]);
        endif;
      endfor;
    endfor;
  endif;
end;

-- The reference map drops what no in-flight event can see as fresh any more.
procedure tick();
begin
  for q: pixel_t do
    map[q] := older(map[q]);
    reference[q] := older(reference[q]);
    if reference[q] = STALE then
      reference[q] := EMPTY;
    endif;
  endfor;
  if f1.kind = EVENT then
    f1.stamp := 1;
  endif;
  age_slot(f2);
  age_slot(f3);
  if forward.valid then
    forward.written := older(forward.written);
    forward.mate := older(forward.mate);
  endif;
end;

-- the producer's phase is free
ruleset start: phase_t do
  startstate
  begin
    for q: pixel_t do
      map[q] := EMPTY;
      reference[q] := EMPTY;
    endfor;
    clear_slot(f1);
    clear_slot(f2);
    clear_slot(f3);
    forward.valid := false;
    undefine forward.pixel;
    undefine forward.written;
    undefine forward.mate;
    read_address := 0;
    for w: word_t do
      for h: half_t do
        pending[w][h] := false;
      endfor;
    endfor;
    stuck := false;
    fifo := 0;
    phase := start;
    counting := false;
    slots := 0;
    withheld_run := 0;
    watched := PIXELS;
    stale_cycles := 0;
  end;
end;

-- stream: p is the pixel of the event in F1
ruleset p: pixel_t do
  rule "clock edge"
    f1.kind = EVENT | p = 0
  ==>
  begin
    clock_edge(p);
  end;
end;

-- An in-flight event sees at most one step of the time base. A step can start the count
-- for one entry that turns stale at it, and time stands until that entry is cleared.
ruleset watch: watch_t do
  rule "tick"
    !(f1.kind = EVENT & f1.stamp = 1)
    & !(f2.kind = EVENT & f2.stamp = 1)
    & !(f3.kind = EVENT & f3.stamp = 1)
    & watched = PIXELS
    & (watch = PIXELS | map[watch] = FRESH)
  ==>
  begin
    tick();
    if watch != PIXELS then
      watched := watch;
    endif;
  end;
end;

invariant "scrub slots per address"
  slots <= SLOT_LIMIT;

invariant "pops resume"
  withheld_run <= WITHHOLD_LIMIT;
