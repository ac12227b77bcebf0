-- SIZES
const
  COLS : 2;
  ROWS : 2;
  WINDOW : 1;                  -- rows with exact bits
  FRAMES : 3;
  ENTRIES : 2;                 -- tracking table entries
  MAX_LINES : 1;
  TILES : COLS * ROWS;

-- FAULT SWITCHES
  FAULT_COUNT_AT_ISSUE : false;
  FAULT_EARLY_FRAME_START : false;
  SENDER_INTERLEAVES : false;
  CHECK_MONOTONIC : false;

type
  FrameIndex : 0..FRAMES-1;
  FrameNumber : 0..15;
  Parity : 0..1;
  TileIndex : 0..TILES-1;
  Col : 0..COLS-1;
  Row : 0..ROWS-1;
  RowBase : 0..ROWS;
  WindowSlot : 0..WINDOW-1;
  Entry : 0..ENTRIES-1;
  TileCount : 0..TILES;
  Lines : 1..MAX_LINES;
  WriteCount : 0..MAX_LINES+1;

  TileState : enum { UNSENT, IN_SLICE, TRACKED, WRITTEN };

  Tile : record
    state : TileState;
    entry : Entry;
    writes : WriteCount;
    issued : WriteCount;
    answered : WriteCount;
    applied : boolean;         -- release has reached the bitmap
    in_window : boolean;       -- applied while its row had bits
    seen_released : boolean;
  end;

  TrackEntry : record
    valid : boolean;
    frame : FrameIndex;
    tile : TileIndex;
    count : WriteCount;
  end;

var
  -- SOURCE AND ROUTER
  source_next : array [FrameIndex] of TileCount;
  head_valid : boolean;
  head_frame : FrameIndex;
  head_tile : TileIndex;
  armed : array [Parity] of boolean;
  active_set : array [Parity] of FrameNumber;   -- frame whose addresses the set holds

  -- TRACKING AND RELEASE
  track : array [Entry] of TrackEntry;
  pending_valid : boolean;
  pending_frame : FrameIndex;
  pending_tile : TileIndex;

  -- BITMAP
  started : boolean;
  newest : FrameNumber;
  base : RowBase;
  bits : array [WindowSlot] of array [Col] of boolean;
  row_count : array [WindowSlot] of 0..COLS;
  frame_count : TileCount;
  retiring_base : RowBase;
  retiring_left : TileCount;

  -- GROUND TRUTH
  tile : array [FrameIndex] of array [TileIndex] of Tile;
  frame_started : array [FrameIndex] of boolean;

-- HELPERS
function col_of(t : TileIndex) : Col;
begin
  return t % COLS;
end;

function row_of(t : TileIndex) : Row;
begin
  return t / COLS;
end;

-- The sender finishes a frame before it sends the next one.
function may_send(k : FrameIndex) : boolean;
begin
  if source_next[k] = TILES then
    return false;
  end;
  if k >= 1 then
    if source_next[k-1] = 0 then
      return false;
    end;
    if !SENDER_INTERLEAVES & source_next[k-1] < TILES then
      return false;
    end;
  end;
  if k >= 2 then
    if source_next[k-2] < TILES then
      return false;
    end;
  end;
  return true;
end;

function starts_frame(p : Parity) : boolean;
begin
  return !started | p != newest % 2;
end;

function free_entry() : boolean;
begin
  return exists e : Entry do !track[e].valid endexists;
end;

function frame_done(k : FrameIndex) : boolean;
begin
  return forall t : TileIndex do tile[k][t].state = WRITTEN & tile[k][t].applied endforall;
end;

function all_done() : boolean;
begin
  return !head_valid & !pending_valid
       & forall k : FrameIndex do frame_done(k) endforall;
end;

function answer(f : FrameNumber; x : Col; y : Row) : boolean;
var
  d : FrameNumber;
begin
  if !started then
    return false;
  end;
  d := (newest + 16 - f) % 16;
  if d = 0 then
    if frame_count = TILES then
      return true;
    end;
    if y < base then
      return true;
    end;
    if y >= base + WINDOW then
      return false;
    end;
    return bits[y % WINDOW][x];
  end;
  if d = 1 then
    if retiring_left = 0 then
      return true;
    end;
    return y < retiring_base;
  end;
  return d <= 8;
end;

procedure reset_state();
begin
  for k : FrameIndex do
    source_next[k] := 0;
    frame_started[k] := false;
    for t : TileIndex do
      tile[k][t].state := UNSENT;
      undefine tile[k][t].entry;
      undefine tile[k][t].writes;
      undefine tile[k][t].issued;
      undefine tile[k][t].answered;
      tile[k][t].applied := false;
      tile[k][t].in_window := false;
      tile[k][t].seen_released := false;
    end;
  end;
  head_valid := false;
  undefine head_frame;
  undefine head_tile;
  -- frames 14 and 15 count as complete after reset
  for p : Parity do
    armed[p] := false;
    active_set[p] := 14 + p;
  end;
  for e : Entry do
    track[e].valid := false;
    undefine track[e].frame;
    undefine track[e].tile;
    undefine track[e].count;
  end;
  pending_valid := false;
  undefine pending_frame;
  undefine pending_tile;
  started := false;
  newest := 15;
  base := 0;
  for s : WindowSlot do
    row_count[s] := 0;
    for x : Col do
      bits[s][x] := false;
    end;
  end;
  frame_count := 0;
  retiring_base := 0;
  retiring_left := 0;
end;

startstate "reset"
  reset_state();
end;

-- INGEST
ruleset k : FrameIndex do
  rule "port accepts next tile"
    !head_valid & may_send(k)
  ==>
  begin
    head_valid := true;
    head_frame := k;
    head_tile := source_next[k];
    source_next[k] := source_next[k] + 1;
  end;
end;

-- Arming is only interleaved while a frame start waits, because earlier arming
-- changes nothing else in this model.
ruleset p : Parity do
  rule "software arms frame set"
    !armed[p] & head_valid & head_frame % 2 = p & starts_frame(p)
  ==>
  begin
    armed[p] := true;
  end;
end;

rule "router passes head"
  head_valid
  & (!starts_frame(head_frame % 2)
     | ((retiring_left = 0 | FAULT_EARLY_FRAME_START) & armed[head_frame % 2]))
==>
var
  p : Parity;
begin
  p := head_frame % 2;
  if !starts_frame(p) then
    assert head_frame = newest "block taken for the newest frame belongs to another frame";
  else
    assert head_frame = (newest + 1) % 16 "frame start taken by a block of another frame";
    if started then
      retiring_base := base;
      retiring_left := TILES - frame_count;
    end;
    if head_frame >= 1 then
      for t : TileIndex do
        tile[head_frame - 1][t].in_window := false;
      end;
    end;
    started := true;
    newest := head_frame;
    frame_started[head_frame] := true;
    base := 0;
    frame_count := 0;
    for s : WindowSlot do
      row_count[s] := 0;
      for x : Col do
        bits[s][x] := false;
      end;
    end;
    armed[p] := false;
    active_set[p] := head_frame;
  end;
  tile[head_frame][head_tile].state := IN_SLICE;
  head_valid := false;
  undefine head_frame;
  undefine head_tile;
end;

-- DESCRIPTOR AND WRITES
ruleset k : FrameIndex; t : TileIndex; lines : Lines do
  rule "write merge takes descriptor"
    tile[k][t].state = IN_SLICE & free_entry()
  ==>
  var
    e : Entry;
  begin
    e := 0;
    while track[e].valid do
      e := e + 1;
    end;
    track[e].valid := true;
    track[e].frame := k;
    track[e].tile := t;
    if FAULT_COUNT_AT_ISSUE then
      track[e].count := 0;
    else
      track[e].count := lines + 1;
    end;
    tile[k][t].state := TRACKED;
    tile[k][t].entry := e;
    tile[k][t].writes := lines + 1;
    tile[k][t].issued := 0;
    tile[k][t].answered := 0;
  end;
end;

ruleset k : FrameIndex; t : TileIndex do
  rule "write issued"
    tile[k][t].state = TRACKED & tile[k][t].issued < tile[k][t].writes
  ==>
  var
    e : Entry;
  begin
    e := tile[k][t].entry;
    tile[k][t].issued := tile[k][t].issued + 1;
    if FAULT_COUNT_AT_ISSUE then
      assert track[e].valid "write issued on a free ID";
      track[e].count := track[e].count + 1;
    end;
  end;

  rule "B response"
    tile[k][t].state = TRACKED & tile[k][t].answered < tile[k][t].issued
    & !(track[tile[k][t].entry].valid & track[tile[k][t].entry].count = 1 & pending_valid)
  ==>
  var
    e : Entry;
  begin
    e := tile[k][t].entry;
    if !track[e].valid then
      error "B response for a free ID";
    end;
    if track[e].frame != k | track[e].tile != t then
      error "B response counted against another tile";
    end;
    assert track[e].count > 0 "B response for an ID with no write outstanding";
    track[e].count := track[e].count - 1;
    tile[k][t].answered := tile[k][t].answered + 1;
    if track[e].count = 0 then
      pending_valid := true;
      pending_frame := k;
      pending_tile := t;
      track[e].valid := false;
      undefine track[e].frame;
      undefine track[e].tile;
      undefine track[e].count;
    end;
    if tile[k][t].answered = tile[k][t].writes then
      tile[k][t].state := WRITTEN;
      undefine tile[k][t].entry;
      undefine tile[k][t].writes;
      undefine tile[k][t].issued;
      undefine tile[k][t].answered;
    end;
  end;
end;

-- BITMAP
rule "bitmap applies release"
  pending_valid
==>
var
  p : Parity;
  x : Col;
  y : Row;
begin
  p := pending_frame % 2;
  x := col_of(pending_tile);
  y := row_of(pending_tile);
  assert !tile[pending_frame][pending_tile].applied "tile released twice";
  if started & p = newest % 2 then
    assert pending_frame = newest "release taken for the newest frame belongs to another frame";
    if y >= base & y < base + WINDOW then
      assert !bits[y % WINDOW][x] "bit set twice";
      bits[y % WINDOW][x] := true;
      row_count[y % WINDOW] := row_count[y % WINDOW] + 1;
      tile[pending_frame][pending_tile].in_window := true;
    end;
    frame_count := frame_count + 1;
  elsif started & retiring_left > 0 then
    assert pending_frame + 1 = newest "release taken for the retiring frame belongs to another frame";
    retiring_left := retiring_left - 1;
  else
    error "release that no frame expects";
  end;
  tile[pending_frame][pending_tile].applied := true;
  pending_valid := false;
  undefine pending_frame;
  undefine pending_tile;
end;

rule "bitmap advances base row"
  started & base < ROWS & row_count[base % WINDOW] = COLS
==>
begin
  row_count[base % WINDOW] := 0;
  for x : Col do
    bits[base % WINDOW][x] := false;
  end;
  base := base + 1;
end;

-- STATUS QUERY
ruleset f : FrameNumber; t : TileIndex do
  rule "status query"
    f <= FRAMES | f >= 14
  ==>
  var
    released : boolean;
  begin
    released := answer(f, col_of(t), row_of(t));
    if f < FRAMES then
      if released & tile[f][t].state != WRITTEN then
        error "query answers released before every write has its response";
      end;
      if !released & frame_started[f] & frame_done(f) then
        error "query answers not released for a complete frame";
      end;
      if !released & started & f = newest & tile[f][t].in_window then
        error "query answers not released for a tile released in the window";
      end;
      if CHECK_MONOTONIC then
        if !released & tile[f][t].seen_released then
          error "query answer went back to not released";
        end;
        if released then
          tile[f][t].seen_released := true;
        end;
      end;
    end;
  end;
end;

-- RESTART
rule "all frames released, start again"
  all_done()
==>
begin
  reset_state();
end;

-- PROPERTIES
invariant "newest frame number follows the source"
  started -> (newest < FRAMES & frame_started[newest]);

invariant "an ID in use is owned by exactly one tile"
  forall k : FrameIndex do forall t : TileIndex do
    tile[k][t].state = TRACKED ->
      (track[tile[k][t].entry].valid
       & track[tile[k][t].entry].frame = k & track[tile[k][t].entry].tile = t)
  endforall endforall;

invariant "a tile in flight finds its frame in the active set"
  forall k : FrameIndex do forall t : TileIndex do
    (tile[k][t].state != UNSENT & !tile[k][t].applied) -> active_set[k % 2] = k
  endforall endforall;

