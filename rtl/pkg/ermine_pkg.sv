package ermine_pkg;

  localparam int DESCRIPTOR_LANES = 13;
  localparam int RESULT_LANES = 4;
  localparam int WORD_BITS = 9;
  localparam int DESCRIPTOR_SLOT_BITS = DESCRIPTOR_LANES * WORD_BITS;
  localparam int RESULT_SLOT_BITS = RESULT_LANES * WORD_BITS;
  localparam int SEQUENCE_WINDOW = 125;

  // training pattern lane words (interface, Training pattern): no word boundary of the pattern reads as a slot
  // with a good CRC, at either value of a
  localparam logic [8:0] TRAINING_MARKER = 9'b1_1111_1110;
  localparam logic [5:0] TRAINING_STATE_FILL = 6'b00_1011;
  localparam logic [8:0] TRAINING_TRANSITIONS = 9'b0_1010_1010;

  function automatic logic [35:0] training_frame(input logic [3:0] number, input logic state);
    return {TRAINING_MARKER, 1'b0, number, ~number, 1'b0, state, ~state, TRAINING_STATE_FILL, TRAINING_TRANSITIONS};
  endfunction

  // descriptor slot types
  localparam logic [1:0] DESCRIPTOR_IDLE = 2'b00;
  localparam logic [1:0] DESCRIPTOR_DATA = 2'b01;
  localparam logic [1:0] DESCRIPTOR_SYNC = 2'b10;

  // result slot types
  localparam logic [1:0] RESULT_IDLE = 2'b00;
  localparam logic [1:0] RESULT_DATA = 2'b01;
  localparam logic [1:0] RESULT_SYNC = 2'b10;
  localparam logic [1:0] RESULT_STATUS = 2'b11;

  // result sources
  localparam logic [2:0] SOURCE_DEFAULT = 3'd0;
  localparam logic [2:0] SOURCE_PORT = 3'd1;
  localparam logic [2:0] SOURCE_VLAN = 3'd2;
  localparam logic [2:0] SOURCE_MAC = 3'd3;
  localparam logic [2:0] SOURCE_IPV4 = 3'd4;
  localparam logic [2:0] SOURCE_QUARANTINE = 3'd5;
  localparam logic [2:0] SOURCE_ECHO = 3'd6;
  localparam logic [2:0] SOURCE_ERROR = 3'd7;

  typedef struct packed {
    logic [5:0]  port;
    logic [11:0] vlan;
    logic [47:0] mac;
    logic [31:0] ipv4;
  } descriptor_t;

  // receive to core
  typedef enum logic [1:0] {
    ENTRY_DESCRIPTOR = 2'd0,
    ENTRY_GAP        = 2'd1,
    ENTRY_END        = 2'd2
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [8:0]  sequence_number;
    logic [6:0]  gap_count;
    descriptor_t descriptor;
  } lane_entry_t;

  // result of a lane's last training, in the bit order of its LINK_MARGIN word
  typedef struct packed {
    logic [3:0] cycle_delay;
    logic [1:0] bit_shift;
    logic [6:0] centre;
    logic [6:0] last;
    logic [6:0] first;
  } lane_margin_t;

  typedef struct packed {
    logic [2:0]                          count;
    logic                                failed;
    lane_margin_t [DESCRIPTOR_LANES-1:0] lanes;
  } link_margin_t;

  // core to transmit
  typedef struct packed {
    logic        end_marker;
    logic [8:0]  sequence_number;
    logic [15:0] tag;
    logic [2:0]  source;
  } result_entry_t;

endpackage
