module update_trie_plan
  import lookup_pkg::*;
  import update_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,

  // planning hole, in its issue cycle
  input  logic                                  plan_hole,
  input  logic                                  plan_insert,
  input  logic                                  plan_hit_read,
  input  logic                                  plan_hit_write,
  input  logic                                  plan_aging,
  input  logic [31:0]                           plan_address,
  input  logic [5:0]                            plan_length,
  input  logic [15:0]                           plan_tag,
  input  node_read_t [TRIE_LEVELS-1:0]          node_read,

  // outcome of the oldest trie plan, registered, from cycle 75 of its planning hole, and the free list work of the
  // decided update
  input  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] next_free,
  input  logic [TRIE_LEVELS-1:0]                empty,
  output update_code_t                          code,
  output logic                                  writes,
  output logic                                  nodes,
  output logic [TRIE_LEVELS-1:0]                free_lists,
  output logic                                  free_release,
  output logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] free_indices,
  output logic signed [1:0]                     prefix_change,
  input  logic                                  aging_idle,

  // the decided update, kept until its write hole has passed
  input  logic                                  commit,
  input  logic [NODE_WORD-1:0]                 node_flip,
  input  logic [1:0]                            flip_double,
  input  logic [ENTRY_WORD-1:0]                 record_flip,
  input  logic                                  write_hole,

  // scrubber write-back, decided from the word of its scrub read
  input  logic                                  commit_word,
  input  logic                                  commit_record,
  input  logic [5:0]                            commit_depth,
  input  logic [NODE_BITS-1:0]                  commit_index,
  input  logic [NODE_DATA-1:0]                  commit_data,

  // scrub read of one node or record, through the write path with nothing written
  input  logic                                  scrub_hole,
  input  logic                                  scrub_record,
  input  logic                                  scrub_clear,
  input  logic [5:0]                            scrub_depth,
  input  logic [NODE_BITS-1:0]                  scrub_index,
  output node_read_t                            scrub_node,
  output logic                                  path_free,
  output logic                                  path_free_next,

  // hole inputs, each registered for its stage
  output logic [1:0][TRIE_LEVELS-1:0]           node_select,
  output logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0] node_index,
  output logic [TRIE_LEVELS-1:0]                node_write,
  output logic [TRIE_LEVELS-1:0][NODE_WORD-1:0] node_word,
  output logic [1:0]                            record_select,
  output logic [1:0][NODE_BITS-1:0]             record_address,
  output logic                                  record_write,
  output logic [ENTRY_WORD-1:0]                 record_word,
  output logic                                  count_select,
  output logic [NODE_BITS-1:0]                  count_address,
  output logic                                  count_write,
  output logic [COUNT_BITS-1:0]                 count_value
);

  // two trie plans can be read at once, so the planning holes take two contexts in turn, and the walk takes them
  // in the same order, each once the plan before it has been decided
  logic hole_context;
  logic walk_context;
  logic parity;

  function automatic logic [TRIE_LEVELS-1:0] above(input logic [5:0] depth);
    for (int d = 0; d < TRIE_LEVELS; d++)
      above[d] = 6'(d) > depth;
  endfunction

  // the plan is taken a cycle after its hole, so the hole decision drives no enables here
  logic        plan_taken;
  logic        plan_insert_held;
  logic [1:0]  plan_hit_held;
  logic        plan_aging_held;
  logic [31:0] plan_address_held;
  logic [5:0]  plan_length_held;
  logic [TRIE_LEVELS-1:0] plan_length_above;
  logic [15:0] plan_tag_held;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      plan_taken <= 1'b0;
      hole_context <= 1'b0;
      parity <= 1'b0;
    end else begin
      plan_taken <= plan_hole;
      parity <= !parity;
      if (plan_taken)
        hole_context <= !hole_context;
    end
  end

  always_ff @(posedge clock) begin
    plan_insert_held <= plan_insert;
    plan_hit_held <= {plan_hit_write, plan_hit_read};
    plan_aging_held <= plan_aging;
    plan_address_held <= plan_address;
    plan_length_held <= plan_length;
    plan_length_above <= above(plan_length);
    plan_tag_held <= plan_tag;
  end

  // depth d is presented in cycle 2d + 4 of the hole and held for ten cycles. A context takes it in a cycle of its
  // own parity, a cycle late if need be, so the two contexts never write the read buffer in the same cycle
  localparam int READ_BITS = NODE_BITS + 1 + NODE_DATA;

  logic [1:0]       context_insert;
  logic [1:0][1:0]  context_hit;
  logic [1:0]       context_aging;
  logic [1:0][31:0] context_address;
  logic [1:0][5:0]  context_length;
  logic [1:0][TRIE_LEVELS-1:0] context_length_above;
  logic [1:0][15:0] context_tag;
  logic [1:0][5:0]  captured_next;
  logic [1:0]       capture;
  logic [1:0][5:0]  capture_depth;
  logic             grouped;
  logic             grouped_context;
  logic [5:0]       grouped_at;

  for (genvar c = 0; c < 2; c++) begin : plan_context
    logic [6:0]  timer;
    logic        late;
    logic [5:0]  count;
    logic [5:0]  count_next;
    logic        insert_kept;
    logic [1:0]  hit_kept;
    logic        aging_kept;
    logic [31:0] address_kept;
    logic [5:0]  length_kept;
    logic [TRIE_LEVELS-1:0] length_above_kept;
    logic [15:0] tag_kept;
    logic        opened;

    assign opened = plan_taken && hole_context == 1'(c);

    // the capture of the next cycle is registered, so the depth select comes from flip-flops
    logic [6:0] timer_next;
    logic       capture_held;
    logic [5:0] depth_held;

    assign timer_next = timer + 7'd1;
    assign count_next = opened ? '0 : grouped && grouped_context == 1'(c) ? grouped_at + 6'd1 : count;

    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        timer <= '1;
        late <= 1'b0;
        count <= '0;
        capture_held <= 1'b0;
        depth_held <= '0;
      end else begin
        if (opened) begin
          timer <= 7'd2;
          late <= parity == 1'(c);
        end else if (timer != '1) begin
          timer <= timer_next;
        end
        capture_held <= !opened && timer != '1 && timer_next >= 7'd4 + 7'(late)
                        && timer_next <= 7'(return_node(TRIE_DEPTH)) + 7'(late) && parity != 1'(c);
        depth_held <= 6'((timer_next - 7'd4 - 7'(late)) >> 1);
        count <= commit && walk_context == 1'(c) ? '0 : count_next;
      end
    end

    always_ff @(posedge clock) begin
      if (opened) begin
        insert_kept <= plan_insert_held;
        hit_kept <= plan_hit_held;
        aging_kept <= plan_aging_held;
        address_kept <= plan_address_held;
        length_kept <= plan_length_held;
        length_above_kept <= plan_length_above;
        tag_kept <= plan_tag_held;
      end
    end

    assign capture[c] = capture_held;
    assign capture_depth[c] = depth_held;
    assign captured_next[c] = count_next;
    assign context_insert[c] = insert_kept;
    assign context_hit[c] = hit_kept;
    assign context_aging[c] = aging_kept;
    assign context_address[c] = address_kept;
    assign context_length[c] = length_kept;
    assign context_length_above[c] = length_above_kept;
    assign context_tag[c] = tag_kept;
  end

  function automatic logic [6:0] buffer_address(input logic buffer_context, input logic [5:0] depth);
    return 7'(depth) + (buffer_context ? 7'(TRIE_LEVELS) : 7'd0);
  endfunction

  // the read is selected in two steps, within groups of eight depths and then the group, with a register between
  // them, and written to the buffer a cycle after its capture
  localparam int GROUPS = TRIE_LEVELS / 8 + 1;

  logic                    capture_context;
  logic [5:0]              capture_at;
  node_read_t [GROUPS-1:0] group_read;
  node_read_t              grouped_read;
  (* ram_style = "distributed" *)
  logic [READ_BITS-1:0]    read_buffer [2*TRIE_LEVELS];

  logic       scrub_capture;
  logic [5:0] scrub_depth_kept;

  always_comb begin
    capture_context = capture[1];
    capture_at = scrub_capture ? scrub_depth_kept : capture[1] ? capture_depth[1] : capture_depth[0];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : capture_group
    node_read_t member;

    always_ff @(posedge clock)
      if (g == GROUPS - 1)
        member <= node_read[TRIE_DEPTH];
      else
        member <= node_read[8*g + int'(capture_at[2:0])];

    assign group_read[g] = member;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      grouped <= 1'b0;
      grouped_context <= 1'b0;
      grouped_at <= '0;
    end else begin
      grouped <= capture != '0;
      grouped_context <= capture_context;
      grouped_at <= capture_at;
    end
  end

  always_comb
    grouped_read = group_read[grouped_at[5:3]];

  always_ff @(posedge clock)
    if (grouped)
      read_buffer[buffer_address(grouped_context, grouped_at)]
        <= {grouped_read.index, grouped_read.status == STATUS_UNCORRECTABLE, grouped_read.data};

  // the operands of the plan walked, from its context when the walk moves to it, or from its hole if that comes
  // later
  logic        insert;
  logic [1:0]  hit;
  logic        aging;
  logic [31:0] address;
  logic [TRIE_LEVELS-1:0] length_above;
  logic [5:0]  length;
  logic [15:0] tag;

  // the plan the walk moves to at a decision may be taken in the same cycle, so both loads are found without
  // the decision, which then only selects between them
  logic                   take_walked;
  logic                   take_next;
  logic                   next_insert;
  logic [1:0]             next_hit;
  logic                   next_aging;
  logic [31:0]            next_address;
  logic [5:0]             next_length;
  logic [TRIE_LEVELS-1:0] next_length_above;
  logic [15:0]            next_tag;

  assign take_walked = plan_taken && hole_context == walk_context;
  assign take_next = plan_taken && hole_context != walk_context;

  always_comb begin
    next_insert = take_next ? plan_insert_held : context_insert[!walk_context];
    next_hit = take_next ? plan_hit_held : context_hit[!walk_context];
    next_aging = take_next ? plan_aging_held : context_aging[!walk_context];
    next_address = take_next ? plan_address_held : context_address[!walk_context];
    next_length = take_next ? plan_length_held : context_length[!walk_context];
    next_length_above = take_next ? plan_length_above : context_length_above[!walk_context];
    next_tag = take_next ? plan_tag_held : context_tag[!walk_context];
  end

  always_ff @(posedge clock) begin
    if (commit) begin
      insert <= next_insert;
      hit <= next_hit;
      aging <= next_aging;
      address <= next_address;
      length <= next_length;
      length_above <= next_length_above;
      tag <= next_tag;
    end else if (take_walked) begin
      insert <= plan_insert_held;
      hit <= plan_hit_held;
      aging <= plan_aging_held;
      address <= plan_address_held;
      length <= plan_length_held;
      length_above <= plan_length_above;
      tag <= plan_tag_held;
    end
  end

  // one depth per cycle from the buffer, registered before it is walked
  logic [5:0]           cursor;
  logic                 fetch;
  logic                 fetched;
  logic [5:0]           fetched_depth;
  logic [READ_BITS-1:0] fetched_read;

  // depths below the cursor and below the depth fetched, as masks; one more depth fetched shifts the mask
  logic [TRIE_LEVELS-1:0] cursor_above;
  logic [TRIE_LEVELS-1:0] fetched_above;

  // the fetch is registered from the next cursor and capture counts, so no compare sits in front of the cursor's
  // enables, and a decision only selects the count of the context walked next
  logic [5:0] cursor_next;
  logic       fetch_next;

  always_comb begin
    cursor_next = fetch ? cursor + 6'd1 : cursor;
    fetch_next = commit ? captured_next[!walk_context] != '0
                        : cursor_next <= 6'(TRIE_DEPTH) && captured_next[walk_context] > cursor_next;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset)
      fetch <= 1'b0;
    else
      fetch <= fetch_next;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      walk_context <= 1'b0;
      cursor <= '0;
      cursor_above <= above('0);
      fetched <= 1'b0;
    end else if (commit) begin
      walk_context <= !walk_context;
      cursor <= '0;
      cursor_above <= above('0);
      fetched <= 1'b0;
    end else begin
      fetched <= fetch;
      if (fetch) begin
        cursor <= cursor + 6'd1;
        cursor_above <= cursor_above << 1;
      end
    end
  end


  // the latest decided update that wrote nodes is laid over the reads, which may predate its write hole. The walk
  // takes its first node where it meets it, and its new nodes below for as long as it follows them
  logic                                  overlay;
  logic                                  overlay_nodes;
  logic [5:0]                            overlay_first;
  logic [NODE_BITS-1:0]                  overlay_first_index;
  logic [NODE_DATA-1:0]                  overlay_first_word;
  logic                                  overlay_first_bad;
  logic [5:0]                            overlay_length;
  logic [31:0]                           overlay_address;
  logic [NODE_BITS-1:0]                  overlay_id;
  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] entry_index;
  logic [NODE_BITS-1:0]                  overlay_index;
  logic [NODE_DATA-1:0]                  overlay_word;

  // the comparisons of the walk step are made as the depth is fetched; the operands, the overlay and the entry
  // indices change only at a decision, after which nothing fetched before is walked
  logic                 fetched_within;
  logic                 fetched_end;
  logic                 fetched_turn;
  logic                 fetched_first;
  logic                 fetched_meets;
  logic                 fetched_overlay_end;
  logic                 fetched_overlay_inside;
  logic                 fetched_overlay_turn;
  logic [NODE_BITS-1:0] fetched_entry_index;
  logic [NODE_BITS-1:0] fetched_entry_below;
  logic [NODE_BITS-1:0] cursor_entry_index;

  // the entry index of the cursor's depth is the one below the depth fetched last, so one select gives both;
  // at depth 0 it is stale, where the walk is never following
  always_ff @(posedge clock)
    if (!commit && fetch)
      cursor_entry_index <= entry_index[cursor + 6'd1];

  always_ff @(posedge clock) begin
    logic [READ_BITS-1:0] read;
    read = read_buffer[buffer_address(walk_context, cursor)];
    fetched_depth <= cursor;
    fetched_above <= cursor_above;
    fetched_read <= read;
    fetched_within <= cursor <= length;
    fetched_end <= cursor == length;
    fetched_turn <= address[5'(31 - cursor)];
    fetched_first <= cursor == overlay_first;
    fetched_meets <= read[READ_BITS-1 -: NODE_BITS] == overlay_first_index;
    fetched_overlay_end <= cursor == overlay_length;
    fetched_overlay_inside <= cursor < overlay_length;
    fetched_overlay_turn <= overlay_address[5'(31 - cursor)];
    fetched_entry_index <= cursor_entry_index;
    fetched_entry_below <= entry_index[cursor + 6'd1];
  end

  always_comb begin
    overlay_index = fetched_entry_index;
    overlay_word = '0;
    if (fetched_first) begin
      overlay_word = overlay_first_word;
    end else if (fetched_overlay_end) begin
      overlay_word[32] = 1'b1;
      overlay_word[31:22] = overlay_id;
    end else if (fetched_overlay_turn) begin
      overlay_word[21] = 1'b1;
      overlay_word[20:11] = fetched_entry_below;
    end else begin
      overlay_word[10] = 1'b1;
      overlay_word[9:0] = fetched_entry_below;
    end
  end

  // walk along the prefix
  logic                                  walking;
  logic                                  failed;
  logic                                  following;
  logic [5:0]                            last;
  logic [5:0]                            last_below;
  logic [TRIE_LEVELS-1:0]                last_above;
  logic [TRIE_LEVELS-1:0]                anchor_above;
  logic [NODE_BITS-1:0]                  last_index;
  logic [NODE_DATA-1:0]                  last_word;
  logic                                  reached;
  logic [5:0]                            anchor;
  logic [NODE_BITS-1:0]                  anchor_index;
  logic [NODE_DATA-1:0]                  anchor_word;
  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] path_index;

  always_ff @(posedge clock or posedge reset) begin
    logic                 turn;
    logic [NODE_BITS-1:0] read_index;
    logic                 read_bad;
    logic [NODE_DATA-1:0] read_data;
    logic                 met;
    logic [NODE_BITS-1:0] step_index;
    logic [NODE_DATA-1:0] step_data;
    logic                 step_bad;
    if (reset) begin
      walking <= 1'b1;
      failed <= 1'b0;
      following <= 1'b0;
      reached <= 1'b0;
      last <= '0;
      last_above <= above('0);
      last_below <= 6'd1;
      last_index <= '0;
      last_word <= '0;
      anchor <= '0;
      anchor_above <= above('0);
      anchor_index <= '0;
      anchor_word <= '0;
      path_index <= '0;
    end else if (commit) begin
      walking <= 1'b1;
      failed <= 1'b0;
      following <= 1'b0;
      reached <= 1'b0;
      last <= '0;
      last_above <= above('0);
      last_below <= 6'd1;
      anchor <= '0;
      anchor_above <= above('0);
    end else if (fetched && walking && fetched_within) begin
      {read_index, read_bad, read_data} = fetched_read;
      turn = fetched_turn;
      met = following || (overlay && fetched_first && fetched_meets);
      step_index = following ? overlay_index : read_index;
      step_data = met ? overlay_word : read_data;
      step_bad = following ? 1'b0 : met ? overlay_first_bad : read_bad;
      if (step_bad) begin
        walking <= 1'b0;
        failed <= 1'b1;
      end else begin
        path_index[fetched_depth] <= step_index;
        last <= fetched_depth;
        last_above <= fetched_above;
        last_below <= fetched_depth + 6'd1;
        last_index <= step_index;
        last_word <= step_data;
        if (fetched_end) begin
          walking <= 1'b0;
          reached <= 1'b1;
        end else begin
          walking <= turn ? step_data[21] : step_data[10];
          following <= met && overlay_nodes && fetched_overlay_inside && turn == fetched_overlay_turn;
          // a node that keeps a prefix or its other child survives a delete below it
          if (fetched_depth == 0 || step_data[32] || (turn ? step_data[10] : step_data[21])) begin
            anchor <= fetched_depth;
            anchor_above <= fetched_above;
            anchor_index <= step_index;
            anchor_word <= step_data;
          end
        end
      end
    end
  end

  // outcome, two cycles after the walk, with the span of new or freed depths registered first
  logic                   held;
  logic [NODE_BITS-1:0]   held_id;
  logic                   kept;
  logic [5:0]             survivor;
  logic [TRIE_LEVELS-1:0] span;
  logic [TRIE_LEVELS-1:0] span_held;
  logic                   room;
  logic [TRIE_LEVELS-1:0] outcome_lists;
  logic                   outcome_release;

  assign held = reached && last_word[32];
  assign held_id = last_word[31:22];
  assign kept = last_word[10] || last_word[21];
  assign survivor = length == 0 || kept ? length : anchor;

  // the depths below the last node, the anchor and the length are kept as masks, so the span is a select
  // and an AND
  always_comb
    span = (insert ? last_above : length == 0 || kept ? length_above : anchor_above) & ~length_above;

  always_ff @(posedge clock)
    span_held <= span;

  assign room = !empty[0] && (span_held & empty & ~TRIE_LEVELS'(1)) == 0;

  always_ff @(posedge clock) begin
    code <= CODE_DONE;
    writes <= 1'b1;
    nodes <= !(insert && held);
    outcome_lists <= '0;
    outcome_release <= !insert;
    prefix_change <= '0;
    if (failed) begin
      code <= CODE_ERROR;
      writes <= 1'b0;
      nodes <= 1'b0;
    end else if (aging && !aging_idle) begin
      code <= CODE_NOT_FOUND;
      writes <= 1'b0;
      nodes <= 1'b0;
    end else if (hit != '0) begin
      // a hit count command changes no node, record or list
      outcome_release <= 1'b0;
      nodes <= 1'b0;
      writes <= held && hit[1];
      if (!held)
        code <= CODE_NOT_FOUND;
    end else if (insert) begin
      if (!held) begin
        if (room) begin
          outcome_lists <= span_held | TRIE_LEVELS'(1);
          prefix_change <= 2'sd1;
        end else begin
          code <= CODE_FULL;
          writes <= 1'b0;
          nodes <= 1'b0;
        end
      end
    end else if (held) begin
      outcome_lists <= span_held | TRIE_LEVELS'(1);
      prefix_change <= -2'sd1;
    end else begin
      code <= CODE_NOT_FOUND;
      writes <= 1'b0;
      nodes <= 1'b0;
    end
  end

  // the decided update, whose registers and overlay stay as they are when it writes nothing
  typedef enum logic [2:0] {
    ENTRY_NODES,
    ENTRY_RECORD,
    ENTRY_DELETE,
    ENTRY_COUNT,
    ENTRY_NODE_WORD,
    ENTRY_RECORD_WORD
  } entry_kind_t;

  entry_kind_t                           entry_kind;
  logic [5:0]                            entry_first;
  logic [5:0]                            entry_length;
  logic [31:0]                           entry_address;
  logic [NODE_BITS-1:0]                  entry_first_index;
  logic [NODE_DATA-1:0]                  entry_first_word;
  logic [NODE_BITS-1:0]                  entry_id;
  logic [15:0]                           entry_tag;
  logic [NODE_WORD-1:0]                  entry_node_flip;
  logic [ENTRY_WORD-1:0]                 entry_record_flip;

  assign free_indices = {entry_index[TRIE_LEVELS-1:1], entry_id};

  // the first node's data as the decision gives it, registered like the outcome
  logic [NODE_DATA-1:0] entry_word;
  logic [5:0]           first_depth;
  logic [NODE_BITS-1:0] first_index;
  logic [NODE_DATA-1:0] entry_word_held;
  logic [5:0]           first_depth_held;
  logic [NODE_BITS-1:0] first_index_held;
  logic                 first_bad;

  // the survivor and the turns are registered a cycle before the word, which takes the free indices last
  logic [5:0] survivor_held;
  logic       turn_last;
  logic       turn_survivor;
  logic       kept_first;

  always_ff @(posedge clock) begin
    survivor_held <= survivor;
    turn_last <= address[5'(31 - last)];
    turn_survivor <= address[5'(31 - survivor)];
    kept_first <= survivor == length;
  end

  always_comb begin
    entry_word = last_word;
    if (insert && !held) begin
      if (last == length) begin
        entry_word[32] = 1'b1;
        entry_word[31:22] = next_free[0];
      end else if (turn_last) begin
        entry_word[21] = 1'b1;
        entry_word[20:11] = next_free[last_below];
      end else begin
        entry_word[10] = 1'b1;
        entry_word[9:0] = next_free[last_below];
      end
    end else if (!insert) begin
      if (kept_first) begin
        entry_word[32:22] = '0;
      end else begin
        entry_word = anchor_word;
        if (turn_survivor)
          entry_word[21:11] = '0;
        else
          entry_word[10:0] = '0;
      end
    end
    first_depth = insert ? last : survivor_held;
    first_index = insert || kept_first ? last_index : anchor_index;
  end

  always_ff @(posedge clock) begin
    entry_word_held <= entry_word;
    first_depth_held <= first_depth;
    first_index_held <= first_index;
  end

  // a word written with two flipped bits reads as uncorrectable
  assign first_bad = first_depth_held == 6'(TRIE_DEPTH) ? flip_double[1] : flip_double[0];

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      overlay <= 1'b0;
    else if (commit && writes && nodes)
      overlay <= 1'b1;
  end

  // a write-back keeps the overlay and the free lists, because the word's data does not change
  always_ff @(posedge clock) begin
    if (commit && commit_word) begin
      entry_kind <= entry_kind_t'(commit_record ? ENTRY_RECORD_WORD : ENTRY_NODE_WORD);
      entry_first <= commit_depth;
      entry_first_index <= commit_index;
      entry_first_word <= commit_data;
      entry_id <= commit_index;
      entry_node_flip <= '0;
      entry_record_flip <= '0;
    end else if (commit && writes) begin
      free_lists <= outcome_lists;
      free_release <= outcome_release;
      entry_length <= length;
      entry_address <= address;
      entry_tag <= tag;
      entry_node_flip <= node_flip;
      entry_record_flip <= record_flip;
      entry_first_word <= entry_word_held;
      if (hit != '0) begin
        entry_kind <= ENTRY_COUNT;
        entry_id <= held_id;
        entry_first <= length;
      end else if (insert && held) begin
        entry_kind <= ENTRY_RECORD;
        entry_id <= held_id;
        entry_first <= length;
      end else if (insert) begin
        entry_kind <= ENTRY_NODES;
        entry_id <= next_free[0];
        entry_first <= last;
        entry_first_index <= last_index;
        entry_index <= next_free;
      end else begin
        entry_kind <= ENTRY_DELETE;
        entry_id <= held_id;
        entry_first <= survivor;
        entry_first_index <= first_index_held;
        entry_index <= path_index;
      end
      if (nodes) begin
        overlay_nodes <= insert;
        overlay_first <= first_depth_held;
        overlay_first_index <= first_index_held;
        overlay_first_word <= entry_word_held;
        overlay_first_bad <= first_bad;
        overlay_length <= length;
        overlay_address <= address;
        overlay_id <= insert ? next_free[0] : held_id;
      end
    end
  end

  // write hole: depth d in cycle 2d + 1, the record in 67. A scrub hole runs the same timer and reads its word
  // where a write hole would write it
  logic [6:0]           write_timer;
  logic                 scrubbing;
  logic                 scrub_record_kept;
  logic                 scrub_clear_kept;
  logic [NODE_BITS-1:0] scrub_index_kept;
  logic [6:0]           scrub_time;
  logic                 scrub_grouped;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_timer <= '1;
      scrubbing <= 1'b0;
    end else if (write_hole) begin
      write_timer <= 7'd1;
      scrubbing <= 1'b0;
    end else if (scrub_hole) begin
      write_timer <= 7'd1;
      scrubbing <= 1'b1;
    end else if (write_timer != '1) begin
      write_timer <= write_timer + 7'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (scrub_hole) begin
      scrub_record_kept <= scrub_record;
      scrub_clear_kept <= scrub_clear;
      scrub_depth_kept <= scrub_depth;
      scrub_index_kept <= scrub_index;
      scrub_time <= 7'({scrub_depth, 1'b0}) + 7'd4;
    end
  end

  assign path_free = write_timer >= 7'(RETURN_PREFIX_COUNT + 1);
  assign path_free_next = !write_hole && !scrub_hole && write_timer >= 7'(RETURN_PREFIX_COUNT);

  // the node read is taken through the capture groups, which no plan uses while a scrub read is out. The
  // capture cycle is decided a cycle ahead from the timer's next value, which keeps the compare off the
  // path from the capture depth into the group selects
  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      scrub_capture <= 1'b0;
    else
      scrub_capture <= !write_hole && !scrub_hole && scrubbing && !scrub_record_kept && write_timer != '1
                       && write_timer + 7'd1 == scrub_time;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      scrub_grouped <= 1'b0;
    else
      scrub_grouped <= scrub_capture;
  end

  always_ff @(posedge clock)
    if (scrub_grouped)
      scrub_node <= grouped_read;

  // a node is chosen in cycle 2d - 1 and encoded in 2d; the root's word is encoded from the decided update in
  // the hole's issue cycle, because that hole can follow the decision at once
  logic [5:0]           chosen_depth;
  logic                 chosen_write;
  logic                 chosen_read;
  logic [NODE_DATA-1:0] chosen_data;
  logic [NODE_BITS-1:0] chosen_index;
  logic [NODE_WORD-1:0] root_word;
  logic [NODE_WORD-1:0] root_code;
  logic [5:0]           pick_depth;
  logic [5:0]           pick_below;
  logic [NODE_BITS-1:0] pick_entry_index;
  logic                 pick_write;
  logic                 pick_read;
  logic [NODE_DATA-1:0] pick_data;
  logic [NODE_BITS-1:0] pick_index;

  update_encode #(.DATA_BITS(NODE_DATA), .CHECK_BITS(NODE_WORD - NODE_DATA)) root_encode (
    .data (entry_first_word),
    .word (root_code)
  );

  assign root_word = root_code ^ entry_node_flip;

  // the depth picked is half the timer, rounded up, kept in registers with the depth below it and its entry
  // index, which is the index below the depth picked before
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pick_depth <= '0;
      pick_below <= 6'd1;
    end else if (write_hole || scrub_hole) begin
      pick_depth <= 6'd1;
      pick_below <= 6'd2;
    end else if (write_timer != '1 && !write_timer[0]) begin
      pick_depth <= pick_depth + 6'd1;
      pick_below <= pick_below + 6'd1;
    end
  end

  always_ff @(posedge clock)
    if (write_hole)
      pick_entry_index <= entry_index[1];
    else if (write_timer != '1 && !write_timer[0])
      pick_entry_index <= entry_index[pick_below];

  always_comb begin
    pick_write = write_timer != '1 && write_timer[0] && write_timer < 7'(2 * TRIE_DEPTH) && !scrubbing
                 && entry_kind != ENTRY_RECORD && entry_kind != ENTRY_COUNT && entry_kind != ENTRY_RECORD_WORD
                 && pick_depth >= entry_first
                 && pick_depth <= (entry_kind == ENTRY_DELETE || entry_kind == ENTRY_NODE_WORD ? entry_first
                                                                                                 : entry_length);
    pick_read = write_timer != '1 && write_timer[0] && write_timer < 7'(2 * TRIE_DEPTH) && scrubbing
                && !scrub_record_kept && pick_depth == scrub_depth_kept;
    pick_data = '0;
    pick_index = pick_entry_index;
    if (pick_depth == entry_first) begin
      pick_data = entry_first_word;
      pick_index = entry_first_index;
    end else if (pick_depth == entry_length) begin
      pick_data[32] = 1'b1;
      pick_data[31:22] = entry_id;
    end else if (entry_address[5'(31 - pick_depth)]) begin
      pick_data[21] = 1'b1;
      pick_data[20:11] = entry_index[pick_below];
    end else begin
      pick_data[10] = 1'b1;
      pick_data[9:0] = entry_index[pick_below];
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      chosen_write <= 1'b0;
      chosen_read <= 1'b0;
      chosen_depth <= '0;
      chosen_data <= '0;
      chosen_index <= '0;
    end else begin
      chosen_write <= pick_write;
      chosen_read <= pick_read;
      chosen_depth <= pick_depth;
      chosen_data <= pick_data;
      chosen_index <= pick_read ? scrub_index_kept : pick_index;
    end
  end

  logic [5:0]           next_depth;
  logic                 next_write;
  logic [NODE_BITS-1:0] next_index;
  logic [NODE_WORD-1:0] next_node;
  logic [LEAF_WORD-1:0] next_leaf;
  logic [NODE_WORD-1:0] next_word;

  // the root is the only depth written from the hole's issue cycle, so the hole drives only its word
  logic root_write;
  logic root_read;
  logic next_read;

  assign root_write = write_hole && entry_kind != ENTRY_RECORD && entry_kind != ENTRY_COUNT
                      && entry_kind != ENTRY_RECORD_WORD && entry_first == '0;
  assign root_read = scrub_hole && !scrub_record && scrub_depth == '0;
  assign next_write = root_write || chosen_write;
  assign next_read = root_read || chosen_read;
  assign next_depth = root_write || root_read ? '0 : chosen_depth;
  assign next_index = root_write ? entry_first_index : root_read ? '0 : chosen_index;

  update_encode #(.DATA_BITS(NODE_DATA), .CHECK_BITS(NODE_WORD - NODE_DATA)) node_code (
    .data (chosen_data),
    .word (next_node)
  );

  update_encode #(.DATA_BITS(LEAF_DATA), .CHECK_BITS(LEAF_WORD - LEAF_DATA)) leaf_code (
    .data ({chosen_data[32], chosen_data[31:22]}),
    .word (next_leaf)
  );

  always_comb begin
    if (chosen_depth == 6'(TRIE_DEPTH))
      next_word = {(NODE_WORD - LEAF_WORD)'(0), next_leaf ^ (chosen_depth == entry_first ? entry_node_flip[LEAF_WORD-1:0]
                                                                                     : LEAF_WORD'(0))};
    else
      next_word = next_node ^ (chosen_depth == entry_first ? entry_node_flip : NODE_WORD'(0));
  end

  logic [ENTRY_WORD-1:0] record_code;

  update_encode #(.DATA_BITS(ENTRY_DATA), .CHECK_BITS(ENTRY_WORD - ENTRY_DATA)) record_encode (
    .data (entry_kind == ENTRY_RECORD_WORD ? entry_first_word[ENTRY_DATA-1:0]
           : entry_kind == ENTRY_DELETE ? ENTRY_DATA'(0) : {2'b01, entry_tag}),
    .word (record_code)
  );

  // one node per stage: the index is shared by every depth and only the selected depth's word is nonzero
  logic                 write_valid;
  logic                 write_read;
  logic [5:0]           write_depth;
  logic [NODE_BITS-1:0] write_index;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_read <= 1'b0;
      write_depth <= '0;
      write_index <= '0;
    end else begin
      write_valid <= next_write || next_read;
      write_read <= next_read;
      write_depth <= next_depth;
      write_index <= next_index;
    end
  end

  for (genvar d = 0; d < TRIE_LEVELS; d++) begin : depth
    if (d == 0) begin : root
      always_ff @(posedge clock)
        if (root_write)
          node_word[d] <= root_word;
        else
          node_word[d] <= '0;
    end else begin : below
      always_ff @(posedge clock)
        if (chosen_write && chosen_depth == 6'(d))
          node_word[d] <= next_word;
        else
          node_word[d] <= '0;
    end

    assign node_select[0][d] = write_valid && write_depth == 6'(d);
    assign node_select[1][d] = write_valid && write_depth == 6'(d);
    assign node_write[d] = write_valid && !write_read && write_depth == 6'(d);
    assign node_index[0][d] = write_index;
    assign node_index[1][d] = write_index ^ NODE_BITS'(1);
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      record_select <= '0;
      record_address <= '0;
      record_write <= 1'b0;
      record_word <= '0;
    end else begin
      record_select <= '0;
      record_address <= '0;
      record_write <= 1'b0;
      record_word <= '0;
      if (write_timer == 7'(STAGE_RECORD - 1) && scrubbing && scrub_record_kept) begin
        record_select <= 2'b11;
        record_address <= {scrub_index_kept ^ NODE_BITS'(1), scrub_index_kept};
      end else if (write_timer == 7'(STAGE_RECORD - 1) && !scrubbing && entry_kind != ENTRY_COUNT
                   && entry_kind != ENTRY_NODE_WORD) begin
        record_select <= 2'b11;
        record_address <= {entry_id ^ NODE_BITS'(1), entry_id};
        record_write <= 1'b1;
        record_word <= record_code ^ entry_record_flip;
      end
    end
  end

  // the record's hit counters: an insert starts them at one, a delete clears them and a hit count write sets
  // them. They are taken with the record word, because the next trie decision may replace the entry registers
  // in the cycle after, and a shift register carries the write to its stage, because the write timer restarts
  // at the next write hole
  localparam int COUNT_DELAY = STAGE_PREFIX_CHANGE - STAGE_PREFIX_COUNT;

  // a record scrub read reads the counters and clears them only while prefix aging is on; a write-back leaves them
  logic                   count_taken;
  logic                   count_taken_write;
  logic                   count_changed;
  logic [NODE_BITS-1:0]   count_taken_address;
  logic [COUNT_BITS-1:0]  count_taken_value;
  logic [COUNT_DELAY:1]   count_at;
  logic                   count_record_scrub;

  assign count_record_scrub = scrubbing && scrub_record_kept;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      count_taken <= 1'b0;
      count_taken_write <= 1'b0;
      count_select <= 1'b0;
      count_changed <= 1'b0;
      count_at <= '0;
    end else begin
      count_taken <= write_timer == 7'(STAGE_RECORD - 1) && (count_record_scrub
                     || (!scrubbing && entry_kind != ENTRY_NODE_WORD && entry_kind != ENTRY_RECORD_WORD));
      count_taken_write <= !count_record_scrub || scrub_clear_kept;
      count_select <= count_taken;
      count_changed <= count_taken && count_taken_write;
      count_at <= {count_at[COUNT_DELAY-1:1], count_changed};
    end
  end

  always_ff @(posedge clock) begin
    if (write_timer == 7'(STAGE_RECORD - 1)) begin
      count_taken_address <= count_record_scrub ? scrub_index_kept : entry_id;
      count_taken_value <= count_record_scrub || entry_kind == ENTRY_DELETE ? COUNT_BITS'(0)
                         : entry_kind == ENTRY_COUNT ? entry_tag[COUNT_BITS-1:0] : COUNT_BITS'(1);
    end
    if (count_taken) begin
      count_address <= count_taken_address;
      count_value <= count_taken_value;
    end
  end

  assign count_write = count_at[COUNT_DELAY];

endmodule
