`timescale 1ns / 1ps

module lane_loopback_tb;
  import ermine_pkg::*;

  localparam int LATENCY = 80;

  logic          clock = 0;
  logic          reset = 1;
  logic [15:0]   default_tag = 16'h1234;
  logic          entry_valid = 0;
  lane_entry_t   entry = '0;
  logic          entry_ready;
  logic          entry_stream_drained = 0;
  logic          result_valid;
  result_entry_t result;
  logic          result_ready = 1;
  logic [15:0]   dropped_count;

  lane_loopback #(.LATENCY(LATENCY)) dut (.*);

  always #6.667 clock = !clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  function automatic logic [15:0] echo(descriptor_t d);
    logic [15:0] tag;
    tag = {10'b0, d.port};
    tag ^= {4'b0, d.vlan};
    for (int i = 0; i < 3; i++)
      tag ^= d.mac[16*i +: 16];
    for (int i = 0; i < 2; i++)
      tag ^= d.ipv4[16*i +: 16];
    return tag;
  endfunction

  result_entry_t expected [$];
  longint        due [$];
  longint        cycle = 0;
  int            results = 0;
  int            dropped = 0;
  int            exact_latency_checks = 0;
  logic [8:0]    next_sequence = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (!reset && entry_valid && entry_ready) begin
      result_entry_t item;
      for (int i = entry.gap_count; i > 0; i--) begin
        item = '{end_marker: 0, sequence_number: entry.sequence_number - 9'(i), tag: default_tag, source: SOURCE_ERROR};
        expected.push_back(item);
        due.push_back(i == entry.gap_count ? cycle + LATENCY : -1);
      end
      case (entry.kind)
        ENTRY_DESCRIPTOR: begin
          item = '{end_marker: 0, sequence_number: entry.sequence_number, tag: echo(entry.descriptor), source: SOURCE_ECHO};
          expected.push_back(item);
          due.push_back(entry.gap_count == 0 ? cycle + LATENCY : -1);
        end
        ENTRY_END: begin
          expected.push_back('{end_marker: 1, sequence_number: 0, tag: 0, source: 0});
          due.push_back(entry.gap_count == 0 ? cycle + LATENCY : -1);
        end
        default: ;
      endcase
    end

    if (!reset && entry_stream_drained) begin
      expected.push_back('{end_marker: 1, sequence_number: 0, tag: 0, source: 0});
      due.push_back(-1);
    end

    if (!reset && result_valid) begin
      if (expected.size() == 0) begin
        fail("result without an entry");
      end else begin
        if (result != expected[0])
          fail($sformatf("result %h expected %h", result, expected[0]));
        if (due[0] >= 0) begin
          exact_latency_checks++;
          if (due[0] != cycle)
            fail($sformatf("latency %0d", cycle - due[0] + LATENCY));
        end
        void'(expected.pop_front());
        void'(due.pop_front());
      end
      if (result_ready)
        results++;
      else
        dropped++;
    end
  end

  initial begin
    repeat (4) @(posedge clock);
    #1 reset = 0;

    for (int i = 0; i < 20000; i++) begin
      @(negedge clock);
      entry_stream_drained = ($urandom_range(99) == 0) && !entry_valid;
      result_ready = $urandom_range(99) != 0;
      if (!entry_valid || entry_ready) begin
        entry_valid = $urandom_range(99) < 85;
        entry.descriptor = {$urandom, $urandom, $urandom, $urandom};
        entry.gap_count = ($urandom_range(19) == 0) ? 7'($urandom_range(125, 1)) :
                          ($urandom_range(4) == 0) ? 7'($urandom_range(3, 1)) : 7'd0;
        case ($urandom_range(19))
          0: entry.kind = ENTRY_END;
          1, 2: entry.kind = entry.gap_count != 0 ? ENTRY_GAP : ENTRY_DESCRIPTOR;
          default: entry.kind = ENTRY_DESCRIPTOR;
        endcase
        next_sequence += 9'(entry.gap_count);
        entry.sequence_number = next_sequence;
        if (entry.kind == ENTRY_DESCRIPTOR)
          next_sequence++;
      end
    end
    @(negedge clock);
    entry_valid = 0;
    repeat (LATENCY + 200) @(posedge clock);

    if (expected.size() != 0)
      fail($sformatf("%0d results missing", expected.size()));
    if (dropped_count != 16'(dropped))
      fail($sformatf("dropped_count %0d, %0d dropped", dropped_count, dropped));
    $display("lane_loopback_tb results=%0d dropped=%0d exact_latency_checks=%0d errors=%0d",
             results, dropped, exact_latency_checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
