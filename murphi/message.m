-- =============================================================================
-- message.m: count, fence and free-list message ordering
-- =============================================================================

-- The request path from the top to a bank is one ordered channel per cell.
-- It stands for dispatch sending a cell's set ahead of the decrements
-- accepted with it or later, which the pipeline model checks cycle by cycle.
-- Issue and completion pulses reach the fence in the step of their port
-- handshake. Both travel through the same number of registers, and they must
-- arrive no later than any ID that the same dequeue frees.
--
-- Left out: allocation ports and the stack rotation, pools, the other fence
-- lanes, error counters, and the register port.

const
  CELLS           : 2;
  PORTS           : 2;
  FANOUT_MAX      : 3;
  OUTSTANDING_MAX : 2;
  EPOCHS          : 2;
  FENCE_DEPTH     : 2;
  RESETS          : 1;

  -- Issue and completion counters wrap at the smallest power of two above
  -- OUTSTANDING_MAX, as six-bit counters do above 32.
  COUNTER_MOD     : 4;

type
  Cell      : scalarset(CELLS);
  Port      : scalarset(PORTS);
  Epoch     : 0..EPOCHS-1;
  Count     : 0..FANOUT_MAX;
  Reads     : 0..OUTSTANDING_MAX;
  Counter   : 0..COUNTER_MOD-1;
  Phase     : enum { Initializing, Running };
  EpochState: enum { Open, Closed, Complete };

  Request : record
    isSet : boolean;
    value : 1..FANOUT_MAX;
  end;

  RequestQueue : record
    length : 0..FANOUT_MAX+1;
    entry  : array[0..FANOUT_MAX] of Request;
  end;

  EpochSlot : record
    state    : EpochState;
    recorded : array[Port] of Counter;
    done     : array[Port] of boolean;
  end;

  LaneEntry : record
    cell : Cell;
    tag  : Epoch;
  end;

  Lane : record
    length : 0..FENCE_DEPTH;
    entry  : array[0..FENCE_DEPTH-1] of LaneEntry;
  end;

var
  phase         : Phase;
  resetsLeft    : 0..RESETS;

  -- ingress and egress
  held          : array[Cell] of boolean;
  copies        : array[Cell] of Count;
  liveReads     : array[Port] of Reads;
  staleReads    : array[Port] of Reads;

  -- Reads on each port that were outstanding when the cell's last copy was
  -- dequeued. The cell must not be reallocated before they complete.
  waiting       : array[Cell] of array[Port] of Reads;

  -- top
  outstanding   : array[Port] of Reads;
  requests      : array[Cell] of RequestQueue;

  -- count bank
  count         : array[Cell] of Count;
  zeroed        : array[Cell] of boolean;
  freeCredits   : 0..FENCE_DEPTH;

  -- free-list partition
  inTransit     : array[Cell] of boolean;
  creditReturns : 0..FENCE_DEPTH;
  issued        : array[Port] of Counter;
  completed     : array[Port] of Counter;
  openEpoch     : Epoch;
  epochs        : array[Epoch] of EpochSlot;
  lane          : Lane;
  stacked       : array[Cell] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure Append(var queue: RequestQueue; isSet: boolean; value: Count);
begin
  assert queue.length <= FANOUT_MAX "request channel overflow";
  queue.entry[queue.length].isSet := isSet;
  queue.entry[queue.length].value := value;
  queue.length := queue.length + 1;
end;

procedure Issue(p: Port);
begin
  outstanding[p] := outstanding[p] + 1;
  liveReads[p] := liveReads[p] + 1;
  issued[p] := (issued[p] + 1) % COUNTER_MOD;
  cover "issue count wraps" issued[p] = 0;
end;

procedure RecordLastCopy(x: Cell);
begin
  for p: Port do
    waiting[x][p] := liveReads[p];
  end;
end;

procedure CloseIfComplete(e: Epoch);
var all: boolean;
begin
  all := true;
  for p: Port do
    if !epochs[e].done[p] then
      all := false;
    end;
  end;
  if all then
    epochs[e].state := Complete;
    undefine epochs[e].recorded;
    undefine epochs[e].done;
  end;
end;

-- Completion at the top: counted only while running with a read outstanding
procedure AcceptCompletion(p: Port);
begin
  if phase = Running & outstanding[p] > 0 then
    outstanding[p] := outstanding[p] - 1;
    completed[p] := (completed[p] + 1) % COUNTER_MOD;
    for e: Epoch do
      if epochs[e].state = Closed then
        if epochs[e].recorded[p] = completed[p] then
          epochs[e].done[p] := true;
          CloseIfComplete(e);
        end;
      end;
    end;
  end;
end;

procedure ResetCore();
begin
  phase := Initializing;

  for x: Cell do
    held[x] := false;
    copies[x] := 0;
    count[x] := 0;
    zeroed[x] := false;
    inTransit[x] := false;
    stacked[x] := true;
    requests[x].length := 0;
    undefine requests[x].entry;
    for p: Port do
      waiting[x][p] := 0;
    end;
  end;

  -- Reads in flight survive the reset and still complete.
  for p: Port do
    assert staleReads[p] + liveReads[p] <= OUTSTANDING_MAX "stale read count overflow";
    staleReads[p] := staleReads[p] + liveReads[p];
    liveReads[p] := 0;
    outstanding[p] := 0;
    issued[p] := 0;
    completed[p] := 0;
  end;

  freeCredits := FENCE_DEPTH;
  creditReturns := 0;
  openEpoch := 0;
  for e: Epoch do
    epochs[e].state := Complete;
    undefine epochs[e].recorded;
    undefine epochs[e].done;
  end;
  epochs[0].state := Open;
  lane.length := 0;
  undefine lane.entry;
end;

function InLane(x: Cell): boolean;
begin
  for i: 0..FENCE_DEPTH-1 do
    if i < lane.length then
      if lane.entry[i].cell = x then
        return true;
      end;
    end;
  end;
  return false;
end;

function Places(x: Cell): 0..6;
var n: 0..6;
begin
  n := 0;
  if stacked[x] then n := n + 1; end;
  if held[x] then n := n + 1; end;
  if copies[x] > 0 | count[x] > 0 | requests[x].length > 0 then n := n + 1; end;
  if zeroed[x] then n := n + 1; end;
  if inTransit[x] then n := n + 1; end;
  if InLane(x) then n := n + 1; end;
  return n;
end;

-- Set value still in the channel plus the count must equal the copies not
-- yet dequeued plus the decrements in the channel.
function Balanced(x: Cell): boolean;
var supply: 0..2*FANOUT_MAX;
var demand: 0..2*FANOUT_MAX;
begin
  supply := count[x];
  demand := copies[x];
  for i: 0..FANOUT_MAX do
    if i < requests[x].length then
      if requests[x].entry[i].isSet then
        supply := supply + requests[x].entry[i].value;
      else
        demand := demand + requests[x].entry[i].value;
      end;
    end;
  end;
  return supply = demand;
end;

-- =============================================================================
-- Start and reset
-- =============================================================================

startstate "power on"
begin
  resetsLeft := RESETS;
  for p: Port do
    staleReads[p] := 0;
    liveReads[p] := 0;
  end;
  ResetCore();
end;

rule "core reset"
  resetsLeft > 0
==>
begin
  cover "core reset with reads in flight" exists p: Port do liveReads[p] > 0 end;
  resetsLeft := resetsLeft - 1;
  ResetCore();
end;

rule "initialization done"
  phase = Initializing
==>
begin
  phase := Running;
end;

-- =============================================================================
-- Ingress
-- =============================================================================

ruleset x: Cell do
  rule "allocate"
    phase = Running & stacked[x]
  ==>
  begin
    for p: Port do
      assert waiting[x][p] = 0 "ID reallocated while a read before its last decrement is outstanding";
    end;
    stacked[x] := false;
    held[x] := true;
  end;
end;

ruleset x: Cell; v: 2..FANOUT_MAX do
  rule "set"
    phase = Running & held[x]
  ==>
  begin
    held[x] := false;
    copies[x] := v;
    Append(requests[x], true, v);
  end;
end;

-- =============================================================================
-- Egress
-- =============================================================================

-- A port that still has reads from before a core reset does not dequeue.
-- Without this rule an old completion is taken for a new read's.
ruleset p: Port; x: Cell do
  rule "dequeue"
    phase = Running & copies[x] > 0 & outstanding[p] < OUTSTANDING_MAX & staleReads[p] = 0
  ==>
  begin
    Issue(p);
    copies[x] := copies[x] - 1;
    Append(requests[x], false, 1);
    if copies[x] = 0 then
      RecordLastCopy(x);
    end;
  end;
end;

ruleset x: Cell do
  rule "dequeue on every port, merged"
    phase = Running & copies[x] >= PORTS
    & forall p: Port do outstanding[p] < OUTSTANDING_MAX & staleReads[p] = 0 end
  ==>
  begin
    for p: Port do
      Issue(p);
    end;
    copies[x] := copies[x] - PORTS;
    Append(requests[x], false, PORTS);
    cover "last copies dequeued merged" copies[x] = 0;
    if copies[x] = 0 then
      RecordLastCopy(x);
    end;
  end;
end;

ruleset p: Port do
  rule "read completes"
    liveReads[p] + staleReads[p] > 0
  ==>
  begin
    if staleReads[p] > 0 then
      cover "old completion during initialization" phase = Initializing;
      cover "old completion after the ports open" phase = Running;
      staleReads[p] := staleReads[p] - 1;
    else
      liveReads[p] := liveReads[p] - 1;
      for x: Cell do
        if waiting[x][p] > 0 then
          waiting[x][p] := waiting[x][p] - 1;
        end;
      end;
    end;
    AcceptCompletion(p);
  end;
end;

ruleset p: Port do
  rule "spurious completion"
    liveReads[p] = 0 & staleReads[p] = 0
  ==>
  begin
    assert !(phase = Running & outstanding[p] > 0) "spurious completion taken for a read";
    cover "spurious completion while running" phase = Running;
    AcceptCompletion(p);
  end;
end;

-- =============================================================================
-- Count bank
-- =============================================================================

ruleset x: Cell do
  rule "bank applies request"
    requests[x].length > 0
  ==>
  var head: Request;
  begin
    head := requests[x].entry[0];
    for i: 0..FANOUT_MAX do
      if i + 1 < requests[x].length then
        requests[x].entry[i] := requests[x].entry[i+1];
      end;
    end;
    undefine requests[x].entry[requests[x].length-1];
    requests[x].length := requests[x].length - 1;

    if head.isSet then
      assert count[x] = 0 "set of a non-zero count";
      count[x] := head.value;
    else
      assert count[x] >= head.value "decrement below zero";
      count[x] := count[x] - head.value;
      if count[x] = 0 then
        assert !zeroed[x] "ID emitted twice";
        zeroed[x] := true;
      end;
    end;
  end;
end;

ruleset x: Cell do
  rule "free channel sends"
    zeroed[x] & freeCredits > 0
  ==>
  begin
    zeroed[x] := false;
    freeCredits := freeCredits - 1;
    assert !inTransit[x] "ID twice on the free channel";
    inTransit[x] := true;
  end;
end;

rule "free credit returns"
  creditReturns > 0
==>
begin
  creditReturns := creditReturns - 1;
  assert freeCredits < FENCE_DEPTH "free credit overflow";
  freeCredits := freeCredits + 1;
end;

-- =============================================================================
-- Fence and stack
-- =============================================================================

ruleset x: Cell do
  rule "fence takes ID"
    inTransit[x]
  ==>
  begin
    inTransit[x] := false;
    assert lane.length < FENCE_DEPTH "fence lane overflow";
    assert !InLane(x) "ID twice in the fence";
    lane.entry[lane.length].cell := x;
    lane.entry[lane.length].tag := openEpoch;
    lane.length := lane.length + 1;
  end;
end;

-- The open epoch closes only into a slot whose last epoch is complete.
-- Otherwise it stays open, which only holds its IDs longer.
rule "epoch closes"
  phase = Running & epochs[(openEpoch + 1) % EPOCHS].state = Complete
==>
var closing: Epoch;
begin
  closing := openEpoch;
  epochs[closing].state := Closed;
  for p: Port do
    epochs[closing].recorded[p] := issued[p];
    epochs[closing].done[p] := completed[p] = issued[p];
  end;
  cover "epoch closes with an ID and reads outstanding"
    lane.length > 0 & exists p: Port do !epochs[closing].done[p] end;
  CloseIfComplete(closing);
  openEpoch := (openEpoch + 1) % EPOCHS;
  epochs[openEpoch].state := Open;
end;

rule "fence releases ID"
  lane.length > 0 & epochs[lane.entry[0].tag].state = Complete
==>
var x: Cell;
begin
  x := lane.entry[0].cell;
  for i: 0..FENCE_DEPTH-1 do
    if i + 1 < lane.length then
      lane.entry[i] := lane.entry[i+1];
    end;
  end;
  undefine lane.entry[lane.length-1];
  lane.length := lane.length - 1;

  assert !stacked[x] "ID pushed twice onto the stack";
  stacked[x] := true;
  assert creditReturns < FENCE_DEPTH "free credit return overflow";
  creditReturns := creditReturns + 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

cover "open epoch held open by a waiting slot"
  lane.length > 0 & epochs[(openEpoch + 1) % EPOCHS].state = Closed;

cover "two IDs in the fence from different epochs"
  lane.length = 2 & lane.entry[0].tag != lane.entry[1].tag;

cover "ID waits at the bank for a free credit"
  exists x: Cell do zeroed[x] & freeCredits = 0 end;

invariant "every ID in exactly one place"
  forall x: Cell do Places(x) = 1 end;

invariant "count matches copies in flight"
  forall x: Cell do Balanced(x) end;

invariant "top outstanding count matches the egress"
  forall p: Port do outstanding[p] = liveReads[p] end;

liveness "every ID returns to the stack"
  phase = Running & forall x: Cell do stacked[x] end;
