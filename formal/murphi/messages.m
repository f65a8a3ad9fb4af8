const
  KEYS: 3;
  BUCKETS: 2;
  SLOTS: 4;
  HASH: 1;
  LATENCY: 2;
  RELOC_HOLES: 1;
  PLANS: 2;
  ENTRIES: 4;
  FIFO_DEPTH: 1;
  CPU_COMMANDS: 2;
  SCRUB_READS: 1;
  LOOKUPS: 1;
  VISIBILITY_BOUND: 3 * LATENCY + 2 * RELOC_HOLES - 1;

  NAIVE_RETENTION: false;
  NAIVE_AGING: false;
  NAIVE_HIT_DRAIN: false;
  NAIVE_COUNT_FORWARD: false;

  FLAGS: false;
  COUNT_WRITES: false;
  SCRUB_FLAG: true;
  AGING_PLAN_FLAG: true;

  SERIALIZED: false;
  SERIALIZE_SCRUB: true;

type
  KeyId: 0..KEYS;
  Key: 1..KEYS;
  TagValue: 0..1;
  Count: 0..1;
  SubId: 0..1;
  BucketId: 0..BUCKETS-1;
  SlotId: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  PlanId: 0..PLANS-1;
  ReaderId: 0..PLANS;
  EntryId: 0..ENTRIES-1;
  WriteId: 0..1;
  StageId: 0..LATENCY-1;
  FifoId: 0..FIFO_DEPTH-1;
  CommandNumber: 0..CPU_COMMANDS;
  Age: 0..VISIBILITY_BOUND;

  Word: record
    key: KeyId;
    tag: TagValue;
    flag: boolean;
  end;
  SlotWords: array[SlotId] of Word;
  SlotCounts: array[SlotId] of Count;

  Kind: enum { INSERT, DELETE, COUNT_WRITE, AGE_DELETE, WRITE_BACK };

  Command: record
    kind: Kind;
    key: Key;
    tag: TagValue;
    flag: boolean;
    number: CommandNumber;
  end;

  Phase: enum { WAIT_PLAN_HOLE, PLAN_READ, WAIT_RELOC_HOLE, RELOC_READ, READY };

  Plan: record
    kind: Kind;
    key: Key;
    tag: TagValue;
    flag: boolean;
    slot: SlotId;
    phase: Phase;
    relocating: boolean;
    relocHoles: 0..RELOC_HOLES;
    seen: SlotWords;
    seenHits: SlotCounts;
    number: CommandNumber;
    age: Age;
  end;

  CountAction: enum { COUNT_KEEP, COUNT_ZERO, COUNT_ONE, COUNT_COPY };

  Write: record
    slot: SlotId;
    word: Word;
    count: CountAction;
    from: SlotId;
    same: boolean;
    old: boolean;
  end;

  Effect: enum { EFFECT_NONE, EFFECT_SET, EFFECT_CLEAR, EFFECT_IDLE };
  Status: enum { STATUS_DONE, STATUS_FULL, STATUS_ABSENT, STATUS_NONE };

  Entry: record
    writes: 0..2;
    write: array[WriteId] of Write;
    move: boolean;
    written: boolean;
    owed: array[ReaderId] of boolean;
    drain: 0..LATENCY;
    effect: Effect;
    key: Key;
    tag: TagValue;
    flag: boolean;
    status: Status;
    number: CommandNumber;
    age: Age;
  end;

  HoleKind: enum { NO_HOLE, PLAN_HOLE, RELOC_HOLE, WRITE_HOLE, SCRUB_HOLE };

  Stage: record
    hole: HoleKind;
    plan: PlanId;
    last: boolean;
    hit: boolean;
    hitSlot: SlotId;
    hitKey: Key;
    hitGone: boolean;
  end;

  ScrubPhase: enum { SCRUB_IDLE, SCRUB_READ, SCRUB_HOLD, SCRUB_PLANNED };

  Scrub: record
    phase: ScrubPhase;
    slot: SlotId;
    word: Word;
    hits: Count;
    corrected: boolean;
  end;

  Binding: record
    present: boolean;
    tag: TagValue;
    flag: boolean;
  end;

  Watch: record
    key: KeyId;
    hits: boolean;
    renewed: boolean;
  end;

var
  table: SlotWords;
  hits: SlotCounts;

  fifo: array[FifoId] of Command;
  fifoCount: 0..FIFO_DEPTH;
  plan: array[PlanId] of Plan;
  planCount: 0..PLANS;
  entry: array[EntryId] of Entry;
  entryCount: 0..ENTRIES;
  open: array[ReaderId] of boolean;
  pipe: array[StageId] of Stage;
  scrub: Scrub;

  commandsSent: CommandNumber;
  scrubsLeft: 0..SCRUB_READS;
  lookupsLeft: 0..LOOKUPS;

  -- reference state, not hardware
  ref: array[Key] of Binding;
  ordered: array[Key] of Binding;
  statusCount: CommandNumber;
  watch: Watch;
  quarantined: 0..KEYS;

-- hashing
-- hash 0 puts every key on one pair of buckets, hash 1 gives each key its own
-- pair so one move always exists, hash 2 lets two keys share a pair
function bucketOf(k: Key; s: SubId): BucketId;
begin
  switch HASH
  case 0:
    return 0;
  case 1:
    if k = 1 then return 0; elsif k = 2 then return s; else return 1 - s; end;
  else
    if k = 3 & s = 1 then return 1; else return 0; end;
  end;
end;

function candidate(k: Key; s: SubId): SlotId;
begin
  return s * BUCKETS + bucketOf(k, s);
end;

function subOf(c: SlotId): SubId;
begin
  return c / BUCKETS;
end;

function slotOfKey(k: Key): SlotOrNone;
begin
  for c: SlotId do
    if table[c].key = k then return c; end;
  end;
  return SLOTS;
end;

function readerOf(p: PlanId): ReaderId;
begin
  return (plan[p].kind = WRITE_BACK | (NAIVE_COUNT_FORWARD & plan[p].kind = AGE_DELETE) ? PLANS : p);
end;

procedure setEmpty(var w: Word);
begin
  w.key := 0;
  undefine w.tag;
  w.flag := false;
end;

procedure setAbsent(var b: Binding);
begin
  b.present := false;
  undefine b.tag;
  undefine b.flag;
end;

-- the scrubber raises no aging delete for a quarantined word
function raisesAging(): boolean;
begin
  return scrub.word.key != 0 & scrub.hits = 0 & !(SCRUB_FLAG & scrub.word.flag);
end;

-- tracker forwarding
-- a plan sees every entry not yet written and every entry written after its
-- first read, in update order.  a write-back's read is the scrub read.
procedure buildView(p: PlanId; var v: SlotWords; var vh: SlotCounts);
var r: ReaderId;
begin
  r := readerOf(p);
  v := plan[p].seen;
  vh := plan[p].seenHits;
  for e: EntryId do
    if e < entryCount & !SERIALIZED then
      if !entry[e].written | entry[e].owed[r] then
        for w: WriteId do
          if w < entry[e].writes then
            alias x: entry[e].write[w] do
              switch x.count
              case COUNT_ZERO: vh[x.slot] := 0;
              case COUNT_ONE: vh[x.slot] := 1;
              case COUNT_COPY:
                if isundefined(vh[x.from]) then undefine vh[x.slot];
                else vh[x.slot] := vh[x.from]; end;
              else
              end;
              v[x.slot] := x.word;
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure closeReader(r: ReaderId);
begin
  open[r] := false;
  for e: EntryId do
    if e < entryCount then
      entry[e].owed[r] := false;
    end;
  end;
end;

procedure newEntry(var n: Entry; p: PlanId);
begin
  undefine n;
  n.writes := 0;
  n.move := false;
  n.written := false;
  for r: ReaderId do n.owed[r] := false; end;
  n.effect := EFFECT_NONE;
  if plan[p].kind != WRITE_BACK then n.key := plan[p].key; end;
  n.status := STATUS_NONE;
  n.number := plan[p].number;
  n.age := plan[p].age;
end;

-- old is the flag of the replaced word as the plan sees it, for the quarantined count
procedure addWrite(var n: Entry; c: SlotId; w: Word; a: CountAction; from: SlotId; same: boolean; old: boolean);
begin
  alias x: n.write[n.writes] do
    x.slot := c;
    x.word := w;
    x.count := a;
    if a = COUNT_COPY then x.from := from; end;
    x.same := same;
    x.old := old;
  end;
  n.writes := n.writes + 1;
end;

-- planner
-- plans are decided in update order, so only the oldest plan decides
procedure retireHead();
begin
  for i := 0 to PLANS - 2 do
    plan[i] := plan[i + 1];
    open[i] := open[i + 1];
    for e: EntryId do
      if e < entryCount then
        entry[e].owed[i] := entry[e].owed[i + 1];
      end;
    end;
  end;
  undefine plan[PLANS - 1];
  open[PLANS - 1] := false;
  for e: EntryId do
    if e < entryCount then
      entry[e].owed[PLANS - 1] := false;
    end;
  end;
  for i: StageId do
    if pipe[i].hole = PLAN_HOLE | pipe[i].hole = RELOC_HOLE then
      assert pipe[i].plan != 0 "retired plan still has reads in flight";
      pipe[i].plan := pipe[i].plan - 1;
    end;
  end;
  planCount := planCount - 1;
end;

function forwardedTo(c: SlotId): boolean;
begin
  if SERIALIZED then return false; end;
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written | entry[e].owed[PLANS] then
        for w: WriteId do
          if w < entry[e].writes then
            if entry[e].write[w].slot = c then return true; end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure decideHead();
var v: SlotWords;
    vh: SlotCounts;
    n: Entry;
    found: SlotOrNone;
    free: SlotOrNone;
    c: SlotId;
    o: SlotId;
    w: Word;
    moved: boolean;
begin
  buildView(0, v, vh);
  newEntry(n, 0);
  alias p: plan[0] do
    found := SLOTS;
    free := SLOTS;
    if p.kind != WRITE_BACK then
      for s: SubId do
        c := candidate(p.key, s);
        if v[c].key = p.key then
          found := c;
        elsif v[c].key = 0 & free = SLOTS then
          free := c;
        end;
      end;
    end;

    switch p.kind
    case INSERT:
      w.key := p.key;
      w.tag := p.tag;
      w.flag := p.flag;
      if found != SLOTS then
        assert ordered[p.key].present "insert found a binding the update order does not hold";
        addWrite(n, found, w, (NAIVE_AGING ? COUNT_KEEP : COUNT_ONE), 0, true, v[found].flag);
        n.effect := EFFECT_SET;
        n.status := STATUS_DONE;
      elsif free != SLOTS then
        assert !ordered[p.key].present "insert missed a binding the update order holds";
        addWrite(n, free, w, (NAIVE_AGING ? COUNT_ZERO : COUNT_ONE), 0, false, v[free].flag);
        n.effect := EFFECT_SET;
        n.status := STATUS_DONE;
      elsif !p.relocating then
        -- every candidate is full: read the residents' other buckets first
        p.phase := WAIT_RELOC_HOLE;
        p.relocHoles := 0;
        return;
      else
        moved := false;
        for s: SubId do
          c := candidate(p.key, s);
          o := candidate(v[c].key, 1 - s);
          if !moved & v[o].key = 0 then
            moved := true;
            addWrite(n, o, v[c], COUNT_COPY, c, false, v[o].flag);
            addWrite(n, c, w, (NAIVE_AGING ? COUNT_ZERO : COUNT_ONE), 0, false, v[c].flag);
            n.move := true;
          end;
        end;
        if moved then
          n.effect := EFFECT_SET;
          n.status := STATUS_DONE;
        else
          n.status := STATUS_FULL;
        end;
      end;
      if n.effect = EFFECT_SET then
        n.tag := p.tag;
        n.flag := p.flag;
        if watch.key = p.key then watch.renewed := true; end;
        ordered[p.key].present := true;
        ordered[p.key].tag := p.tag;
        ordered[p.key].flag := p.flag;
      end;

    case DELETE:
      if found != SLOTS then
        assert ordered[p.key].present "delete found a binding the update order does not hold";
        setEmpty(w);
        addWrite(n, found, w, COUNT_ZERO, 0, false, v[found].flag);
        n.effect := EFFECT_CLEAR;
        n.status := STATUS_DONE;
        setAbsent(ordered[p.key]);
      else
        assert !ordered[p.key].present "delete missed a binding the update order holds";
        n.status := STATUS_ABSENT;
      end;

    case COUNT_WRITE:
      -- hit counts written 0: the word is written unchanged with its counters
      if found != SLOTS then
        addWrite(n, found, v[found], COUNT_ZERO, 0, true, v[found].flag);
        n.effect := EFFECT_IDLE;
        n.status := STATUS_DONE;
      else
        n.status := STATUS_ABSENT;
      end;

    case AGE_DELETE:
      -- cancelled when the binding was inserted or hit since the scrub read,
      -- which the scrub read's clear and the insert's restart leave in the counter
      -- and when its own read finds the flag, which an insert may have set since
      if found != SLOTS & (NAIVE_AGING | vh[found] = 0) & !(AGING_PLAN_FLAG & v[found].flag) then
        assert !ordered[p.key].flag "aging delete removed a quarantined binding";
        assert !watch.renewed "aging delete removed a binding renewed since its scrub read";
        setEmpty(w);
        addWrite(n, found, w, COUNT_ZERO, 0, false, v[found].flag);
        n.effect := EFFECT_CLEAR;
        setAbsent(ordered[p.key]);
      end;
      scrub.phase := SCRUB_IDLE;
      watch.key := 0;
      undefine watch.hits;
      undefine watch.renewed;

    case WRITE_BACK:
      -- any forwarded write to the slot is newer than the scrubbed word
      if !forwardedTo(p.slot) then
        addWrite(n, p.slot, p.seen[p.slot], COUNT_KEEP, 0, true, p.seen[p.slot].flag);
      end;
      scrub.phase := SCRUB_IDLE;
    end;
  end;

  closeReader(0);
  if plan[0].number = 0 then closeReader(PLANS); end;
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

-- read data and hits leaving the pipeline
procedure deliverHit(st: Stage);
var target: SlotId;
    live: boolean;
    k: SlotOrNone;
begin
  target := st.hitSlot;
  live := true;
  for e: EntryId do
    if e < entryCount then
      if live & entry[e].written & entry[e].drain >= 1 then
        if entry[e].move & entry[e].write[1].slot = target then
          target := entry[e].write[0].slot;
        else
          for w: WriteId do
            if w < entry[e].writes then
              if entry[e].write[w].slot = target & !entry[e].write[w].same then
                live := false;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  k := slotOfKey(st.hitKey);
  if st.hitGone then
    assert !live "hit credited to a binding that was deleted";
  else
    assert live & k = target "hit lost or credited to another binding";
    if watch.key = st.hitKey & watch.hits then watch.renewed := true; end;
  end;
  if live then hits[target] := 1; end;
end;

procedure scrubReturn();
begin
  if raisesAging() then
    if !NAIVE_COUNT_FORWARD then closeReader(PLANS); end;
    scrub.phase := SCRUB_HOLD;
  elsif scrub.corrected then
    scrub.phase := SCRUB_HOLD;
  else
    closeReader(PLANS);
    scrub.phase := SCRUB_IDLE;
    watch.key := 0;
    undefine watch.hits;
    undefine watch.renewed;
  end;
end;

procedure deliver(st: Stage);
begin
  if st.hit then deliverHit(st); end;
  switch st.hole
  case PLAN_HOLE:
    if st.plan >= planCount then error "plan data for no plan"; end;
    if plan[st.plan].phase != PLAN_READ then error "plan data for a plan not reading"; end;
    plan[st.plan].phase := READY;
  case RELOC_HOLE:
    if st.plan >= planCount then error "relocation data for no plan"; end;
    if st.last then
      if plan[st.plan].phase != RELOC_READ then error "relocation data for a plan not reading"; end;
      plan[st.plan].phase := READY;
      plan[st.plan].relocating := true;
    elsif plan[st.plan].phase != WAIT_RELOC_HOLE & plan[st.plan].phase != RELOC_READ then
      error "relocation data for a plan not reading";
    end;
  case SCRUB_HOLE:
    if scrub.phase != SCRUB_READ then error "scrub data with no scrub read"; end;
    scrubReturn();
  case NO_HOLE, WRITE_HOLE:
  end;
end;

-- write holes
procedure complete(e: EntryId);
begin
  alias n: entry[e] do
    if n.written then error "write hole for a written entry"; end;
    if n.number != 0 then
      if n.number != statusCount + 1 then error "status out of command order"; end;
      statusCount := n.number;
    end;
    switch n.effect
    case EFFECT_SET:
      ref[n.key].present := true;
      ref[n.key].tag := n.tag;
      ref[n.key].flag := n.flag;
      if watch.key = n.key then watch.renewed := true; end;
    case EFFECT_CLEAR:
      setAbsent(ref[n.key]);
      for i: StageId do
        if pipe[i].hit & pipe[i].hitKey = n.key then pipe[i].hitGone := true; end;
      end;
    case EFFECT_IDLE:
      -- the cpu has declared the binding idle, so hits before this hole no longer count
      if watch.key = n.key then watch.renewed := false; end;
    else
    end;
    n.written := true;
    n.drain := (NAIVE_HIT_DRAIN | n.writes = 0 ? 0 : LATENCY);
    for r: ReaderId do
      n.owed[r] := !NAIVE_RETENTION & open[r];
    end;
    undefine n.age;
    undefine n.effect;
    undefine n.key;
    undefine n.tag;
    undefine n.flag;
    undefine n.status;
    undefine n.number;
  end;
end;

procedure applyWrites(e: EntryId);
begin
  for w: WriteId do
    if w < entry[e].writes then
      alias x: entry[e].write[w] do
        switch x.count
        case COUNT_ZERO: hits[x.slot] := 0;
        case COUNT_ONE: hits[x.slot] := 1;
        case COUNT_COPY: hits[x.slot] := hits[x.from];
        else
        end;
        if x.word.flag & !x.old then quarantined := quarantined + 1; end;
        if !x.word.flag & x.old then quarantined := quarantined - 1; end;
        table[x.slot] := x.word;
      end;
    end;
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

-- hole issue
-- priority: write hole, relocation hole, planning hole, scrub hole
procedure issueHole(wantScrub: boolean; scrubSlot: SlotId; scrubError: boolean);
var e: 0..ENTRIES;
    v: SlotWords;
    vh: SlotCounts;
    c: SlotId;
    o: SlotId;
    done: boolean;
begin
  pipe[0].hole := NO_HOLE;
  undefine pipe[0].plan;

  e := 0;
  while e < entryCount & entry[e].written do e := e + 1; end;
  while e < entryCount & entry[e].writes = 0 do
    complete(e);
    e := e + 1;
  end;
  if e < entryCount then
    applyWrites(e);
    complete(e);
    pipe[0].hole := WRITE_HOLE;
    return;
  end;

  done := false;
  for p: PlanId do
    if p < planCount then
      if !done & plan[p].phase = WAIT_RELOC_HOLE then
        done := true;
        buildView(p, v, vh);
        for s: SubId do
          if s % RELOC_HOLES = plan[p].relocHoles then
            c := candidate(plan[p].key, s);
            o := candidate(v[c].key, 1 - s);
            plan[p].seen[o] := table[o];
          end;
        end;
        plan[p].relocHoles := plan[p].relocHoles + 1;
        pipe[0].hole := RELOC_HOLE;
        pipe[0].plan := p;
        pipe[0].last := plan[p].relocHoles = RELOC_HOLES;
        if pipe[0].last then
          plan[p].phase := RELOC_READ;
          undefine plan[p].relocHoles;
        end;
      end;
    end;
  end;
  if done then return; end;

  for p: PlanId do
    if p < planCount then
      if !done & plan[p].phase = WAIT_PLAN_HOLE & (!SERIALIZED | (p = 0 & allWritten())) then
        done := true;
        for s: SubId do
          c := candidate(plan[p].key, s);
          plan[p].seen[c] := table[c];
          if plan[p].kind = AGE_DELETE then plan[p].seenHits[c] := hits[c]; end;
        end;
        open[p] := true;
        if plan[p].kind = AGE_DELETE then watch.hits := false; end;
        plan[p].phase := PLAN_READ;
        pipe[0].hole := PLAN_HOLE;
        pipe[0].plan := p;
      end;
    end;
  end;
  if done then return; end;

  if wantScrub then
    -- the scrub read clears the hit counter, so later hits set it again
    scrub.phase := SCRUB_READ;
    scrub.slot := scrubSlot;
    scrub.word := table[scrubSlot];
    scrub.hits := hits[scrubSlot];
    scrub.corrected := scrubError;
    hits[scrubSlot] := 0;
    open[PLANS] := true;
    scrubsLeft := scrubsLeft - 1;
    if table[scrubSlot].key != 0 then
      watch.key := table[scrubSlot].key;
      watch.hits := true;
      watch.renewed := false;
    end;
    pipe[0].hole := SCRUB_HOLE;
  end;
end;

-- a serialized planner treats the scrub read as a planning hole of its own:
-- it waits for an empty planner and holds the command fifo until its plan is in
function scrubAllowed(): boolean;
begin
  return !SERIALIZED | !SERIALIZE_SCRUB | (planCount = 0 & allWritten());
end;

function updateHoleReady(): boolean;
begin
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written then return true; end;
    end;
  end;
  for p: PlanId do
    if p < planCount then
      if plan[p].phase = WAIT_RELOC_HOLE | plan[p].phase = WAIT_PLAN_HOLE then return true; end;
    end;
  end;
  return false;
end;

-- planner intake
procedure startPlan(var q: Plan);
begin
  undefine q;
  q.relocating := false;
  q.age := 0;
end;

procedure intake();
begin
  if scrub.phase = SCRUB_HOLD & planCount < PLANS & entryCount + planCount < ENTRIES then
    alias q: plan[planCount] do
      startPlan(q);
      q.number := 0;
      if raisesAging() then
        q.kind := AGE_DELETE;
        q.key := scrub.word.key;
        q.phase := WAIT_PLAN_HOLE;
      else
        q.kind := WRITE_BACK;
        q.slot := scrub.slot;
        q.seen[scrub.slot] := scrub.word;
        q.phase := READY;
        watch.key := 0;
        undefine watch.hits;
        undefine watch.renewed;
      end;
    end;
    planCount := planCount + 1;
    scrub.phase := SCRUB_PLANNED;
    undefine scrub.slot;
    undefine scrub.word;
    undefine scrub.hits;
    undefine scrub.corrected;
  end;

  if fifoCount > 0 & planCount < PLANS & entryCount + planCount < ENTRIES
     & !(SERIALIZED & SERIALIZE_SCRUB & (scrub.phase = SCRUB_READ | scrub.phase = SCRUB_HOLD)) then
    alias q: plan[planCount] do
      startPlan(q);
      q.kind := fifo[0].kind;
      q.key := fifo[0].key;
      if q.kind = INSERT then
        q.tag := fifo[0].tag;
        q.flag := fifo[0].flag;
      end;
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
  for r: ReaderId do
    if entry[e].owed[r] then return true; end;
  end;
  return false;
end;

-- one step is a hole slot of ten core cycles.  a hole's ram accesses are all
-- taken at its issue, which pipeline.m justifies stage by stage.
procedure tick(lookup: KeyId; wantScrub: boolean; scrubSlot: SlotId; scrubError: boolean);
var last: Stage;
    k: SlotOrNone;
begin
  -- bounded response: every plan is written within the bound, so a stuck
  -- planner or tracker fails here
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
  pipe[LATENCY - 1].hit := false;
  deliver(last);
  decideReady();

  for i := LATENCY - 1 to 1 by -1 do pipe[i] := pipe[i - 1]; end;
  undefine pipe[0];
  pipe[0].hit := false;
  issueHole(wantScrub, scrubSlot, scrubError);

  -- a hitting lookup issued after the hole; misses leave no state
  if lookup != 0 then k := slotOfKey(lookup); else k := SLOTS; end;
  if k != SLOTS then
    lookupsLeft := lookupsLeft - 1;
    pipe[0].hit := true;
    pipe[0].hitSlot := k;
    pipe[0].hitKey := lookup;
    pipe[0].hitGone := false;
  end;

  for e: EntryId do
    if e < entryCount then
      if entry[e].written & entry[e].drain > 0 then entry[e].drain := entry[e].drain - 1; end;
    end;
  end;
  while entryCount > 0 & entry[0].written & entry[0].drain = 0 & !owes(0) do
    for i := 0 to ENTRIES - 2 do entry[i] := entry[i + 1]; end;
    undefine entry[ENTRIES - 1];
    entryCount := entryCount - 1;
  end;

  intake();
end;

-- start states: any legal placement of the keys, at most one of them
-- quarantined, every counter idle
ruleset p1: 0..2 do ruleset p2: 0..2 do ruleset p3: 0..2 do ruleset marked: KeyId do
  startstate "preloaded table"
  var place: array[Key] of 0..2;
      c: SlotId;
  begin
    place[1] := p1;
    place[2] := p2;
    place[3] := p3;
    for s: SlotId do
      setEmpty(table[s]);
      hits[s] := 0;
    end;
    quarantined := 0;
    for k: Key do
      setAbsent(ref[k]);
      if place[k] != 0 then
        c := candidate(k, place[k] - 1);
        if table[c].key = 0 then
          table[c].key := k;
          table[c].tag := 0;
          table[c].flag := FLAGS & k = marked;
          ref[k].present := true;
          ref[k].tag := 0;
          ref[k].flag := table[c].flag;
          if table[c].flag then quarantined := 1; end;
        end;
      end;
    end;
    ordered := ref;

    undefine fifo;
    fifoCount := 0;
    undefine plan;
    planCount := 0;
    undefine entry;
    entryCount := 0;
    for r: ReaderId do open[r] := false; end;
    for i: StageId do
      undefine pipe[i];
      pipe[i].hole := NO_HOLE;
      pipe[i].hit := false;
    end;
    undefine scrub;
    scrub.phase := SCRUB_IDLE;
    commandsSent := 0;
    scrubsLeft := SCRUB_READS;
    lookupsLeft := LOOKUPS;
    statusCount := 0;
    watch.key := 0;
    undefine watch.hits;
    undefine watch.renewed;
  end;
end; end; end; end;

-- management cpu
ruleset k: Key do
  ruleset t: TagValue do ruleset f: boolean do
    rule "cpu insert"
      (FLAGS | !f) & commandsSent < CPU_COMMANDS & fifoCount < FIFO_DEPTH
    ==>
    begin
      commandsSent := commandsSent + 1;
      fifo[fifoCount].kind := INSERT;
      fifo[fifoCount].key := k;
      fifo[fifoCount].tag := t;
      fifo[fifoCount].flag := f;
      fifo[fifoCount].number := commandsSent;
      fifoCount := fifoCount + 1;
    end;
  end; end;

  rule "cpu hit count write of 0"
    COUNT_WRITES & commandsSent < CPU_COMMANDS & fifoCount < FIFO_DEPTH
  ==>
  begin
    commandsSent := commandsSent + 1;
    fifo[fifoCount].kind := COUNT_WRITE;
    fifo[fifoCount].key := k;
    undefine fifo[fifoCount].tag;
    undefine fifo[fifoCount].flag;
    fifo[fifoCount].number := commandsSent;
    fifoCount := fifoCount + 1;
  end;

  rule "cpu delete"
    commandsSent < CPU_COMMANDS & fifoCount < FIFO_DEPTH
  ==>
  begin
    commandsSent := commandsSent + 1;
    fifo[fifoCount].kind := DELETE;
    fifo[fifoCount].key := k;
    undefine fifo[fifoCount].tag;
    undefine fifo[fifoCount].flag;
    fifo[fifoCount].number := commandsSent;
    fifoCount := fifoCount + 1;
  end;
end;

-- one hole slot
ruleset lookup: KeyId do
  rule "hole slot"
    lookup = 0 | (slotOfKey(lookup) != SLOTS & lookupsLeft > 0)
  ==>
  begin
    tick(lookup, false, 0, false);
  end;

  ruleset c: SlotId do
    ruleset bad: boolean do
      rule "hole slot with scrub"
        (lookup = 0 | (slotOfKey(lookup) != SLOTS & lookupsLeft > 0))
        & scrub.phase = SCRUB_IDLE & scrubsLeft > 0 & !updateHoleReady() & scrubAllowed()
      ==>
      begin
        tick(lookup, true, c, bad);
      end;
    end;
  end;
end;

function flaggedHeld(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for c: SlotId do
    if table[c].key != 0 & table[c].flag then n := n + 1; end;
  end;
  return n;
end;

-- ownership: a key is held in at most one slot, and only in a candidate slot
invariant "ownership"
  forall a: SlotId do forall b: SlotId do
    (a != b & table[a].key != 0) -> table[a].key != table[b].key
  end end
  & forall c: SlotId do
    table[c].key != 0 -> candidate(table[c].key, subOf(c)) = c
  end;

-- data: between holes every lookup returns the tag of the update order as of
-- the last write hole
invariant "data"
  forall k: Key do
    (ref[k].present -> (slotOfKey(k) != SLOTS & table[slotOfKey(k)].tag = ref[k].tag
                        & table[slotOfKey(k)].flag = ref[k].flag))
    & (!ref[k].present -> slotOfKey(k) = SLOTS)
  end;

-- quarantined count: every write hole's change, taken from the words it
-- replaced, adds up to the flagged bindings held
invariant "quarantined count"
  quarantined = flaggedHeld();
