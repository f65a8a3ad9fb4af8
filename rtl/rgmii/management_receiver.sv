module management_receiver
  import update_pkg::*;
(
  input  logic            receive_clock,
  input  logic            receive_reset,
  input  logic [7:0]      receive_byte,
  input  logic            receive_valid,
  input  logic            receive_error,

  input  logic            core_clock,
  input  logic            core_reset,
  output logic            command_valid,
  output update_command_t command,
  input  logic            command_ready,

  output logic [15:0]     frame_count,
  output logic [15:0]     accepted_count,
  output logic [15:0]     fcs_error_count,
  output logic [15:0]     rejected_count,
  output logic [15:0]     expected_sequence
);

  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int COMMAND_BITS = $bits(update_command_t);
  localparam int RING_LOG2 = 6;
  localparam int RING_DEPTH = 1 << RING_LOG2;
  localparam int CROSSING_LOG2 = 4;

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ (CRC_POLYNOMIAL & {32{next[0] ^ data[i]}});
    return next;
  endfunction

  // input register
  logic [7:0] data;
  logic       data_valid;
  logic       data_error;

  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
    end else begin
      data_valid <= receive_valid;
      data_error <= receive_valid && receive_error;
    end
  end

  always_ff @(posedge receive_clock)
    data <= receive_byte;

  // the staging ring is part of the command path, so it is cleared by the core reset and keeps its
  // committed commands through a receive reset until the crossing opens again
  logic ring_reset;

  reset_synchronizer ring_reset_synchronizer (
    .clock(receive_clock),
    .reset_in(core_reset),
    .reset_out(ring_reset)
  );

  // the frame receiver sees the ring reset through a synchronizer, because its assertion is asynchronous
  logic ring_open;
  logic ring_usable;

  always_ff @(posedge receive_clock or posedge ring_reset) begin
    if (ring_reset)
      ring_open <= 1'b0;
    else
      ring_open <= 1'b1;
  end

  synchronizer ring_open_crossing (
    .clock(receive_clock),
    .reset(receive_reset),
    .data_in(ring_open),
    .data_out(ring_usable)
  );

  logic [RING_LOG2:0] write_pointer;
  logic [RING_LOG2:0] commit_pointer;
  logic [RING_LOG2:0] drain_pointer;
  logic [RING_LOG2:0] free_slots;
  logic               drain_valid;
  logic               drain_ready;
  logic               accept;

  // frame receiver
  typedef enum logic [1:0] {HUNT, FRAME, DISCARD} frame_state_t;

  frame_state_t     state;
  logic [10:0]      byte_count;
  logic [31:0]      crc;
  logic             error_seen;
  logic             type_high;
  logic             management;
  logic [7:0]       sequence_high;
  logic             sequence_good;
  logic             kind_good;
  logic             admitted;
  logic             long_body;
  logic [6:0]       last_index;
  logic             collecting;
  logic             body_complete;
  logic [2:0]       tail_count;
  logic [3:0]       position;
  logic [6:0]       command_index;
  logic [11:0][7:0] command_bytes;
  logic             command_complete;
  logic             path_lost;
  logic             ending;
  logic             crc_good;
  logic             length_good;
  logic             count_byte;
  logic             count_in_range;
  logic             room_now;

  assign count_byte = state == FRAME && data_valid && byte_count == 11'd17;
  assign count_in_range = data != 8'd0 && data <= 8'd64;
  assign room_now = ring_usable && data <= 8'(free_slots);

  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset) begin
      state <= HUNT;
      byte_count <= '0;
      crc <= '1;
      error_seen <= 1'b0;
      type_high <= 1'b0;
      management <= 1'b0;
      sequence_high <= '0;
      sequence_good <= 1'b0;
      kind_good <= 1'b0;
      admitted <= 1'b0;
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
      frame_count <= '0;
    end else begin
      ending <= 1'b0;
      command_complete <= 1'b0;

      case (state)
        HUNT: begin
          if (data_valid) begin
            if (!data_error && data == 8'hD5) begin
              state <= FRAME;
              byte_count <= '0;
              crc <= '1;
              error_seen <= 1'b0;
              management <= 1'b0;
              admitted <= 1'b0;
              collecting <= 1'b0;
              body_complete <= 1'b0;
              frame_count <= frame_count + 1'b1;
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
              11'd15: sequence_good <= {sequence_high, data} == expected_sequence;
              11'd16: kind_good <= data == 8'd0;
              11'd17: begin
                admitted <= kind_good && count_in_range && sequence_good && room_now;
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

  always_ff @(posedge receive_clock) begin
    if (state == FRAME && data_valid && collecting)
      command_bytes <= {command_bytes[10:0], data};
  end

  // a core reset from the count byte on loses the frame
  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset)
      path_lost <= 1'b0;
    else if (count_byte)
      path_lost <= 1'b0;
    else if (!ring_usable)
      path_lost <= 1'b1;
  end

  // acceptance
  logic frame_intact;

  assign frame_intact = crc_good && !error_seen;
  assign accept = ending && frame_intact && length_good && admitted && !path_lost && ring_usable;

  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset) begin
      accepted_count <= '0;
      fcs_error_count <= '0;
      rejected_count <= '0;
      expected_sequence <= '0;
    end else if (ending) begin
      if (!frame_intact) begin
        fcs_error_count <= fcs_error_count + 1'b1;
      end else if (accept) begin
        accepted_count <= accepted_count + 1'b1;
        expected_sequence <= expected_sequence + 1'b1;
      end else begin
        rejected_count <= rejected_count + 1'b1;
      end
    end
  end

  // decode and stage
  update_command_t decoded;

  management_receiver_decode decode (
    .command_bytes,
    .command(decoded)
  );

  logic [COMMAND_BITS-1:0] ring [RING_DEPTH];
  logic [COMMAND_BITS-1:0] drain_word;

  always_ff @(posedge receive_clock) begin
    if (command_complete)
      ring[write_pointer[RING_LOG2-1:0]] <= decoded;
  end

  assign drain_word = ring[drain_pointer[RING_LOG2-1:0]];

  // the ring does not take the receive reset, so its write address is never reset and the commit reaches it
  // through a synchronizer. The address is loaded at every count byte and holds the end of a frame until
  // its commit has arrived.
  logic commit_pulse;
  logic commit_now;

  always_ff @(posedge receive_clock) begin
    if (count_byte)
      write_pointer <= commit_pointer;
    else if (command_complete)
      write_pointer <= write_pointer + 1'b1;
  end

  always_ff @(posedge receive_clock or posedge receive_reset) begin
    if (receive_reset)
      commit_pulse <= 1'b0;
    else
      commit_pulse <= accept;
  end

  synchronizer commit_crossing (
    .clock(receive_clock),
    .reset(ring_reset),
    .data_in(commit_pulse),
    .data_out(commit_now)
  );

  // only the ring is counted as room, so a batch can be refused while the crossing and the engine's fifo
  // still have space. The free count lags the commit by a few cycles, which is safe because a count byte
  // comes at least 17 cycles after the end of the previous frame and draining only adds room.
  assign drain_valid = drain_pointer != commit_pointer;

  always_ff @(posedge receive_clock or posedge ring_reset) begin
    if (ring_reset) begin
      commit_pointer <= '0;
      drain_pointer <= '0;
      free_slots <= (RING_LOG2 + 1)'(RING_DEPTH);
    end else begin
      if (commit_now)
        commit_pointer <= write_pointer;
      if (drain_valid && drain_ready)
        drain_pointer <= drain_pointer + 1'b1;
      free_slots <= (RING_LOG2 + 1)'(RING_DEPTH) - (commit_pointer - drain_pointer);
    end
  end

  // crossing into the core domain
  logic [COMMAND_BITS-1:0] command_word;
  logic                    write_open;
  logic                    read_open;
  logic                    writer_drained;

  crossing_fifo #(.WIDTH(COMMAND_BITS), .DEPTH_LOG2(CROSSING_LOG2)) command_crossing (
    .write_clock(receive_clock),
    .write_reset(receive_reset),
    .write_data(drain_word),
    .write_valid(drain_valid),
    .write_ready(drain_ready),
    .write_open,
    .read_clock(core_clock),
    .read_reset(core_reset),
    .read_data(command_word),
    .read_valid(command_valid),
    .read_ready(command_ready),
    .read_open,
    .writer_drained
  );

  assign command = update_command_t'(command_word);

  logic unused;
  assign unused = &{1'b0, write_open, read_open, writer_drained};

endmodule
