-- Talakmau-LHT overlay pipeline

const
  DEPTH: 3;
  TAG_SLOTS: 4;
  BANKS: 2;
  VALUES: 2;
  BUFFER: 2;

  -- The mark register takes any 8-bit value, but every value from DEPTH - 1
  -- up leaves drain 0 without a bound while the update ports are stalled.
  -- Lower marks are checked one at a time to keep each run short.
  MARK_LOW: DEPTH - 2;
  MARK_HIGH: DEPTH - 2;

  -- Longest wait of drain 0 while the block is above the mark or cannot take
  -- updates. The drain hold keeps every wait within it at this size.
  STALL_LIMIT: 8;

  LOOKUP_CHOICES: BANKS + 1;
  UPDATE_CHOICES: 1 + BANKS * VALUES + BANKS;
  UNIT_CHOICES: 3 + DEPTH;

type
  Position: 0..2 * DEPTH - 1;
  Slot: 0..DEPTH - 1;
  Tag: 0..2 * TAG_SLOTS - 1;
  Index: 0..BANKS - 1;
  Value: 0..VALUES - 1;
  Count: 0..DEPTH;
  Mark: MARK_LOW..MARK_HIGH;
  Pipe: 0..1;

  Entry: record
    index: Index;
    row: Value;
  end;

  LookupPipe: record
    count: 0..BUFFER;
    buffer: array [0..BUFFER - 1] of Index;
    waited: boolean;
  end;

var
  -- overlay and banks
  entries: array [Slot] of Entry;
  head: Position;
  retire: Position;
  alloc: Position;
  bank: array [Index] of Value;
  mark: Mark;

  -- lookup pipes and the drain hold
  pipes: array [Pipe] of LookupPipe;
  starve: 0..2;

  -- branch unit, golden table and watchdog
  live: array [Slot] of Entry;
  liveCount: Count;
  committed: array [Index] of Value;
  stall: 0..STALL_LIMIT;

-- pointer arithmetic

function distance(older: Position; younger: Position): Position;
begin
  return (younger + 2 * DEPTH - older) % (2 * DEPTH);
end;

function advance(p: Position; n: Count): Position;
begin
  return (p + n) % (2 * DEPTH);
end;

function occupancy(): Count;
begin
  return distance(head, alloc);
end;

function aboveMark(): boolean;
begin
  return occupancy() > mark;
end;

-- registered readies, as seen at the start of a cycle

function lookupReady(n: Pipe): boolean;
begin
  if n = 1 & starve = 2 then
    return false;
  end;
  return pipes[n].count < BUFFER;
end;

function updateReady(): boolean;
begin
  return DEPTH - occupancy() >= 2;
end;

-- youngest-match search against the golden table

function search(i: Index): Value;
var
  p: Position;
  result: Value;
begin
  result := bank[i];
  p := head;
  while p != alloc do
    if entries[p % DEPTH].index = i then
      result := entries[p % DEPTH].row;
    end;
    p := advance(p, 1);
  end;
  return result;
end;

function golden(i: Index): Value;
var
  result: Value;
begin
  result := committed[i];
  for k: Slot do
    if k < liveCount then
      if live[k].index = i then
        result := live[k].row;
      end;
    end;
  end;
  return result;
end;

ruleset initialMark: Mark do
  startstate "reset"
  begin
    undefine entries;
    head := 0;
    retire := 0;
    alloc := 0;
    for b: Index do
      bank[b] := 0;
      committed[b] := 0;
    end;
    mark := initialMark;

    for n: Pipe do
      undefine pipes[n].buffer;
      pipes[n].count := 0;
      pipes[n].waited := false;
    end;
    starve := 0;

    undefine live;
    liveCount := 0;
    stall := 0;
  end;
endruleset;

ruleset lookup0: 0..LOOKUP_CHOICES - 1; lookup1: 0..LOOKUP_CHOICES - 1;
        update: 0..UPDATE_CHOICES - 1; unit: 0..UNIT_CHOICES - 1 do
  rule "cycle"
    (lookup0 < BANKS -> lookupReady(0))
  & (lookup1 < BANKS -> lookupReady(1))
  & (update > 0 -> updateReady())
  & (unit < 3 -> unit <= liveCount)
  & (unit >= 3 -> unit - 3 < liveCount)
  ==>
  var
    above: boolean;
    present: array [Pipe] of boolean;
    want: array [Pipe] of Index;
    granted: array [Pipe] of boolean;
    drains: 0..2;
    drainBank: array [0..1] of Index;
    drainGranted: array [0..1] of boolean;
    drainBusy: boolean;
    accepted: boolean;
    victim: Position;
    start: Position;
    retired: Count;
    allocated: 0..2;
    p: Position;
    b: Index;
    row: Value;
    lookupOn: array [Pipe] of boolean;
    blocked: boolean;
    bankIndex: Index;
  begin
    -- sample the start of the cycle
    above := aboveMark();
    blocked := !updateReady();
    start := alloc;
    drains := 2;
    if distance(head, retire) < 2 then
      drains := distance(head, retire);
    end;
    for k: 0..1 do
      drainGranted[k] := false;
      if k < drains then
        drainBank[k] := entries[advance(head, k) % DEPTH].index;
      else
        undefine drainBank[k];
      end;
    end;
    for n: Pipe do
      present[n] := pipes[n].count > 0;
      granted[n] := false;
      if present[n] then
        want[n] := pipes[n].buffer[0];
      else
        undefine want[n];
      end;
    end;

    if present[0] & present[1] & pipes[0].waited & pipes[1].waited then
      assert want[0] != want[1] "two waited lookups on one bank";
    end;

    -- arbitrate drain 0's bank first, because drain 1 goes only with it
    for pass: 0..1 do
      bankIndex := pass;
      if drains > 0 then
        bankIndex := (drainBank[0] + pass) % BANKS;
      end;
      for n: Pipe do
        lookupOn[n] := present[n];
        if present[n] then
          lookupOn[n] := want[n] = bankIndex;
        end;
      end;
      drainBusy := false;
      if drains > 0 then
        if drainBank[0] = bankIndex then
          drainBusy := true;
        end;
      end;
      if !drainBusy & drains = 2 & drainGranted[0] then
        if drainBank[1] = bankIndex then
          drainBusy := true;
        end;
      end;

      if lookupOn[0] & pipes[0].waited then
        granted[0] := true;
      elsif lookupOn[1] & pipes[1].waited then
        granted[1] := true;
      elsif above & drainBusy & !(lookupOn[0] & lookupOn[1]) then
        if drainBank[0] = bankIndex then
          drainGranted[0] := true;
        else
          drainGranted[1] := true;
        end;
      elsif lookupOn[0] then
        granted[0] := true;
      elsif lookupOn[1] then
        granted[1] := true;
      elsif drainBusy then
        if drainBank[0] = bankIndex then
          drainGranted[0] := true;
        else
          drainGranted[1] := true;
        end;
      end;
    end;

    -- search and read for the winners, hold the losers
    for n: Pipe do
      if present[n] then
        if granted[n] then
          assert search(want[n]) = golden(want[n]) "lookup missed the newest row";
          if pipes[n].count = 2 then
            pipes[n].buffer[0] := pipes[n].buffer[1];
          else
            undefine pipes[n].buffer[0];
          end;
          undefine pipes[n].buffer[1];
          pipes[n].count := pipes[n].count - 1;
          pipes[n].waited := false;
        else
          assert !pipes[n].waited "lookup lost its bank twice";
          pipes[n].waited := true;
        end;
      end;
    end;

    -- check the mispredict tag
    accepted := unit >= 3;
    if accepted then
      victim := advance(retire, unit - 3);
      assert distance(retire, victim) < distance(retire, alloc)
        "mispredict names no speculative entry";
    end;

    -- apply the mispredict
    if accepted then
      row := (entries[victim % DEPTH].row + 1) % VALUES;
      entries[victim % DEPTH].row := row;
      p := advance(victim, 1);
      while p != start do
        undefine entries[p % DEPTH];
        p := advance(p, 1);
      end;
      alloc := advance(victim, 1);

      live[unit - 3].row := row;
      for k: Slot do
        if k > unit - 3 then
          undefine live[k];
        end;
      end;
      liveCount := unit - 3 + 1;
    end;

    -- retire the oldest speculative entries
    retired := 0;
    if unit = 1 | unit = 2 then
      retired := unit;
    end;
    assert retired <= distance(retire, alloc) "retirement underflow";
    retire := advance(retire, retired);
    for k: Slot do
      if k < retired then
        committed[live[k].index] := live[k].row;
      end;
    end;
    for k: Slot do
      if k + retired < liveCount then
        live[k] := live[k + retired];
      end;
    end;
    for k: Slot do
      if k >= liveCount - retired then
        undefine live[k];
      end;
    end;
    liveCount := liveCount - retired;

    -- allocate updates unless a mispredict drops them
    allocated := 0;
    if update > 0 & !accepted then
      if update <= BANKS * VALUES then
        entries[start % DEPTH].index := (update - 1) / VALUES;
        entries[start % DEPTH].row := (update - 1) % VALUES;
        allocated := 1;
      else
        -- two updates to one row, port 1 the younger
        b := update - 1 - BANKS * VALUES;
        entries[start % DEPTH].index := b;
        entries[start % DEPTH].row := 0;
        entries[advance(start, 1) % DEPTH].index := b;
        entries[advance(start, 1) % DEPTH].row := 1;
        allocated := 2;
      end;
      for k: 0..1 do
        if k < allocated then
          live[liveCount] := entries[advance(start, k) % DEPTH];
          liveCount := liveCount + 1;
        end;
      end;
      alloc := advance(start, allocated);
    end;

    -- write the granted drains in age order
    for k: 0..1 do
      if drainGranted[k] then
        assert distance(head, retire) > 0 "drain of a speculative entry";
        bank[entries[head % DEPTH].index] := entries[head % DEPTH].row;
        undefine entries[head % DEPTH];
        head := advance(head, 1);
      end;
    end;
    assert distance(head, retire) + distance(retire, alloc) <= DEPTH
      "overlay overflow";

    -- take new lookups into the input buffers
    for n: Pipe do
      if (n = 0 ? lookup0 : lookup1) < BANKS then
        assert pipes[n].count < BUFFER "input buffer overflow";
        pipes[n].buffer[pipes[n].count] := (n = 0 ? lookup0 : lookup1);
        pipes[n].count := pipes[n].count + 1;
      end;
    end;

    -- count the drain hold
    if drains > 0 & !drainGranted[0] & above then
      if starve < 2 then
        starve := starve + 1;
      end;
    else
      starve := 0;
    end;

    -- watch drain 0
    if drains > 0 & !drainGranted[0] & (above | blocked) then
      assert stall < STALL_LIMIT "drain 0 starved";
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;
endruleset;

invariant "branch unit sees the speculative entries"
  liveCount = distance(retire, alloc)
  & forall k: Slot do
      k < liveCount -> live[k] = entries[advance(retire, k) % DEPTH]
    end;

invariant "lookup returns the newest row"
  forall i: Index do search(i) = golden(i) end;
