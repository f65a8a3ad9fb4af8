module update_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 6
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0]    memory [1 << DEPTH_LOG2];
  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clock) begin
    if (write && !full)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write && !full)
        write_pointer <= write_pointer + 1'b1;
      if (read && !empty)
        read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
