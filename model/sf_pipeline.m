-- ============================================================================
-- sf_pipeline.m : Pleat-SF slice pipeline, cycle by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
-- Lines 0 and 1 form the split frame (sets 0 and 1), lines 2 and 3 are other frames in set 0.
const
  LINES          : 4;
  FRAME_LINES    : 2;
  WAYS           : 2;
  SETS           : 2;
  BUFFER_DEPTH   : 2;
  BI_ENTRIES     : 2;
  SNOOP_DEPTH    : 4;
  SENT_DEPTH     : 2;
  HOST_REQUESTS  : 4;
  PARK_DEPTH     : HOST_REQUESTS;

-- ---------------------------------------------------------------- types
type
  Host      : scalarset(2);
  Line      : 0..LINES-1;
  FrameLine : 0..FRAME_LINES-1;
  WalkIndex : 0..FRAME_LINES;
  Way       : 0..WAYS-1;
  SetIndex  : 0..SETS-1;
  BIIndex   : 0..BI_ENTRIES-1;

  Opcode    : enum { RD_SHARED, CLEAN_EVICT };
  Source    : enum { NO_LOOKUP, FROM_HOST, FROM_PARK, FROM_WALK };
  TagKind   : enum { KIND_BI_ENTRY, KIND_SPLIT };
  HostSet   : array [Host] of boolean;

  -- a poisoned entry has lost its line and stands for every line of its set
  Entry : record
    valid    : boolean;
    poisoned : boolean;
    line     : Line;
    sharers  : HostSet;
  end;

  SetData : array [Way] of Entry;

  -- id is the request budget left when the host sent it, so an older request has a larger id
  Lookup : record
    valid  : boolean;
    walk   : boolean;
    id     : 1..HOST_REQUESTS;
    host   : Host;
    line   : Line;
    op     : Opcode;
    data   : SetData;
  end;

  Update : record
    valid : boolean;
    set   : SetIndex;
    way   : Way;
    entry : Entry;
  end;

  BufferEntry : record
    set   : SetIndex;
    entry : Entry;
  end;

  WriteBuffer : record
    count : 0..BUFFER_DEPTH;
    entry : array [0..BUFFER_DEPTH-1] of BufferEntry;
  end;

  Request : record
    id     : 1..HOST_REQUESTS;
    line   : Line;
    op     : Opcode;
  end;

  Snoop : record
    line  : Line;
    kind  : TagKind;
    index : BIIndex;
  end;

  BIEntry : record
    busy    : boolean;
    line    : Line;
    waiting : HostSet;
  end;

-- ---------------------------------------------------------------- state
var
  ram          : array [SetIndex] of SetData;
  replacement  : array [SetIndex] of Way;
  buffers      : array [Way] of WriteBuffer;
  stage5       : Lookup;
  stage6       : Lookup;
  stage7       : Lookup;
  previous     : Update;
  biEntries    : array [BIIndex] of BIEntry;

  splitActive  : boolean;
  splitOffered : boolean;
  splitDone    : boolean;
  writer       : Host;
  walk         : WalkIndex;
  acks         : array [FrameLine] of HostSet;

  parkCount    : 0..PARK_DEPTH;
  parkedReads  : array [0..PARK_DEPTH-1] of Lookup;

  -- one request register per host at the slice edge
  offered      : array [Host] of boolean;
  offer        : array [Host] of Request;

  holds        : array [Host] of array [Line] of boolean;
  sentCount    : array [Host] of 0..SENT_DEPTH;
  sent         : array [Host] of array [0..SENT_DEPTH-1] of Request;
  snoopCount   : array [Host] of 0..SNOOP_DEPTH;
  snoops       : array [Host] of array [0..SNOOP_DEPTH-1] of Snoop;
  budget       : 0..HOST_REQUESTS;
  errorDone    : boolean;

-- ---------------------------------------------------------------- address map
function SetOf(line : Line) : SetIndex;
begin
  if line = 1 then
    return 1;
  endif;
  return 0;
end;

function InFrame(line : Line) : boolean;
begin
  return line < FRAME_LINES;
end;

function AnyOf(targets : HostSet) : boolean;
begin
  return exists h : Host do targets[h] endexists;
end;

function Poisoned(data : SetData) : boolean;
begin
  return exists w : Way do data[w].valid & data[w].poisoned endexists;
end;

-- ---------------------------------------------------------------- occupancy
function InFlight() : 0..3;
var count : 0..3;
begin
  count := 0;
  if stage5.valid then count := count + 1; endif;
  if stage6.valid then count := count + 1; endif;
  if stage7.valid then count := count + 1; endif;
  return count;
end;

-- A drain cycle is forced while any buffer has no more free entries than the lookups that can
-- still write to it, so that stage 7 never finds its buffer full.
function DrainNeeded() : boolean;
begin
  return exists w : Way do BUFFER_DEPTH - buffers[w].count <= InFlight() endexists;
end;

function FreeBIEntries() : 0..BI_ENTRIES;
var count : 0..BI_ENTRIES;
begin
  count := 0;
  for i : BIIndex do
    if !biEntries[i].busy then count := count + 1; endif;
  endfor;
  return count;
end;

-- Every lookup past the intake may evict, so one BI entry is held for each.
function BIRoom() : boolean;
begin
  return FreeBIEntries() > InFlight();
end;

function SnoopRoom() : boolean;
begin
  return forall h : Host do snoopCount[h] + InFlight() < SNOOP_DEPTH endforall;
end;

function FrameParked() : boolean;
begin
  return exists i : 0..PARK_DEPTH-1 do i < parkCount endexists;
end;

function WalkInFlight() : boolean;
begin
  return (stage5.valid & stage5.walk) | (stage6.valid & stage6.walk) | (stage7.valid & stage7.walk);
end;

-- ---------------------------------------------------------------- host side
procedure PushSnoop(h : Host; line : Line; kind : TagKind; index : BIIndex);
begin
  assert snoopCount[h] < SNOOP_DEPTH "BISnp queue overflow";
  snoops[h][snoopCount[h]].line := line;
  snoops[h][snoopCount[h]].kind := kind;
  if kind = KIND_BI_ENTRY then
    snoops[h][snoopCount[h]].index := index;
  endif;
  snoopCount[h] := snoopCount[h] + 1;
end;

procedure Deliver(h : Host; id : 1..HOST_REQUESTS; line : Line; op : Opcode);
var position : 0..SENT_DEPTH-1;
var found : boolean;
begin
  found := false;
  for i : 0..SENT_DEPTH-1 do
    if !found & i < sentCount[h] then
      if sent[h][i].id = id then
        found := true;
        position := i;
      endif;
    endif;
  endfor;
  if !found then
    error "lookup result for a request that was not sent";
  endif;
  if sent[h][position].line != line | sent[h][position].op != op then
    error "lookup result does not match its request";
  endif;
  assert forall i : 0..SENT_DEPTH-1 do
           i >= sentCount[h] | !(sent[h][i].line = line & sent[h][i].op = op & sent[h][i].id > id)
         endforall "results of one host and line out of order";
  for i : 0..SENT_DEPTH-2 do
    if i >= position & i + 1 < sentCount[h] then
      sent[h][i] := sent[h][i + 1];
    endif;
  endfor;
  sentCount[h] := sentCount[h] - 1;
  undefine sent[h][sentCount[h]];
  if op = RD_SHARED then
    holds[h][line] := true;
  endif;
end;

-- ---------------------------------------------------------------- stage 7 decision
procedure Decide(var lookup : Lookup; var update : Update; var evicted : Entry);
var set : SetIndex;
var hit : boolean;
var way : Way;
var free : boolean;
var poisoned : boolean;
begin
  set := SetOf(lookup.line);
  poisoned := Poisoned(lookup.data);
  hit := false;
  for w : Way do
    if !hit & lookup.data[w].valid & !lookup.data[w].poisoned & lookup.data[w].line = lookup.line then
      hit := true;
      way := w;
    endif;
  endfor;

  update.valid := false;
  update.set := set;
  undefine update.entry;
  evicted.valid := false;
  undefine evicted.line;
  clear evicted.sharers;

  -- A walk of a poisoned set snoops every host but the writer, since any of them may hold the
  -- line that the poisoned entry lost.
  if lookup.walk then
    if poisoned then
      for g : Host do
        if g != writer then
          PushSnoop(g, lookup.line, KIND_SPLIT, 0);
          acks[lookup.line][g] := true;
        endif;
      endfor;
    endif;
    if hit then
      update.valid := true;
      update.way := way;
      update.entry := lookup.data[way];
      for g : Host do
        if g != writer & update.entry.sharers[g] then
          if !poisoned then
            PushSnoop(g, lookup.line, KIND_SPLIT, 0);
            acks[lookup.line][g] := true;
          endif;
          update.entry.sharers[g] := false;
        endif;
      endfor;
      if !AnyOf(update.entry.sharers) then
        clear update.entry;
        update.entry.valid := false;
        undefine update.entry.line;
      endif;
    endif;
  elsif lookup.op = RD_SHARED & (hit | !poisoned) then
    update.valid := true;
    if hit then
      update.way := way;
      update.entry := lookup.data[way];
    else
      free := false;
      for step : 0..WAYS-1 do
        if !free & !lookup.data[(set + step) % WAYS].valid then
          free := true;
          way := (set + step) % WAYS;
        endif;
      endfor;
      if !free then
        way := replacement[set];
        evicted := lookup.data[way];
        replacement[set] := (way + 1) % WAYS;
      endif;
      update.way := way;
      clear update.entry;
      update.entry.valid := true;
      update.entry.line := lookup.line;
    endif;
    update.entry.sharers[lookup.host] := true;
  elsif lookup.op = CLEAN_EVICT then
    if hit & lookup.data[way].sharers[lookup.host] then
      update.valid := true;
      update.way := way;
      update.entry := lookup.data[way];
      update.entry.sharers[lookup.host] := false;
      if !AnyOf(update.entry.sharers) then
        clear update.entry;
        update.entry.valid := false;
        undefine update.entry.line;
      endif;
    endif;
  endif;
end;

procedure Evict(victim : Entry);
var chosen : BIIndex;
var found : boolean;
begin
  found := false;
  for i : BIIndex do
    if !found & !biEntries[i].busy then
      found := true;
      chosen := i;
    endif;
  endfor;
  assert found "no BI entry free for an eviction";
  biEntries[chosen].busy := true;
  biEntries[chosen].line := victim.line;
  biEntries[chosen].waiting := victim.sharers;
  for g : Host do
    if victim.sharers[g] then
      PushSnoop(g, victim.line, KIND_BI_ENTRY, chosen);
    endif;
  endfor;
end;

procedure BufferWrite(update : Update);
var merged : boolean;
begin
  merged := false;
  for i : 0..BUFFER_DEPTH-1 do
    if i < buffers[update.way].count then
      if buffers[update.way].entry[i].set = update.set then
        buffers[update.way].entry[i].entry := update.entry;
        merged := true;
      endif;
    endif;
  endfor;
  if !merged then
    assert buffers[update.way].count < BUFFER_DEPTH "update finds its write buffer full";
    buffers[update.way].entry[buffers[update.way].count].set := update.set;
    buffers[update.way].entry[buffers[update.way].count].entry := update.entry;
    buffers[update.way].count := buffers[update.way].count + 1;
  endif;
end;

procedure Drain();
begin
  for w : Way do
    if buffers[w].count > 0 then
      ram[buffers[w].entry[0].set][w] := buffers[w].entry[0].entry;
      for i : 0..BUFFER_DEPTH-1 do
        if i + 1 < buffers[w].count then
          buffers[w].entry[i] := buffers[w].entry[i + 1];
        endif;
      endfor;
      buffers[w].count := buffers[w].count - 1;
      undefine buffers[w].entry[buffers[w].count];
    endif;
  endfor;
end;

procedure ClearLookup(var lookup : Lookup);
begin
  lookup.valid := false;
  lookup.walk := false;
  undefine lookup.id;
  undefine lookup.host;
  undefine lookup.line;
  undefine lookup.op;
  undefine lookup.data;
end;

-- ---------------------------------------------------------------- one clock cycle
procedure Clock(source : Source; h : Host);
var update : Update;
var evicted : Entry;
var set : SetIndex;
var drainCycle : boolean;
var hold : boolean;
var next5 : Lookup;
var next6 : Lookup;
var next7 : Lookup;
begin
  -- Stage 6 searches the buffers as they stand before this cycle's stage-7 write, which only
  -- the stage-7 bypass of the next cycle sees.
  next7 := stage6;
  if next7.valid then
    set := SetOf(next7.line);
    for w : Way do
      for i : 0..BUFFER_DEPTH-1 do
        if i < buffers[w].count then
          if buffers[w].entry[i].set = set then
            next7.data[w] := buffers[w].entry[i].entry;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- stage 5: SRAM read, or a drain cycle
  drainCycle := !stage5.valid;
  next6 := stage5;
  if stage5.valid then
    next6.data := ram[SetOf(stage5.line)];
  endif;

  -- stage 4 hold decision, taken on the state at the start of the cycle
  hold := DrainNeeded();

  -- stages 7 and 8: set bypass, update, victim, BI, result
  clear update;
  update.valid := false;
  undefine update.set;
  undefine update.way;
  undefine update.entry;
  if stage7.valid then
    set := SetOf(stage7.line);
    if previous.valid & previous.set = set then
      stage7.data[previous.way] := previous.entry;
    endif;
    Decide(stage7, update, evicted);
    if evicted.valid then
      Evict(evicted);
    endif;
    if !stage7.walk then
      Deliver(stage7.host, stage7.id, stage7.line, stage7.op);
    endif;
  endif;
  if drainCycle then
    Drain();
  endif;
  if update.valid then
    BufferWrite(update);
  endif;
  previous := update;
  if !previous.valid then
    undefine previous.set;
    undefine previous.way;
    undefine previous.entry;
  endif;

  -- stage 4: intake and split-frame CAM check
  ClearLookup(next5);
  if !hold then
    switch source
    case FROM_HOST:
      if offered[h] then
        next5.valid := true;
        next5.host := h;
        next5.id := offer[h].id;
        next5.line := offer[h].line;
        next5.op := offer[h].op;
        offered[h] := false;
        undefine offer[h];
      endif;
    case FROM_PARK:
      next5 := parkedReads[0];
      for i : 0..PARK_DEPTH-2 do
        if i + 1 < parkCount then
          parkedReads[i] := parkedReads[i + 1];
        endif;
      endfor;
      parkCount := parkCount - 1;
      ClearLookup(parkedReads[parkCount]);
    case NO_LOOKUP:
    case FROM_WALK:
      next5.valid := true;
      next5.walk := true;
      next5.line := walk;
      walk := walk + 1;
    endswitch;

    -- Reads of a frame with parked reads park too, so that a newer read of the same host and
    -- line cannot overtake one still waiting for its replay.
    if next5.valid & !next5.walk & next5.op = RD_SHARED & InFrame(next5.line)
       & (splitActive | (source = FROM_HOST & FrameParked())) then
      assert parkCount < PARK_DEPTH "park queue overflow";
      undefine next5.data;
      parkedReads[parkCount] := next5;
      parkCount := parkCount + 1;
      ClearLookup(next5);
    endif;
  endif;

  stage7 := next7;
  stage6 := next6;
  stage5 := next5;
end;

-- ---------------------------------------------------------------- start
startstate
begin
  for s : SetIndex do
    for w : Way do
      ram[s][w].valid := false;
      ram[s][w].poisoned := false;
      undefine ram[s][w].line;
      clear ram[s][w].sharers;
    endfor;
    replacement[s] := s % WAYS;
  endfor;
  for w : Way do
    buffers[w].count := 0;
    undefine buffers[w].entry;
  endfor;
  ClearLookup(stage5);
  ClearLookup(stage6);
  ClearLookup(stage7);
  previous.valid := false;
  undefine previous.set;
  undefine previous.way;
  undefine previous.entry;
  for i : BIIndex do
    biEntries[i].busy := false;
    undefine biEntries[i].line;
    clear biEntries[i].waiting;
  endfor;
  splitActive := false;
  splitOffered := false;
  splitDone := false;
  undefine writer;
  walk := 0;
  clear acks;
  parkCount := 0;
  for i : 0..PARK_DEPTH-1 do
    ClearLookup(parkedReads[i]);
  endfor;
  for h : Host do
    offered[h] := false;
    undefine offer[h];
    clear holds[h];
    sentCount[h] := 0;
    undefine sent[h];
    snoopCount[h] := 0;
    undefine snoops[h];
  endfor;
  budget := HOST_REQUESTS;
  errorDone := false;
end;

-- ---------------------------------------------------------------- clock
-- Every arbitration choice the intake may make is explored. The host index of the rules that
-- take no host request is not used.
ruleset h : Host do

  rule "clock, host request enters"
    offered[h] & !DrainNeeded() & BIRoom() & SnoopRoom()
  ==>
  begin
    Clock(FROM_HOST, h);
  end;

  rule "clock, parked read replays"
    parkCount > 0 & !splitActive & !DrainNeeded() & BIRoom() & SnoopRoom()
  ==>
  begin
    Clock(FROM_PARK, h);
  end;

  rule "clock, walk lookup enters"
    splitActive & walk < FRAME_LINES & !DrainNeeded() & BIRoom() & SnoopRoom()
  ==>
  begin
    Clock(FROM_WALK, h);
  end;

  rule "clock, no lookup enters"
    true
  ==>
  begin
    Clock(NO_LOOKUP, h);
  end;

endruleset;

-- ---------------------------------------------------------------- hosts and dedup engine
function ReadSent(h : Host; l : Line) : boolean;
begin
  return exists i : 0..SENT_DEPTH-1 do
    i < sentCount[h] & sent[h][i].line = l & sent[h][i].op = RD_SHARED
  endexists;
end;

ruleset h : Host; l : Line do

  rule "host sends RD_SHARED"
    budget > 0 & !offered[h] & !holds[h][l] & sentCount[h] < SENT_DEPTH
  ==>
  begin
    offered[h] := true;
    offer[h].line := l;
    offer[h].op := RD_SHARED;
    offer[h].id := budget;
    sent[h][sentCount[h]] := offer[h];
    sentCount[h] := sentCount[h] + 1;
    budget := budget - 1;
  end;

  -- A host releases a line only while it has no read of that line outstanding.
  rule "host sends CLEAN_EVICT"
    budget > 0 & !offered[h] & holds[h][l] & sentCount[h] < SENT_DEPTH & !ReadSent(h, l)
  ==>
  begin
    holds[h][l] := false;
    offered[h] := true;
    offer[h].line := l;
    offer[h].op := CLEAN_EVICT;
    offer[h].id := budget;
    sent[h][sentCount[h]] := offer[h];
    sentCount[h] := sentCount[h] + 1;
    budget := budget - 1;
  end;

endruleset;

ruleset h : Host do
  rule "host answers BISnp"
    snoopCount[h] > 0
  ==>
  var s : Snoop;
  begin
    s := snoops[h][0];
    holds[h][s.line] := false;
    if s.kind = KIND_BI_ENTRY then
      if !biEntries[s.index].busy | biEntries[s.index].line != s.line | !biEntries[s.index].waiting[h] then
        error "BIRsp not expected by its BI entry";
      endif;
      biEntries[s.index].waiting[h] := false;
      if !AnyOf(biEntries[s.index].waiting) then
        biEntries[s.index].busy := false;
        undefine biEntries[s.index].line;
      endif;
    else
      if !splitActive | !acks[s.line][h] then
        error "BIRsp not expected by the split";
      endif;
      acks[s.line][h] := false;
    endif;
    for i : 0..SNOOP_DEPTH-2 do
      if i + 1 < snoopCount[h] then
        snoops[h][i] := snoops[h][i + 1];
      endif;
    endfor;
    snoopCount[h] := snoopCount[h] - 1;
    undefine snoops[h][snoopCount[h]];
  end;
endruleset;

-- One double-bit error in a run, in the way that holds line 0 of the frame, taken while the
-- pipeline is empty to keep the model within its time. The first read of the word turns it into
-- the poisoned entry.
ruleset w : Way do
  rule "double-bit error in the way of line 0"
    !errorDone & ram[0][w].valid & !ram[0][w].poisoned & ram[0][w].line = 0
    & !stage5.valid & !stage6.valid & !stage7.valid & buffers[w].count = 0
  ==>
  begin
    errorDone := true;
    ram[0][w].poisoned := true;
    ram[0][w].line := 0;
    for g : Host do
      ram[0][w].sharers[g] := true;
    endfor;
  end;
endruleset;

ruleset w : Host do
  rule "dedup engine requests split"
    !splitActive & !splitDone
  ==>
  begin
    splitActive := true;
    writer := w;
    walk := 0;
    clear acks;
  end;
endruleset;

-- The walk ends when its last lookup leaves stage 8. Every result ahead of it has then left on
-- mc_, which is always ready here, so the count of results ahead is zero and lookups still in
-- stages 5 to 7 do not hold the commit.
rule "slice offers commit"
  splitActive & !splitOffered & walk = FRAME_LINES & !WalkInFlight()
  & (forall l : FrameLine do !AnyOf(acks[l]) endforall)
  & (forall i : BIIndex do !(biEntries[i].busy & InFrame(biEntries[i].line)) endforall)
==>
begin
  splitOffered := true;
end;

rule "dedup engine takes commit"
  splitOffered
==>
begin
  for g : Host do
    for l : FrameLine do
      if g != writer then
        assert !holds[g][l] "a host other than the writer holds a line of the frame at its commit";
      endif;
    endfor;
  endfor;
  splitActive := false;
  splitOffered := false;
  splitDone := true;
  undefine writer;
  walk := 0;
end;

-- ---------------------------------------------------------------- properties
function Tracked(h : Host; l : Line) : boolean;
var current : Entry;
var found : boolean;
begin
  found := false;
  for w : Way do
    current := ram[SetOf(l)][w];
    for i : 0..BUFFER_DEPTH-1 do
      if i < buffers[w].count then
        if buffers[w].entry[i].set = SetOf(l) then
          current := buffers[w].entry[i].entry;
        endif;
      endif;
    endfor;
    if current.valid then
      if current.poisoned | (current.line = l & current.sharers[h]) then
        found := true;
      endif;
    endif;
  endfor;
  return found;
end;

function Owed(h : Host; l : Line) : boolean;
begin
  return (exists i : BIIndex do biEntries[i].busy & biEntries[i].line = l & biEntries[i].waiting[h] endexists)
       | (splitActive & InFrame(l) & acks[l][h]);
end;

-- Checked only with the pipeline empty, because an update in flight is not yet in a buffer.
invariant "directory covers every caching host"
  (stage5.valid | stage6.valid | stage7.valid) |
  forall h : Host do forall l : Line do holds[h][l] -> (Tracked(h, l) | Owed(h, l)) endforall endforall;

invariant "one entry per line"
  forall s : SetIndex do forall l : Line do
    !(ram[s][0].valid & ram[s][1].valid & !ram[s][0].poisoned & !ram[s][1].poisoned
      & ram[s][0].line = l & ram[s][1].line = l
      & buffers[0].count = 0 & buffers[1].count = 0)
  endforall endforall;

liveness "every request and split can drain"
  !splitActive & parkCount = 0 & !stage5.valid & !stage6.valid & !stage7.valid
  & (forall i : BIIndex do !biEntries[i].busy endforall)
  & (forall h : Host do !offered[h] & sentCount[h] = 0 & snoopCount[h] = 0 endforall);

cover "same set in back-to-back cycles"
  stage6.valid & stage7.valid & SetOf(stage6.line) = SetOf(stage7.line);

cover "drain cycle forced"
  DrainNeeded() & stage5.valid;

cover "eviction outstanding during a split"
  splitActive & exists i : BIIndex do biEntries[i].busy endexists;

cover "eviction of a frame line while the commit is offered"
  splitOffered & exists i : BIIndex do biEntries[i].busy & InFrame(biEntries[i].line) endexists;

cover "commit offered with a frame lookup in flight"
  splitOffered & ((stage5.valid & InFrame(stage5.line)) | (stage6.valid & InFrame(stage6.line))
                  | (stage7.valid & InFrame(stage7.line)));

cover "read parked"
  parkCount > 0;

cover "walk meets a poisoned set"
  stage7.valid & stage7.walk & Poisoned(stage7.data);
