-- SIZES
const
  QUEUE_DEPTH : 2;
  SLOTS : 3;
  SHARE0 : 2;                  -- context 1 holds SLOTS - SHARE0
  BLOCKS : 2;                  -- blocks per tile
  TILES0 : 4;                  -- tile instances sent by context 0
  TILES1 : 2;                  -- tile instances sent by context 1
  CHOICES : TILES0 * BLOCKS + 1;
  CHOICES1 : TILES1 * BLOCKS;

-- FAULT SWITCHES
  FAULT_LATE_ALLOCATION : false;
  FAULT_SHARE_STALLS_STAGE : false;
  STALE_SLOT_OUTSIDE_LIMIT : false;
  OVER_SHARE : true;           -- context 0 may open one tile more than its share

type
  Port : 0..1;
  Slot : 0..SLOTS-1;
  Block : 0..BLOCKS-1;
  Instance : 0..TILES0-1;
  Parity : 0..1;
  Coord : 0..1;
  Credit : 0..QUEUE_DEPTH;
  Depth : 0..QUEUE_DEPTH;
  Choice : 0..CHOICES;          -- 0 idle, 1..CHOICES-1 a block, CHOICES the purge
  Choice1 : 0..CHOICES1;
  Pick : 0..SLOTS;              -- 0 holds the packer
  Mask : array [Block] of boolean;

  Kind : enum { BLOCK, PURGE };

  Transfer : record
    valid : boolean;
    kind : Kind;
    tile : Instance;
    block : Block;
  end;

  SlotState : enum { FREE, OPEN, WAITING, PACKING };

  TableSlot : record
    state : SlotState;
    ctx : Port;
    parity : Parity;
    coord : Coord;
    landed : Mask;
    fresh : boolean;            -- allocated in the previous cycle
    owner : Instance;           -- ground truth, not in the design
    stale : boolean;            -- reopened by a duplicate after release
  end;

  Source : record
    sent : array [Instance] of Mask;
    landed : array [Instance] of Mask;
    released : array [Instance] of boolean;
    duplicates : 0..1;
    purged : boolean;
    over : boolean;
  end;

var
  -- ROUTER AND QUEUES
  credit : array [Port] of Credit;
  credit_pulse : array [Port] of boolean;
  input : array [Port] of Transfer;
  queue : array [Port] of array [Depth] of Transfer;
  count : array [Port] of Depth;

  -- ARBITER AND TABLE
  last_port : Port;
  last_slot : Slot;
  last_valid : boolean;
  hold_valid : boolean;
  hold_port : Port;
  table : array [Slot] of TableSlot;
  packing : boolean;
  packing_slot : Slot;
  err : 0..3;

  -- GROUND TRUTH
  source : array [Port] of Source;

-- TILE INSTANCES
-- Context 0 sends frame A (tile 0, parity 0), frame B (tiles 0 and 1, parity 1),
-- the purge that starts frame C, and frame C (tile 0, parity 0).
-- Context 1 sends frame A (tiles 0 and 1, parity 0).
function tiles_of(n : Port) : 0..TILES0;
begin
  if n = 0 then return TILES0; else return TILES1; end;
end;

function parity_of(n : Port; i : Instance) : Parity;
begin
  if n = 0 & (i = 1 | i = 2) then return 1; else return 0; end;
end;

function coord_of(n : Port; i : Instance) : Coord;
begin
  if (n = 0 & i = 2) | (n = 1 & i = 1) then return 1; else return 0; end;
end;

function share_of(n : Port) : 0..SLOTS;
begin
  if n = 0 then return SHARE0; else return SLOTS - SHARE0; end;
end;

function all_sent(n : Port; i : Instance) : boolean;
begin
  return forall b : Block do source[n].sent[i][b] endforall;
end;

function none_sent(n : Port; i : Instance) : boolean;
begin
  return forall b : Block do !source[n].sent[i][b] endforall;
end;

function frame_b_started() : boolean;
begin
  return !none_sent(0, 1) | !none_sent(0, 2);
end;

function stale_slots(n : Port) : 0..SLOTS;
var
  c : 0..SLOTS;
begin
  c := 0;
  for s : Slot do
    if table[s].state != FREE & table[s].ctx = n & table[s].stale then
      c := c + 1;
    end;
  end;
  return c;
end;

-- Tiles that the source has opened and not finished, as the interface counts them.
function open_tiles(n : Port) : 0..TILES0 + SLOTS;
var
  c : 0..TILES0 + SLOTS;
begin
  c := 0;
  for i : Instance do
    if i < tiles_of(n) then
      if !none_sent(n, i) & !all_sent(n, i) then
        c := c + 1;
      end;
    end;
  end;
  -- A duplicate may reopen its tile after release, so it counts until the purge.
  if !STALE_SLOT_OUTSIDE_LIMIT & !source[n].purged then
    c := c + source[n].duplicates;
  end;
  return c;
end;

function may_open(n : Port) : boolean;
begin
  if open_tiles(n) < share_of(n) then
    return true;
  end;
  return OVER_SHARE & n = 0 & open_tiles(n) = share_of(n);
end;

-- Order of the source: every block of a frame before the next frame, a
-- duplicate only inside frame A, the purge once frame A is released.
function may_send(n : Port; c : Choice) : boolean;
var
  i : Instance;
  b : Block;
begin
  if c = 0 then
    return true;
  end;
  if c = CHOICES then
    return n = 0 & !source[0].purged & source[0].released[0]
         & all_sent(0, 1) & all_sent(0, 2);
  end;
  i := (c - 1) / BLOCKS;
  b := (c - 1) % BLOCKS;
  if i >= tiles_of(n) then
    return false;
  end;
  if source[n].sent[i][b] then
    if n != 0 | i != 0 | source[0].duplicates = 1 | frame_b_started() then
      return false;
    end;
    return may_open(0);
  end;
  if n = 0 & (i = 1 | i = 2) & !all_sent(0, 0) then
    return false;
  end;
  if n = 0 & i = 3 & !source[0].purged then
    return false;
  end;
  if none_sent(n, i) then
    return may_open(n);
  end;
  return true;
end;

function head(n : Port) : Transfer;
begin
  if count[n] > 0 then
    return queue[n][0];
  end;
  return input[n];
end;

function waiting(n : Port) : boolean;
begin
  return count[n] > 0 | input[n].valid;
end;

function held(n : Port) : 0..SLOTS;
var
  c : 0..SLOTS;
begin
  c := 0;
  for s : Slot do
    if table[s].state != FREE & table[s].ctx = n then
      c := c + 1;
    end;
  end;
  return c;
end;

function visible(s : Slot) : boolean;
begin
  return table[s].state != FREE & !(FAULT_LATE_ALLOCATION & table[s].fresh);
end;

-- Lookup: the matching slot, or SLOTS when none matches.
function lookup(n : Port; t : Transfer) : 0..SLOTS;
begin
  for s : Slot do
    if visible(s) & table[s].ctx = n & table[s].parity = parity_of(n, t.tile)
       & table[s].coord = coord_of(n, t.tile) then
      return s;
    end;
  end;
  return SLOTS;
end;

function ready(n : Port) : boolean;
var
  t : Transfer;
begin
  t := head(n);
  if !t.valid then
    return false;
  end;
  if t.kind = PURGE then
    return true;
  end;
  if lookup(n, t) < SLOTS then
    return true;
  end;
  return held(n) < share_of(n);
end;

function continues(n : Port) : boolean;
var
  t : Transfer;
begin
  t := head(n);
  if !last_valid | !t.valid then
    return false;
  end;
  if t.kind = PURGE then
    return false;
  end;
  return ready(n) & lookup(n, t) = last_slot;
end;

function done(n : Port) : boolean;
begin
  if !input[n].valid & count[n] = 0 & stale_slots(n) = 0
     & forall i : Instance do i >= tiles_of(n) | source[n].released[i] endforall then
    return n = 1 | source[0].purged;
  end;
  return false;
end;

procedure clear_transfer(var t : Transfer);
begin
  t.valid := false;
  undefine t.kind;
  undefine t.tile;
  undefine t.block;
end;

procedure free_slot(s : Slot);
begin
  table[s].state := FREE;
  undefine table[s].ctx;
  undefine table[s].parity;
  undefine table[s].coord;
  undefine table[s].landed;
  table[s].fresh := false;
  undefine table[s].owner;
  table[s].stale := false;
end;

procedure reset_state();
begin
  for n : Port do
    credit[n] := QUEUE_DEPTH;
    credit_pulse[n] := false;
    clear_transfer(input[n]);
    for d : Depth do
      clear_transfer(queue[n][d]);
    end;
    count[n] := 0;
    for i : Instance do
      for b : Block do
        source[n].sent[i][b] := false;
        source[n].landed[i][b] := false;
      end;
      source[n].released[i] := false;
    end;
    source[n].duplicates := 0;
    source[n].purged := false;
    source[n].over := false;
  end;
  last_port := 1;
  undefine last_slot;
  last_valid := false;
  hold_valid := false;
  undefine hold_port;
  for s : Slot do
    free_slot(s);
  end;
  packing := false;
  undefine packing_slot;
  err := 0;
end;

startstate "reset"
  reset_state();
end;

-- ONE CLOCK CYCLE
function may_pack(pick : Pick) : boolean;
begin
  if pick = 0 then
    return true;
  end;
  if packing then
    return pick = 1;
  end;
  return table[pick - 1].state = WAITING;
end;

-- The packer may take any complete slot, which covers the oldest-first order.
ruleset c0 : Choice; c1 : Choice1; pick : Pick do
  rule "clock"
    (c0 = 0 | credit[0] > 0) & (c1 = 0 | credit[1] > 0)
    & may_pack(pick) & may_send(0, c0) & may_send(1, c1)
  ==>
  var
    selected : Port;
    serve : boolean;
    t : Transfer;
    s : 0..SLOTS;
    popped : array [Port] of boolean;
    allocated : 0..SLOTS;
    go : boolean;
    choice : Choice;
    i : Instance;
    b : Block;
  begin
    -- ARBITER
    serve := false;
    if FAULT_SHARE_STALLS_STAGE & hold_valid then
      selected := hold_port;
      serve := true;
    elsif continues(last_port) then
      selected := last_port;
      serve := true;
    elsif (FAULT_SHARE_STALLS_STAGE & waiting(1 - last_port)) | ready(1 - last_port) then
      selected := 1 - last_port;
      serve := true;
    elsif (FAULT_SHARE_STALLS_STAGE & waiting(last_port)) | ready(last_port) then
      selected := last_port;
      serve := true;
    end;
    if !FAULT_SHARE_STALLS_STAGE then
      assert serve | (!ready(0) & !ready(1)) "arbiter idles with a ready head";
    end;

    -- LOOKUP AND TABLE UPDATE
    for n : Port do
      popped[n] := false;
    end;
    allocated := SLOTS;
    go := false;
    if serve then
      go := ready(selected);
      t := head(selected);
      if go & t.kind = BLOCK then
        s := lookup(selected, t);
      end;
    end;
    hold_valid := false;
    undefine hold_port;
    if serve then
      if !go then
        hold_valid := true;
        hold_port := selected;
      else
        popped[selected] := true;
        last_port := selected;
        if t.kind = PURGE then
          for x : Slot do
            if table[x].state = OPEN & table[x].ctx = selected & table[x].parity = 0 then
              assert table[x].stale "purge frees a slot of a frame still being written";
              free_slot(x);
              err := err + 1;
            end;
          end;
          last_valid := false;
          undefine last_slot;
        else
          if s < SLOTS then
            if table[s].owner != t.tile then
              error "block matches a slot of another tile instance";
            end;
            if table[s].state != OPEN | table[s].landed[t.block] then
              if !source[selected].landed[t.tile][t.block] then
                error "block that is no duplicate was dropped";
              end;
              err := err + 1;
            else
              table[s].landed[t.block] := true;
              source[selected].landed[t.tile][t.block] := true;
              if forall y : Block do table[s].landed[y] endforall then
                table[s].state := WAITING;
              end;
            end;
          else
            s := 0;
            while table[s].state != FREE do
              s := s + 1;
            end;
            table[s].state := OPEN;
            table[s].ctx := selected;
            table[s].parity := parity_of(selected, t.tile);
            table[s].coord := coord_of(selected, t.tile);
            for y : Block do
              table[s].landed[y] := (y = t.block);
            end;
            allocated := s;
            source[selected].landed[t.tile][t.block] := true;
            table[s].owner := t.tile;
            table[s].stale := source[selected].released[t.tile];
          end;
          last_valid := true;
          last_slot := s;
        end;
      end;
    end;
    if FAULT_LATE_ALLOCATION then
      for x : Slot do
        table[x].fresh := (x = allocated);
      end;
    end;

    -- PACKER
    if pick > 0 then
      if packing then
        source[table[packing_slot].ctx].released[table[packing_slot].owner] := true;
        free_slot(packing_slot);
        packing := false;
        undefine packing_slot;
      elsif table[pick - 1].state = WAITING then
        table[pick - 1].state := PACKING;
        packing := true;
        packing_slot := pick - 1;
      end;
    end;

    -- QUEUES AND CREDITS
    for n : Port do
      if popped[n] & count[n] > 0 then
        for d : Depth do
          if d + 1 < count[n] then
            queue[n][d] := queue[n][d + 1];
          end;
        end;
        count[n] := count[n] - 1;
        clear_transfer(queue[n][count[n]]);
        if input[n].valid then
          assert count[n] < QUEUE_DEPTH "queue overflow";
          queue[n][count[n]] := input[n];
          count[n] := count[n] + 1;
        end;
      elsif !popped[n] & input[n].valid then
        assert count[n] < QUEUE_DEPTH "queue overflow";
        queue[n][count[n]] := input[n];
        count[n] := count[n] + 1;
      end;
      clear_transfer(input[n]);
      if credit_pulse[n] then
        assert credit[n] < QUEUE_DEPTH "credit returned twice";
        credit[n] := credit[n] + 1;
      end;
      credit_pulse[n] := popped[n];
    end;

    -- SOURCES
    for n : Port do
      if n = 0 then choice := c0; else choice := c1; end;
      if choice = CHOICES then
        credit[n] := credit[n] - 1;
        input[n].valid := true;
        input[n].kind := PURGE;
        source[n].purged := true;
      elsif choice > 0 then
        credit[n] := credit[n] - 1;
        i := (choice - 1) / BLOCKS;
        b := (choice - 1) % BLOCKS;
        if (source[n].sent[i][b] | none_sent(n, i)) & open_tiles(n) >= share_of(n) then
          source[n].over := true;
        end;
        if source[n].sent[i][b] then
          source[n].duplicates := 1;
        end;
        source[n].sent[i][b] := true;
        input[n].valid := true;
        input[n].kind := BLOCK;
        input[n].tile := i;
        input[n].block := b;
      end;
    end;
  end;
end;

-- RESTART
rule "sources finished, start again"
  done(1) & (done(0) | source[0].over)
==>
begin
  reset_state();
end;

-- PROPERTIES
invariant "one slot per tile"
  forall x : Slot do forall y : Slot do
    (x < y & table[x].state != FREE & table[y].state != FREE)
    -> !(table[x].ctx = table[y].ctx & table[x].parity = table[y].parity
         & table[x].coord = table[y].coord)
  endforall endforall;

invariant "context within its share"
  forall n : Port do held(n) <= share_of(n) endforall;

invariant "error count matches duplicates"
  (done(0) & done(1)) -> err = source[0].duplicates;
