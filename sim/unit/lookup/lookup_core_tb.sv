
module lookup_core_tb;
  import ermine_pkg::*;
  import lookup_pkg::*;

  typedef struct packed {
    descriptor_t [1:0]                           key;
    logic                                        default_write;
    logic [15:0]                                 default_tag;
    logic                                        precedence_write;
    logic [12:0]                                 precedence;
    logic [1:0]                                  bucket_select;
    logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] bucket;
    logic [1:0][MAC_RAMS-1:0]                    mac_write;
    logic [1:0][MAC_WORD-1:0]                    mac_word;
    logic [1:0][TRIE_LEVELS-1:0]                 node_select;
    logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0]  node_index;
    logic [1:0][TRIE_LEVELS-1:0]                 node_write;
    logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0]  node_word;
    logic [1:0]                                  record_select;
    logic [1:0][NODE_BITS-1:0]                   record_address;
    logic [1:0]                                  record_write;
    logic [1:0][ENTRY_WORD-1:0]                  record_word;
    logic [1:0]                                  vlan_write;
    logic [1:0][ENTRY_WORD-1:0]                  vlan_word;
    logic                                        port_write;
    logic [16:0]                                 port_entry;
    // what a read-back hole expects: the stored word of each access, and which accesses to check
    logic [1:0][MAC_RAMS-1:0]                    mac_check;
    logic [1:0][TRIE_LEVELS-1:0]                 node_check;
    logic [1:0]                                  record_check;
    logic [1:0]                                  vlan_check;
    logic [1:0]                                  port_check;
    logic [1:0][16:0]                            port_expect;
    logic [1:0][ENTRY_DATA-1:0]                  vlan_expect;
    logic [1:0][ENTRY_DATA-1:0]                  record_expect;
  } plan_t;

  typedef struct {
    string       table_name;
    int          index;
    int          address;
    logic [89:0] word;
  } stored_t;

  typedef struct packed {
    logic [1:0]  phase;
    logic        end_marker;
    logic [8:0]  sequence_number;
    logic [15:0] tag;
    logic [2:0]  source;
    logic [35:0] slot;
    longint      cycle;
  } expected_t;

  // clock and dut
  logic clock = 1'b0;
  logic reset = 1'b1;

  always #6.667 clock = !clock;

  logic                                        ready;
  logic [1:0]                                  issue_valid;
  issue_kind_t [1:0]                           issue_kind;
  logic [1:0][8:0]                             issue_sequence;
  descriptor_t [1:0]                           issue_descriptor;
  logic [1:0]                                  result_valid;
  result_entry_t [1:0]                         result;
  logic [1:0]                                  issued;
  logic [1:0][8:0]                             last_sequence;
  logic                                        hole;
  plan_t                                       issue_plan;
  plan_t                                       stage_plan;
  logic                                        hole_mac_valid;
  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket_read;
  mac_read_t [1:0][MAC_RAMS-1:0]               hole_mac_read;
  logic [TRIE_LEVELS-1:0]                      hole_node_valid;
  node_read_t [1:0][TRIE_LEVELS-1:0]           hole_node_read;
  logic                                        hole_done;
  record_read_t [1:0]                          hole_record_read;
  entry_read_t [1:0]                           hole_vlan_read;
  logic [1:0][16:0]                            hole_port_read;
  logic                                        count_select = 1'b0;
  logic [SUB_TABLES-1:0][BUCKET_BITS-1:0]      count_bucket = '0;
  count_mode_t [SUB_TABLES-1:0]                count_mode = {SUB_TABLES{COUNT_KEEP}};
  logic [SUB_TABLES-1:0][1:0]                  count_way = '0;
  logic [COUNT_BITS-1:0]                       count_value = '0;
  logic [3:0]                                  count_source = '0;
  logic                                        count_valid;
  logic [1:0][MAC_RAMS-1:0][COUNT_BITS-1:0]    count_read;
  logic [1:0][COUNT_BITS-1:0]                  prefix_count_read;
  logic                                        hash_write;
  logic [4:0]                                  hash_row;
  logic                                        hash_high;
  logic [31:0]                                 hash_value;
  logic                                        hash_filling;
  hash_fill_t                                  hash_fill;
  logic [12:0]                                 precedence;
  logic [15:0]                                 default_tag;
  logic [3:0]                                  ecc_count_write;
  logic [31:0]                                 ecc_count_value;
  logic [3:0][15:0]                            ecc_corrected;
  logic [3:0][15:0]                            ecc_uncorrectable;
  logic [3:0][15:0]                            ecc_address;
  logic [3:0]                                  ecc_address_uncorrectable;

  // each table input is driven from the plan of the hole at that table's stage
  plan_t mac_plan, record_plan, vlan_plan, port_plan;
  plan_t node_plan [TRIE_LEVELS];
  logic [1:0][TRIE_LEVELS-1:0]                 node_select_in;
  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0]  node_index_in;
  logic [1:0][TRIE_LEVELS-1:0]                 node_write_in;
  logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0]  node_word_in;

  for (genvar d = 0; d < TRIE_LEVELS; d++) begin : level_inputs
    for (genvar p = 0; p < 2; p++) begin : port
      assign node_select_in[p][d] = node_plan[d].node_select[p][d];
      assign node_index_in[p][d] = node_plan[d].node_index[p][d];
      assign node_write_in[p][d] = node_plan[d].node_write[p][d];
      assign node_word_in[p][d] = node_plan[d].node_word[p][d];
    end
  end

  // the hash fill and the planner's copy it reads, as the update engine holds them
  logic                                  hash_reading;
  logic [3:0]                            hash_read_address;
  logic [HASH_SLICES-1:0][HASH_ROWS-1:0] hash_word;

  lookup_hash_fill hash_filler (
    .clock,
    .reset,
    .write        (hash_write),
    .row          (hash_row),
    .high         (hash_high),
    .value        (hash_value),
    .filling      (hash_filling),
    .reading      (hash_reading),
    .read_address (hash_read_address),
    .read_word    (hash_word),
    .fill         (hash_fill)
  );

  lookup_hash_table planner_copy (
    .clock,
    .fill (hash_fill),
    .key  ({HASH_SLICES{hash_read_address}}),
    .word (hash_word)
  );

  lookup_core dut (
    .clock                     (clock),
    .reset                     (reset),
    .ready                     (ready),
    .issue_valid               (issue_valid),
    .issue_kind                (issue_kind),
    .issue_sequence            (issue_sequence),
    .issue_descriptor          (issue_descriptor),
    .result_valid              (result_valid),
    .result                    (result),
    .issued                    (issued),
    .last_sequence             (last_sequence),
    .hole                      (hole),
    .hole_key                  (issue_plan.key),
    .hole_default_write        (issue_plan.default_write),
    .hole_default_tag          (issue_plan.default_tag),
    .hole_precedence_write     (issue_plan.precedence_write),
    .hole_precedence           (issue_plan.precedence),
    .hole_bucket_select        (mac_plan.bucket_select),
    .hole_bucket               (mac_plan.bucket),
    .hole_mac_write            (mac_plan.mac_write),
    .hole_mac_word             (mac_plan.mac_word),
    .hole_node_select          (node_select_in),
    .hole_node_index           (node_index_in),
    .hole_node_write           (node_write_in),
    .hole_node_word            (node_word_in),
    .hole_record_select        (record_plan.record_select),
    .hole_record_address       (record_plan.record_address),
    .hole_record_write         (record_plan.record_write),
    .hole_record_word          (record_plan.record_word),
    .hole_vlan_write           (vlan_plan.vlan_write),
    .hole_vlan_word            (vlan_plan.vlan_word),
    .hole_port_write           (port_plan.port_write),
    .hole_port_entry           (port_plan.port_entry),
    .hole_count_select         (count_select),
    .hole_count_bucket         (count_bucket),
    .hole_count_mode           (count_mode),
    .hole_count_way            (count_way),
    .hole_count_value          (count_value),
    .hole_count_source         (count_source),
    .hole_prefix_count_select  (1'b0),
    .hole_prefix_count_address (NODE_BITS'(0)),
    .hole_prefix_count_write   (1'b0),
    .hole_prefix_count_value   (COUNT_BITS'(0)),
    .hole_mac_valid            (hole_mac_valid),
    .hole_bucket_read          (hole_bucket_read),
    .hole_mac_read             (hole_mac_read),
    .hole_node_valid           (hole_node_valid),
    .hole_node_read            (hole_node_read),
    .hole_done                 (hole_done),
    .hole_record_read          (hole_record_read),
    .hole_vlan_read            (hole_vlan_read),
    .hole_port_read            (hole_port_read),
    .hole_count_valid          (count_valid),
    .hole_count_read           (count_read),
    .hole_prefix_count_read    (prefix_count_read),
    .hash_fill                 (hash_fill),
    .precedence                (precedence),
    .default_tag               (default_tag),
    .ecc_count_write           (ecc_count_write),
    .ecc_count_value           (ecc_count_value),
    .ecc_corrected             (ecc_corrected),
    .ecc_uncorrectable         (ecc_uncorrectable),
    .ecc_address               (ecc_address),
    .ecc_address_uncorrectable (ecc_address_uncorrectable)
  );

  // bookkeeping
  longint    cycle = 0;
  int        errors = 0;
  plan_t     plans [$];
  int        hole_at [longint];
  expected_t expected [2][$];
  int        results_seen [2];
  int        holes_checked = 0;
  int        reads_checked = 0;
  int        reads_corrected = 0;
  int        reads_uncorrectable = 0;

  always @(posedge clock) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic plan_t plan_at(input int stage);
    plan_t none;
    none = '0;
    if (hole_at.exists(cycle - stage))
      return plans[hole_at[cycle - stage]];
    return none;
  endfunction

  // stage inputs follow the hole through the pipeline
  always @(negedge clock) begin
    mac_plan <= plan_at(STAGE_MAC);
    record_plan <= plan_at(STAGE_RECORD);
    vlan_plan <= plan_at(STAGE_VLAN);
    port_plan <= plan_at(STAGE_PORT);
    for (int d = 0; d < TRIE_LEVELS; d++)
      node_plan[d] <= plan_at(stage_node(d));
  end

  // vectors
  string  directory;
  logic [HASH_ROWS-1:0][KEY_BITS-1:0] rows;
  logic [11:0] precedence_value;
  logic [15:0] default_value;
  stored_t stored [$];
  logic [116:0] case_slot [$];
  logic [35:0]  case_result [$];
  int           case_lane [$];
  int           count_corrected [4];
  int           count_uncorrectable [4];

  function automatic int table_number(input string name);
    case (name)
      "vlan": return 0;
      "mac": return 1;
      "trie": return 2;
      "record": return 3;
      default: return -1;
    endcase
  endfunction

  task automatic read_vectors();
    int    file;
    string line;
    string name;
    int    index;
    int    address;
    logic [127:0] value;
    logic [127:0] second;
    int    lane;
    int    fields;

    file = $fopen({directory, "/registers.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/registers.txt", directory);
    rows = '0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      void'($sscanf(line, "%s", name));
      if (name == "hash") begin
        // the row number is decimal in this file
        fields = $sscanf(line, "%s %d %h", name, index, second);
        if (fields != 3 || index < 0 || index >= HASH_ROWS) $fatal(1, "registers.txt: cannot parse '%s'", line);
        rows[index] = second[59:0];
      end else begin
        fields = $sscanf(line, "%s %h", name, value);
        if (fields == 2 && name == "precedence") precedence_value = value[11:0];
        else if (fields == 2 && name == "default_tag") default_value = value[15:0];
        else $fatal(1, "registers.txt: cannot parse '%s'", line);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/tables.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/tables.txt", directory);
    while ($fgets(line, file)) begin
      stored_t entry;
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      fields = $sscanf(line, "%s %h %h %h", name, index, address, value);
      if (fields != 4) $fatal(1, "tables.txt: cannot parse '%s'", line);
      entry.table_name = name;
      entry.index = index;
      entry.address = address;
      entry.word = value[89:0];
      stored.push_back(entry);
    end
    $fclose(file);

    file = $fopen({directory, "/cases.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/cases.txt", directory);
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      fields = $sscanf(line, "%d %h %h", lane, value, second);
      if (fields != 3 || lane < 0 || lane > 1) $fatal(1, "cases.txt: cannot parse '%s'", line);
      case_lane.push_back(lane);
      case_slot.push_back(value[116:0]);
      case_result.push_back(second[35:0]);
    end
    $fclose(file);

    file = $fopen({directory, "/counters.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/counters.txt", directory);
    for (int t = 0; t < 4; t++) count_corrected[t] = -1;
    while ($fgets(line, file)) begin
      int corrected;
      int uncorrectable;
      if (line.len() == 0 || line.substr(0, 0) == "#") continue;
      fields = $sscanf(line, "%s %d %d", name, corrected, uncorrectable);
      if (fields != 3 || table_number(name) < 0) $fatal(1, "counters.txt: cannot parse '%s'", line);
      count_corrected[table_number(name)] = corrected;
      count_uncorrectable[table_number(name)] = uncorrectable;
    end
    $fclose(file);
    for (int t = 0; t < 4; t++)
      if (count_corrected[t] < 0) $fatal(1, "counters.txt: table %0d missing", t);
  endtask

  function automatic logic [5:0] crc6(input logic [29:0] body);
    logic [5:0] register;
    logic       feedback;
    register = 6'h3F;
    for (int i = 29; i >= 0; i--) begin
      feedback = register[5] ^ body[i];
      register = {register[4:0], 1'b0};
      if (feedback) register ^= 6'h03;
    end
    return register;
  endfunction

  function automatic logic [35:0] result_slot(input result_entry_t entry);
    logic [29:0] body;
    body = {RESULT_DATA, entry.sequence_number, entry.tag, entry.source};
    return {body, crc6(body)};
  endfunction

  // issue tasks, all driven on the falling edge
  task automatic idle_cycle();
    @(negedge clock);
    issue_valid = '0;
    hole = 1'b0;
  endtask

  task automatic issue_hole(input plan_t plan);
    @(negedge clock);
    issue_valid = '0;
    hole = 1'b1;
    issue_plan = plan;
    hole_at[cycle] = plans.size();
    plans.push_back(plan);
    @(negedge clock);
    hole = 1'b0;
  endtask

  // tables through write holes, one word per table port and hole
  task automatic load_tables();
    stored_t pending [$];
    int      used_port;
    int      holes;
    pending = stored;
    holes = 0;
    while (pending.size() > 0) begin
      plan_t   plan;
      stored_t left [$];
      logic [1:0] vlan_used, mac_used, record_used;
      logic [1:0][TRIE_LEVELS-1:0] node_used;
      plan = '0;
      vlan_used = '0;
      mac_used = '0;
      record_used = '0;
      node_used = '0;
      used_port = 0;
      foreach (pending[i]) begin
        stored_t entry;
        logic    placed;
        entry = pending[i];
        placed = 1'b0;
        case (entry.table_name)
          "port": if (!used_port) begin
            used_port = 1;
            plan.key[0].port = 6'(entry.address);
            plan.port_write = 1'b1;
            plan.port_entry = entry.word[16:0];
            placed = 1'b1;
          end
          "vlan": for (int p = 0; p < 2 && !placed; p++) if (!vlan_used[p]) begin
            vlan_used[p] = 1'b1;
            plan.key[p].vlan = 12'(entry.address);
            plan.vlan_write[p] = 1'b1;
            plan.vlan_word[p] = entry.word[23:0];
            placed = 1'b1;
          end
          "mac": for (int p = 0; p < 2 && !placed; p++) if (!mac_used[p]) begin
            mac_used[p] = 1'b1;
            plan.bucket_select[p] = 1'b1;
            plan.bucket[p][entry.index / WAYS] = 10'(entry.address);
            plan.mac_write[p][entry.index] = 1'b1;
            plan.mac_word[p] = entry.word;
            placed = 1'b1;
          end
          "node", "leaf": begin
            int depth;
            depth = entry.table_name == "leaf" ? TRIE_DEPTH : entry.index;
            for (int p = 0; p < (depth < LUT_DEPTHS ? 1 : 2) && !placed; p++) if (!node_used[p][depth]) begin
              node_used[p][depth] = 1'b1;
              plan.node_select[p][depth] = 1'b1;
              plan.node_index[p][depth] = 10'(entry.address);
              plan.node_write[p][depth] = 1'b1;
              plan.node_word[p][depth] = entry.word[39:0];
              placed = 1'b1;
            end
          end
          "record": for (int p = 0; p < 2 && !placed; p++) if (!record_used[p]) begin
            record_used[p] = 1'b1;
            plan.record_select[p] = 1'b1;
            plan.record_address[p] = 10'(entry.address);
            plan.record_write[p] = 1'b1;
            plan.record_word[p] = entry.word[23:0];
            placed = 1'b1;
          end
          default: $fatal(1, "tables.txt: unknown table %s", entry.table_name);
        endcase
        if (!placed) left.push_back(entry);
      end
      pending = left;
      issue_hole(plan);
      holes++;
      // holes at the rated spacing, so up to eight are in the pipeline at once
      repeat (8) idle_cycle();
    end
    $display("lookup_core_tb loaded %0d words in %0d holes", stored.size(), holes);
  endtask

  // read every stored word back through holes and check it against the stored word
  task automatic read_back();
    stored_t pending [$];
    pending = stored;
    while (pending.size() > 0) begin
      plan_t   plan;
      stored_t left [$];
      logic [1:0] vlan_used, mac_used, record_used, port_used;
      logic [1:0][TRIE_LEVELS-1:0] node_used;
      plan = '0;
      vlan_used = '0;
      mac_used = '0;
      record_used = '0;
      port_used = '0;
      node_used = '0;
      foreach (pending[i]) begin
        stored_t entry;
        logic    placed;
        entry = pending[i];
        placed = 1'b0;
        for (int p = 0; p < 2 && !placed; p++) begin
          case (entry.table_name)
            "port": if (!port_used[p]) begin
              port_used[p] = 1'b1;
              plan.key[p].port = 6'(entry.address);
              plan.port_check[p] = 1'b1;
              plan.port_expect[p] = entry.word[16:0];
              placed = 1'b1;
            end
            "vlan": if (!vlan_used[p]) begin
              vlan_used[p] = 1'b1;
              plan.key[p].vlan = 12'(entry.address);
              plan.vlan_check[p] = 1'b1;
              plan.vlan_expect[p] = entry.word[17:0];
              placed = 1'b1;
            end
            "mac": if (!mac_used[p]) begin
              mac_used[p] = 1'b1;
              plan.bucket_select[p] = 1'b1;
              plan.bucket[p][entry.index / WAYS] = 10'(entry.address);
              plan.mac_check[p][entry.index] = 1'b1;
              placed = 1'b1;
            end
            default: ;
          endcase
        end
        if (!placed && (entry.table_name == "node" || entry.table_name == "leaf")) begin
          int depth;
          depth = entry.table_name == "leaf" ? TRIE_DEPTH : entry.index;
          for (int p = 0; p < 2 && !placed; p++) if (!node_used[p][depth]) begin
            node_used[p][depth] = 1'b1;
            plan.node_select[p][depth] = 1'b1;
            plan.node_index[p][depth] = 10'(entry.address);
            plan.node_check[p][depth] = 1'b1;
            plan.node_word[p][depth] = entry.word[39:0];
            placed = 1'b1;
          end
        end
        if (!placed && entry.table_name == "record") begin
          for (int p = 0; p < 2 && !placed; p++) if (!record_used[p]) begin
            record_used[p] = 1'b1;
            plan.record_select[p] = 1'b1;
            plan.record_address[p] = 10'(entry.address);
            plan.record_check[p] = 1'b1;
            plan.record_expect[p] = entry.word[17:0];
            placed = 1'b1;
          end
        end
        if (!placed) left.push_back(entry);
      end
      pending = left;
      issue_hole(plan);
      repeat (8) idle_cycle();
    end
  endtask

  // the data of a read agrees with the stored word as its status says
  function automatic void check_read(input string what, input status_t status, input logic [81:0] data,
                                     input logic [81:0] stored_data, input int width);
    logic [81:0] difference;
    difference = (data ^ stored_data) & ((82'(1) << width) - 1);
    reads_checked++;
    case (status)
      STATUS_CLEAN: if (difference != 0) fail($sformatf("%s read clean but differs %h", what, difference));
      STATUS_CORRECTED: begin
        reads_corrected++;
        if ($countones(difference) > 1) fail($sformatf("%s corrected in more than one bit", what));
      end
      STATUS_UNCORRECTABLE: reads_uncorrectable++;
      default: fail($sformatf("%s read with status %0d", what, status));
    endcase
  endfunction

  // read-back checks
  always @(posedge clock) if (!reset) begin
    if (hole_mac_valid) begin
      plan_t plan;
      plan = plans[hole_at[cycle - RETURN_MAC]];
      for (int p = 0; p < 2; p++)
        for (int r = 0; r < MAC_RAMS; r++)
          if (plan.mac_check[p][r])
            check_read($sformatf("mac %0d port %0d", r, p), hole_mac_read[p][r].status, hole_mac_read[p][r].data,
                       82'(stored_mac(r, plan.bucket[p][r / WAYS])), MAC_DATA);
    end
    for (int d = 0; d < TRIE_LEVELS; d++)
      if (hole_node_valid[d]) begin
        plan_t plan;
        plan = plans[hole_at[cycle - return_node(d)]];
        for (int p = 0; p < 2; p++)
          if (plan.node_check[p][d]) begin
            logic [32:0] expected_data;
            if (hole_node_read[p][d].index != plan.node_index[p][d])
              fail($sformatf("depth %0d port %0d read index %0d", d, p, hole_node_read[p][d].index));
            if (d == TRIE_DEPTH)
              expected_data = {plan.node_word[p][d][10], plan.node_word[p][d][9:0], 22'b0};
            else
              expected_data = plan.node_word[p][d][32:0];
            check_read($sformatf("depth %0d port %0d", d, p), hole_node_read[p][d].status,
                       82'(hole_node_read[p][d].data), 82'(expected_data), NODE_DATA);
          end
      end
    if (hole_done) begin
      plan_t plan;
      plan = plans[hole_at[cycle - LATENCY]];
      holes_checked++;
      for (int p = 0; p < 2; p++) begin
        if (plan.vlan_check[p])
          check_read($sformatf("vlan %0d", plan.key[p].vlan), hole_vlan_read[p].status, 82'(hole_vlan_read[p].data),
                     82'(plan.vlan_expect[p]), ENTRY_DATA);
        if (plan.record_check[p]) begin
          if (hole_record_read[p].address != plan.record_address[p])
            fail($sformatf("record port %0d read address %0d", p, hole_record_read[p].address));
          check_read($sformatf("record %0d", plan.record_address[p]), hole_record_read[p].status,
                     82'(hole_record_read[p].data), 82'(plan.record_expect[p]), ENTRY_DATA);
        end
        if (plan.port_check[p]) begin
          reads_checked++;
          if (hole_port_read[p] != plan.port_expect[p])
            fail($sformatf("port %0d read %h", plan.key[p].port, hole_port_read[p]));
        end
      end
    end
  end

  function automatic logic [89:0] stored_mac(input int ram, input int address);
    foreach (stored[i])
      if (stored[i].table_name == "mac" && stored[i].index == ram && stored[i].address == address)
        return stored[i].word;
    return '0;
  endfunction

  // results in order, at the fixed latency
  always @(posedge clock) if (!reset) begin
    for (int l = 0; l < 2; l++)
      if (result_valid[l]) begin
        expected_t want;
        results_seen[l]++;
        if (expected[l].size() == 0) begin
          fail($sformatf("lane %0d result with nothing expected", l));
        end else begin
          want = expected[l].pop_front();
          if (cycle - want.cycle != LATENCY)
            fail($sformatf("lane %0d result after %0d cycles", l, cycle - want.cycle));
          if (want.end_marker) begin
            if (!result[l].end_marker) fail($sformatf("lane %0d end marker missing", l));
          end else if (result[l].end_marker) begin
            fail($sformatf("lane %0d unexpected end marker", l));
          end else if (want.phase == 2'd3) begin
            // the result is not the point of this lookup
          end else if (want.phase == 2'd1) begin
            if (!before_known) begin
              before_known = 1'b1;
              before_result = result[l];
            end else if (result[l].tag != before_result.tag || result[l].source != before_result.source) begin
              fail($sformatf("lane %0d %s: result %h before the hole differs from %h", l, ordering_name, result[l],
                             before_result));
            end
            if (result[l].tag == want.tag && result[l].source == want.source)
              fail($sformatf("lane %0d %s: a lookup before the hole saw its write", l, ordering_name));
          end else if (want.phase == 2'd2) begin
            if (result[l].tag != want.tag || result[l].source != want.source)
              fail($sformatf("lane %0d %s: a lookup after the hole got %h source %0d", l, ordering_name,
                             result[l].tag, result[l].source));
          end else if (want.slot != 0) begin
            if (result_slot(result[l]) != want.slot)
              fail($sformatf("lane %0d result slot %h, expected %h (sequence %0d)", l, result_slot(result[l]),
                             want.slot, want.sequence_number));
          end else if (result[l].sequence_number != want.sequence_number || result[l].tag != want.tag
                       || result[l].source != want.source) begin
            fail($sformatf("lane %0d error result %0d %h %0d", l, result[l].sequence_number, result[l].tag,
                           result[l].source));
          end
        end
      end
  end

  logic          before_known;
  result_entry_t before_result;
  string         ordering_name;
  int            ordering_checked = 0;

  function automatic logic [89:0] encode(input logic [81:0] data, input int data_bits, input int check_bits);
    logic [MAC_DATA*8-1:0] columns;
    logic [7:0]            check;
    columns = hsiao_columns(data_bits, check_bits);
    check = '0;
    for (int j = 0; j < data_bits; j++)
      if (data[j]) check ^= columns[j*8 +: 8];
    return (90'(check) << data_bits) | 90'(data);
  endfunction

  // lookups of one descriptor on both lanes around a write hole: every lookup issued before it must see the
  // old tables at every stage, every lookup after it the new ones
  task automatic ordering(input string name, input logic [11:0] order, input descriptor_t descriptor,
                          input plan_t write, input logic [15:0] tag, input logic [2:0] source);
    plan_t registers;
    registers = '0;
    registers.precedence_write = 1'b1;
    registers.precedence = order;
    issue_hole(registers);
    repeat (LATENCY) idle_cycle();
    ordering_name = name;
    before_known = 1'b0;
    for (int step = 0; step < 24; step++) begin
      if (step == 12) begin
        issue_hole(write);
        continue;
      end
      @(negedge clock);
      hole = 1'b0;
      for (int l = 0; l < 2; l++) begin
        expected_t want;
        want = '0;
        want.cycle = cycle;
        want.phase = step < 12 ? 2'd1 : 2'd2;
        want.tag = tag;
        want.source = source;
        issue_valid[l] = 1'b1;
        issue_kind[l] = ISSUE_LOOKUP;
        issue_sequence[l] = 9'(step);
        issue_descriptor[l] = descriptor;
        expected[l].push_back(want);
      end
    end
    repeat (LATENCY + 4) idle_cycle();
    if (!before_known) fail($sformatf("%s: no result before the hole", name));
    ordering_checked++;
  endtask

  // one lookup on one lane after a hole has written one bad word: the counts and the address of that word
  task automatic error_address(input string name, input int table_index, input plan_t write, input int lane,
                               input descriptor_t descriptor, input logic [15:0] address, input logic bad);
    logic [15:0] corrected_before;
    logic [15:0] uncorrectable_before;
    issue_hole(write);
    repeat (LATENCY) idle_cycle();
    corrected_before = ecc_corrected[table_index];
    uncorrectable_before = ecc_uncorrectable[table_index];
    @(negedge clock);
    begin
      expected_t want;
      want = '0;
      want.cycle = cycle;
      want.phase = 2'd3;
      issue_valid[lane] = 1'b1;
      issue_kind[lane] = ISSUE_LOOKUP;
      issue_sequence[lane] = 9'd0;
      issue_descriptor[lane] = descriptor;
      expected[lane].push_back(want);
    end
    repeat (LATENCY + 6) idle_cycle();
    if (ecc_address[table_index] != address || ecc_address_uncorrectable[table_index] != bad)
      fail($sformatf("%s: last error %h%s, expected %h%s", name, ecc_address[table_index],
                     ecc_address_uncorrectable[table_index] ? " uncorrectable" : "", address,
                     bad ? " uncorrectable" : ""));
    if (ecc_corrected[table_index] != corrected_before + 16'(!bad)
        || ecc_uncorrectable[table_index] != uncorrectable_before + 16'(bad))
      fail($sformatf("%s: counts %0d %0d after %0d %0d", name, ecc_corrected[table_index],
                     ecc_uncorrectable[table_index], corrected_before, uncorrectable_before));
    addresses_checked++;
  endtask

  int addresses_checked = 0;

  // hit counter work of a hole, driven at the counter stages like the table inputs
  typedef struct packed {
    logic                                   select;
    logic [SUB_TABLES-1:0][BUCKET_BITS-1:0] bucket;
    count_mode_t [SUB_TABLES-1:0]           mode;
    logic [SUB_TABLES-1:0][1:0]             way;
    logic [COUNT_BITS-1:0]                  value;
    logic [3:0]                             source;
  } count_work_t;

  count_work_t count_work [longint];
  int          counts_checked = 0;

  always @(negedge clock) begin
    count_select <= 1'b0;
    count_bucket <= '0;
    count_mode <= {SUB_TABLES{COUNT_KEEP}};
    if (count_work.exists(cycle - STAGE_COUNT)) begin
      count_select <= count_work[cycle - STAGE_COUNT].select;
      count_bucket <= count_work[cycle - STAGE_COUNT].bucket;
    end
    if (count_work.exists(cycle - STAGE_COUNT_CHANGE)) begin
      count_mode <= count_work[cycle - STAGE_COUNT_CHANGE].mode;
      count_way <= count_work[cycle - STAGE_COUNT_CHANGE].way;
      count_value <= count_work[cycle - STAGE_COUNT_CHANGE].value;
      count_source <= count_work[cycle - STAGE_COUNT_CHANGE].source;
    end
  end

  task automatic count_hole(input descriptor_t descriptor, input count_work_t work);
    plan_t plan;
    plan = '0;
    plan.key = {descriptor, descriptor};
    @(negedge clock);
    issue_valid = '0;
    hole = 1'b1;
    issue_plan = plan;
    hole_at[cycle] = plans.size();
    count_work[cycle] = work;
    plans.push_back(plan);
    @(negedge clock);
    hole = 1'b0;
  endtask

  task automatic count_lookup(input descriptor_t descriptor, input logic [1:0] lanes);
    @(negedge clock);
    hole = 1'b0;
    issue_valid = lanes;
    for (int l = 0; l < 2; l++)
      if (lanes[l]) begin
        expected_t want;
        want = '0;
        want.cycle = cycle;
        want.phase = 2'd3;
        issue_kind[l] = ISSUE_LOOKUP;
        issue_sequence[l] = 9'd0;
        issue_descriptor[l] = descriptor;
        expected[l].push_back(want);
      end
  endtask

  task automatic expect_counts(input string name, input int ram, input logic [COUNT_BITS-1:0] lane_a,
                               input logic [COUNT_BITS-1:0] lane_b);
    repeat (RETURN_COUNT + 1) idle_cycle();
    if (count_read[0][ram] != lane_a || count_read[1][ram] != lane_b)
      fail($sformatf("%s: counters %0d %0d, expected %0d %0d", name, count_read[0][ram], count_read[1][ram], lane_a,
                     lane_b));
    counts_checked++;
  endtask

  // a binding's hit counters: a hole sets them, lookups on both lanes in the next cycles count on top of that
  // write (the last four writes are laid over each read), a lookup stops at 255, a hole right behind them reads
  // them, a copy takes another slot's counters and a write clears them
  task automatic hit_counts(input descriptor_t probe, input int ram);
    count_work_t work;
    logic [BUCKET_BITS-1:0] home;
    logic [BUCKET_BITS-1:0] other;
    home = bucket_of({probe.vlan, probe.mac}, ram / WAYS);
    other = bucket_of({probe.vlan, probe.mac}, 0);

    work = '0;
    work.select = 1'b1;
    work.bucket[ram / WAYS] = home;
    work.mode[ram / WAYS] = COUNT_WRITE;
    work.way[ram / WAYS] = 2'(ram % WAYS);
    work.value = 8'd250;
    count_hole(probe, work);
    for (int n = 0; n < 8; n++)
      count_lookup(probe, n < 3 ? 2'b11 : 2'b01);
    count_hole(probe, '0);
    expect_counts("counting", ram, 8'd255, 8'd253);

    work = '0;
    work.select = 1'b1;
    work.bucket[0] = other;
    work.bucket[ram / WAYS] = home;
    work.mode[0] = COUNT_COPY;
    work.source = 4'(ram);
    count_hole(probe, work);
    count_lookup(probe, 2'b10);
    work.mode[0] = COUNT_KEEP;
    count_hole(probe, work);
    expect_counts("copy", 0, 8'd255, 8'd253);
    if (count_read[1][ram] != 8'd254) fail("copy: the lookup after the copy was not counted");

    work.mode = {SUB_TABLES{COUNT_KEEP}};
    work.mode[0] = COUNT_WRITE;
    work.value = '0;
    count_hole(probe, work);
    work.mode[0] = COUNT_KEEP;
    count_hole(probe, work);
    expect_counts("clear", 0, 8'd0, 8'd0);
  endtask

  function automatic logic [BUCKET_BITS-1:0] bucket_of(input logic [KEY_BITS-1:0] key, input int sub_table);
    logic [BUCKET_BITS-1:0] bucket;
    for (int i = 0; i < BUCKET_BITS; i++)
      bucket[i] = ^(key & rows[sub_table * BUCKET_BITS + i]);
    return bucket;
  endfunction
  int seed;
  int case_next [2];
  int extra_entries;
  int holes_during;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "tests/cases/model/lookup";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_vectors();

    issue_valid = '0;
    issue_kind = '{ISSUE_LOOKUP, ISSUE_LOOKUP};
    issue_sequence = '0;
    issue_descriptor = '0;
    hole = 1'b0;
    issue_plan = '0;
    hash_write = 1'b0;
    hash_row = '0;
    hash_high = 1'b0;
    hash_value = '0;
    ecc_count_write = '0;
    ecc_count_value = '0;
    repeat (4) @(negedge clock);
    reset = 1'b0;

    // registers: the reset rows are filled first, and every row write is followed by its own fill
    if (!hash_filling) fail("no hash fill after the reset");
    for (int r = 0; r < HASH_ROWS; r++)
      for (int half = 0; half < 2; half++) begin
        while (hash_filling)
          @(negedge clock);
        hash_write = 1'b1;
        hash_row = 5'(r);
        hash_high = half[0];
        hash_value = half == 0 ? rows[r][31:0] : 32'(rows[r][59:32]);
        @(negedge clock);
        hash_write = 1'b0;
        if (!hash_filling) fail($sformatf("no hash fill after the write of row %0d", r));
      end
    while (hash_filling)
      @(negedge clock);

    wait (ready);
    begin
      plan_t plan;
      plan = '0;
      plan.default_write = 1'b1;
      plan.default_tag = default_value;
      plan.precedence_write = 1'b1;
      plan.precedence = precedence_value;
      issue_hole(plan);
    end
    load_tables();
    read_back();
    repeat (LATENCY + 4) idle_cycle();
    if (default_tag != default_value || precedence != precedence_value)
      fail("default tag or precedence not taken");
    if (ecc_corrected != '0 || ecc_uncorrectable != '0)
      fail("hole reads were counted");

    // cases on both lanes with bubbles, gaps, end markers and empty holes
    case_next = '{0, 0};
    extra_entries = 0;
    holes_during = 0;
    while (case_next[0] < case_slot.size() || case_next[1] < case_slot.size()) begin
      @(negedge clock);
      hole = 1'b0;
      issue_valid = '0;
      if ($urandom_range(0, 29) == 0) begin
        hole = 1'b1;
        issue_plan = '0;
        hole_at[cycle] = plans.size();
        plans.push_back('0);
        holes_during++;
        continue;
      end
      for (int l = 0; l < 2; l++) begin
        while (case_next[l] < case_slot.size() && case_lane[case_next[l]] != l)
          case_next[l]++;
        if (case_next[l] < case_slot.size() && $urandom_range(0, 3) != 0) begin
          expected_t want;
          logic [116:0] slot;
          want = '0;
          want.cycle = cycle;
          issue_valid[l] = 1'b1;
          if ($urandom_range(0, 40) == 0) begin
            issue_kind[l] = ISSUE_ERROR;
            issue_sequence[l] = 9'($urandom);
            want.sequence_number = issue_sequence[l];
            want.tag = default_value;
            want.source = SOURCE_ERROR;
            extra_entries++;
          end else if ($urandom_range(0, 60) == 0) begin
            issue_kind[l] = ISSUE_END;
            issue_sequence[l] = 9'($urandom);
            want.end_marker = 1'b1;
            extra_entries++;
          end else begin
            slot = case_slot[case_next[l]];
            issue_kind[l] = ISSUE_LOOKUP;
            issue_sequence[l] = slot[16:8];
            issue_descriptor[l] = '{port: slot[114:109], vlan: slot[108:97], mac: slot[96:49], ipv4: slot[48:17]};
            want.sequence_number = slot[16:8];
            want.slot = case_result[case_next[l]];
            case_next[l]++;
          end
          expected[l].push_back(want);
        end
      end
    end
    repeat (LATENCY + 10) idle_cycle();

    // counters
    for (int t = 0; t < 4; t++)
      if (ecc_corrected[t] != 16'(count_corrected[t]) || ecc_uncorrectable[t] != 16'(count_uncorrectable[t]))
        fail($sformatf("table %0d counts %0d corrected %0d uncorrectable, expected %0d %0d", t, ecc_corrected[t],
                       ecc_uncorrectable[t], count_corrected[t], count_uncorrectable[t]));
    for (int l = 0; l < 2; l++)
      if (expected[l].size() != 0) fail($sformatf("lane %0d: %0d results missing", l, expected[l].size()));
    if (reads_corrected == 0 || reads_uncorrectable == 0)
      fail("read-back saw no corrected or no uncorrectable word");

    $display("lookup_core_tb cases %0d, extra entries %0d, results %0d/%0d, holes %0d (%0d during cases), reads %0d (%0d corrected, %0d uncorrectable), errors %0d",
             case_slot.size(), extra_entries, results_seen[0], results_seen[1], holes_checked, holes_during,
             reads_checked, reads_corrected, reads_uncorrectable, errors);
    for (int t = 0; t < 4; t++)
      $display("lookup_core_tb table %0d corrected %0d uncorrectable %0d last error %h%s", t, ecc_corrected[t],
               ecc_uncorrectable[t], ecc_address[t], ecc_address_uncorrectable[t] ? " uncorrectable" : "");
    // counter write
    @(negedge clock);
    ecc_count_write = 4'b0100;
    ecc_count_value = 32'h0003_0005;
    @(negedge clock);
    ecc_count_write = '0;
    @(negedge clock);
    if (ecc_corrected[2] != 16'd5 || ecc_uncorrectable[2] != 16'd3) fail("counter write not taken");

    // a write hole at each table's stage
    begin
      plan_t       write;
      descriptor_t probe;
      probe = '{port: 6'd47, vlan: 12'hABC, mac: 48'h0200_5E00_0042, ipv4: 32'hC0A8_0001};

      write = '0;
      write.key[0] = probe;
      write.port_write = 1'b1;
      write.port_entry = 17'h1_7001;
      ordering("port", 12'o1, probe, write, 16'h7001, SOURCE_PORT);

      write = '0;
      write.key = {probe, probe};
      write.vlan_write = 2'b01;
      write.vlan_word[0] = 24'(encode(82'h1_7002, ENTRY_DATA, ENTRY_WORD - ENTRY_DATA));
      ordering("vlan", 12'o2, probe, write, 16'h7002, SOURCE_VLAN);

      write = '0;
      write.key = {probe, probe};
      write.mac_write[1][7] = 1'b1;
      write.mac_word[1] = encode({5'b0, 1'b1, 16'h7003, probe.vlan, probe.mac}, MAC_DATA, MAC_WORD - MAC_DATA);
      ordering("mac", 12'o3, probe, write, 16'h7003, SOURCE_MAC);
      hit_counts(probe, 7);

      write = '0;
      write.key = {probe, probe};
      write.node_select[0][0] = 1'b1;
      write.node_write[0][0] = 1'b1;
      write.node_word[0][0] = 40'(encode({1'b1, 10'd1023, 22'b0}, NODE_DATA, NODE_WORD - NODE_DATA));
      write.record_select[1] = 1'b1;
      write.record_address[1] = 10'd1023;
      write.record_write[1] = 1'b1;
      write.record_word[1] = 24'(encode(82'h1_7004, ENTRY_DATA, ENTRY_WORD - ENTRY_DATA));
      ordering("ipv4", 12'o4, probe, write, 16'h7004, SOURCE_IPV4);

      // single bad words; the trie now holds only the root, which points at record 1023
      write = '0;
      write.key = {probe, probe};
      write.vlan_write = 2'b10;
      write.vlan_word[1] = 24'(encode(82'h1_7002, ENTRY_DATA, ENTRY_WORD - ENTRY_DATA)) ^ 24'h00_0008;
      error_address("vlan address", 0, write, 1, probe, 16'h0ABC, 1'b0);

      write = '0;
      write.key = {probe, probe};
      write.mac_write[0][5] = 1'b1;
      write.mac_word[0] = encode({5'b0, 1'b1, 16'h7005, probe.vlan, probe.mac}, MAC_DATA, MAC_WORD - MAC_DATA)
                          ^ 90'h3;
      error_address("mac address", 1, write, 0, probe, 16'(5 * 1024) + 16'(bucket_of({probe.vlan, probe.mac}, 1)),
                    1'b1);

      write = '0;
      write.key = {probe, probe};
      write.record_select[0] = 1'b1;
      write.record_address[0] = 10'd1023;
      write.record_write[0] = 1'b1;
      write.record_word[0] = 24'(encode(82'h1_7004, ENTRY_DATA, ENTRY_WORD - ENTRY_DATA)) ^ 24'h80_0000;
      error_address("record address", 3, write, 1, probe, 16'd1023, 1'b0);

      write = '0;
      write.key = {probe, probe};
      write.node_select[0][0] = 1'b1;
      write.node_write[0][0] = 1'b1;
      write.node_word[0][0] = 40'(encode({1'b1, 10'd1023, 22'b0}, NODE_DATA, NODE_WORD - NODE_DATA)) ^ 40'h30_0000_0000;
      error_address("trie address", 2, write, 0, probe, 16'd0, 1'b1);
    end

    // a core reset in mid-traffic clears every table: the first cases now miss everywhere
    @(negedge clock);
    issue_valid = '0;
    issue_valid[0] = 1'b1;
    issue_kind[0] = ISSUE_LOOKUP;
    reset = 1'b1;
    @(negedge clock);
    issue_valid = '0;
    expected[0].delete();
    expected[1].delete();
    repeat (3) @(negedge clock);
    reset = 1'b0;
    if (ready) fail("ready during the clearing");
    wait (ready);
    if (ecc_corrected != '0 || ecc_uncorrectable != '0 || default_tag != 16'h0000 || precedence != PRECEDENCE_RESET)
      fail("counters or registers not reset");
    for (int n = 0; n < 60; n++) begin
      logic [116:0] slot;
      slot = case_slot[n];
      @(negedge clock);
      issue_valid = '0;
      begin
        expected_t want;
        int l;
        l = case_lane[n];
        want = '0;
        want.cycle = cycle;
        want.sequence_number = slot[16:8];
        want.slot = result_slot('{end_marker: 1'b0, sequence_number: slot[16:8], tag: 16'h0000, source: SOURCE_DEFAULT});
        issue_valid[l] = 1'b1;
        issue_kind[l] = ISSUE_LOOKUP;
        issue_sequence[l] = slot[16:8];
        issue_descriptor[l] = '{port: slot[114:109], vlan: slot[108:97], mac: slot[96:49], ipv4: slot[48:17]};
        expected[l].push_back(want);
      end
    end
    repeat (LATENCY + 6) idle_cycle();
    if (ecc_corrected != '0 || ecc_uncorrectable != '0)
      fail("a cleared table still holds a word with a check error");
    for (int l = 0; l < 2; l++)
      if (expected[l].size() != 0) fail($sformatf("lane %0d: %0d results missing after the reset", l, expected[l].size()));

    $display("lookup_core_tb write holes between lookups checked on %0d tables, error addresses on %0d, hit counter reads %0d, reset cleared, errors %0d",
             ordering_checked, addresses_checked, counts_checked, errors);
    if (counts_checked != 3) fail("the hit counter checks did not all run");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR time-out");
    $display("FAIL");
    $finish;
  end

endmodule
