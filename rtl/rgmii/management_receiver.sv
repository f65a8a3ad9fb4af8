module management_receiver
  import management_pkg::*;
  import endpoint_pkg::*;
#(
  parameter int SLOT_BITS = 7
) (
  input  logic                 receive_clock,
  input  logic                 receive_reset,
  input  logic [7:0]           receive_byte,
  input  logic                 receive_valid,
  input  logic                 receive_error,

  output logic                 slot_write,
  output logic [SLOT_BITS-1:0] slot_address,
  output management_command_t  slot_command,
  input  logic [SLOT_BITS:0]   release_pointer,

  output logic                 batch_valid,
  output batch_token_t         batch_token,
  input  logic                 batch_ready,

  output logic                 refusal_valid,
  output refusal_t             refusal,
  input  logic                 refusal_ready,

  input  logic                 resync_request,
  output logic                 resync_acknowledge,

  output logic [31:0]          frames_accepted,
  output logic [31:0]          frames_repeated,
  output logic [31:0]          frames_order,
  output logic [31:0]          frames_room,
  output logic [31:0]          frames_bad,
  output logic [15:0]          expected_sequence
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int SLOTS = 1 << SLOT_BITS;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (CRC_POLYNOMIAL & {32{next[0] ^ value[i]}});
    return next;
  endfunction

  // every flop of this unit is reset synchronously by a reset that has passed one more flop, so that a
  // reset meeting the end of a frame either commits and counts its batch or does neither
  logic [7:0] data;
  logic       data_valid;
  logic       data_error;

  always_ff @(posedge receive_clock) begin
    data <= receive_byte;
    data_valid <= receive_valid && !receive_reset;
    data_error <= receive_valid && receive_error;
  end

  // command memory pointers
  // the committed end has no reset. It moves only at a commit and, after a core reset, to the core's
  // read pointer, which stands still until the acknowledgement has gone back.
  /* verilator lint_off PROCASSINIT */
  logic [SLOT_BITS:0] commit_pointer = '0;
  logic [1:0]         resync_delay = '0;
  logic               resync_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [SLOT_BITS:0] frame_pointer;
  logic [SLOT_BITS:0] free_slots;
  logic               resync_busy;
  logic               commit;

  assign resync_busy = resync_request || resync_seen;
  assign resync_acknowledge = resync_seen;

  always_ff @(posedge receive_clock) begin
    resync_delay <= {resync_delay[0], resync_request};
    resync_seen <= resync_request && resync_delay[1];

    if (resync_request)
      commit_pointer <= release_pointer;
    else if (commit)
      commit_pointer <= frame_pointer;

    free_slots <= (SLOT_BITS + 1)'(SLOTS) - (commit_pointer - release_pointer);
  end

  // frame receiver
  typedef enum logic [1:0] {HUNT, FRAME, DISCARD} frame_state_t;

  frame_state_t     state;
  logic [10:0]      byte_count;
  logic [31:0]      crc;
  logic             error_seen;
  logic             type_high;
  logic             management;
  logic [95:0]      addresses;
  logic [7:0]       sequence_high;
  logic [15:0]      frame_sequence;
  logic             sequence_good;
  logic             sequence_previous;
  logic             kind_good;
  logic             count_good;
  logic [6:0]       batch_count;
  logic             admitted;
  logic             spoiled;
  logic             long_body;
  logic [6:0]       last_index;
  logic             collecting;
  logic             body_complete;
  logic [2:0]       tail_count;
  logic [3:0]       position;
  logic [6:0]       command_index;
  logic [11:0][7:0] command_bytes;
  logic             command_complete;
  logic             ending;
  logic             crc_good;
  logic             length_good;
  logic             count_byte;
  logic             count_in_range;
  logic             room_now;

  assign count_byte = state == FRAME && data_valid && byte_count == 11'd17;
  assign count_in_range = data != 8'd0 && data <= 8'd64;
  assign room_now = data <= 8'(free_slots) && batch_ready && !resync_busy;

  always_ff @(posedge receive_clock) begin
    if (receive_reset) begin
      state <= HUNT;
      byte_count <= '0;
      crc <= '1;
      error_seen <= 1'b0;
      type_high <= 1'b0;
      management <= 1'b0;
      sequence_good <= 1'b0;
      sequence_previous <= 1'b0;
      kind_good <= 1'b0;
      count_good <= 1'b0;
      admitted <= 1'b0;
      spoiled <= 1'b0;
      long_body <= 1'b0;
      last_index <= '0;
      collecting <= 1'b0;
      body_complete <= 1'b0;
      tail_count <= '0;
      position <= '0;
      command_index <= '0;
      command_complete <= 1'b0;
      ending <= 1'b0;
      crc_good <= 1'b0;
      length_good <= 1'b0;
    end else begin
      ending <= 1'b0;
      command_complete <= 1'b0;
      if (resync_busy)
        spoiled <= 1'b1;

      case (state)
        HUNT: begin
          if (data_valid) begin
            if (!data_error && data == 8'hD5) begin
              state <= FRAME;
              byte_count <= '0;
              crc <= '1;
              error_seen <= 1'b0;
              management <= 1'b0;
              sequence_good <= 1'b0;
              sequence_previous <= 1'b0;
              kind_good <= 1'b0;
              count_good <= 1'b0;
              admitted <= 1'b0;
              collecting <= 1'b0;
              body_complete <= 1'b0;
            end else if (data_error || data != 8'h55) begin
              state <= DISCARD;
            end
          end
        end

        FRAME: begin
          if (!data_valid) begin
            state <= HUNT;
            ending <= management;
            crc_good <= crc == CRC_RESIDUE;
            length_good <= body_complete && (long_body ? tail_count == 3'd4 : byte_count == 11'd64);
          end else begin
            crc <= crc_step(crc, data);
            if (byte_count != '1)
              byte_count <= byte_count + 1'b1;
            error_seen <= error_seen || data_error;

            // header after the addresses
            case (byte_count)
              11'd12: type_high <= data == ETHERTYPE[15:8];
              11'd13: begin
                if (type_high && data == ETHERTYPE[7:0])
                  management <= 1'b1;
                else
                  state <= DISCARD;
              end
              11'd14: sequence_high <= data;
              11'd15: begin
                sequence_good <= {sequence_high, data} == expected_sequence;
                sequence_previous <= {sequence_high, data} == expected_sequence - 1'b1;
              end
              11'd16: kind_good <= data == 8'd0;
              11'd17: begin
                count_good <= count_in_range;
                admitted <= kind_good && count_in_range && sequence_good && room_now;
                spoiled <= resync_busy;
                collecting <= kind_good && count_in_range;
                long_body <= data >= 8'd4;
                last_index <= data[6:0] - 1'b1;
                command_index <= '0;
                position <= '0;
                tail_count <= '0;
              end
              default: ;
            endcase

            // commands, then padding and fcs
            if (collecting) begin
              if (position == 4'd11) begin
                position <= '0;
                command_index <= command_index + 1'b1;
                command_complete <= admitted;
                if (command_index == last_index) begin
                  collecting <= 1'b0;
                  body_complete <= 1'b1;
                end
              end else begin
                position <= position + 1'b1;
              end
            end else if (body_complete && tail_count != '1) begin
              tail_count <= tail_count + 1'b1;
            end
          end
        end

        default: begin
          if (!data_valid)
            state <= HUNT;
        end
      endcase
    end
  end

  // fields kept without reset, since only the control flops decide whether they are used
  always_ff @(posedge receive_clock) begin
    if (state == FRAME && data_valid) begin
      if (byte_count < 11'd12)
        addresses <= {addresses[87:0], data};
      if (byte_count == 11'd15)
        frame_sequence <= {sequence_high, data};
      if (byte_count == 11'd17)
        batch_count <= data[6:0];
      if (collecting)
        command_bytes <= {command_bytes[10:0], data};
    end
  end

  // commands go to free slots from the committed end on, and become visible only at the commit
  always_ff @(posedge receive_clock) begin
    if (count_byte)
      frame_pointer <= commit_pointer;
    else if (command_complete)
      frame_pointer <= frame_pointer + 1'b1;
  end

  assign slot_write = command_complete;
  assign slot_address = frame_pointer[SLOT_BITS-1:0];
  assign slot_command = command_bytes;

  // acceptance, decided in the cycle after the end of a frame and carried out in the next
  logic       intact;
  logic       well_formed;
  logic       last_accepted;
  logic [2:0] outcome;
  logic       deciding;
  logic       decided_intact;
  logic       decided_accept;
  logic       decided_repeat;
  logic [2:0] decided_outcome;
  logic       accept;
  logic       take_repeat;

  assign intact = crc_good && !error_seen;
  assign well_formed = kind_good && count_good && length_good;

  always_comb begin
    if (!well_formed)
      outcome = 3'(OUTCOME_MALFORMED);
    else if (sequence_good || (sequence_previous && last_accepted))
      outcome = 3'(OUTCOME_ROOM);
    else
      outcome = 3'(OUTCOME_ORDER);
  end

  always_ff @(posedge receive_clock) begin
    if (receive_reset) begin
      deciding <= 1'b0;
      decided_intact <= 1'b0;
      decided_accept <= 1'b0;
      decided_repeat <= 1'b0;
      decided_outcome <= '0;
    end else begin
      deciding <= ending;
      decided_intact <= intact;
      decided_accept <= intact && well_formed && sequence_good && admitted && !spoiled;
      decided_repeat <= intact && well_formed && !sequence_good && sequence_previous && last_accepted;
      decided_outcome <= outcome;
    end
  end

  assign accept = deciding && decided_accept && !resync_busy;
  assign take_repeat = deciding && decided_repeat && !resync_busy;
  assign commit = accept && batch_ready;

  assign batch_valid = accept || take_repeat;
  assign batch_token = {take_repeat, frame_sequence, batch_count, addresses};

  assign refusal_valid = deciding && decided_intact && !(batch_valid && batch_ready);
  assign refusal = {decided_outcome, expected_sequence, frame_sequence, addresses};

  // counters follow one cycle later, which keeps them off the path from the queue's room to the commit
  logic count_accepted;
  logic count_repeated;
  logic count_order;
  logic count_room;
  logic count_bad;

  always_ff @(posedge receive_clock) begin
    if (receive_reset) begin
      count_accepted <= 1'b0;
      count_repeated <= 1'b0;
      count_order <= 1'b0;
      count_room <= 1'b0;
      count_bad <= 1'b0;
    end else begin
      count_accepted <= commit;
      count_repeated <= take_repeat && batch_ready;
      count_order <= refusal_valid && decided_outcome == 3'(OUTCOME_ORDER);
      count_room <= refusal_valid && decided_outcome == 3'(OUTCOME_ROOM);
      count_bad <= (deciding && !decided_intact) || (refusal_valid && decided_outcome == 3'(OUTCOME_MALFORMED));
    end
  end

  always_ff @(posedge receive_clock) begin
    if (receive_reset) begin
      expected_sequence <= '0;
      last_accepted <= 1'b0;
      frames_accepted <= '0;
      frames_repeated <= '0;
      frames_order <= '0;
      frames_room <= '0;
      frames_bad <= '0;
    end else begin
      if (count_accepted) begin
        frames_accepted <= frames_accepted + 1'b1;
        expected_sequence <= expected_sequence + 1'b1;
        last_accepted <= 1'b1;
      end
      if (count_repeated)
        frames_repeated <= frames_repeated + 1'b1;
      if (count_order)
        frames_order <= frames_order + 1'b1;
      if (count_room)
        frames_room <= frames_room + 1'b1;
      if (count_bad)
        frames_bad <= frames_bad + 1'b1;
    end
  end

  // a refusal that finds the transmit queue full is counted but not answered
  logic unused;
  assign unused = &{1'b0, refusal_ready};

endmodule
