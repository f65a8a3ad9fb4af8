const
  KEYS: 3;
  BUCKETS: 2;
  SLOTS: 4;
  HASH: 1;
  STAGES: 6;
  HOLE_GAP: 2;
  PLANS: 2;
  ENTRIES: 4;
  FIFO_DEPTH: 1;
  COMMANDS: 2;
  HOLE_DELAY: 1;
  VISIBILITY_BOUND: 3 * STAGES + 3 + 3 * HOLE_DELAY;

  PORT_STAGE: 1;
  VLAN_STAGE: 1;
  ROOT_STAGE: 1;
  INNER_STAGE: 2;
  LEAF_STAGE: 3;
  RECORD_STAGE: 4;

  PREFIXES: 3;
  IDS: 2;

  TABLE_UPDATES: true;
  MAC_UPDATES: true;
  PREFIX_UPDATES: true;

  NAIVE_RETENTION: false;
  WRITE_AT_ISSUE: false;
  SPLIT_MOVE: false;
  NAIVE_SLOT: false;

  FLAGS: false;
  MARKED: KEYS;
  NAIVE_FLAG_FORWARD: false;

type
  KeyId: 0..KEYS;
  Key: 1..KEYS;
  TagValue: 0..1;
  SubId: 0..1;
  BucketId: 0..BUCKETS-1;
  SlotId: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  Bit: 0..1;
  Depth: 1..2;
  PrefixId: 0..PREFIXES-1;
  Address: 0..2;
  RecordId: 0..IDS-1;
  IdOrNone: 0..IDS;
  StageId: 0..STAGES-1;
  PlanId: 0..PLANS-1;
  EntryId: 0..ENTRIES-1;
  FifoId: 0..FIFO_DEPTH-1;
  CommandNumber: 0..COMMANDS;
  Age: 0..VISIBILITY_BOUND;
  Gap: 0..HOLE_GAP-1;

  Word: record
    key: KeyId;
    tag: TagValue;
    flag: boolean;
  end;
  SlotWords: array[SlotId] of Word;

  -- one trie node per depth below the root, so a child pointer is a valid bit
  Root: record
    child: array[Bit] of boolean;
  end;
  Inner: record
    child: array[Bit] of boolean;
    prefix: IdOrNone;
  end;
  Leaf: record
    prefix: IdOrNone;
  end;

  Kind: enum { PORT_WRITE, VLAN_WRITE, MAC_INSERT, MAC_DELETE, PREFIX_INSERT, PREFIX_DELETE };

  Command: record
    kind: Kind;
    key: Key;
    prefix: PrefixId;
    tag: TagValue;
    flag: boolean;
    number: CommandNumber;
  end;

  Phase: enum { WAIT_PLAN_HOLE, PLAN_READ, WAIT_RELOC_HOLE, RELOC_READ, READY };

  Plan: record
    command: Command;
    phase: Phase;
    relocating: boolean;
    seen: SlotWords;
    root: Root;
    inner: Inner;
    leaf: Leaf;
    age: Age;
  end;

  MacWrite: record
    slot: SlotId;
    word: Word;
  end;

  Effect: enum { EFFECT_NONE, EFFECT_SET, EFFECT_CLEAR };

  Entry: record
    macWrites: 0..2;
    mac: array[0..1] of MacWrite;
    port: boolean;
    vlan: boolean;
    tableTag: TagValue;
    rootWrite: boolean;
    root: Root;
    innerWrite: boolean;
    inner: Inner;
    leafWrite: boolean;
    leaf: Leaf;
    recordWrite: boolean;
    recordId: RecordId;
    recordTag: TagValue;
    written: boolean;
    passing: boolean;
    owed: array[PlanId] of boolean;
    effect: Effect;
    command: Command;
    age: Age;
  end;

  ItemKind: enum { EMPTY, PLAN_HOLE, RELOC_HOLE, WRITE_HOLE, OBSERVED };

  Item: record
    kind: ItemKind;
    plan: PlanId;
    entry: EntryId;
  end;

  Binding: record
    present: boolean;
    tag: TagValue;
    flag: boolean;
  end;

  ObserverState: enum { OBSERVER_WAITING, OBSERVER_FLYING, OBSERVER_DONE };

  Observer: record
    state: ObserverState;
    key: Key;
    address: Address;
    port: TagValue;
    vlan: TagValue;
    mac: Binding;
    match: Binding;
    hits: 0..2;
    hitTag: TagValue;
    hitFlag: boolean;
    path: boolean;
    best: IdOrNone;
  end;

var
  portTable: array[Bit] of TagValue;
  vlanTable: TagValue;
  macTable: SlotWords;
  rootNode: Root;
  innerNode: Inner;
  leafNode: Leaf;
  records: array[RecordId] of TagValue;

  innerFree: boolean;
  leafFree: boolean;
  idFree: array[RecordId] of boolean;

  fifo: array[FifoId] of Command;
  fifoCount: 0..FIFO_DEPTH;
  plan: array[PlanId] of Plan;
  planCount: 0..PLANS;
  entry: array[EntryId] of Entry;
  entryCount: 0..ENTRIES;
  open: array[PlanId] of boolean;
  pipe: array[StageId] of Item;
  sinceHole: Gap;
  chosen: Item;
  observer: Observer;
  commandsSent: CommandNumber;

  -- reference state, not hardware
  refPort: TagValue;
  refVlan: TagValue;
  refMac: array[Key] of Binding;
  refPrefix: array[PrefixId] of Binding;
  statusCount: CommandNumber;

-- hashing as in messages.m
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

function macStage(s: SubId): StageId;
begin
  return 2 + s;
end;

-- prefixes: 0 is 00/2, 1 is 10/2, 2 is 0/1
function prefixLength(p: PrefixId): Depth;
begin
  return (p = 2 ? 1 : 2);
end;

function prefixBit(p: PrefixId; d: Depth): Bit;
begin
  return (d = 1 & p = 1 ? 1 : 0);
end;

function addressBit(a: Address; d: Depth): Bit;
begin
  return (d = 1 ? a / 2 : a % 2);
end;

function longestMatch(a: Address): Binding;
var b: Binding;
begin
  b.present := false;
  for p: PrefixId do
    if refPrefix[p].present & prefixBit(p, 1) = addressBit(a, 1)
       & (prefixLength(p) = 1 | prefixBit(p, 2) = addressBit(a, 2))
       & (!b.present | prefixLength(p) = 2) then
      b := refPrefix[p];
    end;
  end;
  return b;
end;

function macWordFor(k: Key): SlotOrNone;
begin
  for c: SlotId do
    if macTable[c].key = k then return c; end;
  end;
  return SLOTS;
end;

-- tracker forwarding, as in messages.m
procedure buildView(p: PlanId; var v: SlotWords; var r: Root; var n: Inner; var l: Leaf);
begin
  v := plan[p].seen;
  r := plan[p].root;
  n := plan[p].inner;
  l := plan[p].leaf;
  for e: EntryId do
    if e < entryCount then
      if !entry[e].written | entry[e].owed[p] then
        for w: 0..1 do
          if w < entry[e].macWrites then
            alias x: entry[e].mac[w] do
              if NAIVE_FLAG_FORWARD & !isundefined(v[x.slot].key) then
                -- tag forwarded, flag left as the slot was read
                if v[x.slot].key = x.word.key & x.word.key != 0 then
                  v[x.slot].tag := x.word.tag;
                else
                  v[x.slot] := x.word;
                  v[x.slot].flag := false;
                end;
              else
                v[x.slot] := x.word;
              end;
            end;
          end;
        end;
        if entry[e].rootWrite then r := entry[e].root; end;
        if entry[e].innerWrite then n := entry[e].inner; end;
        if entry[e].leafWrite then l := entry[e].leaf; end;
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

procedure clearEntry(var n: Entry; p: PlanId);
begin
  undefine n;
  n.macWrites := 0;
  n.port := false;
  n.vlan := false;
  n.rootWrite := false;
  n.innerWrite := false;
  n.leafWrite := false;
  n.recordWrite := false;
  n.written := false;
  n.passing := false;
  for r: PlanId do n.owed[r] := false; end;
  n.effect := EFFECT_NONE;
  n.command := plan[p].command;
  n.age := plan[p].age;
end;

procedure addMac(var n: Entry; c: SlotId; w: Word);
begin
  n.mac[n.macWrites].slot := c;
  n.mac[n.macWrites].word := w;
  n.macWrites := n.macWrites + 1;
end;

procedure appendEntry(n: Entry);
begin
  assert entryCount < ENTRIES "tracker overflow";
  entry[entryCount] := n;
  entryCount := entryCount + 1;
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
    if pipe[i].kind = PLAN_HOLE | pipe[i].kind = RELOC_HOLE then
      assert pipe[i].plan != 0 "retired plan still has reads in flight";
      pipe[i].plan := pipe[i].plan - 1;
    end;
  end;
  if !NAIVE_SLOT & (chosen.kind = PLAN_HOLE | chosen.kind = RELOC_HOLE) then
    assert chosen.plan != 0 "retired plan has a hole chosen";
    chosen.plan := chosen.plan - 1;
  end;
  planCount := planCount - 1;
end;

-- decisions
procedure decideMac(var n: Entry; var second: Entry; var split: boolean; v: SlotWords): boolean;
var found: SlotOrNone;
    free: SlotOrNone;
    c: SlotId;
    o: SlotId;
    w: Word;
    moved: boolean;
begin
  alias q: plan[0].command do
    found := SLOTS;
    free := SLOTS;
    for s: SubId do
      c := candidate(q.key, s);
      if v[c].key = q.key then
        found := c;
      elsif v[c].key = 0 & free = SLOTS then
        free := c;
      end;
    end;

    if q.kind = MAC_DELETE then
      if found != SLOTS then
        w.key := 0;
        undefine w.tag;
        w.flag := false;
        addMac(n, found, w);
        n.effect := EFFECT_CLEAR;
      end;
      return true;
    end;

    w.key := q.key;
    w.tag := q.tag;
    w.flag := q.flag;
    if found != SLOTS then
      addMac(n, found, w);
      n.effect := EFFECT_SET;
    elsif free != SLOTS then
      addMac(n, free, w);
      n.effect := EFFECT_SET;
    elsif !plan[0].relocating then
      plan[0].phase := WAIT_RELOC_HOLE;
      return false;
    else
      moved := false;
      for s: SubId do
        c := candidate(q.key, s);
        o := candidate(v[c].key, 1 - s);
        if !moved & v[o].key = 0 then
          moved := true;
          if SPLIT_MOVE then
            -- resident copied in a hole of its own ahead of the insert
            split := true;
            addMac(second, o, v[c]);
          else
            addMac(n, o, v[c]);
          end;
          addMac(n, c, w);
          n.effect := EFFECT_SET;
        end;
      end;
    end;
  end;
  return true;
end;

procedure decidePrefix(var n: Entry; r: Root; i: Inner; l: Leaf);
var b1: Bit;
    b2: Bit;
    id: IdOrNone;
    haveInner: boolean;
    haveLeaf: boolean;
begin
  alias q: plan[0].command do
    b1 := prefixBit(q.prefix, 1);
    b2 := prefixBit(q.prefix, 2);
    haveInner := r.child[b1];
    haveLeaf := haveInner & prefixLength(q.prefix) = 2 & i.child[b2];
    id := IDS;
    if prefixLength(q.prefix) = 1 & haveInner then id := i.prefix; end;
    if haveLeaf then id := l.prefix; end;

    if q.kind = PREFIX_INSERT then
      if id != IDS then
        n.recordWrite := true;
        n.recordId := id;
        n.recordTag := q.tag;
        n.effect := EFFECT_SET;
        return;
      end;
      for k: RecordId do
        if id = IDS & idFree[k] then id := k; end;
      end;
      if id = IDS
         | (!haveInner & !innerFree)
         | (prefixLength(q.prefix) = 2 & !haveLeaf & !leafFree) then
        return;
      end;
      idFree[id] := false;
      n.recordWrite := true;
      n.recordId := id;
      n.recordTag := q.tag;
      n.effect := EFFECT_SET;
      if !haveInner then
        innerFree := false;
        n.rootWrite := true;
        n.root := r;
        n.root.child[b1] := true;
        n.innerWrite := true;
        n.inner.child[0] := false;
        n.inner.child[1] := false;
        n.inner.prefix := IDS;
      else
        n.inner := i;
      end;
      if prefixLength(q.prefix) = 1 then
        n.innerWrite := true;
        n.inner.prefix := id;
      else
        leafFree := false;
        n.innerWrite := true;
        n.inner.child[b2] := true;
        n.leafWrite := true;
        n.leaf.prefix := id;
      end;
      return;
    end;

    -- delete: unlink the highest node left empty, so freed nodes are never written
    if id = IDS then return; end;
    idFree[id] := true;
    n.effect := EFFECT_CLEAR;
    n.recordWrite := true;
    n.recordId := id;
    n.recordTag := 0;
    n.inner := i;
    if prefixLength(q.prefix) = 2 then
      leafFree := true;
      n.inner.child[b2] := false;
    else
      n.inner.prefix := IDS;
    end;
    if !n.inner.child[0] & !n.inner.child[1] & n.inner.prefix = IDS then
      innerFree := true;
      undefine n.inner;
      n.rootWrite := true;
      n.root := r;
      n.root.child[b1] := false;
    else
      n.innerWrite := true;
    end;
  end;
end;

procedure decideHead();
var v: SlotWords;
    r: Root;
    i: Inner;
    l: Leaf;
    n: Entry;
    second: Entry;
    split: boolean;
begin
  buildView(0, v, r, i, l);
  clearEntry(n, 0);
  clearEntry(second, 0);
  split := false;
  alias q: plan[0].command do
    switch q.kind
    case PORT_WRITE:
      n.port := true;
      n.tableTag := q.tag;
    case VLAN_WRITE:
      n.vlan := true;
      n.tableTag := q.tag;
    case MAC_INSERT, MAC_DELETE:
      if !decideMac(n, second, split, v) then return; end;
    case PREFIX_INSERT, PREFIX_DELETE:
      decidePrefix(n, r, i, l);
    end;
  end;
  closeReader(0);
  if split then
    second.command.number := 0;
    second.effect := EFFECT_NONE;
    appendEntry(second);
  end;
  appendEntry(n);
  retireHead();
end;

procedure decideReady();
begin
  while planCount > 0 & plan[0].phase = READY do
    decideHead();
  end;
end;

-- ram access of one item at one stage
procedure writeStage(e: EntryId; s: StageId);
begin
  alias n: entry[e] do
    if n.port & (WRITE_AT_ISSUE ? s = 0 : s = PORT_STAGE) then
      portTable[0] := n.tableTag;
      portTable[1] := n.tableTag;
    end;
    if n.vlan & (WRITE_AT_ISSUE ? s = 0 : s = VLAN_STAGE) then vlanTable := n.tableTag; end;
    for w: 0..1 do
      if w < n.macWrites then
        if (WRITE_AT_ISSUE ? s = 0 : s = macStage(n.mac[w].slot / BUCKETS)) then
          macTable[n.mac[w].slot] := n.mac[w].word;
        end;
      end;
    end;
    if n.rootWrite & (WRITE_AT_ISSUE ? s = 0 : s = ROOT_STAGE) then rootNode := n.root; end;
    if n.innerWrite & (WRITE_AT_ISSUE ? s = 0 : s = INNER_STAGE) then innerNode := n.inner; end;
    if n.leafWrite & (WRITE_AT_ISSUE ? s = 0 : s = LEAF_STAGE) then leafNode := n.leaf; end;
    if n.recordWrite & (WRITE_AT_ISSUE ? s = 0 : s = RECORD_STAGE) then records[n.recordId] := n.recordTag; end;
  end;
end;

procedure readPlanStage(p: PlanId; s: StageId);
var b1: Bit;
    b2: Bit;
begin
  alias q: plan[p] do
    switch q.command.kind
    case MAC_INSERT, MAC_DELETE:
      for t: SubId do
        if s = macStage(t) then
          q.seen[candidate(q.command.key, t)] := macTable[candidate(q.command.key, t)];
        end;
      end;
    case PREFIX_INSERT, PREFIX_DELETE:
      b1 := prefixBit(q.command.prefix, 1);
      b2 := prefixBit(q.command.prefix, 2);
      if s = ROOT_STAGE then q.root := rootNode; end;
      if s = INNER_STAGE & q.root.child[b1] then q.inner := innerNode; end;
      if s = LEAF_STAGE & q.root.child[b1] & prefixLength(q.command.prefix) = 2 then
        if q.inner.child[b2] then q.leaf := leafNode; end;
      end;
    else
    end;
  end;
end;

procedure readRelocStage(p: PlanId; s: StageId);
var v: SlotWords;
    r: Root;
    i: Inner;
    l: Leaf;
    c: SlotId;
    o: SlotId;
begin
  buildView(p, v, r, i, l);
  for t: SubId do
    c := candidate(plan[p].command.key, t);
    o := candidate(v[c].key, 1 - t);
    if s = macStage(1 - t) then plan[p].seen[o] := macTable[o]; end;
  end;
end;

procedure observeStage(s: StageId);
var c: SlotId;
begin
  alias o: observer do
    if s = PORT_STAGE then
      assert portTable[0] = o.port & portTable[1] = o.port "port read outside the update order";
    end;
    if s = VLAN_STAGE then
      assert vlanTable = o.vlan "vlan read outside the update order";
    end;
    for t: SubId do
      if s = macStage(t) then
        c := candidate(o.key, t);
        if macTable[c].key = o.key then
          o.hits := o.hits + 1;
          o.hitTag := macTable[c].tag;
          o.hitFlag := macTable[c].flag;
        end;
      end;
    end;
    if s = macStage(1) then
      assert o.hits <= 1 "binding found in two slots";
      assert (o.mac.present ? o.hits = 1 & o.hitTag = o.mac.tag : o.hits = 0)
        "mac lookup outside the update order";
      assert o.mac.present -> o.hitFlag = o.mac.flag "quarantine flag outside the update order";
    end;
    if s = ROOT_STAGE then
      o.path := rootNode.child[addressBit(o.address, 1)];
    end;
    if s = INNER_STAGE & o.path then
      if innerNode.prefix != IDS then o.best := innerNode.prefix; end;
      o.path := innerNode.child[addressBit(o.address, 2)];
    end;
    if s = LEAF_STAGE & o.path then
      if leafNode.prefix != IDS then o.best := leafNode.prefix; end;
    end;
    if s = RECORD_STAGE then
      assert (o.match.present ? o.best != IDS & records[o.best] = o.match.tag : o.best = IDS)
        "prefix lookup outside the update order";
      o.state := OBSERVER_DONE;
      undefine o.key;
      undefine o.address;
      undefine o.port;
      undefine o.vlan;
      undefine o.mac;
      undefine o.match;
      undefine o.hits;
      undefine o.hitTag;
      undefine o.hitFlag;
      undefine o.path;
      undefine o.best;
    end;
  end;
end;

procedure access(s: StageId);
begin
  switch pipe[s].kind
  case WRITE_HOLE: writeStage(pipe[s].entry, s);
  case PLAN_HOLE: readPlanStage(pipe[s].plan, s);
  case RELOC_HOLE: readRelocStage(pipe[s].plan, s);
  case OBSERVED: observeStage(s);
  else
  end;
end;

-- write hole issue: the visibility point
procedure issueWrite(e: EntryId);
begin
  alias n: entry[e] do
    if n.written then error "write hole for a written entry"; end;
    if n.command.number != 0 then
      if n.command.number != statusCount + 1 then error "status out of command order"; end;
      statusCount := n.command.number;
      alias q: n.command do
        switch q.kind
        case PORT_WRITE: refPort := q.tag;
        case VLAN_WRITE: refVlan := q.tag;
        case MAC_INSERT:
          if n.effect = EFFECT_SET then
            refMac[q.key].present := true;
            refMac[q.key].tag := q.tag;
            refMac[q.key].flag := q.flag;
          end;
        case MAC_DELETE:
          if n.effect = EFFECT_CLEAR then
            refMac[q.key].present := false;
            undefine refMac[q.key].tag;
            undefine refMac[q.key].flag;
          end;
        case PREFIX_INSERT:
          if n.effect = EFFECT_SET then refPrefix[q.prefix].present := true; refPrefix[q.prefix].tag := q.tag; end;
        case PREFIX_DELETE:
          if n.effect = EFFECT_CLEAR then refPrefix[q.prefix].present := false; undefine refPrefix[q.prefix].tag; end;
        end;
      end;
    end;
    n.written := true;
    n.passing := true;
    for r: PlanId do n.owed[r] := !NAIVE_RETENTION & open[r]; end;
    undefine n.age;
    undefine n.command;
    undefine n.effect;
  end;
end;

function writesSomething(e: EntryId): boolean;
begin
  alias n: entry[e] do
    return n.port | n.vlan | n.macWrites > 0 | n.rootWrite | n.innerWrite | n.leafWrite | n.recordWrite;
  end;
end;

-- priority: write hole, relocation hole, planning hole.  with HOLE_DELAY 1 the
-- hole is chosen a cycle ahead and takes the next issue slot, so a lookup may
-- issue in the cycle of the choice
procedure enter(it: Item);
begin
  pipe[0] := it;
  switch it.kind
  case WRITE_HOLE: issueWrite(it.entry);
  case PLAN_HOLE, RELOC_HOLE:
    if it.plan >= planCount then error "read hole issued for no plan"; end;
    if plan[it.plan].phase != (it.kind = PLAN_HOLE ? PLAN_READ : RELOC_READ) then
      error "read hole issued for a plan not reading";
    end;
    if it.kind = PLAN_HOLE then open[it.plan] := true; end;
  else
  end;
end;

procedure issue(observe: boolean; key: Key; address: Address);
var e: 0..ENTRIES;
    done: boolean;
    taken: boolean;
    it: Item;
begin
  undefine pipe[0];
  pipe[0].kind := EMPTY;
  taken := false;
  if chosen.kind != EMPTY then
    enter(chosen);
    undefine chosen;
    chosen.kind := EMPTY;
    taken := true;
  end;

  e := 0;
  while e < entryCount & entry[e].written do e := e + 1; end;
  while e < entryCount & !writesSomething(e) do
    issueWrite(e);
    entry[e].passing := false;
    e := e + 1;
  end;

  done := false;
  undefine it;
  it.kind := EMPTY;
  if sinceHole = HOLE_GAP - 1 then
    if e < entryCount then
      it.kind := WRITE_HOLE;
      it.entry := e;
      done := true;
    end;
    for p: PlanId do
      if p < planCount & !done & plan[p].phase = WAIT_RELOC_HOLE then
        plan[p].phase := RELOC_READ;
        it.kind := RELOC_HOLE;
        it.plan := p;
        done := true;
      end;
    end;
    for p: PlanId do
      if p < planCount & !done & plan[p].phase = WAIT_PLAN_HOLE then
        plan[p].phase := PLAN_READ;
        it.kind := PLAN_HOLE;
        it.plan := p;
        done := true;
      end;
    end;
  end;

  if done then
    sinceHole := 0;
    if HOLE_DELAY = 0 then
      enter(it);
      taken := true;
    else
      chosen := it;
    end;
  else
    if sinceHole < HOLE_GAP - 1 then sinceHole := sinceHole + 1; end;
  end;
  if !taken & observe & observer.state = OBSERVER_WAITING then
    -- the expected results are fixed here, at the lookup's issue slot
    observer.state := OBSERVER_FLYING;
    observer.key := key;
    observer.address := address;
    observer.port := refPort;
    observer.vlan := refVlan;
    observer.mac := refMac[key];
    observer.match := longestMatch(address);
    observer.hits := 0;
    observer.best := IDS;
    pipe[0].kind := OBSERVED;
  end;
  access(0);
end;

procedure deliver(it: Item);
begin
  switch it.kind
  case PLAN_HOLE:
    if it.plan >= planCount then error "plan data for no plan"; end;
    if plan[it.plan].phase != PLAN_READ then error "plan data for a plan not reading"; end;
    plan[it.plan].phase := READY;
  case WRITE_HOLE:
    entry[it.entry].passing := false;
  case RELOC_HOLE:
    if it.plan >= planCount then error "relocation data for no plan"; end;
    if plan[it.plan].phase != RELOC_READ then error "relocation data for a plan not reading"; end;
    plan[it.plan].phase := READY;
    plan[it.plan].relocating := true;
  else
  end;
end;

function owes(e: EntryId): boolean;
begin
  for r: PlanId do
    if entry[e].owed[r] then return true; end;
  end;
  return false;
end;

procedure intake();
begin
  if fifoCount > 0 & planCount < PLANS & entryCount + planCount + (SPLIT_MOVE ? 1 : 0) < ENTRIES then
    alias q: plan[planCount] do
      undefine q;
      q.command := fifo[0];
      q.relocating := false;
      q.age := 0;
      switch q.command.kind
      case PORT_WRITE, VLAN_WRITE: q.phase := READY;
      else q.phase := WAIT_PLAN_HOLE;
      end;
    end;
    planCount := planCount + 1;
    for i: FifoId do
      if i < FIFO_DEPTH - 1 then fifo[i] := fifo[i + 1]; end;
    end;
    undefine fifo[FIFO_DEPTH - 1];
    fifoCount := fifoCount - 1;
  end;
end;

procedure clock(observe: boolean; key: Key; address: Address);
var last: Item;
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

  -- advance every item one stage, then let each touch its stage's rams
  last := pipe[STAGES - 1];
  for i := STAGES - 1 to 1 by -1 do pipe[i] := pipe[i - 1]; end;
  for i: StageId do
    if i > 0 then access(i); end;
  end;
  issue(observe, key, address);

  -- plan reads return as the hole leaves the last stage
  deliver(last);
  decideReady();

  while entryCount > 0 & entry[0].written & !entry[0].passing & !owes(0) do
    for i := 0 to ENTRIES - 2 do entry[i] := entry[i + 1]; end;
    undefine entry[ENTRIES - 1];
    entryCount := entryCount - 1;
    for i: StageId do
      if pipe[i].kind = WRITE_HOLE then
        assert pipe[i].entry != 0 "retired entry still passing";
        pipe[i].entry := pipe[i].entry - 1;
      end;
    end;
    if chosen.kind = WRITE_HOLE then
      assert chosen.entry != 0 "retired entry has a write hole chosen";
      chosen.entry := chosen.entry - 1;
    end;
  end;

  intake();
end;

-- start states: any legal mac placement with at most one binding quarantined
-- (a key up to MARKED), and one of the reachable tries
ruleset p1: 0..2 do ruleset p2: 0..2 do ruleset p3: 0..2 do
ruleset preload: 0..4 do ruleset marked: 0..MARKED do
  startstate "preloaded tables"
  var place: array[Key] of 0..2;
      c: SlotId;
      trie: 0..4;
  begin
    trie := (PREFIX_UPDATES ? preload : 0);
    place[1] := (MAC_UPDATES ? p1 : 0);
    place[2] := (MAC_UPDATES ? p2 : 0);
    place[3] := (MAC_UPDATES ? p3 : 0);
    for s: SlotId do
      macTable[s].key := 0;
      undefine macTable[s].tag;
      macTable[s].flag := false;
    end;
    for k: Key do
      refMac[k].present := false;
      undefine refMac[k].tag;
      undefine refMac[k].flag;
      if place[k] != 0 then
        c := candidate(k, place[k] - 1);
        if macTable[c].key = 0 then
          macTable[c].key := k;
          macTable[c].tag := 0;
          macTable[c].flag := FLAGS & k = marked;
          refMac[k].present := true;
          refMac[k].tag := 0;
          refMac[k].flag := macTable[c].flag;
        end;
      end;
    end;

    -- tries: empty, {00/2}, {0/1}, {10/2}, {0/1, 00/2}
    for p: PrefixId do
      refPrefix[p].present := false;
      undefine refPrefix[p].tag;
    end;
    rootNode.child[0] := trie = 1 | trie = 2 | trie = 4;
    rootNode.child[1] := trie = 3;
    innerFree := trie = 0;
    leafFree := trie = 0 | trie = 2;
    idFree[0] := trie = 0;
    idFree[1] := trie != 4;
    undefine innerNode;
    undefine leafNode;
    undefine records;
    if trie != 0 then
      innerNode.child[0] := trie = 1 | trie = 3 | trie = 4;
      innerNode.child[1] := false;
      innerNode.prefix := (trie = 2 ? 0 : (trie = 4 ? 1 : IDS));
      records[0] := 0;
    end;
    if trie = 1 | trie = 3 | trie = 4 then
      leafNode.prefix := 0;
    end;
    if trie = 4 then records[1] := 0; end;
    switch trie
    case 1: refPrefix[0].present := true; refPrefix[0].tag := 0;
    case 2: refPrefix[2].present := true; refPrefix[2].tag := 0;
    case 3: refPrefix[1].present := true; refPrefix[1].tag := 0;
    case 4:
      refPrefix[0].present := true; refPrefix[0].tag := 0;
      refPrefix[2].present := true; refPrefix[2].tag := 1;
      records[1] := 1;
    else
    end;

    portTable[0] := 0;
    portTable[1] := 0;
    vlanTable := 0;
    refPort := 0;
    refVlan := 0;
    undefine fifo;
    fifoCount := 0;
    undefine plan;
    planCount := 0;
    undefine entry;
    entryCount := 0;
    for r: PlanId do open[r] := false; end;
    for i: StageId do
      undefine pipe[i];
      pipe[i].kind := EMPTY;
    end;
    sinceHole := HOLE_GAP - 1;
    undefine chosen;
    chosen.kind := EMPTY;
    undefine observer;
    observer.state := OBSERVER_WAITING;
    commandsSent := 0;
    statusCount := 0;
  end;
end; end; end; end; end;

-- management cpu
procedure push(kind: Kind; k: KeyId; p: PrefixId; t: TagValue; useTag: boolean; quarantine: boolean);
begin
  commandsSent := commandsSent + 1;
  alias f: fifo[fifoCount] do
    undefine f;
    f.kind := kind;
    if k != 0 then f.key := k; end;
    if kind = PREFIX_INSERT | kind = PREFIX_DELETE then f.prefix := p; end;
    if useTag then f.tag := t; end;
    if kind = MAC_INSERT then f.flag := quarantine; end;
    f.number := commandsSent;
  end;
  fifoCount := fifoCount + 1;
end;

ruleset t: TagValue do
  rule "port write" TABLE_UPDATES & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
  begin push(PORT_WRITE, 0, 0, t, true, false); end;

  rule "vlan write" TABLE_UPDATES & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
  begin push(VLAN_WRITE, 0, 0, t, true, false); end;

  ruleset k: Key do ruleset f: boolean do
    rule "mac insert" MAC_UPDATES & (FLAGS | !f) & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
    begin push(MAC_INSERT, k, 0, t, true, f); end;
  end; end;

  ruleset p: PrefixId do
    rule "prefix insert" PREFIX_UPDATES & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
    begin push(PREFIX_INSERT, 0, p, t, true, false); end;
  end;
end;

ruleset k: Key do
  rule "mac delete" MAC_UPDATES & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
  begin push(MAC_DELETE, k, 0, 0, false, false); end;
end;

ruleset p: PrefixId do
  rule "prefix delete" PREFIX_UPDATES & commandsSent < COMMANDS & fifoCount < FIFO_DEPTH ==>
  begin push(PREFIX_DELETE, 0, p, 0, false, false); end;
end;

-- one core cycle
rule "cycle"
  true
==>
begin
  clock(false, 1, 0);
end;

ruleset k: Key do
  ruleset a: Address do
    rule "cycle issuing the observed lookup"
      observer.state = OBSERVER_WAITING
    ==>
    begin
      clock(true, k, a);
    end;
  end;
end;

-- ownership between write holes: a key in at most one slot, only a candidate
invariant "ownership"
  (exists i: StageId do pipe[i].kind = WRITE_HOLE end)
  | (forall a: SlotId do forall b: SlotId do
       (a != b & macTable[a].key != 0) -> macTable[a].key != macTable[b].key
     end end
     & forall c: SlotId do
       macTable[c].key != 0 -> candidate(macTable[c].key, c / BUCKETS) = c
     end);
