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
  st: State;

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
  if !st.lookups[i].busy then
    error "response for a tag that is not outstanding";
  endif;
  g := Translate(st.lookups[i].page);
  if e.granule != g then
    error "response with a wrong host page";
  endif;
  if e.verdict != Judge(OwnerOf(g)) then
    error "response with a wrong verdict";
  endif;
  st.lookups[i].busy := false;
  undefine st.lookups[i].page;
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
    n := n + CountIn(st.lanes[l].skid, i);
    for s: Source do
      n := n + CountIn(st.lanes[l].responses[s], i);
    endfor;
  endfor;
  n := n + CountIn(st.tlb.input, i);
  n := n + CountIn(st.tlb.output, i);
  if st.tlb.stage.valid then
    if st.tlb.stage.entry.id = i then n := n + 1; endif;
  endif;
  for s: Source do
    n := n + CountIn(st.owner.input[s], i);
  endfor;
  n := n + CountIn(st.owner.output, i);
  if st.owner.stage.valid then
    if st.owner.stage.entry.id = i then n := n + 1; endif;
  endif;
  n := n + CountIn(st.walker.tlbMiss, i);
  n := n + CountIn(st.walker.ownerMiss, i);
  for c: Context do
    if st.walker.contexts[c].phase != Free then
      if st.walker.contexts[c].id = i & !st.walker.contexts[c].sendSent then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Idle(): boolean;
begin
  return (forall i: Id do !st.lookups[i].busy endforall)
       & (forall c: Context do st.walker.contexts[c].phase = Free endforall)
       & st.tlb.fill.count = 0 & !st.tlb.fillWrite & st.owner.fill.count = 0;
end;

startstate "reset"
begin
  undefine st;
  for i: Id do
    st.lookups[i].busy := false;
  endfor;
  for l: Lane do
    Clean(st.lanes[l].skid);
    for s: Source do
      Clean(st.lanes[l].responses[s]);
    endfor;
    st.lanes[l].turn := FromBank;
    Grant(st.owner.responseCredit[l], RESPONSE_DEPTH);
    Grant(st.walker.responseCredit[l], RESPONSE_DEPTH);
  endfor;
  st.arbiterTurn := 0;
  Grant(st.inputCredit, INPUT_DEPTH);

  Clean(st.tlb.input);
  Clean(st.tlb.fill);
  st.tlb.fillWrite := false;
  st.tlb.written := false;
  for w: WayIndex do
    st.tlb.set[w].valid := false;
  endfor;
  st.tlb.victim := 0;
  st.tlb.stage.valid := false;
  Clean(st.tlb.output);
  Grant(st.tlb.outputCredit, OUTPUT_DEPTH);
  Grant(st.tlb.ownerCredit, OWNER_DEPTH);
  Grant(st.tlb.missCredit, MISS_DEPTH);

  for s: Source do
    Clean(st.owner.input[s]);
  endfor;
  st.owner.turn := FromBank;
  Clean(st.owner.fill);
  st.owner.line.valid := false;
  st.owner.stage.valid := false;
  Clean(st.owner.output);
  Grant(st.owner.outputCredit, OUTPUT_DEPTH);
  Grant(st.owner.missCredit, MISS_DEPTH);

  Clean(st.walker.tlbMiss);
  Clean(st.walker.ownerMiss);
  for c: Context do
    Release(st.walker.contexts[c]);
  endfor;
  Grant(st.walker.tlbFillCredit, FILL_DEPTH);
  Grant(st.walker.ownerFillCredit, FILL_DEPTH);
  Grant(st.walker.forwardCredit, OWNER_DEPTH);
end;

-- Skip inputs that have no effect, so that no cycle is explored twice.
function Meaningful(inputs: Inputs; beats: Beats): boolean;
var request: Request;
begin
  for c: Context do
    if ((beats >> c) & 1) = 1 then
      if st.walker.contexts[c].phase != Walking & st.walker.contexts[c].phase != Fetching then
        return false;
      endif;
    endif;
  endfor;
  for l: Lane do
    request := (inputs / Power(PAGES + 1, l)) % (PAGES + 1);
    if request != PAGES then
      if st.lanes[l].skid.count >= SKID_DEPTH then
        return false;
      endif;
      if !(exists i: Id do LaneOf(i) = l & !st.lookups[i].busy endexists) then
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
  old := st;
  for l: Lane do
    request[l] := (inputs / Power(PAGES + 1, l)) % (PAGES + 1);
  endfor;
  for c: Context do
    beat[c] := ((beats >> c) & 1) = 1;
  endfor;

  -- take in returned credits
  Collect(st.inputCredit, old.inputCredit);
  Collect(st.tlb.outputCredit, old.tlb.outputCredit);
  Collect(st.tlb.ownerCredit, old.tlb.ownerCredit);
  Collect(st.tlb.missCredit, old.tlb.missCredit);
  Collect(st.owner.outputCredit, old.owner.outputCredit);
  Collect(st.owner.missCredit, old.owner.missCredit);
  Collect(st.walker.tlbFillCredit, old.walker.tlbFillCredit);
  Collect(st.walker.ownerFillCredit, old.walker.ownerFillCredit);
  Collect(st.walker.forwardCredit, old.walker.forwardCredit);
  for l: Lane do
    Collect(st.owner.responseCredit[l], old.owner.responseCredit[l]);
    Collect(st.walker.responseCredit[l], old.walker.responseCredit[l]);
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
      Pop(st.lanes[l].responses[responseSource[l]]);
      if responseSource[l] = FromBank then
        st.owner.responseCredit[l].returning := true;
        st.lanes[l].turn := FromWalker;
      else
        st.walker.responseCredit[l].returning := true;
        st.lanes[l].turn := FromBank;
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
    Pop(st.lanes[sentLane].skid);
    Spend(st.inputCredit);
    st.arbiterTurn := (sentLane + 1) % LANES;
  endif;

  -- give the TLB macros to a fill for two cycles, else to a lookup
  tlbFillRead := false;
  tlbPick := false;
  st.tlb.written := old.tlb.fillWrite;
  if old.tlb.fillWrite then
    Pop(st.tlb.fill);
    st.tlb.fillWrite := false;
    undefine st.tlb.fillWay;
    st.tlb.set[old.tlb.fillWay].valid := true;
    st.tlb.set[old.tlb.fillWay].page := old.tlb.fill.entry[0].page;
    st.tlb.set[old.tlb.fillWay].granule := old.tlb.fill.entry[0].granule;
    st.walker.tlbFillCredit.returning := true;
  elsif old.tlb.fill.count > 0 then
    tlbFillRead := true;
  elsif old.tlb.input.count > 0
        & (old.tlb.outputCredit.count > 0
           | (BUG = 1 & old.tlb.output.count < OUTPUT_DEPTH)) then
    tlbPick := true;
    Pop(st.tlb.input);
    st.inputCredit.returning := true;
    if BUG != 1 then
      Spend(st.tlb.outputCredit);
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
      st.tlb.victim := (old.tlb.victim + 1) % WAYS;
    endif;
    st.tlb.fillWrite := true;
    st.tlb.fillWay := choice;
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
      Pop(st.tlb.output);
      if BUG != 1 then
        st.tlb.outputCredit.returning := true;
      endif;
    endif;
  endif;

  -- serve the ownership fill buffer, else one input queue, round robin
  ownerPick := false;
  undefine ownerPickSource;
  if old.owner.fill.count > 0 then
    Pop(st.owner.fill);
    st.owner.line.valid := true;
    st.owner.line.granule := old.owner.fill.entry[0].granule;
    st.owner.line.owner := OwnerOf(old.owner.fill.entry[0].granule);
    st.walker.ownerFillCredit.returning := true;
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
      Pop(st.owner.input[ownerPickSource]);
      if ownerPickSource = FromBank then
        st.tlb.ownerCredit.returning := true;
        st.owner.turn := FromWalker;
      else
        st.walker.forwardCredit.returning := true;
        st.owner.turn := FromBank;
      endif;
      if BUG != 1 then
        Spend(st.owner.outputCredit);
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
      Pop(st.owner.output);
      if BUG != 1 then
        st.owner.outputCredit.returning := true;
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
    Pop(st.walker.ownerMiss);
    st.owner.missCredit.returning := true;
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
    Pop(st.walker.tlbMiss);
    st.tlb.missCredit.returning := true;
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
        st.walker.contexts[c].fillSent := true;
      endif;
      if !old.walker.contexts[c].sendSent & !sendForward
         & old.walker.forwardCredit.count > 0 then
        sendForward := true;
        sendForwardContext := c;
        st.walker.contexts[c].sendSent := true;
      endif;
    case Fetched:
      if !old.walker.contexts[c].fillSent & !sendOwnerFill
         & old.walker.ownerFillCredit.count > 0 then
        sendOwnerFill := true;
        sendOwnerFillContext := c;
        st.walker.contexts[c].fillSent := true;
      endif;
      if !old.walker.contexts[c].sendSent
         & !sendAnswer[LaneOf(old.walker.contexts[c].id)]
         & old.walker.responseCredit[LaneOf(old.walker.contexts[c].id)].count > 0 then
        sendAnswer[LaneOf(old.walker.contexts[c].id)] := true;
        sendAnswerContext[LaneOf(old.walker.contexts[c].id)] := c;
        st.walker.contexts[c].sendSent := true;
      endif;
    else
    endswitch;
    if old.walker.contexts[c].phase = Walked | old.walker.contexts[c].phase = Fetched then
      done[c] := st.walker.contexts[c].fillSent & st.walker.contexts[c].sendSent;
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
      st.lookups[acceptedId[l]].busy := true;
      st.lookups[acceptedId[l]].page := request[l];
      picked := Message(acceptedId[l], false, 0);
      undefine picked.hit;
      undefine picked.granule;
      picked.page := request[l];
      Push(st.lanes[l].skid, picked, SKID_DEPTH);
    endif;
  endfor;

  -- deliver crossing 1
  if sent then
    Push(st.tlb.input, old.lanes[sentLane].skid.entry[0], INPUT_DEPTH);
  endif;

  -- move the TLB read into the output queue
  if old.tlb.stage.valid then
    Push(st.tlb.output, old.tlb.stage.entry, OUTPUT_DEPTH);
  endif;
  st.tlb.stage.valid := tlbPick;
  undefine st.tlb.stage.entry;
  undefine st.tlb.stage.afterFill;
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
    st.tlb.stage.afterFill := old.tlb.written;
    if hitWay then
      st.tlb.stage.entry := Message(picked.id, true, g);
    else
      st.tlb.stage.entry := Message(picked.id, false, 0);
      undefine st.tlb.stage.entry.granule;
    endif;
  endif;

  -- deliver crossing 2
  if tlbDispatch then
    picked := old.tlb.output.entry[0];
    if picked.hit then
      Spend(st.tlb.ownerCredit);
      undefine picked.hit;
      Push(st.owner.input[FromBank], picked, OWNER_DEPTH);
    else
      Spend(st.tlb.missCredit);
      Push(st.walker.tlbMiss, picked, MISS_DEPTH);
    endif;
  endif;

  -- move the ownership read into the output queue
  if old.owner.stage.valid then
    Push(st.owner.output, old.owner.stage.entry, OUTPUT_DEPTH);
  endif;
  st.owner.stage.valid := ownerPick;
  undefine st.owner.stage.entry;
  if ownerPick then
    picked := old.owner.input[ownerPickSource].entry[0];
    if old.owner.line.valid & old.owner.line.granule = picked.granule then
      st.owner.stage.entry := Message(picked.id, true, picked.granule);
      st.owner.stage.entry.verdict := Judge(old.owner.line.owner);
    else
      st.owner.stage.entry := Message(picked.id, false, picked.granule);
    endif;
  endif;

  -- deliver crossing 3
  if ownerDispatch then
    picked := old.owner.output.entry[0];
    if picked.hit then
      Spend(st.owner.responseCredit[LaneOf(picked.id)]);
      undefine picked.hit;
      Push(st.lanes[LaneOf(picked.id)].responses[FromBank], picked, RESPONSE_DEPTH);
    else
      Spend(st.owner.missCredit);
      Push(st.walker.ownerMiss, picked, MISS_DEPTH);
    endif;
  endif;

  -- fill the new contexts
  if fetchStart then
    st.walker.contexts[fetchContext].phase := Fetching;
    st.walker.contexts[fetchContext].id := old.walker.ownerMiss.entry[0].id;
    st.walker.contexts[fetchContext].granule := old.walker.ownerMiss.entry[0].granule;
    st.walker.contexts[fetchContext].fillSent := false;
    st.walker.contexts[fetchContext].sendSent := false;
  endif;
  if walkStart then
    st.walker.contexts[walkContext].phase := Walking;
    st.walker.contexts[walkContext].id := old.walker.tlbMiss.entry[0].id;
    st.walker.contexts[walkContext].page := old.lookups[old.walker.tlbMiss.entry[0].id].page;
    st.walker.contexts[walkContext].fillSent := false;
    st.walker.contexts[walkContext].sendSent := false;
  endif;

  -- end walks and fetches whose beat returns
  for c: Context do
    if beat[c] then
      switch old.walker.contexts[c].phase
      case Walking:
        st.walker.contexts[c].phase := Walked;
        st.walker.contexts[c].granule := Translate(old.walker.contexts[c].page);
      case Fetching:
        st.walker.contexts[c].phase := Fetched;
      else
      endswitch;
    endif;
  endfor;

  -- deliver the walker's transfers
  if sendFill then
    Spend(st.walker.tlbFillCredit);
    picked := Message(old.walker.contexts[sendFillContext].id, true,
                      old.walker.contexts[sendFillContext].granule);
    picked.page := old.walker.contexts[sendFillContext].page;
    undefine picked.id;
    Push(st.tlb.fill, picked, FILL_DEPTH);
  endif;
  if sendForward then
    Spend(st.walker.forwardCredit);
    picked := Message(old.walker.contexts[sendForwardContext].id, false,
                      old.walker.contexts[sendForwardContext].granule);
    undefine picked.hit;
    Push(st.owner.input[FromWalker], picked, OWNER_DEPTH);
  endif;
  if sendOwnerFill then
    Spend(st.walker.ownerFillCredit);
    picked := Message(0, true, old.walker.contexts[sendOwnerFillContext].granule);
    undefine picked.id;
    Push(st.owner.fill, picked, FILL_DEPTH);
  endif;
  for l: Lane do
    if sendAnswer[l] then
      Spend(st.walker.responseCredit[l]);
      picked := Message(old.walker.contexts[sendAnswerContext[l]].id, false,
                        old.walker.contexts[sendAnswerContext[l]].granule);
      undefine picked.hit;
      picked.verdict := Judge(OwnerOf(picked.granule));
      Push(st.lanes[l].responses[FromWalker], picked, RESPONSE_DEPTH);
    endif;
  endfor;

  -- free each context whose fill and lookup have gone
  for c: Context do
    if done[c] then
      Release(st.walker.contexts[c]);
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
    (st.lookups[i].busy -> Copies(i) = 1) & (!st.lookups[i].busy -> Copies(i) = 0)
  endforall;

invariant "credits match free queue entries"
  st.inputCredit.count + (st.inputCredit.returning ? 1 : 0) + st.tlb.input.count = INPUT_DEPTH
  & st.tlb.ownerCredit.count + (st.tlb.ownerCredit.returning ? 1 : 0)
    + st.owner.input[FromBank].count = OWNER_DEPTH
  & st.walker.forwardCredit.count + (st.walker.forwardCredit.returning ? 1 : 0)
    + st.owner.input[FromWalker].count = OWNER_DEPTH
  & st.tlb.missCredit.count + (st.tlb.missCredit.returning ? 1 : 0)
    + st.walker.tlbMiss.count = MISS_DEPTH
  & st.owner.missCredit.count + (st.owner.missCredit.returning ? 1 : 0)
    + st.walker.ownerMiss.count = MISS_DEPTH
  & st.walker.tlbFillCredit.count + (st.walker.tlbFillCredit.returning ? 1 : 0)
    + st.tlb.fill.count = FILL_DEPTH
  & st.walker.ownerFillCredit.count + (st.walker.ownerFillCredit.returning ? 1 : 0)
    + st.owner.fill.count = FILL_DEPTH
  & (forall l: Lane do
       st.owner.responseCredit[l].count + (st.owner.responseCredit[l].returning ? 1 : 0)
       + st.lanes[l].responses[FromBank].count = RESPONSE_DEPTH
       & st.walker.responseCredit[l].count + (st.walker.responseCredit[l].returning ? 1 : 0)
       + st.lanes[l].responses[FromWalker].count = RESPONSE_DEPTH
     endforall);

invariant "output entries are reserved for reads in the macros"
  BUG = 1
  | st.tlb.outputCredit.count + (st.tlb.outputCredit.returning ? 1 : 0)
    + (st.tlb.stage.valid ? 1 : 0) + st.tlb.output.count = OUTPUT_DEPTH
  & st.owner.outputCredit.count + (st.owner.outputCredit.returning ? 1 : 0)
    + (st.owner.stage.valid ? 1 : 0) + st.owner.output.count = OUTPUT_DEPTH;

invariant "no two TLB ways hold one page"
  forall w: WayIndex do forall x: WayIndex do
    (w != x & st.tlb.set[w].valid & st.tlb.set[x].valid) -> st.tlb.set[w].page != st.tlb.set[x].page
  endforall endforall;

invariant "cached entries match the tables"
  (forall w: WayIndex do
     st.tlb.set[w].valid -> st.tlb.set[w].granule = Translate(st.tlb.set[w].page)
   endforall)
  & (st.owner.line.valid -> st.owner.line.owner = OwnerOf(st.owner.line.granule));

invariant "walks leave one context for ownership fetches"
  (exists c: Context do
       st.walker.contexts[c].phase != Walking & st.walker.contexts[c].phase != Walked
     endexists);

liveness "everything drains"
  Idle();

cover "both walk contexts busy"
  forall c: Context do st.walker.contexts[c].phase != Free endforall;

cover "a lookup misses while the fill of its page waits"
  st.tlb.stage.valid & !st.tlb.stage.entry.hit
  & st.tlb.fill.count > 0 & st.tlb.fill.entry[0].page = st.lookups[st.tlb.stage.entry.id].page;

cover "a lookup hits in the cycle after the fill of its page"
  st.tlb.stage.valid & st.tlb.stage.entry.hit & st.tlb.stage.afterFill;

cover "a page is walked again while its fill waits"
  exists c: Context do
    st.walker.contexts[c].phase = Walking & st.tlb.fill.count > 0
    & st.tlb.fill.entry[0].page = st.walker.contexts[c].page
  endexists;

cover "an output queue head waits for a credit"
  st.tlb.output.count = OUTPUT_DEPTH & st.tlb.input.count = INPUT_DEPTH;
