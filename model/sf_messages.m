-- ============================================================================
-- sf_messages.m : Pleat-SF message-level coherence model
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  LINES         : 2;
  BI_ENTRIES    : 2;
  RELEASE_DEPTH : 2;
  PARK_DEPTH    : 2;
  RESULT_DEPTH  : 2;
  BISNP_DEPTH   : 2;
  BIRSP_DEPTH   : 2;
  HOST_REQUESTS : 4;
  EVICTIONS     : 1;
  SPLITS        : 1;

-- ---------------------------------------------------------------- types
type
  Host       : scalarset(2);
  Line       : 0..LINES-1;
  WalkIndex  : 0..LINES;
  BIIndex    : 0..BI_ENTRIES-1;

  Opcode     : enum { RD_SHARED, RD_OWN, WR_BACK, CLEAN_EVICT, BICONFLICT };
  Meta       : enum { META_I, META_S, META_A };
  CacheState : enum { INVALID, SHARED, MODIFIED };
  SnoopOp    : enum { BISNP_INV, BISNP_DATA };
  TagKind    : enum { KIND_BI_ENTRY, KIND_SPLIT };

  HostSet    : array [Host] of boolean;
  BIWait     : array [BIIndex] of boolean;

  Request : record
    line : Line;
    op   : Opcode;
  end;

  RequestQueue : record
    count : 0..RELEASE_DEPTH;
    entry : array [0..RELEASE_DEPTH-1] of Request;
  end;

  ParkEntry : record
    host : Host;
    line : Line;
    op   : Opcode;
  end;

  -- ahead counts older results of the same line still in the queue, since the memory channel
  -- completes the results of one line in the order they leave on mc_
  Result : record
    host      : Host;
    line      : Line;
    op        : Opcode;
    meta      : Meta;
    ahead     : 0..RESULT_DEPTH-1;
    afterWalk : boolean;
  end;

  Snoop : record
    line  : Line;
    op    : SnoopOp;
    kind  : TagKind;
    index : BIIndex;
  end;

  -- behind counts releases of the same host sent before the BIRsp and not yet completed by the
  -- memory channel
  Response : record
    line   : Line;
    kind   : TagKind;
    index  : BIIndex;
    behind : 0..RELEASE_DEPTH+RESULT_DEPTH;
  end;

  Entry : record
    valid     : boolean;
    exclusive : boolean;
    sharers   : HostSet;
  end;

  -- A held read result waits for the BI entries of its line that were owed answers at its
  -- lookup (its own included), and a BIConflict acknowledgment may wait behind it. Older
  -- counts the entries of the line that were owed the reading host's answer at the lookup.
  BIEntry : record
    busy    : boolean;
    line    : Line;
    waiting : HostSet;
    held    : boolean;
    result  : Result;
    after   : BIWait;
    older   : 0..BI_ENTRIES;
    acked   : boolean;
    ack     : Result;
  end;

  -- ahead counts the results that had not transferred on mc_ when the slot was found ready
  SplitSlot : record
    active  : boolean;
    ready   : boolean;
    offered : boolean;
    writer  : Host;
    walk    : WalkIndex;
    acks    : array [Line] of HostSet;
    ahead   : 0..RESULT_DEPTH;
  end;

  HostCache : record
    state    : array [Line] of CacheState;
    reading  : array [Line] of boolean;
    releases : array [Line] of 0..RELEASE_DEPTH;
    conflict : boolean;
    acked    : boolean;
  end;

-- ---------------------------------------------------------------- state
var
  cache        : array [Host] of HostCache;
  readQueue    : array [Host] of RequestQueue;
  releaseQueue : array [Host] of RequestQueue;
  snoopCount   : array [Host] of 0..BISNP_DEPTH;
  snoops       : array [Host] of array [0..BISNP_DEPTH-1] of Snoop;
  responseCount : array [Host] of 0..BIRSP_DEPTH;
  responses    : array [Host] of array [0..BIRSP_DEPTH-1] of Response;
  staged       : array [Host] of boolean;
  stageOrder   : array [0..1] of Host;
  stageCount   : 0..2;

  directory    : array [Line] of Entry;
  biEntries    : array [BIIndex] of BIEntry;
  split        : SplitSlot;
  parkCount    : 0..PARK_DEPTH;
  parked       : array [0..PARK_DEPTH-1] of ParkEntry;
  resultCount  : 0..RESULT_DEPTH;
  results      : array [0..RESULT_DEPTH-1] of Result;

  -- results at the head of the queue that have transferred on mc_ and wait for the memory channel
  transferred  : 0..RESULT_DEPTH;

  -- memory holds the newest data of the line, none of it left in a modified copy
  fresh        : array [Line] of boolean;

  -- run bounds that keep the state space within minutes
  hostBudget   : 0..HOST_REQUESTS;
  evictBudget  : 0..EVICTIONS;
  splitBudget  : 0..SPLITS;

-- ---------------------------------------------------------------- queue functions
procedure PushRequest(var queue : RequestQueue; line : Line; op : Opcode);
begin
  queue.entry[queue.count].line := line;
  queue.entry[queue.count].op := op;
  queue.count := queue.count + 1;
end;

procedure PopRequest(var queue : RequestQueue);
begin
  for i : 0..RELEASE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure PushSnoop(h : Host; line : Line; op : SnoopOp; kind : TagKind; index : BIIndex);
begin
  assert snoopCount[h] < BISNP_DEPTH "BISnp queue overflow";
  snoops[h][snoopCount[h]].line := line;
  snoops[h][snoopCount[h]].op := op;
  snoops[h][snoopCount[h]].kind := kind;
  if kind = KIND_BI_ENTRY then
    snoops[h][snoopCount[h]].index := index;
  endif;
  snoopCount[h] := snoopCount[h] + 1;
end;

procedure PopSnoop(h : Host);
begin
  for i : 0..BISNP_DEPTH-2 do
    if i + 1 < snoopCount[h] then
      snoops[h][i] := snoops[h][i + 1];
    endif;
  endfor;
  snoopCount[h] := snoopCount[h] - 1;
  undefine snoops[h][snoopCount[h]];
end;

procedure PopResponse(h : Host);
begin
  for i : 0..BIRSP_DEPTH-2 do
    if i + 1 < responseCount[h] then
      responses[h][i] := responses[h][i + 1];
    endif;
  endfor;
  responseCount[h] := responseCount[h] - 1;
  undefine responses[h][responseCount[h]];
end;

procedure PushResult(h : Host; line : Line; op : Opcode; meta : Meta);
var older : 0..RESULT_DEPTH;
begin
  assert resultCount < RESULT_DEPTH "result queue overflow";
  older := 0;
  for i : 0..RESULT_DEPTH-1 do
    if i < resultCount then
      if results[i].line = line then
        older := older + 1;
      endif;
    endif;
  endfor;
  results[resultCount].host := h;
  results[resultCount].line := line;
  results[resultCount].op := op;
  results[resultCount].meta := meta;
  results[resultCount].ahead := older;
  results[resultCount].afterWalk := split.active & split.walk = LINES;
  resultCount := resultCount + 1;
end;

procedure RemoveResult(position : 0..RESULT_DEPTH-1);
begin
  for i : 0..RESULT_DEPTH-1 do
    if i > position & i < resultCount then
      if results[i].line = results[position].line then
        results[i].ahead := results[i].ahead - 1;
      endif;
    endif;
  endfor;
  for i : 0..RESULT_DEPTH-2 do
    if i >= position & i + 1 < resultCount then
      results[i] := results[i + 1];
    endif;
  endfor;
  resultCount := resultCount - 1;
  transferred := transferred - 1;
  undefine results[resultCount];
end;

procedure PushPark(h : Host; line : Line; op : Opcode);
begin
  assert parkCount < PARK_DEPTH "park queue overflow";
  parked[parkCount].host := h;
  parked[parkCount].line := line;
  parked[parkCount].op := op;
  parkCount := parkCount + 1;
end;

procedure PopPark();
begin
  for i : 0..PARK_DEPTH-2 do
    if i + 1 < parkCount then
      parked[i] := parked[i + 1];
    endif;
  endfor;
  parkCount := parkCount - 1;
  undefine parked[parkCount];
end;

-- ---------------------------------------------------------------- queries
function SnoopRoom(targets : HostSet) : boolean;
begin
  return forall h : Host do !targets[h] | snoopCount[h] < BISNP_DEPTH endforall;
end;

function FreeBIEntry() : boolean;
begin
  return exists i : BIIndex do !biEntries[i].busy endexists;
end;

-- A held result or acknowledgment whose waits are over leaves ahead of the results of later
-- lookups.
function ReleaseReady() : boolean;
begin
  return exists i : BIIndex do
    biEntries[i].busy
    & (biEntries[i].held & !(exists j : BIIndex do biEntries[i].after[j] endexists)
       | biEntries[i].acked & !biEntries[i].held)
  endexists;
end;

function AnyStaged() : boolean;
begin
  return stageCount > 0;
end;

function FreeCount() : 0..BI_ENTRIES;
var free : 0..BI_ENTRIES;
begin
  free := 0;
  for i : BIIndex do
    if !biEntries[i].busy then
      free := free + 1;
    endif;
  endfor;
  return free;
end;

-- BISnp slots at host g kept for the taken reads of other hosts, each of which may snoop g
function Reserved(g : Host) : 0..2;
var count : 0..2;
begin
  count := 0;
  for h : Host do
    if staged[h] & h != g then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- The slice keeps a BI entry and a BISnp slot at each other host for every taken read, so a
-- read taken next and an eviction made behind them leave those free.
function RoomToTake(h : Host) : boolean;
begin
  return FreeCount() > stageCount
       & forall g : Host do g = h | snoopCount[g] + Reserved(g) < BISNP_DEPTH endforall;
end;

function SpareForStaged(targets : HostSet) : boolean;
begin
  return FreeCount() > stageCount
       & forall g : Host do !targets[g] | snoopCount[g] + Reserved(g) < BISNP_DEPTH endforall;
end;

function Owner(line : Line; h : Host) : boolean;
begin
  return directory[line].valid & directory[line].exclusive & directory[line].sharers[h];
end;

function Others(line : Line; h : Host) : HostSet;
var targets : HostSet;
begin
  for g : Host do
    targets[g] := directory[line].valid & directory[line].sharers[g] & g != h;
  endfor;
  return targets;
end;

function AnyOf(targets : HostSet) : boolean;
begin
  return exists h : Host do targets[h] endexists;
end;

-- a BI entry of the line still waits for an answer of the host
function OwedBy(h : Host; line : Line) : boolean;
begin
  return exists i : BIIndex do biEntries[i].busy & biEntries[i].line = line & biEntries[i].waiting[h] endexists;
end;

-- BI entries of the line that still wait for answers
function Owing(line : Line) : boolean;
begin
  return exists i : BIIndex do biEntries[i].busy & biEntries[i].line = line & AnyOf(biEntries[i].waiting) endexists;
end;

function ReleasesOwed(h : Host) : 0..RELEASE_DEPTH+RESULT_DEPTH;
var count : 0..RELEASE_DEPTH+RESULT_DEPTH;
begin
  count := releaseQueue[h].count;
  for i : 0..RESULT_DEPTH-1 do
    if i < resultCount then
      if results[i].host = h & results[i].op != RD_SHARED & results[i].op != RD_OWN then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function ReadNeedsSnoop(h : Host; line : Line; op : Opcode) : boolean;
begin
  if !directory[line].valid then
    return false;
  endif;
  if op = RD_OWN then
    return AnyOf(Others(line, h));
  endif;
  return exists g : Host do g != h & Owner(line, g) endexists;
end;

function CanLookUpRead(h : Host; line : Line; op : Opcode) : boolean;
begin
  if resultCount = RESULT_DEPTH then
    return false;
  endif;
  if ReadNeedsSnoop(h, line, op) then
    return FreeBIEntry() & SnoopRoom(Others(line, h));
  endif;
  if Owing(line) then
    return FreeBIEntry();
  endif;
  return true;
end;

function ReleasePending(h : Host; line : Line) : boolean;
begin
  return exists i : 0..RELEASE_DEPTH-1 do
    i < releaseQueue[h].count & releaseQueue[h].entry[i].line = line
  endexists;
end;

function GrantInFlight(h : Host; line : Line) : boolean;
begin
  return (exists i : 0..RESULT_DEPTH-1 do
            i < resultCount & results[i].host = h & results[i].line = line & results[i].meta != META_I
          endexists)
       | (exists i : BIIndex do
            biEntries[i].busy & biEntries[i].held & biEntries[i].result.host = h & biEntries[i].result.line = line
          endexists);
end;

-- a write-back still queued at the host or in the slice, not yet transferred on mc_
function WriteBackInFlight(h : Host; line : Line) : boolean;
begin
  return (exists i : 0..RELEASE_DEPTH-1 do
            i < releaseQueue[h].count & releaseQueue[h].entry[i].line = line
            & releaseQueue[h].entry[i].op = WR_BACK
          endexists)
       | (exists i : 0..RESULT_DEPTH-1 do
            i >= transferred & i < resultCount
            & results[i].host = h & results[i].line = line & results[i].op = WR_BACK
          endexists);
end;

-- a write-back of the line looked up before the walk ended, of any host, not yet on mc_
function EarlyWriteBackQueued(line : Line) : boolean;
begin
  return exists i : 0..RESULT_DEPTH-1 do
    i >= transferred & i < resultCount
    & results[i].line = line & results[i].op = WR_BACK & !results[i].afterWalk
  endexists;
end;

function HostReading(h : Host) : boolean;
begin
  return exists l : Line do cache[h].reading[l] endexists;
end;

function Holds(h : Host; line : Line) : boolean;
begin
  return cache[h].state[line] != INVALID | GrantInFlight(h, line);
end;

function Owed(h : Host; line : Line) : boolean;
begin
  return (exists i : BIIndex do biEntries[i].busy & biEntries[i].line = line & biEntries[i].waiting[h] endexists)
       | (split.active & split.acks[line][h]);
end;

-- ---------------------------------------------------------------- directory update
procedure TakeEntry(line : Line; targets : HostSet; var chosen : BIIndex);
var found : boolean;
begin
  found := false;
  for i : BIIndex do
    if !found & !biEntries[i].busy then
      chosen := i;
      found := true;
    endif;
  endfor;
  assert found "no free BI entry";
  biEntries[chosen].busy := true;
  biEntries[chosen].line := line;
  biEntries[chosen].waiting := targets;
end;

procedure Retire(i : BIIndex);
begin
  if !AnyOf(biEntries[i].waiting) & !biEntries[i].held & !biEntries[i].acked then
    biEntries[i].busy := false;
    undefine biEntries[i].line;
  endif;
end;

procedure TrackSnoop(line : Line; targets : HostSet; op : SnoopOp; var chosen : BIIndex);
begin
  TakeEntry(line, targets, chosen);
  for g : Host do
    if targets[g] then
      PushSnoop(g, line, op, KIND_BI_ENTRY, chosen);
    endif;
  endfor;
end;

-- A read result waits for every BI entry of its line that is owed answers at its lookup, its
-- own included, because a snooped owner writes back before it answers. An entry also owed the
-- reading host's answer is not waited for, since that host holds no modified copy.
procedure Complete(h : Host; line : Line; op : Opcode; meta : Meta; wait : BIWait; older : 0..BI_ENTRIES;
                   own : boolean; slot : BIIndex);
var chosen : BIIndex;
var none : HostSet;
begin
  if exists i : BIIndex do wait[i] endexists then
    if own then
      chosen := slot;
    else
      clear none;
      TakeEntry(line, none, chosen);
    endif;
    biEntries[chosen].held := true;
    biEntries[chosen].result.host := h;
    biEntries[chosen].result.line := line;
    biEntries[chosen].result.op := op;
    biEntries[chosen].result.meta := meta;
    biEntries[chosen].result.ahead := 0;
    biEntries[chosen].after := wait;
    biEntries[chosen].older := older;
  else
    PushResult(h, line, op, meta);
  endif;
end;

procedure LookUpRead(h : Host; line : Line; op : Opcode);
var targets : HostSet;
var wait : BIWait;
var older : 0..BI_ENTRIES;
var own : boolean;
var slot : BIIndex;
begin
  older := 0;
  for i : BIIndex do
    wait[i] := biEntries[i].busy & biEntries[i].line = line & AnyOf(biEntries[i].waiting)
               & !biEntries[i].waiting[h];
    if biEntries[i].busy & biEntries[i].line = line & biEntries[i].waiting[h] then
      older := older + 1;
    endif;
  endfor;
  own := false;
  slot := 0;
  if op = RD_OWN then
    targets := Others(line, h);
    if AnyOf(targets) then
      TrackSnoop(line, targets, BISNP_INV, slot);
      wait[slot] := true;
      own := true;
    endif;
    clear directory[line].sharers;
    directory[line].valid := true;
    directory[line].exclusive := true;
    directory[line].sharers[h] := true;
    Complete(h, line, op, META_A, wait, older, own, slot);
  else
    if directory[line].valid then
      clear targets;
      for g : Host do
        if g != h & Owner(line, g) then
          targets[g] := true;
        endif;
      endfor;
      if AnyOf(targets) then
        TrackSnoop(line, targets, BISNP_DATA, slot);
        wait[slot] := true;
        own := true;
      endif;
    else
      clear directory[line].sharers;
    endif;
    directory[line].valid := true;
    directory[line].exclusive := false;
    directory[line].sharers[h] := true;
    Complete(h, line, op, META_S, wait, older, own, slot);
  endif;
end;

-- A BIConflict acknowledgment follows a held read of its host and line, except for the first
-- ones of that host, one for each entry that was owed its answer at the read's lookup. Those
-- snoops are older than the read, which is ordered after them, so they leave at once.
procedure LookUpRelease(h : Host; line : Line; op : Opcode);
var deferred : boolean;
begin
  if op != BICONFLICT & directory[line].valid & directory[line].sharers[h] then
    directory[line].sharers[h] := false;
    directory[line].exclusive := false;
    if !AnyOf(directory[line].sharers) then
      directory[line].valid := false;
    endif;
  endif;
  deferred := false;
  if op = BICONFLICT then
    for i : BIIndex do
      if biEntries[i].busy & biEntries[i].held then
        if biEntries[i].result.host = h & biEntries[i].result.line = line then
          if biEntries[i].older > 0 then
            biEntries[i].older := biEntries[i].older - 1;
          else
            biEntries[i].acked := true;
            biEntries[i].ack.host := h;
            biEntries[i].ack.line := line;
            biEntries[i].ack.op := op;
            biEntries[i].ack.meta := META_I;
            biEntries[i].ack.ahead := 0;
            deferred := true;
          endif;
        endif;
      endif;
    endfor;
  endif;
  if !deferred then
    PushResult(h, line, op, META_I);
  endif;
end;

-- ---------------------------------------------------------------- host answers
procedure Answer(h : Host);
var line : Line;
begin
  line := snoops[h][0].line;
  if cache[h].reading[line] then
    -- acknowledged conflict with the read still unanswered: that read was looked up after the snoop
    cache[h].state[line] := INVALID;
  elsif cache[h].state[line] = MODIFIED then
    PushRequest(releaseQueue[h], line, WR_BACK);
    cache[h].releases[line] := cache[h].releases[line] + 1;
    cache[h].state[line] := INVALID;
  elsif snoops[h][0].op = BISNP_INV then
    cache[h].state[line] := INVALID;
  endif;

  responses[h][responseCount[h]].line := line;
  responses[h][responseCount[h]].kind := snoops[h][0].kind;
  if snoops[h][0].kind = KIND_BI_ENTRY then
    responses[h][responseCount[h]].index := snoops[h][0].index;
  endif;
  responses[h][responseCount[h]].behind := ReleasesOwed(h);
  responseCount[h] := responseCount[h] + 1;

  cache[h].acked := false;
  PopSnoop(h);
end;

-- ---------------------------------------------------------------- start
startstate
begin
  for h : Host do
    for l : Line do
      cache[h].state[l] := INVALID;
      cache[h].reading[l] := false;
      cache[h].releases[l] := 0;
    endfor;
    cache[h].conflict := false;
    cache[h].acked := false;
    readQueue[h].count := 0;
    undefine readQueue[h].entry;
    releaseQueue[h].count := 0;
    undefine releaseQueue[h].entry;
    snoopCount[h] := 0;
    undefine snoops[h];
    responseCount[h] := 0;
    undefine responses[h];
    staged[h] := false;
  endfor;
  stageCount := 0;
  undefine stageOrder;
  hostBudget := HOST_REQUESTS;
  evictBudget := EVICTIONS;
  splitBudget := SPLITS;
  for l : Line do
    directory[l].valid := false;
    directory[l].exclusive := false;
    clear directory[l].sharers;
  endfor;
  for i : BIIndex do
    biEntries[i].busy := false;
    undefine biEntries[i].line;
    clear biEntries[i].waiting;
    biEntries[i].held := false;
    undefine biEntries[i].result;
    clear biEntries[i].after;
    biEntries[i].older := 0;
    biEntries[i].acked := false;
    undefine biEntries[i].ack;
  endfor;
  for l : Line do
    fresh[l] := true;
  endfor;
  split.active := false;
  split.ready := false;
  split.offered := false;
  undefine split.writer;
  split.walk := 0;
  clear split.acks;
  split.ahead := 0;
  parkCount := 0;
  undefine parked;
  resultCount := 0;
  undefine results;
  transferred := 0;
end;

-- ---------------------------------------------------------------- hosts
ruleset h : Host; l : Line do

  rule "host sends RD_SHARED"
    hostBudget > 0 & !HostReading(h) & cache[h].state[l] = INVALID
  ==>
  begin
    hostBudget := hostBudget - 1;
    PushRequest(readQueue[h], l, RD_SHARED);
    cache[h].reading[l] := true;
  end;

  rule "host sends RD_OWN"
    hostBudget > 0 & !HostReading(h) & (cache[h].state[l] = INVALID | cache[h].state[l] = SHARED)
  ==>
  begin
    hostBudget := hostBudget - 1;
    PushRequest(readQueue[h], l, RD_OWN);
    cache[h].reading[l] := true;
  end;

  rule "host evicts"
    hostBudget > 0 & !cache[h].reading[l] & cache[h].state[l] != INVALID & releaseQueue[h].count < RELEASE_DEPTH
  ==>
  begin
    hostBudget := hostBudget - 1;
    if cache[h].state[l] = MODIFIED then
      PushRequest(releaseQueue[h], l, WR_BACK);
    else
      PushRequest(releaseQueue[h], l, CLEAN_EVICT);
    endif;
    cache[h].releases[l] := cache[h].releases[l] + 1;
    cache[h].state[l] := INVALID;
  end;

endruleset;

ruleset h : Host do

  rule "host sends BICONFLICT"
    snoopCount[h] > 0 & !cache[h].conflict & !cache[h].acked
    & cache[h].reading[snoops[h][0].line] & releaseQueue[h].count < RELEASE_DEPTH
  ==>
  begin
    PushRequest(releaseQueue[h], snoops[h][0].line, BICONFLICT);
    cache[h].releases[snoops[h][0].line] := cache[h].releases[snoops[h][0].line] + 1;
    cache[h].conflict := true;
  end;

  rule "host answers BISnp"
    snoopCount[h] > 0 & !cache[h].conflict & responseCount[h] < BIRSP_DEPTH
    & (cache[h].acked | !cache[h].reading[snoops[h][0].line])
    & (cache[h].state[snoops[h][0].line] != MODIFIED | releaseQueue[h].count < RELEASE_DEPTH)
  ==>
  begin
    Answer(h);
  end;

endruleset;

-- ---------------------------------------------------------------- mc_ and memory channel
-- Results transfer on mc_ in queue order. The memory channel then completes them in any order
-- but that of one line.
rule "result transfers on mc_"
  transferred < resultCount
==>
begin
  transferred := transferred + 1;
  if split.ready & split.ahead > 0 then
    split.ahead := split.ahead - 1;
  endif;
end;

ruleset position : 0..RESULT_DEPTH-1 do

  rule "memory channel completes result"
    position < transferred & results[position].ahead = 0
  ==>
  var r : Result;
  begin
    r := results[position];
    assert forall i : 0..RESULT_DEPTH-1 do
             i >= position | !(results[i].host = r.host & results[i].line = r.line)
           endforall "results of one host and line out of lookup order";

    switch r.op
    case RD_SHARED, RD_OWN:
      if !cache[r.host].reading[r.line] then
        error "read result for a read that was not sent";
      endif;
      if !fresh[r.line] then
        error "read completed before the last write-back of its line";
      endif;
      cache[r.host].reading[r.line] := false;
      if r.meta = META_A then
        cache[r.host].state[r.line] := MODIFIED;
        fresh[r.line] := false;
      else
        cache[r.host].state[r.line] := SHARED;
      endif;
    case BICONFLICT:
      if !cache[r.host].conflict | snoopCount[r.host] = 0 then
        error "BIConflict acknowledgment without a conflict";
      endif;
      if snoops[r.host][0].line != r.line then
        error "BIConflict acknowledgment for another line";
      endif;
      cache[r.host].conflict := false;
      cache[r.host].acked := true;
      cache[r.host].releases[r.line] := cache[r.host].releases[r.line] - 1;
    else
      if cache[r.host].releases[r.line] = 0 then
        error "release result for a release that was not sent";
      endif;
      cache[r.host].releases[r.line] := cache[r.host].releases[r.line] - 1;
      if r.op = WR_BACK then
        fresh[r.line] := true;
      endif;
    endswitch;

    if r.op != RD_SHARED & r.op != RD_OWN then
      for i : 0..BIRSP_DEPTH-1 do
        if i < responseCount[r.host] then
          if responses[r.host][i].behind > 0 then
            responses[r.host][i].behind := responses[r.host][i].behind - 1;
          endif;
        endif;
      endfor;
    endif;

    RemoveResult(position);
  end;

endruleset;

-- ---------------------------------------------------------------- slice lookups
ruleset h : Host do

  -- A read waits at the top while a release of its line from the same host is queued, because
  -- a read looked up first would have its new copy removed by the older release. It also waits
  -- while a BI entry of its line is owed its host's answer, so that a held read never waits for
  -- its own host. The read is looked up in a later step, and an eviction made in between can
  -- still owe that host. Other lookups wait for it, as in the pipeline.
  rule "slice takes read"
    readQueue[h].count > 0 & !staged[h]
    & !ReleasePending(h, readQueue[h].entry[0].line)
    & (split.active & !AnyStaged()
       | !split.active & CanLookUpRead(h, readQueue[h].entry[0].line, readQueue[h].entry[0].op)
         & RoomToTake(h) & !OwedBy(h, readQueue[h].entry[0].line))
  ==>
  begin
    if split.active then
      PushPark(h, readQueue[h].entry[0].line, readQueue[h].entry[0].op);
      PopRequest(readQueue[h]);
    else
      staged[h] := true;
      stageOrder[stageCount] := h;
      stageCount := stageCount + 1;
    endif;
  end;

  rule "slice looks up read"
    stageCount > 0 & stageOrder[0] = h
    & CanLookUpRead(h, readQueue[h].entry[0].line, readQueue[h].entry[0].op) & !ReleaseReady()
  ==>
  begin
    LookUpRead(h, readQueue[h].entry[0].line, readQueue[h].entry[0].op);
    PopRequest(readQueue[h]);
    staged[h] := false;
    if stageCount = 2 then
      stageOrder[0] := stageOrder[1];
      undefine stageOrder[1];
    else
      undefine stageOrder[0];
    endif;
    stageCount := stageCount - 1;
  end;

  rule "slice looks up release"
    releaseQueue[h].count > 0 & resultCount < RESULT_DEPTH & !AnyStaged() & !ReleaseReady()
  ==>
  begin
    LookUpRelease(h, releaseQueue[h].entry[0].line, releaseQueue[h].entry[0].op);
    PopRequest(releaseQueue[h]);
  end;

  -- BIRsp is counted only after the releases sent before it, so that a write-back caused by
  -- the snoop is always looked up before the commit can be offered.
  rule "slice counts BIRsp"
    responseCount[h] > 0
    & responses[h][0].behind = 0
  ==>
  var r : Response;
  begin
    r := responses[h][0];
    if r.kind = KIND_BI_ENTRY then
      if !biEntries[r.index].busy then
        error "BIRsp for a free BI entry";
      endif;
      if biEntries[r.index].line != r.line | !biEntries[r.index].waiting[h] then
        error "BIRsp not expected by its BI entry";
      endif;
      biEntries[r.index].waiting[h] := false;
      if !AnyOf(biEntries[r.index].waiting) then
        for i : BIIndex do
          biEntries[i].after[r.index] := false;
        endfor;
        Retire(r.index);
      endif;
    else
      if !split.active | !split.acks[r.line][h] then
        error "BIRsp not expected by the split";
      endif;
      split.acks[r.line][h] := false;
    endif;
    PopResponse(h);
  end;

endruleset;

rule "slice replays parked read"
  parkCount > 0 & !split.active & !AnyStaged() & !ReleaseReady()
  & CanLookUpRead(parked[0].host, parked[0].line, parked[0].op)
  & !OwedBy(parked[0].host, parked[0].line)
==>
begin
  LookUpRead(parked[0].host, parked[0].line, parked[0].op);
  PopPark();
end;

-- A held result leaves once the entries it waits for have every answer, and a deferred
-- acknowledgment leaves after it.
ruleset i : BIIndex do
  rule "slice sends held result"
    biEntries[i].busy & biEntries[i].held & resultCount < RESULT_DEPTH
    & !(exists j : BIIndex do biEntries[i].after[j] endexists)
  ==>
  begin
    PushResult(biEntries[i].result.host, biEntries[i].result.line, biEntries[i].result.op, biEntries[i].result.meta);
    biEntries[i].held := false;
    biEntries[i].older := 0;
    undefine biEntries[i].result;
    Retire(i);
  end;

  rule "slice sends deferred acknowledgment"
    biEntries[i].busy & biEntries[i].acked & !biEntries[i].held & resultCount < RESULT_DEPTH
  ==>
  begin
    PushResult(biEntries[i].ack.host, biEntries[i].ack.line, biEntries[i].ack.op, biEntries[i].ack.meta);
    biEntries[i].acked := false;
    undefine biEntries[i].ack;
    Retire(i);
  end;
endruleset;

-- Stands for a read of another frame that takes the way of this line.
ruleset l : Line do
  rule "slice evicts line"
    evictBudget > 0 & directory[l].valid & FreeBIEntry() & SnoopRoom(directory[l].sharers)
    & (!AnyStaged() | SpareForStaged(directory[l].sharers))
  ==>
  var slot : BIIndex;
  begin
    evictBudget := evictBudget - 1;
    TrackSnoop(l, directory[l].sharers, BISNP_INV, slot);
    directory[l].valid := false;
    directory[l].exclusive := false;
    clear directory[l].sharers;
  end;
endruleset;

-- ---------------------------------------------------------------- split
ruleset w : Host do
  rule "dedup engine requests split"
    splitBudget > 0 & !split.active
  ==>
  begin
    splitBudget := splitBudget - 1;
    split.active := true;
    split.ready := false;
    split.offered := false;
    split.writer := w;
    split.walk := 0;
    clear split.acks;
    split.ahead := 0;
  end;
endruleset;

-- a read taken before the split was allocated is looked up ahead of the walk
rule "slice walks line"
  split.active & split.walk < LINES
  & SnoopRoom(Others(split.walk, split.writer))
  & !AnyStaged()
==>
var line : Line;
var targets : HostSet;
begin
  line := split.walk;
  targets := Others(line, split.writer);
  for g : Host do
    if targets[g] then
      PushSnoop(g, line, BISNP_INV, KIND_SPLIT, 0);
      split.acks[line][g] := true;
    endif;
  endfor;
  if directory[line].valid then
    if directory[line].sharers[split.writer] then
      clear directory[line].sharers;
      directory[line].sharers[split.writer] := true;
    else
      directory[line].valid := false;
      directory[line].exclusive := false;
      clear directory[line].sharers;
    endif;
  endif;
  split.walk := split.walk + 1;
end;

-- The results still in the queue when the slot is found ready are the oldest, and they hold
-- every write-back looked up before the walk passed its line, which owes no BIRsp. Later
-- results may leave after the commit.
rule "slice finds split ready"
  split.active & !split.ready & split.walk = LINES
  & (forall l : Line do forall g : Host do !split.acks[l][g] endforall endforall)
==>
begin
  split.ready := true;
  split.ahead := resultCount - transferred;
end;

rule "slice offers commit"
  split.ready & !split.offered
  & (forall i : BIIndex do !biEntries[i].busy endforall)
  & split.ahead = 0
==>
begin
  split.offered := true;
end;

rule "dedup engine takes commit"
  split.offered
==>
begin
  for g : Host do
    for l : Line do
      if g != split.writer then
        assert !Holds(g, l) "a host other than the writer holds a line of the frame at its commit";
        assert !WriteBackInFlight(g, l) "a write-back of the frame has not reached memory at its commit";
      endif;
    endfor;
  endfor;
  for l : Line do
    assert !EarlyWriteBackQueued(l) "a write-back looked up before the walk ended is not on mc_ at its commit";
  endfor;
  split.active := false;
  split.ready := false;
  split.offered := false;
  undefine split.writer;
  split.walk := 0;
  for i : 0..RESULT_DEPTH-1 do
    if i < resultCount then
      results[i].afterWalk := false;
    endif;
  endfor;
end;

-- ---------------------------------------------------------------- properties
-- the held result of entry i waits for an answer that host h has not sent yet
function WaitsFor(i : BIIndex; h : Host) : boolean;
begin
  return exists k : BIIndex do
    biEntries[i].after[k] & biEntries[k].waiting[h]
    & !(exists r : 0..BIRSP_DEPTH-1 do
          r < responseCount[h] & responses[h][r].kind = KIND_BI_ENTRY & responses[h][r].index = k
        endexists)
  endexists;
end;

invariant "directory covers every caching host"
  forall h : Host do forall l : Line do
    Holds(h, l) -> ((directory[l].valid & directory[l].sharers[h]) | Owed(h, l))
  endforall endforall;

invariant "split walk leaves only the writer"
  split.active -> forall l : Line do
    l >= split.walk | forall g : Host do
      g = split.writer | !(directory[l].valid & directory[l].sharers[g])
    endforall
  endforall;

liveness "every request and split can drain"
  !split.active & resultCount = 0 & parkCount = 0
  & (forall i : BIIndex do !biEntries[i].busy endforall)
  & (forall h : Host do
       readQueue[h].count = 0 & releaseQueue[h].count = 0
       & snoopCount[h] = 0 & responseCount[h] = 0
     endforall);

invariant "no two held reads hold each other's acknowledgment"
  forall i : BIIndex do forall j : BIIndex do
    !(biEntries[i].busy & biEntries[i].held & biEntries[i].acked
      & biEntries[j].busy & biEntries[j].held & biEntries[j].acked
      & WaitsFor(i, biEntries[j].result.host) & WaitsFor(j, biEntries[i].result.host))
  endforall endforall;

cover "BIConflict sent during a split"
  split.active & exists h : Host do cache[h].conflict endexists;

cover "write-back queued during a split"
  split.active & exists h : Host do exists i : 0..RELEASE_DEPTH-1 do
    i < releaseQueue[h].count & releaseQueue[h].entry[i].op = WR_BACK
  endexists endexists;

cover "eviction outstanding during a split"
  split.active & exists i : BIIndex do biEntries[i].busy endexists;

cover "eviction of a walked line while the commit is offered"
  split.offered & exists i : BIIndex do biEntries[i].busy endexists;

cover "commit offered with a read parked"
  split.offered & parkCount > 0;

cover "commit counts results ahead"
  split.ready & split.ahead > 0;

cover "commit offered with a later result queued"
  split.offered & transferred < resultCount;

cover "read waits behind a release of its line"
  exists h : Host do readQueue[h].count > 0 & ReleasePending(h, readQueue[h].entry[0].line) endexists;

cover "read result held for an answer"
  exists i : BIIndex do biEntries[i].busy & biEntries[i].held endexists;

cover "BIConflict acknowledgment deferred behind a held read"
  exists i : BIIndex do biEntries[i].busy & biEntries[i].acked endexists;
