module rgmii_echo #(
  parameter int START_DELAY = 16,
  parameter int GAP_CYCLES = 12
) (
  input  logic       receive_clock,
  input  logic       receive_reset,
  input  logic [7:0] receive_byte,
  input  logic       receive_valid,
  input  logic       receive_error,

  input  logic       transmit_clock,
  input  logic       transmit_reset,
  output logic [7:0] transmit_byte,
  output logic       transmit_enable,
  output logic       transmit_error,

  output logic [15:0] frame_count,
  output logic [15:0] underrun_count
);

  localparam int DELAY_BITS = $clog2(START_DELAY + 1);
  localparam int GAP_BITS = $clog2(GAP_CYCLES + 1);

  // receive one byte behind, so the last byte of a frame can be marked
  logic [7:0] held_byte;
  logic       held_valid;
  logic       held_error;
  logic       dropping;
  logic       write_valid;
  logic [8:0] write_word;
  logic       write_ready;
  logic       write_open;

  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset) begin
      held_valid <= 1'b0;
      held_error <= 1'b0;
      dropping <= 1'b0;
      frame_count <= '0;
    end else begin
      held_valid <= receive_valid;
      held_error <= receive_valid && (receive_error || held_error);
      if (held_valid && !receive_valid)
        frame_count <= frame_count + 1'b1;

      // once a byte is refused the rest of its frame is dropped, so no fragment is sent later
      if (!receive_valid)
        dropping <= 1'b0;
      else if (write_valid && !write_ready)
        dropping <= 1'b1;
    end
  end

  always_ff @(posedge receive_clock)
    held_byte <= receive_byte;

  // a frame is cut short at its first receive error
  assign write_valid = held_valid && !held_error && !dropping;
  assign write_word = {!receive_valid || receive_error, held_byte};

  logic [8:0] read_word;
  logic       read_valid;
  logic       read_ready;
  logic       read_open;
  logic       writer_drained;

  crossing_fifo #(.WIDTH(9), .DEPTH_LOG2(6)) byte_crossing (
    .write_clock(receive_clock),
    .write_reset(receive_reset),
    .write_data(write_word),
    .write_valid,
    .write_ready,
    .write_open,
    .read_clock(transmit_clock),
    .read_reset(transmit_reset),
    .read_data(read_word),
    .read_valid,
    .read_ready,
    .read_open,
    .writer_drained
  );

  // transmit waits for some bytes before a frame, unless they queued up during the gap
  typedef enum logic [1:0] {WAIT, SEND, FLUSH} echo_state_t;

  echo_state_t          state;
  logic [DELAY_BITS-1:0] delay_count;
  logic [GAP_BITS-1:0]   gap_count;
  logic                  queued;

  assign read_ready = (state == SEND) || (state == FLUSH);

  always_ff @(posedge transmit_clock or posedge transmit_reset) begin
    if (transmit_reset) begin
      state <= WAIT;
      delay_count <= '0;
      gap_count <= '0;
      queued <= 1'b0;
      transmit_enable <= 1'b0;
      transmit_error <= 1'b0;
      transmit_byte <= '0;
      underrun_count <= '0;
    end else begin
      transmit_enable <= 1'b0;
      transmit_error <= 1'b0;

      case (state)
        WAIT: begin
          if (gap_count != 0) begin
            gap_count <= gap_count - 1'b1;
            if (read_valid)
              queued <= 1'b1;
          end else if (!read_valid) begin
            delay_count <= '0;
            queued <= 1'b0;
          end else if (queued || delay_count == DELAY_BITS'(START_DELAY)) begin
            state <= SEND;
            delay_count <= '0;
            queued <= 1'b0;
          end else begin
            delay_count <= delay_count + 1'b1;
          end
        end

        SEND: begin
          if (read_valid) begin
            transmit_enable <= 1'b1;
            transmit_byte <= read_word[7:0];
            if (read_word[8]) begin
              state <= WAIT;
              gap_count <= GAP_BITS'(GAP_CYCLES);
            end
          end else begin
            transmit_enable <= 1'b1;
            transmit_error <= 1'b1;
            underrun_count <= underrun_count + 1'b1;
            if (writer_drained)
              state <= WAIT;
            else
              state <= FLUSH;
            gap_count <= GAP_BITS'(GAP_CYCLES);
          end
        end

        default: begin
          if ((read_valid && read_word[8]) || writer_drained)
            state <= WAIT;
        end
      endcase
    end
  end

  logic unused;
  assign unused = &{1'b0, write_open, read_open};

endmodule
