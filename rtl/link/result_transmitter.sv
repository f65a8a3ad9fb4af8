module result_transmitter
  import ermine_pkg::*;
#(
  parameter int MINIMUM_TRAINING_FRAMES = 16,
  parameter int LOST_STATUS_FRAMES = 40
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  result_valid,
  input  result_entry_t         result,
  output logic                  result_ready,
  input  logic                  result_stream_drained,

  input  logic                  aligned,
  input  logic                  accepting,
  input  logic                  peer_aligned,
  input  logic [8:0]            resume_sequence,
  input  logic                  core_running,
  input  logic [15:0]           default_tag,

  output logic [RESULT_LANES-1:0][3:0] lane_bits,
  output logic                  training,
  output logic                  status_active
);

  localparam int FRAME_CYCLES = 9;
  localparam int SLOTS_PER_FRAME = 4;
  localparam int FRAME_BITS = SLOTS_PER_FRAME * WORD_BITS;
  localparam int FIRST_BUILD_PHASE = FRAME_CYCLES - 2 - SLOTS_PER_FRAME;
  localparam int TRAINING_COUNT_BITS = $clog2(MINIMUM_TRAINING_FRAMES + 1);
  localparam int LOST_COUNT_BITS = $clog2(LOST_STATUS_FRAMES + 1);

  function automatic logic [5:0] crc6(input logic [29:0] payload);
    logic [5:0] state;
    logic       feedback;
    state = 6'h3f;
    for (int i = 29; i >= 0; i--) begin
      feedback = state[5] ^ payload[i];
      state = {state[4:0], 1'b0} ^ (feedback ? 6'h03 : 6'h00);
    end
    return state;
  endfunction

  // receive and core levels
  logic aligned_sync;
  logic accepting_sync;
  logic peer_aligned_sync;
  logic core_running_sync;
  logic accepting_previous;

  synchronizer #(.WIDTH(4)) level_crossing (
    .clock(clock),
    .reset(reset),
    .data_in({aligned, accepting, peer_aligned, core_running}),
    .data_out({aligned_sync, accepting_sync, peer_aligned_sync, core_running_sync})
  );

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      accepting_previous <= 1'b0;
    else
      accepting_previous <= accepting_sync;
  end

  // frame timing
  logic [3:0] phase;
  logic [5:0] slot_index;
  logic       build_slot;
  logic       frame_start;
  logic       frame_load;

  // slots are built late in the frame to keep latency short, the last one two cycles before the load
  assign frame_start = phase == 4'd0;
  assign frame_load = phase == 4'(FRAME_CYCLES - 1);
  assign build_slot = phase >= 4'(FIRST_BUILD_PHASE) && phase < 4'(FIRST_BUILD_PHASE + SLOTS_PER_FRAME) && !training;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      phase <= '0;
    else if (frame_load)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  // training handshake. The pattern also goes out while the descriptor receiver is lost, once its results
  // have drained and status slots have run for LOST_STATUS_FRAMES, because the switch chip keeps its last
  // view of this end while its own result receiver is lost and would otherwise wait for a pattern that
  // never comes. The status slots first default every packet sent before the switch chip learned of the loss.
  logic                           peer_state;
  logic                           peer_state_next;
  logic [TRAINING_COUNT_BITS-1:0] training_frames;
  logic                           training_minimum_done;
  logic [LOST_COUNT_BITS-1:0]     lost_status_frames;
  logic                           lost_status_done;

  assign training_minimum_done = training_frames == TRAINING_COUNT_BITS'(MINIMUM_TRAINING_FRAMES);
  assign peer_state_next = aligned_sync && training_minimum_done ? peer_aligned_sync : peer_state;
  assign lost_status_done = lost_status_frames == LOST_COUNT_BITS'(LOST_STATUS_FRAMES);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      peer_state <= 1'b0;
      training_frames <= '0;
      training <= 1'b1;
      lost_status_frames <= '0;
    end else begin
      peer_state <= peer_state_next;

      if (frame_load && training && !training_minimum_done)
        training_frames <= training_frames + 1'b1;

      if (aligned_sync || !status_active)
        lost_status_frames <= '0;
      else if (frame_load && !lost_status_done)
        lost_status_frames <= lost_status_frames + 1'b1;

      if (frame_load)
        training <= !peer_state_next || (!aligned_sync && lost_status_done);
    end
  end

  // slot content
  logic [8:0]  last_sent;
  logic [8:0]  next_sequence;
  logic        accepting_dropped;
  logic [1:0]  startup_count;
  logic [8:0]  resume_capture;
  logic        resume_ready;
  logic [1:0]  slot_type;
  logic [8:0]  slot_sequence;
  logic [15:0] slot_tag;
  logic [2:0]  slot_flags;
  logic        take_result;
  logic        send_result;
  logic        mark_status;
  logic [2:0]  state_flags;

  assign state_flags = {aligned_sync, core_running_sync, 1'b0};
  assign resume_ready = accepting_sync && accepting_previous;

  always_ff @(posedge clock) begin
    resume_capture <= resume_sequence;
  end

  // the fifo's read data come straight from a block RAM output, so they are registered here before any
  // slot logic sees them. A spare entry behind the held one lets the fifo's ready come from a flop, so the
  // slot decision never reaches the fifo's read pointer and block RAM enable.
  logic          held_valid;
  result_entry_t held;
  logic          spare_valid;
  result_entry_t spare;
  logic          accept;
  logic          drain_pending;

  assign result_ready = !spare_valid;
  assign accept = result_valid && !spare_valid;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!held_valid || take_result) begin
      held_valid <= spare_valid || accept;
      spare_valid <= 1'b0;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!held_valid || take_result)
      held <= spare_valid ? spare : result;
    if (accept)
      spare <= result;
  end

  always_comb begin
    take_result = 1'b0;
    send_result = 1'b0;
    mark_status = 1'b0;
    slot_type = RESULT_IDLE;
    slot_sequence = next_sequence;
    slot_tag = '0;
    slot_flags = state_flags;

    if (training) begin
      take_result = held_valid;
      mark_status = held_valid && held.end_marker;
    end else if (build_slot) begin
      if (slot_index == 0) begin
        slot_type = RESULT_SYNC;
      end else if (held_valid && !held.end_marker) begin
        take_result = 1'b1;
        send_result = 1'b1;
        slot_type = RESULT_DATA;
        slot_sequence = held.sequence_number;
        slot_tag = held.tag;
        slot_flags = held.source;
      end else begin
        take_result = held_valid;
        mark_status = held_valid;
        if (status_active || held_valid) begin
          slot_type = RESULT_STATUS;
          slot_sequence = last_sent;
          slot_tag = default_tag;
        end
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      last_sent <= 9'd511;
      next_sequence <= '0;
      status_active <= 1'b1;
      accepting_dropped <= 1'b0;
      startup_count <= '0;
      drain_pending <= 1'b0;
    end else begin
      // after a reset the link starts in a status period only if the side is not accepting
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 1'b1;
        if (startup_count == 2'd2 && accepting_sync)
          status_active <= 1'b0;
      end else if (!accepting_sync) begin
        accepting_dropped <= 1'b1;
      end

      if (status_active && accepting_dropped && resume_ready) begin
        status_active <= 1'b0;
        accepting_dropped <= 1'b0;
        next_sequence <= resume_capture;
      end

      // a drain takes effect behind the result still held here
      if (result_stream_drained)
        drain_pending <= 1'b1;
      else if (!held_valid)
        drain_pending <= 1'b0;

      if (mark_status || (drain_pending && !held_valid)) begin
        status_active <= 1'b1;
        next_sequence <= last_sent + 1'b1;
      end

      if (send_result) begin
        status_active <= 1'b0;
        accepting_dropped <= 1'b0;
        last_sent <= held.sequence_number;
        next_sequence <= held.sequence_number + 1'b1;
      end
    end
  end

  // slot pipeline, fields then crc
  logic [29:0]                                 payload;
  logic [1:0]                                  payload_slot;
  logic                                        payload_valid;
  logic [SLOTS_PER_FRAME-2:0][RESULT_SLOT_BITS-1:0] frame_slots;
  logic [RESULT_SLOT_BITS-1:0]                 last_slot;
  logic [1:0]                                  last_slot_index;
  logic                                        last_slot_valid;
  logic                                        frame_training;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      payload_valid <= 1'b0;
      payload_slot <= '0;
      payload <= '0;
      slot_index <= '0;
    end else begin
      payload_valid <= build_slot;
      payload_slot <= 2'(phase - 4'(FIRST_BUILD_PHASE));
      payload <= {slot_type, slot_sequence, slot_tag, slot_flags};
      if (training)
        slot_index <= '0;
      else if (build_slot)
        slot_index <= slot_index + 1'b1;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      last_slot_valid <= 1'b0;
      last_slot_index <= '0;
    end else begin
      last_slot_valid <= payload_valid;
      last_slot_index <= payload_slot;
    end
  end

  always_ff @(posedge clock) begin
    last_slot <= {payload, crc6(payload)};
    if (last_slot_valid && last_slot_index != 2'(SLOTS_PER_FRAME - 1))
      frame_slots[last_slot_index] <= last_slot;
    if (frame_start)
      frame_training <= training;
  end

  // lane serializers, first bit in bit 35
  for (genvar lane = 0; lane < RESULT_LANES; lane++) begin : serializer
    logic [FRAME_BITS-1:0] loaded;
    /* verilator lint_off PROCASSINIT */
    logic [FRAME_BITS-1:0] shift = '0;
    /* verilator lint_on PROCASSINIT */

    assign loaded = frame_training ? training_frame(4'(lane), aligned_sync) :
                    {frame_slots[0][WORD_BITS*lane +: WORD_BITS], frame_slots[1][WORD_BITS*lane +: WORD_BITS],
                     frame_slots[2][WORD_BITS*lane +: WORD_BITS], last_slot[WORD_BITS*lane +: WORD_BITS]};

    // not reset, so that a reset lets the frame already loaded leave whole, followed by zeros
    always_ff @(posedge clock) begin
      if (frame_load)
        shift <= loaded;
      else
        shift <= {shift[FRAME_BITS-5:0], 4'b0};
    end

    assign lane_bits[lane] = {shift[FRAME_BITS-4], shift[FRAME_BITS-3], shift[FRAME_BITS-2], shift[FRAME_BITS-1]};
  end

endmodule
