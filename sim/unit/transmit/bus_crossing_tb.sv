`timescale 1ns / 1ps

module bus_crossing_tb;

  logic        source_clock = 0;
  logic [15:0] source_data = 16'h0000;
  logic        destination_clock = 0;
  logic        destination_reset = 1;
  logic [15:0] destination_data;

  bus_crossing #(.WIDTH(16)) dut (.*);

  always #6.667 source_clock = !source_clock;
  always #3.331 destination_clock = !destination_clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  // every value the source has held, so a torn mix of two values is caught
  bit      seen [logic [15:0]];
  realtime changed_at = 0;
  realtime released_at = 0;
  int      updates = 0;
  realtime worst_delay = 0;
  bit      converged = 1;

  always @(posedge destination_clock) begin
    if (!destination_reset) begin
      if (!seen.exists(destination_data))
        fail($sformatf("value %h was never at the source", destination_data));
      if (destination_data == source_data && !converged) begin
        converged = 1;
        if ($realtime - changed_at > worst_delay)
          worst_delay = $realtime - changed_at;
      end
      if (destination_data != source_data && $realtime - changed_at > 200 && $realtime - released_at > 200)
        fail($sformatf("destination %h, source %h for %0.0f ns", destination_data, source_data,
                       $realtime - changed_at));
    end
  end

  initial begin
    seen[16'h0000] = 1;
    repeat (3) @(posedge destination_clock);
    #0.1 destination_reset = 0;

    for (int i = 0; i < 2000; i++) begin
      repeat ($urandom_range(40, 1)) @(posedge source_clock);
      #0.1;
      if ($urandom_range(9) == 0) begin
        destination_reset = 1;
        repeat ($urandom_range(5, 1)) @(posedge destination_clock);
        #0.1 destination_reset = 0;
        released_at = $realtime;
      end else begin
        source_data = 16'($urandom);
        seen[source_data] = 1;
        changed_at = $realtime;
        converged = 0;
        updates++;
      end
    end

    $display("bus_crossing_tb updates=%0d worst_delay=%0.1fns errors=%0d", updates, worst_delay, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
