module update_trie_plan
  import lookup_pkg::*;
  import update_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,

  // planning hole, in its issue cycle
  input  logic                                  plan_hole,
  input  logic                                  plan_insert,
  input  logic [31:0]                           plan_address,
  input  logic [5:0]                            plan_length,
  input  logic [15:0]                           plan_tag,
  input  node_read_t [TRIE_LEVELS-1:0]          node_read,

  // outcome, registered, from cycle 71 of the planning hole
  input  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] next_free,
  input  logic [TRIE_LEVELS-1:0]                empty,
  output update_code_t                          code,
  output logic                                  writes,
  output logic                                  nodes,
  output logic [TRIE_LEVELS-1:0]                free_lists,
  output logic                                  free_release,
  output logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] free_indices,
  output logic signed [1:0]                     prefix_change,

  // the decided update, kept until its write hole has passed
  input  logic                                  commit,
  input  logic [NODE_WORD-1:0]                 node_flip,
  input  logic [ENTRY_WORD-1:0]                 record_flip,
  input  logic                                  write_hole,

  // hole inputs, each registered for its stage
  output logic [1:0][TRIE_LEVELS-1:0]           node_select,
  output logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0] node_index,
  output logic [TRIE_LEVELS-1:0]                node_write,
  output logic [TRIE_LEVELS-1:0][NODE_WORD-1:0] node_word,
  output logic [1:0]                            record_select,
  output logic [1:0][NODE_BITS-1:0]             record_address,
  output logic                                  record_write,
  output logic [ENTRY_WORD-1:0]                 record_word
);

  // the plan
  logic                 insert;
  logic [31:0]          address;
  logic [5:0]           length;
  logic [15:0]          tag;
  logic [6:0]           timer;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      timer <= '1;
    else if (plan_hole)
      timer <= 7'd1;
    else if (timer != '1)
      timer <= timer + 7'd1;
  end

  // the plan is taken a cycle after its hole, before its first read
  logic        plan_taken;
  logic        plan_insert_held;
  logic [31:0] plan_address_held;
  logic [5:0]  plan_length_held;
  logic [15:0] plan_tag_held;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      plan_taken <= 1'b0;
    else
      plan_taken <= plan_hole;

  always_ff @(posedge clock) begin
    plan_insert_held <= plan_insert;
    plan_address_held <= plan_address;
    plan_length_held <= plan_length;
    plan_tag_held <= plan_tag;
    if (plan_taken) begin
      insert <= plan_insert_held;
      address <= plan_address_held;
      length <= plan_length_held;
      tag <= plan_tag_held;
    end
  end

  // depth d is presented in cycle 2d + 4, taken in 2d + 5
  logic                 taken;
  logic [5:0]           taken_depth;
  node_read_t           taken_read;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      taken <= 1'b0;
    else
      taken <= timer >= 7'd4 && timer <= 7'(return_node(TRIE_DEPTH)) && !timer[0];
  end

  logic [5:0] read_depth;

  assign read_depth = timer < 7'd4 || timer > 7'(return_node(TRIE_DEPTH)) ? '0 : 6'((timer - 7'd4) >> 1);

  always_ff @(posedge clock) begin
    taken_depth <= read_depth;
    taken_read <= node_read[read_depth];
  end

  // walk along the prefix
  logic                                  walking;
  logic                                  failed;
  logic [5:0]                            last;
  logic [NODE_BITS-1:0]                  last_index;
  logic [NODE_DATA-1:0]                  last_word;
  logic                                  reached;
  logic [5:0]                            anchor;
  logic [NODE_BITS-1:0]                  anchor_index;
  logic [NODE_DATA-1:0]                  anchor_word;
  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] path_index;

  always_ff @(posedge clock) begin
    logic turn;
    if (plan_taken) begin
      walking <= 1'b1;
      failed <= 1'b0;
      reached <= 1'b0;
      last <= '0;
      anchor <= '0;
    end else if (taken && walking && taken_depth <= length) begin
      turn = address[5'(31 - taken_depth)];
      if (taken_read.status == STATUS_UNCORRECTABLE) begin
        walking <= 1'b0;
        failed <= 1'b1;
      end else begin
        path_index[taken_depth] <= taken_read.index;
        last <= taken_depth;
        last_index <= taken_read.index;
        last_word <= taken_read.data;
        if (taken_depth == length) begin
          walking <= 1'b0;
          reached <= 1'b1;
        end else begin
          walking <= turn ? taken_read.data[21] : taken_read.data[10];
          // a node that keeps a prefix or its other child survives a delete below it
          if (taken_depth == 0 || taken_read.data[32] || (turn ? taken_read.data[10] : taken_read.data[21])) begin
            anchor <= taken_depth;
            anchor_index <= taken_read.index;
            anchor_word <= taken_read.data;
          end
        end
      end
    end
  end

  // outcome
  logic                 held;
  logic [NODE_BITS-1:0] held_id;
  logic                 kept;
  logic [5:0]           survivor;
  logic [TRIE_LEVELS-1:0] span;
  logic                 room;

  assign held = reached && last_word[32];
  assign held_id = last_word[31:22];
  assign kept = last_word[10] || last_word[21];
  assign survivor = length == 0 || kept ? length : anchor;

  always_comb begin
    for (int d = 0; d < TRIE_LEVELS; d++)
      span[d] = 6'(d) > (insert ? last : survivor) && 6'(d) <= length;
    room = !empty[0] && (span & empty & ~TRIE_LEVELS'(1)) == 0;
  end

  always_ff @(posedge clock) begin
    code <= CODE_DONE;
    writes <= 1'b1;
    nodes <= !(insert && held);
    free_lists <= '0;
    free_release <= !insert;
    prefix_change <= '0;
    if (failed) begin
      code <= CODE_ERROR;
      writes <= 1'b0;
      nodes <= 1'b0;
    end else if (insert) begin
      if (!held) begin
        if (room) begin
          free_lists <= span | TRIE_LEVELS'(1);
          prefix_change <= 2'sd1;
        end else begin
          code <= CODE_FULL;
          writes <= 1'b0;
          nodes <= 1'b0;
        end
      end
    end else if (held) begin
      free_lists <= span | TRIE_LEVELS'(1);
      prefix_change <= -2'sd1;
    end else begin
      code <= CODE_NOT_FOUND;
      writes <= 1'b0;
      nodes <= 1'b0;
    end
  end

  // the decided update
  typedef enum logic [1:0] {
    ENTRY_NODES,
    ENTRY_RECORD,
    ENTRY_DELETE
  } entry_kind_t;

  entry_kind_t                           entry_kind;
  logic [5:0]                            entry_first;
  logic [5:0]                            entry_length;
  logic [31:0]                           entry_address;
  logic [NODE_BITS-1:0]                  entry_first_index;
  logic [NODE_DATA-1:0]                  entry_first_word;
  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] entry_index;
  logic [NODE_BITS-1:0]                  entry_id;
  logic [15:0]                           entry_tag;
  logic [NODE_WORD-1:0]                  entry_node_flip;
  logic [ENTRY_WORD-1:0]                 entry_record_flip;

  assign free_indices = {entry_index[TRIE_LEVELS-1:1], entry_id};

  // the first node's data as the decision gives it
  logic [NODE_DATA-1:0] entry_word;

  always_comb begin
    entry_word = last_word;
    if (insert && !held) begin
      if (last == length) begin
        entry_word[32] = 1'b1;
        entry_word[31:22] = next_free[0];
      end else if (address[5'(31 - last)]) begin
        entry_word[21] = 1'b1;
        entry_word[20:11] = next_free[last + 6'd1];
      end else begin
        entry_word[10] = 1'b1;
        entry_word[9:0] = next_free[last + 6'd1];
      end
    end else if (!insert) begin
      if (survivor == length) begin
        entry_word[32:22] = '0;
      end else begin
        entry_word = anchor_word;
        if (address[5'(31 - survivor)])
          entry_word[21:11] = '0;
        else
          entry_word[10:0] = '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (commit) begin
      entry_length <= length;
      entry_address <= address;
      entry_tag <= tag;
      entry_node_flip <= node_flip;
      entry_record_flip <= record_flip;
      entry_first_word <= entry_word;
      if (insert && held) begin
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
        entry_first_index <= survivor == length ? last_index : anchor_index;
        entry_index <= path_index;
      end
    end
  end

  // write hole: depth d in cycle 2d + 1, the record in 67
  logic [6:0] write_timer;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      write_timer <= '1;
    else if (write_hole)
      write_timer <= 7'd1;
    else if (write_timer != '1)
      write_timer <= write_timer + 7'd1;
  end

  // a node is chosen in cycle 2d - 1 and encoded in 2d; the root's word is encoded from the decided update in
  // the hole's issue cycle, because that hole can follow the decision at once
  logic [5:0]           chosen_depth;
  logic                 chosen_write;
  logic [NODE_DATA-1:0] chosen_data;
  logic [NODE_BITS-1:0] chosen_index;
  logic [NODE_WORD-1:0] root_word;
  logic [NODE_WORD-1:0] root_code;
  logic [5:0]           pick_depth;
  logic                 pick_write;
  logic [NODE_DATA-1:0] pick_data;
  logic [NODE_BITS-1:0] pick_index;

  update_encode #(.DATA_BITS(NODE_DATA), .CHECK_BITS(NODE_WORD - NODE_DATA)) root_encode (
    .data (entry_first_word),
    .word (root_code)
  );

  assign root_word = root_code ^ entry_node_flip;

  assign pick_depth = 6'((write_timer + 7'd1) >> 1);

  always_comb begin
    pick_write = write_timer != '1 && write_timer[0] && write_timer < 7'(2 * TRIE_DEPTH)
                 && entry_kind != ENTRY_RECORD && pick_depth >= entry_first
                 && pick_depth <= (entry_kind == ENTRY_DELETE ? entry_first : entry_length);
    pick_data = '0;
    pick_index = entry_index[pick_depth];
    if (pick_depth == entry_first) begin
      pick_data = entry_first_word;
      pick_index = entry_first_index;
    end else if (pick_depth == entry_length) begin
      pick_data[32] = 1'b1;
      pick_data[31:22] = entry_id;
    end else if (entry_address[5'(31 - pick_depth)]) begin
      pick_data[21] = 1'b1;
      pick_data[20:11] = entry_index[pick_depth + 6'd1];
    end else begin
      pick_data[10] = 1'b1;
      pick_data[9:0] = entry_index[pick_depth + 6'd1];
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      chosen_write <= 1'b0;
      chosen_depth <= '0;
      chosen_data <= '0;
      chosen_index <= '0;
    end else begin
      chosen_write <= pick_write;
      chosen_depth <= pick_depth;
      chosen_data <= pick_data;
      chosen_index <= pick_index;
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

  assign root_write = write_hole && entry_kind != ENTRY_RECORD && entry_first == '0;
  assign next_write = root_write || chosen_write;
  assign next_depth = root_write ? '0 : chosen_depth;
  assign next_index = root_write ? entry_first_index : chosen_index;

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
    .data (entry_kind == ENTRY_DELETE ? ENTRY_DATA'(0) : {2'b01, entry_tag}),
    .word (record_code)
  );

  // one node per stage: the index is shared by every depth and only the selected depth's word is nonzero
  logic                 write_valid;
  logic [5:0]           write_depth;
  logic [NODE_BITS-1:0] write_index;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_depth <= '0;
      write_index <= '0;
    end else begin
      write_valid <= next_write;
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
    assign node_write[d] = write_valid && write_depth == 6'(d);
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
      if (write_timer == 7'(STAGE_RECORD - 1)) begin
        record_select <= 2'b11;
        record_address <= {entry_id ^ NODE_BITS'(1), entry_id};
        record_write <= 1'b1;
        record_word <= record_code ^ entry_record_flip;
      end
    end
  end

endmodule
