`timescale 1ns/1ps

module update_engine_tb;
  import ermine_pkg::*;
  import lookup_pkg::*;
  import update_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #6.667 clock = !clock;

  // lookup core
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
  descriptor_t [1:0]                           hole_key;
  logic                                        hole_default_write;
  logic [15:0]                                 hole_default_tag;
  logic                                        hole_precedence_write;
  logic [12:0]                                 hole_precedence;
  logic [1:0]                                  hole_bucket_select;
  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket;
  logic [1:0][MAC_RAMS-1:0]                    hole_mac_write;
  logic [1:0][MAC_WORD-1:0]                    hole_mac_word;
  logic [1:0][TRIE_LEVELS-1:0]                 hole_node_select;
  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0]  hole_node_index;
  logic [1:0][TRIE_LEVELS-1:0]                 hole_node_write;
  logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0]  hole_node_word;
  logic [1:0]                                  hole_record_select;
  logic [1:0][NODE_BITS-1:0]                   hole_record_address;
  logic [1:0]                                  hole_record_write;
  logic [1:0][ENTRY_WORD-1:0]                  hole_record_word;
  logic [1:0]                                  hole_vlan_write;
  logic [1:0][ENTRY_WORD-1:0]                  hole_vlan_word;
  logic                                        hole_port_write;
  logic [16:0]                                 hole_port_entry;
  logic                                        hole_mac_valid;
  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket_read;
  mac_read_t [1:0][MAC_RAMS-1:0]               hole_mac_read;
  logic [TRIE_LEVELS-1:0]                      hole_node_valid;
  node_read_t [1:0][TRIE_LEVELS-1:0]           hole_node_read;
  logic                                        hole_done;
  record_read_t [1:0]                          hole_record_read;
  entry_read_t [1:0]                           hole_vlan_read;
  logic [1:0][16:0]                            hole_port_read;
  logic                                        hole_count_select;
  logic [SUB_TABLES-1:0][BUCKET_BITS-1:0]      hole_count_bucket;
  count_mode_t [SUB_TABLES-1:0]                hole_count_mode;
  logic [SUB_TABLES-1:0][1:0]                  hole_count_way;
  logic [COUNT_BITS-1:0]                       hole_count_value;
  logic [3:0]                                  hole_count_source;
  logic                                        hole_count_valid;
  logic [1:0][MAC_RAMS-1:0][COUNT_BITS-1:0]    hole_count_read;
  logic                                        hole_prefix_count_select;
  logic [NODE_BITS-1:0]                        hole_prefix_count_address;
  logic                                        hole_prefix_count_write;
  logic [COUNT_BITS-1:0]                       hole_prefix_count_value;
  logic [1:0][COUNT_BITS-1:0]                  hole_prefix_count_read;
  logic                                        hash_write;
  logic [4:0]                                  hash_row;
  logic                                        hash_high;
  logic [31:0]                                 hash_value;
  hash_fill_t                                  hash_fill;
  logic [11:0]                                 precedence;
  logic [15:0]                                 default_tag;
  logic [3:0]                                  ecc_count_write;
  logic [31:0]                                 ecc_count_value;
  logic [3:0][15:0]                            ecc_corrected;
  logic [3:0][15:0]                            ecc_uncorrectable;
  logic [3:0][15:0]                            ecc_address;
  logic [3:0]                                  ecc_address_uncorrectable;

  // update engine
  logic            command_valid;
  logic            command_ready;
  update_command_t command;
  logic            status_valid;
  update_status_t  status;
  logic [13:0]     mac_bindings;
  logic [10:0]     prefixes_held;
  logic [13:0]     quarantined;
  logic            busy;
  logic [31:0]     inject_register;
  logic            second_pulse = 1'b0;
  logic [15:0]     aging_period = '0;
  logic            prefix_aging = 1'b0;
  logic            aging_enable = 1'b0;
  logic            report_valid;
  management_pkg::aging_report_t report;
  logic            report_ready = 1'b1;
  logic            scrub_select = 1'b0;
  logic [21:0]     scrub_select_word = '0;

  assign ecc_count_write = '0;
  assign ecc_count_value = '0;

  lookup_core core (.*);

  update_engine engine (.*);

  int unsigned cycle = 0;

  always_ff @(posedge clock)
    cycle <= cycle + 1;

  // run options
  string       command_file;
  string       lookup_file;
  string       log_file;
  string       status_file;
  string       scrub_file;
  string       timing_file;
  string       cancel_file;
  int          bound;
  int          seed;
  int          log_handle;
  int          status_handle;
  int          timing_handle = 0;
  bit          lookups_on = 1'b0;
  real         lookup_rate = 0.0;
  int          status_limit;
  int          errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // commands
  update_command_t commands [$];
  int              delays [$];
  int              when_kind [$];
  int              when_index [$];
  int              when_offset [$];
  int              preloads = 0;
  bit              scripted = 1'b0;
  int unsigned     arrival [$];
  int unsigned     intake [$];
  int              statuses = 0;
  int              holes_seen = 0;
  int              worst_visibility = 0;
  int              worst_queue = 0;
  int unsigned     last_status = 0;

  task automatic read_commands();
    int file;
    string kind;
    int fields;
    logic [31:0] opcode, flag, vlan, tag, delay;
    logic [63:0] mac;
    update_command_t next;
    file = $fopen(command_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", command_file);
    while (!$feof(file)) begin
      int when, index, offset;
      fields = $fscanf(file, "%s %h %h %h %h %h", kind, opcode, flag, vlan, mac, tag);
      if (fields <= 0) break;
      if (fields != 6) $fatal(1, "%s: unreadable line", command_file);
      if (kind == "c") begin
        if ($fscanf(file, " %h\n", delay) != 1) $fatal(1, "%s: unreadable line", command_file);
        when = -1;
        index = 0;
        offset = 0;
      end else if (kind == "p") begin
        if ($fscanf(file, " %d %d %d\n", when, index, offset) != 3) $fatal(1, "%s: unreadable line", command_file);
        delay = 0;
        scripted = 1'b1;
        if (when == 9) preloads++;
      end else begin
        $fatal(1, "%s: unreadable line", command_file);
      end
      when_kind.push_back(when);
      when_index.push_back(index);
      when_offset.push_back(offset);
      next = '0;
      next.opcode = update_opcode_t'(opcode[3:0]);
      // bit 1 of the flag column is the quarantine bit of a mac insert
      next.flag = flag[0];
      next.quarantine = flag[1];
      next.vlan = vlan[11:0];
      next.mac = mac[47:0];
      next.tag = tag[15:0];
      commands.push_back(next);
      delays.push_back(int'(delay));
    end
    $fclose(file);
  endtask

  // lookup pool, or the lookups of a protocol case
  descriptor_t pool [$];
  int          script_id [$];
  int          script_lane [$];
  descriptor_t script_descriptor [$];
  int          script_from [$][3];
  int          script_to [$][3];
  bit          script_done [$];

  task automatic read_script();
    int file;
    string kind;
    int number, lane, fk, fi, fo, tk, ti, to;
    logic [31:0] vlan, ipv4;
    logic [63:0] mac;
    file = $fopen(lookup_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", lookup_file);
    while (!$feof(file)) begin
      if ($fscanf(file, "%s %d %d %h %h %h %d %d %d %d %d %d\n", kind, number, lane, vlan, mac, ipv4, fk, fi, fo,
                  tk, ti, to) != 12) break;
      script_id.push_back(number);
      script_lane.push_back(lane);
      script_descriptor.push_back('{port: 6'd0, vlan: vlan[11:0], mac: mac[47:0], ipv4: ipv4});
      script_from.push_back('{fk, fi, fo});
      script_to.push_back('{tk, ti, to});
      script_done.push_back(1'b0);
    end
    $fclose(file);
  endtask

  // times of a case: its start, the planning and write holes of its commands, the end of every command
  int          case_start = -1;
  int          case_end = -1;
  int          scrub_cycles [int];
  int          plan_cycle [int];
  int          write_cycle [int];
  int          plans_seen = 0;

  function automatic bit planned_command(input update_command_t next);
    return next.opcode == OP_MAC_INSERT || next.opcode == OP_MAC_DELETE
           || ((next.opcode == OP_HIT_READ || next.opcode == OP_HIT_WRITE) && (!next.flag || next.vlan <= 12'd32))
           || ((next.opcode == OP_PREFIX_INSERT || next.opcode == OP_PREFIX_DELETE) && next.vlan <= 12'd32);
  endfunction

  function automatic int resolve(input int kind, input int index, input int offset);
    int global;
    global = preloads + index - 1;
    case (kind)
      0: return case_start < 0 ? -1 : case_start + offset;
      1: return plan_cycle.exists(global) ? plan_cycle[global] + offset : -1;
      2: return write_cycle.exists(global) ? write_cycle[global] + offset : -1;
      3: return case_end < 0 ? -1 : case_end + offset;
      4: return scrub_cycles.exists(index) ? scrub_cycles[index] + offset : -1;
      default: return -1;
    endcase
  endfunction

  always_ff @(posedge clock) if (!reset) begin
    if (hole && ready && engine.hole_kind == HOLE_PLAN && engine.planned.opcode != OP_AGING_DELETE
        && engine.planned.opcode != OP_WRITE_BACK) begin
      for (int i = 0, n = 0; i < commands.size(); i++)
        if (planned_command(commands[i])) begin
          if (n == plans_seen) plan_cycle[i] = int'(cycle);
          n++;
        end
      plans_seen++;
    end
    if (case_start < 0 && statuses == preloads && intake.size() == preloads)
      case_start = int'(cycle) + 100;
    if (scripted && case_end < 0 && statuses == commands.size())
      case_end = int'(cycle) + 100;
  end

  task automatic read_lookups();
    int file;
    int fields;
    logic [31:0] port, vlan, ipv4;
    logic [63:0] mac;
    file = $fopen(lookup_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", lookup_file);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h\n", port, vlan, mac, ipv4);
      if (fields <= 0) break;
      if (fields != 4) $fatal(1, "%s: unreadable line", lookup_file);
      pool.push_back('{port: port[5:0], vlan: vlan[11:0], mac: mac[47:0], ipv4: ipv4});
    end
    $fclose(file);
  endtask

  // slots
  function automatic logic [7:0] crc8(input logic [108:0] body);
    logic [7:0] register;
    logic       feedback;
    register = 8'hFF;
    for (int i = 108; i >= 0; i--) begin
      feedback = register[7] ^ body[i];
      register = {register[6:0], 1'b0};
      if (feedback) register ^= 8'h07;
    end
    return register;
  endfunction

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

  function automatic logic [116:0] descriptor_slot(input descriptor_t descriptor, input logic [8:0] sequence_number);
    logic [108:0] body;
    body = {DESCRIPTOR_DATA, descriptor.port, descriptor.vlan, descriptor.mac, descriptor.ipv4, sequence_number};
    return {body, crc8(body)};
  endfunction

  function automatic logic [35:0] result_slot(input result_entry_t entry);
    logic [29:0] body;
    body = {RESULT_DATA, entry.sequence_number, entry.tag, entry.source};
    return {body, crc6(body)};
  endfunction

  function automatic void log(input string line);
    if (log_handle != 0)
      $fdisplay(log_handle, "%s", line);
  endfunction

  // command feed: each command waits its delay after the one before was taken
  int feed_index = 0;
  int feed_wait = 0;
  bit feeding = 1'b0;

  initial begin
    command_valid = 1'b0;
    command = '0;
  end

  always_ff @(posedge clock) begin
    if (feeding && feed_index < commands.size()) begin
      if (command_valid && command_ready) begin
        feed_index <= feed_index + 1;
        if (feed_index + 1 < commands.size() && when_kind[feed_index + 1] < 0 && delays[feed_index + 1] == 0) begin
          command <= commands[feed_index + 1];
          arrival.push_back(cycle + 1);
        end else begin
          command_valid <= 1'b0;
          feed_wait <= feed_index + 1 < commands.size() ? delays[feed_index + 1] - 1 : 0;
        end
      end else if (!command_valid && when_kind[feed_index] >= 0) begin
        if (when_kind[feed_index] == 9 || (resolve(when_kind[feed_index], when_index[feed_index],
                                                   when_offset[feed_index]) >= 0
                                           && int'(cycle) >= resolve(when_kind[feed_index], when_index[feed_index],
                                                                     when_offset[feed_index]))) begin
          command <= commands[feed_index];
          command_valid <= 1'b1;
          arrival.push_back(cycle + 1);
        end
      end else if (!command_valid) begin
        if (feed_wait <= 0) begin
          command <= commands[feed_index];
          command_valid <= 1'b1;
          arrival.push_back(cycle + 1);
        end else begin
          feed_wait <= feed_wait - 1;
        end
      end
    end
  end

  // a trie decision meets idle free lists and a walk that finished two cycles before, as its outcome is registered
  // in two steps
  logic [1:0] walk_stepped = '0;

  always_ff @(posedge clock) begin
    if (engine.intake && !engine.taking_raised && !reset)
      intake.push_back(cycle);
    if (!reset && engine.trie_commit && (engine.free_busy || !engine.free_initialized))
      error("a trie decision while the free lists are busy");
    walk_stepped <= {walk_stepped[0], engine.trie_plan.fetched && engine.trie_plan.walking
                                      && engine.trie_plan.fetched_depth <= engine.trie_plan.length};
    if (!reset && engine.trie_commit && (engine.trie_plan.walking || walk_stepped != '0))
      error("a trie decision before the walk of its plan has finished");
  end

  // lookups on both lanes, paused on a lane whose record would grow too long to name one lookup
  logic [1:0][8:0] next_sequence;
  int              since_hole [2];
  descriptor_t     candidate [2];

  initial begin
    issue_valid = '0;
    issue_kind = '{ISSUE_LOOKUP, ISSUE_LOOKUP};
    issue_sequence = '0;
    issue_descriptor = '0;
    next_sequence = '0;
    since_hole = '{0, 0};
  end

  int presented [2] = '{-1, -1};

  // with +mpps each lane gets that many lookups a microsecond of the 75 MHz core on average, and a slot lost to
  // a hole is made up in the next one
  real         credit [2] = '{0.0, 0.0};
  int unsigned accepted [2] = '{0, 0};
  int unsigned pick;

  // a lookup of a listed key on both lanes for a few cycles from the one in which the engine takes the word of
  // its scrub read, which may raise an aging delete whose planning hole follows the return at once. The first
  // lookup then comes before that hole and cancels it
  bit          cancel_keys [logic [59:0]];
  descriptor_t cancel_descriptor;
  int          cancel_left = 0;
  int          cancels_sent = 0;

  task automatic read_cancels();
    int file;
    logic [31:0] vlan;
    logic [63:0] mac;
    file = $fopen(cancel_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", cancel_file);
    while (!$feof(file)) begin
      if ($fscanf(file, "%h %h\n", vlan, mac) != 2) break;
      cancel_keys[{vlan[11:0], mac[47:0]}] = 1'b1;
    end
    $fclose(file);
  endtask

  always_ff @(posedge clock) begin
    if (cancel_left > 0)
      cancel_left <= cancel_left - 1;
    if (!reset && engine.scrub_state == engine.SCRUB_READING && engine.scrub_word_address[21:20] == 2'd1
        && engine.scrub_timer == 7'(RETURN_COUNT) && engine.mac_slot_read.data[76] && engine.mac_slot_count == '0
        && cancel_keys.exists(engine.mac_slot_read.data[59:0])) begin
      cancel_keys.delete(engine.mac_slot_read.data[59:0]);
      cancel_descriptor <= '{port: 6'd0, vlan: engine.mac_slot_read.data[59:48],
                             mac: engine.mac_slot_read.data[47:0], ipv4: 32'd0};
      cancel_left <= 3;
      cancels_sent++;
    end
  end

  always_ff @(posedge clock) begin
    for (int l = 0; l < 2; l++) begin
      if (issue_valid[l] && ready && !hole) begin
        log($sformatf("lookup %0d %0h", l, descriptor_slot(issue_descriptor[l], issue_sequence[l])));
        if (presented[l] >= 0) begin
          if (status_handle != 0)
            $fdisplay(status_handle, "lk %0d %0d %0d", script_id[presented[l]], l, issue_sequence[l]);
          script_done[presented[l]] = 1'b1;
        end
        next_sequence[l] = next_sequence[l] + 9'd1;
        since_hole[l]++;
        accepted[l]++;
        credit[l] -= 1.0;
      end
      if (lookup_rate > 0.0 && lookups_on)
        credit[l] = credit[l] + lookup_rate / 75.0 > 4.0 ? 4.0 : credit[l] + lookup_rate / 75.0;
      presented[l] = -1;
      if (script_id.size() > 0 && !reset && ready) begin
        for (int i = 0; i < script_id.size(); i++) begin
          int from, to;
          bit single;
          from = resolve(script_from[i][0], script_from[i][1], script_from[i][2]);
          to = resolve(script_to[i][0], script_to[i][1], script_to[i][2]);
          single = script_from[i] == script_to[i];
          if (presented[l] < 0 && script_lane[i] == l && from >= 0 && int'(cycle) >= from
              && (single ? !script_done[i] : (to < 0 || int'(cycle) <= to)))
            presented[l] = i;
        end
        issue_valid[l] <= presented[l] >= 0;
        if (presented[l] >= 0) begin
          issue_sequence[l] <= next_sequence[l];
          issue_descriptor[l] <= script_descriptor[presented[l]];
        end
      end else if (lookups_on && lookup_rate > 0.0) begin
        // the entry is drawn once: Verilator evaluates a random index again for each word of a wide struct
        pick = $urandom % pool.size();
        issue_valid[l] <= since_hole[l] < 480 && (cancel_left > 0 || credit[l] >= 1.0);
        issue_sequence[l] <= next_sequence[l];
        issue_descriptor[l] <= cancel_left > 0 ? cancel_descriptor : pool[pick];
      end else if (lookups_on && ($urandom % 100) < 95 && since_hole[l] < 480) begin
        issue_valid[l] <= 1'b1;
        issue_sequence[l] <= next_sequence[l];
        issue_descriptor[l] <= pool[$urandom % pool.size()];
      end else begin
        issue_valid[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock)
    for (int l = 0; l < 2; l++)
      if (result_valid[l] && !result[l].end_marker && !reset)
        log($sformatf("result %0d %09h", l, result_slot(result[l])));

  // statuses in command order, a write hole's in the cycle after its issue cycle
  int          hole_owner [int unsigned];
  logic [11:0] hole_vlan [int unsigned];
  logic [11:0] other_vlan [int unsigned];
  string       writes [int unsigned][$];
  int unsigned last_hole = 0;
  logic        hole_before = 1'b0;
  logic [1:0]  issued_before;
  logic [1:0][8:0] last_before;

  always_ff @(posedge clock) begin
    hole_before <= hole && ready;
    issued_before <= issued;
    last_before <= last_sequence;
  end

  always_ff @(posedge clock) begin
    if (hole && ready && !reset) begin
      if (holes_seen > 0 && cycle - last_hole < 10)
        error($sformatf("holes %0d cycles apart", cycle - last_hole));
      last_hole <= cycle;
      holes_seen++;
      hole_vlan[cycle] = hole_key[0].vlan;
      other_vlan[cycle] = hole_key[1].vlan;
    end
    if (status_valid && !reset) begin
      string record;
      int    visibility;
      int    queue;
      record = $sformatf("%s %s", status.issued[0] ? $sformatf("%0h", status.last_sequence[0]) : "-",
                         status.issued[1] ? $sformatf("%0h", status.last_sequence[1]) : "-");
      if (statuses >= intake.size())
        error($sformatf("status %0d before its command left the fifo", statuses));
      if (status.write_hole) begin
        if (!hole_before)
          error($sformatf("command %0d reports a write hole outside a hole cycle", statuses));
        hole_owner[cycle - 1] = statuses;
        write_cycle[statuses] = int'(cycle) - 1;
        if (status.issued != issued_before || status.last_sequence != last_before)
          error($sformatf("command %0d record differs from the lanes", statuses));
        log($sformatf("hole %s %0d", record, statuses));
        since_hole = '{0, 0};
        visibility = int'(cycle - 1 - intake[statuses]);
        queue = int'(cycle - 1 - arrival[statuses]);
        if (visibility > worst_visibility) worst_visibility = visibility;
        if (queue > worst_queue) worst_queue = queue;
        if (visibility > bound)
          error($sformatf("command %0d visible %0d cycles after leaving the fifo, bound %0d", statuses, visibility,
                          bound));
      end else if (commands[statuses].opcode == OP_HIT_READ && status.code == CODE_DONE) begin
        log($sformatf("plan %s %0d", record, statuses));
        hit_reads++;
      end else begin
        log($sformatf("command %0d", statuses));
      end
      if (status_handle != 0)
        $fdisplay(status_handle, "status %0d %0d %0d %0d %0d %0d %08h", statuses, status.code, status.holes,
                  status.write_hole, status.write_hole ? visibility : -1, status.write_hole ? queue : -1, status.data);
      if (timing_handle != 0)
        $fdisplay(timing_handle, "status %0d %0d %0d", cycle, statuses, arrival[statuses]);
      statuses++;
      last_status <= cycle;
    end
  end

  // writes, named by the issue cycle of the hole that carries them and by its command at the end
  int unsigned issue_cycles [int unsigned];

  function automatic int unsigned owner(input int stage);
    issue_cycles[cycle - stage] = 1;
    return cycle - stage;
  endfunction

  always_ff @(posedge clock) if (!reset) begin
    // mac, cycle 2
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < MAC_RAMS; r++)
        if (hole_mac_write[p][r])
          writes[owner(STAGE_MAC)].push_back($sformatf("wr mac %0h %0h %023h", r, hole_bucket[p][r / WAYS],
                                                       hole_mac_word[p]));
    for (int m = 0; m < SUB_TABLES; m++)
      if ((hole_mac_write[0][m*WAYS +: WAYS] != 0 || hole_mac_write[1][m*WAYS +: WAYS] != 0)
          && (hole_bucket_select != 2'b11 || hole_bucket[0][m] == hole_bucket[1][m]))
        error($sformatf("sub-table %0d written with both ports on one bucket", m));
    for (int p = 0; p < 2; p++)
      if (hole_mac_write[p] == 0 && hole_mac_word[p] != 0)
        error("mac word not zero without a write");

    // trie, cycle 2d + 1
    for (int d = 0; d < TRIE_LEVELS; d++) begin
      if (hole_node_write[1][d])
        error($sformatf("port b writes depth %0d", d));
      if (hole_node_write[0][d]) begin
        if (d == TRIE_DEPTH)
          writes[owner(stage_node(d))].push_back($sformatf("wr leaf 0 %0h %04h", hole_node_index[0][d],
                                                           hole_node_word[0][d][LEAF_WORD-1:0]));
        else
          writes[owner(stage_node(d))].push_back($sformatf("wr node %0h %0h %010h", d, hole_node_index[0][d],
                                                           hole_node_word[0][d]));
        if (!hole_node_select[0][d])
          error($sformatf("depth %0d written without a selected index", d));
        if (d >= LUT_DEPTHS && (!hole_node_select[1][d] || hole_node_index[1][d] == hole_node_index[0][d]))
          error($sformatf("depth %0d written with port b on the same word", d));
      end
      for (int p = 0; p < 2; p++)
        if (!hole_node_write[p][d] && hole_node_word[p][d] != 0)
          error("node word not zero without a write");
    end

    // record and vlan, cycle 67
    if (hole_record_write[1] || hole_vlan_write[1])
      error("port b writes a record or a vlan entry");
    if (hole_record_write[0]) begin
      writes[owner(STAGE_RECORD)].push_back($sformatf("wr record 0 %0h %06h", hole_record_address[0],
                                                      hole_record_word[0]));
      if (!hole_record_select[0] || !hole_record_select[1] || hole_record_address[0] == hole_record_address[1])
        error("record written with port b on the same word");
    end
    if (hole_vlan_write[0]) begin
      writes[owner(STAGE_VLAN)].push_back($sformatf("wr vlan 0 %0h %06h", hole_vlan[cycle - STAGE_VLAN],
                                                    hole_vlan_word[0]));
      if (hole_vlan[cycle - STAGE_VLAN] == other_vlan[cycle - STAGE_VLAN])
        error("vlan entry written with port b on the same word");
    end
    for (int p = 0; p < 2; p++) begin
      if (!hole_record_write[p] && hole_record_word[p] != 0)
        error("record word not zero without a write");
      if (!hole_vlan_write[p] && hole_vlan_word[p] != 0)
        error("vlan word not zero without a write");
    end
    if (!hole_port_write && hole_port_entry != 0)
      error("port entry not zero without a write");
    if (hole_port_write)
      void'(owner(STAGE_PORT));
  end

  // scrub reads forced by a case or a storm: a word in the scrubber's format, an optional bit planted in it first,
  // and a time
  int          scrub_address [$];
  int          scrub_plant [$];
  int          scrub_when [$][3];
  int          scrub_next = 0;
  bit          scrub_waiting = 1'b0;
  bit          plant_now = 1'b0;
  int          pulse_spacing = 0;
  int          period_option = 0;
  int          report_stall = 0;
  bit          pacing = 1'b0;
  int          scrubs_seen = 0;
  int          aging_deletes = 0;
  int          write_backs = 0;
  int          reports_seen = 0;
  int          hit_reads = 0;
  int          sweep_reads = 0;

  // a line "a 1" turns prefix aging on
  task automatic read_scrubs(input string name);
    int file;
    string kind;
    int address, plant, when, index, offset;
    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "cannot open %s", name);
    while (!$feof(file)) begin
      if ($fscanf(file, "%s %d", kind, address) != 2) break;
      if (kind == "a") begin
        prefix_aging = address[0];
        continue;
      end
      if (kind != "s" || $fscanf(file, " %d %d %d %d\n", plant, when, index, offset) != 4)
        $fatal(1, "%s: unreadable line", name);
      scrub_address.push_back(address);
      scrub_plant.push_back(plant);
      scrub_when.push_back('{when, index, offset});
    end
    $fclose(file);
  endtask

  // the bit is planted in the first column of the word, where it flips data bit 0
  logic [1:0]  plant_table;
  logic [5:0]  plant_depth;
  logic [13:0] plant_index;

  assign {plant_table, plant_depth, plant_index} = 22'(scrub_next < scrub_address.size() ? scrub_address[scrub_next] : 0);

  for (genvar r = 0; r < MAC_RAMS; r++) begin : plant
    always @(posedge clock)
      if (plant_now && plant_table == 2'd1 && plant_index[13:10] == 4'(r))
        core.mac_table.way[r].memory.column[0].block.placed.block.words[plant_index[9:0]][0] <=
          !core.mac_table.way[r].memory.column[0].block.placed.block.words[plant_index[9:0]][0];
  end

  always @(posedge clock) begin
    if (plant_now && plant_table == 2'd0)
      core.vlans.memory.column[0].block.free.block.words[plant_index[11:0]][0] <=
        !core.vlans.memory.column[0].block.free.block.words[plant_index[11:0]][0];
    if (plant_now && plant_table == 2'd3)
      core.records.memory.column[0].block.free.block.words[plant_index[9:0]][0] <=
        !core.records.memory.column[0].block.free.block.words[plant_index[9:0]][0];
    if (plant_now && plant_table == 2'd2 && plant_depth == 6'd0)
      core.level[0].trie_level.root.value[0] <= !core.level[0].trie_level.root.value[0];
  end

  for (genvar d = 1; d < TRIE_LEVELS; d++) begin : plant_node
    if (d < 8) begin : lut
      always @(posedge clock)
        if (plant_now && plant_table == 2'd2 && plant_depth == 6'(d)) begin
          core.level[d].trie_level.lut.storage.copy[0].cells[plant_index[d-1:0]][0] <=
            !core.level[d].trie_level.lut.storage.copy[0].cells[plant_index[d-1:0]][0];
          core.level[d].trie_level.lut.storage.copy[1].cells[plant_index[d-1:0]][0] <=
            !core.level[d].trie_level.lut.storage.copy[1].cells[plant_index[d-1:0]][0];
        end
    end else begin : block
      always @(posedge clock)
        if (plant_now && plant_table == 2'd2 && plant_depth == 6'(d))
          core.level[d].trie_level.block.storage.column[0].block.placed.block.words[plant_index[9:0]][0] <=
            !core.level[d].trie_level.block.storage.column[0].block.placed.block.words[plant_index[9:0]][0];
    end
  end

  always_ff @(posedge clock) begin
    plant_now <= 1'b0;
    if (!reset && ready && scrub_next < scrub_address.size()) begin
      if (scrub_waiting) begin
        if (hole && engine.hole_kind == HOLE_SCRUB) begin
          scrub_select <= 1'b0;
          scrub_waiting <= 1'b0;
          scrub_cycles[scrub_next] = int'(cycle);
          scrub_next <= scrub_next + 1;
        end
      end else if (!plant_now && resolve(scrub_when[scrub_next][0], scrub_when[scrub_next][1],
                                         scrub_when[scrub_next][2]) >= 0
                   && int'(cycle) >= resolve(scrub_when[scrub_next][0], scrub_when[scrub_next][1],
                                             scrub_when[scrub_next][2])) begin
        if (scrub_plant[scrub_next] != 0)
          plant_now <= 1'b1;
        scrub_select <= 1'b1;
        scrub_select_word <= 22'(scrub_address[scrub_next]);
        scrub_waiting <= 1'b1;
      end
    end
  end

  // seconds and report stalls
  int unsigned pulse_count = 0;

  always_ff @(posedge clock) begin
    second_pulse <= 1'b0;
    if (pacing && pulse_spacing > 0) begin
      pulse_count <= pulse_count + 1;
      if (pulse_count % pulse_spacing == 0)
        second_pulse <= 1'b1;
    end
    report_ready <= report_stall == 0 || ($urandom % 100) >= report_stall;
  end

  // scrubber events, each with the record of its hole
  logic [1:0]      scrub_issued;
  logic [1:0][8:0] scrub_sequence;

  // a scrubbed word as the error counts name it: the group and the address of ECC_ADDRESS
  function automatic string scrub_group(input logic [1:0] table_id);
    case (table_id)
      2'd0:    return "vlan";
      2'd1:    return "mac";
      2'd2:    return "trie";
      default: return "record";
    endcase
  endfunction

  function automatic int scrub_place(input logic [21:0] word);
    case (word[21:20])
      2'd1:    return int'(word[13:10]) * 1024 + int'(word[9:0]);
      2'd2:    return int'(word[19:14]) * 1024 + int'(word[9:0]);
      default: return int'(word[13:0]);
    endcase
  endfunction

  function automatic string record_text(input logic [1:0] lanes_issued, input logic [1:0][8:0] sequences);
    return $sformatf("%s %s", lanes_issued[0] ? $sformatf("%0h", sequences[0]) : "-",
                     lanes_issued[1] ? $sformatf("%0h", sequences[1]) : "-");
  endfunction

  always_ff @(posedge clock) if (!reset) begin
    if (hole && ready && engine.hole_kind == HOLE_SCRUB) begin
      scrub_issued <= issued;
      scrub_sequence <= last_sequence;
      scrubs_seen++;
      if (lookup_rate > 0.0)
        since_hole = '{0, 0};
      if (timing_handle != 0)
        $fdisplay(timing_handle, "scrub %0d %s", cycle, scrub_group(engine.scrub_target[21:20]));
    end
    if (plant_now)
      log($sformatf("plant %s %s %0h", record_text(issued, last_sequence), scrub_group(plant_table),
                    scrub_place({plant_table, plant_depth, plant_index})));
    if (engine.scrub_return)
      log($sformatf("scrub %s %s %0h %0d %0h %0h", record_text(scrub_issued, scrub_sequence),
                    scrub_group(engine.scrub_word_address[21:20]), scrub_place(engine.scrub_word_address),
                    engine.scrub_status,
                    engine.scrub_word_address[21:20] == 2'd1 ? engine.scrub_count[0]
                    : engine.scrub_word_address[21:20] == 2'd3 ? hole_prefix_count_read[0] : 8'd0,
                    engine.scrub_word_address[21:20] == 2'd1 ? engine.scrub_count[1]
                    : engine.scrub_word_address[21:20] == 2'd3 ? hole_prefix_count_read[1] : 8'd0));
    if (engine.aging_decided && !engine.head.flag)
      log($sformatf("aging %s %0h %0h %0d", record_text(engine.plan_issued, engine.plan_last_sequence),
                    engine.head.vlan, engine.head.mac, engine.mac_valid[0]));
    if (engine.aging_decided && engine.head.flag)
      log($sformatf("aging %s prefix %0h %0h %0d", record_text(engine.hit_issued, engine.hit_last_sequence),
                    engine.head.vlan[5:0], engine.head.mac[31:0], engine.trie_writes));
    if (engine.write_back_decided)
      log($sformatf("write_back %s %s %0h %0d",
                    engine.head.mac[47:46] == 2'd1 ? record_text(engine.plan_issued, engine.plan_last_sequence)
                                                   : record_text(scrub_issued, scrub_sequence),
                    scrub_group(engine.scrub_word_address[21:20]), scrub_place(engine.scrub_word_address),
                    engine.head.mac[47:46] == 2'd1 ? engine.mac_valid[0] : 1'b1));
    if (engine.aging_write_hole) begin
      if (engine.oldest.flag)
        log($sformatf("hole %s aging_delete prefix %0h %0h", record_text(issued, last_sequence),
                      engine.aging_key[53:48], engine.aging_key[31:0]));
      else
        log($sformatf("hole %s aging_delete %0h %0h", record_text(issued, last_sequence), engine.aging_key[59:48],
                      engine.aging_key[47:0]));
      hole_owner[cycle] = -1;
      aging_deletes++;
    end
    if (engine.write_back_write_hole) begin
      log($sformatf("hole %s write_back %s %0h", record_text(issued, last_sequence),
                    scrub_group(engine.scrub_word_address[21:20]), scrub_place(engine.scrub_word_address)));
      hole_owner[cycle] = -1;
      write_backs++;
    end
    if (report_valid && report_ready) begin
      if (report.prefix)
        log($sformatf("report prefix %0h %0h", report.vlan[5:0], report.mac[31:0]));
      else
        log($sformatf("report %0h %0h", report.vlan, report.mac));
      reports_seen++;
    end
  end

  // run
  initial begin
    if (!$value$plusargs("commands=%s", command_file)) $fatal(1, "+commands=FILE is required");
    if (!$value$plusargs("bound=%d", bound)) $fatal(1, "+bound=CYCLES is required");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("scrubs=%s", scrub_file)) read_scrubs(scrub_file);
    if (!$value$plusargs("pulse=%d", pulse_spacing)) pulse_spacing = 0;
    if (!$value$plusargs("stall=%d", report_stall)) report_stall = 0;
    if ($value$plusargs("period=%d", period_option)) aging_period = 16'(period_option);
    if (!$value$plusargs("mpps=%f", lookup_rate)) lookup_rate = 0.0;
    if ($value$plusargs("cancel=%s", cancel_file)) read_cancels();
    if ($value$plusargs("timing=%s", timing_file)) begin
      timing_handle = $fopen(timing_file, "w");
      if (timing_handle == 0) $fatal(1, "cannot open %s", timing_file);
    end
    aging_enable = 1'b1;
    void'($urandom(seed));
    if ($value$plusargs("lookups=%s", lookup_file)) begin
      if ($test$plusargs("script")) read_script();
      else read_lookups();
    end
    log_handle = 0;
    status_handle = 0;
    if ($value$plusargs("log=%s", log_file)) log_handle = $fopen(log_file, "w");
    if ($value$plusargs("status=%s", status_file)) status_handle = $fopen(status_file, "w");
    read_commands();
    if (!$value$plusargs("limit=%d", status_limit)) status_limit = 400 * commands.size() + 20000;

    repeat (20) @(posedge clock);
    reset <= 1'b0;
    wait (ready);
    @(posedge clock);
    lookups_on = pool.size() > 0;
    feed_wait = delays.size() > 0 ? delays[0] : 0;
    feeding = 1'b1;
    pacing = 1'b1;

    fork
      wait (statuses == commands.size());
      begin
        repeat (status_limit) @(posedge clock);
        error($sformatf("only %0d of %0d statuses after the time limit", statuses, commands.size()));
      end
    join_any
    disable fork;

    // let the last writes and lookups leave the pipeline, and the lookups of a case run to its end
    repeat (100) @(posedge clock);
    if (script_id.size() > 0) begin
      repeat (2000) @(posedge clock);
      foreach (script_done[i])
        if (!script_done[i] && script_from[i] == script_to[i])
          error($sformatf("case lookup %0d never issued", script_id[i]));
    end
    // a whole sweep is run to its end first, at the pace of the options
    if ($value$plusargs("sweep=%d", sweep_reads)) begin
      fork
        wait (scrubs_seen >= sweep_reads);
        repeat (200 * sweep_reads) @(posedge clock);
      join_any
      disable fork;
    end
    pacing = 1'b0;
    aging_enable = 1'b0;
    report_stall = 0;
    fork
      wait (!busy && scrub_next >= scrub_address.size());
      repeat (20000) @(posedge clock);
    join_any
    disable fork;
    lookups_on = 1'b0;
    repeat (LATENCY + 10) @(posedge clock);
    if (busy)
      error("engine still busy after the last status");
    if (scrub_next < scrub_address.size())
      error($sformatf("only %0d of %0d forced scrub reads issued", scrub_next, scrub_address.size()));

    log($sformatf("counters vlan %0d %0d", ecc_corrected[0], ecc_uncorrectable[0]));
    log($sformatf("counters mac %0d %0d", ecc_corrected[1], ecc_uncorrectable[1]));
    log($sformatf("counters trie %0d %0d", ecc_corrected[2], ecc_uncorrectable[2]));
    log($sformatf("counters record %0d %0d", ecc_corrected[3], ecc_uncorrectable[3]));
    log($sformatf("quarantined %0d", quarantined));
    foreach (issue_cycles[issue])
      if (!hole_owner.exists(issue))
        error($sformatf("writes of the hole of cycle %0d, which no command took as its write hole", issue));
    if (status_handle != 0) begin
      foreach (writes[issue])
        if (hole_owner.exists(issue) && hole_owner[issue] >= 0)
          for (int n = 0; n < writes[issue].size(); n++)
            $fdisplay(status_handle, "wr %0d %s", hole_owner[issue], writes[issue][n].substr(3, writes[issue][n].len() - 1));
      $fclose(status_handle);
    end
    if (log_handle != 0)
      $fclose(log_handle);
    if (timing_handle != 0)
      $fclose(timing_handle);

    $display("update_engine_tb: %0d commands, %0d holes, worst visibility %0d cycles (bound %0d), worst queue %0d cycles",
             commands.size(), holes_seen, worst_visibility, bound, worst_queue);
    $display("update_engine_tb: %0d scrub reads, %0d aging deletes, %0d write-backs, %0d reports, %0d hit count reads",
             scrubs_seen, aging_deletes, write_backs, reports_seen, hit_reads);
    if (lookup_rate > 0.0)
      $display("update_engine_tb: %0d and %0d lookups in %0d cycles, %0d cancel lookups sent", accepted[0],
               accepted[1], cycle, cancels_sent);
    if (arrival.size() > 0)
      $display("update_engine_tb: served in %0d cycles from the first arrival", last_status - arrival[0]);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
