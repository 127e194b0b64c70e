-- SIZES

const
  SENDERS : 2;
  WAYS : 2;
  RUNS : 4;
  LONGEST : 2;             -- fragments in the longest run
  NUMBERS : 5;             -- fragments that one sender sends in all
  POOL : 4;                -- credits of the lane
  SLOTS : 4;               -- window slots, the pool of every lane
  SHARE : 1;               -- page share P of a way
  WINDOW : 2;              -- sequences a sender may have unacknowledged (7 in the design)
  SEQUENCES : 16;          -- sequence modulus (65536 in the design)
  COPIES : 2;              -- fragment copies on the transport at once
  ACK_DELAY : false;       -- acknowledgements wait and merge on the credit port
  FIXED_CREDITS : 1;       -- credits per run when the pool is split statically

-- SWITCHES

  ACK_WHEN_MOVED : false;
  LANE_WIDE_RELEASE : false;
  FIXED_SPLIT : false;
  DROP_OFF_WAY : false;
  NO_DISCARD : false;
  FAILED_COPY_REFUNDS : false;
  GRANT_AFTER_END : false;
  NO_NUMBER_MATCH : false;
  NO_FENCE : false;

type
  Sender : 0..SENDERS-1;
  Way : 0..WAYS-1;
  Run : 0..RUNS-1;
  Slot : 0..SLOTS-1;
  Number : 0..NUMBERS-1;
  Index : 0..LONGEST-1;
  Offset : 1..WINDOW-1;
  Position : 0..SLOTS-1;
  Fill : 0..WAYS*SHARE-1;
  Tag : 0..1;
  Credits : 0..POOL;

  Fragment : record
    run : Run;
    index : Index;
  end;

  SenderState : record
    next : 0..NUMBERS;
    acked : -1..NUMBERS-1;
    credit : array [Run] of Credits;
    sent : array [Run] of 0..LONGEST;
    carries : array [Number] of Fragment;
  end;

  -- window slot, undefined while free
  SlotEntry : record
    sender : Sender;
    number : Number;
    run : Run;
    index : Index;
    way : Way;
    tag : Tag;
    eor : boolean;
    empty : boolean;     -- null fragment
    discard : boolean;
    queued : boolean;
  end;

  TrackerEntry : record
    released : 0..NUMBERS;
    held : array [Offset] of Slot;
  end;

  Page : record
    run : Run;
    index : Index;
    tag : Tag;
    eor : boolean;
    read : boolean;
  end;

var
  -- senders and transport
  sender : array [Sender] of SenderState;
  copies : array [Sender] of array [Number] of 0..COPIES;
  inFlight : 0..COPIES;

  -- tracker and window
  tracker : array [Sender] of TrackerEntry;
  window : array [Slot] of SlotEntry;

  -- steer
  queue : array [Way] of array [Position] of Slot;
  queued : array [Way] of 0..SLOTS;
  pages : array [Way] of 0..SHARE;

  -- credit return
  pool : Credits;
  unused : array [Run] of Credits;
  spent : array [Run] of Credits;
  ended : array [Run] of boolean;
  ackPending : array [Sender] of boolean;
  fence : array [Sender] of boolean;      -- a run of the sender ended, its acknowledgement waits

  -- lane
  staged : array [Way] of array [0..SHARE-1] of Page;
  stagedCount : array [Way] of 0..SHARE;
  fillOrder : array [Fill] of Way;
  fillCount : 0..WAYS*SHARE;
  current : array [Way] of Run;
  upcoming : array [Way] of Run;
  out : array [Way] of boolean;
  tag : Tag;
  pass : 1..2;
  running : boolean;
  armed : boolean;
  abortAllowed : boolean;
  sharedNumber : boolean;   -- run D has run A's number

  -- records merged, for the checks
  merged : array [Run] of 0..LONGEST;
  aborted : array [Run] of boolean;

-- RUN TABLE

-- Runs A and B of sender 0 are in pass 1 on ways 0 and 1, run C of sender 1 and run D of
-- sender 0 in pass 2 on the same ways. In the start state that never aborts, run D has run A's
-- number, so grant words for the two differ only in when they reach the sender. The host does
-- not abort such a pass (see the abort rule), so the start state that aborts keeps the numbers
-- apart.

function RunSender(r : Run) : Sender;
begin
  switch r
    case 2: return 1;
    else return 0;
  end;
end;

function RunWay(r : Run) : Way;
begin
  switch r
    case 0, 2: return 0;
    else return 1;
  end;
end;

function RunNumber(r : Run) : Run;
begin
  if sharedNumber & r = 3 then
    return 0;
  end;
  return r;
end;

function RunPass(r : Run) : 1..2;
begin
  switch r
    case 0, 1: return 1;
    else return 2;
  end;
end;

function RunLength(r : Run) : 1..LONGEST;
begin
  switch r
    case 0, 1: return 2;
    else return 1;
  end;
end;

-- HELPERS

function SlotFree(i : Slot) : boolean;
begin
  return isundefined(window[i].run);
end;

function WindowFull() : boolean;
begin
  return forall i : Slot do !SlotFree(i) end;
end;

function FreeSlot() : Slot;
begin
  for i : Slot do
    if SlotFree(i) then
      return i;
    end;
  end;
  error "no free slot";
end;

function OnCurrent(r : Run) : boolean;
begin
  return exists w : Way do !isundefined(current[w]) & current[w] = r end;
end;

function OnUpcoming(r : Run) : boolean;
begin
  return exists w : Way do !isundefined(upcoming[w]) & upcoming[w] = r end;
end;

-- A run in WAY_NEXT is credited once its way's current run has released its end of run.
function UpcomingCredited(w : Way) : boolean;
begin
  return isundefined(current[w]) | ended[current[w]];
end;

-- A run in WAY_NEXT whose sender and number stand on a way of the running pass waits until that
-- run has released its end of run.
function NumberFree(r : Run) : boolean;
begin
  return NO_NUMBER_MATCH
    | forall w : Way do
        isundefined(current[w])
        | (current[w] = r | RunSender(current[w]) != RunSender(r)
           | RunNumber(current[w]) != RunNumber(r) | ended[current[w]])
      end;
end;

function OnWay(r : Run) : boolean;
begin
  return OnCurrent(r) | (OnUpcoming(r) & UpcomingCredited(RunWay(r)) & NumberFree(r));
end;

function EndSequence(s : Sender; q : Run) : Number;
begin
  for n : Number do
    if n < sender[s].next then
      if sender[s].carries[n].run = q & sender[s].carries[n].index = RunLength(q) - 1 then
        return n;
      end;
    end;
  end;
  error "end of run never sent";
end;

-- A sender takes a grant word for its first run of that number that it has not seen
-- acknowledged through its end of run. For an ended run it drops the credit.
function Attribution(r : Run) : Run;
var s : Sender;
begin
  s := RunSender(r);
  for q : Run do
    if RunSender(q) = s & RunNumber(q) = RunNumber(r) then
      if sender[s].sent[q] < RunLength(q) then
        return q;
      end;
      if sender[s].acked < EndSequence(s, q) then
        return q;
      end;
    end;
  end;
  error "grant word for a run that its sender has closed";
end;

function Grantable(r : Run) : boolean;
begin
  return OnWay(r) & (GRANT_AFTER_END | !ended[r]);
end;

function NeedsReserve(r : Run) : boolean;
begin
  return Grantable(r) & unused[r] + spent[r] = 0;
end;

function MayBorrow(r : Run) : boolean;
begin
  return Grantable(r) & unused[r] + spent[r] + pages[RunWay(r)] < SHARE;
end;

function AckThrough(s : Sender) : -1..NUMBERS-1;
var lowest : 0..NUMBERS;
begin
  lowest := tracker[s].released;
  if ACK_WHEN_MOVED then
    for i : Slot do
      if !SlotFree(i) then
        if window[i].sender = s & window[i].number < lowest then
          lowest := window[i].number;
        end;
      end;
    end;
  end;
  return lowest - 1;
end;

function HeadPage(w : Way) : 0..SHARE;
begin
  for k := 0 to SHARE - 1 do
    if k < stagedCount[w] then
      if !staged[w][k].read then
        return k;
      end;
    end;
  end;
  return SHARE;
end;

-- A way that is not out and has nothing staged stalls the tree.
function Stalled() : boolean;
begin
  return exists w : Way do !out[w] & HeadPage(w) = SHARE end;
end;

function CreditsOut() : 0..2*RUNS*POOL;
var total : 0..2*RUNS*POOL;
begin
  total := 0;
  for r : Run do
    total := total + unused[r] + spent[r];
  end;
  return total;
end;

function Owners(i : Slot) : 0..SENDERS*WINDOW+WAYS*SLOTS;
var total : 0..SENDERS*WINDOW+WAYS*SLOTS;
begin
  total := 0;
  for s : Sender do
    for k : Offset do
      if !isundefined(tracker[s].held[k]) then
        if tracker[s].held[k] = i then
          total := total + 1;
        end;
      end;
    end;
  end;
  for w : Way do
    for p : Position do
      if p < queued[w] then
        if queue[w][p] = i then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function Done() : boolean;
begin
  return pass = 2 & !running
    & (forall i : Slot do SlotFree(i) end)
    & (forall w : Way do queued[w] = 0 & pages[w] = 0 & stagedCount[w] = 0 end)
    & pool = POOL
    & inFlight = 0
    & (forall s : Sender do
         tracker[s].released = sender[s].next & sender[s].acked + 1 = sender[s].next & !ackPending[s]
       end)
    & (forall r : Run do aborted[r] | merged[r] = RunLength(r) end);
end;

-- LANE

procedure RemovePage(w : Way; k : 0..SHARE-1);
begin
  if k != 0 then
    error "page released out of fill order";
  end;
  for j : 0..SHARE-1 do
    if j >= k & j + 1 < stagedCount[w] then
      staged[w][j] := staged[w][j + 1];
    end;
  end;
  undefine staged[w][stagedCount[w] - 1];
  stagedCount[w] := stagedCount[w] - 1;
  pages[w] := pages[w] - 1;
end;

function FirstFillOf(w : Way) : Fill;
begin
  for j : Fill do
    if j < fillCount then
      if fillOrder[j] = w then
        return j;
      end;
    end;
  end;
  error "page missing from the fill order";
end;

procedure DropFillEntry(k : Fill);
begin
  for j : Fill do
    if j >= k & j + 1 < fillCount then
      fillOrder[j] := fillOrder[j + 1];
    end;
  end;
  undefine fillOrder[fillCount - 1];
  fillCount := fillCount - 1;
end;

-- A link transfer that the state of its way does not expect is an error.
procedure Stage(w : Way; page : Page);
begin
  if page.tag = tag then
    if isundefined(current[w]) then
      error "page for a way with no running run";
    end;
    if current[w] != page.run then
      error "page merged into another run on its way";
    end;
  else
    if isundefined(upcoming[w]) then
      error "page of the next pass for a way with no next run";
    end;
    if upcoming[w] != page.run then
      error "page staged for another run of the next pass";
    end;
  end;
  staged[w][stagedCount[w]] := page;
  stagedCount[w] := stagedCount[w] + 1;
  if LANE_WIDE_RELEASE then
    fillOrder[fillCount] := w;
    fillCount := fillCount + 1;
  end;
end;

procedure StartPass();
begin
  current := upcoming;
  undefine upcoming;
  armed := false;
  tag := 1 - tag;
  pass := 2;
  for w : Way do
    out[w] := isundefined(current[w]);
  end;
end;

procedure EndPass();
begin
  for w : Way do
    if !isundefined(current[w]) then
      assert unused[current[w]] = 0 & spent[current[w]] = 0 "run left its way holding credits";
    end;
  end;
  undefine current;
  undefine out;
  running := false;
  if armed then
    StartPass();
    running := true;
  end;
end;

-- CREDIT PORT

procedure DeliverAck(s : Sender);
var through : -1..NUMBERS-1;
begin
  through := AckThrough(s);
  if through >= sender[s].next then
    error "acknowledgement of a sequence never sent";
  end;
  if through < sender[s].acked then
    error "acknowledgement moved back";
  end;
  sender[s].acked := through;
end;

-- Without ACK_DELAY the word reaches the sender in the step that releases.
procedure Acknowledge(s : Sender);
begin
  if ACK_DELAY then
    ackPending[s] := true;
  else
    DeliverAck(s);
  end;
end;

-- WINDOW

procedure FreeWindowSlot(i : Slot);
var s : Sender;
begin
  s := window[i].sender;
  undefine window[i];
  if ACK_WHEN_MOVED then
    Acknowledge(s);
  end;
end;

procedure PopQueue(w : Way);
begin
  for k : Position do
    if k + 1 < queued[w] then
      queue[w][k] := queue[w][k + 1];
    end;
  end;
  undefine queue[w][queued[w] - 1];
  queued[w] := queued[w] - 1;
end;

procedure ReleaseSlot(s : Sender; i : Slot);
var r : Run;
begin
  assert window[i].number = tracker[s].released "fragment released out of sequence";
  tracker[s].released := tracker[s].released + 1;
  Acknowledge(s);
  r := window[i].run;

  if window[i].empty then
    FreeWindowSlot(i);
  elsif window[i].discard then
    spent[r] := spent[r] - 1;
    pool := pool + 1;
    FreeWindowSlot(i);
  else
    window[i].queued := true;
    queue[window[i].way][queued[window[i].way]] := i;
    queued[window[i].way] := queued[window[i].way] + 1;
    if window[i].eor then
      ended[r] := true;
      pool := pool + unused[r];
      unused[r] := 0;
      if ACK_DELAY then
        fence[s] := true;
      end;
    end;
  end;
end;

procedure ReleaseInOrder(s : Sender; first : Slot);
var i : Slot;
var more : boolean;
begin
  i := first;
  more := true;
  while more do
    ReleaseSlot(s, i);
    more := !isundefined(tracker[s].held[1]);
    if more then
      i := tracker[s].held[1];
    end;
    for k : Offset do
      if k = WINDOW - 1 then
        undefine tracker[s].held[k];
      elsif isundefined(tracker[s].held[k + 1]) then
        undefine tracker[s].held[k];
      else
        tracker[s].held[k] := tracker[s].held[k + 1];
      end;
    end;
  end;
end;

procedure Refund(r : Run);
begin
  if unused[r] > 0 then
    unused[r] := unused[r] - 1;
    pool := pool + 1;
  end;
end;

-- INGRESS

procedure Arrive(s : Sender; n : Number; passes : boolean);
var r : Run;
var distance : 0..SEQUENCES-1;
var i : Slot;
var w : Way;
var known : boolean;
var slotTag : Tag;
begin
  r := sender[s].carries[n].run;
  distance := (n - tracker[s].released + SEQUENCES) % SEQUENCES;

  -- header decisions
  if distance >= SEQUENCES / 2 then
    return;
  end;
  if distance >= WINDOW then
    error "fragment beyond its sender's window";
  end;
  if distance > 0 then
    if !isundefined(tracker[s].held[distance]) then
      return;
    end;
  end;
  if WindowFull() then
    if !exists q : Run do aborted[q] end then
      error "window full while every sender keeps to its credits";
    end;
    if FAILED_COPY_REFUNDS then
      Refund(r);
    end;
    return;
  end;
  if !passes then
    if FAILED_COPY_REFUNDS then
      Refund(r);
    end;
    return;
  end;

  -- way lookup, which the block makes by sender and number
  for v : Way do
    if !isundefined(current[v]) then
      if current[v] != r & RunSender(current[v]) = s & RunNumber(current[v]) = RunNumber(r)
         & !ended[current[v]] then
        error "fragment taken for another run of its number";
      end;
    end;
  end;
  known := false;
  for v : Way do
    if !isundefined(current[v]) then
      if current[v] = r then
        known := true;
        w := v;
        slotTag := tag;
      end;
    end;
    if !known & !isundefined(upcoming[v]) then
      if upcoming[v] = r then
        known := true;
        w := v;
        slotTag := 1 - tag;
      end;
    end;
  end;
  if !known & DROP_OFF_WAY then
    return;
  end;

  -- slot write
  i := FreeSlot();
  window[i].sender := s;
  window[i].number := n;
  window[i].run := r;
  window[i].index := sender[s].carries[n].index;
  window[i].eor := sender[s].carries[n].index = RunLength(r) - 1;
  window[i].empty := !known;
  window[i].discard := false;
  window[i].queued := false;
  if known then
    window[i].way := w;
    window[i].tag := slotTag;
    if unused[r] = 0 then
      error "fragment of a run that holds no credit";
    end;
    unused[r] := unused[r] - 1;
    spent[r] := spent[r] + 1;
  end;

  if distance = 0 then
    ReleaseInOrder(s, i);
  else
    tracker[s].held[distance] := i;
  end;
end;

-- START

-- One start state never aborts, so that the abort cannot rescue a deadlock of normal operation.
ruleset abort : boolean do
startstate
begin
  undefine sender;
  for s : Sender do
    sender[s].next := 0;
    sender[s].acked := -1;
    for r : Run do
      sender[s].credit[r] := 0;
      sender[s].sent[r] := 0;
    end;
  end;
  for s : Sender do
    for n : Number do
      copies[s][n] := 0;
    end;
  end;
  inFlight := 0;

  undefine tracker;
  for s : Sender do
    tracker[s].released := 0;
    ackPending[s] := false;
    fence[s] := false;
  end;
  undefine window;
  undefine queue;
  for w : Way do
    queued[w] := 0;
    pages[w] := 0;
    stagedCount[w] := 0;
  end;
  undefine staged;
  undefine fillOrder;
  fillCount := 0;

  pool := POOL;
  for r : Run do
    unused[r] := 0;
    spent[r] := 0;
    ended[r] := false;
    merged[r] := 0;
    aborted[r] := false;
  end;

  -- pass 1 running, pass 2 armed
  undefine current;
  undefine upcoming;
  for r : Run do
    if RunPass(r) = 1 then
      current[RunWay(r)] := r;
    else
      upcoming[RunWay(r)] := r;
    end;
  end;
  for w : Way do
    out[w] := isundefined(current[w]);
  end;
  tag := 0;
  pass := 1;
  running := true;
  armed := true;
  abortAllowed := abort;
  -- The variant that acknowledges a fragment only when it leaves the window keeps the numbers
  -- apart. Its acknowledgement lags the release, which the fence does not model, and its case
  -- (design review D1) needs no shared number.
  sharedNumber := !abort & !ACK_WHEN_MOVED;
end;
end;

-- SENDERS

ruleset s : Sender; r : Run do
  rule "sender sends a new fragment"
    RunSender(r) = s
    & sender[s].credit[r] > 0
    & sender[s].sent[r] < RunLength(r)
    & sender[s].next <= sender[s].acked + WINDOW
    & inFlight < COPIES
  ==>
  var n : Number;
  begin
    n := sender[s].next;
    sender[s].carries[n].run := r;
    sender[s].carries[n].index := sender[s].sent[r];
    sender[s].sent[r] := sender[s].sent[r] + 1;
    sender[s].credit[r] := sender[s].credit[r] - 1;

    -- credits left after the end of run are dropped
    if sender[s].sent[r] = RunLength(r) then
      sender[s].credit[r] := 0;
    end;

    sender[s].next := n + 1;
    copies[s][n] := copies[s][n] + 1;
    inFlight := inFlight + 1;
  end;
end;

ruleset s : Sender; n : Number do
  rule "sender resends after a timeout"
    inFlight < COPIES & n < sender[s].next & n > sender[s].acked
  ==>
  begin
    copies[s][n] := copies[s][n] + 1;
    inFlight := inFlight + 1;
  end;

  rule "transport duplicates a fragment"
    inFlight < COPIES & copies[s][n] > 0
  ==>
  begin
    copies[s][n] := copies[s][n] + 1;
    inFlight := inFlight + 1;
  end;

  rule "transport drops a fragment"
    copies[s][n] > 0
  ==>
  begin
    copies[s][n] := copies[s][n] - 1;
    inFlight := inFlight - 1;
  end;

  rule "fragment arrives"
    copies[s][n] > 0
  ==>
  begin
    copies[s][n] := copies[s][n] - 1;
    inFlight := inFlight - 1;
    Arrive(s, n, true);
  end;

  -- A copy that fails its beat check leaves no trace, like a transport drop, so the rule only
  -- matters where the failure refunds a credit.
  rule "fragment arrives and fails its beat check"
    FAILED_COPY_REFUNDS & copies[s][n] > 0
  ==>
  begin
    copies[s][n] := copies[s][n] - 1;
    inFlight := inFlight - 1;
    Arrive(s, n, false);
  end;
end;

-- CREDIT RETURN

-- Grants reach the sender in the same step. A grant in flight is counted as unused either way.
-- No grant of a sender leaves while a run of that sender has ended and its acknowledgement waits.
ruleset r : Run do
  rule "credit granted"
    pool > 0
    & (NO_FENCE | !fence[RunSender(r)])
    & (FIXED_SPLIT
         -> Grantable(r) & unused[r] + spent[r] < FIXED_CREDITS)
    & (!FIXED_SPLIT
         -> NeedsReserve(r) | (MayBorrow(r) & !exists q : Run do NeedsReserve(q) end))
  ==>
  begin
    pool := pool - 1;
    unused[r] := unused[r] + 1;
    if Attribution(r) != r then
      error "grant word taken for another run";
    end;
    if sender[RunSender(r)].sent[r] < RunLength(r) then
      sender[RunSender(r)].credit[r] := sender[RunSender(r)].credit[r] + 1;
    end;
  end;
end;

ruleset s : Sender do
  rule "acknowledgement reaches the sender"
    ackPending[s]
  ==>
  begin
    ackPending[s] := false;
    fence[s] := false;
    DeliverAck(s);
  end;
end;

-- STEER

ruleset w : Way do
  rule "steer moves a fragment to its lane"
    queued[w] > 0 & !window[queue[w][0]].discard & pages[w] < SHARE
  ==>
  var i : Slot;
  var page : Page;
  begin
    i := queue[w][0];
    PopQueue(w);

    page.run := window[i].run;
    page.index := window[i].index;
    page.tag := window[i].tag;
    page.eor := window[i].eor;
    page.read := false;
    pages[w] := pages[w] + 1;
    spent[window[i].run] := spent[window[i].run] - 1;
    pool := pool + 1;
    FreeWindowSlot(i);
    Stage(w, page);
  end;

  rule "steer frees a discarded slot"
    queued[w] > 0 & window[queue[w][0]].discard
  ==>
  var i : Slot;
  begin
    i := queue[w][0];
    PopQueue(w);
    spent[window[i].run] := spent[window[i].run] - 1;
    pool := pool + 1;
    FreeWindowSlot(i);
  end;
end;

-- MERGE

-- Each step stands for the tree taking the last record of a page, with keys in any order.
ruleset w : Way do
  rule "lane merges a page"
    running & !out[w] & HeadPage(w) < SHARE & !Stalled()
  ==>
  var k : 0..SHARE-1;
  var r : Run;
  begin
    k := HeadPage(w);
    r := staged[w][k].run;
    if staged[w][k].tag != tag then
      error "page of another pass merged";
    end;
    if r != current[w] then
      error "page merged into another run";
    end;
    if staged[w][k].index != merged[r] then
      error "records of a run out of order";
    end;
    merged[r] := merged[r] + 1;
    if staged[w][k].eor then
      out[w] := true;
    end;

    staged[w][k].read := true;
    if !LANE_WIDE_RELEASE then
      RemovePage(w, k);
    end;

    if forall v : Way do out[v] end then
      EndPass();
    end;
  end;
end;

rule "lane releases the oldest page"
  LANE_WIDE_RELEASE & fillCount > 0
  & staged[fillOrder[0]][0].read
==>
begin
  RemovePage(fillOrder[0], 0);
  DropFillEntry(0);
end;

-- HOST

-- The host does not abort a pass while one of its runs stands in WAY_NEXT under the same sender
-- and number, since that run would take the aborted run's later fragments as its own.
function AbortAllowed() : boolean;
begin
  return !exists w : Way do exists v : Way do
           !isundefined(current[w]) & !isundefined(upcoming[v])
           & (RunSender(current[w]) = RunSender(upcoming[v]) & RunNumber(current[w]) = RunNumber(upcoming[v]))
         end end;
end;

rule "host aborts the running pass"
  running & abortAllowed & AbortAllowed()
==>
var k : 0..SHARE;
begin
  abortAllowed := false;

  -- credits of the aborted runs
  for w : Way do
    if !isundefined(current[w]) then
      aborted[current[w]] := true;
      pool := pool + unused[current[w]];
      unused[current[w]] := 0;
    end;
  end;

  -- window slots of the running pass
  if !NO_DISCARD then
    for i : Slot do
      if !SlotFree(i) then
        if !window[i].empty & window[i].tag = tag then
          window[i].discard := true;
        end;
      end;
    end;
  end;

  -- lane flush
  for w : Way do
    k := 0;
    while k < stagedCount[w] do
      if staged[w][k].tag = tag then
        if LANE_WIDE_RELEASE then
          DropFillEntry(FirstFillOf(w));
        end;
        RemovePage(w, k);
      else
        k := k + 1;
      end;
    end;
  end;

  -- runs leave their ways
  undefine current;
  undefine out;
  running := false;
  if armed then
    StartPass();
    running := true;
  end;
end;

rule "all runs complete"
  Done()
==>
begin
end;

-- CHECKS

invariant "credits are conserved"
  pool + CreditsOut() = POOL;

invariant "a slot has exactly one owner"
  forall i : Slot do Owners(i) = (SlotFree(i) ? 0 : 1) end;

invariant "top and lane agree on pages"
  forall w : Way do pages[w] = stagedCount[w] end;

invariant "a sender keeps to its window"
  forall s : Sender do sender[s].next <= sender[s].acked + WINDOW + 1 end;

liveness "every run completes"
  Done();

-- COVERAGE

cover "fragment held out of sequence"
  exists s : Sender do !isundefined(tracker[s].held[1]) end;

cover "null fragment held in the window"
  exists i : Slot do !SlotFree(i) & window[i].empty end;

cover "aborted fragment held in the window"
  exists i : Slot do !SlotFree(i) & window[i].discard & !window[i].queued end;

cover "next pass staged ahead"
  running & exists w : Way do stagedCount[w] > 0 & staged[w][0].tag != tag end;

cover "window full"
  WindowFull();

cover "run holds a full page share of credits"
  exists r : Run do unused[r] + spent[r] = SHARE end;
