`timescale 1ns/1ps

module error_count_tb;

  localparam int EVENTS = 12;

  logic                    clock = 1'b0;
  logic                    reset = 1'b1;
  logic [EVENTS-1:0]       corrected = '0;
  logic [EVENTS-1:0]       uncorrectable = '0;
  logic [EVENTS-1:0][15:0] address = '0;
  logic                    count_write = 1'b0;
  logic [31:0]             count_value = '0;
  logic [15:0]             corrected_count;
  logic [15:0]             uncorrectable_count;
  logic [15:0]             last_address;
  logic                    last_uncorrectable;

  always #6.667 clock = !clock;

  lookup_error_log #(.EVENTS(EVENTS)) log (.*);

  int errors = 0;
  int plant = 0;

  // a count write while every cycle brings one corrected and two uncorrectable events: the written value is
  // kept, and counting goes on from it in the next cycle
  task automatic write_during_events(input logic [31:0] value);
    logic [31:0] expected;
    logic [15:0] before_corrected;
    logic [15:0] before_uncorrectable;
    @(negedge clock);
    count_write = 1'b1;
    count_value = value;
    @(negedge clock);
    count_write = 1'b0;
    expected = plant == 1 ? value + 32'd1 : value;
    if ({uncorrectable_count, corrected_count} != expected) begin
      errors++;
      $display("error_count_tb: ERROR count %h after a write of %h, expected %h", {uncorrectable_count, corrected_count},
               value, expected);
    end
    before_corrected = corrected_count;
    before_uncorrectable = uncorrectable_count;
    @(negedge clock);
    if (corrected_count != before_corrected + 16'd1 || uncorrectable_count != before_uncorrectable + 16'd2) begin
      errors++;
      $display("error_count_tb: ERROR counts %h %h a cycle after the write", corrected_count, uncorrectable_count);
    end
  endtask

  initial begin
    void'($value$plusargs("plant=%d", plant));
    repeat (3) @(negedge clock);
    reset = 1'b0;
    corrected[3] = 1'b1;
    uncorrectable[5] = 1'b1;
    uncorrectable[9] = 1'b1;
    repeat (10) @(negedge clock);
    write_during_events(32'h0000_0000);
    repeat (7) @(negedge clock);
    write_during_events(32'hFFFE_1234);
    corrected = '0;
    uncorrectable = '0;
    repeat (5) @(negedge clock);
    $display("error_count_tb: %0d errors", errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
