-- SIZES

const
  SENDERS : 2;
  WINDOW : 3;              -- sequences a sender may have unacknowledged (7 in the design)
  NUMBERS : 3;             -- sequence numbers that each sender uses
  SEQUENCES : 8;           -- sequence modulus (65536 in the design)
  SLOTS : 4;
  CREDITS : 4;             -- credits of every lane together, one a slot
  BEATS : 2;               -- most beats in a fragment (4 in the design)
  NO_SLOT : SLOTS;         -- a null fragment's place in the entry and the drain

-- SWITCHES

  WRITE_AT_DECISION : false;
  NO_FLIGHT_BYPASS : false;
  NO_PENDING_BYPASS : false;
  NO_SPARE : false;
  NULL_TAKES_SLOT : false;

type
  Sender : 0..SENDERS-1;
  Slot : 0..SLOTS-1;
  Item : 0..SLOTS;         -- a slot, or NO_SLOT
  Number : 0..NUMBERS-1;
  Offset : 1..WINDOW-1;
  Release : 0..WINDOW-1;

  Verdict : enum { DUPLICATE, BEYOND, FRESH };
  SlotState : enum { FREE, WRITING, HELD, RELEASED };

  Entry : record
    expect : 0..NUMBERS;
    held : array [Offset] of Item;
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

  Pending : record
    valid : boolean;
    checked : boolean;       -- last beat passed, written in the next cycle
    failed : boolean;        -- a beat failed, slot freed in the next cycle
    sender : Sender;
    number : Number;
    slot : Item;
    entry : Entry;
    releases : array [Release] of Item;
    count : 0..WINDOW;       -- drain entries, the fragment's own first
    sequences : 0..WINDOW;   -- sequences released, null fragments included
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
    empty : boolean;         -- null fragment (NULL_TAKES_SLOT only)
  end;

var
  -- pipeline
  source : Source;
  beat : Beat;
  discarding : boolean;
  fileData : Entry;          -- register file read for the header in the beat register
  matchAction : boolean;     -- its sender is the action stage's
  matchWritten : boolean;    -- its sender is the one written in the previous cycle
  pending : Pending;
  flight : Flight;
  file : array [Sender] of Entry;
  fileValid : array [Sender] of boolean;

  -- release drain and slots
  group : array [Release] of Item;
  groupCount : 0..WINDOW;
  spare : array [Release] of Item;
  spareCount : 0..WINDOW;
  slot : array [Slot] of SlotInfo;

  -- sequence tracking done one fragment at a time, for the checks
  reference : array [Sender] of Reference;
  releasedCount : array [Sender] of 0..NUMBERS;
  issued : array [Sender] of 0..NUMBERS;
  credited : array [Sender] of 0..NUMBERS;
  freed : array [Sender] of 0..NUMBERS;
  isNull : array [Sender] of array [Number] of boolean;   -- run on no way, sent on a stale credit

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

-- A null fragment is held in its sender's entry and drained without a slot.
function Slotless(s : Sender; n : Number) : boolean;
begin
  return isNull[s][n] & !NULL_TAKES_SLOT;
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
      if (e.held[k] = NO_SLOT) != Slotless(s, n) then
        return false;
      end;
      if e.held[k] != NO_SLOT then
        if slot[e.held[k]].state != HELD | slot[e.held[k]].sender != s | slot[e.held[k]].number != n then
          return false;
        end;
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

-- Credits spent on fragments not yet drained
function Outstanding() : 0..SENDERS*NUMBERS;
var total : 0..SENDERS*NUMBERS;
begin
  total := 0;
  for s : Sender do
    total := total + credited[s] - freed[s];
  end;
  return total;
end;

procedure FreeSlot(i : Slot);
begin
  undefine slot[i];
  slot[i].state := FREE;
end;

procedure Drained(i : Item);
begin
  if i != NO_SLOT then
    if !slot[i].empty then
      freed[slot[i].sender] := freed[slot[i].sender] + 1;
    end;
    FreeSlot(i);
  end;
end;

-- Drain one slot: the group's first, or the released fragment itself when the group is empty.
-- A release behind a group on its last slot joins the group, and one behind a longer group
-- waits in the spare register.
procedure Drain(var p : Pending; releasing : boolean);
var first : 0..WINDOW;
begin
  first := 0;
  if groupCount > 0 then
    Drained(group[0]);
    for k : Release do
      if k + 1 < groupCount then
        group[k] := group[k + 1];
      end;
    end;
    undefine group[groupCount - 1];
    groupCount := groupCount - 1;
    if releasing then
      if groupCount = 0 then
        for k : Release do
          if k < p.count then
            group[k] := p.releases[k];
          end;
        end;
        groupCount := p.count;
      else
        if NO_SPARE | spareCount > 0 then
          error "release drain overflow";
        end;
        for k : Release do
          if k < p.count then
            spare[k] := p.releases[k];
          end;
        end;
        spareCount := p.count;
      end;
    elsif groupCount = 0 & spareCount > 0 then
      group := spare;
      groupCount := spareCount;
      undefine spare;
      spareCount := 0;
    end;
  elsif releasing then
    Drained(p.releases[0]);
    for k : Release do
      if k >= 1 & k < p.count then
        group[k - 1] := p.releases[k];
      end;
    end;
    groupCount := p.count - 1;
  end;
end;

-- Release a written fragment and its followers in sequence. The drain entries hold the
-- fragment's own place and the slots of the held ones, so a held null fragment has none.
procedure ReleaseChain(var p : Pending);
var i : Item;
var n : 0..NUMBERS+WINDOW;
var j : 0..WINDOW;
begin
  j := 0;
  for t : Release do
    if t < p.sequences then
      n := p.number + t;
      if n >= NUMBERS then
        error "release past the last sequence";
      end;
      if n != releasedCount[p.sender] then
        error "fragment released out of sequence";
      end;
      if t = 0 | !Slotless(p.sender, n) then
        if j >= p.count then
          error "drain entry missing";
        end;
        i := p.releases[j];
        j := j + 1;
        if i = NO_SLOT then
          if !Slotless(p.sender, n) then
            error "fragment released without its slot";
          end;
        else
          assert slot[i].state = HELD | slot[i].state = WRITING "released slot is not owned";
          if slot[i].sender != p.sender | slot[i].number != n then
            error "drain entry of another fragment";
          end;
          slot[i].state := RELEASED;
        end;
      end;
      releasedCount[p.sender] := releasedCount[p.sender] + 1;
    end;
  end;
  if j != p.count then
    error "drain entry left over";
  end;
end;

-- Whether a beat may enter the beat register: after this cycle the spare is empty and at most
-- one slot is left in the group, counting the release of the action stage.
function Advance() : boolean;
var releasing : boolean;
var g : 0..WINDOW;
var sp : 0..WINDOW;
begin
  releasing := pending.valid & pending.checked & pending.count > 0;
  sp := spareCount;
  if groupCount > 0 then
    g := groupCount - 1;
    if releasing then
      if g = 0 then
        g := pending.count;
      else
        sp := pending.count;
      end;
    elsif g = 0 & spareCount > 0 then
      g := spareCount;
      sp := 0;
    end;
  elsif releasing then
    g := pending.count - 1;
  else
    g := 0;
  end;
  if NO_SPARE then
    return g <= 1;
  end;
  return sp = 0 & g <= 1;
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

-- New entry of an accepted fragment at distance d, with the slots that it releases. Held
-- null fragments are released without a drain entry.
procedure Insert(var p : Pending; source : Entry; d : Release; i : Item);
var e : Entry;
begin
  e := source;
  p.count := 0;
  p.sequences := 0;
  undefine p.releases;
  if d > 0 then
    e.held[d] := i;
  else
    p.releases[0] := i;
    p.count := 1;
    p.sequences := 1;
    while !isundefined(e.held[1]) do
      if e.held[1] != NO_SLOT then
        p.releases[p.count] := e.held[1];
        p.count := p.count + 1;
      end;
      p.sequences := p.sequences + 1;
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
var writing : boolean;
var releasing : boolean;
var room : boolean;
var entry : Entry;
var verdict : Verdict;
var d : 0..SEQUENCES-1;
var i : Slot;
var item : Item;
var newPending : Pending;
var newFlight : Flight;
var readData : Entry;
var readAction : boolean;
var readWritten : boolean;
begin
  writing := pending.valid & pending.checked;
  releasing := writing & pending.count > 0;

  -- A header at the skid head reads the register file before this cycle's write lands, and
  -- its bypass selects are compared now and registered.
  undefine readData;
  readAction := false;
  readWritten := false;
  if next.valid & next.first then
    readData := ReadFile(next.sender);
    readAction := beat.valid & beat.sender = next.sender;
    readWritten := writing & pending.sender = next.sender;
  end;

  -- Slots freed by the action stage are not offered to a header of the same cycle.
  room := FreeSlots() > 0;
  if room then
    i := FirstFree();
  end;

  undefine newPending;
  newPending.valid := false;
  undefine newFlight;
  newFlight.valid := false;

  -- ACTION STAGE: write a checked entry and release, or free a failed slot, and drain
  if writing then
    file[pending.sender] := pending.entry;
    fileValid[pending.sender] := true;
    ReleaseChain(pending);
    newFlight.valid := true;
    newFlight.sender := pending.sender;
    newFlight.entry := pending.entry;
  end;
  Drain(pending, releasing);
  if pending.valid & pending.failed & pending.slot != NO_SLOT then
    FreeSlot(pending.slot);
  end;

  -- DECISION STAGE: count check of the beat in the beat register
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

  if beat.valid & beat.first then
    if pending.valid & !pending.checked & !pending.failed then
      error "header decided while an earlier fragment is unchecked";
    end;

    if !NO_PENDING_BYPASS & matchAction & writing then
      entry := pending.entry;
    elsif !NO_FLIGHT_BYPASS & matchWritten & flight.valid then
      entry := flight.entry;
    else
      entry := fileData;
    end;

    verdict := Classify(beat.number, entry);
    if verdict != ReferenceVerdict(beat.sender, beat.number) then
      error "tracker decision differs from one fragment at a time";
    end;
    if !NULL_TAKES_SLOT & verdict = FRESH & !room & !isNull[beat.sender][beat.number] then
      error "fragment of a run on a way finds the window full";
    end;

    -- A fragment that fails its count at the header beat takes no slot, and a null fragment
    -- needs none.
    if verdict = FRESH & (room | Slotless(beat.sender, beat.number)) & !failNow then
      d := Distance(beat.number, entry);
      if Slotless(beat.sender, beat.number) then
        item := NO_SLOT;
      else
        item := i;
        slot[i].sender := beat.sender;
        slot[i].number := beat.number;
        slot[i].empty := isNull[beat.sender][beat.number];
        slot[i].state := (d > 0 ? HELD : WRITING);
      end;
      newPending.valid := true;
      newPending.sender := beat.sender;
      newPending.number := beat.number;
      newPending.slot := item;
      newPending.checked := passNow;
      newPending.failed := false;
      Insert(newPending, entry, d, item);
      if passNow then
        ReferenceApply(beat.sender, beat.number);
      end;
    end;
  elsif pending.valid & !pending.checked & !pending.failed then
    newPending := pending;
    if beat.valid & passNow then
      newPending.checked := true;
      ReferenceApply(pending.sender, pending.number);
    elsif beat.valid & failNow then
      if pending.slot != NO_SLOT then
        if slot[pending.slot].state != HELD & slot[pending.slot].state != WRITING then
          error "fragment released before its beat check";
        end;
      end;
      newPending.failed := true;
    end;
  end;

  -- WRITE_AT_DECISION writes the entry at the decision, before the beat count is known.
  if WRITE_AT_DECISION & newPending.valid & !newPending.checked & beat.valid & beat.first then
    file[newPending.sender] := newPending.entry;
    fileValid[newPending.sender] := true;
    ReleaseChain(newPending);
    Drain(newPending, newPending.count > 0);
    newFlight.valid := true;
    newFlight.sender := newPending.sender;
    newFlight.entry := newPending.entry;
    newPending.count := 0;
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
  fileData := readData;
  matchAction := readAction;
  matchWritten := readWritten;
  beat := next;
end;

-- START

-- The fragments of runs on no way: none, all, or every other one with the senders out of step
ruleset pattern : 0..2 do
startstate
begin
  undefine source;
  source.active := false;
  undefine beat;
  beat.valid := false;
  discarding := false;
  undefine fileData;
  matchAction := false;
  matchWritten := false;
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
    credited[s] := 0;
    freed[s] := 0;
    for n : Number do
      isNull[s][n] := pattern = 1 | (pattern = 2 & (s + n) % 2 = 1);
    end;
  end;
  undefine group;
  groupCount := 0;
  undefine spare;
  spareCount := 0;
  for i : Slot do
    FreeSlot(i);
  end;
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

-- Senders number their fragments in order and send a new one only with a credit. A resend
-- needs no credit. A null fragment is sent on a credit that the block took back at an abort,
-- so any number of them may come.
ruleset s : Sender; n : Number; b : 1..BEATS; last : boolean do
  rule "header beat"
    Advance() & !source.active
    & (n < issued[s] | (n = issued[s] & (isNull[s][n] | Outstanding() < CREDITS)))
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
      if !isNull[s][n] then
        credited[s] := credited[s] + 1;
      end;
    end;
  end;
end;

-- A fragment without ing_tlast on its last counted beat gets one more beat, which ends it.
ruleset last : boolean do
  rule "later beat"
    Advance() & source.active & (source.index + 1 = BEATS -> last)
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
  & !pending.valid & groupCount = 0 & spareCount = 0;

-- COVERAGE

cover "header decided from the pending entry"
  beat.valid & beat.first & matchAction & pending.valid & pending.checked;

cover "header decided from the write in flight"
  beat.valid & beat.first & matchWritten & flight.valid
  & !(matchAction & pending.valid & pending.checked);

cover "entry pending across an idle cycle"
  pending.valid & !pending.checked & !pending.failed & !beat.valid;

cover "fragment held two ahead"
  exists s : Sender do fileValid[s] & !isundefined(file[s].held[WINDOW - 1]) end;

cover "beats discarded after a missing ing_tlast"
  discarding;

cover "null fragment held"
  exists s : Sender do
    fileValid[s] & exists k : Offset do !isundefined(file[s].held[k]) & isNull[s][file[s].expect + k] end
  end;

cover "ingress held by the release drain"
  !Advance();

cover "release waiting in the spare register"
  spareCount > 0;
