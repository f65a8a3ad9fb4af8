const
  LATENCY: 2;
  PLANS: 2;
  ENTRIES: 4;
  FIFO_DEPTH: 1;
  CPU_COMMANDS: 2;
  SCRUB_READS: 1;
  LOOKUPS: 1;
  VISIBILITY_BOUND: 12;

  HOLD_INTAKE: true;
  SCRUB_WHEN_EMPTY: true;
  AGING_RECHECK: true;
  AGING_ORDERED: true;
  PREFIX_AGING: true;
  SCRUB_CORRECTED: true;
  SCRUB_FIRST: 0;
  NAIVE_RETENTION: false;

type
  -- prefix 1 is 0/1, held at depth 1; prefix 2 is 00/2, held at depth 2.
  -- one node per depth, so the second prefix reuses the first one's node.
  Prefix: 1..2;
  PrefixOrNone: 0..2;
  Id: 0..1;
  TagValue: 0..1;
  Count: 0..1;
  Depth: 0..2;
  -- words 0 to 2 are the nodes of depths 0 to 2, words 3 and 4 the records
  WordId: 0..4;
  PlanId: 0..PLANS-1;
  EntryId: 0..ENTRIES-1;
  StageId: 0..LATENCY-1;
  FifoId: 0..FIFO_DEPTH-1;
  CommandNumber: 0..CPU_COMMANDS;
  Age: 0..VISIBILITY_BOUND;

  Word: record
    pv: boolean;
    pid: Id;
    child: boolean;
    valid: boolean;
    tag: TagValue;
  end;
  Words: array[WordId] of Word;

  Kind: enum { INSERT, DELETE, AGE_DELETE, WRITE_BACK };

  Command: record
    kind: Kind;
    prefix: Prefix;
    tag: TagValue;
    number: CommandNumber;
  end;

  Phase: enum { WAIT_PLAN_HOLE, PLAN_READ, READY };

  Plan: record
    kind: Kind;
    prefix: Prefix;
    tag: TagValue;
    word: WordId;
    data: Word;
    phase: Phase;
    seen: Words;
    seenCount: Count;
    number: CommandNumber;
    age: Age;
  end;

  CountAction: enum { COUNT_KEEP, COUNT_ZERO, COUNT_ONE };
  Effect: enum { EFFECT_NONE, EFFECT_SET, EFFECT_CLEAR };
  Status: enum { STATUS_DONE, STATUS_FULL, STATUS_ABSENT, STATUS_NONE };

  Entry: record
    writes: array[WordId] of boolean;
    word: Words;
    count: array[Id] of CountAction;
    written: boolean;
    owed: array[PlanId] of boolean;
    effect: Effect;
    prefix: Prefix;
    tag: TagValue;
    report: boolean;
    status: Status;
    number: CommandNumber;
    age: Age;
  end;

  HoleKind: enum { NO_HOLE, PLAN_HOLE, WRITE_HOLE, SCRUB_HOLE };

  Stage: record
    hole: HoleKind;
    plan: PlanId;
  end;

  ScrubPhase: enum { SCRUB_IDLE, SCRUB_READ, SCRUB_HOLD, SCRUB_PLANNED };

  Scrub: record
    phase: ScrubPhase;
    word: WordId;
    data: Word;
    count: Count;
    prefix: PrefixOrNone;
    corrected: boolean;
  end;

  Binding: record
    present: boolean;
    tag: TagValue;
  end;

  Watch: record
    prefix: PrefixOrNone;
    hits: boolean;
    renewed: boolean;
  end;

var
  table: Words;
  counts: array[Id] of Count;

  fifo: array[FifoId] of Command;
  fifoCount: 0..FIFO_DEPTH;
  plan: array[PlanId] of Plan;
  planCount: 0..PLANS;
  entry: array[EntryId] of Entry;
  entryCount: 0..ENTRIES;
  open: array[PlanId] of boolean;
  pipe: array[StageId] of Stage;
  scrub: Scrub;

  -- planner state, taken and released at decisions
  nodeUsed: array[Depth] of boolean;
  idUsed: array[Id] of boolean;
  keyOf: array[Id] of PrefixOrNone;

  commandsSent: CommandNumber;
  scrubsLeft: 0..SCRUB_READS;
  lookupsLeft: 0..LOOKUPS;

  -- reference state, not hardware
  ordered: Words;
  ref: array[Prefix] of Binding;
  statusCount: CommandNumber;
  reports: 0..2;
  watch: Watch;

function depthOf(p: Prefix): Depth;
begin
  return p;
end;

function isRecord(w: WordId): boolean;
begin
  return w >= 3;
end;

procedure clearWord(var x: Word);
begin
  x.pv := false;
  x.pid := 0;
  x.child := false;
  x.valid := false;
  x.tag := 0;
end;

function sameWord(a: Word; b: Word): boolean;
begin
  return a.pv = b.pv & a.pid = b.pid & a.child = b.child & a.valid = b.valid & a.tag = b.tag;
end;

-- walk of a prefix: its node is reached when every node above it points on
function reached(v: Words; p: Prefix): boolean;
begin
  if !v[0].child then return false; end;
  if p = 2 & !v[1].child then return false; end;
  return true;
end;

function held(v: Words; p: Prefix): boolean;
begin
  return reached(v, p) & v[depthOf(p)].pv;
end;

-- what a lookup gets for a prefix: the record of the prefix's node
function lookupOf(v: Words; p: Prefix; var b: Binding): boolean;
begin
  if held(v, p) then
    if v[3 + v[depthOf(p)].pid].valid then
      b.present := true;
      b.tag := v[3 + v[depthOf(p)].pid].tag;
      return true;
    end;
  end;
  b.present := false;
  b.tag := 0;
  return false;
end;

-- tracker forwarding: a plan sees every entry not yet written and every entry
-- written after its read, in update order
procedure buildView(p: PlanId; var v: Words);
begin
  v := plan[p].seen;
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written | entry[e].owed[p] then
        for w: WordId do
          if entry[e].writes[w] then v[w] := entry[e].word[w]; end;
        end;
      end;
    end;
  end;
end;

procedure closeReader(p: PlanId);
begin
  open[p] := false;
  for e: EntryId do
    if e < entryCount then entry[e].owed[p] := false; end;
  end;
end;

procedure newEntry(var n: Entry; p: PlanId);
begin
  undefine n;
  for w: WordId do n.writes[w] := false; end;
  for i: Id do n.count[i] := COUNT_KEEP; end;
  n.written := false;
  for r: PlanId do n.owed[r] := false; end;
  n.effect := EFFECT_NONE;
  n.report := false;
  n.status := STATUS_NONE;
  n.number := plan[p].number;
  n.age := plan[p].age;
end;

procedure addWrite(var n: Entry; w: WordId; x: Word);
begin
  n.writes[w] := true;
  n.word[w] := x;
  ordered[w] := x;
end;

procedure retireHead();
begin
  for i := 0 to PLANS - 2 do
    plan[i] := plan[i + 1];
    open[i] := open[i + 1];
    for e: EntryId do
      if e < entryCount then entry[e].owed[i] := entry[e].owed[i + 1]; end;
    end;
  end;
  undefine plan[PLANS - 1];
  open[PLANS - 1] := false;
  for e: EntryId do
    if e < entryCount then entry[e].owed[PLANS - 1] := false; end;
  end;
  for i: StageId do
    if pipe[i].hole = PLAN_HOLE then
      assert pipe[i].plan != 0 "retired plan still has reads in flight";
      pipe[i].plan := pipe[i].plan - 1;
    end;
  end;
  planCount := planCount - 1;
end;

procedure endWatch();
begin
  watch.prefix := 0;
  undefine watch.hits;
  undefine watch.renewed;
end;

-- removal of a held prefix: its node loses the prefix, a node left with
-- nothing is freed (never the root) and only the first survivor is written
procedure removePrefix(var n: Entry; v: Words; p: Prefix);
var id: Id;
    x: Word;
begin
  id := v[depthOf(p)].pid;
  if p = 1 then
    if v[1].child then
      x := v[1];
      x.pv := false;
      x.pid := 0;
      addWrite(n, 1, x);
    else
      x := v[0];
      x.child := false;
      addWrite(n, 0, x);
      nodeUsed[1] := false;
    end;
  else
    nodeUsed[2] := false;
    if v[1].pv then
      x := v[1];
      x.child := false;
      addWrite(n, 1, x);
    else
      x := v[0];
      x.child := false;
      addWrite(n, 0, x);
      nodeUsed[1] := false;
    end;
  end;
  clearWord(x);
  addWrite(n, 3 + id, x);
  n.count[id] := COUNT_ZERO;
  idUsed[id] := false;
  keyOf[id] := 0;
  n.effect := EFFECT_CLEAR;
  n.prefix := p;
end;

procedure decideHead();
var v: Words;
    n: Entry;
    x: Word;
    id: Id;
    room: boolean;
begin
  buildView(0, v);
  newEntry(n, 0);
  alias p: plan[0] do
    if p.kind != WRITE_BACK then
      for w: WordId do
        assert sameWord(v[w], ordered[w]) "plan decided from words outside the update order";
      end;
    end;

    switch p.kind
    case INSERT:
      if held(v, p.prefix) then
        id := v[depthOf(p.prefix)].pid;
        x := v[3 + id];
        x.valid := true;
        x.tag := p.tag;
        addWrite(n, 3 + id, x);
        n.count[id] := COUNT_ONE;
        n.effect := EFFECT_SET;
        n.status := STATUS_DONE;
      else
        room := !(idUsed[0] & idUsed[1]);
        if !v[0].child & nodeUsed[1] then room := false; end;
        if p.prefix = 2 & !(v[0].child & v[1].child) & nodeUsed[2] then room := false; end;
        if !room then
          n.status := STATUS_FULL;
        else
          id := (idUsed[0] ? 1 : 0);
          idUsed[id] := true;
          keyOf[id] := p.prefix;
          if !v[0].child then
            x := v[0];
            x.child := true;
            addWrite(n, 0, x);
            clearWord(x);
            nodeUsed[1] := true;
          else
            x := v[1];
          end;
          if p.prefix = 1 then
            x.pv := true;
            x.pid := id;
            addWrite(n, 1, x);
          else
            if !x.child then
              x.child := true;
              addWrite(n, 1, x);
              clearWord(x);
              nodeUsed[2] := true;
            else
              x := v[2];
            end;
            x.pv := true;
            x.pid := id;
            addWrite(n, 2, x);
          end;
          clearWord(x);
          x.valid := true;
          x.tag := p.tag;
          addWrite(n, 3 + id, x);
          n.count[id] := COUNT_ONE;
          n.effect := EFFECT_SET;
          n.status := STATUS_DONE;
        end;
      end;
      if n.effect = EFFECT_SET then
        n.prefix := p.prefix;
        n.tag := p.tag;
        if watch.prefix = p.prefix then watch.renewed := true; end;
      end;

    case DELETE:
      if held(v, p.prefix) then
        removePrefix(n, v, p.prefix);
        n.status := STATUS_DONE;
      else
        n.status := STATUS_ABSENT;
      end;

    case AGE_DELETE:
      -- cancelled when the prefix was inserted or hit since the scrub read,
      -- which the read's clear and the insert's restart leave in the counter
      if held(v, p.prefix) & p.seenCount = 0 then
        assert !watch.renewed "aging delete removed a prefix renewed since its scrub read";
        removePrefix(n, v, p.prefix);
        n.report := true;
      end;
      scrub.phase := SCRUB_IDLE;
      endWatch();

    case WRITE_BACK:
      -- decided from the scrub read, which nothing may have changed since
      assert sameWord(p.data, ordered[p.word]) "write-back restores a word the update order has changed";
      n.writes[p.word] := true;
      n.word[p.word] := p.data;
      scrub.phase := SCRUB_IDLE;
    end;
  end;

  closeReader(0);
  entry[entryCount] := n;
  entryCount := entryCount + 1;
  retireHead();
end;

procedure decideReady();
begin
  while planCount > 0 & plan[0].phase = READY do
    decideHead();
  end;
end;

procedure scrubReturn();
begin
  if PREFIX_AGING & isRecord(scrub.word) & scrub.data.valid & scrub.count = 0 then
    assert scrub.prefix != 0 "valid record of an id with no prefix";
    scrub.phase := SCRUB_HOLD;
  elsif scrub.corrected then
    scrub.phase := SCRUB_HOLD;
    endWatch();
  else
    scrub.phase := SCRUB_IDLE;
    undefine scrub.word;
    undefine scrub.data;
    undefine scrub.count;
    undefine scrub.prefix;
    undefine scrub.corrected;
    endWatch();
  end;
end;

procedure deliver(st: Stage);
begin
  switch st.hole
  case PLAN_HOLE:
    if st.plan >= planCount then error "plan data for no plan"; end;
    if plan[st.plan].phase != PLAN_READ then error "plan data for a plan not reading"; end;
    plan[st.plan].phase := READY;
  case SCRUB_HOLE:
    if scrub.phase != SCRUB_READ then error "scrub data with no scrub read"; end;
    scrubReturn();
  case NO_HOLE, WRITE_HOLE:
  end;
end;

-- write holes, every word and counter taken at the hole's issue
procedure complete(e: EntryId);
begin
  alias n: entry[e] do
    if n.written then error "write hole for a written entry"; end;
    if n.number != 0 then
      if n.number != statusCount + 1 then error "status out of command order"; end;
      statusCount := n.number;
    end;
    for w: WordId do
      if n.writes[w] then table[w] := n.word[w]; end;
    end;
    for i: Id do
      switch n.count[i]
      case COUNT_ZERO: counts[i] := 0;
      case COUNT_ONE: counts[i] := 1;
      else
      end;
    end;
    switch n.effect
    case EFFECT_SET:
      ref[n.prefix].present := true;
      ref[n.prefix].tag := n.tag;
    case EFFECT_CLEAR:
      ref[n.prefix].present := false;
      ref[n.prefix].tag := 0;
    else
    end;
    if n.report then reports := reports + 1; end;
    n.written := true;
    for r: PlanId do n.owed[r] := !NAIVE_RETENTION & open[r]; end;
    undefine n.age;
    undefine n.effect;
    undefine n.prefix;
    undefine n.tag;
    undefine n.report;
    undefine n.status;
    undefine n.number;
    undefine n.count;
  end;
end;

function allWritten(): boolean;
begin
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written then return false; end;
    end;
  end;
  return true;
end;

-- prefix updates ahead of plan p that are undecided or unwritten
function pendingBefore(p: PlanId): 0..PLANS+ENTRIES;
var k: 0..PLANS+ENTRIES;
begin
  k := p;
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written then k := k + 1; end;
    end;
  end;
  return k;
end;

function planHoleAllowed(p: PlanId): boolean;
begin
  if plan[p].kind = AGE_DELETE & AGING_ORDERED then return pendingBefore(p) = 0; end;
  return pendingBefore(p) < 2;
end;

function updateHoleReady(): boolean;
begin
  if !allWritten() then return true; end;
  for p: PlanId do
    if p < planCount then
      if plan[p].phase = WAIT_PLAN_HOLE & planHoleAllowed(p) then return true; end;
    end;
  end;
  return false;
end;

function scrubAllowed(): boolean;
begin
  return scrub.phase = SCRUB_IDLE & scrubsLeft > 0 & !updateHoleReady()
         & (!SCRUB_WHEN_EMPTY | (planCount = 0 & allWritten()));
end;

-- hole issue: write hole, planning hole, scrub hole
procedure issueHole(wantScrub: boolean; w: WordId; corrected: boolean);
var e: 0..ENTRIES;
    done: boolean;
    walked: Binding;
    id: Id;
begin
  pipe[0].hole := NO_HOLE;
  undefine pipe[0].plan;

  e := 0;
  while e < entryCount & entry[e].written do e := e + 1; end;
  while e < entryCount & !entry[e].writes[0] & !entry[e].writes[1] & !entry[e].writes[2]
        & !entry[e].writes[3] & !entry[e].writes[4] do
    complete(e);
    e := e + 1;
  end;
  if e < entryCount then
    complete(e);
    pipe[0].hole := WRITE_HOLE;
    return;
  end;

  done := false;
  for p: PlanId do
    if p < planCount then
      if !done & plan[p].phase = WAIT_PLAN_HOLE & planHoleAllowed(p) then
        done := true;
        plan[p].seen := table;
        -- the lane's walk reads the counters of the record it reaches
        if plan[p].kind = AGE_DELETE & AGING_RECHECK then
          if held(table, plan[p].prefix) then
            plan[p].seenCount := counts[table[depthOf(plan[p].prefix)].pid];
          else
            plan[p].seenCount := 0;
          end;
        end;
        if plan[p].kind = AGE_DELETE then watch.hits := false; end;
        open[p] := true;
        plan[p].phase := PLAN_READ;
        pipe[0].hole := PLAN_HOLE;
        pipe[0].plan := p;
      end;
    end;
  end;
  if done then return; end;

  if wantScrub then
    scrub.phase := SCRUB_READ;
    scrub.word := w;
    scrub.data := table[w];
    scrub.corrected := corrected;
    scrub.count := 0;
    scrub.prefix := 0;
    if isRecord(w) & PREFIX_AGING then
      id := w - 3;
      -- the prefix of the id, from the planner's own memory
      scrub.prefix := keyOf[id];
      scrub.count := counts[id];
      counts[id] := 0;
      if table[w].valid & keyOf[id] != 0 then
        watch.prefix := keyOf[id];
        watch.hits := true;
        watch.renewed := false;
      end;
    end;
    scrubsLeft := scrubsLeft - 1;
    pipe[0].hole := SCRUB_HOLE;
  end;
end;

procedure startPlan(var q: Plan);
begin
  undefine q;
  q.age := 0;
end;

-- the raised command enters ahead of the fifo, which is held from the scrub
-- hole until then
procedure intake();
begin
  if scrub.phase = SCRUB_HOLD & planCount < PLANS & entryCount + planCount < ENTRIES
     & (HOLD_INTAKE | fifoCount = 0) then
    alias q: plan[planCount] do
      startPlan(q);
      q.number := 0;
      q.phase := WAIT_PLAN_HOLE;
      if PREFIX_AGING & isRecord(scrub.word) & scrub.data.valid & scrub.count = 0 then
        q.kind := AGE_DELETE;
        q.prefix := scrub.prefix;
        q.seenCount := scrub.count;
      else
        q.kind := WRITE_BACK;
        q.word := scrub.word;
        q.data := scrub.data;
      end;
    end;
    planCount := planCount + 1;
    scrub.phase := SCRUB_PLANNED;
    undefine scrub.word;
    undefine scrub.data;
    undefine scrub.count;
    undefine scrub.prefix;
    undefine scrub.corrected;
  end;

  if fifoCount > 0 & planCount < PLANS & entryCount + planCount < ENTRIES
     & !(HOLD_INTAKE & (scrub.phase = SCRUB_READ | scrub.phase = SCRUB_HOLD)) then
    alias q: plan[planCount] do
      startPlan(q);
      q.kind := fifo[0].kind;
      q.prefix := fifo[0].prefix;
      if q.kind = INSERT then q.tag := fifo[0].tag; end;
      q.number := fifo[0].number;
      q.phase := WAIT_PLAN_HOLE;
    end;
    planCount := planCount + 1;
    for i: FifoId do
      if i < FIFO_DEPTH - 1 then fifo[i] := fifo[i + 1]; end;
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifoCount := fifoCount - 1;
  end;
end;

function owes(e: EntryId): boolean;
begin
  for r: PlanId do
    if entry[e].owed[r] then return true; end;
  end;
  return false;
end;

-- a lookup that hits counts at its issue, after the hole of the same slot,
-- as the lanes count in issue order with the holes
procedure lookup(address: 0..1);
var b: Binding;
    p: PrefixOrNone;
begin
  p := 0;
  if address = 0 & held(table, 2) then p := 2;
  elsif held(table, 1) then p := 1;
  end;
  if p != 0 then
    lookupsLeft := lookupsLeft - 1;
    if lookupOf(table, p, b) then
      counts[table[depthOf(p)].pid] := 1;
      if watch.prefix = p & watch.hits then watch.renewed := true; end;
    end;
  end;
end;

-- one step is a hole slot; every ram access of a hole is taken at its issue
procedure tick(address: 0..2; wantScrub: boolean; w: WordId; corrected: boolean);
var last: Stage;
begin
  for p: PlanId do
    if p < planCount then
      if plan[p].age = VISIBILITY_BOUND then error "write hole later than the visibility bound"; end;
      plan[p].age := plan[p].age + 1;
    end;
  end;
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written then
        if entry[e].age = VISIBILITY_BOUND then error "write hole later than the visibility bound"; end;
        entry[e].age := entry[e].age + 1;
      end;
    end;
  end;

  last := pipe[LATENCY - 1];
  undefine pipe[LATENCY - 1];
  pipe[LATENCY - 1].hole := NO_HOLE;
  deliver(last);
  decideReady();

  for i := LATENCY - 1 to 1 by -1 do pipe[i] := pipe[i - 1]; end;
  undefine pipe[0];
  issueHole(wantScrub, w, corrected);
  if address != 2 then lookup(address); end;

  while entryCount > 0 & entry[0].written & !owes(0) do
    for i := 0 to ENTRIES - 2 do entry[i] := entry[i + 1]; end;
    undefine entry[ENTRIES - 1];
    entryCount := entryCount - 1;
  end;

  intake();
end;

-- start states: each prefix absent or held with tag 0, counters either way
ruleset h1: boolean do ruleset h2: boolean do ruleset c0: Count do ruleset c1: Count do
  startstate "preloaded trie"
  var x: Word;
      id: Id;
  begin
    for w: WordId do clearWord(table[w]); end;
    for d: Depth do nodeUsed[d] := false; end;
    nodeUsed[0] := true;
    for i: Id do
      idUsed[i] := false;
      keyOf[i] := 0;
    end;
    counts[0] := c0;
    counts[1] := c1;
    id := 0;
    if h1 | h2 then
      table[0].child := true;
      nodeUsed[1] := true;
    end;
    if h1 then
      table[1].pv := true;
      table[1].pid := id;
      idUsed[id] := true;
      keyOf[id] := 1;
      table[3 + id].valid := true;
      id := 1;
    end;
    if h2 then
      table[1].child := true;
      nodeUsed[2] := true;
      table[2].pv := true;
      table[2].pid := id;
      idUsed[id] := true;
      keyOf[id] := 2;
      table[3 + id].valid := true;
    end;
    ordered := table;
    ref[1].present := h1;
    ref[1].tag := 0;
    ref[2].present := h2;
    ref[2].tag := 0;

    undefine fifo;
    fifoCount := 0;
    undefine plan;
    planCount := 0;
    undefine entry;
    entryCount := 0;
    for r: PlanId do open[r] := false; end;
    for i: StageId do
      undefine pipe[i];
      pipe[i].hole := NO_HOLE;
    end;
    undefine scrub;
    scrub.phase := SCRUB_IDLE;
    commandsSent := 0;
    scrubsLeft := SCRUB_READS;
    lookupsLeft := LOOKUPS;
    statusCount := 0;
    reports := 0;
    endWatch();
  end;
end; end; end; end;

-- management cpu
ruleset p: Prefix do
  ruleset t: TagValue do
    rule "cpu insert"
      commandsSent < CPU_COMMANDS & fifoCount < FIFO_DEPTH
    ==>
    begin
      commandsSent := commandsSent + 1;
      fifo[fifoCount].kind := INSERT;
      fifo[fifoCount].prefix := p;
      fifo[fifoCount].tag := t;
      fifo[fifoCount].number := commandsSent;
      fifoCount := fifoCount + 1;
    end;
  end;

  rule "cpu delete"
    commandsSent < CPU_COMMANDS & fifoCount < FIFO_DEPTH
  ==>
  begin
    commandsSent := commandsSent + 1;
    fifo[fifoCount].kind := DELETE;
    fifo[fifoCount].prefix := p;
    undefine fifo[fifoCount].tag;
    fifo[fifoCount].number := commandsSent;
    fifoCount := fifoCount + 1;
  end;
end;

-- one hole slot, with a lookup of address 00 or 01 or none
ruleset address: 0..2 do
  rule "hole slot"
    address = 2 | lookupsLeft > 0
  ==>
  begin
    tick(address, false, 0, false);
  end;

  ruleset w: WordId do
    ruleset corrected: boolean do
      rule "hole slot with scrub"
        (address = 2 | lookupsLeft > 0) & scrubAllowed() & (SCRUB_CORRECTED | !corrected) & w >= SCRUB_FIRST
      ==>
      begin
        tick(address, true, w, corrected);
      end;
    end;
  end;
end;

-- data: every lookup of a prefix returns the tag of the update order as of the
-- last write hole
invariant "data"
  forall p: Prefix do
    ref[p].present = held(table, p)
    & (ref[p].present -> (table[3 + table[depthOf(p)].pid].valid
                          & table[3 + table[depthOf(p)].pid].tag = ref[p].tag))
  end;

-- ownership: a held prefix has its own id and record, and a free id has no
-- valid record
invariant "ownership"
  (held(table, 1) & held(table, 2) -> table[1].pid != table[2].pid)
  & forall i: Id do
    table[3 + i].valid -> ((held(table, 1) & table[1].pid = i) | (held(table, 2) & table[2].pid = i))
  end;
