-- Stage-2 checker bank pipeline, cycle by cycle

const
  LANES: 2;
  LOOKUPS: 3;
  PAGES: 2;
  GRANULES: 2;
  WAYS: 2;
  WALKS: 2;

  SKID_DEPTH: 2;
  INPUT_DEPTH: 1;
  OUTPUT_DEPTH: 1;
  OWNER_DEPTH: 1;
  RESPONSE_DEPTH: 1;
  MISS_DEPTH: 1;
  FILL_DEPTH: 1;
  QUEUE_MAX: 2;

  -- Select a deliberate protocol fault to see the checks fail.
  --   0  none
  --   1  a bank reads its macros without reserving an output entry
  --   2  a TLB fill ignores the way that already holds its page
  BUG: 0;

type
  Lane: 0..LANES-1;
  Id: 0..LOOKUPS-1;
  Page: 0..PAGES-1;
  Granule: 0..GRANULES-1;
  WayIndex: 0..WAYS-1;
  Context: 0..WALKS-1;
  Depth: 0..QUEUE_MAX;

  -- Inputs holds one request a lane, in which PAGES stands for none, and
  -- Beats one bit a walk context.
  Request: 0..PAGES;
  Inputs: 0..(PAGES+1)*(PAGES+1)-1;
  Beats: 0..(1 << WALKS)-1;

  Vm: 0..1;
  Verdict: enum { Ok, OwnershipFault };
  Source: enum { FromBank, FromWalker };

  Entry: record
    id: Id;
    hit: boolean;
    page: Page;
    granule: Granule;
    verdict: Verdict;
  end;

  Queue: record
    count: Depth;
    entry: array [0..QUEUE_MAX-1] of Entry;
  end;

  Credit: record
    count: Depth;
    returning: boolean;
  end;

  Stage: record
    valid: boolean;
    entry: Entry;
    afterFill: boolean;
  end;

  Way: record
    valid: boolean;
    page: Page;
    granule: Granule;
  end;

  TlbBank: record
    input: Queue;
    fill: Queue;
    fillWrite: boolean;
    fillWay: WayIndex;
    written: boolean;
    set: array [WayIndex] of Way;
    victim: WayIndex;
    stage: Stage;
    output: Queue;
    outputCredit: Credit;
    ownerCredit: Credit;
    missCredit: Credit;
  end;

  Line: record
    valid: boolean;
    granule: Granule;
    owner: Vm;
  end;

  OwnerBank: record
    input: array [Source] of Queue;
    turn: Source;
    fill: Queue;
    line: Line;
    stage: Stage;
    output: Queue;
    outputCredit: Credit;
    responseCredit: array [Lane] of Credit;
    missCredit: Credit;
  end;

  Phase: enum { Free, Walking, Walked, Fetching, Fetched };

  Walk: record
    phase: Phase;
    id: Id;
    page: Page;
    granule: Granule;
    fillSent: boolean;
    sendSent: boolean;
  end;

  Walker: record
    tlbMiss: Queue;
    ownerMiss: Queue;
    contexts: array [Context] of Walk;
    tlbFillCredit: Credit;
    ownerFillCredit: Credit;
    forwardCredit: Credit;
    responseCredit: array [Lane] of Credit;
  end;

  Lookup: record
    busy: boolean;
    page: Page;
  end;

  LanePort: record
    skid: Queue;
    responses: array [Source] of Queue;
    turn: Source;
  end;

  State: record
    lookups: array [Id] of Lookup;
    lanes: array [Lane] of LanePort;
    arbiterTurn: Lane;
    inputCredit: Credit;
    tlb: TlbBank;
    owner: OwnerBank;
    walker: Walker;
  end;

var
  lookups: array [Id] of Lookup;
  lanes: array [Lane] of LanePort;
  arbiterTurn: Lane;
  inputCredit: Credit;
  tlb: TlbBank;
  owner: OwnerBank;
  walker: Walker;

-- look up the tables

-- Every page falls in the one TLB set and every granule in the one
-- ownership line, so the two granules evict each other.
function Translate(p: Page): Granule;
begin
  return p % GRANULES;
end;

-- Both lanes carry lookups of VM 0, and granule g belongs to VM g, so a
-- lookup of granule 1 gets an ownership fault.
function OwnerOf(g: Granule): Vm;
begin
  return g % 2;
end;

function Judge(owner: Vm): Verdict;
begin
  if owner = 0 then
    return Ok;
  else
    return OwnershipFault;
  endif;
end;

function Power(base: 0..PAGES+1; exponent: Lane): 1..(PAGES+1)*(PAGES+1);
var n: 1..(PAGES+1)*(PAGES+1);
begin
  n := 1;
  for k: Lane do
    if k < exponent then
      n := n * base;
    endif;
  endfor;
  return n;
end;

-- Lookup i belongs to lane i mod LANES.
function LaneOf(i: Id): Lane;
begin
  return i % LANES;
end;

-- move queue entries and credits

procedure Push(var q: Queue; e: Entry; depth: Depth);
begin
  assert q.count < depth "queue overflow";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  assert q.count > 0 "pop of an empty queue";
  for k: 0..QUEUE_MAX-2 do
    q.entry[k] := q.entry[k + 1];
  endfor;
  undefine q.entry[QUEUE_MAX - 1];
  q.count := q.count - 1;
end;

procedure Clean(var q: Queue);
begin
  q.count := 0;
  undefine q.entry;
end;

procedure Grant(var c: Credit; depth: Depth);
begin
  c.count := depth;
  c.returning := false;
end;

-- Take in the credit returned in the last cycle.
procedure Collect(var c: Credit; old: Credit);
begin
  if old.returning then
    c.count := c.count + 1;
  endif;
  c.returning := false;
end;

procedure Spend(var c: Credit);
begin
  assert c.count > 0 "send without a credit";
  c.count := c.count - 1;
end;

function Message(i: Id; hit: boolean; g: Granule): Entry;
var e: Entry;
begin
  undefine e;
  e.id := i;
  e.hit := hit;
  e.granule := g;
  return e;
end;

function FreeContexts(w: Walker): 0..WALKS;
var n: 0..WALKS;
begin
  n := 0;
  for c: Context do
    if w.contexts[c].phase = Free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure Release(var w: Walk);
begin
  w.phase := Free;
  undefine w.id;
  undefine w.page;
  undefine w.granule;
  undefine w.fillSent;
  undefine w.sendSent;
end;

-- Check a response against the tables.
procedure Check(i: Id; e: Entry);
var g: Granule;
begin
  if !lookups[i].busy then
    error "response for a tag that is not outstanding";
  endif;
  g := Translate(lookups[i].page);
  if e.granule != g then
    error "response with a wrong host page";
  endif;
  if e.verdict != Judge(OwnerOf(g)) then
    error "response with a wrong verdict";
  endif;
  lookups[i].busy := false;
  undefine lookups[i].page;
end;

function CountIn(q: Queue; i: Id): Depth;
var n: Depth;
begin
  n := 0;
  for k: 0..QUEUE_MAX-1 do
    if k < q.count then
      if q.entry[k].id = i then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Count the places that hold a lookup.
function Copies(i: Id): 0..40;
var n: 0..40;
begin
  n := 0;
  for l: Lane do
    n := n + CountIn(lanes[l].skid, i);
    for s: Source do
      n := n + CountIn(lanes[l].responses[s], i);
    endfor;
  endfor;
  n := n + CountIn(tlb.input, i);
  n := n + CountIn(tlb.output, i);
  if tlb.stage.valid then
    if tlb.stage.entry.id = i then n := n + 1; endif;
  endif;
  for s: Source do
    n := n + CountIn(owner.input[s], i);
  endfor;
  n := n + CountIn(owner.output, i);
  if owner.stage.valid then
    if owner.stage.entry.id = i then n := n + 1; endif;
  endif;
  n := n + CountIn(walker.tlbMiss, i);
  n := n + CountIn(walker.ownerMiss, i);
  for c: Context do
    if walker.contexts[c].phase != Free then
      if walker.contexts[c].id = i & !walker.contexts[c].sendSent then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Idle(): boolean;
begin
  return (forall i: Id do !lookups[i].busy endforall)
       & (forall c: Context do walker.contexts[c].phase = Free endforall)
       & tlb.fill.count = 0 & !tlb.fillWrite & owner.fill.count = 0;
end;

startstate "reset"
begin
  undefine lookups;
  undefine lanes;
  undefine arbiterTurn;
  undefine inputCredit;
  undefine tlb;
  undefine owner;
  undefine walker;
  for i: Id do
    lookups[i].busy := false;
  endfor;
  for l: Lane do
    Clean(lanes[l].skid);
    for s: Source do
      Clean(lanes[l].responses[s]);
    endfor;
    lanes[l].turn := FromBank;
    Grant(owner.responseCredit[l], RESPONSE_DEPTH);
    Grant(walker.responseCredit[l], RESPONSE_DEPTH);
  endfor;
  arbiterTurn := 0;
  Grant(inputCredit, INPUT_DEPTH);

  Clean(tlb.input);
  Clean(tlb.fill);
  tlb.fillWrite := false;
  tlb.written := false;
  for w: WayIndex do
    tlb.set[w].valid := false;
  endfor;
  tlb.victim := 0;
  tlb.stage.valid := false;
  Clean(tlb.output);
  Grant(tlb.outputCredit, OUTPUT_DEPTH);
  Grant(tlb.ownerCredit, OWNER_DEPTH);
  Grant(tlb.missCredit, MISS_DEPTH);

  for s: Source do
    Clean(owner.input[s]);
  endfor;
  owner.turn := FromBank;
  Clean(owner.fill);
  owner.line.valid := false;
  owner.stage.valid := false;
  Clean(owner.output);
  Grant(owner.outputCredit, OUTPUT_DEPTH);
  Grant(owner.missCredit, MISS_DEPTH);

  Clean(walker.tlbMiss);
  Clean(walker.ownerMiss);
  for c: Context do
    Release(walker.contexts[c]);
  endfor;
  Grant(walker.tlbFillCredit, FILL_DEPTH);
  Grant(walker.ownerFillCredit, FILL_DEPTH);
  Grant(walker.forwardCredit, OWNER_DEPTH);
end;

-- Skip inputs that have no effect, so that no cycle is explored twice.
function Meaningful(inputs: Inputs; beats: Beats): boolean;
var request: Request;
begin
  for c: Context do
    if ((beats >> c) & 1) = 1 then
      if walker.contexts[c].phase != Walking & walker.contexts[c].phase != Fetching then
        return false;
      endif;
    endif;
  endfor;
  for l: Lane do
    request := (inputs / Power(PAGES + 1, l)) % (PAGES + 1);
    if request != PAGES then
      if lanes[l].skid.count >= SKID_DEPTH then
        return false;
      endif;
      if !(exists i: Id do LaneOf(i) = l & !lookups[i].busy endexists) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- One rule is one clock cycle. Every decision is taken from the registers
-- of the cycle before (old), every pop is applied before any push, and the
-- inputs pick the lanes' requests and the AXI beats that return.
procedure Clock(inputs: Inputs; beats: Beats);
var old: State;
var request: array [Lane] of Request;
var beat: array [Context] of boolean;
var accepted: array [Lane] of boolean;
var acceptedId: array [Lane] of Id;
var sentLane: Lane;
var sent: boolean;
var tlbPick: boolean;
var tlbFillRead: boolean;
var tlbDispatch: boolean;
var ownerPick: boolean;
var ownerPickSource: Source;
var ownerDispatch: boolean;
var fetchContext: Context;
var fetchStart: boolean;
var walkContext: Context;
var walkStart: boolean;
var free: 0..WALKS;
var picked: Entry;
var g: Granule;
var hitWay: boolean;
var choice: WayIndex;
var chosen: boolean;
var response: array [Lane] of boolean;
var responseSource: array [Lane] of Source;
var done: array [Context] of boolean;
var sendFill: boolean;
var sendFillContext: Context;
var sendForward: boolean;
var sendForwardContext: Context;
var sendOwnerFill: boolean;
var sendOwnerFillContext: Context;
var sendAnswer: array [Lane] of boolean;
var sendAnswerContext: array [Lane] of Context;
begin
  -- keep the registers of the cycle before
  old.lookups := lookups;
  old.lanes := lanes;
  old.arbiterTurn := arbiterTurn;
  old.inputCredit := inputCredit;
  old.tlb := tlb;
  old.owner := owner;
  old.walker := walker;
  for l: Lane do
    request[l] := (inputs / Power(PAGES + 1, l)) % (PAGES + 1);
  endfor;
  for c: Context do
    beat[c] := ((beats >> c) & 1) = 1;
  endfor;

  -- take in returned credits
  Collect(inputCredit, old.inputCredit);
  Collect(tlb.outputCredit, old.tlb.outputCredit);
  Collect(tlb.ownerCredit, old.tlb.ownerCredit);
  Collect(tlb.missCredit, old.tlb.missCredit);
  Collect(owner.outputCredit, old.owner.outputCredit);
  Collect(owner.missCredit, old.owner.missCredit);
  Collect(walker.tlbFillCredit, old.walker.tlbFillCredit);
  Collect(walker.ownerFillCredit, old.walker.ownerFillCredit);
  Collect(walker.forwardCredit, old.walker.forwardCredit);
  for l: Lane do
    Collect(owner.responseCredit[l], old.owner.responseCredit[l]);
    Collect(walker.responseCredit[l], old.walker.responseCredit[l]);
  endfor;

  -- answer one response on each lane, round robin
  for l: Lane do
    response[l] := false;
    undefine responseSource[l];
    for k: 0..1 do
      if !response[l] then
        if k = 0 then
          responseSource[l] := old.lanes[l].turn;
        elsif old.lanes[l].turn = FromBank then
          responseSource[l] := FromWalker;
        else
          responseSource[l] := FromBank;
        endif;
        if old.lanes[l].responses[responseSource[l]].count > 0 then
          response[l] := true;
        endif;
      endif;
    endfor;
    if response[l] then
      picked := old.lanes[l].responses[responseSource[l]].entry[0];
      Check(picked.id, picked);
      Pop(lanes[l].responses[responseSource[l]]);
      if responseSource[l] = FromBank then
        owner.responseCredit[l].returning := true;
        lanes[l].turn := FromWalker;
      else
        walker.responseCredit[l].returning := true;
        lanes[l].turn := FromBank;
      endif;
    endif;
  endfor;

  -- send one skid head over crossing 1, round robin
  sent := false;
  undefine sentLane;
  if old.inputCredit.count > 0 then
    for k: Lane do
      if !sent then
        sentLane := (old.arbiterTurn + k) % LANES;
        if old.lanes[sentLane].skid.count > 0 then
          sent := true;
        endif;
      endif;
    endfor;
  endif;
  if sent then
    picked := old.lanes[sentLane].skid.entry[0];
    Pop(lanes[sentLane].skid);
    Spend(inputCredit);
    arbiterTurn := (sentLane + 1) % LANES;
  endif;

  -- give the TLB macros to a fill for two cycles, else to a lookup
  tlbFillRead := false;
  tlbPick := false;
  tlb.written := old.tlb.fillWrite;
  if old.tlb.fillWrite then
    Pop(tlb.fill);
    tlb.fillWrite := false;
    undefine tlb.fillWay;
    tlb.set[old.tlb.fillWay].valid := true;
    tlb.set[old.tlb.fillWay].page := old.tlb.fill.entry[0].page;
    tlb.set[old.tlb.fillWay].granule := old.tlb.fill.entry[0].granule;
    walker.tlbFillCredit.returning := true;
  elsif old.tlb.fill.count > 0 then
    tlbFillRead := true;
  elsif old.tlb.input.count > 0
        & (old.tlb.outputCredit.count > 0
           | (BUG = 1 & old.tlb.output.count < OUTPUT_DEPTH)) then
    tlbPick := true;
    Pop(tlb.input);
    inputCredit.returning := true;
    if BUG != 1 then
      Spend(tlb.outputCredit);
    endif;
  endif;

  -- read the set for a fill and choose its way
  if tlbFillRead then
    picked := old.tlb.fill.entry[0];
    chosen := false;
    if BUG != 2 then
      for w: WayIndex do
        if !chosen & old.tlb.set[w].valid then
          if old.tlb.set[w].page = picked.page then
            chosen := true;
            choice := w;
          endif;
        endif;
      endfor;
    endif;
    for w: WayIndex do
      if !chosen & !old.tlb.set[w].valid then
        chosen := true;
        choice := w;
      endif;
    endfor;
    if !chosen then
      choice := old.tlb.victim;
      tlb.victim := (old.tlb.victim + 1) % WAYS;
    endif;
    tlb.fillWrite := true;
    tlb.fillWay := choice;
  endif;

  -- send the TLB output head to the ownership bank or the walker
  tlbDispatch := false;
  if old.tlb.output.count > 0 then
    picked := old.tlb.output.entry[0];
    if picked.hit then
      tlbDispatch := old.tlb.ownerCredit.count > 0;
    else
      tlbDispatch := old.tlb.missCredit.count > 0;
    endif;
    if tlbDispatch then
      Pop(tlb.output);
      if BUG != 1 then
        tlb.outputCredit.returning := true;
      endif;
    endif;
  endif;

  -- serve the ownership fill buffer, else one input queue, round robin
  ownerPick := false;
  undefine ownerPickSource;
  if old.owner.fill.count > 0 then
    Pop(owner.fill);
    owner.line.valid := true;
    owner.line.granule := old.owner.fill.entry[0].granule;
    owner.line.owner := OwnerOf(old.owner.fill.entry[0].granule);
    walker.ownerFillCredit.returning := true;
  elsif old.owner.outputCredit.count > 0
        | (BUG = 1 & old.owner.output.count < OUTPUT_DEPTH) then
    for k: 0..1 do
      if !ownerPick then
        if k = 0 then
          ownerPickSource := old.owner.turn;
        elsif old.owner.turn = FromBank then
          ownerPickSource := FromWalker;
        else
          ownerPickSource := FromBank;
        endif;
        if old.owner.input[ownerPickSource].count > 0 then
          ownerPick := true;
        endif;
      endif;
    endfor;
    if ownerPick then
      Pop(owner.input[ownerPickSource]);
      if ownerPickSource = FromBank then
        tlb.ownerCredit.returning := true;
        owner.turn := FromWalker;
      else
        walker.forwardCredit.returning := true;
        owner.turn := FromBank;
      endif;
      if BUG != 1 then
        Spend(owner.outputCredit);
      endif;
    endif;
  endif;

  -- send the ownership output head to the lane or the walker
  ownerDispatch := false;
  if old.owner.output.count > 0 then
    picked := old.owner.output.entry[0];
    if picked.hit then
      ownerDispatch := old.owner.responseCredit[LaneOf(picked.id)].count > 0;
    else
      ownerDispatch := old.owner.missCredit.count > 0;
    endif;
    if ownerDispatch then
      Pop(owner.output);
      if BUG != 1 then
        owner.outputCredit.returning := true;
      endif;
    endif;
  endif;

  -- start an ownership fetch in any free context, a walk only if two are free
  free := FreeContexts(old.walker);
  fetchStart := false;
  undefine fetchContext;
  if old.walker.ownerMiss.count > 0 & free >= 1 then
    for c: Context do
      if !fetchStart & old.walker.contexts[c].phase = Free then
        fetchStart := true;
        fetchContext := c;
      endif;
    endfor;
    free := free - 1;
    Pop(walker.ownerMiss);
    owner.missCredit.returning := true;
  endif;
  walkStart := false;
  undefine walkContext;
  if old.walker.tlbMiss.count > 0 & free >= 2 then
    for c: Context do
      if !walkStart & old.walker.contexts[c].phase = Free then
        if !fetchStart | c != fetchContext then
          walkStart := true;
          walkContext := c;
        endif;
      endif;
    endfor;
    Pop(walker.tlbMiss);
    tlb.missCredit.returning := true;
  endif;

  -- send fills, forwards and verdicts of finished contexts
  sendFill := false;
  sendForward := false;
  sendOwnerFill := false;
  undefine sendFillContext;
  undefine sendForwardContext;
  undefine sendOwnerFillContext;
  for l: Lane do
    sendAnswer[l] := false;
    undefine sendAnswerContext[l];
  endfor;
  for c: Context do
    done[c] := false;
    switch old.walker.contexts[c].phase
    case Walked:
      if !old.walker.contexts[c].fillSent & !sendFill
         & old.walker.tlbFillCredit.count > 0 then
        sendFill := true;
        sendFillContext := c;
        walker.contexts[c].fillSent := true;
      endif;
      if !old.walker.contexts[c].sendSent & !sendForward
         & old.walker.forwardCredit.count > 0 then
        sendForward := true;
        sendForwardContext := c;
        walker.contexts[c].sendSent := true;
      endif;
    case Fetched:
      if !old.walker.contexts[c].fillSent & !sendOwnerFill
         & old.walker.ownerFillCredit.count > 0 then
        sendOwnerFill := true;
        sendOwnerFillContext := c;
        walker.contexts[c].fillSent := true;
      endif;
      if !old.walker.contexts[c].sendSent
         & !sendAnswer[LaneOf(old.walker.contexts[c].id)]
         & old.walker.responseCredit[LaneOf(old.walker.contexts[c].id)].count > 0 then
        sendAnswer[LaneOf(old.walker.contexts[c].id)] := true;
        sendAnswerContext[LaneOf(old.walker.contexts[c].id)] := c;
        walker.contexts[c].sendSent := true;
      endif;
    else
    endswitch;
    if old.walker.contexts[c].phase = Walked | old.walker.contexts[c].phase = Fetched then
      done[c] := walker.contexts[c].fillSent & walker.contexts[c].sendSent;
    endif;
  endfor;

  -- apply the pushes

  -- take requests into the skid registers
  for l: Lane do
    accepted[l] := false;
    undefine acceptedId[l];
    if request[l] != PAGES & old.lanes[l].skid.count < SKID_DEPTH then
      for i: Id do
        if !accepted[l] & LaneOf(i) = l & !old.lookups[i].busy then
          accepted[l] := true;
          acceptedId[l] := i;
        endif;
      endfor;
    endif;
    if accepted[l] then
      lookups[acceptedId[l]].busy := true;
      lookups[acceptedId[l]].page := request[l];
      picked := Message(acceptedId[l], false, 0);
      undefine picked.hit;
      undefine picked.granule;
      picked.page := request[l];
      Push(lanes[l].skid, picked, SKID_DEPTH);
    endif;
  endfor;

  -- deliver crossing 1
  if sent then
    Push(tlb.input, old.lanes[sentLane].skid.entry[0], INPUT_DEPTH);
  endif;

  -- move the TLB read into the output queue
  if old.tlb.stage.valid then
    Push(tlb.output, old.tlb.stage.entry, OUTPUT_DEPTH);
  endif;
  tlb.stage.valid := tlbPick;
  undefine tlb.stage.entry;
  undefine tlb.stage.afterFill;
  if tlbPick then
    picked := old.tlb.input.entry[0];
    hitWay := false;
    for w: WayIndex do
      if old.tlb.set[w].valid then
        if old.tlb.set[w].page = picked.page then
          assert !hitWay "two TLB ways hit";
          hitWay := true;
          g := old.tlb.set[w].granule;
        endif;
      endif;
    endfor;
    tlb.stage.afterFill := old.tlb.written;
    if hitWay then
      tlb.stage.entry := Message(picked.id, true, g);
    else
      tlb.stage.entry := Message(picked.id, false, 0);
      undefine tlb.stage.entry.granule;
    endif;
  endif;

  -- deliver crossing 2
  if tlbDispatch then
    picked := old.tlb.output.entry[0];
    if picked.hit then
      Spend(tlb.ownerCredit);
      undefine picked.hit;
      Push(owner.input[FromBank], picked, OWNER_DEPTH);
    else
      Spend(tlb.missCredit);
      Push(walker.tlbMiss, picked, MISS_DEPTH);
    endif;
  endif;

  -- move the ownership read into the output queue
  if old.owner.stage.valid then
    Push(owner.output, old.owner.stage.entry, OUTPUT_DEPTH);
  endif;
  owner.stage.valid := ownerPick;
  undefine owner.stage.entry;
  if ownerPick then
    picked := old.owner.input[ownerPickSource].entry[0];
    if old.owner.line.valid & old.owner.line.granule = picked.granule then
      owner.stage.entry := Message(picked.id, true, picked.granule);
      owner.stage.entry.verdict := Judge(old.owner.line.owner);
    else
      owner.stage.entry := Message(picked.id, false, picked.granule);
    endif;
  endif;

  -- deliver crossing 3
  if ownerDispatch then
    picked := old.owner.output.entry[0];
    if picked.hit then
      Spend(owner.responseCredit[LaneOf(picked.id)]);
      undefine picked.hit;
      Push(lanes[LaneOf(picked.id)].responses[FromBank], picked, RESPONSE_DEPTH);
    else
      Spend(owner.missCredit);
      Push(walker.ownerMiss, picked, MISS_DEPTH);
    endif;
  endif;

  -- fill the new contexts
  if fetchStart then
    walker.contexts[fetchContext].phase := Fetching;
    walker.contexts[fetchContext].id := old.walker.ownerMiss.entry[0].id;
    walker.contexts[fetchContext].granule := old.walker.ownerMiss.entry[0].granule;
    walker.contexts[fetchContext].fillSent := false;
    walker.contexts[fetchContext].sendSent := false;
  endif;
  if walkStart then
    walker.contexts[walkContext].phase := Walking;
    walker.contexts[walkContext].id := old.walker.tlbMiss.entry[0].id;
    walker.contexts[walkContext].page := old.lookups[old.walker.tlbMiss.entry[0].id].page;
    walker.contexts[walkContext].fillSent := false;
    walker.contexts[walkContext].sendSent := false;
  endif;

  -- end walks and fetches whose beat returns
  for c: Context do
    if beat[c] then
      switch old.walker.contexts[c].phase
      case Walking:
        walker.contexts[c].phase := Walked;
        walker.contexts[c].granule := Translate(old.walker.contexts[c].page);
      case Fetching:
        walker.contexts[c].phase := Fetched;
      else
      endswitch;
    endif;
  endfor;

  -- deliver the walker's transfers
  if sendFill then
    Spend(walker.tlbFillCredit);
    picked := Message(old.walker.contexts[sendFillContext].id, true,
                      old.walker.contexts[sendFillContext].granule);
    picked.page := old.walker.contexts[sendFillContext].page;
    undefine picked.id;
    Push(tlb.fill, picked, FILL_DEPTH);
  endif;
  if sendForward then
    Spend(walker.forwardCredit);
    picked := Message(old.walker.contexts[sendForwardContext].id, false,
                      old.walker.contexts[sendForwardContext].granule);
    undefine picked.hit;
    Push(owner.input[FromWalker], picked, OWNER_DEPTH);
  endif;
  if sendOwnerFill then
    Spend(walker.ownerFillCredit);
    picked := Message(0, true, old.walker.contexts[sendOwnerFillContext].granule);
    undefine picked.id;
    Push(owner.fill, picked, FILL_DEPTH);
  endif;
  for l: Lane do
    if sendAnswer[l] then
      Spend(walker.responseCredit[l]);
      picked := Message(old.walker.contexts[sendAnswerContext[l]].id, false,
                        old.walker.contexts[sendAnswerContext[l]].granule);
      undefine picked.hit;
      picked.verdict := Judge(OwnerOf(picked.granule));
      Push(lanes[l].responses[FromWalker], picked, RESPONSE_DEPTH);
    endif;
  endfor;

  -- free each context whose fill and lookup have gone
  for c: Context do
    if done[c] then
      Release(walker.contexts[c]);
    endif;
  endfor;
end;

ruleset inputs: Inputs; beats: Beats do
  rule "clock"
    Meaningful(inputs, beats)
  ==>
  begin
    Clock(inputs, beats);
  end;
endruleset;

-- check every state

invariant "each outstanding lookup is held exactly once"
  forall i: Id do
    (lookups[i].busy -> Copies(i) = 1) & (!lookups[i].busy -> Copies(i) = 0)
  endforall;

invariant "credits match free queue entries"
  inputCredit.count + (inputCredit.returning ? 1 : 0) + tlb.input.count = INPUT_DEPTH
  & tlb.ownerCredit.count + (tlb.ownerCredit.returning ? 1 : 0)
    + owner.input[FromBank].count = OWNER_DEPTH
  & walker.forwardCredit.count + (walker.forwardCredit.returning ? 1 : 0)
    + owner.input[FromWalker].count = OWNER_DEPTH
  & tlb.missCredit.count + (tlb.missCredit.returning ? 1 : 0)
    + walker.tlbMiss.count = MISS_DEPTH
  & owner.missCredit.count + (owner.missCredit.returning ? 1 : 0)
    + walker.ownerMiss.count = MISS_DEPTH
  & walker.tlbFillCredit.count + (walker.tlbFillCredit.returning ? 1 : 0)
    + tlb.fill.count = FILL_DEPTH
  & walker.ownerFillCredit.count + (walker.ownerFillCredit.returning ? 1 : 0)
    + owner.fill.count = FILL_DEPTH
  & (forall l: Lane do
       owner.responseCredit[l].count + (owner.responseCredit[l].returning ? 1 : 0)
       + lanes[l].responses[FromBank].count = RESPONSE_DEPTH
       & walker.responseCredit[l].count + (walker.responseCredit[l].returning ? 1 : 0)
       + lanes[l].responses[FromWalker].count = RESPONSE_DEPTH
     endforall);

invariant "output entries are reserved for reads in the macros"
  BUG = 1
  | tlb.outputCredit.count + (tlb.outputCredit.returning ? 1 : 0)
    + (tlb.stage.valid ? 1 : 0) + tlb.output.count = OUTPUT_DEPTH
  & owner.outputCredit.count + (owner.outputCredit.returning ? 1 : 0)
    + (owner.stage.valid ? 1 : 0) + owner.output.count = OUTPUT_DEPTH;

invariant "no two TLB ways hold one page"
  forall w: WayIndex do forall x: WayIndex do
    (w != x & tlb.set[w].valid & tlb.set[x].valid) -> tlb.set[w].page != tlb.set[x].page
  endforall endforall;

invariant "cached entries match the tables"
  (forall w: WayIndex do
     tlb.set[w].valid -> tlb.set[w].granule = Translate(tlb.set[w].page)
   endforall)
  & (owner.line.valid -> owner.line.owner = OwnerOf(owner.line.granule));

invariant "walks leave one context for ownership fetches"
  (exists c: Context do
       walker.contexts[c].phase != Walking & walker.contexts[c].phase != Walked
     endexists);

liveness "everything drains"
  Idle();

cover "both walk contexts busy"
  forall c: Context do walker.contexts[c].phase != Free endforall;

cover "a lookup misses while the fill of its page waits"
  tlb.stage.valid & !tlb.stage.entry.hit
  & tlb.fill.count > 0 & tlb.fill.entry[0].page = lookups[tlb.stage.entry.id].page;

cover "a lookup hits in the cycle after the fill of its page"
  tlb.stage.valid & tlb.stage.entry.hit & tlb.stage.afterFill;

cover "a page is walked again while its fill waits"
  exists c: Context do
    walker.contexts[c].phase = Walking & tlb.fill.count > 0
    & tlb.fill.entry[0].page = walker.contexts[c].page
  endexists;

cover "an output queue head waits for a credit"
  tlb.output.count = OUTPUT_DEPTH & tlb.input.count = INPUT_DEPTH;
