module lane_issue
  import ermine_pkg::*;
  import lookup_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        entry_valid,
  input  lane_entry_t entry,
  output logic        entry_ready,
  input  logic        entry_stream_drained,

  input  logic        accept,
  output logic        issue_valid,
  output issue_kind_t issue_kind,
  output logic [8:0]  issue_sequence,
  output descriptor_t issue_descriptor
);

  // gap expansion
  entry_kind_t held_kind;
  logic [8:0]  held_sequence;
  descriptor_t held_descriptor;
  logic        busy;
  logic [6:0]  errors_left;
  logic [8:0]  error_sequence;
  logic        end_pending;
  logic        take_entry;
  logic        issue_final;
  entry_kind_t final_kind;

  assign entry_ready = accept && !busy && !end_pending;
  assign take_entry = entry_ready && entry_valid;
  assign final_kind = entry_kind_t'(busy ? held_kind : entry.kind);
  assign issue_descriptor = busy ? held_descriptor : entry.descriptor;

  always_comb begin
    issue_valid = 1'b0;
    issue_kind = ISSUE_ERROR;
    issue_sequence = busy ? held_sequence : entry.sequence_number;
    issue_final = 1'b0;

    if (busy) begin
      if (errors_left != 0) begin
        issue_valid = 1'b1;
        issue_sequence = error_sequence;
      end else begin
        issue_final = 1'b1;
      end
    end else if (end_pending) begin
      issue_valid = 1'b1;
      issue_kind = ISSUE_END;
    end else if (entry_valid) begin
      if (entry.gap_count != 0) begin
        issue_valid = 1'b1;
        issue_sequence = entry.sequence_number - 9'(entry.gap_count);
      end else begin
        issue_final = 1'b1;
      end
    end

    if (issue_final)
      case (final_kind)
        ENTRY_DESCRIPTOR: begin
          issue_valid = 1'b1;
          issue_kind = ISSUE_LOOKUP;
        end
        ENTRY_END: begin
          issue_valid = 1'b1;
          issue_kind = ISSUE_END;
        end
        default: ;
      endcase
  end

  // the drained pulse can come while the lane is held, so it is kept until the marker is issued
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
      errors_left <= '0;
      error_sequence <= '0;
      end_pending <= 1'b0;
    end else begin
      if (entry_stream_drained)
        end_pending <= 1'b1;
      else if (accept && !busy && end_pending)
        end_pending <= 1'b0;

      if (accept && busy) begin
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

endmodule
