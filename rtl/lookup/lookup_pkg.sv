package lookup_pkg;

  import ermine_pkg::*;

  localparam int LANES = 2;
  localparam int PORTS = 48;
  localparam int SUB_TABLES = 3;
  localparam int WAYS = 4;
  localparam int MAC_RAMS = SUB_TABLES * WAYS;
  localparam int BUCKET_BITS = 10;
  localparam int KEY_BITS = 60;
  localparam int HASH_ROWS = SUB_TABLES * BUCKET_BITS;

  // mac hash tables: one table of 16 words per 4-bit key slice, each word the 30 row parities of its slice
  // value, stored four rows to a cell; the low register half of a row covers slices 0 to 7
  localparam int HASH_SLICES = KEY_BITS / 4;
  localparam int HASH_CELLS = (HASH_ROWS + 3) / 4;
  localparam int HASH_LOW_SLICES = 8;

  localparam int TRIE_DEPTH = 32;
  localparam int TRIE_LEVELS = TRIE_DEPTH + 1;
  localparam int LUT_DEPTHS = 8;
  localparam int NODE_BITS = 10;

  // word and data widths
  localparam int ENTRY_WORD = 24;
  localparam int ENTRY_DATA = 18;
  localparam int MAC_WORD = 90;
  localparam int MAC_DATA = 82;
  localparam int NODE_WORD = 40;
  localparam int NODE_DATA = 33;
  localparam int LEAF_WORD = 16;
  localparam int LEAF_DATA = 11;

  // register reset values
  localparam logic [12:0] PRECEDENCE_RESET = 13'h02A3;
  localparam logic [15:0] DEFAULT_TAG_RESET = 16'h0000;

  // stage of every table access, in cycles after the issue cycle
  localparam int STAGE_MAC = 2;
  localparam int STAGE_LEAF = 2 * TRIE_DEPTH + 1;
  localparam int STAGE_RECORD = STAGE_LEAF + 2;
  localparam int STAGE_VLAN = STAGE_LEAF + 2;
  localparam int STAGE_PORT = STAGE_RECORD + 2;
  localparam int STAGE_MERGE = STAGE_RECORD + 3;
  localparam int LATENCY = STAGE_MERGE + 1;

  // cycle in which a hole's read words are presented
  localparam int RETURN_MAC = STAGE_MAC + 6;

  // hit counters: read in cycle 4, changed in cycle 8 when the slot that hit is known, written in cycle 9, and a
  // hole's counter reads presented in cycle 9
  localparam int COUNT_BITS = 8;
  localparam int STAGE_COUNT = 4;
  localparam int STAGE_COUNT_CHANGE = RETURN_MAC;
  localparam int RETURN_COUNT = STAGE_COUNT_CHANGE + 1;

  // prefix hit counters: the record index registered in cycle 68, changed in cycle 72 and a hole's counts
  // presented in 73
  localparam int STAGE_PREFIX_COUNT = STAGE_RECORD + 1;
  localparam int STAGE_PREFIX_CHANGE = STAGE_PREFIX_COUNT + STAGE_COUNT_CHANGE - STAGE_COUNT;
  localparam int RETURN_PREFIX_COUNT = STAGE_PREFIX_CHANGE + 1;

  // counter work of a hole in one sub-table, the same on both lanes
  typedef enum logic [1:0] {
    COUNT_KEEP  = 2'd0,
    COUNT_WRITE = 2'd1,
    COUNT_COPY  = 2'd2
  } count_mode_t;

  function automatic int stage_node(input int depth);
    return 2 * depth + 1;
  endfunction

  function automatic int return_node(input int depth);
    return 2 * depth + 4;
  endfunction

  // clearing after a core reset, two words per port and cycle on the 4K table
  localparam int CLEAR_CYCLES = 2048;

  typedef enum logic [1:0] {
    ISSUE_LOOKUP = 2'd0,
    ISSUE_ERROR  = 2'd1,
    ISSUE_END    = 2'd2
  } issue_kind_t;

  typedef enum logic [2:0] {
    SLOT_EMPTY  = 3'd0,
    SLOT_LOOKUP = 3'd1,
    SLOT_ERROR  = 3'd2,
    SLOT_END    = 3'd3,
    SLOT_HOLE   = 3'd4,
    SLOT_CLEAR  = 3'd5
  } slot_kind_t;

  typedef enum logic [1:0] {
    STATUS_CLEAN         = 2'd0,
    STATUS_CORRECTED     = 2'd1,
    STATUS_UNCORRECTABLE = 2'd2
  } status_t;

  // write port of the hash tables: one word address, one cell of every slice in one register half
  typedef struct packed {
    logic [1:0][HASH_CELLS-1:0]  enable;
    logic [3:0]                  address;
    logic [HASH_SLICES-1:0][3:0] data;
  } hash_fill_t;

  // hole returns
  typedef struct packed {
    status_t                status;
    logic [ENTRY_DATA-1:0]  data;
  } entry_read_t;

  typedef struct packed {
    status_t                status;
    logic [MAC_DATA-1:0]    data;
  } mac_read_t;

  typedef struct packed {
    logic [NODE_BITS-1:0]   index;
    status_t                status;
    logic [NODE_DATA-1:0]   data;
  } node_read_t;

  typedef struct packed {
    logic [NODE_BITS-1:0]   address;
    status_t                status;
    logic [ENTRY_DATA-1:0]  data;
  } record_read_t;

  // hsiao column of every data bit: odd weight 3 and up, by weight, then value
  function automatic logic [MAC_DATA*8-1:0] hsiao_columns(input int data_bits, input int check_bits);
    logic [MAC_DATA*8-1:0] list;
    int count;
    list = '0;
    count = 0;
    for (int weight = 3; weight <= check_bits; weight += 2)
      for (int value = 0; value < (1 << check_bits); value++)
        if ($countones(value) == weight && count < data_bits) begin
          list[count*8 +: 8] = 8'(value);
          count++;
        end
    return list;
  endfunction

  // block ram sites in walk order, depths 8 to 19 left to right along the row at tile row 46, depths 20 to 31
  // right to left beneath them at row 70, and the leaves at the end of that row (13 groups of four per row);
  // from MAC_SITES on, the MAC rams 0 to 9 along row 22 and rams 10 and 11 in the middle of row 82
  localparam int MAC_SITES = 100;

  function automatic string block_site(input int n);
    int group_start [13];
    int position;
    int row;
    group_start = '{4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114};
    if (n < 36) begin
      position = n + 8;
      row = 46;
    end else if (n < 72) begin
      position = 79 - n;
      row = 70;
    end else if (n < MAC_SITES) begin
      position = 7;
      row = 70;
    end else if (n < MAC_SITES + 50) begin
      position = n - MAC_SITES;
      row = 22;
    end else begin
      position = n - MAC_SITES - 50 + 21;
      row = 82;
    end
    return $sformatf("X%0d/Y%0d/EBR%0d", group_start[position / 4] + 2 * (position % 4), row, position % 4);
  endfunction

  // xorshift32 rows of the reset hash matrices
  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  localparam logic [31:0] HASH_SEED = 32'h6A09E667;

  function automatic logic [HASH_ROWS*KEY_BITS-1:0] hash_reset();
    logic [HASH_ROWS*KEY_BITS-1:0] rows;
    logic [31:0] state;
    logic [27:0] high;
    rows = '0;
    state = HASH_SEED;
    for (int row = 0; row < HASH_ROWS; row++) begin
      state = xorshift32(state);
      high = state[27:0];
      state = xorshift32(state);
      rows[row*KEY_BITS +: KEY_BITS] = {high, state};
    end
    return rows;
  endfunction

endpackage
