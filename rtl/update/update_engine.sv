module update_engine
  import ermine_pkg::*;
  import lookup_pkg::*;
  import update_pkg::*;
  import management_pkg::*;
#(
  parameter int FIFO_DEPTH_LOG2 = 6
) (
  input  logic                                        clock,
  input  logic                                        reset,

  // commands in, statuses out in command order
  input  logic                                        command_valid,
  output logic                                        command_ready,
  input  update_command_t                             command,
  output logic                                        status_valid,
  output update_status_t                              status,
  output logic [13:0]                                 mac_bindings,
  output logic [13:0]                                 quarantined,
  output logic [10:0]                                 prefixes_held,
  output logic                                        busy,
  output logic [31:0]                                 inject_register,

  // scrubber and aging
  input  logic                                        second_pulse,
  input  logic [15:0]                                 aging_period,
  input  logic                                        prefix_aging,
  input  logic                                        aging_enable,
  output logic                                        report_valid,
  output aging_report_t                               report,
  input  logic                                        report_ready,
  input  logic                                        scrub_select,
  input  logic [21:0]                                 scrub_select_word,

  // lookup core
  input  logic                                        ready,
  input  logic [1:0]                                  issued,
  input  logic [1:0][8:0]                             last_sequence,
  output logic                                        hole,
  output descriptor_t [1:0]                           hole_key,
  output logic                                        hole_default_write,
  output logic [15:0]                                 hole_default_tag,
  output logic                                        hole_precedence_write,
  output logic [12:0]                                 hole_precedence,
  output logic [1:0]                                  hole_bucket_select,
  output logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket,
  output logic [1:0][MAC_RAMS-1:0]                    hole_mac_write,
  output logic [1:0][MAC_WORD-1:0]                    hole_mac_word,
  output logic [1:0][TRIE_LEVELS-1:0]                 hole_node_select,
  output logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0]  hole_node_index,
  output logic [1:0][TRIE_LEVELS-1:0]                 hole_node_write,
  output logic [1:0][TRIE_LEVELS-1:0][NODE_WORD-1:0]  hole_node_word,
  output logic [1:0]                                  hole_record_select,
  output logic [1:0][NODE_BITS-1:0]                   hole_record_address,
  output logic [1:0]                                  hole_record_write,
  output logic [1:0][ENTRY_WORD-1:0]                  hole_record_word,
  output logic [1:0]                                  hole_vlan_write,
  output logic [1:0][ENTRY_WORD-1:0]                  hole_vlan_word,
  output logic                                        hole_port_write,
  output logic [16:0]                                 hole_port_entry,
  output logic                                        hole_count_select,
  output logic [SUB_TABLES-1:0][BUCKET_BITS-1:0]      hole_count_bucket,
  output count_mode_t [SUB_TABLES-1:0]                hole_count_mode,
  output logic [SUB_TABLES-1:0][1:0]                  hole_count_way,
  output logic [COUNT_BITS-1:0]                       hole_count_value,
  output logic [3:0]                                  hole_count_source,
  input  mac_read_t [1:0][MAC_RAMS-1:0]               hole_mac_read,
  input  logic [1:0][MAC_RAMS-1:0][COUNT_BITS-1:0]    hole_count_read,
  output logic                                        hole_prefix_count_select,
  output logic [NODE_BITS-1:0]                        hole_prefix_count_address,
  output logic                                        hole_prefix_count_write,
  output logic [COUNT_BITS-1:0]                       hole_prefix_count_value,
  input  logic [1:0][COUNT_BITS-1:0]                  hole_prefix_count_read,
  // plans and scrub reads take port a only
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] hole_bucket_read,
  input  node_read_t [1:0][TRIE_LEVELS-1:0]           hole_node_read,
  input  record_read_t [1:0]                          hole_record_read,
  input  entry_read_t [1:0]                           hole_vlan_read,
  // verilator lint_on UNUSEDSIGNAL
  output hash_fill_t                                  hash_fill,
  output logic                                        hash_write,
  output logic [4:0]                                  hash_row,
  output logic                                        hash_high,
  output logic [31:0]                                 hash_value
);

  // tables as numbered by the error counts, also the scrubber's and a write-back's
  localparam logic [1:0] TABLE_VLAN = 2'd0;
  localparam logic [1:0] TABLE_MAC = 2'd1;
  localparam logic [1:0] TABLE_TRIE = 2'd2;
  localparam logic [1:0] TABLE_RECORD = 2'd3;

  // verilator lint_off UNUSEDSIGNAL
  function automatic plan_class_t class_of(input update_command_t next);
    case (next.opcode)
      OP_MAC_INSERT, OP_MAC_DELETE, OP_AGING_DELETE, OP_WRITE_BACK: return CLASS_MAC;
      OP_HIT_READ, OP_HIT_WRITE:          if (!next.flag) return CLASS_MAC;
                                          else if (next.vlan <= 12'd32) return CLASS_TRIE;
      OP_PREFIX_INSERT, OP_PREFIX_DELETE: if (next.vlan <= 12'd32) return CLASS_TRIE;
      OP_PORT_WRITE:                      if (next.vlan < 12'(PORTS)) return CLASS_WRITE;
      OP_VLAN_WRITE, OP_DEFAULT_TAG, OP_PRECEDENCE: return CLASS_WRITE;
      default: ;
    endcase
    return CLASS_NONE;
  endfunction

  function automatic logic [31:0] prefix_of(input update_command_t next);
    return next.vlan[5:0] == 6'd0 ? 32'd0 : next.mac[31:0] & (32'hFFFFFFFF << (6'd32 - next.vlan[5:0]));
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // command fifo; each command is kept with its class and ordering, found as it is written, so the schedule
  // takes them from the fifo without decoding
  logic            fifo_empty;
  logic            fifo_full;
  update_command_t entered;
  update_command_t fifo_command;
  plan_class_t     fifo_class;
  logic            fifo_ordered;
  update_command_t waiting_command;
  plan_class_t     waiting_class;
  logic            waiting_ordered;
  logic            intake;
  logic            intake_slot;
  logic            raised_valid;
  logic            raised_first;
  plan_class_t     raised_class;
  logic            raised_ordered;
  logic            intake_held;
  logic            taking_raised;
  update_command_t raised_command;

  assign command_ready = !fifo_full;

  // the opcodes of scrubber work are refused from the fifo
  always_comb begin
    entered = command;
    if (command.opcode == OP_WRITE_BACK || command.opcode == OP_AGING_DELETE)
      entered.opcode = OP_NONE;
  end

  update_fifo #(.WIDTH($bits(update_command_t) + 3), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) commands (
    .clock      (clock),
    .reset      (reset),
    .write      (command_valid),
    .write_data ({class_of(entered), entered.opcode == OP_HIT_READ && entered.flag, entered}),
    .full       (fifo_full),
    .read       (intake && !taking_raised),
    .read_data  ({fifo_class, fifo_ordered, fifo_command}),
    .empty      (fifo_empty)
  );

  // a mac scrubber command enters only when no cpu command waits. The others enter first, and the fifo is held
  // from their scrub hole until then, so no update lies between the scrub read and them
  always_comb begin
    taking_raised = raised_valid && (raised_first || fifo_empty);
    waiting_command = taking_raised ? raised_command : fifo_command;
    waiting_class = plan_class_t'(taking_raised ? raised_class : fifo_class);
    waiting_ordered = taking_raised ? raised_ordered : fifo_ordered;
  end

  // schedule
  plan_class_t head_class;
  logic        head_relocated;
  logic        head_relocate;
  logic        head_writes;
  logic        decide;
  logic        trie_commit;
  hole_kind_t  hole_kind;
  logic        hole_slot;
  plan_class_t hole_class;
  logic [1:0]  relocation_index;
  logic        complete;
  logic [2:0]  complete_holes;
  logic        schedule_busy;
  logic        scrub_request;
  logic [21:0] scrub_target;
  logic        schedule_ready;
  logic        hash_hold;
  logic        hash_filling;
  logic        hash_filling_next;

  // a local copy of the lookup core's ready, which only rises after the clear, because the shared flop
  // sits far from the schedule and its route took a quarter of the core period
  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      schedule_ready <= 1'b0;
    else
      schedule_ready <= ready;
  end

  // nothing is taken in while the lookup core fills its hash tables, so no plan reads a half-filled table
  update_schedule schedule (
    .clock                (clock),
    .reset                (reset),
    .ready                (schedule_ready),
    .waiting              ((taking_raised || (!fifo_empty && !intake_held)) && !hash_hold && !hash_write
                           && !hash_filling),
    .waiting_class        (waiting_class),
    .waiting_ordered      (waiting_ordered),
    .intake               (intake),
    .intake_slot          (intake_slot),
    .scrub_request        (scrub_request),
    .head_class           (head_class),
    .head_relocated       (head_relocated),
    .head_relocate        (head_relocate),
    .head_writes          (head_writes),
    .decide               (decide),
    .trie_decide          (trie_commit),
    .hole                 (hole),
    .hole_kind            (hole_kind),
    .hole_slot            (hole_slot),
    .hole_class           (hole_class),
    .relocation_index     (relocation_index),
    .complete             (complete),
    .complete_holes       (complete_holes),
    .busy                 (schedule_busy)
  );

  logic free_initialized;
  logic free_busy;
  logic free_start;
  logic scrub_busy;

  assign busy = schedule_busy || !fifo_empty || free_busy || !free_initialized || scrub_busy;

  // commands of the plans, oldest first
  update_command_t [1:0] plan_command;
  logic [1:0][31:0]      plan_prefix;
  // verilator lint_off UNUSEDSIGNAL
  // the decision needs no quarantine flag of its own, because the mac planner takes it in the planning hole
  update_command_t       head;
  update_command_t       planned;
  // verilator lint_on UNUSEDSIGNAL

  // the fields are taken apart procedurally, because some simulators do not update continuous expressions of
  // struct members
  logic                plan_hole;
  logic                relocation_hole;
  logic                scrub_hole;
  logic                mac_scrub_hole;
  logic                trie_scrub_hole;
  logic                vlan_scrub_hole;
  // verilator lint_off UNUSEDSIGNAL
  node_read_t          scrub_node;
  // verilator lint_on UNUSEDSIGNAL
  logic                trie_path_free;
  logic                trie_path_free_next;
  logic [1:0][COUNT_BITS-1:0] hit_counts;
  plan_class_t         planned_class;
  logic                mac_plan_hole;
  logic                trie_plan_hole;
  logic                planned_prefix_insert;
  logic                planned_hit_read;
  logic                planned_hit_write;
  logic                planned_aging;
  logic                planned_word;
  logic [KEY_BITS-1:0] planned_key;
  logic [31:0]         planned_prefix;
  logic [5:0]          planned_length;
  logic [15:0]         planned_tag;

  always_comb
    head = plan_command[0];

  always_comb begin
    planned = plan_command[hole_slot];
    planned_class = hole_class;
    plan_hole = hole && hole_kind == HOLE_PLAN;
    relocation_hole = hole && hole_kind == HOLE_RELOCATION;
    scrub_hole = hole && hole_kind == HOLE_SCRUB;
    mac_scrub_hole = scrub_hole && scrub_target[21:20] == TABLE_MAC;
    trie_scrub_hole = scrub_hole && scrub_target[21] == 1'b1;
    vlan_scrub_hole = scrub_hole && scrub_target[21:20] == TABLE_VLAN;
    mac_plan_hole = plan_hole && planned_class == CLASS_MAC;
    trie_plan_hole = plan_hole && planned_class == CLASS_TRIE;
    planned_prefix_insert = planned.opcode == OP_PREFIX_INSERT;
    planned_hit_read = planned.opcode == OP_HIT_READ;
    planned_hit_write = planned.opcode == OP_HIT_WRITE;
    planned_aging = planned.opcode == OP_AGING_DELETE;
    planned_word = planned.opcode == OP_WRITE_BACK;
    planned_key = {planned.vlan, planned.mac};
    planned_prefix = plan_prefix[hole_slot];
    planned_length = planned.vlan[5:0];
    planned_tag = planned.tag;
  end

  // the masked prefix is kept with each plan, so the hole key needs no shifter behind the hole decision
  always_ff @(posedge clock) begin
    if (decide) begin
      plan_command[0] <= plan_command[1];
      plan_prefix[0] <= plan_prefix[1];
    end
    if (intake) begin
      plan_command[intake_slot] <= waiting_command;
      plan_prefix[intake_slot] <= prefix_of(waiting_command);
    end
  end

  // planners
  logic                                        mac_relocate;
  update_code_t                                mac_code;
  logic [1:0]                                  mac_valid;
  logic [1:0][3:0]                             mac_ram;
  logic [1:0][BUCKET_BITS-1:0]                 mac_bucket;
  logic [1:0][MAC_DATA-1:0]                    mac_data;
  logic signed [1:0]                           mac_change;
  logic signed [1:0]                           mac_quarantine_change;
  logic [1:0][COUNT_BITS-1:0]                  mac_found_count;
  mac_read_t                                   mac_slot_read;
  logic [1:0][COUNT_BITS-1:0]                  mac_slot_count;
  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0] relocation_bucket;
  logic                                        hash_reading;
  logic [3:0]                                  hash_read_address;
  logic [HASH_SLICES-1:0][HASH_ROWS-1:0]       hash_word;

  update_mac_plan mac_plan (
    .clock             (clock),
    .reset             (reset),
    .plan_hole         (mac_plan_hole || mac_scrub_hole),
    .plan_opcode       (mac_scrub_hole ? OP_WRITE_BACK : planned.opcode),
    .plan_key          (planned_key),
    .plan_ram          (mac_scrub_hole ? scrub_target[13:10] : planned.mac[13:10]),
    .plan_tag          (planned_tag),
    .plan_quarantine   (planned.quarantine),
    .relocation_hole   (relocation_hole),
    .relocation_index  (relocation_index),
    .relocation_bucket (relocation_bucket),
    .hole_mac_read     (hole_mac_read),
    .plan_bucket_read  (hole_bucket_read[0]),
    .hole_count_read   (hole_count_read),
    .hash_fill         (hash_fill),
    .hash_reading      (hash_reading),
    .hash_read_address (hash_read_address),
    .hash_word         (hash_word),
    .relocated         (head_relocated),
    .relocate          (mac_relocate),
    .code              (mac_code),
    .write_valid       (mac_valid),
    .write_ram         (mac_ram),
    .write_bucket      (mac_bucket),
    .write_data        (mac_data),
    .binding_change    (mac_change),
    .quarantine_change (mac_quarantine_change),
    .found_count       (mac_found_count),
    .slot_read         (mac_slot_read),
    .slot_count        (mac_slot_count)
  );

  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] next_free;
  logic [TRIE_LEVELS-1:0]                list_empty;
  update_code_t                          trie_code;
  logic                                  trie_writes;
  logic                                  trie_nodes;
  logic [TRIE_LEVELS-1:0]                free_lists;
  logic                                  free_release;
  logic [TRIE_LEVELS-1:0][NODE_BITS-1:0] free_indices;
  logic signed [1:0]                     prefix_change;
  logic [NODE_WORD-1:0]                  node_flip;
  logic [ENTRY_WORD-1:0]                 record_flip;
  logic [1:0]                            flip_double;
  logic                                  trie_write_hole;
  logic [1:0][TRIE_LEVELS-1:0]           trie_node_select;
  logic [1:0][TRIE_LEVELS-1:0][NODE_BITS-1:0] trie_node_index;
  logic [TRIE_LEVELS-1:0]                trie_node_write;
  logic [TRIE_LEVELS-1:0][NODE_WORD-1:0] trie_node_word;
  logic                                  trie_record_write;
  logic [ENTRY_WORD-1:0]                 trie_record_word;

  update_trie_plan trie_plan (
    .clock          (clock),
    .reset          (reset),
    .plan_hole      (trie_plan_hole),
    .plan_insert    (planned_prefix_insert),
    .plan_hit_read  (planned_hit_read || planned_word),
    .plan_hit_write (planned_hit_write),
    .plan_aging     (planned_aging),
    .plan_address   (planned_prefix),
    .plan_length    (planned_length),
    .plan_tag       (planned_tag),
    .node_read      (hole_node_read[0]),
    .next_free      (next_free),
    .empty          (list_empty),
    .code           (trie_code),
    .writes         (trie_writes),
    .nodes          (trie_nodes),
    .free_lists     (free_lists),
    .free_release   (free_release),
    .free_indices   (free_indices),
    .prefix_change  (prefix_change),
    .aging_idle     (hit_counts == '0),
    .commit         (trie_commit),
    .node_flip      (node_flip),
    .flip_double    (flip_double),
    .record_flip    (record_flip),
    .write_hole     (trie_write_hole),
    .commit_word    (head.opcode == OP_WRITE_BACK),
    .commit_record  (head.mac[47:46] == TABLE_RECORD),
    .commit_depth   (head.vlan[5:0]),
    .commit_index   (head.tag[NODE_BITS-1:0]),
    .commit_data    (head.mac[NODE_DATA-1:0]),
    .scrub_hole     (trie_scrub_hole),
    .scrub_record   (scrub_target[21:20] == TABLE_RECORD),
    .scrub_clear    (prefix_aging),
    .scrub_depth    (scrub_target[19:14]),
    .scrub_index    (scrub_target[NODE_BITS-1:0]),
    .scrub_node     (scrub_node),
    .path_free      (trie_path_free),
    .path_free_next (trie_path_free_next),
    .node_select    (trie_node_select),
    .node_index     (trie_node_index),
    .node_write     (trie_node_write),
    .node_word      (trie_node_word),
    .record_select  (hole_record_select),
    .record_address (hole_record_address),
    .record_write   (trie_record_write),
    .record_word    (trie_record_word),
    .count_select   (hole_prefix_count_select),
    .count_address  (hole_prefix_count_address),
    .count_write    (hole_prefix_count_write),
    .count_value    (hole_prefix_count_value)
  );

  update_free_list free_list (
    .clock        (clock),
    .reset        (reset),
    .initialized  (free_initialized),
    .next_free    (next_free),
    .empty        (list_empty),
    .start        (free_start),
    .release_mode (free_release),
    .lists        (free_lists),
    .indices      (free_indices),
    .busy         (free_busy)
  );

  always_comb begin
    head_relocate = head_class == CLASS_MAC && mac_relocate;
    case (head_class)
      CLASS_MAC:   head_writes = mac_valid[0];
      CLASS_TRIE:  head_writes = trie_writes || head.opcode == OP_WRITE_BACK;
      CLASS_WRITE: head_writes = 1'b1;
      default:     head_writes = 1'b0;
    endcase
  end

  // error injection, armed until the next word written to its table
  logic                inject_armed;
  logic [1:0]          inject_table;
  logic [6:0]          inject_first;
  logic [6:0]          inject_second;
  logic                inject_second_used;
  logic [MAC_WORD-1:0] inject_mask;
  logic [1:0]          inject_double;
  logic [MAC_WORD-1:0] inject_request;
  logic                inject_used;

  // positions at or above a word's width flip nothing; each position is decoded in two parts
  always_comb begin
    logic [7:0]  first_high;
    logic [15:0] first_low;
    logic [7:0]  second_high;
    logic [15:0] second_low;
    first_high = 8'd1 << head.mac[14:12];
    first_low = 16'd1 << head.mac[11:8];
    second_high = head.mac[23] ? 8'd1 << head.mac[22:20] : 8'd0;
    second_low = 16'd1 << head.mac[19:16];
    for (int j = 0; j < MAC_WORD; j++)
      inject_request[j] = (first_high[j / 16] && first_low[j % 16]) || (second_high[j / 16] && second_low[j % 16]);
  end

  assign inject_register = {inject_armed, 7'd0, inject_second_used, inject_second, 1'b0, inject_first, 6'd0,
                            inject_table};

  // the injection that the head would use if it were decided, which is only taken where it is decided, so the
  // decision stays off the flips and the payload
  always_comb begin
    inject_used = 1'b0;
    node_flip = '0;
    record_flip = '0;
    if (inject_armed)
      case (head_class)
        CLASS_MAC: inject_used = inject_table == TABLE_MAC && mac_valid[0] && head.opcode != OP_HIT_WRITE;
        CLASS_TRIE:
          if (trie_writes && trie_nodes && inject_table == TABLE_TRIE) begin
            inject_used = 1'b1;
            node_flip = inject_mask[NODE_WORD-1:0];
          end else if (trie_writes && inject_table == TABLE_RECORD && head.opcode != OP_HIT_WRITE) begin
            inject_used = 1'b1;
            record_flip = inject_mask[ENTRY_WORD-1:0];
          end
        CLASS_WRITE: inject_used = head.opcode == OP_VLAN_WRITE && inject_table == TABLE_VLAN;
        default: ;
      endcase
  end

  // a trie word written with two flipped bits, at depth 32 or above it, reads as uncorrectable
  function automatic logic two_bits(input logic [NODE_WORD-1:0] value);
    return (value & (value - NODE_WORD'(1))) != '0;
  endfunction

  assign flip_double = inject_armed && inject_table == TABLE_TRIE ? inject_double : 2'b00;

  // the free lists start a cycle after the decision, from the outcome it leaves in place
  always_ff @(posedge clock or posedge reset)
    if (reset)
      free_start <= 1'b0;
    else
      free_start <= trie_commit && trie_writes;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      inject_armed <= 1'b0;
      inject_table <= '0;
      inject_first <= '0;
      inject_second <= '0;
      inject_second_used <= 1'b0;
      inject_mask <= '0;
      inject_double <= '0;
      mac_bindings <= '0;
      quarantined <= '0;
      prefixes_held <= '0;
    end else if (decide) begin
      if (inject_used)
        inject_armed <= 1'b0;
      if (head.opcode == OP_INJECT) begin
        inject_armed <= head.mac[31];
        inject_table <= head.mac[1:0];
        inject_first <= head.mac[14:8];
        inject_second <= head.mac[22:16];
        inject_second_used <= head.mac[23];
        inject_mask <= inject_request;
        inject_double <= {two_bits(NODE_WORD'(inject_request[LEAF_WORD-1:0])), two_bits(inject_request[NODE_WORD-1:0])};
      end
      if (head_class == CLASS_MAC) begin
        mac_bindings <= mac_bindings + 14'($signed(mac_change));
        quarantined <= quarantined + 14'($signed(mac_quarantine_change));
      end
      if (head_class == CLASS_TRIE)
        prefixes_held <= prefixes_held + 11'($signed(prefix_change));
    end
  end

  // the mac words of the latest decided mac update
  logic [1:0]                  mac_entry_valid;
  logic [1:0][3:0]             mac_entry_ram;
  logic [1:0][BUCKET_BITS-1:0] mac_entry_bucket;
  logic [1:0][MAC_DATA-1:0]    mac_entry_data;
  logic [MAC_WORD-1:0]         mac_entry_flip;

  always_ff @(posedge clock) begin
    if (decide && head_class == CLASS_MAC) begin
      mac_entry_valid <= mac_valid;
      mac_entry_ram <= mac_ram;
      mac_entry_bucket <= mac_bucket;
      mac_entry_data <= mac_data;
      mac_entry_flip <= inject_used ? inject_mask : '0;
    end
  end

  // record of the last mac planning hole, which a hit count read reports because it writes nothing
  logic [1:0]      plan_issued;
  logic [1:0][8:0] plan_last_sequence;

  always_ff @(posedge clock)
    if (mac_plan_hole) begin
      plan_issued <= issued;
      plan_last_sequence <= last_sequence;
    end

  // a prefix hit count read takes its planning hole with no trie update before it pending, and only one is read
  // at a time; its counts come back at a fixed cycle after the hole and are kept, with its record, until the
  // decision
  logic [1:0]                 hit_issued;
  logic [1:0][8:0]            hit_last_sequence;
  logic [6:0]                 hit_timer;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      hit_timer <= '0;
    else if (trie_plan_hole && (planned_hit_read || planned_aging))
      hit_timer <= 7'd1;
    else if (hit_timer == 7'(RETURN_PREFIX_COUNT))
      hit_timer <= '0;
    else if (hit_timer != '0)
      hit_timer <= hit_timer + 7'd1;
  end

  always_ff @(posedge clock) begin
    if (trie_plan_hole && (planned_hit_read || planned_aging)) begin
      hit_issued <= issued;
      hit_last_sequence <= last_sequence;
    end
    if (hit_timer == 7'(RETURN_PREFIX_COUNT))
      hit_counts <= hole_prefix_count_read;
  end

  // entries in command order, as the schedule holds them
  typedef struct packed {
    update_opcode_t opcode;
    update_code_t   code;
    logic [11:0]    address;
    logic [23:0]    value;
    logic           flag;
    logic [1:0]     table_id;
    logic [31:0]    hash;
    logic           mac_write;
    logic           count_write;
    logic           trie_write;
    logic           vlan_write;
    logic           port_write;
  } payload_t;

  payload_t [3:0] payload;
  logic [1:0]     payload_in;
  logic [1:0]     payload_out;
  payload_t       decided;
  payload_t       oldest;
  logic [ENTRY_DATA-1:0] vlan_data;
  logic [ENTRY_WORD-1:0] vlan_word;

  // the vlan word's own injection term, so that the payload does not wait for the mac and trie outcomes that
  // inject_used also decodes
  logic vlan_inject;

  always_comb begin
    vlan_data = {1'b0, head.flag, head.tag};
    vlan_inject = inject_armed && inject_table == TABLE_VLAN;
  end

  update_encode #(.DATA_BITS(ENTRY_DATA), .CHECK_BITS(ENTRY_WORD - ENTRY_DATA)) vlan_encode (
    .data (vlan_data),
    .word (vlan_word)
  );

  always_comb begin
    decided = '0;
    decided.opcode = head.opcode;
    decided.address = head.vlan;
    decided.hash = head.mac[31:0];
    decided.flag = head.flag;
    decided.table_id = head.mac[47:46];
    case (head_class)
      CLASS_MAC: begin
        // a hit count read keeps its counts in value and the record of its planning hole in hash
        decided.code = mac_code;
        decided.value = 24'(head.tag[COUNT_BITS-1:0]);
        if (head.opcode == OP_HIT_READ) begin
          decided.value = 24'({mac_found_count[0], mac_found_count[1]});
          decided.hash = 32'({plan_issued, plan_last_sequence});
        end
      end
      CLASS_TRIE: begin
        decided.code = trie_code;
        if (head.opcode == OP_HIT_READ) begin
          decided.value = trie_code == CODE_DONE ? 24'({hit_counts[0], hit_counts[1]}) : '0;
          decided.hash = 32'({hit_issued, hit_last_sequence});
        end
      end
      CLASS_WRITE:
        case (head.opcode)
          OP_VLAN_WRITE: decided.value = vlan_word ^ (vlan_inject ? inject_mask[ENTRY_WORD-1:0] : '0);
          OP_WRITE_BACK: decided.value = vlan_word;
          OP_PORT_WRITE: decided.value = 24'({head.flag, head.tag});
          default:       decided.value = 24'(head.tag);
        endcase
      default:
        case (head.opcode)
          OP_INJECT:     decided.code = CODE_DONE;
          OP_HASH_WRITE:
            if (mac_bindings == 0 && head.vlan < 12'(HASH_ROWS))
              decided.code = CODE_DONE;
            else
              decided.code = CODE_REFUSED;
          default:       decided.code = CODE_REFUSED;
        endcase
    endcase

    // the tables that the write hole reaches, decoded here so that the hole issue decodes no opcode
    decided.mac_write = decided.opcode == OP_MAC_INSERT || decided.opcode == OP_MAC_DELETE
                        || (decided.opcode == OP_AGING_DELETE && !decided.flag)
                        || (decided.opcode == OP_WRITE_BACK && decided.table_id == TABLE_MAC);
    decided.count_write = decided.mac_write || (decided.opcode == OP_HIT_WRITE && !decided.flag);
    decided.trie_write = decided.opcode == OP_PREFIX_INSERT || decided.opcode == OP_PREFIX_DELETE
                         || (decided.opcode == OP_WRITE_BACK && decided.table_id[1])
                         || ((decided.opcode == OP_HIT_WRITE || decided.opcode == OP_AGING_DELETE) && decided.flag);
    decided.vlan_write = decided.opcode == OP_VLAN_WRITE
                         || (decided.opcode == OP_WRITE_BACK && decided.table_id == TABLE_VLAN);
    decided.port_write = decided.opcode == OP_PORT_WRITE;
  end

  // a ring of four, so each payload is written once and only the oldest is selected
  always_comb
    oldest = payload[payload_out];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      payload_in <= '0;
      payload_out <= '0;
    end else begin
      payload_in <= payload_in + 2'(decide);
      payload_out <= payload_out + 2'(complete);
    end
  end

  always_ff @(posedge clock)
    if (decide)
      payload[payload_in] <= decided;

  // statuses, a write hole's with the record of the lanes in its issue cycle
  logic write_hole;
  logic vlan_hole;
  logic port_hole;
  logic mac_written;

  always_comb begin
    write_hole = hole && hole_kind == HOLE_WRITE;
    mac_written = oldest.mac_write;
    vlan_hole = write_hole && oldest.vlan_write;
    port_hole = write_hole && oldest.port_write;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      status_valid <= 1'b0;
      status <= '0;
      hash_write <= 1'b0;
    end else begin
      status_valid <= 1'b0;
      hash_write <= 1'b0;
      if (complete) begin
        status_valid <= oldest.opcode != OP_AGING_DELETE && oldest.opcode != OP_WRITE_BACK;
        status.code <= oldest.code;
        status.holes <= complete_holes;
        status.write_hole <= write_hole;
        status.issued <= issued;
        status.last_sequence <= last_sequence;
        status.data <= '0;
        if (oldest.opcode == OP_HIT_READ) begin
          {status.issued, status.last_sequence} <= oldest.hash[19:0];
          status.data <= {8'd0, oldest.value[15:8], 8'd0, oldest.value[7:0]};
        end
        hash_write <= oldest.opcode == OP_HASH_WRITE && oldest.code == CODE_DONE;
      end
    end
  end

  // a hash row write holds the commands behind it until it completes, and its write and fill hold them after that
  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      hash_hold <= 1'b0;
    else if (intake && !fifo_empty && fifo_command.opcode == OP_HASH_WRITE)
      hash_hold <= 1'b1;
    else if (complete && oldest.opcode == OP_HASH_WRITE)
      hash_hold <= 1'b0;
  end

  always_ff @(posedge clock) begin
    hash_row <= oldest.address[4:0];
    hash_high <= oldest.flag;
    hash_value <= oldest.hash;
  end

  // table fill after a row write or a reset, reading the planner's copy
  lookup_hash_fill hash_filler (
    .clock,
    .reset,
    .write        (hash_write),
    .row          (hash_row),
    .high         (hash_high),
    .value        (hash_value),
    .filling      (hash_filling),
    .filling_next (hash_filling_next),
    .reading      (hash_reading),
    .read_address (hash_read_address),
    .read_word    (hash_word),
    .fill         (hash_fill)
  );

  // hole issue
  always_comb begin
    hole_key = '0;
    hole_default_write = 1'b0;
    hole_default_tag = '0;
    hole_precedence_write = 1'b0;
    hole_precedence = '0;
    trie_write_hole = write_hole && oldest.trie_write;
    if (plan_hole) begin
      if (planned_class == CLASS_MAC) begin
        hole_key[0].vlan = planned.vlan;
        hole_key[0].mac = planned.mac;
      end else begin
        hole_key[0].ipv4 = planned_prefix;
        hole_key[0].port = planned_length;
      end
      hole_key[1] = hole_key[0];
    end
    if (vlan_scrub_hole)
      hole_key[0].vlan = scrub_target[11:0];
    if (write_hole)
      case (oldest.opcode)
        OP_VLAN_WRITE: begin
          hole_key[0].vlan = oldest.address;
          hole_key[1].vlan = oldest.address ^ 12'd1;
        end
        OP_WRITE_BACK:
          if (oldest.table_id == TABLE_VLAN) begin
            hole_key[0].vlan = oldest.address;
            hole_key[1].vlan = oldest.address ^ 12'd1;
          end
        OP_PORT_WRITE: hole_key[0].port = oldest.address[5:0];
        OP_DEFAULT_TAG: begin
          hole_default_write = 1'b1;
          hole_default_tag = oldest.value[15:0];
        end
        OP_PRECEDENCE: begin
          hole_precedence_write = 1'b1;
          hole_precedence = oldest.value[12:0];
        end
        default: ;
      endcase
  end

  // mac accesses in cycle 2, set up in cycle 1: the two ports of a sub-table never share a bucket when one of
  // them writes
  logic                     relocation_next;
  logic                     select_next;
  logic [BUCKET_BITS-1:0]   select_bucket;
  logic                     mac_write_next;
  logic [1:0][MAC_WORD-1:0] mac_stored;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      relocation_next <= 1'b0;
      select_next <= 1'b0;
      select_bucket <= '0;
      mac_write_next <= 1'b0;
    end else begin
      relocation_next <= relocation_hole;
      select_next <= mac_scrub_hole || (mac_plan_hole && planned.opcode == OP_WRITE_BACK);
      select_bucket <= scrub_hole ? scrub_target[BUCKET_BITS-1:0] : planned.mac[BUCKET_BITS-1:0];
      mac_write_next <= write_hole && mac_written;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : mac_encode
    update_encode #(.DATA_BITS(MAC_DATA), .CHECK_BITS(MAC_WORD - MAC_DATA)) encode (
      .data (mac_entry_data[p]),
      .word (mac_stored[p])
    );
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      hole_bucket_select <= '0;
      hole_bucket <= '0;
      hole_mac_write <= '0;
      hole_mac_word <= '0;
    end else begin
      hole_bucket_select <= '0;
      hole_bucket <= '0;
      hole_mac_write <= '0;
      hole_mac_word <= '0;
      if (relocation_next) begin
        hole_bucket_select <= 2'b11;
        hole_bucket <= relocation_bucket;
      end
      if (select_next) begin
        hole_bucket_select <= 2'b11;
        hole_bucket <= {2 * SUB_TABLES{select_bucket}};
      end
      if (mac_write_next) begin
        hole_bucket_select <= 2'b11;
        for (int m = 0; m < SUB_TABLES; m++) begin
          hole_bucket[0][m] <= '0;
          hole_bucket[1][m] <= BUCKET_BITS'(1);
          if (mac_entry_valid[0] && mac_entry_ram[0] / 4'(WAYS) == 4'(m)) begin
            hole_bucket[0][m] <= mac_entry_bucket[0];
            hole_bucket[1][m] <= mac_entry_bucket[0] ^ BUCKET_BITS'(1);
          end
          if (mac_entry_valid[1] && mac_entry_ram[1] / 4'(WAYS) == 4'(m)) begin
            hole_bucket[0][m] <= mac_entry_bucket[1] ^ BUCKET_BITS'(1);
            hole_bucket[1][m] <= mac_entry_bucket[1];
          end
        end
        if (mac_entry_valid[0]) begin
          hole_mac_write[0] <= MAC_RAMS'(1) << mac_entry_ram[0];
          hole_mac_word[0] <= mac_stored[0] ^ mac_entry_flip;
        end
        if (mac_entry_valid[1]) begin
          hole_mac_write[1] <= MAC_RAMS'(1) << mac_entry_ram[1];
          hole_mac_word[1] <= mac_stored[1];
        end
      end
    end
  end

  // trie and record accesses come from the trie planner, port b reading beside port a
  assign hole_node_select = trie_node_select;
  assign hole_node_index = trie_node_index;
  assign hole_node_write = {TRIE_LEVELS'(0), trie_node_write};
  assign hole_node_word = {(TRIE_LEVELS * NODE_WORD)'(0), trie_node_word};
  assign hole_record_write = {1'b0, trie_record_write};
  assign hole_record_word = {ENTRY_WORD'(0), trie_record_word};

  // vlan and port words wait in order for their stage, at most seven holes being in the pipeline
  logic [STAGE_VLAN-1:1] vlan_at;
  logic [STAGE_PORT-1:1] port_at;
  (* ram_style = "distributed" *)
  logic [23:0]           vlan_value [8];
  (* ram_style = "distributed" *)
  logic [16:0]           port_value [8];
  logic [2:0]            vlan_in, vlan_out;
  logic [2:0]            port_in, port_out;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      vlan_at <= '0;
      port_at <= '0;
      vlan_in <= '0;
      vlan_out <= '0;
      port_in <= '0;
      port_out <= '0;
      hole_vlan_write <= '0;
      hole_vlan_word <= '0;
      hole_port_write <= 1'b0;
      hole_port_entry <= '0;
    end else begin
      vlan_at <= {vlan_at[STAGE_VLAN-2:1], vlan_hole};
      port_at <= {port_at[STAGE_PORT-2:1], port_hole};
      if (vlan_hole)
        vlan_in <= vlan_in + 3'd1;
      if (port_hole)
        port_in <= port_in + 3'd1;
      hole_vlan_write <= '0;
      hole_vlan_word <= '0;
      hole_port_write <= 1'b0;
      hole_port_entry <= '0;
      if (vlan_at[STAGE_VLAN-1]) begin
        hole_vlan_write <= 2'b01;
        hole_vlan_word[0] <= vlan_value[vlan_out];
        vlan_out <= vlan_out + 3'd1;
      end
      if (port_at[STAGE_PORT-1]) begin
        hole_port_write <= 1'b1;
        hole_port_entry <= port_value[port_out];
        port_out <= port_out + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (vlan_hole)
      vlan_value[vlan_in] <= oldest.value;
    if (port_hole)
      port_value[port_in] <= oldest.value[16:0];
  end

  // hit counter work of a write or scrub hole, taken in its issue cycle and presented at the counter stages
  localparam int MAC_SLOTS = MAC_RAMS * (1 << BUCKET_BITS);

  logic [RETURN_COUNT:1]                  count_at;
  logic                                   count_work;
  logic [SUB_TABLES-1:0][BUCKET_BITS-1:0] count_bucket;
  count_mode_t [SUB_TABLES-1:0]           count_mode;
  logic [SUB_TABLES-1:0][1:0]             count_way;
  logic [COUNT_BITS-1:0]                  count_value;
  logic [3:0]                             count_source;
  logic                                   mac_hole;

  always_comb begin
    mac_hole = write_hole && oldest.count_write;
    count_work = mac_scrub_hole || mac_hole;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      count_at <= '0;
    else
      count_at <= {count_at[RETURN_COUNT-1:1], count_work};
  end

  // a move carries the resident's counters to its new slot and starts the new binding's at one, an insert
  // starts them at one, a delete or a scrub read clears them and a hit count write sets them
  always_ff @(posedge clock) begin
    if (count_work) begin
      count_mode <= {SUB_TABLES{COUNT_KEEP}};
      count_way <= '0;
      count_value <= '0;
      count_source <= mac_entry_ram[1];
      for (int m = 0; m < SUB_TABLES; m++) begin
        count_bucket[m] <= mac_scrub_hole ? scrub_target[BUCKET_BITS-1:0] : '0;
        for (int e = 0; e < 2; e++)
          if (!mac_scrub_hole && mac_entry_ram[e] / 4'(WAYS) == 4'(m) && (e == 0 || mac_entry_valid[1]))
            count_bucket[m] <= mac_entry_bucket[e];
      end
      if (mac_scrub_hole) begin
        count_mode[scrub_target[13:10] / 4'(WAYS)] <= COUNT_WRITE;
        count_way[scrub_target[13:10] / 4'(WAYS)] <= 2'(scrub_target[13:10] % 4'(WAYS));
      end else begin
        case (oldest.opcode)
          OP_MAC_INSERT: begin
            count_value <= COUNT_BITS'(1);
            count_mode[mac_entry_ram[0] / 4'(WAYS)] <= mac_entry_valid[1] ? COUNT_COPY : COUNT_WRITE;
            count_way[mac_entry_ram[0] / 4'(WAYS)] <= 2'(mac_entry_ram[0] % 4'(WAYS));
            if (mac_entry_valid[1]) begin
              count_mode[mac_entry_ram[1] / 4'(WAYS)] <= COUNT_WRITE;
              count_way[mac_entry_ram[1] / 4'(WAYS)] <= 2'(mac_entry_ram[1] % 4'(WAYS));
            end
          end
          OP_MAC_DELETE, OP_AGING_DELETE, OP_HIT_WRITE: begin
            count_value <= oldest.opcode == OP_HIT_WRITE ? oldest.value[COUNT_BITS-1:0] : '0;
            count_mode[mac_entry_ram[0] / 4'(WAYS)] <= COUNT_WRITE;
            count_way[mac_entry_ram[0] / 4'(WAYS)] <= 2'(mac_entry_ram[0] % 4'(WAYS));
          end
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    hole_count_select = count_at[STAGE_COUNT];
    hole_count_bucket = count_at[STAGE_COUNT] ? count_bucket : '0;
    hole_count_mode = count_at[STAGE_COUNT_CHANGE] ? count_mode : {SUB_TABLES{COUNT_KEEP}};
    hole_count_way = count_way;
    hole_count_value = count_value;
    hole_count_source = count_source;
  end

  // scrubber: one word per scrub hole, a sweep of every word per aging period. Every second adds one sweep of
  // words to the budget and each read spends the period in seconds, so reads come in a burst after each second.
  // A period of 0 keeps the pace of the reset period and raises no aging delete
  localparam int SWEEP_WORDS = MAC_SLOTS + (1 << 12) + ((1 << 10) - 1) + (TRIE_LEVELS - 10) * (1 << NODE_BITS)
                               + (1 << NODE_BITS);
  localparam int RETURN_SCRUB = RETURN_PREFIX_COUNT + 1;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READING,
    SCRUB_RAISED,
    SCRUB_PLANNED
  } scrub_state_t;

  scrub_state_t        scrub_state;
  logic [16:0]         scrub_budget;
  logic [15:0]         scrub_cost;
  logic [21:0]         scrub_pointer;
  logic [21:0]         scrub_word_address;
  logic [6:0]          scrub_timer;
  logic                scrub_return;
  scrub_state_t        scrub_state_next;
  logic                request_next;
  logic                covered_next;
  logic                report_valid_next;
  logic                select_held;
  logic [21:0]         select_word_held;
  logic                enable_held;

  // a scrub read and its outcome, for the testbench
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0]                scrub_slot;
  // verilator lint_on UNUSEDSIGNAL
  mac_read_t                  scrub_word;
  logic [1:0][COUNT_BITS-1:0] scrub_count;
  status_t                    scrub_status;
  logic                       scrub_aging;
  logic                       scrub_write_back;

  logic [17:0] scrub_sum;
  logic [16:0] scrub_budget_next;
  logic [15:0] scrub_period;
  logic        scrub_covered;
  logic [21:0] pointer_next;

  // the scrubber takes the period a cycle after the register, so that whether the budget covers a read
  // comes from a flop: the compare sat in front of the hole choice and took a third of the core period. The
  // cost of a read is registered beside it, because its zero test in front of the budget's subtraction
  // made the request's next value the engine's longest path on seed 1 of make ooc
  // whether the next budget covers a read is taken against thresholds registered beside the cost, one for
  // each of the four cases of a second's credit and a read's debit, so that no compare waits for the budget's
  // addition and subtraction: the three carry chains in a row limited the engine alone to 98.15 MHz (seed 2
  // of make ooc). A debit that would take the budget below zero saturates it, and the saturated budget covers
  logic [15:0]        cost_now;
  logic signed [18:0] cover_plain;
  logic signed [18:0] cover_credit;
  logic signed [18:0] cover_debit;
  logic signed [18:0] cover_both;
  logic signed [18:0] budget_signed;
  logic               at_plain;
  logic               at_credit;
  logic               at_debit;
  logic               at_both;

  assign cost_now = aging_period == '0 ? 16'd300 : aging_period;

  always_ff @(posedge clock) begin
    scrub_period <= aging_period;
    scrub_cost <= cost_now;
    cover_plain <= 19'(cost_now);
    cover_credit <= 19'(cost_now) - 19'(SWEEP_WORDS);
    cover_debit <= 19'(cost_now) + 19'(cost_now);
    cover_both <= 19'(cost_now) + 19'(cost_now) - 19'(SWEEP_WORDS);
  end

  assign budget_signed = 19'(scrub_budget);
  assign at_plain = budget_signed >= cover_plain;
  assign at_credit = budget_signed >= cover_credit;
  assign at_debit = budget_signed >= cover_debit;
  assign at_both = budget_signed >= cover_both;

  always_comb
    case ({second_pulse && enable_held, scrub_hole && !select_held})
      2'b00:   covered_next = at_plain;
      2'b10:   covered_next = at_credit;
      2'b01:   covered_next = !at_plain || at_debit;
      default: covered_next = !at_credit || at_both;
    endcase

`ifndef SYNTHESIS
  // the thresholds give the compare of the next budget against the registered cost
  always_ff @(posedge clock)
    if (!reset && covered_next != (scrub_budget_next >= 17'(scrub_cost)))
      $error("update_engine: the budget thresholds disagree with the next budget %0d against the cost %0d",
             scrub_budget_next, scrub_cost);
`endif

  always_comb begin
    scrub_state_next = scrub_state;
    case (scrub_state)
      SCRUB_IDLE:    if (scrub_hole) scrub_state_next = SCRUB_READING;
      SCRUB_READING: if (scrub_return)
                       scrub_state_next = scrub_state_t'(scrub_aging || scrub_write_back ? SCRUB_RAISED : SCRUB_IDLE);
      SCRUB_RAISED:  if (intake && taking_raised) scrub_state_next = SCRUB_PLANNED;
      default:       if (complete && (oldest.opcode == OP_AGING_DELETE || oldest.opcode == OP_WRITE_BACK))
                       scrub_state_next = SCRUB_IDLE;
    endcase
  end

  always_comb begin
    scrub_sum = {1'b0, scrub_budget};
    if (second_pulse && enable_held)
      scrub_sum = scrub_sum + 18'(SWEEP_WORDS);
    if (scrub_hole && !select_held)
      scrub_sum = scrub_sum - 18'(scrub_cost);
    scrub_budget_next = scrub_sum[17] ? '1 : scrub_sum[16:0];
  end

  // the sweep takes the mac slots, the vlans, the trie by depth and the records; depth d below 10 has 2^d words
  always_comb begin
    logic [1:0]  table_now;
    logic [5:0]  depth;
    logic [13:0] index;
    logic        last;
    {table_now, depth, index} = scrub_pointer;
    case (table_now)
      TABLE_MAC:  last = index[9:0] == '1 && index[13:10] == 4'(MAC_RAMS - 1);
      TABLE_VLAN: last = index[11:0] == '1;
      TABLE_TRIE: last = depth < 6'd10 ? index[9:0] == 10'((1 << depth) - 1) : index[9:0] == '1;
      default:    last = index[9:0] == '1;
    endcase
    pointer_next = {table_now, depth, index + 14'd1};
    if (table_now == TABLE_MAC && index[9:0] == '1)
      pointer_next = {table_now, depth, index[13:10] + 4'd1, 10'd0};
    if (last)
      case (table_now)
        TABLE_MAC:  pointer_next = {TABLE_VLAN, 20'd0};
        TABLE_VLAN: pointer_next = {TABLE_TRIE, 20'd0};
        TABLE_TRIE: pointer_next = depth == 6'(TRIE_DEPTH) ? {TABLE_RECORD, 20'd0} : {TABLE_TRIE, depth + 6'd1, 14'd0};
        default:    pointer_next = {TABLE_MAC, 20'd0};
      endcase
  end

  // a trie or record read takes the trie unit's write path, which must have finished its last hole
  assign scrub_target = select_held ? select_word_held : scrub_pointer;

  // the request reaches the schedule from a flop, formed from the next state of its terms, because its terms
  // in front of the hole choice took a third of the core period. The select is taken two cycles late and the
  // enable one, so that their next state is a flop or the input; the test input is read by a flop only,
  // because a simulator that forces it need not evaluate logic again. The pointer moves only on a scrub
  // hole, after which the scrubber is not idle, so its present value serves
  logic        select_early;
  logic [21:0] select_word_early;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      select_early <= 1'b0;
      select_word_early <= '0;
      select_held <= 1'b0;
      select_word_held <= '0;
      enable_held <= 1'b0;
    end else begin
      select_early <= scrub_select;
      select_word_early <= scrub_select_word;
      select_held <= select_early;
      select_word_held <= select_word_early;
      enable_held <= aging_enable;
    end
  end

  always_comb begin
    logic [1:0] table_next;
    table_next = select_early ? select_word_early[21:20] : scrub_pointer[21:20];
    // a vlan, trie or record read holds the fifo until its raised command has entered, so it waits for an
    // empty fifo and leaves the cpu commands ahead of the sweep. The scrubber's state and the fifo are taken
    // as they stand and not through this cycle's intake, which comes from the schedule's choice and made the
    // request the engine's longest path, so the request rises a cycle after either turns idle or empty. The
    // scrubber stays busy until its raised command completes, when an aging delete raises its report, so the
    // report is taken as it stands as well
    request_next = scrub_state == SCRUB_IDLE && !scrub_hole && !report_valid && !hash_filling_next
                   && (table_next == TABLE_MAC
                       || (fifo_empty && !command_valid && (!table_next[1] || trie_path_free_next)))
                   && (select_early || (aging_enable && covered_next));
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      scrub_request <= 1'b0;
    else
      scrub_request <= request_next;
  end

`ifndef SYNTHESIS
  // the request from the flop never stands while its present terms are false
  always_ff @(posedge clock or posedge reset)
    if (!reset) begin
      logic ready_now;
      ready_now = scrub_target[21:20] == TABLE_MAC || (fifo_empty && (!scrub_target[21] || trie_path_free));
      if (scrub_request && !(scrub_state == SCRUB_IDLE && !report_valid && !hash_filling && ready_now
                             && (select_held || (enable_held && scrub_covered))))
        $error("update_engine: the held scrub request stands against its terms: %b %b %b %b %b %b",
               scrub_state == SCRUB_IDLE, report_valid, hash_filling, ready_now, select_held,
               enable_held && scrub_covered);
    end
`endif

  assign scrub_return = scrub_state == SCRUB_READING
                        && scrub_timer == 7'(scrub_word_address[21:20] == TABLE_MAC ? RETURN_COUNT + 1 : RETURN_SCRUB);
  assign scrub_busy = scrub_state != SCRUB_IDLE;
  assign raised_valid = scrub_state == SCRUB_RAISED;
  assign intake_held = (scrub_state == SCRUB_READING || scrub_state == SCRUB_RAISED) && raised_first;

  // the prefix of every prefix id, written when an insert takes the id and read for the aging delete
  logic [37:0] prefix_key [1 << NODE_BITS];
  logic [37:0] prefix_key_read;

  always_ff @(posedge clock) begin
    if (decide && head_class == CLASS_TRIE && head.opcode == OP_PREFIX_INSERT && prefix_change == 2'sd1)
      prefix_key[next_free[0]] <= {head.vlan[5:0], plan_prefix[0]};
    if (trie_scrub_hole)
      prefix_key_read <= prefix_key[scrub_target[NODE_BITS-1:0]];
  end

  // a mac slot and its counters are taken from the planner a cycle before they are used, because its select
  // of the slot and the aging decision together took most of the engine's period
  always_ff @(posedge clock)
    if (scrub_state == SCRUB_READING && scrub_word_address[21:20] == TABLE_MAC && scrub_timer == 7'(RETURN_COUNT)) begin
      scrub_word <= mac_slot_read;
      scrub_count <= mac_slot_count;
    end

  // the word and counters returned, from the mac planner, the vlan and record reads or the trie unit's capture
  always_comb begin
    case (scrub_word_address[21:20])
      TABLE_VLAN:   scrub_status = hole_vlan_read[0].status;
      TABLE_TRIE:   scrub_status = scrub_node.status;
      TABLE_RECORD: scrub_status = hole_record_read[0].status;
      default:      scrub_status = scrub_word.status;
    endcase
    if (scrub_word_address[21:20] == TABLE_MAC)
      scrub_aging = scrub_period != '0 && scrub_word.status != STATUS_UNCORRECTABLE && scrub_word.data[76]
                    && !scrub_word.data[77] && scrub_count == '0;
    else
      scrub_aging = scrub_period != '0 && prefix_aging && scrub_word_address[21:20] == TABLE_RECORD
                    && scrub_status != STATUS_UNCORRECTABLE && hole_record_read[0].data[16]
                    && hole_prefix_count_read == '0;
    scrub_write_back = !scrub_aging && scrub_status == STATUS_CORRECTED;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      scrub_state <= SCRUB_IDLE;
      scrub_budget <= '0;
      scrub_covered <= 1'b0;
      scrub_pointer <= {TABLE_MAC, 20'd0};
      scrub_word_address <= '0;
      scrub_timer <= '0;
      raised_command <= '0;
      raised_first <= 1'b0;
      raised_class <= CLASS_MAC;
      raised_ordered <= 1'b0;
    end else begin
      scrub_budget <= scrub_budget_next;
      scrub_covered <= covered_next;
      scrub_state <= scrub_state_next;
      scrub_timer <= scrub_timer + 7'd1;

      case (scrub_state)
        SCRUB_IDLE:
          if (scrub_hole) begin
            scrub_word_address <= scrub_target;
            scrub_timer <= 7'd1;
            raised_first <= scrub_target[21:20] != TABLE_MAC;
            if (!select_held)
              scrub_pointer <= pointer_next;
          end
        SCRUB_READING:
          if (scrub_return) begin
            raised_command <= '0;
            raised_command.opcode <= update_opcode_t'(scrub_aging ? OP_AGING_DELETE : OP_WRITE_BACK);
            raised_command.mac[47:46] <= scrub_word_address[21:20];
            raised_class <= CLASS_TRIE;
            raised_ordered <= scrub_aging;
            case (scrub_word_address[21:20])
              TABLE_MAC: begin
                raised_class <= CLASS_MAC;
                raised_command.vlan <= scrub_aging ? scrub_word.data[59:48] : '0;
                raised_command.mac <= scrub_aging ? scrub_word.data[47:0] : {TABLE_MAC, 32'd0, scrub_word_address[13:0]};
              end
              TABLE_VLAN: begin
                raised_class <= CLASS_WRITE;
                raised_command.vlan <= scrub_word_address[11:0];
                raised_command.flag <= hole_vlan_read[0].data[16];
                raised_command.tag <= hole_vlan_read[0].data[15:0];
              end
              TABLE_TRIE: begin
                raised_command.vlan <= 12'(scrub_word_address[19:14]);
                raised_command.tag <= 16'(scrub_word_address[NODE_BITS-1:0]);
                raised_command.mac[NODE_DATA-1:0] <= scrub_node.data;
              end
              default:
                if (scrub_aging) begin
                  raised_command.flag <= 1'b1;
                  raised_command.vlan <= 12'(prefix_key_read[37:32]);
                  raised_command.mac <= 48'(prefix_key_read[31:0]);
                end else begin
                  raised_command.tag <= 16'(scrub_word_address[NODE_BITS-1:0]);
                  raised_command.mac[ENTRY_DATA-1:0] <= hole_record_read[0].data;
                end
            endcase
          end
        default: ;
      endcase
    end
  end

  assign scrub_slot = scrub_word_address[13:0];

  // decisions on scrubber work, for the testbench
  // verilator lint_off UNUSEDSIGNAL
  logic [KEY_BITS-1:0] aging_key;
  logic aging_decided;
  logic write_back_decided;
  logic aging_write_hole;
  logic write_back_write_hole;
  // verilator lint_on UNUSEDSIGNAL

  assign aging_key = {raised_command.vlan, raised_command.mac};
  assign aging_decided = decide && head.opcode == OP_AGING_DELETE;
  assign write_back_decided = decide && head.opcode == OP_WRITE_BACK;
  assign aging_write_hole = write_hole && oldest.opcode == OP_AGING_DELETE;
  assign write_back_write_hole = write_hole && oldest.opcode == OP_WRITE_BACK;

  assign report_valid_next = (report_valid && !report_ready) || (write_hole && oldest.opcode == OP_AGING_DELETE);

  // aging reports, one at a time; the scrubber reads nothing while one waits, so none is lost
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      report_valid <= 1'b0;
      report <= '0;
    end else begin
      report_valid <= report_valid_next;
      if (write_hole && oldest.opcode == OP_AGING_DELETE) begin
        report.prefix <= raised_command.flag;
        report.vlan <= raised_command.vlan;
        report.mac <= raised_command.mac;
      end
    end
  end

endmodule
