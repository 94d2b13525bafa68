-- Talakmau-LHT overlay at its ports

const
  DEPTH: 2;
  TAG_SLOTS: 4;
  EPOCHS: 5;
  ROWS: 2;
  VALUES: 2;

  -- One entry can be named by a mispredict from each branch of its fetch
  -- block, the youngest first, so a count above 1 is legal.
  BRANCHES: 2;

  -- Redirects in flight are capped here only to bound the states.
  REDIRECTS: 5;

  FAULTY_BRANCH_UNIT: true;
  FAULTY_PREDICTOR: true;

  NO_MISPREDICT: DEPTH * VALUES;
  MP_CHOICES: DEPTH * VALUES + 1 + 2 * TAG_SLOTS;

type
  Position: 0..2 * DEPTH - 1;
  Slot: 0..DEPTH - 1;
  Tag: 0..2 * TAG_SLOTS - 1;
  Index: 0..ROWS - 1;
  Value: 0..VALUES - 1;
  Epoch: 0..EPOCHS - 1;
  Count: 0..DEPTH;
  Budget: 0..BRANCHES;

  Entry: record
    index: Index;
    row: Value;
  end;

  Update: record
    valid: boolean;
    index: Index;
    row: Value;
    lag: Epoch;
    wrongPath: boolean;
  end;

  Branch: record
    tag: Tag;
    index: Index;
    row: Value;
    budget: Budget;
  end;

var
  -- block
  entries: array [Slot] of Entry;
  head: Position;
  retire: Position;
  alloc: Position;
  bank: array [Index] of Value;

  -- predictor
  redirects: 0..REDIRECTS;
  port: array [0..1] of Update;

  -- branch unit and golden table
  live: array [Slot] of Branch;
  liveCount: Count;
  committed: array [Index] of Value;

-- pointer arithmetic

function distance(older: Position; younger: Position): Position;
begin
  return (younger + 2 * DEPTH - older) % (2 * DEPTH);
end;

function advance(p: Position; n: Count): Position;
begin
  return (p + n) % (2 * DEPTH);
end;

function tagOf(p: Position): Tag;
begin
  return (p / DEPTH) * TAG_SLOTS + p % DEPTH;
end;

function namesSpeculative(t: Tag): boolean;
var
  p: Position;
begin
  if t % TAG_SLOTS >= DEPTH then
    return false;
  end;
  p := (t / TAG_SLOTS) * DEPTH + t % TAG_SLOTS;
  return distance(retire, p) < distance(retire, alloc);
end;

function positionOf(t: Tag): Position;
begin
  return (t / TAG_SLOTS) * DEPTH + t % TAG_SLOTS;
end;

function occupancy(): Count;
begin
  return distance(head, alloc);
end;

-- lookups

function lookup(i: Index): Value;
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

function liveTag(t: Tag): boolean;
begin
  for k: Slot do
    if k < liveCount then
      if live[k].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

-- branch unit functions

procedure retireLive(n: Count);
begin
  for k: Slot do
    if k < n then
      committed[live[k].index] := live[k].row;
    end;
  end;
  for k: Slot do
    if k + n < liveCount then
      live[k] := live[k + n];
    end;
  end;
  for k: Slot do
    if k >= liveCount - n then
      undefine live[k];
    end;
  end;
  liveCount := liveCount - n;
end;

procedure appendLive(p: Position; u: Update);
begin
  live[liveCount].tag := tagOf(p);
  live[liveCount].index := u.index;
  live[liveCount].row := u.row;
  live[liveCount].budget := BRANCHES;
  liveCount := liveCount + 1;
end;

procedure clearPort();
begin
  for n: 0..1 do
    undefine port[n];
    port[n].valid := false;
  end;
end;

startstate "reset"
begin
  undefine entries;
  head := 0;
  retire := 0;
  alloc := 0;
  for i: Index do
    bank[i] := 0;
    committed[i] := 0;
  end;

  redirects := 0;
  clearPort();

  undefine live;
  liveCount := 0;
end;

-- predictor offers a pair, port 1 only with port 0

-- An epoch is held as its distance behind the block's epoch, which is all
-- that the compare sees. The rows of wrong-path updates are fixed at 0 to
-- keep the state count down, because such an update must never be allocated.

ruleset index0: Index; row0: Value; index1: Index; row1: Value; pair: 0..2 do
  rule "offer updates"
    !port[0].valid & !port[1].valid & (pair != 2 | FAULTY_PREDICTOR)
  & (redirects > 0 | pair = 2 -> index0 + row0 + index1 + row1 = 0)
  ==>
  begin
    if pair != 2 then
      port[0].valid := true;
      port[0].index := index0;
      port[0].row := row0;
      port[0].lag := redirects % EPOCHS;
      port[0].wrongPath := redirects > 0;
    end;

    -- A lone port 1 update is a protocol error, so the ghost marks it as one
    -- that must be dropped.
    if pair != 0 then
      port[1].valid := true;
      port[1].index := index1;
      port[1].row := row1;
      port[1].lag := redirects % EPOCHS;
      port[1].wrongPath := redirects > 0 | pair = 2;
    end;
  end;
endruleset;

rule "redirect reaches predictor"
  redirects > 0
==>
begin
  redirects := redirects - 1;
end;

-- one core cycle: mispredict, updates, retirement, drains

ruleset mp: 0..MP_CHOICES - 1; retireCount: 0..2; drainCount: 0..2 do
  rule "cycle"
    -- legal mispredict on a live branch with budget left
    (mp < NO_MISPREDICT
       -> (mp / VALUES < liveCount & redirects < REDIRECTS))
  & (mp < NO_MISPREDICT
       -> (mp / VALUES < liveCount -> live[mp / VALUES].budget > 0))

    -- faulty mispredict on a tag that is not live
  & (mp > NO_MISPREDICT
       -> (FAULTY_BRANCH_UNIT & !liveTag(mp - NO_MISPREDICT - 1)))

    -- retirement within the branch unit view unless faulty
  & (retireCount <= (mp < NO_MISPREDICT ? mp / VALUES + 1 : liveCount)
       | FAULTY_BRANCH_UNIT)

    -- drains of retired entries, two only on different banks
  & drainCount <= distance(head, retire)
  & (drainCount = 2
       -> entries[head % DEPTH].index != entries[advance(head, 1) % DEPTH].index)
  ==>
  var
    ready: boolean;
    transfer: boolean;
    legal: boolean;
    accepted: boolean;
    victim: Position;
    start: Position;
    available: Count;
    retired: Count;
    allocated0: boolean;
    allocated1: boolean;
    squashEnd: Position;
    p: Position;
  begin
    -- sample the start of the cycle
    ready := DEPTH - occupancy() >= 2;
    transfer := ready & (port[0].valid | port[1].valid);
    start := alloc;
    legal := mp < NO_MISPREDICT;

    -- check the mispredict tag
    accepted := false;
    if legal then
      assert namesSpeculative(live[mp / VALUES].tag)
        "legal mispredict names no speculative entry";
      accepted := true;
      victim := positionOf(live[mp / VALUES].tag);
    elsif mp > NO_MISPREDICT then
      assert !namesSpeculative(mp - NO_MISPREDICT - 1)
        "faulty mispredict accepted";
    end;

    -- apply the mispredict
    if accepted then
      entries[victim % DEPTH].row := mp % VALUES;
      squashEnd := alloc;
      p := advance(victim, 1);
      while p != squashEnd do
        undefine entries[p % DEPTH];
        p := advance(p, 1);
      end;
      alloc := advance(victim, 1);

      live[mp / VALUES].row := mp % VALUES;
      live[mp / VALUES].budget := live[mp / VALUES].budget - 1;
      for k: Slot do
        if k > mp / VALUES then
          undefine live[k];
        end;
      end;
      liveCount := mp / VALUES + 1;
      redirects := redirects + 1;

      -- Every update still on the ports is younger than the branch.
      for n: 0..1 do
        if port[n].valid then
          port[n].lag := (port[n].lag + 1) % EPOCHS;
          port[n].wrongPath := true;
          port[n].index := 0;
          port[n].row := 0;
        end;
      end;
    end;

    -- handle the updates
    allocated0 := false;
    allocated1 := false;
    if transfer & !accepted then
      allocated0 := port[0].valid & port[0].lag = 0;
      allocated1 := allocated0 & port[1].valid & port[1].lag = 0;
    end;
    if transfer then
      for n: 0..1 do
        if port[n].valid then
          if n = 0 ? allocated0 : allocated1 then
            assert !port[n].wrongPath "wrong-path update allocated";
          else
            assert port[n].wrongPath "right-path update dropped";
          end;
        end;
      end;
    end;

    -- retire from what the mispredict left
    available := distance(retire, alloc);
    retired := retireCount;
    if retireCount > available then
      retired := available;
    end;
    assert (retireCount > liveCount) = (retireCount > available)
      "branch unit and block disagree on the speculative count";
    retire := advance(retire, retired);
    retireLive(retired);

    -- allocate at the start-of-cycle tags
    if allocated0 then
      entries[start % DEPTH].index := port[0].index;
      entries[start % DEPTH].row := port[0].row;
      appendLive(start, port[0]);
      alloc := advance(start, 1);
    end;
    if allocated1 then
      entries[advance(start, 1) % DEPTH].index := port[1].index;
      entries[advance(start, 1) % DEPTH].row := port[1].row;
      appendLive(advance(start, 1), port[1]);
      alloc := advance(start, 2);
    end;
    if transfer then
      clearPort();
    end;

    -- drain in age order
    for n: 0..1 do
      if n < drainCount then
        bank[entries[head % DEPTH].index] := entries[head % DEPTH].row;
        undefine entries[head % DEPTH];
        head := advance(head, 1);
      end;
    end;

    assert distance(head, retire) + distance(retire, alloc) <= DEPTH
      "overlay overflow";
  end;
endruleset;

-- data

invariant "lookup returns the newest row"
  forall i: Index do lookup(i) = golden(i) end;

-- order

invariant "branch unit sees the speculative entries"
  liveCount = distance(retire, alloc)
  & forall k: Slot do
      k < liveCount
        -> (live[k].tag = tagOf(advance(retire, k))
            & entries[advance(retire, k) % DEPTH].index = live[k].index
            & entries[advance(retire, k) % DEPTH].row = live[k].row)
    end;

invariant "pointers in order"
  distance(head, retire) <= DEPTH
  & distance(retire, alloc) <= DEPTH
  & distance(head, retire) + distance(retire, alloc) <= DEPTH;

-- progress

liveness "updates are taken"
  !port[0].valid & !port[1].valid;

liveness "retired entries drain"
  head = retire;
