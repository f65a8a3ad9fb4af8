module ermine_core
  import ermine_pkg::*;
  import lookup_pkg::*;
  import update_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset,
  output logic                 ready,

  // lanes
  input  logic [1:0]           entry_valid,
  input  lane_entry_t [1:0]    entry,
  output logic [1:0]           entry_ready,
  input  logic [1:0]           entry_stream_drained,
  output logic [1:0]           result_valid,
  output result_entry_t [1:0]  result,
  input  logic [1:0]           result_ready,
  output logic [1:0][15:0]     dropped_count,

  // commands
  input  logic                 command_valid,
  output logic                 command_ready,
  input  update_command_t      command,
  output logic                 status_valid,
  output update_status_t       status,
  output logic [13:0]          mac_bindings,
  output logic [10:0]          prefixes_held,
  output logic                 update_busy,

  // registers
  output logic [15:0]          default_tag,
  output logic [3:0][15:0]     ecc_corrected,
  output logic [3:0][15:0]     ecc_uncorrectable,
  output logic [3:0][15:0]     ecc_address,
  output logic [3:0]           ecc_address_uncorrectable
);

  // lookup core ports
  logic [1:0]                                  issue_valid;
  issue_kind_t [1:0]                           issue_kind;
  logic [1:0][8:0]                             issue_sequence;
  descriptor_t [1:0]                           issue_descriptor;
  logic [1:0]                                  issued;
  logic [1:0][8:0]                             last_sequence;
  logic                                        hole;
  descriptor_t [1:0]                           hole_key;
  logic                                        hole_default_write;
  logic [15:0]                                 hole_default_tag;
  logic                                        hole_precedence_write;
  logic [11:0]                                 hole_precedence;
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
  logic                                        hash_write;
  logic [4:0]                                  hash_row;
  logic                                        hash_high;
  logic [31:0]                                 hash_value;
  logic [HASH_ROWS-1:0][KEY_BITS-1:0]          hash_rows;
  logic [11:0]                                 precedence;
  logic [3:0]                                  ecc_count_write;
  logic [31:0]                                 ecc_count_value;

  // lane front ends, held while a hole takes the cycle
  logic accept;

  assign accept = ready && !hole;

  for (genvar l = 0; l < LANES; l++) begin : lane
    lane_issue issue (
      .clock,
      .reset,
      .entry_valid          (entry_valid[l]),
      .entry                (entry[l]),
      .entry_ready          (entry_ready[l]),
      .entry_stream_drained (entry_stream_drained[l]),
      .accept,
      .issue_valid          (issue_valid[l]),
      .issue_kind           (issue_kind[l]),
      .issue_sequence       (issue_sequence[l]),
      .issue_descriptor     (issue_descriptor[l])
    );

    // a lane never stalls its results, so one that meets a full crossing is counted
    always_ff @(posedge clock or posedge reset) begin
      if (reset)
        dropped_count[l] <= '0;
      else if (result_valid[l] && !result_ready[l] && dropped_count[l] != '1)
        dropped_count[l] <= dropped_count[l] + 16'd1;
    end
  end

  // the error counters are written by the register bus, which is not in the image yet
  assign ecc_count_write = '0;
  assign ecc_count_value = '0;

  lookup_core lookup (
    .clock,
    .reset,
    .ready,
    .issue_valid,
    .issue_kind,
    .issue_sequence,
    .issue_descriptor,
    .result_valid,
    .result,
    .issued,
    .last_sequence,
    .hole,
    .hole_key,
    .hole_default_write,
    .hole_default_tag,
    .hole_precedence_write,
    .hole_precedence,
    .hole_bucket_select,
    .hole_bucket,
    .hole_mac_write,
    .hole_mac_word,
    .hole_node_select,
    .hole_node_index,
    .hole_node_write,
    .hole_node_word,
    .hole_record_select,
    .hole_record_address,
    .hole_record_write,
    .hole_record_word,
    .hole_vlan_write,
    .hole_vlan_word,
    .hole_port_write,
    .hole_port_entry,
    .hole_mac_valid,
    .hole_bucket_read,
    .hole_mac_read,
    .hole_node_valid,
    .hole_node_read,
    .hole_done,
    .hole_record_read,
    .hole_vlan_read,
    .hole_port_read,
    .hash_write,
    .hash_row,
    .hash_high,
    .hash_value,
    .hash_rows,
    .precedence,
    .default_tag,
    .ecc_count_write,
    .ecc_count_value,
    .ecc_corrected,
    .ecc_uncorrectable,
    .ecc_address,
    .ecc_address_uncorrectable
  );

  update_engine updates (
    .clock,
    .reset,
    .command_valid,
    .command_ready,
    .command,
    .status_valid,
    .status,
    .mac_bindings,
    .prefixes_held,
    .busy                  (update_busy),
    .ready,
    .issued,
    .last_sequence,
    .hole,
    .hole_key,
    .hole_default_write,
    .hole_default_tag,
    .hole_precedence_write,
    .hole_precedence,
    .hole_bucket_select,
    .hole_bucket,
    .hole_mac_write,
    .hole_mac_word,
    .hole_node_select,
    .hole_node_index,
    .hole_node_write,
    .hole_node_word,
    .hole_record_select,
    .hole_record_address,
    .hole_record_write,
    .hole_record_word,
    .hole_vlan_write,
    .hole_vlan_word,
    .hole_port_write,
    .hole_port_entry,
    .hole_mac_read,
    .hole_bucket_read,
    .hole_node_read,
    .hash_rows,
    .hash_write,
    .hash_row,
    .hash_high,
    .hash_value
  );

  // read back by the register bus in the full image
  logic unused;
  assign unused = &{1'b0, precedence, hole_mac_valid, hole_node_valid, hole_done, hole_record_read, hole_vlan_read,
                    hole_port_read};

endmodule
