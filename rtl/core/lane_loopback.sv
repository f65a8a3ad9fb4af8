module lane_loopback
  import ermine_pkg::*;
#(
  parameter int LATENCY = 80
) (
  input  logic            clock,
  input  logic            reset,
  input  logic [15:0]     default_tag,

  input  logic            entry_valid,
  input  lane_entry_t     entry,
  output logic            entry_ready,
  input  logic            entry_stream_drained,

  output logic            result_valid,
  output result_entry_t   result,
  input  logic            result_ready,
  output logic [15:0]     dropped_count
);

  localparam int DELAY_LOG2 = $clog2(LATENCY + 1);
  localparam int DELAY_DEPTH = 1 << DELAY_LOG2;
  localparam int FILL_BITS = $clog2(LATENCY + 1);
  localparam int WORD_WIDTH = $bits(result_entry_t) + 1;

  function automatic logic [15:0] echo_tag(input descriptor_t descriptor);
    return {10'b0, descriptor.port} ^ {4'b0, descriptor.vlan} ^
           descriptor.mac[47:32] ^ descriptor.mac[31:16] ^ descriptor.mac[15:0] ^
           descriptor.ipv4[31:16] ^ descriptor.ipv4[15:0];
  endfunction

  // gap expansion
  entry_kind_t   held_kind;
  logic [8:0]    held_sequence;
  descriptor_t   held_descriptor;
  logic          busy;
  logic [6:0]    errors_left;
  logic [8:0]    error_sequence;
  logic          end_pending;
  logic          take_entry;
  logic          issue_valid;
  result_entry_t issue;
  entry_kind_t   final_kind;
  logic [8:0]    final_sequence;
  descriptor_t   final_descriptor;
  logic          issue_final;

  assign take_entry = !busy && !end_pending && entry_valid;
  assign entry_ready = !busy && !end_pending;

  always_comb begin
    issue_valid = 1'b0;
    issue = '0;
    issue_final = 1'b0;
    if (busy)
      final_kind = held_kind;
    else
      final_kind = entry.kind;
    final_sequence = busy ? held_sequence : entry.sequence_number;
    final_descriptor = busy ? held_descriptor : entry.descriptor;

    if (busy) begin
      if (errors_left != 0) begin
        issue_valid = 1'b1;
        issue.sequence_number = error_sequence;
      end else begin
        issue_final = 1'b1;
      end
    end else if (end_pending) begin
      issue_valid = 1'b1;
      issue.end_marker = 1'b1;
    end else if (entry_valid) begin
      if (entry.gap_count != 0) begin
        issue_valid = 1'b1;
        issue.sequence_number = entry.sequence_number - 9'(entry.gap_count);
      end else begin
        issue_final = 1'b1;
      end
    end

    if (issue_valid && !issue.end_marker) begin
      issue.tag = default_tag;
      issue.source = SOURCE_ERROR;
    end

    if (issue_final) begin
      case (final_kind)
        ENTRY_DESCRIPTOR: begin
          issue_valid = 1'b1;
          issue.sequence_number = final_sequence;
          issue.tag = echo_tag(final_descriptor);
          issue.source = SOURCE_ECHO;
        end
        ENTRY_END: begin
          issue_valid = 1'b1;
          issue.end_marker = 1'b1;
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
      errors_left <= '0;
      error_sequence <= '0;
      end_pending <= 1'b0;
    end else begin
      if (entry_stream_drained)
        end_pending <= 1'b1;
      else if (!busy && end_pending)
        end_pending <= 1'b0;

      if (busy) begin
        if (errors_left != 0) begin
          errors_left <= errors_left - 1'b1;
          error_sequence <= error_sequence + 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end else if (take_entry && entry.gap_count != 0) begin
        busy <= 1'b1;
        errors_left <= entry.gap_count - 1'b1;
        error_sequence <= entry.sequence_number - 9'(entry.gap_count) + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (take_entry) begin
      held_kind <= entry.kind;
      held_sequence <= entry.sequence_number;
      held_descriptor <= entry.descriptor;
    end
  end

  // delay line
  logic [WORD_WIDTH-1:0] delay_memory [DELAY_DEPTH];
  logic [DELAY_LOG2-1:0] write_address;
  logic [DELAY_LOG2-1:0] read_address;
  logic [WORD_WIDTH-1:0] delayed;
  logic [FILL_BITS-1:0]  fill;

  // the read runs LATENCY - 1 entries behind the write, and the registered read adds the last cycle
  assign read_address = write_address + DELAY_LOG2'(DELAY_DEPTH + 1 - LATENCY);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_address <= '0;
      fill <= '0;
    end else begin
      write_address <= write_address + 1'b1;
      if (fill != FILL_BITS'(LATENCY))
        fill <= fill + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    delay_memory[write_address] <= {issue_valid, issue};
    delayed <= delay_memory[read_address];
  end

  // the memory holds old words after a reset, so nothing leaves until it has been filled once
  assign result_valid = delayed[WORD_WIDTH-1] && fill == FILL_BITS'(LATENCY);
  assign result = delayed[WORD_WIDTH-2:0];

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      dropped_count <= '0;
    else if (result_valid && !result_ready && dropped_count != '1)
      dropped_count <= dropped_count + 1'b1;
  end

endmodule
