`timescale 1ns / 1ps

module lane_issue_tb;
  import ermine_pkg::*;
  import lookup_pkg::*;

  logic          clock = 0;
  logic          reset = 1;
  logic          entry_valid = 0;
  lane_entry_t   entry = '0;
  logic          entry_ready;
  logic          entry_stream_drained = 0;
  logic          accept = 1;
  logic          issue_valid;
  issue_kind_t   issue_kind;
  logic [8:0]    issue_sequence;
  descriptor_t   issue_descriptor;

  lane_issue dut (.*);

  always #6.667 clock = !clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  typedef struct packed {
    issue_kind_t kind;
    logic [8:0]  sequence_number;
    descriptor_t descriptor;
  } expected_issue_t;

  expected_issue_t expected [$];
  int              issues = 0;
  int              stalls = 0;
  logic [8:0]      next_sequence = 0;

  always @(posedge clock) begin
    if (!reset && entry_valid && entry_ready) begin
      for (int i = entry.gap_count; i > 0; i--)
        expected.push_back({ISSUE_ERROR, 9'(entry.sequence_number - 9'(i)), descriptor_t'('0)});
      case (entry.kind)
        ENTRY_DESCRIPTOR: expected.push_back({ISSUE_LOOKUP, entry.sequence_number, entry.descriptor});
        ENTRY_END:        expected.push_back({ISSUE_END, 9'd0, descriptor_t'('0)});
        default: ;
      endcase
    end

    if (!reset && entry_stream_drained)
      expected.push_back({ISSUE_END, 9'd0, descriptor_t'('0)});

    if (!reset && issue_valid && !accept)
      stalls++;

    // the first issue of a taken entry is checked in the same cycle, the rest as they come
    if (!reset && issue_valid && accept) begin
      if (expected.size() == 0 && !(entry_valid && entry_ready)) begin
        fail("issue without an entry");
      end else begin
        expected_issue_t want;
        expected_issue_t seen;
        want = expected[0];
        seen = {issue_kind, issue_sequence, want.kind == ISSUE_LOOKUP ? issue_descriptor : descriptor_t'('0)};
        if (issue_kind == ISSUE_END)
          seen.sequence_number = 9'd0;
        if (seen != want)
          fail($sformatf("issue %h expected %h", seen, want));
        void'(expected.pop_front());
      end
      issues++;
    end
  end

  initial begin
    repeat (4) @(posedge clock);
    #1 reset = 0;

    for (int i = 0; i < 20000; i++) begin
      @(negedge clock);
      entry_stream_drained = ($urandom_range(99) == 0) && !entry_valid;
      accept = $urandom_range(9) != 0;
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
    accept = 1;
    repeat (300) @(posedge clock);

    if (expected.size() != 0)
      fail($sformatf("%0d issues missing", expected.size()));
    $display("lane_issue_tb issues=%0d stalls=%0d errors=%0d", issues, stalls, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
