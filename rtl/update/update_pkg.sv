package update_pkg;

  typedef enum logic [3:0] {
    OP_NONE          = 4'd0,
    OP_MAC_INSERT    = 4'd1,
    OP_MAC_DELETE    = 4'd2,
    OP_PREFIX_INSERT = 4'd3,
    OP_PREFIX_DELETE = 4'd4,
    OP_PORT_WRITE    = 4'd5,
    OP_VLAN_WRITE    = 4'd6,
    OP_DEFAULT_TAG   = 4'd7,
    OP_PRECEDENCE    = 4'd8,
    OP_HASH_WRITE    = 4'd9,
    OP_INJECT        = 4'd10,
    OP_HIT_READ      = 4'd11,
    OP_HIT_WRITE     = 4'd12,
    OP_WRITE_BACK    = 4'd13,
    OP_AGING_DELETE  = 4'd14
  } update_opcode_t;

  // operands share the fields below, as listed in the update engine chapter
  typedef struct packed {
    update_opcode_t opcode;
    logic           flag;
    logic           quarantine;
    logic [11:0]    vlan;
    logic [47:0]    mac;
    logic [15:0]    tag;
  } update_command_t;

  typedef enum logic [2:0] {
    CODE_DONE      = 3'd0,
    CODE_NOT_FOUND = 3'd1,
    CODE_FULL      = 3'd2,
    CODE_REFUSED   = 3'd3,
    CODE_ERROR     = 3'd4
  } update_code_t;

  typedef struct packed {
    update_code_t    code;
    logic [2:0]      holes;
    logic            write_hole;
    logic [1:0]      issued;
    logic [1:0][8:0] last_sequence;
    logic [31:0]     data;
  } update_status_t;

  typedef enum logic [1:0] {
    CLASS_NONE,
    CLASS_WRITE,
    CLASS_MAC,
    CLASS_TRIE
  } plan_class_t;

  typedef enum logic [1:0] {
    HOLE_PLAN,
    HOLE_RELOCATION,
    HOLE_WRITE,
    HOLE_SCRUB
  } hole_kind_t;

  // minimum spacing of holes in core cycles
  localparam int HOLE_SPACING = 10;

endpackage
