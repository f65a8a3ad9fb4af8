package endpoint_pkg;

  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // answer outcomes
  localparam logic [7:0] OUTCOME_ACCEPTED  = 8'd0;
  localparam logic [7:0] OUTCOME_REPEAT    = 8'd1;
  localparam logic [7:0] OUTCOME_ORDER     = 8'd2;
  localparam logic [7:0] OUTCOME_ROOM      = 8'd3;
  localparam logic [7:0] OUTCOME_MALFORMED = 8'd4;
  localparam logic [7:0] OUTCOME_DISCARDED = 8'd5;

  localparam logic [7:0] KIND_ANSWER = 8'd1;
  localparam logic [7:0] KIND_REPORT = 8'd2;

  // an accepted batch or a repeat, handed from the receive domain to the core domain
  typedef struct packed {
    logic        repeated;
    logic [15:0] frame_sequence;
    logic [6:0]  count;
    logic [47:0] destination;
    logic [47:0] source;
  } batch_token_t;

  // a request answered at once by the transmitter
  typedef struct packed {
    logic [2:0]  outcome;
    logic [15:0] expected;
    logic [15:0] frame_sequence;
    logic [47:0] destination;
    logic [47:0] source;
  } refusal_t;

  // answer and report frames as the core domain writes them, from the destination address to the last
  // byte before padding, with the EtherType left out
  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } answer_word_t;

endpackage
