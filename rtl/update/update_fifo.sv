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

  logic [DEPTH_LOG2:0] write_next;
  logic [DEPTH_LOG2:0] read_next;
  logic                empty_next;

  assign write_next = write && !full ? write_pointer + 1'b1 : write_pointer;
  assign read_next = read && !empty ? read_pointer + 1'b1 : read_pointer;
  assign empty_next = write_next == read_next;
  assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];

  always_ff @(posedge clock) begin
    if (write && !full)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_next;
      empty <= empty_next;
      full <= write_next == {~read_next[DEPTH_LOG2], read_next[DEPTH_LOG2-1:0]};
    end
  end

endmodule
