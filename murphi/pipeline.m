-- =============================================================================
-- pipeline.m: dispatch and one count bank, cycle by cycle
-- =============================================================================

-- One rule firing is one clock edge. Sets and dequeues take the same number
-- of edges to reach dispatch, so the port registers and the merge are folded
-- into acceptance. The request bus is one register stage instead of two (P2
-- output, P3 input), and set credits return to the set port in the same
-- edge, so both credit loops are shorter than in the design. Whether the free
-- path lets the bank pop is a free choice each edge. Parity, the error
-- counters and the free FIFO are left out.
--
-- Each dequeue lane holds one dequeue, and a port is offered a dequeue only
-- in an edge in which its lane is empty or sends, so none waits in a skid
-- buffer. In the design such a dequeue loads its set count when it reaches
-- dispatch, and it can then count sets accepted after it. No port is offered
-- a cell that waits in the other lane, because the plain counter follows the
-- acceptance order, and two decrements give the same count in either order.
--
-- A dequeue that has waited AGE_LIMIT edges at the head of its lane takes a
-- turn, in which only it and the sets accepted no later than it are sent.
-- The turn ends at the edge that sends the dequeue, and the edge after picks
-- the next, the nearest aged lane after the last turn's. AGE_LIMIT is 2
-- instead of the design's 16, so that turns start within the small state
-- space. A wait is checked only while both banks drain one request an edge,
-- because a stalled bank holds a dequeue back for as long as the stall
-- lasts, and the first stalled edge leaves the wait undefined.
--
-- Bank 0 is modelled in full. Bank 1 keeps only its credit counter, with
-- credits coming back at any edge, so that a set held at the FIFO head for
-- bank 0 credits can block a later set for bank 1.
--
-- The sizes below put three cells in two words of bank 0, with a queue of
-- three and one dequeue port, so that three updates can follow back to back.
-- Larger sizes run far past five minutes, so make model also checks two
-- smaller ones, each with a queue of one. With a single credit, sets
-- accepted after a waiting dequeue can take every credit it waits for
-- (review D4). The two-bank size has two dequeue ports (merged decrements)
-- and the third cell moved to bank 1. Its queue of two ran past five minutes
-- once each port took dequeues on its own, so it has no forwarding.

const
  CELLS          : 3;
  BANK0_CELLS    : 3;
  SLOTS          : 2;
  WORDS          : 2;
  SET_MAX        : 2;
  QUEUE_DEPTH    : 3;
  OTHER_DEPTH    : 1;
  SET_FIFO_DEPTH : 2;
  CREDIT_STAGES  : 2;
  DEQUEUE_PORTS  : 1;
  LANES          : 3;

  -- Edges in which the pipeline drains once the ports go idle: 14 at this
  -- size, and with a queue of one 19 with one port and 20 with two
  DRAIN_EDGES    : 14;

  -- Edges at the head of a lane before a turn
  AGE_LIMIT      : 2;

  -- A turn needs at most SET_FIFO_DEPTH + 1 credits of one bank, for the
  -- sets ahead and its dequeue. With the queue full as the turn starts, its
  -- k-th entry pops k edges later, and a popped entry's credit can be spent
  -- CREDIT_STAGES + 1 edges after the pop. A credit spent in the turn can be
  -- spent again CREDIT_STAGES + 3 edges later. TURN_WAIT, the edges a turn
  -- waits for the last credit, is 6 with a queue of three and 14 with one.
  TURN_CREDITS   : SET_FIFO_DEPTH + 1;
  TURN_ROUNDS    : (TURN_CREDITS - 1) / QUEUE_DEPTH;
  TURN_WAIT      : CREDIT_STAGES + 1 + TURN_CREDITS - TURN_ROUNDS * QUEUE_DEPTH
                   + TURN_ROUNDS * (CREDIT_STAGES + 3);

  -- Age, then a turn of every lane with the edge that picks it, where each
  -- other turn includes its sending edge
  WAIT_BOUND     : AGE_LIMIT + DEQUEUE_PORTS * (TURN_WAIT + 2) - 1;

type
  Cell        : 0..CELLS-1;
  Bank        : 0..1;
  Slot        : 0..SLOTS-1;
  WordIndex   : 0..WORDS-1;
  Count       : 0..SET_MAX;
  Value       : 1..SET_MAX;
  Lane        : 0..LANES-1;
  DequeueLane : 0..1;
  Word        : array[Slot] of Count;

  Op : record
    valid    : boolean;
    isSet    : boolean;
    cell     : Cell;
    value    : Value;
    expected : Count;                         -- plain counter before this request
    afterSet : boolean;                       -- a set of the cell was waiting at acceptance
    ahead    : 0..SET_FIFO_DEPTH;             -- dequeue: sets of its edge or earlier at dispatch
    aheadOf  : array[DequeueLane] of boolean; -- set: accepted no later than that lane's dequeue
  end;

  Stage : record
    op    : Op;
    known : boolean;
    data  : Word;
  end;

  Forward : record
    valid : boolean;
    word  : WordIndex;
    data  : Word;
  end;

var
  -- dispatch
  setRegister  : Op;
  setFifo      : array[0..SET_FIFO_DEPTH-1] of Op;
  setLength    : 0..SET_FIFO_DEPTH;
  dequeues     : array[DequeueLane] of Op;
  credits      : 0..QUEUE_DEPTH;
  otherCredits : 0..OTHER_DEPTH;
  creditPipe   : array[0..CREDIT_STAGES-1] of boolean;

  -- turns, and the wait of each dequeue while the banks drain
  age          : array[DequeueLane] of 0..AGE_LIMIT;
  turnValid    : boolean;
  turnLane     : DequeueLane;
  wait         : array[DequeueLane] of 0..WAIT_BOUND+1;

  -- request bus to bank 0: lane 0 the set port, lanes 1 and 2 the dequeues
  bus          : array[Lane] of Op;

  -- bank 0
  queue        : array[0..QUEUE_DEPTH-1] of Op;
  queueLength  : 0..QUEUE_DEPTH;
  readStage    : Stage;
  modifyStage  : Stage;
  forward1     : Forward;
  forward2     : Forward;
  memory       : array[WordIndex] of Word;

  -- Plain counter of bank 0 cells, advanced at acceptance by each port's
  -- own decrement in port order, so it also checks that merging never
  -- changes a count.
  reference    : array[0..BANK0_CELLS-1] of Count;
  quietEdges   : 0..DRAIN_EDGES;

-- =============================================================================
-- Helpers
-- =============================================================================

function BankOf(c: Cell): Bank;
begin
  if c < BANK0_CELLS then return 0; end;
  return 1;
end;

function WordOf(c: Cell): WordIndex;
begin
  return c / SLOTS;
end;

function SlotOf(c: Cell): Slot;
begin
  return c % SLOTS;
end;

-- Bank rules: a set only loads a zero count, a decrement stops at zero.
function Apply(isSet: boolean; value: Value; current: Count): Count;
begin
  if isSet then
    if current = 0 then
      return value;
    end;
    return current;
  end;
  if current <= value then
    return 0;
  end;
  return current - value;
end;

procedure Vacate(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure VacateStage(var stage: Stage);
begin
  undefine stage;
  stage.op.valid := false;
  stage.known := false;
end;

function Holds(op: Op; c: Cell): boolean;
begin
  return op.valid & op.cell = c;
end;

function Busy(c: Cell): boolean;
begin
  if Holds(setRegister, c) | Holds(dequeues[0], c) | Holds(dequeues[1], c) then
    return true;
  end;
  for i: 0..SET_FIFO_DEPTH-1 do
    if i < setLength & setFifo[i].cell = c then return true; end;
  end;
  for l: Lane do
    if Holds(bus[l], c) then return true; end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueLength & queue[i].cell = c then return true; end;
  end;
  return Holds(readStage.op, c) | Holds(modifyStage.op, c);
end;

function SetWaiting(c: Cell): boolean;
begin
  if Holds(setRegister, c) | Holds(bus[0], c) then
    return true;
  end;
  for i: 0..SET_FIFO_DEPTH-1 do
    if i < setLength & setFifo[i].cell = c then return true; end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueLength & queue[i].isSet & queue[i].cell = c then return true; end;
  end;
  return (Holds(readStage.op, c) & readStage.op.isSet)
       | (Holds(modifyStage.op, c) & modifyStage.op.isSet);
end;

procedure ClearAfterSet(var op: Op; c: Cell);
begin
  if op.valid then
    if !op.isSet & op.cell = c then
      op.afterSet := false;
    end;
  end;
end;

procedure SetApplied(c: Cell);
begin
  for i: DequeueLane do ClearAfterSet(dequeues[i], c); end;
  for l: Lane do ClearAfterSet(bus[l], c); end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueLength then ClearAfterSet(queue[i], c); end;
  end;
  ClearAfterSet(readStage.op, c);
  ClearAfterSet(modifyStage.op, c);
end;

function CreditsFor(c: Cell): 0..QUEUE_DEPTH;
begin
  if BankOf(c) = 0 then return credits; end;
  return otherCredits;
end;

-- During a turn the set port is held once no set of it is ahead of the
-- turn's dequeue. The flags are registered in the design, from the count
-- after the edge before, which is the count here.
function SetHeld(): boolean;
begin
  return turnValid & dequeues[turnLane].ahead = 0;
end;

function DequeueHeld(i: DequeueLane): boolean;
begin
  return turnValid & turnLane != i;
end;

-- Whether the oldest waiting set leaves dispatch at this edge
function SetSent(): boolean;
begin
  if SetHeld() then return false; end;
  if setLength > 0 then return CreditsFor(setFifo[0].cell) > 0; end;
  if setRegister.valid then return CreditsFor(setRegister.cell) > 0; end;
  return false;
end;

-- Set FIFO length after this edge's dispatch
function SetsLeft(): 0..SET_FIFO_DEPTH+1;
var n: 0..SET_FIFO_DEPTH+1;
begin
  n := setLength;
  if setRegister.valid then n := n + 1; end;
  if SetSent() then n := n - 1; end;
  return n;
end;

-- A dequeue requests once at most one set of its edge or earlier is left at
-- dispatch. That set is the FIFO head, which ranks first for its bank.
function Eligible(i: DequeueLane): boolean;
begin
  return dequeues[i].ahead <= 1;
end;

-- Sets at dispatch accepted no later than the dequeue in lane i
function EarlierSets(i: DequeueLane): 0..SET_FIFO_DEPTH+1;
var n: 0..SET_FIFO_DEPTH+1;
begin
  n := 0;
  for k: 0..SET_FIFO_DEPTH-1 do
    if k < setLength & setFifo[k].aheadOf[i] then n := n + 1; end;
  end;
  if setRegister.valid & setRegister.aheadOf[i] then n := n + 1; end;
  return n;
end;

-- Whether the dequeue in lane i leaves dispatch at this edge
function DequeueSent(i: DequeueLane): boolean;
var available: array[Bank] of 0..QUEUE_DEPTH;
var b: Bank;
begin
  available[0] := credits;
  available[1] := otherCredits;
  if SetSent() then
    if setLength > 0 then b := BankOf(setFifo[0].cell); else b := BankOf(setRegister.cell); end;
    available[b] := available[b] - 1;
  end;
  for j: DequeueLane do
    if dequeues[j].valid & Eligible(j) & !DequeueHeld(j) then
      b := BankOf(dequeues[j].cell);
      if available[b] > 0 then
        if j = i then return true; end;
        available[b] := available[b] - 1;
      end;
    end;
  end;
  return false;
end;

function LaneFree(i: DequeueLane): boolean;
begin
  return !dequeues[i].valid | DequeueSent(i);
end;

-- Whether lane i still holds a dequeue of cell c after this edge
function StillHolds(i: DequeueLane; c: Cell): boolean;
begin
  return Holds(dequeues[i], c) & !DequeueSent(i);
end;

function PendingCredits(): 0..QUEUE_DEPTH + LANES + CREDIT_STAGES;
var n: 0..QUEUE_DEPTH + LANES + CREDIT_STAGES;
begin
  n := credits + queueLength;
  for l: Lane do
    if bus[l].valid then n := n + 1; end;
  end;
  for s: 0..CREDIT_STAGES-1 do
    if creditPipe[s] then n := n + 1; end;
  end;
  return n;
end;

function Drained(): boolean;
begin
  return !setRegister.valid & setLength = 0 & !dequeues[0].valid & !dequeues[1].valid
       & forall l: Lane do !bus[l].valid end
       & queueLength = 0 & !readStage.op.valid & !modifyStage.op.valid
       & credits = QUEUE_DEPTH & otherCredits = OTHER_DEPTH;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "initialized"
begin
  Vacate(setRegister);
  for i: 0..SET_FIFO_DEPTH-1 do Vacate(setFifo[i]); end;
  setLength := 0;
  for i: DequeueLane do Vacate(dequeues[i]); end;
  credits := QUEUE_DEPTH;
  otherCredits := OTHER_DEPTH;
  for s: 0..CREDIT_STAGES-1 do creditPipe[s] := false; end;
  for i: DequeueLane do
    age[i] := 0;
    undefine wait[i];
  end;
  turnValid := false;
  turnLane := 0;
  for l: Lane do Vacate(bus[l]); end;
  for i: 0..QUEUE_DEPTH-1 do Vacate(queue[i]); end;
  queueLength := 0;
  VacateStage(readStage);
  VacateStage(modifyStage);
  undefine forward1;
  forward1.valid := false;
  undefine forward2;
  forward2.valid := false;
  for w: WordIndex do
    for s: Slot do memory[w][s] := 0; end;
  end;
  for c: 0..BANK0_CELLS-1 do reference[c] := 0; end;
  quietEdges := 0;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

-- A cover that starts with a size test holds trivially at the size that
-- lacks its case.
--
-- setChoice 0 is no set, else cell (setChoice-1) % CELLS with count
-- 2 + (setChoice-1) / CELLS. Dequeue choice CELLS is no dequeue.
--
-- A set is offered only for a cell with nothing in flight. A set ranks ahead
-- of every dequeue for its bank's credits, so a decrement of a free cell (an
-- egress fault) held for credits can land after a later set of that cell.
ruleset setChoice: 0..CELLS*(SET_MAX-1); dequeue0: 0..CELLS; dequeue1: 0..CELLS;
        stall: boolean; otherReturn: boolean do
  rule "clock"
    (setChoice = 0 | (SetsLeft() < SET_FIFO_DEPTH & !Busy((setChoice - 1) % CELLS)))
    & (dequeue0 = CELLS | (LaneFree(0) & !StillHolds(1, dequeue0)))
    & (dequeue1 = CELLS | (LaneFree(1) & !StillHolds(0, dequeue1)))
    & (dequeue0 != dequeue1 | dequeue0 = CELLS | LaneFree(1))
    & (dequeue1 = CELLS | DEQUEUE_PORTS = 2)
    & (!stall | queueLength > 0)
    & (!otherReturn | otherCredits < OTHER_DEPTH)
  ==>
  var source      : Word;
  var current     : Count;
  var fetched     : Stage;
  var fromFirst   : boolean;
  var fromSecond  : boolean;
  var popped      : boolean;
  var creditIn    : boolean;
  var available   : array[Bank] of 0..QUEUE_DEPTH;
  var candidate   : Op;
  var fromFifo    : boolean;
  var newBus      : array[Lane] of Op;
  var eligible    : array[DequeueLane] of boolean;
  var setHeld     : boolean;
  var held        : array[DequeueLane] of boolean;
  var waiting     : array[DequeueLane] of boolean;
  var accepted    : array[DequeueLane] of boolean;
  var draining    : boolean;
  var picked      : boolean;
  var next        : DequeueLane;
  var b           : Bank;
  var setCell     : Cell;
  var merged      : Op;
  var appliedSet  : boolean;
  var appliedCell : Cell;
  begin
    -- ===== read: pop the queue head and read its word =====
    VacateStage(fetched);
    popped := queueLength > 0 & !stall;
    if popped then
      fetched.op := queue[0];
      if modifyStage.op.valid & WordOf(modifyStage.op.cell) = WordOf(queue[0].cell) then
        -- The macro writes this word at the same edge, so its read data is X.
        fetched.known := false;
        undefine fetched.data;
      else
        fetched.known := true;
        fetched.data := memory[WordOf(queue[0].cell)];
      end;
    end;

    -- ===== modify and write =====
    appliedSet := false;
    if modifyStage.op.valid then
      -- A queue of one spaces a bank's updates too far apart to forward.
      fromFirst := forward1.valid & forward1.word = WordOf(modifyStage.op.cell);
      fromSecond := !fromFirst & forward2.valid & forward2.word = WordOf(modifyStage.op.cell);
      cover "same word written one edge earlier" QUEUE_DEPTH = 1 | fromFirst;
      cover "read at the write edge replaced by the second forward"
        QUEUE_DEPTH = 1 | (fromSecond & !modifyStage.known);
      if fromFirst then
        source := forward1.data;
      elsif fromSecond then
        source := forward2.data;
      else
        cover "forward registers hold another word"
          BANK0_CELLS <= SLOTS | QUEUE_DEPTH = 1 | (forward1.valid & forward2.valid);
        assert modifyStage.known "read data taken from a word written at the read edge";
        source := modifyStage.data;
      end;
      current := source[SlotOf(modifyStage.op.cell)];
      assert current = modifyStage.op.expected "count differs from the plain counter";
      cover "merged decrement larger than the count"
        DEQUEUE_PORTS = 1 | (!modifyStage.op.isSet & 0 < current & current < modifyStage.op.value);
      cover "decrement of a zero count" !modifyStage.op.isSet & current = 0;
      cover "set of a non-zero count" modifyStage.op.isSet & current > 0;
      if !modifyStage.op.isSet then
        assert !modifyStage.op.afterSet "decrement applied before a set accepted no later";
      end;
      source[SlotOf(modifyStage.op.cell)] := Apply(modifyStage.op.isSet, modifyStage.op.value, current);
      memory[WordOf(modifyStage.op.cell)] := source;
      forward2 := forward1;
      forward1.valid := true;
      forward1.word := WordOf(modifyStage.op.cell);
      forward1.data := source;
      appliedSet := modifyStage.op.isSet;
      appliedCell := modifyStage.op.cell;
    else
      forward2 := forward1;
      undefine forward1;
      forward1.valid := false;
    end;
    if !forward2.valid then
      undefine forward2;
      forward2.valid := false;
    end;

    -- ===== pipeline registers =====
    modifyStage := readStage;
    readStage := fetched;

    -- ===== credit return =====
    creditIn := creditPipe[CREDIT_STAGES-1];
    for s: 0..CREDIT_STAGES-1 do
      if s + 1 < CREDIT_STAGES then
        creditPipe[CREDIT_STAGES-1-s] := creditPipe[CREDIT_STAGES-2-s];
      end;
    end;
    creditPipe[0] := popped;

    -- ===== bank queue: pop, then write the bus lanes in lane order =====
    if popped then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queueLength then
          queue[i] := queue[i+1];
        end;
      end;
      Vacate(queue[queueLength-1]);
      queueLength := queueLength - 1;
    end;
    for l: Lane do
      if bus[l].valid then
        assert queueLength < QUEUE_DEPTH "bank queue overflow";
        queue[queueLength] := bus[l];
        queueLength := queueLength + 1;
      end;
    end;

    if appliedSet then
      SetApplied(appliedCell);
    end;

    -- ===== dispatch: the set, then dequeues with one set ahead at most =====
    -- Eligibility is taken from the counts before this edge, because the
    -- design registers it.
    for i: DequeueLane do
      eligible[i] := dequeues[i].valid & Eligible(i);
      held[i] := DequeueHeld(i);
    end;
    setHeld := SetHeld();

    available[0] := credits;
    available[1] := otherCredits;
    for l: Lane do Vacate(newBus[l]); end;

    fromFifo := setLength > 0;
    if fromFifo then
      candidate := setFifo[0];
      if setRegister.valid then
        assert setLength < SET_FIFO_DEPTH "set FIFO overflow";
        setFifo[setLength] := setRegister;
        setLength := setLength + 1;
      end;
    else
      candidate := setRegister;
    end;
    Vacate(setRegister);

    if candidate.valid then
      b := BankOf(candidate.cell);
      if !setHeld & available[b] > 0 then
        if turnValid then
          assert candidate.aheadOf[turnLane] "set sent during a turn, accepted after its dequeue";
        end;
        cover "set sent during a turn" turnValid;
        available[b] := available[b] - 1;
        if b = 0 then
          newBus[0] := candidate;
          undefine newBus[0].aheadOf;
        else
          SetApplied(candidate.cell);
        end;
        for i: DequeueLane do
          if dequeues[i].valid & dequeues[i].ahead > 0 then
            dequeues[i].ahead := dequeues[i].ahead - 1;
          end;
        end;
        if fromFifo then
          for i: 0..SET_FIFO_DEPTH-1 do
            if i + 1 < setLength then
              setFifo[i] := setFifo[i+1];
            end;
          end;
          Vacate(setFifo[setLength-1]);
          setLength := setLength - 1;
        end;
      elsif !fromFifo then
        setFifo[0] := candidate;
        setLength := 1;
      end;
    end;

    cover "dequeue for bank 1 held behind a set held for bank 0"
      CELLS = BANK0_CELLS
      | (setLength = 2 & BankOf(setFifo[0].cell) = 0 & BankOf(setFifo[1].cell) = 1
         & (Holds(dequeues[0], setFifo[1].cell) | Holds(dequeues[1], setFifo[1].cell)));
    for i: DequeueLane do
      if eligible[i] & !held[i] then
        b := BankOf(dequeues[i].cell);
        if available[b] > 0 then
          if turnValid then
            assert i = turnLane "dequeue sent during another lane's turn";
          end;
          available[b] := available[b] - 1;
          for k: 0..SET_FIFO_DEPTH-1 do
            if k < setLength then
              assert !setFifo[k].aheadOf[i] | BankOf(setFifo[k].cell) != b
                "decrement sent past an earlier set of its bank";
            end;
          end;
          cover "dequeue sent while a later set waits"
            CELLS = BANK0_CELLS
            | exists k: 0..SET_FIFO_DEPTH-1 do k < setLength & !setFifo[k].aheadOf[i] end;
          cover "dequeue sent past an earlier set held for another bank"
            CELLS = BANK0_CELLS
            | exists k: 0..SET_FIFO_DEPTH-1 do k < setLength & setFifo[k].aheadOf[i] end;
          if b = 0 then
            newBus[i+1] := dequeues[i];
            undefine newBus[i+1].ahead;
          else
            assert !dequeues[i].afterSet "decrement sent before a set accepted no later";
          end;
          Vacate(dequeues[i]);
          for k: 0..SET_FIFO_DEPTH-1 do
            if k < setLength then setFifo[k].aheadOf[i] := false; end;
          end;
        end;
      end;
    end;

    -- ===== turns: end at the sending edge, start an edge later =====
    draining := !stall & (otherReturn | otherCredits = OTHER_DEPTH);
    for i: DequeueLane do
      waiting[i] := dequeues[i].valid;
    end;
    cover "dequeue held for another lane's turn"
      DEQUEUE_PORTS = 1 | exists i: DequeueLane do waiting[i] & eligible[i] & held[i] end;
    if turnValid then
      if !waiting[turnLane] then
        turnValid := false;
      end;
    else
      -- nearest aged lane after the last turn
      picked := false;
      for k := 1 to 2 do
        next := (turnLane + k) % 2;
        if !picked & waiting[next] & age[next] = AGE_LIMIT then
          picked := true;
          turnValid := true;
          turnLane := next;
        end;
      end;
      cover "turns of both lanes waiting"
        DEQUEUE_PORTS = 1 | (waiting[0] & waiting[1] & age[0] = AGE_LIMIT & age[1] = AGE_LIMIT);
    end;
    for i: DequeueLane do
      if waiting[i] then
        if age[i] < AGE_LIMIT then age[i] := age[i] + 1; end;
        if !draining then
          undefine wait[i];
        elsif !isundefined(wait[i]) & wait[i] <= WAIT_BOUND then
          wait[i] := wait[i] + 1;
        end;
      else
        age[i] := 0;
        undefine wait[i];
      end;
    end;

    bus := newBus;
    credits := available[0];
    if creditIn then
      credits := credits + 1;
    end;
    otherCredits := available[1];
    if otherReturn then
      otherCredits := otherCredits + 1;
    end;

    -- ===== drain watch =====
    if setChoice = 0 & dequeue0 = CELLS & dequeue1 = CELLS & !stall
       & (otherReturn | otherCredits = OTHER_DEPTH) then
      if quietEdges < DRAIN_EDGES then quietEdges := quietEdges + 1; end;
    else
      quietEdges := 0;
    end;

    -- ===== acceptance: set first, then the merged dequeue lanes in port order =====
    if setChoice > 0 then
      assert setLength < SET_FIFO_DEPTH "set accepted without a FIFO credit";
      setCell := (setChoice - 1) % CELLS;
      setRegister.valid := true;
      setRegister.isSet := true;
      setRegister.cell := setCell;
      setRegister.value := 2 + (setChoice - 1) / CELLS;
      for i: DequeueLane do setRegister.aheadOf[i] := false; end;
      if BankOf(setCell) = 0 then
        setRegister.expected := reference[setCell];
        if reference[setCell] = 0 then
          reference[setCell] := setRegister.value;
        end;
      end;
    end;

    cover "set and dequeue of one cell in one edge"
      setChoice > 0 & (dequeue0 = (setChoice - 1) % CELLS | dequeue1 = (setChoice - 1) % CELLS);
    cover "merged dequeue" DEQUEUE_PORTS = 1 | (dequeue0 = dequeue1 & dequeue0 < CELLS);

    if dequeue0 < CELLS | dequeue1 < CELLS then
      accepted[0] := dequeue0 < CELLS;
      accepted[1] := dequeue1 < CELLS & dequeue1 != dequeue0;
      for i: DequeueLane do
        if accepted[i] then
          assert !dequeues[i].valid "dequeue accepted while its lane holds";
        end;
      end;
      if dequeue0 = dequeue1 then
        assert !dequeues[1].valid "merged dequeue accepted while lane 1 holds";
        merged.valid := true;
        merged.isSet := false;
        merged.cell := dequeue0;
        merged.value := 2;
        dequeues[0] := merged;
      else
        if dequeue0 < CELLS then
          dequeues[0].valid := true;
          dequeues[0].isSet := false;
          dequeues[0].cell := dequeue0;
          dequeues[0].value := 1;
        end;
        if dequeue1 < CELLS then
          dequeues[1].valid := true;
          dequeues[1].isSet := false;
          dequeues[1].cell := dequeue1;
          dequeues[1].value := 1;
        end;
      end;
      for i: DequeueLane do
        if accepted[i] then
          dequeues[i].afterSet := SetWaiting(dequeues[i].cell);
          wait[i] := 0;

          -- sets ahead, this edge's set included
          dequeues[i].ahead := setLength;
          if setRegister.valid then dequeues[i].ahead := dequeues[i].ahead + 1; end;
          for k: 0..SET_FIFO_DEPTH-1 do
            if k < setLength then setFifo[k].aheadOf[i] := true; end;
          end;
          if setRegister.valid then setRegister.aheadOf[i] := true; end;

          if BankOf(dequeues[i].cell) = 0 then
            dequeues[i].expected := reference[dequeues[i].cell];
            for k := 1 to dequeues[i].value do
              if reference[dequeues[i].cell] > 0 then
                reference[dequeues[i].cell] := reference[dequeues[i].cell] - 1;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every bank 0 credit accounted for"
  PendingCredits() = QUEUE_DEPTH;

invariant "set FIFO within its credits"
  setLength + (setRegister.valid ? 1 : 0) <= SET_FIFO_DEPTH;

invariant "dequeue held by two earlier sets, never by a later one"
  forall i: DequeueLane do
    dequeues[i].valid -> Eligible(i) = (EarlierSets(i) <= 1)
  end;

invariant "pipeline drains once the ports go idle"
  quietEdges = DRAIN_EDGES -> Drained();

invariant "a turn belongs to a waiting dequeue"
  turnValid -> dequeues[turnLane].valid;

invariant "wait at the head of a lane within its bound"
  forall i: DequeueLane do
    !isundefined(wait[i]) -> wait[i] <= WAIT_BOUND
  end;
