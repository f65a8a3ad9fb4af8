module lookup_core
  import ermine_pkg::*;
  import lookup_pkg::*;
#(
  // the trie blocks on the floorplan's sites, in walk order, and the MAC blocks spread along two rows
  parameter bit PLACE_TRIE = 1'b1,
  parameter bit PLACE_MAC = 1'b1
) (
  input  logic                                        clock,
  input  logic                                        reset,
  output logic                                        ready,

  // lanes
  input  logic [1:0]                                  issue_valid,
  input  issue_kind_t [1:0]                           issue_kind,
  input  logic [1:0][8:0]                             issue_sequence,
  input  descriptor_t [1:0]                           issue_descriptor,
  output logic [1:0]                                  result_valid,
  output result_entry_t [1:0]                         result,
  output logic [1:0]                                  issued,
  output logic [1:0][8:0]                             last_sequence,

  // hole, issue cycle
  input  logic                                        hole,
  input  descriptor_t [1:0]                           hole_key,
  input  logic                                        hole_default_write,
  input  logic [15:0]                                 hole_default_tag,
  input  logic                                        hole_precedence_write,
  input  logic [12:0]                                 hole_precedence,

  // hole accesses, each in the cycle of its table's stage
  input  logic [1:0]                                  hole_bucket_select,
  input  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket,
  input  logic [1:0][MAC_RAMS-1:0]                    hole_mac_write,
  input  logic [1:0][MAC_WORD-1:0]                    hole_mac_word,
  input  logic [1:0][TRIE_LEVELS-1:0]                 hole_node_select,
  input  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0]  hole_node_index,
  input  logic [1:0][TRIE_LEVELS-1:0]                 hole_node_write,
  input  logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0]  hole_node_word,
  input  logic [1:0]                                  hole_record_select,
  input  logic [1:0][NODE_BITS-1:0]                   hole_record_address,
  input  logic [1:0]                                  hole_record_write,
  input  logic [1:0][ENTRY_WORD-1:0]                  hole_record_word,
  input  logic [1:0]                                  hole_vlan_write,
  input  logic [1:0][ENTRY_WORD-1:0]                  hole_vlan_word,
  input  logic                                        hole_port_write,
  input  logic [16:0]                                 hole_port_entry,
  input  logic                                        hole_count_select,
  input  logic [SUB_TABLES-1:0][BUCKET_BITS-1:0]      hole_count_bucket,
  input  count_mode_t [SUB_TABLES-1:0]                hole_count_mode,
  input  logic [SUB_TABLES-1:0][1:0]                  hole_count_way,
  input  logic [COUNT_BITS-1:0]                       hole_count_value,
  input  logic [3:0]                                  hole_count_source,
  input  logic                                        hole_prefix_count_select,
  input  logic [NODE_BITS-1:0]                        hole_prefix_count_address,
  input  logic                                        hole_prefix_count_write,
  input  logic [COUNT_BITS-1:0]                       hole_prefix_count_value,

  // hole reads
  output logic                                        hole_mac_valid,
  output logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket_read,
  output mac_read_t [1:0][MAC_RAMS-1:0]               hole_mac_read,
  output logic [TRIE_LEVELS-1:0]                      hole_node_valid,
  output node_read_t [1:0][TRIE_LEVELS-1:0]           hole_node_read,
  output logic                                        hole_done,
  output record_read_t [1:0]                          hole_record_read,
  output entry_read_t [1:0]                           hole_vlan_read,
  output logic [1:0][16:0]                            hole_port_read,
  output logic                                        hole_count_valid,
  output logic [1:0][MAC_RAMS-1:0][COUNT_BITS-1:0]    hole_count_read,
  output logic [1:0][COUNT_BITS-1:0]                  hole_prefix_count_read,

  // registers
  input  hash_fill_t                                  hash_fill,
  output logic [12:0]                                 precedence,
  output logic [15:0]                                 default_tag,
  input  logic [3:0]                                  ecc_count_write,
  input  logic [31:0]                                 ecc_count_value,
  output logic [3:0][15:0]                            ecc_corrected,
  output logic [3:0][15:0]                            ecc_uncorrectable,
  output logic [3:0][15:0]                            ecc_address,
  output logic [3:0]                                  ecc_address_uncorrectable
);

  typedef struct packed {
    logic                 walking;
    logic                 walk_error;
    logic                 best_valid;
    logic [NODE_BITS-1:0] best;
    logic [NODE_BITS-1:0] node;
  } walk_t;

  typedef struct packed {
    logic        hit;
    logic        error;
    logic [15:0] tag;
  } source_t;

  // a flagged MAC hit, and an uncorrectable word voted flagged with no MAC hit
  typedef struct packed {
    logic flagged;
    logic hidden;
  } quarantine_t;

  // what a lane carries, indexed by the cycle after issue
  slot_kind_t [1:0][LATENCY:1]                                  kind;
  logic [1:0][STAGE_MERGE:1][8:0]                               sequence_number;
  descriptor_t [1:0][STAGE_PORT:1]                              key;
  logic [1:0][RETURN_MAC:STAGE_MAC+1][SUB_TABLES-1:0][BUCKET_BITS-1:0] bucket;
  source_t [1:0][STAGE_MERGE:RETURN_MAC+1]                      mac;
  quarantine_t [1:0][STAGE_MERGE:RETURN_MAC+1]                  mac_quarantine;
  walk_t [1:0][STAGE_PORT:1]                                    walk;
  walk_t [1:0][STAGE_PORT-1:1]                                  walk_next;
  logic [STAGE_MERGE:1]                                         registers;

  // mac lookup
  logic [1:0][HASH_ROWS-1:0][3:0]                hash_part;
  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0]   mac_bucket;
  logic [1:0][MAC_RAMS-1:0]                      mac_write;
  logic [1:0][MAC_WORD-1:0]                      mac_data;
  logic [1:0][KEY_BITS-1:0]                      mac_key;
  logic [1:0]                                    mac_hole;
  status_t [1:0][MAC_RAMS-1:0]                   mac_status;
  logic [1:0]                                    mac_hit;
  logic [1:0][3:0]                               mac_hit_ram;
  logic [1:0][MAC_RAMS-1:0]                      mac_match;
  logic [1:0]                                    mac_error;
  logic [1:0]                                    mac_hidden;
  logic [1:0][15:0]                              mac_tag;
  logic [1:0]                                    mac_flag;

  // clearing after reset
  logic        clearing;
  logic [10:0] clear_count;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_count <= '0;
      ready <= 1'b0;
    end else begin
      if (clearing)
        clear_count <= clear_count + 11'd1;
      if (clear_count == 11'(CLEAR_CYCLES - 1))
        clearing <= 1'b0;
      ready <= !clearing;
    end
  end

  // clearing slots carry their addresses in the key, and port b counts down so the two ports never meet
  descriptor_t [1:0] clear_key;

  assign clear_key[0] = {clear_count[5:0], 1'b0, clear_count, 38'b0, clear_count[NODE_BITS-1:0], 22'b0,
                         clear_count[NODE_BITS-1:0]};
  assign clear_key[1] = {clear_count[5:0], 1'b1, clear_count, 38'b0, ~clear_count[NODE_BITS-1:0], 22'b0,
                         ~clear_count[NODE_BITS-1:0]};

  // issue
  logic take_hole;
  logic register_hole;

  assign take_hole = hole && ready;
  assign register_hole = take_hole && (hole_default_write || hole_precedence_write);

  for (genvar l = 0; l < LANES; l++) begin : lane
    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        kind[l] <= {LATENCY{SLOT_EMPTY}};
        issued[l] <= 1'b0;
        last_sequence[l] <= '0;
      end else begin
        for (int s = 2; s <= LATENCY; s++)
          kind[l][s] <= kind[l][s-1];
        if (clearing)
          kind[l][1] <= SLOT_CLEAR;
        else if (take_hole)
          kind[l][1] <= SLOT_HOLE;
        else if (issue_valid[l] && ready)
          case (issue_kind[l])
            ISSUE_LOOKUP: kind[l][1] <= SLOT_LOOKUP;
            ISSUE_ERROR:  kind[l][1] <= SLOT_ERROR;
            default:      kind[l][1] <= SLOT_END;
          endcase
        else
          kind[l][1] <= SLOT_EMPTY;

        if (!take_hole && issue_valid[l] && ready && issue_kind[l] != ISSUE_END) begin
          issued[l] <= 1'b1;
          last_sequence[l] <= issue_sequence[l];
        end
      end
    end

    always_ff @(posedge clock) begin
      sequence_number[l][1] <= issue_sequence[l];
      key[l][1] <= clearing ? clear_key[l] : take_hole ? hole_key[l] : issue_descriptor[l];
      walk[l][1] <= walk_t'({1'b1, {(NODE_BITS * 2 + 2){1'b0}}});
      for (int s = 2; s <= STAGE_MERGE; s++)
        sequence_number[l][s] <= sequence_number[l][s-1];
      for (int s = 2; s <= STAGE_PORT; s++)
        key[l][s] <= key[l][s-1];
      for (int s = 2; s <= STAGE_PORT; s++)
        walk[l][s] <= walk_next[l][s-1];
      bucket[l][STAGE_MAC+1] <= mac_bucket[l];
      for (int s = STAGE_MAC + 2; s <= RETURN_MAC; s++)
        bucket[l][s] <= bucket[l][s-1];
      mac[l][RETURN_MAC+1] <= {mac_hit[l], mac_error[l] && !mac_hit[l], mac_tag[l]};
      for (int s = RETURN_MAC + 2; s <= STAGE_MERGE; s++)
        mac[l][s] <= mac[l][s-1];
      mac_quarantine[l][RETURN_MAC+1] <= {mac_hit[l] && mac_flag[l], mac_hidden[l] && !mac_hit[l]};
      for (int s = RETURN_MAC + 2; s <= STAGE_MERGE; s++)
        mac_quarantine[l][s] <= mac_quarantine[l][s-1];
    end
  end

  always_ff @(posedge clock) begin
    registers[1] <= register_hole;
    for (int s = 2; s <= STAGE_MERGE; s++)
      registers[s] <= registers[s-1];
  end

  // register writes wait in order until their hole reaches the merge
  logic [15:0][30:0] register_queue;
  logic [3:0]        register_in;
  logic [3:0]        register_out;
  logic              register_apply;
  logic [30:0]       register_entry;

  assign register_apply = kind[0][STAGE_MERGE] == SLOT_HOLE && registers[STAGE_MERGE];
  assign register_entry = register_queue[register_out];

  always_ff @(posedge clock) begin
    if (register_hole)
      register_queue[register_in] <= {hole_default_write, hole_default_tag, hole_precedence_write, hole_precedence};
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      register_in <= '0;
      register_out <= '0;
      precedence <= PRECEDENCE_RESET;
      default_tag <= DEFAULT_TAG_RESET;
    end else begin
      if (register_hole)
        register_in <= register_in + 4'd1;
      if (register_apply) begin
        register_out <= register_out + 4'd1;
        if (register_entry[30])
          default_tag <= register_entry[29:14];
        if (register_entry[13])
          precedence <= register_entry[12:0];
      end
    end
  end

  // mac: hash in cycles 1 and 2, read in 3, words in 5 to 8
  logic [1:0][HASH_SLICES-1:0][HASH_ROWS-1:0] hash_word;

  for (genvar l = 0; l < LANES; l++) begin : hash
    lookup_hash_table hash_table (
      .clock,
      .fill  (hash_fill),
      .key   ({key[l][1].vlan, key[l][1].mac}),
      .word  (hash_word[l])
    );

    // partial parities of four slices each
    for (genvar r = 0; r < HASH_ROWS; r++) begin : row
      logic [15:0] column;

      for (genvar s = 0; s < HASH_SLICES; s++) begin : slice
        assign column[s] = hash_word[l][s][r];
      end
      assign column[15] = 1'b0;

      always_ff @(posedge clock) begin
        for (int q = 0; q < 4; q++)
          hash_part[l][r][q] <= ^column[q*4 +: 4];
      end
    end

    for (genvar m = 0; m < SUB_TABLES; m++) begin : sub_table
      logic [BUCKET_BITS-1:0] hashed;

      for (genvar i = 0; i < BUCKET_BITS; i++) begin : bucket_bit
        assign hashed[i] = ^hash_part[l][m*BUCKET_BITS + i];
      end

      assign mac_bucket[l][m] = kind[l][STAGE_MAC] == SLOT_CLEAR ? key[l][STAGE_MAC].mac[BUCKET_BITS-1:0]
                              : kind[l][STAGE_MAC] == SLOT_HOLE && hole_bucket_select[l] ? hole_bucket[l][m]
                              : hashed;
    end

    assign mac_write[l] = kind[l][STAGE_MAC] == SLOT_CLEAR ? '1
                        : kind[l][STAGE_MAC] == SLOT_HOLE ? hole_mac_write[l] : '0;
    assign mac_data[l] = hole_mac_word[l];
    assign mac_key[l] = {key[l][RETURN_MAC-1].vlan, key[l][RETURN_MAC-1].mac};
    assign mac_hole[l] = kind[l][RETURN_MAC-1] == SLOT_HOLE;
  end

  lookup_mac #(.PLACED(PLACE_MAC)) mac_table (
    .clock      (clock),
    .bucket     (mac_bucket),
    .write      (mac_write),
    .write_data (mac_data),
    .key        (mac_key),
    .hole       (mac_hole),
    .status     (mac_status),
    .hole_read  (hole_mac_read),
    .hit        (mac_hit),
    .hit_ram    (mac_hit_ram),
    .slot_match (mac_match),
    .error      (mac_error),
    .hidden     (mac_hidden),
    .tag        (mac_tag),
    .flag       (mac_flag)
  );

  assign hole_mac_valid = kind[0][RETURN_MAC] == SLOT_HOLE;
  assign hole_bucket_read = {bucket[1][RETURN_MAC], bucket[0][RETURN_MAC]};

  // hit counters of the mac slots, one set per lane, counted in cycle 8 from the slot that hit; a hole reads
  // them in the same cycles and changes them as the update engine tells
  logic [1:0][SUB_TABLES-1:0][WAYS-1:0]                  count_write;
  logic [1:0][SUB_TABLES-1:0][COUNT_BITS-1:0]            count_value;
  logic [1:0][SUB_TABLES-1:0][WAYS-1:0][COUNT_BITS-1:0]  counts;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]                                            hit_counted;
  logic [1:0][13:0]                                      hit_slot;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar l = 0; l < LANES; l++) begin : counting
    logic [MAC_RAMS-1:0][COUNT_BITS-1:0] slot_count;
    logic                                counting_lookup;
    logic                                hole_change;

    assign slot_count = counts[l];
    assign counting_lookup = kind[l][STAGE_COUNT_CHANGE] == SLOT_LOOKUP;
    assign hit_counted[l] = counting_lookup && mac_hit[l];
    assign hit_slot[l] = {mac_hit_ram[l], bucket[l][STAGE_COUNT_CHANGE][mac_hit_ram[l] / 4'(WAYS)]};
    assign hole_change = kind[l][STAGE_COUNT_CHANGE] == SLOT_HOLE;

    for (genvar m = 0; m < SUB_TABLES; m++) begin : sub_table
      logic [BUCKET_BITS-1:0] address;

      assign address = kind[l][STAGE_COUNT] == SLOT_HOLE && hole_count_select ? hole_count_bucket[m]
                     : bucket[l][STAGE_COUNT][m];

      // at most one slot matches, so its counter is picked by an OR rather than by the index of the match
      logic [WAYS-1:0] matched;

      assign matched = mac_match[l][m*WAYS +: WAYS];

      always_comb begin
        count_write[l][m] = '0;
        count_value[l][m] = '0;
        if (kind[l][STAGE_COUNT_CHANGE] == SLOT_CLEAR) begin
          count_write[l][m] = '1;
        end else if (counting_lookup) begin
          count_write[l][m] = matched;
          for (int w = 0; w < WAYS; w++)
            if (matched[w])
              count_value[l][m] = count_value[l][m] | (counts[l][m][w] == '1 ? counts[l][m][w]
                                                       : counts[l][m][w] + COUNT_BITS'(1));
        end else if (hole_change && hole_count_mode[m] != COUNT_KEEP) begin
          count_write[l][m][hole_count_way[m]] = 1'b1;
          count_value[l][m] = hole_count_mode[m] == COUNT_COPY ? slot_count[hole_count_source] : hole_count_value;
        end
      end

      lookup_count #(.SLOTS(WAYS)) counter (
        .clock        (clock),
        .reset        (reset),
        .read_address (address),
        .count        (counts[l][m]),
        .write        (count_write[l][m]),
        .write_value  (count_value[l][m])
      );
    end

    always_ff @(posedge clock)
      if (hole_change)
        hole_count_read[l] <= slot_count;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      hole_count_valid <= 1'b0;
    else
      hole_count_valid <= kind[0][STAGE_COUNT_CHANGE] == SLOT_HOLE;
  end

  // trie: depth d read in cycle 2d+1, its word corrected in 2d+3
  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0] node_address;
  logic [1:0][TRIE_LEVELS-1:0]                node_write;
  logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0] node_data;
  logic [1:0][TRIE_LEVELS-1:0][NODE_DATA-1:0] node;
  status_t [1:0][TRIE_LEVELS-1:0]             node_status;
  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0] walk_child;

  for (genvar d = 0; d < TRIE_LEVELS; d++) begin : level
    localparam int ACCESS = 2 * d + 1;

    for (genvar l = 0; l < LANES; l++) begin : port
      logic                 clear;
      logic                 other;
      logic [NODE_BITS-1:0] other_address;

      // the walk's own index goes last into the address mux
      assign clear = kind[l][ACCESS] == SLOT_CLEAR;
      assign other = clear || (kind[l][ACCESS] == SLOT_HOLE && hole_node_select[l][d]);
      assign other_address = clear ? key[l][ACCESS].ipv4[NODE_BITS-1:0] : hole_node_index[l][d];

      if (d == 0) begin : root
        assign node_address[l][d] = other ? other_address : '0;
      end else begin : child
        assign node_address[l][d] = other ? other_address : walk_child[l][d-1];
      end

      assign node_write[l][d] = clear || (kind[l][ACCESS] == SLOT_HOLE && hole_node_write[l][d]);
      assign node_data[l][d] = hole_node_word[l][d];
    end

    lookup_trie_level #(.DEPTH(d), .PLACED(PLACE_TRIE)) trie_level (
      .clock      (clock),
      .write      ({node_write[1][d], node_write[0][d]}),
      .address    ({node_address[1][d], node_address[0][d]}),
      .write_data ({node_data[1][d], node_data[0][d]}),
      .data       ({node[1][d], node[0][d]}),
      .status     ({node_status[1][d], node_status[0][d]})
    );
  end

  // prefix record, read in cycle 67 with the best match so far
  logic [1:0][NODE_BITS-1:0]  record_address;
  logic [1:0]                 record_write;
  logic [1:0][ENTRY_WORD-1:0] record_data;
  logic [1:0][ENTRY_DATA-1:0] record;
  status_t [1:0]              record_status;

  // walk
  function automatic walk_t walk_step(input walk_t now, input logic [10:0] prefix, input logic [1:0] status,
                                      input logic child_valid, input logic [NODE_BITS-1:0] next);
    walk_t step;
    step = now;
    if (now.walking) begin
      if (status == STATUS_UNCORRECTABLE) begin
        step.walking = 1'b0;
        step.walk_error = 1'b1;
      end else begin
        if (prefix[10]) begin
          step.best_valid = 1'b1;
          step.best = prefix[9:0];
        end
        step.walking = child_valid;
      end
    end
    step.node = next;
    return step;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : walker
    for (genvar d = 0; d < TRIE_DEPTH; d++) begin : child
      assign walk_child[l][d] = key[l][2*d+3].ipv4[31-d] ? node[l][d][20:11] : node[l][d][9:0];
    end
    assign walk_child[l][TRIE_DEPTH] = '0;

    assign walk_next[l][1] = {walk[l][1].walking, walk[l][1].walk_error, walk[l][1].best_valid, walk[l][1].best,
                              node_address[l][0]};

    for (genvar s = 2; s < STAGE_PORT; s++) begin : step
      if (s % 2 == 1 && s >= 3 && s <= STAGE_RECORD) begin : depth
        localparam int D = (s - 3) / 2;

        if (D == TRIE_DEPTH) begin : leaf
          assign walk_next[l][s] = walk_step(walk[l][s], node[l][D][32:22], node_status[l][D], 1'b0,
                                             record_address[l]);
        end else begin : node_step
          // a hole walks no deeper than the depth in its port field, so a hit count read finds its own prefix
          // as the best match
          logic below;

          assign below = (key[l][s].ipv4[31-D] ? node[l][D][21] : node[l][D][10])
                         && !(kind[l][s] == SLOT_HOLE && key[l][s].port == 6'(D));
          assign walk_next[l][s] = walk_step(walk[l][s], node[l][D][32:22], node_status[l][D], below,
                                             node_address[l][D+1]);
        end
      end else begin : carry
        assign walk_next[l][s] = walk[l][s];
      end
    end
  end

  logic [1:0] leaf_match;

  for (genvar l = 0; l < LANES; l++) begin : record_port
    assign leaf_match[l] = walk[l][STAGE_RECORD].walking && node_status[l][TRIE_DEPTH] != STATUS_UNCORRECTABLE
                           && node[l][TRIE_DEPTH][32];

    assign record_address[l] = kind[l][STAGE_RECORD] == SLOT_CLEAR ? key[l][STAGE_RECORD].ipv4[NODE_BITS-1:0]
                             : kind[l][STAGE_RECORD] == SLOT_HOLE && hole_record_select[l] ? hole_record_address[l]
                             : leaf_match[l] ? node[l][TRIE_DEPTH][31:22]
                             : walk[l][STAGE_RECORD].best;

    assign record_write[l] = kind[l][STAGE_RECORD] == SLOT_CLEAR
                             || (kind[l][STAGE_RECORD] == SLOT_HOLE && hole_record_write[l]);
    assign record_data[l] = hole_record_word[l];
  end

  lookup_entry_table #(.ADDRESS_BITS(NODE_BITS)) records (
    .clock      (clock),
    .write      (record_write),
    .address    (record_address),
    .write_data (record_data),
    .data       (record),
    .status     (record_status)
  );

  // vlan, read in cycle 67
  logic [1:0][11:0]           vlan_address;
  logic [1:0]                 vlan_write;
  logic [1:0][ENTRY_WORD-1:0] vlan_data;
  logic [1:0][ENTRY_DATA-1:0] vlan;
  status_t [1:0]              vlan_status;

  for (genvar l = 0; l < LANES; l++) begin : vlan_port
    assign vlan_address[l] = key[l][STAGE_VLAN].vlan;
    assign vlan_write[l] = kind[l][STAGE_VLAN] == SLOT_CLEAR
                           || (kind[l][STAGE_VLAN] == SLOT_HOLE && hole_vlan_write[l]);
    assign vlan_data[l] = hole_vlan_word[l];
  end

  lookup_entry_table #(.ADDRESS_BITS(12)) vlans (
    .clock      (clock),
    .write      (vlan_write),
    .address    (vlan_address),
    .write_data (vlan_data),
    .data       (vlan),
    .status     (vlan_status)
  );

  // port table, one copy per lane, read in cycle 69
  logic             port_write;
  logic [5:0]       port_address;
  logic [16:0]      port_entry;
  logic [1:0][16:0] port_read;

  assign port_write = kind[0][STAGE_PORT] == SLOT_CLEAR || (kind[0][STAGE_PORT] == SLOT_HOLE && hole_port_write);
  assign port_address = key[0][STAGE_PORT].port;
  assign port_entry = hole_port_entry;

  for (genvar l = 0; l < LANES; l++) begin : port_copy
    (* ram_style = "distributed" *)
    logic [16:0] port_table [64];

    always_ff @(posedge clock) begin
      if (port_write)
        port_table[port_address] <= port_entry;
    end

    assign port_read[l] = key[l][STAGE_PORT].port < 6'(PORTS) ? port_table[key[l][STAGE_PORT].port] : '0;
  end

  // sources at the merge
  source_t [1:0] ipv4_source;
  source_t [1:0] vlan_source;
  source_t [1:0] port_source;

  for (genvar l = 0; l < LANES; l++) begin : source_registers
    always_ff @(posedge clock) begin
      ipv4_source[l] <= {1'b0, walk[l][STAGE_PORT].walk_error, record[l][15:0]};
      if (!walk[l][STAGE_PORT].walk_error && walk[l][STAGE_PORT].best_valid) begin
        if (record_status[l] == STATUS_UNCORRECTABLE)
          ipv4_source[l].error <= 1'b1;
        else
          ipv4_source[l].hit <= record[l][16];
      end
      vlan_source[l] <= {vlan_status[l] != STATUS_UNCORRECTABLE && vlan[l][16], vlan_status[l] == STATUS_UNCORRECTABLE,
                         vlan[l][15:0]};
      port_source[l] <= {port_read[l][16], 1'b0, port_read[l][15:0]};
    end
  end

  // hit counters of the prefix records, one set per lane, counted in cycle 72 for a lookup whose prefix source
  // hit; a hole reads them in the same cycles and writes one record's counters on both lanes
  logic [1:0][NODE_BITS-1:0] prefix_hit_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]                prefix_counted;
  logic [1:0][NODE_BITS-1:0] prefix_slot;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar l = 0; l < LANES; l++) begin : prefix_counting
    logic [NODE_BITS-1:0]  read_address;
    logic [STAGE_PREFIX_CHANGE:STAGE_PREFIX_COUNT+1][NODE_BITS-1:0] address;
    slot_kind_t            change_kind;
    logic [STAGE_PREFIX_CHANGE:STAGE_MERGE+1] hit;
    logic [COUNT_BITS-1:0] count;
    logic                  write;
    logic [COUNT_BITS-1:0] value;

    always_ff @(posedge clock) begin
      prefix_hit_address[l] <= leaf_match[l] ? node[l][TRIE_DEPTH][31:22] : walk[l][STAGE_RECORD].best;
      address[STAGE_PREFIX_COUNT+1] <= read_address;
      for (int s = STAGE_PREFIX_COUNT + 2; s <= STAGE_PREFIX_CHANGE; s++)
        address[s] <= address[s-1];
      change_kind <= slot_kind_t'(kind[l][LATENCY]);
      hit[STAGE_MERGE+1] <= ipv4_source[l].hit;
      for (int s = STAGE_MERGE + 2; s <= STAGE_PREFIX_CHANGE; s++)
        hit[s] <= hit[s-1];
    end

    assign read_address = kind[l][STAGE_PREFIX_COUNT] == SLOT_CLEAR ? key[l][STAGE_PREFIX_COUNT].ipv4[NODE_BITS-1:0]
                        : kind[l][STAGE_PREFIX_COUNT] == SLOT_HOLE && hole_prefix_count_select ? hole_prefix_count_address
                        : prefix_hit_address[l];

    assign prefix_counted[l] = change_kind == SLOT_LOOKUP && hit[STAGE_PREFIX_CHANGE];
    assign prefix_slot[l] = address[STAGE_PREFIX_CHANGE];

    always_comb begin
      write = 1'b0;
      value = '0;
      if (change_kind == SLOT_CLEAR) begin
        write = 1'b1;
      end else if (prefix_counted[l]) begin
        write = 1'b1;
        value = count == '1 ? count : count + COUNT_BITS'(1);
      end else if (change_kind == SLOT_HOLE && hole_prefix_count_write) begin
        write = 1'b1;
        value = hole_prefix_count_value;
      end
    end

    lookup_count #(.SLOTS(1)) counter (
      .clock        (clock),
      .reset        (reset),
      .read_address (read_address),
      .count        (count),
      .write        (write),
      .write_value  (value)
    );

    always_ff @(posedge clock)
      if (change_kind == SLOT_HOLE)
        hole_prefix_count_read[l] <= count;
  end

  // merge
  for (genvar l = 0; l < LANES; l++) begin : merge
    result_entry_t    answer;
    source_t [4:1]    sources;
    quarantine_t      quarantine;
    slot_kind_t       merge_kind;
    logic [8:0]       merge_sequence;

    assign sources = {ipv4_source[l], mac[l][STAGE_MERGE], vlan_source[l], port_source[l]};
    assign quarantine = mac_quarantine[l][STAGE_MERGE];
    assign merge_kind = slot_kind_t'(kind[l][STAGE_MERGE]);
    assign merge_sequence = sequence_number[l][STAGE_MERGE];

    // the list ends at the first code outside 1 to 4
    always_comb begin
      logic       listed;
      logic       found;
      logic       failed;
      logic [2:0] code;

      answer = '0;
      answer.sequence_number = merge_sequence;
      answer.tag = default_tag;
      answer.source = SOURCE_DEFAULT;
      listed = 1'b1;
      found = 1'b0;
      failed = 1'b0;
      for (int i = 0; i < 4; i++) begin
        code = precedence[3*i +: 3];
        listed = listed && code >= 3'd1 && code <= 3'd4;
        if (listed && !found) begin
          if (sources[code].hit) begin
            found = 1'b1;
            answer.tag = sources[code].tag;
            answer.source = code;
          end else if (sources[code].error) begin
            failed = 1'b1;
          end
        end
      end

      // quarantine ahead of the list, unless bit 12 leaves a hidden flagged word to the list as a MAC error
      if (quarantine.flagged) begin
        answer.tag = sources[SOURCE_MAC].tag;
        answer.source = SOURCE_QUARANTINE;
      end else if ((!found && failed) || (quarantine.hidden && !precedence[12])) begin
        answer.tag = default_tag;
        answer.source = SOURCE_ERROR;
      end

      if (merge_kind == SLOT_ERROR) begin
        answer.tag = default_tag;
        answer.source = SOURCE_ERROR;
      end
      if (merge_kind == SLOT_END) begin
        answer = '0;
        answer.end_marker = 1'b1;
      end
    end

    always_ff @(posedge clock or posedge reset) begin
      if (reset)
        result_valid[l] <= 1'b0;
      else
        result_valid[l] <= kind[l][STAGE_MERGE] == SLOT_LOOKUP || kind[l][STAGE_MERGE] == SLOT_ERROR
                          || kind[l][STAGE_MERGE] == SLOT_END;
    end

    always_ff @(posedge clock) begin
      result[l] <= answer;
    end
  end

  // hole reads
  for (genvar l = 0; l < LANES; l++) begin : hole_return
    for (genvar d = 0; d < TRIE_LEVELS; d++) begin : level
      always_ff @(posedge clock) begin
        if (kind[l][2*d+3] == SLOT_HOLE)
          hole_node_read[l][d] <= {walk[l][2*d+3].node, node_status[l][d], node[l][d]};
      end
    end

    record_read_t record_held;
    entry_read_t  vlan_held;
    logic [16:0]  port_held;

    always_ff @(posedge clock) begin
      if (kind[l][STAGE_PORT] == SLOT_HOLE) begin
        record_held <= {walk[l][STAGE_PORT].node, record_status[l], record[l]};
        vlan_held <= {vlan_status[l], vlan[l]};
        port_held <= port_read[l];
      end
      if (kind[l][STAGE_MERGE] == SLOT_HOLE) begin
        hole_record_read[l] <= record_held;
        hole_vlan_read[l] <= vlan_held;
        hole_port_read[l] <= port_held;
      end
    end
  end

  for (genvar d = 0; d < TRIE_LEVELS; d++) begin : node_valid
    assign hole_node_valid[d] = kind[0][2*d+4] == SLOT_HOLE;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      hole_done <= 1'b0;
    else
      hole_done <= kind[0][STAGE_MERGE] == SLOT_HOLE;
  end

  // error counters, tables 0 vlan, 1 mac, 2 trie, 3 prefix records
  logic [1:0]       vlan_corrected, vlan_uncorrectable;
  logic [1:0][15:0] vlan_where;
  logic [23:0]      mac_corrected, mac_uncorrectable;
  logic [23:0][15:0] mac_where;
  logic [65:0]      trie_corrected, trie_uncorrectable;
  logic [65:0][15:0] trie_where;
  logic [1:0]       record_corrected, record_uncorrectable;
  logic [1:0][15:0] record_where;

  for (genvar l = 0; l < LANES; l++) begin : events
    logic vlan_used;
    logic mac_used;
    logic record_used;

    assign vlan_used = kind[l][STAGE_PORT] == SLOT_LOOKUP;
    assign vlan_corrected[l] = vlan_used && vlan_status[l] == STATUS_CORRECTED;
    assign vlan_uncorrectable[l] = vlan_used && vlan_status[l] == STATUS_UNCORRECTABLE;
    assign vlan_where[l] = 16'(key[l][STAGE_PORT].vlan);

    assign mac_used = kind[l][RETURN_MAC] == SLOT_LOOKUP;
    for (genvar r = 0; r < MAC_RAMS; r++) begin : mac_word
      assign mac_corrected[l*MAC_RAMS + r] = mac_used && mac_status[l][r] == STATUS_CORRECTED;
      assign mac_uncorrectable[l*MAC_RAMS + r] = mac_used && mac_status[l][r] == STATUS_UNCORRECTABLE;
      assign mac_where[l*MAC_RAMS + r] = {2'b0, 4'(r), bucket[l][RETURN_MAC][r / WAYS]};
    end

    // within a cycle the lower depth belongs to the later lookup
    for (genvar d = 0; d < TRIE_LEVELS; d++) begin : trie_word
      logic used;

      assign used = kind[l][2*d+3] == SLOT_LOOKUP && walk[l][2*d+3].walking;
      assign trie_corrected[l*TRIE_LEVELS + TRIE_DEPTH - d] = used && node_status[l][d] == STATUS_CORRECTED;
      assign trie_uncorrectable[l*TRIE_LEVELS + TRIE_DEPTH - d] = used && node_status[l][d] == STATUS_UNCORRECTABLE;
      assign trie_where[l*TRIE_LEVELS + TRIE_DEPTH - d] =
        16'(d * 1024) + 16'(walk[l][2*d+3].node & NODE_BITS'((1 << (d < NODE_BITS ? d : NODE_BITS)) - 1));
    end

    assign record_used = kind[l][STAGE_PORT] == SLOT_LOOKUP && !walk[l][STAGE_PORT].walk_error
                         && walk[l][STAGE_PORT].best_valid;
    assign record_corrected[l] = record_used && record_status[l] == STATUS_CORRECTED;
    assign record_uncorrectable[l] = record_used && record_status[l] == STATUS_UNCORRECTABLE;
    assign record_where[l] = 16'(walk[l][STAGE_PORT].node);
  end

  lookup_error_log #(.EVENTS(2)) vlan_log (
    .clock (clock), .reset (reset),
    .corrected (vlan_corrected), .uncorrectable (vlan_uncorrectable), .address (vlan_where),
    .count_write (ecc_count_write[0]), .count_value (ecc_count_value),
    .corrected_count (ecc_corrected[0]), .uncorrectable_count (ecc_uncorrectable[0]),
    .last_address (ecc_address[0]), .last_uncorrectable (ecc_address_uncorrectable[0])
  );

  lookup_error_log #(.EVENTS(24)) mac_log (
    .clock (clock), .reset (reset),
    .corrected (mac_corrected), .uncorrectable (mac_uncorrectable), .address (mac_where),
    .count_write (ecc_count_write[1]), .count_value (ecc_count_value),
    .corrected_count (ecc_corrected[1]), .uncorrectable_count (ecc_uncorrectable[1]),
    .last_address (ecc_address[1]), .last_uncorrectable (ecc_address_uncorrectable[1])
  );

  lookup_error_log #(.EVENTS(66)) trie_log (
    .clock (clock), .reset (reset),
    .corrected (trie_corrected), .uncorrectable (trie_uncorrectable), .address (trie_where),
    .count_write (ecc_count_write[2]), .count_value (ecc_count_value),
    .corrected_count (ecc_corrected[2]), .uncorrectable_count (ecc_uncorrectable[2]),
    .last_address (ecc_address[2]), .last_uncorrectable (ecc_address_uncorrectable[2])
  );

  lookup_error_log #(.EVENTS(2)) record_log (
    .clock (clock), .reset (reset),
    .corrected (record_corrected), .uncorrectable (record_uncorrectable), .address (record_where),
    .count_write (ecc_count_write[3]), .count_value (ecc_count_value),
    .corrected_count (ecc_corrected[3]), .uncorrectable_count (ecc_uncorrectable[3]),
    .last_address (ecc_address[3]), .last_uncorrectable (ecc_address_uncorrectable[3])
  );

endmodule
