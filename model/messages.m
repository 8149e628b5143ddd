-- Stage-2 checker message model

const
  LANES: 2;
  GUESTS: 1;
  VMIDS: 2;
  PAGES: 1;
  GRANULES: 2;
  LEAF_TABLES: 2;
  WALKS: 2;
  CHANGES: 1;
  RESETS: 1;
  WIDE: false;
  ABORTS: false;

  -- Select a deliberate protocol fault to see the checks fail.
  --   0  none
  --   1  invalidation completes without waiting for the drain
  --   2  walker reuses AXI IDs right after a core reset
  --   3  lanes reopen before the reset sweep has run
  --   4  the drain does not wait for a walk cache fill
  BUG: 0;

type
  Lane: scalarset(LANES);
  Guest: 0..GUESTS-1;
  Vmid: 0..VMIDS-1;
  Page: 0..PAGES-1;
  Granule: 0..GRANULES-1;
  LeafTable: 0..LEAF_TABLES-1;
  Context: scalarset(WALKS);
  Version: 0..CHANGES;
  ResetCount: 0..RESETS;

  -- The value GRANULES stands for a translation fault.
  Mapping: 0..GRANULES;

  Verdict: enum { Ok, TranslationFault, OwnershipFault, ExternalAbort };

  Table: record
    level2: array [Guest] of LeafTable;
    leaf: array [Guest] of array [LeafTable] of array [Page] of Mapping;
    owner: array [Granule] of Vmid;
  end;

  Lookup: record
    busy: boolean;
    vmid: Guest;
    page: Page;
    since: Version;
  end;

  Message: record
    full: boolean;
    lane: Lane;
    hit: boolean;
    vmid: Guest;
    page: Page;
    leafTable: LeafTable;
    mapping: Mapping;
    owner: Vmid;
    verdict: Verdict;
  end;

  Source: enum { FromBank, FromWalker };

  LineState: enum { Empty, Valid, Junk };

  TlbEntry: record
    state: LineState;
    granule: Granule;
  end;

  WalkEntry: record
    state: LineState;
    leafTable: LeafTable;
  end;

  OwnerEntry: record
    state: LineState;
    owner: Vmid;
  end;

  Phase: enum { Free, WalkUpper, WalkLeaf, WalkDone, FetchLine, FetchDone };

  Walk: record
    phase: Phase;
    lane: Lane;
    vmid: Guest;
    page: Page;
    leafTable: LeafTable;
    mapping: Mapping;
    owner: Vmid;
    abort: boolean;
    fillPending: boolean;
    sendPending: boolean;
  end;

  ReadState: enum { Idle, Issued, Returned };
  ReadKind: enum { UpperRead, LeafRead, OwnerRead };

  Read: record
    state: ReadState;
    kind: ReadKind;
    vmid: Guest;
    leafTable: LeafTable;
    page: Page;
    granule: Granule;
    failed: boolean;
    data: Mapping;
  end;

  InvalKind: enum { ByVmid, ByRange, ByGranule, ByAll };

  Invalidation: record
    valid: boolean;
    kind: InvalKind;
    vmid: Guest;
    page: Page;
    granule: Granule;
  end;

  EngineState: enum { Open, Draining, ResetSweep };

var
  -- memory and hypervisor
  history: array [Version] of Table;
  version: Version;
  request: Invalidation;

  -- requesters
  lanes: array [Lane] of Lookup;

  -- crossings and buffers
  tlbInput: Message;
  tlbOutput: Message;
  tlbFill: Message;
  ownerInput: array [Source] of Message;
  ownerOutput: Message;
  ownerFill: Message;
  walkFill: Message;
  walkMiss: Message;
  ownerMiss: Message;
  responses: array [Lane] of array [Source] of Message;

  -- caches
  tlb: array [Guest] of array [Page] of TlbEntry;
  walkCache: array [Guest] of WalkEntry;
  ownerCache: array [Granule] of OwnerEntry;

  -- walker and read master
  contexts: array [Context] of Walk;
  reads: array [Context] of Read;
  draining: boolean;

  -- invalidation engine and reset
  engine: EngineState;
  completed: Version;
  resets: ResetCount;

-- look up the tables

function Translate(t: Table; v: Guest; p: Page): Mapping;
begin
  return t.leaf[v][t.level2[v]][p];
end;

function Judge(owner: Vmid; v: Guest): Verdict;
begin
  if owner = v then
    return Ok;
  else
    return OwnershipFault;
  endif;
end;

function Answers(t: Table; v: Guest; p: Page; mapping: Mapping; verdict: Verdict): boolean;
var m: Mapping;
begin
  m := Translate(t, v, p);
  if m = GRANULES then
    return mapping = GRANULES & verdict = TranslationFault;
  endif;
  return mapping = m & verdict = Judge(t.owner[m], v);
end;

-- move messages

procedure Drop(var m: Message);
begin
  m.full := false;
  undefine m.lane;
  undefine m.hit;
  undefine m.vmid;
  undefine m.page;
  undefine m.leafTable;
  undefine m.mapping;
  undefine m.owner;
  undefine m.verdict;
end;

procedure Post(var m: Message; l: Lane);
begin
  Drop(m);
  m.full := true;
  m.lane := l;
end;

procedure Respond(l: Lane; s: Source; mapping: Mapping; verdict: Verdict);
begin
  assert !responses[l][s].full "response queue overflow";
  Post(responses[l][s], l);
  responses[l][s].mapping := mapping;
  responses[l][s].verdict := verdict;
end;

function LanesOpen(): boolean;
begin
  if BUG = 3 then
    return engine != Draining;
  endif;
  return engine = Open;
end;

function FreeContexts(): 0..WALKS;
var n: 0..WALKS;
begin
  n := 0;
  for c: Context do
    if contexts[c].phase = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure Release(c: Context);
begin
  contexts[c].phase := Free;
  undefine contexts[c].lane;
  undefine contexts[c].vmid;
  undefine contexts[c].page;
  undefine contexts[c].leafTable;
  undefine contexts[c].mapping;
  undefine contexts[c].owner;
  undefine contexts[c].abort;
  undefine contexts[c].fillPending;
  undefine contexts[c].sendPending;
end;

procedure Retire(var r: Read);
begin
  r.state := Idle;
  undefine r.kind;
  undefine r.vmid;
  undefine r.leafTable;
  undefine r.page;
  undefine r.granule;
  undefine r.failed;
  undefine r.data;
end;

-- Issue a read on the context's own AXI ID. A second read on a busy ID is
-- only reachable with the ID reuse fault, and the old beat then reaches the
-- new context first, so the new address is not recorded.
procedure Issue(c: Context; kind: ReadKind);
begin
  if reads[c].state != Idle then
    assert BUG = 2 "read issued on a busy ID";
    return;
  endif;
  reads[c].state := Issued;
  reads[c].kind := kind;
  switch kind
  case UpperRead:
    reads[c].vmid := contexts[c].vmid;
  case LeafRead:
    reads[c].vmid := contexts[c].vmid;
    reads[c].leafTable := contexts[c].leafTable;
    reads[c].page := contexts[c].page;
  case OwnerRead:
    reads[c].granule := contexts[c].mapping;
  endswitch;
end;

function Expects(c: Context): boolean;
begin
  switch contexts[c].phase
  case WalkUpper:
    return reads[c].kind = UpperRead & reads[c].vmid = contexts[c].vmid;
  case WalkLeaf:
    return reads[c].kind = LeafRead & reads[c].vmid = contexts[c].vmid
         & reads[c].leafTable = contexts[c].leafTable
         & reads[c].page = contexts[c].page;
  case FetchLine:
    return reads[c].kind = OwnerRead & reads[c].granule = contexts[c].mapping;
  else
    return false;
  endswitch;
end;

function Outstanding(): boolean;
begin
  return exists c: Context do reads[c].state != Idle endexists;
end;

-- sweep the caches

procedure SweepAll();
begin
  for v: Guest do
    for p: Page do
      tlb[v][p].state := Empty;
      undefine tlb[v][p].granule;
    endfor;
    walkCache[v].state := Empty;
    undefine walkCache[v].leafTable;
  endfor;
  for g: Granule do
    ownerCache[g].state := Empty;
    undefine ownerCache[g].owner;
  endfor;
end;

procedure SweepVmid(v: Guest);
begin
  for p: Page do
    tlb[v][p].state := Empty;
    undefine tlb[v][p].granule;
  endfor;
  walkCache[v].state := Empty;
  undefine walkCache[v].leafTable;
end;

procedure Sweep(r: Invalidation);
begin
  switch r.kind
  case ByVmid:
    SweepVmid(r.vmid);
  case ByRange:
    tlb[r.vmid][r.page].state := Empty;
    undefine tlb[r.vmid][r.page].granule;
    walkCache[r.vmid].state := Empty;
    undefine walkCache[r.vmid].leafTable;
  case ByGranule:
    ownerCache[r.granule].state := Empty;
    undefine ownerCache[r.granule].owner;
  case ByAll:
    SweepAll();
  endswitch;
end;

-- Leave every cache entry as it was before the reset.
procedure Scramble();
begin
  for v: Guest do
    for p: Page do
      tlb[v][p].state := Junk;
      undefine tlb[v][p].granule;
    endfor;
    walkCache[v].state := Junk;
    undefine walkCache[v].leafTable;
  endfor;
  for g: Granule do
    ownerCache[g].state := Junk;
    undefine ownerCache[g].owner;
  endfor;
end;

-- clear the core after power-up or a core reset
procedure ResetCore();
begin
  for l: Lane do
    lanes[l].busy := false;
    undefine lanes[l].vmid;
    undefine lanes[l].page;
    undefine lanes[l].since;
    for s: Source do
      Drop(responses[l][s]);
    endfor;
  endfor;
  Drop(tlbInput);
  Drop(tlbOutput);
  Drop(tlbFill);
  for s: Source do
    Drop(ownerInput[s]);
  endfor;
  Drop(ownerOutput);
  Drop(ownerFill);
  Drop(walkFill);
  Drop(walkMiss);
  Drop(ownerMiss);
  for c: Context do
    Release(c);
  endfor;
  Scramble();
  engine := ResetSweep;
  draining := Outstanding();
end;

-- A finished context holds its lookup until the lookup is sent on.
function Holds(c: Context): boolean;
begin
  switch contexts[c].phase
  case WalkDone, FetchDone:
    return contexts[c].sendPending;
  case Free:
    return false;
  else
    return true;
  endswitch;
end;

function Walks(): 0..WALKS;
var n: 0..WALKS;
begin
  n := 0;
  for c: Context do
    switch contexts[c].phase
    case WalkUpper, WalkLeaf, WalkDone:
      n := n + 1;
    else
    endswitch;
  endfor;
  return n;
end;

-- Count the places that hold a lane's lookup.
function Copies(l: Lane): 0..12;
var n: 0..12;
begin
  n := 0;
  if tlbInput.full & tlbInput.lane = l then n := n + 1; endif;
  if tlbOutput.full & tlbOutput.lane = l then n := n + 1; endif;
  if walkMiss.full & walkMiss.lane = l then n := n + 1; endif;
  if ownerOutput.full & ownerOutput.lane = l then n := n + 1; endif;
  if ownerMiss.full & ownerMiss.lane = l then n := n + 1; endif;
  for s: Source do
    if ownerInput[s].full & ownerInput[s].lane = l then n := n + 1; endif;
    if responses[l][s].full then n := n + 1; endif;
  endfor;
  for c: Context do
    if contexts[c].phase != Free then
      if contexts[c].lane = l & Holds(c) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Check an answer against every table in force since the lookup was accepted.
procedure Check(l: Lane; mapping: Mapping; verdict: Verdict);
var fresh: boolean;
var stale: boolean;
begin
  if verdict = ExternalAbort then
    assert ABORTS "abort without a read error";
    return;
  endif;
  fresh := false;
  stale := false;
  for n: Version do
    if n <= version then
      if Answers(history[n], lanes[l].vmid, lanes[l].page, mapping, verdict) then
        if n >= lanes[l].since then
          fresh := true;
        else
          stale := true;
        endif;
      endif;
    endif;
  endfor;
  if !fresh then
    if stale then
      error "stale answer after an invalidation completed";
    else
      error "answer matches no table";
    endif;
  endif;
end;

startstate "power-up"
begin
  for v: Guest do
    history[0].level2[v] := 0;
    for n: LeafTable do
      for p: Page do
        history[0].leaf[v][n][p] := (v + n + p) % (GRANULES + 1);
      endfor;
    endfor;
  endfor;
  for g: Granule do
    history[0].owner[g] := g % VMIDS;
  endfor;
  for n: Version do
    if n > 0 then
      undefine history[n];
    endif;
  endfor;
  version := 0;
  request.valid := false;
  undefine request.kind;
  undefine request.vmid;
  undefine request.page;
  undefine request.granule;
  for c: Context do
    Retire(reads[c]);
  endfor;
  completed := 0;
  resets := 0;
  ResetCore();
end;

-- change a table, then request the invalidation that covers it

-- Each change is paired with the narrowest kind that covers it, because a
-- wider kind removes a superset and only adds misses. WIDE adds the others.
ruleset v: Guest; p: Page; m: Mapping; k: InvalKind do
  rule "remap a page"
    !request.valid & version < CHANGES
    & (k = ByRange | WIDE & (k = ByVmid | k = ByAll))
    & Translate(history[version], v, p) != m
  ==>
  var t: Table;
  begin
    t := history[version];
    t.leaf[v][t.level2[v]][p] := m;
    version := version + 1;
    history[version] := t;
    request.valid := true;
    request.kind := k;
    request.vmid := v;
    if k = ByRange then
      request.page := p;
    endif;
    if k = ByAll then
      undefine request.vmid;
    endif;
  end;
endruleset;

ruleset v: Guest; k: InvalKind do
  rule "point a level-2 descriptor at the other leaf table"
    !request.valid & version < CHANGES & (k = ByVmid | WIDE & k = ByAll)
  ==>
  var t: Table;
  begin
    t := history[version];
    t.level2[v] := LEAF_TABLES - 1 - t.level2[v];
    version := version + 1;
    history[version] := t;
    request.valid := true;
    request.kind := k;
    if k = ByVmid then
      request.vmid := v;
    endif;
  end;
endruleset;

ruleset g: Granule; k: InvalKind do
  rule "give a granule to the other VM"
    !request.valid & version < CHANGES & (k = ByGranule | WIDE & k = ByAll)
  ==>
  var t: Table;
  begin
    t := history[version];
    t.owner[g] := VMIDS - 1 - t.owner[g];
    version := version + 1;
    history[version] := t;
    request.valid := true;
    request.kind := k;
    if k = ByGranule then
      request.granule := g;
    endif;
  end;
endruleset;

-- accept lookups and take responses

ruleset l: Lane; v: Guest; p: Page do
  rule "lane accepts a lookup"
    LanesOpen() & !lanes[l].busy & !tlbInput.full
  ==>
  begin
    lanes[l].busy := true;
    lanes[l].vmid := v;
    lanes[l].page := p;
    lanes[l].since := completed;
    Post(tlbInput, l);
  end;
endruleset;

ruleset l: Lane; s: Source do
  rule "lane takes a response"
    responses[l][s].full
  ==>
  begin
    if !lanes[l].busy then
      error "response for a tag that is not outstanding";
    endif;
    Check(l, responses[l][s].mapping, responses[l][s].verdict);
    lanes[l].busy := false;
    undefine lanes[l].vmid;
    undefine lanes[l].page;
    undefine lanes[l].since;
    Drop(responses[l][s]);
  end;
endruleset;

-- run the TLB bank

rule "TLB bank writes its fill"
  tlbFill.full
==>
begin
  tlb[tlbFill.vmid][tlbFill.page].state := Valid;
  tlb[tlbFill.vmid][tlbFill.page].granule := tlbFill.mapping;
  Drop(tlbFill);
end;

rule "TLB bank looks up"
  !tlbFill.full & tlbInput.full & !tlbOutput.full
==>
var l: Lane;
begin
  l := tlbInput.lane;
  Post(tlbOutput, l);
  switch tlb[lanes[l].vmid][lanes[l].page].state
  case Junk:
    error "TLB hit on contents from before reset";
  case Valid:
    tlbOutput.hit := true;
    tlbOutput.mapping := tlb[lanes[l].vmid][lanes[l].page].granule;
  case Empty:
    tlbOutput.hit := false;
  endswitch;
  Drop(tlbInput);
end;

rule "TLB output goes to the ownership bank"
  tlbOutput.full & tlbOutput.hit & !ownerInput[FromBank].full
==>
begin
  ownerInput[FromBank] := tlbOutput;
  undefine ownerInput[FromBank].hit;
  Drop(tlbOutput);
end;

rule "TLB output goes to the walker"
  tlbOutput.full & !tlbOutput.hit & !walkMiss.full
==>
begin
  Post(walkMiss, tlbOutput.lane);
  Drop(tlbOutput);
end;

-- write the walk cache

rule "walk cache writes its fill"
  walkFill.full
==>
begin
  walkCache[walkFill.vmid].state := Valid;
  walkCache[walkFill.vmid].leafTable := walkFill.leafTable;
  Drop(walkFill);
end;

-- run the ownership bank

rule "ownership bank writes its fill"
  ownerFill.full
==>
begin
  ownerCache[ownerFill.mapping].state := Valid;
  ownerCache[ownerFill.mapping].owner := ownerFill.owner;
  Drop(ownerFill);
end;

ruleset s: Source do
  rule "ownership bank looks up"
    !ownerFill.full & ownerInput[s].full & !ownerOutput.full
  ==>
  var l: Lane;
  var g: Granule;
  begin
    l := ownerInput[s].lane;
    g := ownerInput[s].mapping;
    Post(ownerOutput, l);
    ownerOutput.mapping := g;
    switch ownerCache[g].state
    case Junk:
      error "ownership hit on contents from before reset";
    case Valid:
      ownerOutput.hit := true;
      ownerOutput.verdict := Judge(ownerCache[g].owner, lanes[l].vmid);
    case Empty:
      ownerOutput.hit := false;
    endswitch;
    Drop(ownerInput[s]);
  end;
endruleset;

rule "ownership output goes to the lane"
  ownerOutput.full & ownerOutput.hit & !responses[ownerOutput.lane][FromBank].full
==>
begin
  Respond(ownerOutput.lane, FromBank, ownerOutput.mapping, ownerOutput.verdict);
  Drop(ownerOutput);
end;

rule "ownership output goes to the walker"
  ownerOutput.full & !ownerOutput.hit & !ownerMiss.full
==>
begin
  Post(ownerMiss, ownerOutput.lane);
  ownerMiss.mapping := ownerOutput.mapping;
  Drop(ownerOutput);
end;

-- run the walker

-- One context stays free for ownership fetches.
ruleset c: Context do
  rule "walker starts a walk"
    walkMiss.full & contexts[c].phase = Free & FreeContexts() >= 2
    & (!draining | BUG = 2)
  ==>
  var l: Lane;
  begin
    l := walkMiss.lane;
    contexts[c].lane := l;
    contexts[c].vmid := lanes[l].vmid;
    contexts[c].page := lanes[l].page;
    switch walkCache[lanes[l].vmid].state
    case Junk:
      error "walk cache hit on contents from before reset";
    case Valid:
      contexts[c].phase := WalkLeaf;
      contexts[c].leafTable := walkCache[lanes[l].vmid].leafTable;
      Issue(c, LeafRead);
    case Empty:
      contexts[c].phase := WalkUpper;
      Issue(c, UpperRead);
    endswitch;
    Drop(walkMiss);
  end;

  rule "walker starts an ownership fetch"
    ownerMiss.full & contexts[c].phase = Free & (!draining | BUG = 2)
  ==>
  begin
    contexts[c].phase := FetchLine;
    contexts[c].lane := ownerMiss.lane;
    contexts[c].mapping := ownerMiss.mapping;
    Issue(c, OwnerRead);
    Drop(ownerMiss);
  end;
endruleset;

ruleset c: Context; failed: boolean do
  rule "memory returns a beat"
    reads[c].state = Issued & (ABORTS | !failed)
  ==>
  var t: Table;
  begin
    t := history[version];
    reads[c].state := Returned;
    reads[c].failed := failed;
    if !failed then
      switch reads[c].kind
      case UpperRead:
        reads[c].data := t.level2[reads[c].vmid];
      case LeafRead:
        reads[c].data := t.leaf[reads[c].vmid][reads[c].leafTable][reads[c].page];
      case OwnerRead:
        reads[c].data := t.owner[reads[c].granule];
      endswitch;
    endif;
  end;
endruleset;

ruleset c: Context do
  rule "read master takes a beat"
    reads[c].state = Returned
  ==>
  var r: Read;
  begin
    r := reads[c];
    if contexts[c].phase = Free then
      if !draining then
        error "read data for an idle ID";
      endif;
      Retire(reads[c]);
      draining := Outstanding();
      return;
    endif;
    if !Expects(c) then
      error "read data for another request";
    endif;
    Retire(reads[c]);
    contexts[c].abort := r.failed;
    switch contexts[c].phase
    case WalkUpper:
      if r.failed then
        contexts[c].phase := WalkDone;
        contexts[c].fillPending := false;
        contexts[c].sendPending := true;
      else
        if !walkFill.full then
          Post(walkFill, contexts[c].lane);
          walkFill.vmid := contexts[c].vmid;
          walkFill.leafTable := r.data;
        endif;
        contexts[c].leafTable := r.data;
        contexts[c].phase := WalkLeaf;
        undefine contexts[c].abort;
        Issue(c, LeafRead);
      endif;
    case WalkLeaf:
      contexts[c].phase := WalkDone;
      contexts[c].sendPending := true;
      if r.failed then
        contexts[c].fillPending := false;
      else
        contexts[c].mapping := r.data;
        contexts[c].fillPending := r.data != GRANULES;
      endif;
    case FetchLine:
      contexts[c].phase := FetchDone;
      contexts[c].sendPending := true;
      contexts[c].fillPending := !r.failed;
      if !r.failed then
        contexts[c].owner := r.data;
      endif;
    else
      error "read data in an unexpected phase";
    endswitch;
  end;
endruleset;

ruleset c: Context do
  rule "walker sends a TLB fill"
    contexts[c].phase = WalkDone & contexts[c].fillPending & !tlbFill.full
  ==>
  begin
    Post(tlbFill, contexts[c].lane);
    tlbFill.vmid := contexts[c].vmid;
    tlbFill.page := contexts[c].page;
    tlbFill.mapping := contexts[c].mapping;
    contexts[c].fillPending := false;
    if !contexts[c].sendPending then
      Release(c);
    endif;
  end;

  rule "walker forwards a translated lookup"
    contexts[c].phase = WalkDone & contexts[c].sendPending
    & !contexts[c].abort & contexts[c].mapping != GRANULES
    & !ownerInput[FromWalker].full
  ==>
  begin
    Post(ownerInput[FromWalker], contexts[c].lane);
    ownerInput[FromWalker].mapping := contexts[c].mapping;
    contexts[c].sendPending := false;
    if !contexts[c].fillPending then
      Release(c);
    endif;
  end;

  rule "walker answers a failed walk"
    contexts[c].phase = WalkDone & contexts[c].sendPending
    & (contexts[c].abort | contexts[c].mapping = GRANULES)
    & !responses[contexts[c].lane][FromWalker].full
  ==>
  begin
    if contexts[c].abort then
      Respond(contexts[c].lane, FromWalker, GRANULES, ExternalAbort);
    else
      Respond(contexts[c].lane, FromWalker, GRANULES, TranslationFault);
    endif;
    contexts[c].sendPending := false;
    if !contexts[c].fillPending then
      Release(c);
    endif;
  end;

  rule "walker sends an ownership fill"
    contexts[c].phase = FetchDone & contexts[c].fillPending & !ownerFill.full
  ==>
  begin
    Post(ownerFill, contexts[c].lane);
    ownerFill.mapping := contexts[c].mapping;
    ownerFill.owner := contexts[c].owner;
    contexts[c].fillPending := false;
    if !contexts[c].sendPending then
      Release(c);
    endif;
  end;

  rule "walker answers an ownership fetch"
    contexts[c].phase = FetchDone & contexts[c].sendPending
    & !responses[contexts[c].lane][FromWalker].full
  ==>
  var l: Lane;
  begin
    l := contexts[c].lane;
    if contexts[c].abort then
      Respond(l, FromWalker, contexts[c].mapping, ExternalAbort);
    else
      Respond(l, FromWalker, contexts[c].mapping, Judge(contexts[c].owner, lanes[l].vmid));
    endif;
    contexts[c].sendPending := false;
    if !contexts[c].fillPending then
      Release(c);
    endif;
  end;
endruleset;

-- drain, sweep and complete an invalidation

rule "engine takes an invalidation"
  engine = Open & request.valid
==>
begin
  engine := Draining;
end;

rule "engine sweeps and completes"
  engine = Draining
  & (BUG = 1
     | ((forall l: Lane do !lanes[l].busy endforall)
        & (forall c: Context do contexts[c].phase = Free endforall)
        & !tlbFill.full & !ownerFill.full & (!walkFill.full | BUG = 4)))
==>
begin
  Sweep(request);
  request.valid := false;
  undefine request.kind;
  undefine request.vmid;
  undefine request.page;
  undefine request.granule;
  completed := completed + 1;
  engine := Open;
end;

rule "engine sweeps after reset"
  engine = ResetSweep
==>
begin
  SweepAll();
  engine := Open;
end;

-- reset the core alone, in mid-traffic

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  ResetCore();
end;

-- check every state

invariant "each outstanding lookup is held exactly once"
  forall l: Lane do
    (lanes[l].busy -> Copies(l) = 1) & (!lanes[l].busy -> Copies(l) = 0)
  endforall;

invariant "walks leave one context for ownership fetches"
  Walks() < WALKS;

liveness "everything drains"
  engine = Open & !request.valid & !draining
  & (forall l: Lane do !lanes[l].busy endforall)
  & (forall c: Context do contexts[c].phase = Free endforall)
  & !tlbFill.full & !ownerFill.full & !walkFill.full;

cover "both walk contexts busy"
  forall c: Context do contexts[c].phase != Free endforall;

cover "an invalidation waits for a walk"
  engine = Draining & exists c: Context do contexts[c].phase = WalkLeaf endexists;

cover "a beat from before the reset is discarded"
  draining & exists c: Context do
    reads[c].state = Returned & contexts[c].phase = Free
  endexists;

cover "a lookup accepted after the invalidation is answered"
  exists l: Lane do exists s: Source do
    responses[l][s].full & lanes[l].since = CHANGES
  endexists endexists;
