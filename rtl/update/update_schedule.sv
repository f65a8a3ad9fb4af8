module update_schedule
  import lookup_pkg::*;
  import update_pkg::*;
#(
  parameter int PLANS = 2,
  parameter int ENTRIES = 4
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               ready,

  // command fifo
  input  logic               waiting,
  input  plan_class_t        waiting_class,
  output logic               intake,
  output logic               intake_slot,

  // the oldest plan
  output plan_class_t        head_class,
  output logic               head_relocated,
  input  logic               head_relocate,
  input  logic               head_writes,
  output logic               decide,

  // holes
  output logic               hole,
  output hole_kind_t         hole_kind,
  output logic               hole_slot,
  output logic [1:0]         relocation_index,

  // completions in command order, a write hole's in its issue cycle
  output logic               complete,
  output logic [2:0]         complete_holes,
  output logic               busy
);

  // plan and entry timing in core cycles after the hole, as the data path takes it
  localparam int MAC_READY = RETURN_MAC + 2;
  localparam int TRIE_READY = return_node(TRIE_DEPTH) + 3;
  localparam int HASH_READY = RETURN_MAC + 12;
  localparam int MOVE_READY = RETURN_MAC + 13;
  localparam int RELOCATION_HOLES = 4;
  localparam int TIMER_LIMIT = TRIE_READY > HASH_READY ? TRIE_READY : HASH_READY;

  // proved in formal/sby: cycles from a command leaving the fifo to its completion
  // verilator lint_off UNUSEDPARAM
  localparam int VISIBILITY_BOUND = 246;
  // verilator lint_on UNUSEDPARAM

  typedef enum logic [2:0] {
    PHASE_WAIT_PLAN,
    PHASE_READING,
    PHASE_WAIT_RELOCATION,
    PHASE_RELOCATING,
    PHASE_READY
  } phase_t;

  typedef struct packed {
    logic        valid;
    plan_class_t kind;
    phase_t      phase;
    logic        relocated;
    logic [2:0]  relocations;
    logic [6:0]  timer;
    logic [2:0]  holes;
    logic        watched;
  } plan_t;

  typedef struct packed {
    logic        valid;
    plan_class_t kind;
    logic        writes;
    logic [2:0]  holes;
    logic        watched;
  } entry_t;

  plan_t [PLANS-1:0]   plan, plan_next;
  logic                watch_start;
  entry_t [ENTRIES-1:0] entry, entry_next;
  logic [3:0]          spacing, spacing_next;

  function automatic logic [6:0] ready_time(input plan_class_t kind, input logic relocated);
    if (kind == CLASS_TRIE) return 7'(TRIE_READY);
    return relocated ? 7'(MOVE_READY) : 7'(MAC_READY);
  endfunction

  // reads are in from the cycle the data path presents its outcome
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic settled(input plan_t entry_plan);
    if (entry_plan.phase == PHASE_READY) return 1'b1;
    if (entry_plan.phase == PHASE_READING || entry_plan.phase == PHASE_RELOCATING)
      return entry_plan.timer >= ready_time(entry_plan.kind, entry_plan.relocated);
    return 1'b0;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // a planning hole waits for every earlier update of its table, so no plan needs a forwarded word
  function automatic logic blocked(input plan_t [PLANS-1:0] plans, input entry_t [ENTRIES-1:0] entries,
                                   input int slot);
    blocked = 1'b0;
    for (int p = 0; p < PLANS; p++)
      if (p < slot && plans[p].valid && plans[p].kind == plans[slot].kind)
        blocked = 1'b1;
    for (int e = 0; e < ENTRIES; e++)
      if (entries[e].valid && entries[e].writes && entries[e].kind == plans[slot].kind)
        blocked = 1'b1;
  endfunction

  assign head_class = plan[0].kind;
  assign head_relocated = plan[0].relocated;

  always_comb begin
    int plans_held;
    int entries_held;
    logic hole_free;
    logic waiting_plan;

    plan_next = plan;
    entry_next = entry;
    spacing_next = spacing == 4'(HOLE_SPACING - 1) ? spacing : spacing + 4'd1;
    intake = 1'b0;
    intake_slot = 1'b0;
    decide = 1'b0;
    hole = 1'b0;
    hole_kind = HOLE_PLAN;
    hole_slot = 1'b0;
    relocation_index = '0;
    complete = 1'b0;
    complete_holes = '0;

    // read timers
    for (int p = 0; p < PLANS; p++)
      if (plan[p].valid) begin
        if (plan[p].timer < 7'(TIMER_LIMIT))
          plan_next[p].timer = plan[p].timer + 7'd1;
        if (settled(plan[p]))
          plan_next[p].phase = PHASE_READY;
      end

    // completion of the oldest entry, with its write hole if it writes
    hole_free = ready && spacing == 4'(HOLE_SPACING - 1);
    if (entry[0].valid && (!entry[0].writes || hole_free)) begin
      complete = 1'b1;
      complete_holes = entry[0].holes + 3'(entry[0].writes);
      if (entry[0].writes) begin
        hole = 1'b1;
        hole_kind = HOLE_WRITE;
        hole_free = 1'b0;
      end
      for (int e = 0; e < ENTRIES - 1; e++)
        entry_next[e] = entry_next[e + 1];
      entry_next[ENTRIES-1] = '0;
    end

    // relocation holes of the oldest plan, then planning holes in command order
    if (hole_free && plan[0].valid && plan[0].phase == PHASE_WAIT_RELOCATION && plan[0].timer >= 7'(HASH_READY)) begin
      hole = 1'b1;
      hole_kind = HOLE_RELOCATION;
      relocation_index = 2'(plan[0].relocations);
      hole_free = 1'b0;
      plan_next[0].holes = plan[0].holes + 3'd1;
      plan_next[0].relocations = plan[0].relocations + 3'd1;
      if (plan[0].relocations == 3'(RELOCATION_HOLES - 1)) begin
        plan_next[0].phase = PHASE_RELOCATING;
        plan_next[0].relocated = 1'b1;
        plan_next[0].timer = 7'd1;
      end
    end
    waiting_plan = 1'b0;
    for (int p = 0; p < PLANS; p++)
      if (plan[p].valid && plan[p].phase == PHASE_WAIT_PLAN && !waiting_plan) begin
        waiting_plan = 1'b1;
        if (hole_free && !blocked(plan, entry, p)) begin
          hole = 1'b1;
          hole_kind = HOLE_PLAN;
          hole_slot = 1'(p);
          hole_free = 1'b0;
          plan_next[p].phase = PHASE_READING;
          plan_next[p].timer = 7'd1;
          plan_next[p].holes = plan[p].holes + 3'd1;
        end
      end
    if (hole)
      spacing_next = '0;

    // the oldest plan is decided once its reads are in
    entries_held = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (entry_next[e].valid) entries_held++;
    if (plan[0].valid && settled(plan[0])) begin
      if (plan[0].kind == CLASS_MAC && head_relocate && !plan[0].relocated) begin
        plan_next[0].phase = PHASE_WAIT_RELOCATION;
        plan_next[0].relocations = '0;
      end else begin
        decide = 1'b1;
        entry_next[entries_held] = '{valid: 1'b1, kind: plan[0].kind, writes: head_writes,
                                     holes: plan_next[0].holes, watched: plan[0].watched};
        entries_held++;
        for (int p = 0; p < PLANS - 1; p++)
          plan_next[p] = plan_next[p + 1];
        plan_next[PLANS-1] = '0;
      end
    end

    // intake behind the plans left
    plans_held = 0;
    for (int p = 0; p < PLANS; p++)
      if (plan_next[p].valid) plans_held++;
    if (waiting && plans_held < PLANS && plans_held + entries_held < ENTRIES) begin
      intake = 1'b1;
      intake_slot = 1'(plans_held);
      plan_next[plans_held] = '{valid: 1'b1, kind: waiting_class,
                                phase: waiting_class == CLASS_MAC || waiting_class == CLASS_TRIE ? PHASE_WAIT_PLAN
                                                                                                 : PHASE_READY,
                                relocated: 1'b0, relocations: '0, timer: '0, holes: '0, watched: watch_start};
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      plan <= '0;
      entry <= '0;
      spacing <= 4'(HOLE_SPACING - 1);
    end else begin
      plan <= plan_next;
      entry <= entry_next;
      spacing <= spacing_next;
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int p = 0; p < PLANS; p++)
      if (plan[p].valid) busy = 1'b1;
    for (int e = 0; e < ENTRIES; e++)
      if (entry[e].valid) busy = 1'b1;
  end

`ifdef FORMAL
`ifndef CHECKED_BOUND
`define CHECKED_BOUND VISIBILITY_BOUND
`endif

  // one command, picked at will, is timed from the fifo to its completion
  logic       initial_cycle = 1'b1;
  (* anyseq *) logic watch_pick;
  logic       watching;
  logic [8:0] watch_age;

  assign watch_start = intake && watch_pick && !watching;

  always_ff @(posedge clock) begin
    initial_cycle <= 1'b0;
    if (reset) begin
      watching <= 1'b0;
      watch_age <= '0;
    end else if (watch_start) begin
      watching <= 1'b1;
      watch_age <= 9'd1;
    end else if (watching) begin
      if (complete && entry[0].watched)
        watching <= 1'b0;
      if (watch_age <= 9'(`CHECKED_BOUND))
        watch_age <= watch_age + 9'd1;
    end
  end

  // the free lists finish the two cycles per list of a trie decision and three more, at most 69, before the next
  // one
  logic [6:0] since_trie;

  always_ff @(posedge clock)
    if (reset)
      since_trie <= '1;
    else if (decide && plan[0].kind == CLASS_TRIE)
      since_trie <= '0;
    else if (since_trie != '1)
      since_trie <= since_trie + 7'd1;

  // a plan behind the watched one may take one planning hole while the watched one is undecided
  logic overtaken;
  logic watched_plan;
  int   watched_slot;
  int   watched_entry;

  always_comb begin
    watched_plan = 1'b0;
    watched_slot = 0;
    watched_entry = 0;
    for (int p = 0; p < PLANS; p++)
      if (plan[p].valid && plan[p].watched) begin
        watched_plan = 1'b1;
        watched_slot = p;
      end
    for (int e = 0; e < ENTRIES; e++)
      if (entry[e].valid && entry[e].watched)
        watched_entry = e;
  end

  always_ff @(posedge clock)
    if (reset || watch_start)
      overtaken <= 1'b0;
    else if (watched_plan && hole && hole_kind == HOLE_PLAN && int'(hole_slot) > watched_slot)
      overtaken <= 1'b1;

  // what is left of a plan at most, in holes of ten cycles, timer cycles and decisions
  function automatic int left(input plan_t p);
    int holes;
    int cycles;
    int decisions;
    holes = 1;
    cycles = 0;
    decisions = 1;
    if (p.phase == PHASE_WAIT_PLAN) holes++;
    if (p.kind == CLASS_MAC) begin
      if (!p.relocated) holes += RELOCATION_HOLES - int'(p.relocations);
      if (p.phase == PHASE_WAIT_PLAN || p.phase == PHASE_READING || (p.phase == PHASE_READY && !p.relocated))
        decisions = 2;
      if (p.phase == PHASE_WAIT_PLAN)
        cycles = HASH_READY + MOVE_READY;
      else if (p.phase == PHASE_RELOCATING)
        cycles = int'(p.timer) < MOVE_READY ? MOVE_READY - int'(p.timer) : 0;
      else if (!p.relocated)
        cycles = (int'(p.timer) < HASH_READY ? HASH_READY - int'(p.timer) : 0) + MOVE_READY;
    end else if (p.kind == CLASS_TRIE) begin
      if (p.phase == PHASE_WAIT_PLAN)
        cycles = TRIE_READY;
      else if (p.phase == PHASE_READING)
        cycles = int'(p.timer) < TRIE_READY ? TRIE_READY - int'(p.timer) : 0;
    end
    return 10 * holes + cycles + decisions;
  endfunction

  int plans_count;
  int entries_count;
  int wait_hole;
  int remaining;

  always_comb begin
    plans_count = 0;
    entries_count = 0;
    for (int p = 0; p < PLANS; p++)
      if (plan[p].valid) plans_count++;
    for (int e = 0; e < ENTRIES; e++)
      if (entry[e].valid) entries_count++;
    wait_hole = HOLE_SPACING - 1 - int'(spacing);
    if (watched_plan) begin
      remaining = wait_hole + 10 * entries_count + (overtaken ? 0 : 10);
      for (int p = 0; p < PLANS; p++)
        if (p <= watched_slot) remaining += left(plan[p]);
    end else begin
      remaining = wait_hole + 10 * watched_entry;
    end
  end

  always_comb
    if (!initial_cycle && !reset) begin
      // slots are filled from the front, and plans and entries share four places
      assert (!plan[1].valid || plan[0].valid);
      for (int e = 1; e < ENTRIES; e++)
        assert (!entry[e].valid || entry[e-1].valid);
      assert (plans_count + entries_count <= ENTRIES);
      assert (spacing <= 4'(HOLE_SPACING - 1));

      // phases each kind can be in
      for (int p = 0; p < PLANS; p++)
        if (plan[p].valid) begin
          assert (plan[p].timer <= 7'(TIMER_LIMIT));
          assert (plan[p].phase <= PHASE_READY);
          if (plan[p].kind == CLASS_NONE || plan[p].kind == CLASS_WRITE)
            assert (plan[p].phase == PHASE_READY && !plan[p].relocated);
          if (plan[p].kind == CLASS_TRIE)
            assert (plan[p].phase == PHASE_WAIT_PLAN || plan[p].phase == PHASE_READING || plan[p].phase == PHASE_READY);
          if (plan[p].kind == CLASS_TRIE) assert (!plan[p].relocated && plan[p].relocations == 0);
          if (plan[p].phase == PHASE_WAIT_RELOCATION || plan[p].phase == PHASE_RELOCATING) assert (p == 0);
          if (plan[p].phase == PHASE_WAIT_RELOCATION)
            assert (plan[p].kind == CLASS_MAC && !plan[p].relocated && plan[p].relocations < 3'(RELOCATION_HOLES));
          if (plan[p].phase == PHASE_RELOCATING || plan[p].relocated)
            assert (plan[p].kind == CLASS_MAC && plan[p].relocated && plan[p].relocations == 3'(RELOCATION_HOLES));
          if (plan[p].phase == PHASE_RELOCATING) assert (plan[p].timer >= 7'd1);
          if (plan[p].phase == PHASE_WAIT_PLAN || plan[p].phase == PHASE_READING || (plan[p].phase == PHASE_READY && !plan[p].relocated))
            assert (plan[p].relocations == 0);
          if (plan[p].phase == PHASE_READING)
            assert (plan[p].timer >= 7'd1 && plan[p].timer <= ready_time(plan[p].kind, 1'b0));
          if (plan[p].phase == PHASE_RELOCATING) assert (plan[p].timer <= 7'(MOVE_READY));
          if (plan[p].phase == PHASE_READY && (plan[p].kind == CLASS_MAC || plan[p].kind == CLASS_TRIE))
            assert (plan[p].timer >= ready_time(plan[p].kind, plan[p].relocated));
          if (plan[p].phase == PHASE_WAIT_RELOCATION) assert (plan[p].timer >= 7'(MAC_READY));
          if (plan[p].kind == CLASS_TRIE && plan[p].phase != PHASE_WAIT_PLAN)
            assert (since_trie >= plan[p].timer);
          if (plan[p].phase == PHASE_WAIT_PLAN) assert (!plan[p].relocated);
        end

      // one plan of a table past its planning hole at a time, and none while an entry of the table is unwritten
      for (int p = 0; p < PLANS; p++)
        if (plan[p].valid && plan[p].phase != PHASE_WAIT_PLAN && (plan[p].kind == CLASS_MAC || plan[p].kind == CLASS_TRIE)) begin
          for (int q = 0; q < PLANS; q++)
            if (q != p && plan[q].valid && plan[q].kind == plan[p].kind) assert (q > p && plan[q].phase == PHASE_WAIT_PLAN);
          for (int e = 0; e < ENTRIES; e++)
            if (entry[e].valid && entry[e].writes) assert (entry[e].kind != plan[p].kind);
        end

      // the watched command is in one place, and what is left of it fits the bound
      assert (watching == (watched_plan || (entry[watched_entry].valid && entry[watched_entry].watched)));
      for (int p = 0; p < PLANS; p++)
        for (int q = 0; q < PLANS; q++)
          if (p != q && plan[p].valid && plan[q].valid) assert (!(plan[p].watched && plan[q].watched));
      for (int e = 0; e < ENTRIES; e++) begin
        if (!entry[e].valid) assert (!entry[e].watched);
        for (int f = 0; f < ENTRIES; f++)
          if (e != f && entry[e].valid && entry[f].valid) assert (!(entry[e].watched && entry[f].watched));
        for (int p = 0; p < PLANS; p++)
          if (entry[e].valid && plan[p].valid) assert (!(entry[e].watched && plan[p].watched));
      end
      for (int p = 0; p < PLANS; p++)
        if (!plan[p].valid) assert (!plan[p].watched);
      if (watched_plan && overtaken)
        assert (watched_slot == 0 && plan[1].valid && plan[1].phase != PHASE_WAIT_PLAN);
`ifndef AGE_ONLY
      if (watching) assert (int'(watch_age) + remaining <= `CHECKED_BOUND);
`endif
      if (decide && plan[0].kind == CLASS_TRIE) assert (since_trie >= 7'd69);
    end

  always_comb begin
    if (initial_cycle) assume (reset);
    if (!initial_cycle) assume (!reset && ready);
    if (!initial_cycle && watching) assert (watch_age <= 9'(`CHECKED_BOUND));
  end
`else
  assign watch_start = 1'b0;
`endif

endmodule
