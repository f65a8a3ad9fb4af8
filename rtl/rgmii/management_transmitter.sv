module management_transmitter
  import endpoint_pkg::*;
(
  input  logic         transmit_clock,
  input  logic         transmit_reset,

  input  logic         refusal_valid,
  input  refusal_t     refusal,
  output logic         refusal_ready,

  input  logic         answer_valid,
  input  answer_word_t answer_word,
  output logic         answer_ready,

  output logic [7:0]   transmit_byte,
  output logic         transmit_enable,
  output logic         transmit_error
);

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam int GAP_CYCLES = 12;
  localparam int MINIMUM_BYTES = 60;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (CRC_POLYNOMIAL & {32{next[0] ^ value[i]}});
    return next;
  endfunction

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} transmit_state_t;

  transmit_state_t state;
  logic            from_answer;
  refusal_t        held;
  logic [2:0]      refusal_index;
  logic [31:0]     word;
  logic            word_last;
  logic [1:0]      byte_index;
  logic [10:0]     frame_bytes;
  logic [3:0]      count;
  logic [31:0]     crc;
  logic [7:0]      next_byte;
  logic            word_end;
  logic            type_byte;
  logic            type_high;
  logic            type_low;
  logic            minimum_next;
  logic            minimum_reached;
  logic            underrun;
  logic            start_refusal;
  logic            start_answer;
  logic [31:0]     refusal_word;
  logic            refusal_last;

  // refusal answers, built here from the event
  always_comb begin
    refusal_last = 1'b0;
    case (refusal_index)
      3'd0: refusal_word = held.source[47:16];
      3'd1: refusal_word = {held.source[15:0], held.destination[47:32]};
      3'd2: refusal_word = held.destination[31:0];
      3'd3: refusal_word = {held.expected, KIND_ANSWER, 5'd0, held.outcome};
      default: begin
        refusal_word = {held.frame_sequence, 16'd0};
        refusal_last = 1'b1;
      end
    endcase
  end

  // the head of the answer queue is moved into a register of its own, so that no path runs from the
  // block ram output through this state machine and back to the queue's read enable
  answer_word_t next_word;
  logic         next_valid;
  logic         next_take;

  assign answer_ready = !next_valid;

  always_ff @(posedge transmit_clock or posedge transmit_reset) begin
    if (transmit_reset)
      next_valid <= 1'b0;
    else if (answer_valid && answer_ready)
      next_valid <= 1'b1;
    else if (next_take)
      next_valid <= 1'b0;
  end

  always_ff @(posedge transmit_clock) begin
    if (answer_valid && answer_ready)
      next_word <= answer_word;
  end

  assign start_refusal = state == IDLE && count == '0 && refusal_valid;
  assign start_answer = state == IDLE && count == '0 && !refusal_valid && next_valid && next_word.first;
  assign refusal_ready = start_refusal;

  // the EtherType follows the two addresses and is not part of the words
  assign type_byte = type_high || type_low;
  assign word_end = state == DATA && !type_byte && byte_index == 2'd3;
  assign underrun = word_end && !word_last && from_answer && !next_valid;

  // words that are not the start of a frame are the rest of one cut short, and are dropped
  always_comb begin
    next_take = 1'b0;
    if (state == IDLE && next_valid && !next_word.first)
      next_take = 1'b1;
    if (state == PREAMBLE && count == 4'd7 && from_answer)
      next_take = 1'b1;
    if (word_end && !word_last && from_answer)
      next_take = 1'b1;
  end

  always_comb begin
    case (state)
      PREAMBLE: next_byte = count == 4'd7 ? 8'hD5 : 8'h55;
      DATA: next_byte = type_high ? ETHERTYPE[15:8] : type_low ? ETHERTYPE[7:0] : word[31:24];
      FCS: next_byte = ~crc[7:0];
      default: next_byte = 8'h00;
    endcase
  end

  always_ff @(posedge transmit_clock or posedge transmit_reset) begin
    if (transmit_reset) begin
      state <= IDLE;
      from_answer <= 1'b0;
      refusal_index <= '0;
      word <= '0;
      word_last <= 1'b0;
      byte_index <= '0;
      frame_bytes <= '0;
      count <= '0;
      crc <= '1;
      transmit_byte <= '0;
      transmit_enable <= 1'b0;
      transmit_error <= 1'b0;
    end else begin
      transmit_byte <= next_byte;
      transmit_enable <= state == PREAMBLE || state == DATA || state == PAD || state == FCS;
      transmit_error <= 1'b0;

      case (state)
        IDLE: begin
          if (count != '0)
            count <= count - 1'b1;
          if (start_refusal || start_answer) begin
            state <= PREAMBLE;
            from_answer <= start_answer;
            count <= '0;
          end
        end

        PREAMBLE: begin
          count <= count + 1'b1;
          if (count == 4'd7) begin
            state <= DATA;
            frame_bytes <= '0;
            byte_index <= '0;
            crc <= '1;
            if (from_answer) begin
              word <= next_word.data;
              word_last <= next_word.last;
            end else begin
              word <= refusal_word;
              word_last <= 1'b0;
              refusal_index <= 3'd1;
            end
          end
        end

        DATA: begin
          frame_bytes <= frame_bytes + 1'b1;
          crc <= crc_step(crc, next_byte);
          if (!type_byte) begin
            byte_index <= byte_index + 1'b1;
            word <= word << 8;
          end
          if (underrun) begin
            // the last byte goes out with TX_ER, so the frame is received as bad
            state <= GAP;
            transmit_error <= 1'b1;
            count <= 4'(GAP_CYCLES);
          end else if (word_end) begin
            if (word_last) begin
              if (!minimum_reached && !minimum_next)
                state <= PAD;
              else
                state <= FCS;
              count <= '0;
            end else if (from_answer) begin
              word <= next_word.data;
              word_last <= next_word.last;
            end else begin
              word <= refusal_word;
              word_last <= refusal_last;
              refusal_index <= refusal_index + 1'b1;
            end
          end
        end

        PAD: begin
          frame_bytes <= frame_bytes + 1'b1;
          crc <= crc_step(crc, next_byte);
          if (minimum_next)
            state <= FCS;
        end

        FCS: begin
          crc <= crc >> 8;
          count <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP;
            count <= 4'(GAP_CYCLES - 1);
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (start_refusal)
        refusal_index <= '0;
    end
  end

  always_ff @(posedge transmit_clock) begin
    if (start_refusal)
      held <= refusal;
  end

  // positions in the frame, one cycle ahead
  always_ff @(posedge transmit_clock) begin
    if (state != DATA && state != PAD) begin
      type_high <= 1'b0;
      type_low <= 1'b0;
      minimum_next <= 1'b0;
      minimum_reached <= 1'b0;
    end else begin
      type_high <= state == DATA && frame_bytes == 11'd11;
      type_low <= type_high;
      minimum_next <= frame_bytes == 11'(MINIMUM_BYTES - 2);
      minimum_reached <= minimum_reached || minimum_next;
    end
  end

endmodule
