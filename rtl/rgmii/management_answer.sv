module management_answer
  import management_pkg::*;
  import endpoint_pkg::*;
#(
  parameter int SLOT_BITS = 7,
  parameter int RESULT_BITS = 9,
  parameter int BATCH_BITS = 4,
  parameter int REPORT_BITS = 4
) (
  input  logic                 core_clock,
  input  logic                 core_reset,

  input  logic                 batch_valid,
  input  batch_token_t         batch_token,
  output logic                 batch_ready,

  output logic [SLOT_BITS-1:0] slot_address,
  input  management_command_t  slot_command,
  output logic [SLOT_BITS:0]   release_gray,
  output logic                 resync_request,
  input  logic                 resync_acknowledge,

  output logic                 command_valid,
  output management_command_t  command,
  input  logic                 command_ready,

  input  logic                 result_valid,
  input  management_result_t   result,

  input  logic                 report_valid,
  input  aging_report_t        report,
  output logic                 report_ready,

  output logic                 answer_valid,
  output answer_word_t         answer_word,
  input  logic                 answer_ready,
  input  logic                 answer_open
);

  localparam int RESULTS = 1 << RESULT_BITS;
  localparam int BATCHES = 1 << BATCH_BITS;
  localparam int REPORTS = 1 << REPORT_BITS;

  function automatic logic [SLOT_BITS:0] to_gray(input logic [SLOT_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [SLOT_BITS:0] to_binary(input logic [SLOT_BITS:0] gray);
    logic [SLOT_BITS:0] binary;
    for (int i = 0; i <= SLOT_BITS; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // the receive side moves its committed end to the read pointer after a core reset, and takes no batch
  // until both levels are low again
  logic resync_done;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset)
      resync_request <= 1'b1;
    else if (resync_acknowledge)
      resync_request <= 1'b0;
  end

  assign resync_done = !resync_request && !resync_acknowledge;

  // read pointer of the command memory, Gray only and never reset, as in a crossing fifo
  /* verilator lint_off PROCASSINIT */
  logic [SLOT_BITS:0] release_gray_held = '0;
  /* verilator lint_on PROCASSINIT */
  logic [SLOT_BITS:0] release_pointer;
  logic               issue;

  assign release_gray = release_gray_held;
  assign release_pointer = to_binary(release_gray_held);
  assign slot_address = release_pointer[SLOT_BITS-1:0];

  always_ff @(posedge core_clock) begin
    if (issue)
      release_gray_held <= to_gray(release_pointer + 1'b1);
  end

  // batch queue
  logic [15:0]          batch_sequence [BATCHES];
  logic [6:0]           batch_size [BATCHES];
  logic [RESULT_BITS:0] batch_start [BATCHES];
  logic [95:0]          batch_addresses [BATCHES];
  logic [BATCH_BITS:0]  tail;
  logic [BATCH_BITS:0]  collect_head;
  logic [BATCH_BITS:0]  emit_head;
  logic [BATCH_BITS:0]  free_head;
  logic [RESULT_BITS:0] issue_slot;
  logic [RESULT_BITS:0] collect_slot;
  logic [RESULT_BITS:0] free_slot;
  logic [6:0]           collect_index;

  // token stage
  typedef enum logic [2:0] {TAKE, ALLOCATE, FETCH, FETCH_REGISTER, OFFER, REPEAT_WAIT, REPEAT_SEND} stage_t;

  stage_t               stage;
  batch_token_t         token;
  logic [6:0]           remaining;
  logic                 latest_valid;
  logic [15:0]          latest_sequence;
  logic [6:0]           latest_size;
  logic [RESULT_BITS:0] latest_start;
  logic [95:0]          report_addresses;
  logic                 allocate;
  logic                 repeat_request;
  logic                 repeat_found;
  logic                 repeat_taken;
  logic                 writer_idle;
  logic                 writer_repeating;

  assign batch_ready = stage == TAKE && resync_done;
  assign command_valid = stage == OFFER;
  assign command = slot_command;
  assign issue = command_valid && command_ready;
  assign allocate = stage == ALLOCATE && tail - free_head != (BATCH_BITS + 1)'(BATCHES) &&
                    issue_slot + (RESULT_BITS + 1)'(token.count) - free_slot <= (RESULT_BITS + 1)'(RESULTS);
  assign repeat_request = stage == REPEAT_SEND;

  always_ff @(posedge core_clock) begin
    if (allocate) begin
      batch_sequence[tail[BATCH_BITS-1:0]] <= token.frame_sequence;
      batch_size[tail[BATCH_BITS-1:0]] <= token.count;
      batch_start[tail[BATCH_BITS-1:0]] <= issue_slot;
      batch_addresses[tail[BATCH_BITS-1:0]] <= {token.destination, token.source};
      latest_sequence <= token.frame_sequence;
      latest_size <= token.count;
      latest_start <= issue_slot;
      report_addresses <= {token.destination, token.source};
    end
    if (batch_valid && batch_ready)
      token <= batch_token;
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      stage <= TAKE;
      remaining <= '0;
      tail <= '0;
      issue_slot <= '0;
      latest_valid <= 1'b0;
      repeat_found <= 1'b0;
    end else begin
      case (stage)
        TAKE: begin
          if (batch_valid && batch_ready) begin
            if (batch_token.repeated)
              stage <= REPEAT_WAIT;
            else
              stage <= ALLOCATE;
          end
        end

        ALLOCATE: begin
          if (allocate) begin
            tail <= tail + 1'b1;
            latest_valid <= 1'b1;
            remaining <= token.count;
            stage <= FETCH;
          end
        end

        // the memory output follows the read pointer one cycle later and its register a cycle after that
        FETCH: stage <= FETCH_REGISTER;

        FETCH_REGISTER: stage <= OFFER;

        OFFER: begin
          if (command_ready) begin
            issue_slot <= issue_slot + 1'b1;
            remaining <= remaining - 1'b1;
            if (remaining == 7'd1)
              stage <= TAKE;
            else
              stage <= FETCH;
          end
        end

        // a repeat waits until the answer of its batch has gone out
        REPEAT_WAIT: begin
          if (!latest_valid || latest_sequence != token.frame_sequence) begin
            repeat_found <= 1'b0;
            stage <= REPEAT_SEND;
          end else if (emit_head == tail && writer_idle) begin
            repeat_found <= 1'b1;
            stage <= REPEAT_SEND;
          end
        end

        default: begin
          if (repeat_taken)
            stage <= TAKE;
        end
      endcase
    end
  end

  // results, in command order
  logic [35:0] result_memory [RESULTS];
  logic [35:0] result_word;
  logic [35:0] result_held;
  logic [RESULT_BITS:0] emit_slot;

  // the block ram output is registered once more before the answer words are formed from it
  always_ff @(posedge core_clock) begin
    if (result_valid)
      result_memory[collect_slot[RESULT_BITS-1:0]] <= {result.status[3:0], result.data};
    result_word <= result_memory[emit_slot[RESULT_BITS-1:0]];
    result_held <= result_word;
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      collect_head <= '0;
      collect_slot <= '0;
      collect_index <= '0;
    end else if (result_valid) begin
      collect_slot <= collect_slot + 1'b1;
      if (collect_index == batch_size[collect_head[BATCH_BITS-1:0]] - 1'b1) begin
        collect_index <= '0;
        collect_head <= collect_head + 1'b1;
      end else begin
        collect_index <= collect_index + 1'b1;
      end
    end
  end

  // the latest batch keeps its results as the stored answer, and so does a batch whose repeat is being sent
  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      free_head <= '0;
      free_slot <= '0;
    end else if (free_head != emit_head && free_head + 1'b1 != tail && !writer_repeating) begin
      free_head <= free_head + 1'b1;
      free_slot <= batch_start[free_head[BATCH_BITS-1:0] + 1'b1];
    end
  end

  // aging reports wait here until a report frame takes them
  aging_report_t            report_memory [REPORTS];
  logic [REPORT_BITS:0]     report_write;
  logic [REPORT_BITS:0]     report_read;
  logic [REPORT_BITS:0]     report_count;
  logic                     report_pop;
  aging_report_t            report_head;

  assign report_count = report_write - report_read;
  assign report_ready = latest_valid && report_count != (REPORT_BITS + 1)'(REPORTS);
  assign report_head = report_memory[report_read[REPORT_BITS-1:0]];

  always_ff @(posedge core_clock) begin
    if (report_valid && report_ready)
      report_memory[report_write[REPORT_BITS-1:0]] <= report;
  end

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      report_write <= '0;
      report_read <= '0;
    end else begin
      if (report_valid && report_ready)
        report_write <= report_write + 1'b1;
      if (report_pop)
        report_read <= report_read + 1'b1;
    end
  end

  // frame writer
  typedef enum logic [2:0] {IDLE, ADDRESS, HEADER, RESULT_WAIT, STATUS, DATA, REPORT, RESULT_HOLD} writer_state_t;

  writer_state_t        writer;
  logic                 dropping;
  logic [1:0]           word_index;
  logic                 frame_report;
  logic [47:0]          frame_destination;
  logic [47:0]          frame_source;
  logic [15:0]          frame_sequence;
  logic [7:0]           frame_outcome;
  logic [6:0]           frame_count;
  logic [6:0]           frame_left;
  logic [15:0]          report_number;
  logic                 sink;
  logic                 advance;
  logic                 word_state;
  logic                 final_word;
  logic [31:0]          word_data;
  logic                 start_answer;
  logic                 start_repeat;
  logic                 start_report;

  assign writer_idle = writer == IDLE;
  assign start_answer = writer_idle && emit_head != collect_head;
  assign start_repeat = writer_idle && !start_answer && repeat_request;
  assign start_report = writer_idle && !start_answer && !repeat_request && report_count != '0;
  assign repeat_taken = start_repeat;

  assign word_state = writer == ADDRESS || writer == HEADER || writer == STATUS || writer == DATA ||
                      writer == REPORT;
  assign sink = dropping || !answer_open;
  assign advance = word_state && (sink || answer_ready);
  assign report_pop = writer == REPORT && word_index == 2'd2 && advance;

  always_comb begin
    final_word = 1'b0;
    case (writer)
      ADDRESS: word_data = word_index == 2'd0 ? frame_destination[47:16] :
                                  word_index == 2'd1 ? {frame_destination[15:0], frame_source[47:32]} :
                                  frame_source[31:0];
      HEADER: begin
        if (frame_report) begin
          word_data = {report_number, KIND_REPORT, 1'b0, frame_count};
        end else if (word_index == 2'd0) begin
          word_data = {frame_sequence + 1'b1, KIND_ANSWER, frame_outcome};
        end else begin
          word_data = {frame_sequence, 1'b0, frame_count, 8'd0};
          final_word = frame_count == '0;
        end
      end
      STATUS: word_data = {4'd0, result_held[35:32], 24'd0};
      DATA: begin
        word_data = result_held[31:0];
        final_word = frame_left == 7'd1;
      end
      REPORT: begin
        // a prefix goes out as a prefix delete: length, address, six zero bytes
        if (report_head.prefix)
          word_data = word_index == 2'd0 ? {8'h04, 2'd0, report_head.vlan[5:0], report_head.mac[31:16]} :
                      word_index == 2'd1 ? {report_head.mac[15:0], 16'd0} : '0;
        else
          word_data = word_index == 2'd0 ? {8'h02, 4'd0, report_head.vlan, report_head.mac[47:40]} :
                      word_index == 2'd1 ? report_head.mac[39:8] : {report_head.mac[7:0], 24'd0};
        final_word = word_index == 2'd2 && frame_left == 7'd1;
      end
      default: word_data = '0;
    endcase
  end

  assign answer_word = {writer == ADDRESS && word_index == 2'd0, final_word, word_data};
  assign answer_valid = word_state && !sink;

  always_ff @(posedge core_clock or posedge core_reset) begin
    if (core_reset) begin
      writer <= IDLE;
      dropping <= 1'b0;
      word_index <= '0;
      emit_head <= '0;
      writer_repeating <= 1'b0;
      report_number <= '0;
    end else begin
      if (word_state && !answer_open)
        dropping <= 1'b1;

      case (writer)
        IDLE: begin
          dropping <= 1'b0;
          word_index <= '0;
          if (start_answer || start_repeat || start_report)
            writer <= ADDRESS;
          if (start_answer) begin
            emit_head <= emit_head + 1'b1;
          end else if (start_repeat) begin
            writer_repeating <= repeat_found;
          end
        end

        ADDRESS: begin
          if (advance) begin
            word_index <= word_index + 1'b1;
            if (word_index == 2'd2) begin
              word_index <= '0;
              writer <= HEADER;
            end
          end
        end

        HEADER: begin
          if (advance) begin
            word_index <= word_index + 1'b1;
            if (frame_report) begin
              word_index <= '0;
              report_number <= report_number + 1'b1;
              writer <= REPORT;
            end else if (word_index == 2'd1) begin
              if (frame_count == '0)
                writer <= IDLE;
              else
                writer <= RESULT_WAIT;
              writer_repeating <= writer_repeating && frame_count != '0;
            end
          end
        end

        // the result follows emit_slot two cycles later
        RESULT_WAIT: writer <= RESULT_HOLD;

        RESULT_HOLD: writer <= STATUS;

        STATUS: begin
          if (advance)
            writer <= DATA;
        end

        DATA: begin
          if (advance) begin
            if (frame_left == 7'd1) begin
              writer <= IDLE;
              writer_repeating <= 1'b0;
            end else begin
              writer <= RESULT_WAIT;
            end
          end
        end

        REPORT: begin
          if (advance) begin
            word_index <= word_index + 1'b1;
            if (word_index == 2'd2) begin
              word_index <= '0;
              if (frame_left == 7'd1)
                writer <= IDLE;
            end
          end
        end

        default: writer <= IDLE;
      endcase
    end
  end

  // frame fields, latched when a frame starts
  always_ff @(posedge core_clock) begin
    if (start_answer) begin
      {frame_source, frame_destination} <= batch_addresses[emit_head[BATCH_BITS-1:0]];
      frame_sequence <= batch_sequence[emit_head[BATCH_BITS-1:0]];
      frame_outcome <= OUTCOME_ACCEPTED;
      frame_count <= batch_size[emit_head[BATCH_BITS-1:0]];
      frame_report <= 1'b0;
      emit_slot <= batch_start[emit_head[BATCH_BITS-1:0]];
    end else if (start_repeat) begin
      frame_destination <= token.source;
      frame_source <= token.destination;
      frame_sequence <= token.frame_sequence;
      frame_outcome <= repeat_found ? OUTCOME_REPEAT : OUTCOME_DISCARDED;
      frame_count <= repeat_found ? latest_size : 7'd0;
      frame_report <= 1'b0;
      emit_slot <= latest_start;
    end else if (start_report) begin
      {frame_source, frame_destination} <= report_addresses;
      frame_count <= 7'(report_count);
      frame_report <= 1'b1;
    end else if (writer == DATA && advance) begin
      emit_slot <= emit_slot + 1'b1;
    end

    if (writer_idle)
      frame_left <= start_report ? 7'(report_count) :
                    start_answer ? batch_size[emit_head[BATCH_BITS-1:0]] : latest_size;
    else if ((writer == DATA && advance) || report_pop)
      frame_left <= frame_left - 1'b1;
  end

  logic unused;
  assign unused = &{1'b0, result.status[7:4], token.repeated};

endmodule
