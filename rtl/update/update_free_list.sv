module update_free_list
  import lookup_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset,
  output logic                                  initialized,

  // lowest free index of every list: list 0 the prefix ids, list d the nodes of depth d
  output logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] next_free,
  output logic [TRIE_LEVELS-1:0]                empty,

  // one take or release per marked list, two cycles each and five more after the start
  input  logic                                  start,
  input  logic                                  release_mode,
  input  logic [TRIE_LEVELS-1:0]                lists,
  input  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] indices,
  output logic                                  busy
);

  localparam int LISTS = TRIE_LEVELS;
  localparam int WORD_BITS = 32;
  localparam int WORD_INDEX = 5;

  // bitmap words of each list, the small depths packed
  function automatic int list_words(input int list);
    if (list == 0 || list >= NODE_BITS) return 32;
    return list <= WORD_INDEX ? 1 : 1 << (list - WORD_INDEX);
  endfunction

  function automatic logic [LISTS*NODE_BITS-1:0] bases();
    logic [LISTS*NODE_BITS-1:0] table_out;
    int base;
    base = 0;
    for (int list = 0; list < LISTS; list++) begin
      table_out[list*NODE_BITS +: NODE_BITS] = NODE_BITS'(base);
      base += list_words(list);
    end
    return table_out;
  endfunction

  function automatic logic [WORD_BITS-1:0] full_word(input int list);
    if (list == 0 || list >= WORD_INDEX) return '1;
    return WORD_BITS'((64'd1 << (1 << list)) - 1);
  endfunction

  function automatic logic [LISTS*WORD_BITS-1:0] summary_reset();
    logic [LISTS*WORD_BITS-1:0] value;
    for (int list = 0; list < LISTS; list++)
      value[list*WORD_BITS +: WORD_BITS] = list_words(list) == 32 ? '1 : WORD_BITS'((64'd1 << list_words(list)) - 1);
    return value;
  endfunction

  // the lowest set bit is isolated on the carry chain and then encoded, which keeps the logic shallow
  function automatic logic [WORD_INDEX-1:0] lowest(input logic [WORD_BITS-1:0] value);
    logic [WORD_BITS-1:0] single;
    single = value & (~value + WORD_BITS'(1));
    lowest = '0;
    for (int b = 0; b < WORD_INDEX; b++)
      for (int i = 0; i < WORD_BITS; i++)
        if (i[b]) lowest[b] = lowest[b] | single[i];
  endfunction

  localparam logic [LISTS*NODE_BITS-1:0] BASE = bases();
  localparam logic [LISTS*WORD_BITS-1:0] SUMMARY_RESET = summary_reset();

  // bitmap, one bit per free index; a read never meets a write of its own word, so no collision logic is wanted
  (* no_rw_check *)
  logic [WORD_BITS-1:0] bitmap [1024];
  logic [NODE_BITS-1:0] read_address;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] read_held;
  logic                 write;
  logic [NODE_BITS-1:0] write_address;
  logic [WORD_BITS-1:0] write_data;

  // the block has no output register here, so its word is registered in the fabric before any logic
  always_ff @(posedge clock) begin
    if (write)
      bitmap[write_address] <= write_data;
    read_data <= bitmap[read_address];
    read_held <= read_data;
  end

  // filling after reset, each word written a cycle after it is counted, so its address and value come from
  // registers
  logic [5:0]            fill_list;
  logic [WORD_INDEX-1:0] fill_word;
  logic                  filling;
  logic [NODE_BITS-1:0]  fill_address;
  logic [WORD_BITS-1:0]  fill_data;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      filling <= 1'b0;
    else
      filling <= !initialized;

  always_ff @(posedge clock) begin
    fill_address <= BASE[fill_list*NODE_BITS +: NODE_BITS] + NODE_BITS'(fill_word);
    fill_data <= full_word(int'(fill_list));
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      initialized <= 1'b0;
      fill_list <= '0;
      fill_word <= '0;
    end else if (!initialized) begin
      if (32'(fill_word) == list_words(int'(fill_list)) - 1) begin
        fill_word <= '0;
        fill_list <= fill_list + 6'd1;
        if (int'(fill_list) == LISTS - 1)
          initialized <= 1'b1;
      end else begin
        fill_word <= fill_word + 1'b1;
      end
    end
  end

  // an operation is prepared from the picked list, reads its word in the next cycle, waits one cycle for the
  // registered word and changes it in the third; operations start every other cycle, each on its own list
  logic [LISTS-1:0]                 pending;
  logic                             releasing;
  logic                             prepared;
  logic                             waiting;
  logic                             changing;
  logic [5:0]                       prepared_list;
  logic [NODE_BITS-1:0]             prepared_index;
  logic [NODE_BITS-1:0]             prepared_base;
  logic [WORD_BITS-1:0]             prepared_summary;
  logic [NODE_BITS-1:0]             prepared_free;
  logic                             prepared_empty;
  logic [WORD_INDEX-1:0]            next_word;
  logic                             lowers;
  logic [5:0]                       list;
  logic [NODE_BITS-1:0]             index;
  logic [NODE_BITS-1:0]             base_held;
  logic [WORD_BITS-1:0]             summary_held;
  logic                             second;
  logic [5:0]                       second_list;
  logic [WORD_INDEX-1:0]            second_word;
  logic                             refresh;
  logic [5:0]                       refresh_list;
  logic [WORD_INDEX-1:0]            refresh_word;
  logic [WORD_BITS-1:0]             refresh_data;
  logic                             update;
  logic [5:0]                       update_list;
  logic [NODE_BITS-1:0]             update_index;
  logic [NODE_BITS-1:0]             list_free;
  logic                             list_empty;
  (* ram_style = "distributed" *)
  logic [WORD_BITS-1:0]             summary [LISTS];
  logic                             summary_write;
  logic [5:0]                       summary_list;
  logic [WORD_BITS-1:0]             summary_data;
  logic                             summary_store;
  logic [5:0]                       summary_store_list;
  logic [WORD_BITS-1:0]             summary_store_data;
  logic [5:0]                       pick;
  logic [NODE_BITS-1:0]             pick_index;
  logic [NODE_BITS-1:0]             pick_base;
  logic [WORD_BITS-1:0]             changed;
  logic [WORD_BITS-1:0]             remaining;

  function automatic logic [5:0] first_of(input logic [LISTS-1:0] marked);
    logic [LISTS-1:0] single;
    single = marked & (~marked + LISTS'(1));
    first_of = '0;
    for (int b = 0; b < 6; b++)
      for (int l = 0; l < LISTS; l++)
        if (l[b]) first_of[b] = first_of[b] | single[l];
  endfunction

  assign pick_index = releasing ? indices[pick] : next_free[pick];
  assign pick_base = BASE[pick*NODE_BITS +: NODE_BITS];
  assign changed = releasing ? read_held | (WORD_BITS'(1) << index[WORD_INDEX-1:0])
                             : read_held & ~(WORD_BITS'(1) << index[WORD_INDEX-1:0]);
  assign remaining = summary_held & ~(WORD_BITS'(1) << index[NODE_BITS-1:WORD_INDEX]);
  assign busy = start || pending != 0 || prepared || waiting || changing || second || refresh || update
                || summary_store;

  // one word per list of the words that hold a free bit, in lut ram
  always_comb begin
    summary_write = !initialized && fill_word == '0;
    summary_list = fill_list;
    summary_data = SUMMARY_RESET[fill_list*WORD_BITS +: WORD_BITS];
    if (initialized) begin
      summary_write = changing && (releasing || changed == 0);
      summary_list = list;
      summary_data = releasing ? summary_held | (WORD_BITS'(1) << index[NODE_BITS-1:WORD_INDEX]) : remaining;
    end
  end

  // the write is registered first, because the empty test of the changed word would otherwise drive every
  // write enable of the lut ram; no later operation of the same decision reads that list's summary
  always_ff @(posedge clock or posedge reset)
    if (reset)
      summary_store <= 1'b0;
    else
      summary_store <= summary_write;

  always_ff @(posedge clock) begin
    summary_store_list <= summary_list;
    summary_store_data <= summary_data;
    if (summary_store)
      summary[summary_store_list] <= summary_store_data;
  end

  // a waiting operation reads the next word the summary shows, which is used only if its own word becomes empty
  always_comb begin
    read_address = prepared_base + NODE_BITS'(prepared_index[NODE_BITS-1:WORD_INDEX]);
    if (waiting)
      read_address = base_held + NODE_BITS'(next_word);
    write = filling || changing;
    write_address = filling ? fill_address : base_held + NODE_BITS'(index[NODE_BITS-1:WORD_INDEX]);
    write_data = filling ? fill_data : changed;
  end

  // the next word and the comparison of a release are found a cycle ahead of their use
  always_ff @(posedge clock) begin
    if (!prepared) begin
      prepared_list <= pick;
      prepared_index <= pick_index;
      prepared_base <= pick_base;
      prepared_summary <= summary[pick];
      prepared_free <= next_free[pick];
      prepared_empty <= empty[pick];
    end
    if (prepared) begin
      list <= prepared_list;
      index <= prepared_index;
      base_held <= prepared_base;
      summary_held <= prepared_summary;
      next_word <= lowest(prepared_summary & ~(WORD_BITS'(1) << prepared_index[NODE_BITS-1:WORD_INDEX]));
      list_free <= prepared_free;
      list_empty <= prepared_empty;
    end
    if (waiting)
      lowers <= list_empty || index < list_free;
  end

  // the lowest free bit of a word is found into one register and written to its list a cycle later, so the
  // search does not fan out to every list. A release that lowers its list takes the same register, so the
  // index registers have a single write port
  always_ff @(posedge clock) begin
    if (changing && releasing) begin
      update_list <= list;
      update_index <= index;
    end else if (second) begin
      update_list <= second_list;
      update_index <= {second_word, lowest(read_held)};
    end else begin
      update_list <= refresh_list;
      update_index <= {refresh_word, lowest(refresh_data)};
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pending <= '0;
      pick <= '0;
      releasing <= 1'b0;
      prepared <= 1'b0;
      waiting <= 1'b0;
      changing <= 1'b0;
      second <= 1'b0;
      second_list <= '0;
      second_word <= '0;
      refresh <= 1'b0;
      refresh_list <= '0;
      refresh_word <= '0;
      refresh_data <= '0;
      update <= 1'b0;
      next_free <= '0;
      empty <= '0;
    end else begin
      // the next word of a take that emptied its own word is in the register a cycle after the change
      second <= 1'b0;
      refresh <= 1'b0;
      update <= second || refresh || (changing && releasing && lowers);
      if (update)
        next_free[update_list] <= update_index;

      if (start) begin
        pending <= lists;
        pick <= first_of(lists);
        releasing <= release_mode;
      end else if (pending != 0 && !prepared) begin
        prepared <= 1'b1;
        pending[pick] <= 1'b0;
      end

      // the next list is picked while the one just prepared reads its word, from the pending lists left
      if (!start && prepared)
        pick <= first_of(pending);

      if (prepared) begin
        prepared <= 1'b0;
        waiting <= 1'b1;
      end

      if (waiting) begin
        waiting <= 1'b0;
        changing <= 1'b1;
      end

      if (changing) begin
        changing <= 1'b0;
        if (releasing) begin
          if (lowers)
            empty[list] <= 1'b0;
        end else if (changed != 0) begin
          refresh <= 1'b1;
          refresh_list <= list;
          refresh_word <= index[NODE_BITS-1:WORD_INDEX];
          refresh_data <= changed;
        end else if (remaining == 0) begin
          empty[list] <= 1'b1;
        end else begin
          second <= 1'b1;
          second_list <= list;
          second_word <= next_word;
        end
      end
    end
  end

endmodule
