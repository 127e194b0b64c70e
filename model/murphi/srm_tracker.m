-- SIZES

const
  SENDERS : 2;
  WINDOW : 3;              -- sequences a sender may have unacknowledged (7 in the design)
  NUMBERS : 3;             -- sequence numbers that each sender uses
  SEQUENCES : 8;           -- sequence modulus (65536 in the design)
  SLOTS : 4;
  BEATS : 2;               -- most beats in a fragment (4 in the design)
  CAPACITY : 4;            -- release queue entries, one per slot

-- SWITCHES

  WRITE_AT_DECISION : false;
  NO_FLIGHT_BYPASS : false;
  NO_PENDING_BYPASS : false;

type
  Sender : 0..SENDERS-1;
  Slot : 0..SLOTS-1;
  Number : 0..NUMBERS-1;
  Offset : 1..WINDOW-1;
  Release : 0..WINDOW-1;
  Place : 0..CAPACITY-1;

  Verdict : enum { DUPLICATE, BEYOND, FRESH };
  SlotState : enum { FREE, WRITING, HELD, RELEASED };

  Entry : record
    expect : 0..NUMBERS;
    held : array [Offset] of Slot;
  end;

  Beat : record
    valid : boolean;
    first : boolean;
    sender : Sender;
    number : Number;
    beats : 1..BEATS;
    index : 0..BEATS;
    last : boolean;
  end;

  Source : record
    active : boolean;        -- the last beat sent had no ing_tlast
    sender : Sender;
    number : Number;
    beats : 1..BEATS;
    index : 0..BEATS;
  end;

  Decision : record
    valid : boolean;
    sender : Sender;
    number : Number;
    passed : boolean;
    failed : boolean;
    data : Entry;
  end;

  Pending : record
    valid : boolean;
    checked : boolean;
    sender : Sender;
    number : Number;
    slot : Slot;
    entry : Entry;
    releases : array [Release] of Slot;
    count : 0..WINDOW;
  end;

  Flight : record
    valid : boolean;
    sender : Sender;
    entry : Entry;
  end;

  Reference : record
    expect : 0..NUMBERS;
    held : array [Number] of boolean;
  end;

  SlotInfo : record
    state : SlotState;
    sender : Sender;
    number : Number;
  end;

var
  -- pipeline
  source : Source;
  beat : Beat;
  discarding : boolean;
  decide : Decision;
  pending : Pending;
  flight : Flight;
  file : array [Sender] of Entry;
  fileValid : array [Sender] of boolean;
  ready : boolean;

  -- release queue and slots
  releaseQueue : array [Place] of Slot;
  queued : 0..CAPACITY;
  slot : array [Slot] of SlotInfo;

  -- sequence tracking done one fragment at a time, for the checks
  reference : array [Sender] of Reference;
  releasedCount : array [Sender] of 0..NUMBERS;
  issued : array [Sender] of 0..NUMBERS;
  freed : array [Sender] of 0..NUMBERS;

-- HELPERS

function ZeroEntry() : Entry;
var e : Entry;
begin
  e.expect := 0;
  undefine e.held;
  return e;
end;

function ReadFile(s : Sender) : Entry;
begin
  if fileValid[s] then
    return file[s];
  end;
  return ZeroEntry();
end;

function Distance(n : Number; e : Entry) : 0..SEQUENCES-1;
begin
  return (n + SEQUENCES - e.expect) % SEQUENCES;
end;

function Classify(n : Number; e : Entry) : Verdict;
var d : 0..SEQUENCES-1;
begin
  d := Distance(n, e);
  if d >= SEQUENCES / 2 then
    return DUPLICATE;
  end;
  if d >= WINDOW then
    return BEYOND;
  end;
  if d > 0 then
    if !isundefined(e.held[d]) then
      return DUPLICATE;
    end;
  end;
  return FRESH;
end;

function ReferenceVerdict(s : Sender; n : Number) : Verdict;
begin
  if n < reference[s].expect then
    return DUPLICATE;
  end;
  if reference[s].held[n] then
    return DUPLICATE;
  end;
  if n - reference[s].expect >= WINDOW then
    return BEYOND;
  end;
  return FRESH;
end;

procedure ReferenceApply(s : Sender; n : Number);
begin
  reference[s].held[n] := true;
  while reference[s].expect < NUMBERS & reference[s].held[reference[s].expect] do
    reference[s].held[reference[s].expect] := false;
    reference[s].expect := reference[s].expect + 1;
  end;
end;

function EntryMatches(s : Sender; e : Entry) : boolean;
var n : 0..NUMBERS+WINDOW;
begin
  if e.expect != reference[s].expect then
    return false;
  end;
  for k : Offset do
    n := e.expect + k;
    if isundefined(e.held[k]) then
      if n < NUMBERS then
        if reference[s].held[n] then
          return false;
        end;
      end;
    else
      if n >= NUMBERS then
        return false;
      end;
      if !reference[s].held[n] then
        return false;
      end;
      if slot[e.held[k]].state != HELD | slot[e.held[k]].sender != s | slot[e.held[k]].number != n then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Rumur cannot pass a returned record straight into another call, hence the local copy.
function FileMatches(s : Sender) : boolean;
var e : Entry;
begin
  e := ReadFile(s);
  return EntryMatches(s, e);
end;

function FreeSlots() : 0..SLOTS;
var total : 0..SLOTS;
begin
  total := 0;
  for i : Slot do
    if slot[i].state = FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

function FirstFree() : Slot;
begin
  for i : Slot do
    if slot[i].state = FREE then
      return i;
    end;
  end;
  error "no free slot";
end;

function References(i : Slot) : 0..(SENDERS+1)*WINDOW;
var total : 0..(SENDERS+1)*WINDOW;
begin
  total := 0;
  for s : Sender do
    if fileValid[s] then
      for k : Offset do
        if !isundefined(file[s].held[k]) then
          if file[s].held[k] = i then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;
  if pending.valid then
    for k : Offset do
      if !isundefined(pending.entry.held[k]) then
        if pending.entry.held[k] = i then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function Outstanding() : 0..SENDERS*NUMBERS;
var total : 0..SENDERS*NUMBERS;
begin
  total := 0;
  for s : Sender do
    total := total + issued[s] - freed[s];
  end;
  return total;
end;

procedure FreeSlot(i : Slot);
begin
  undefine slot[i];
  slot[i].state := FREE;
end;

procedure PushRelease(i : Slot);
begin
  if queued = CAPACITY then
    error "release queue overflow";
  end;
  releaseQueue[queued] := i;
  queued := queued + 1;
end;

-- Release a written fragment and its followers into the queue.
procedure ReleaseChain(var p : Pending);
var i : Slot;
begin
  for k : Release do
    if k < p.count then
      i := p.releases[k];
      assert slot[i].state = HELD | slot[i].state = WRITING "released slot is not owned";
      if slot[i].number != releasedCount[slot[i].sender] then
        error "fragment released out of sequence";
      end;
      releasedCount[slot[i].sender] := releasedCount[slot[i].sender] + 1;
      slot[i].state := RELEASED;
      PushRelease(i);
    end;
  end;
end;

procedure ShiftDown(var e : Entry);
begin
  e.expect := e.expect + 1;
  for k : Offset do
    if k = WINDOW - 1 then
      undefine e.held[k];
    elsif isundefined(e.held[k + 1]) then
      undefine e.held[k];
    else
      e.held[k] := e.held[k + 1];
    end;
  end;
end;

-- New entry of an accepted fragment at distance d, with the slots that it releases.
procedure Insert(var p : Pending; source : Entry; d : Release; i : Slot);
var e : Entry;
begin
  e := source;
  p.count := 0;
  undefine p.releases;
  if d > 0 then
    e.held[d] := i;
  else
    p.releases[0] := i;
    p.count := 1;
    while !isundefined(e.held[1]) do
      p.releases[p.count] := e.held[1];
      p.count := p.count + 1;
      ShiftDown(e);
    end;
    ShiftDown(e);
  end;
  p.entry := e;
end;

-- CLOCK

procedure Clock(next : Beat);
var passNow : boolean;
var failNow : boolean;
var continues : boolean;
var entry : Entry;
var verdict : Verdict;
var d : 0..SEQUENCES-1;
var i : Slot;
var newPending : Pending;
var newFlight : Flight;
var newDecide : Decision;
var readData : Entry;
begin
  -- A read in the cycle of a write to the same entry returns the old entry.
  if beat.valid & beat.first then
    readData := ReadFile(beat.sender);
  end;

  undefine newPending;
  newPending.valid := false;
  undefine newFlight;
  newFlight.valid := false;
  undefine newDecide;
  newDecide.valid := false;

  -- release queue drains one slot a cycle
  if queued > 0 then
    freed[slot[releaseQueue[0]].sender] := freed[slot[releaseQueue[0]].sender] + 1;
    FreeSlot(releaseQueue[0]);
    for k : Place do
      if k + 1 < queued then
        releaseQueue[k] := releaseQueue[k + 1];
      end;
    end;
    undefine releaseQueue[queued - 1];
    queued := queued - 1;
  end;

  -- beat count check
  passNow := false;
  failNow := false;
  if beat.valid & !discarding then
    if beat.last & beat.index < beat.beats - 1 then
      failNow := true;
    elsif beat.index = beat.beats - 1 then
      if beat.last then
        passNow := true;
      else
        failNow := true;
      end;
    end;
  end;
  continues := beat.valid & !beat.first;

  -- decision on the header of the previous cycle
  if decide.valid then
    if !NO_PENDING_BYPASS & pending.valid & pending.sender = decide.sender then
      entry := pending.entry;
    elsif !NO_FLIGHT_BYPASS & flight.valid & flight.sender = decide.sender then
      entry := flight.entry;
    else
      entry := decide.data;
    end;

    verdict := Classify(decide.number, entry);
    if verdict != ReferenceVerdict(decide.sender, decide.number) then
      error "tracker decision differs from one fragment at a time";
    end;

    if verdict = FRESH & FreeSlots() > 0 & !decide.failed & !(continues & failNow) then
      d := Distance(decide.number, entry);
      i := FirstFree();
      slot[i].sender := decide.sender;
      slot[i].number := decide.number;
      slot[i].state := (d > 0 ? HELD : WRITING);
      newPending.valid := true;
      newPending.sender := decide.sender;
      newPending.number := decide.number;
      newPending.slot := i;
      newPending.checked := decide.passed | (continues & passNow);
      Insert(newPending, entry, d, i);
      if newPending.checked then
        ReferenceApply(decide.sender, decide.number);
      end;
    end;
  end;

  -- pending write once the last beat has passed
  if pending.valid then
    if pending.checked then
      file[pending.sender] := pending.entry;
      fileValid[pending.sender] := true;
      ReleaseChain(pending);
      newFlight.valid := true;
      newFlight.sender := pending.sender;
      newFlight.entry := pending.entry;
    else
      if decide.valid then
        error "header decided while an earlier fragment is unchecked";
      end;
      if continues & passNow then
        newPending := pending;
        newPending.checked := true;
        ReferenceApply(pending.sender, pending.number);
      elsif continues & failNow then
        if slot[pending.slot].state != HELD & slot[pending.slot].state != WRITING then
          error "fragment released before its beat check";
        end;
        FreeSlot(pending.slot);
      else
        newPending := pending;
      end;
    end;
  end;

  -- WRITE_AT_DECISION writes the entry at the decision, before the beat count is known.
  if WRITE_AT_DECISION & newPending.valid & !newPending.checked & !pending.valid then
    file[newPending.sender] := newPending.entry;
    fileValid[newPending.sender] := true;
    ReleaseChain(newPending);
    newFlight.valid := true;
    newFlight.sender := newPending.sender;
    newFlight.entry := newPending.entry;
    newPending.count := 0;
  end;

  -- header decode and register file read
  if beat.valid & beat.first then
    newDecide.valid := true;
    newDecide.sender := beat.sender;
    newDecide.number := beat.number;
    newDecide.passed := passNow;
    newDecide.failed := failNow;
    newDecide.data := readData;
  end;

  -- beats after a missing ing_tlast
  if beat.valid then
    if beat.last then
      discarding := false;
    elsif failNow then
      discarding := true;
    end;
  end;

  pending := newPending;
  flight := newFlight;
  decide := newDecide;
  beat := next;
  ready := CAPACITY - queued >= WINDOW;
end;

-- START

startstate
begin
  undefine source;
  source.active := false;
  undefine beat;
  beat.valid := false;
  discarding := false;
  undefine decide;
  decide.valid := false;
  undefine pending;
  pending.valid := false;
  undefine flight;
  flight.valid := false;
  undefine file;
  for s : Sender do
    fileValid[s] := false;
    reference[s].expect := 0;
    for n : Number do
      reference[s].held[n] := false;
    end;
    releasedCount[s] := 0;
    issued[s] := 0;
    freed[s] := 0;
  end;
  ready := true;
  undefine releaseQueue;
  queued := 0;
  for i : Slot do
    FreeSlot(i);
  end;
end;

-- INGRESS

rule "idle cycle"
  true
==>
var next : Beat;
begin
  undefine next;
  next.valid := false;
  Clock(next);
end;

-- Senders number their fragments in order and send a new one only with a credit, and the
-- credits of every lane together equal the slots. A resend needs no credit.
ruleset s : Sender; n : Number; b : 1..BEATS; last : boolean do
  rule "header beat"
    ready & !source.active
    & (n < issued[s] | (n = issued[s] & Outstanding() < SLOTS))
  ==>
  var next : Beat;
  begin
    next.valid := true;
    next.first := true;
    next.sender := s;
    next.number := n;
    next.beats := b;
    next.index := 0;
    next.last := last;
    Clock(next);
    source.active := !last;
    source.sender := s;
    source.number := n;
    source.beats := b;
    source.index := 0;
    if n = issued[s] then
      issued[s] := n + 1;
    end;
  end;
end;

-- A fragment without ing_tlast on its last counted beat gets one more beat, which ends it.
ruleset last : boolean do
  rule "later beat"
    ready & source.active & (source.index + 1 = BEATS -> last)
  ==>
  var next : Beat;
  begin
    next.valid := true;
    next.first := false;
    next.sender := source.sender;
    next.number := source.number;
    next.beats := source.beats;
    next.index := source.index + 1;
    next.last := last;
    Clock(next);
    source.active := !last;
    source.index := source.index + 1;
  end;
end;

-- CHECKS

invariant "a free slot has no owner"
  forall i : Slot do slot[i].state = FREE -> References(i) = 0 end;

invariant "a held slot has exactly one owner"
  forall i : Slot do
    slot[i].state = HELD & !pending.valid -> References(i) = 1
  end;

invariant "register file matches one fragment at a time"
  forall s : Sender do
    !(pending.valid & pending.sender = s) -> FileMatches(s)
  end;

liveness "every sequence is released"
  forall s : Sender do releasedCount[s] = NUMBERS end
  & !pending.valid & !decide.valid & queued = 0;

-- COVERAGE

cover "header decided from the pending entry"
  decide.valid & pending.valid & pending.sender = decide.sender;

cover "header decided from the write in flight"
  decide.valid & flight.valid & flight.sender = decide.sender
  & !(pending.valid & pending.sender = decide.sender);

cover "entry pending across an idle cycle"
  pending.valid & !pending.checked;

cover "fragment held two ahead"
  exists s : Sender do fileValid[s] & !isundefined(file[s].held[WINDOW - 1]) end;

cover "beats discarded after a missing ing_tlast"
  discarding;

cover "window full"
  FreeSlots() = 0;

cover "ing_tready low"
  !ready;
