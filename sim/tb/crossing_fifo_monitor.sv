`timescale 1ns/1ps

// bound into every crossing_fifo instance of the Verilator build
module crossing_fifo_monitor #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 5
) (
  input logic             write_clock,
  input logic             write_reset,
  input logic [WIDTH-1:0] write_data,
  input logic             write_valid,
  input logic             write_ready,
  input logic             write_open,
  input logic             read_clock,
  input logic             read_reset,
  input logic [WIDTH-1:0] read_data,
  input logic             read_valid,
  input logic             read_ready,
  input logic             read_open,
  input logic             writer_drained
);

  localparam int MESSAGE_LIMIT = 10;
  localparam int CLOSE_CYCLES = 6;

  int errors = 0;
  int writes = 0;
  int reads = 0;
  int reopens = 0;
  int first_cycle_writes = 0;
  bit port_was_closed = 1'b0;
  logic [WIDTH-1:0] contents [$];
  bit discarding = 1'b0;
  bit seen_closed = 1'b0;
  int reader_reset_cycles = 0;

  function automatic void report_error(input string message);
    errors = errors + 1;
    link_model_pkg::monitor_errors = link_model_pkg::monitor_errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $display("%0.3f ns %m: ERROR %s", $realtime, message);
  endfunction

  // after a reader reset, writes count again once the port has closed and opened
  always @(posedge write_clock) begin
    if (discarding && seen_closed && write_open && !read_reset)
      discarding = 1'b0;

    if (write_reset) begin
      if (write_valid && write_ready)
        report_error("write accepted while the writer is in reset");
      if (write_ready)
        report_error("write port ready while the writer is in reset");
    end else begin
      if (port_was_closed && write_ready) begin
        reopens = reopens + 1;
        if (write_valid)
          first_cycle_writes = first_cycle_writes + 1;
        port_was_closed = 1'b0;
      end
      if (write_valid && write_ready) begin
        writes = writes + 1;
        if (!discarding)
          contents.push_back(write_data);
        else if (reader_reset_cycles > CLOSE_CYCLES)
          report_error("write accepted while the reader is in reset");
      end
    end
    if (write_reset || !write_open)
      port_was_closed = 1'b1;

    if (read_reset)
      reader_reset_cycles = reader_reset_cycles + 1;
    else
      reader_reset_cycles = 0;
    if (discarding && !write_open)
      seen_closed = 1'b1;
  end

  // a reader reset discards every entry, including writes that land before the write port closes
  always @(posedge read_reset) begin
    contents.delete();
    discarding = 1'b1;
    seen_closed = 1'b0;
  end

  // read port
  always @(posedge read_clock) begin
    if (read_reset) begin
      if (read_valid && read_ready)
        report_error("read accepted while the reader is in reset");
    end else if (read_valid && read_ready) begin
      reads = reads + 1;
      if (contents.size() == 0)
        report_error($sformatf("read of %h with nothing written", read_data));
      else begin
        if (read_data != contents[0])
          report_error($sformatf("read %h, written %h", read_data, contents[0]));
        void'(contents.pop_front());
      end
    end
    if (writer_drained && contents.size() != 0 && !read_reset)
      report_error($sformatf("writer_drained with %0d entries unread", contents.size()));
  end

  final
    $display("%m: %0d writes, %0d reads, port opened %0d times after closing, %0d of them with a write in the first cycle, %0d errors",
             writes, reads, reopens, first_cycle_writes, errors);

endmodule
