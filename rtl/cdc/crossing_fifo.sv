module crossing_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 5,
  parameter int SETTLE_CYCLES = 8
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,
  output logic             write_open,

  input  logic             read_clock,
  input  logic             read_reset,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready,
  output logic             read_open,
  output logic             writer_drained
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // the next gray code without a pass through binary: with even parity bit 0 flips, otherwise the bit left
  // of the lowest one, or the top bit itself at the wrap
  function automatic logic [POINTER_BITS-1:0] gray_step(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] flip;
    flip = '0;
    if (!(^gray)) begin
      flip[0] = 1'b1;
    end else begin
      for (int i = 1; i < POINTER_BITS; i++)
        flip[i] = gray[i - 1] && (gray & POINTER_BITS'((1 << (i - 1)) - 1)) == '0;
      flip[POINTER_BITS-1] = flip[POINTER_BITS-1] || (gray & POINTER_BITS'((1 << (POINTER_BITS - 1)) - 1)) == '0;
    end
    return gray ^ flip;
  endfunction

  // slots are taken in the gray order of the pointer's low bits, so that the write address needs one gate
  // level on the gray pointer instead of a chain back to binary; both ports use the same order
  function automatic logic [DEPTH_LOG2-1:0] slot(input logic [POINTER_BITS-1:0] gray);
    return gray[DEPTH_LOG2-1:0] ^ (DEPTH_LOG2'(gray[POINTER_BITS-1]) << (DEPTH_LOG2 - 1));
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic                    write_pending;
  logic                    clear_done;
  logic [DEPTH_LOG2-1:0]   write_address;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_at_writer;
  logic                    clear_command_at_writer;
  logic                    reader_open_at_writer;
  logic                    full;

  // read side
  logic                    clear_command;
  logic                    reader_open;
  logic                    draining;
  logic                    releasing;
  logic [SETTLE_BITS-1:0]  settle_count;
  logic                    output_valid;
  logic                    fetch;
  logic                    empty;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_at_reader;
  logic                    write_pending_at_reader;
  logic                    clear_done_at_reader;

  synchronizer #(.WIDTH(2)) write_side_levels (
    .clock(write_clock),
    .reset(write_reset),
    .data_in({clear_command, reader_open}),
    .data_out({clear_command_at_writer, reader_open_at_writer})
  );

  // the pointer copies are never reset, since a cleared copy would let the writer overwrite unread slots
  synchronizer #(.WIDTH(POINTER_BITS)) read_pointer_crossing (
    .clock(write_clock),
    .reset(1'b0),
    .data_in(read_gray),
    .data_out(read_gray_at_writer)
  );

  synchronizer #(.WIDTH(2)) read_side_levels (
    .clock(read_clock),
    .reset(read_reset),
    .data_in({write_pending, clear_done}),
    .data_out({write_pending_at_reader, clear_done_at_reader})
  );

  synchronizer #(.WIDTH(POINTER_BITS)) write_pointer_crossing (
    .clock(read_clock),
    .reset(1'b0),
    .data_in(write_gray),
    .data_out(write_gray_at_reader)
  );

  // write port
  assign write_open = reader_open_at_writer && !write_pending && !clear_command_at_writer && !clear_done;
  assign write_address = slot(write_gray);
  assign full = (write_gray ==
                 {~read_gray_at_writer[POINTER_BITS-1:POINTER_BITS-2], read_gray_at_writer[POINTER_BITS-3:0]});
  assign write_ready = write_open && !full;

  always_ff @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      write_pending <= 1'b1;
      clear_done <= 1'b0;
    end else if (clear_command_at_writer) begin
      write_pending <= 1'b0;
      clear_done <= 1'b1;
    end else begin
      clear_done <= 1'b0;
    end
  end

  // the write reset is asserted asynchronously and closes the port at once, so an accept near that
  // edge can resolve either way in each flop it reaches. The pointer is therefore kept only in Gray code,
  // where an accept flips a single bit, and the slot under it is written in every cycle it is free, so a
  // counted entry always holds the data that was offered with it.
  always_ff @(posedge write_clock) begin
    if (clear_command_at_writer)
      write_gray <= '0;
    else if (write_valid && write_ready)
      write_gray <= gray_step(write_gray);
  end

  always_ff @(posedge write_clock) begin
    if (!full)
      memory[write_address] <= write_data;
  end

  // read port
  assign empty = read_gray == write_gray_at_reader;
  assign fetch = (reader_open || draining) && !empty && (!output_valid || read_ready);
  assign read_valid = output_valid;
  assign read_open = reader_open && !write_pending_at_reader;

  always_ff @(posedge read_clock) begin
    if (fetch)
      read_data <= memory[slot(read_gray)];
  end

  always_ff @(posedge read_clock) begin
    if (clear_command) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge read_clock or posedge read_reset) begin
    if (read_reset)
      output_valid <= 1'b0;
    else if (clear_command)
      output_valid <= 1'b0;
    else if (fetch)
      output_valid <= 1'b1;
    else if (read_ready)
      output_valid <= 1'b0;
  end

  // reset handshake
  always_ff @(posedge read_clock or posedge read_reset) begin
    if (read_reset) begin
      clear_command <= 1'b1;
      reader_open <= 1'b0;
      draining <= 1'b0;
      releasing <= 1'b0;
      settle_count <= '0;
      writer_drained <= 1'b0;
    end else begin
      writer_drained <= 1'b0;

      if (reader_open && write_pending_at_reader) begin
        reader_open <= 1'b0;
        draining <= 1'b1;
        settle_count <= SETTLE_BITS'(SETTLE_CYCLES);
      end

      // wait for the last write pointer step to arrive before judging the drain
      if (draining) begin
        if (settle_count != 0) begin
          settle_count <= settle_count - 1'b1;
        end else if (empty && !output_valid) begin
          draining <= 1'b0;
          clear_command <= 1'b1;
          writer_drained <= 1'b1;
        end
      end

      if (clear_command && clear_done_at_reader) begin
        clear_command <= 1'b0;
        releasing <= 1'b1;
      end

      if (releasing && !clear_done_at_reader) begin
        releasing <= 1'b0;
        reader_open <= 1'b1;
      end
    end
  end

endmodule
