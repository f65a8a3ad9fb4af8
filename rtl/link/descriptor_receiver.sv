module descriptor_receiver #(
  parameter int LANES = ermine_pkg::DESCRIPTOR_LANES,
  parameter int SWEEP_STEP = 2,
  parameter int SETTLE_CYCLES = 15,
  parameter int CHECK_CYCLES = 18,
  parameter int MIN_EYE_TAPS = 16
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     counter_reset,
  input  logic [4*LANES-1:0]       samples,

  output logic                     delay_load_n,
  output logic                     delay_direction,
  output logic [LANES-1:0]         delay_move,

  output logic                     entry_valid,
  output ermine_pkg::lane_entry_t  entry,
  input  logic                     entry_ready,
  input  logic                     port_open,

  output logic                     aligned,
  output logic                     accepting,
  output logic [8:0]               resume_sequence,
  output logic                     peer_aligned,
  output logic                     alignment_lost,
  output logic [15:0]              crc_error_count,
  output logic [15:0]              gap_count,
  output ermine_pkg::link_margin_t margin
);

  localparam int SLOT_BITS = LANES * ermine_pkg::WORD_BITS;
  localparam int LAST_TAP = 128 - SWEEP_STEP;

  if (LANES != ermine_pkg::DESCRIPTOR_LANES) begin : g_lane_check
    $error("the descriptor slot layout needs exactly ermine_pkg::DESCRIPTOR_LANES lanes");
  end

  function automatic logic [7:0] crc8(logic [7:0] initial_value, logic [108:0] data);
    logic [7:0] value;
    logic feedback;
    value = initial_value;
    for (int i = 108; i >= 0; i--) begin
      feedback = value[7] ^ data[i];
      value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // free-running frame phase
  logic [3:0] frame_phase;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) frame_phase <= '0;
    else frame_phase <= (frame_phase == 4'd8) ? 4'd0 : frame_phase + 4'd1;
  end

  // training sequencer
  typedef enum logic [3:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_CHECK,
    TRAIN_RECORD,
    TRAIN_STEP,
    TRAIN_CENTRE,
    TRAIN_SEARCH,
    TRAIN_DESKEW,
    TRAIN_FLUSH,
    TRAIN_VERIFY,
    TRAIN_DONE
  } train_state_t;

  train_state_t train_state;
  logic [9:0]   train_timer;
  logic [6:0]   tap;
  logic         move_phase;
  logic         searching;
  logic [4:0]   deskew_step;
  logic [1:0]   verify_count;
  logic [4:0]   verify_frames;
  logic         check_clear;
  logic         check_enable;
  logic         eye_clear;
  logic         eye_record;
  logic         search_enable;
  logic [LANES-1:0] eye_found;
  logic [LANES-1:0] locked;
  logic [LANES-1:0] needs_move;
  logic         deskew_error;
  logic         all_eyes;
  logic         all_locked;
  logic         none_moving;
  logic         frame_checked;
  logic         frame_training;
  logic         frame_peer;
  logic         lost;

  logic [6:0] eye_centre [LANES];
  logic [6:0] eye_first [LANES];
  logic [6:0] eye_last [LANES];
  logic [5:0] marker_position [LANES];
  logic [1:0] bit_shift [LANES];
  logic [3:0] cycle_delay [LANES];
  logic [3:0] nibble [LANES];

  assign check_enable = train_state == TRAIN_CHECK;
  assign check_clear = train_state == TRAIN_SETTLE;
  assign eye_clear = train_state == TRAIN_LOAD;
  assign eye_record = train_state == TRAIN_RECORD;
  assign search_enable = train_state == TRAIN_SEARCH && searching;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      train_state <= TRAIN_LOAD;
      train_timer <= 10'd3;
      tap <= '0;
      move_phase <= 1'b0;
      searching <= 1'b0;
      deskew_step <= '0;
      verify_count <= '0;
      verify_frames <= '0;
      delay_load_n <= 1'b0;
      delay_direction <= 1'b0;
      delay_move <= '0;
      aligned <= 1'b0;
    end else begin
      delay_move <= '0;
      delay_load_n <= 1'b1;
      if (train_timer != '0) train_timer <= train_timer - 10'd1;

      case (train_state)
        TRAIN_LOAD: begin
          delay_load_n <= 1'b0;
          delay_direction <= 1'b0;
          tap <= '0;
          if (train_timer == '0) begin
            train_state <= TRAIN_SETTLE;
            train_timer <= 10'(SETTLE_CYCLES - 1);
          end
        end

        TRAIN_SETTLE: begin
          if (train_timer == '0) begin
            train_state <= TRAIN_CHECK;
            train_timer <= 10'(CHECK_CYCLES - 1);
          end
        end

        TRAIN_CHECK: begin
          if (train_timer == '0) train_state <= TRAIN_RECORD;
        end

        TRAIN_RECORD: begin
          move_phase <= 1'b0;
          if (tap >= 7'(LAST_TAP)) begin
            train_state <= TRAIN_CENTRE;
            train_timer <= 10'd3;
            delay_direction <= 1'b1;
          end else begin
            train_state <= TRAIN_STEP;
            train_timer <= 10'(2 * SWEEP_STEP - 1);
          end
        end

        // one tap per two cycles, move high for one
        TRAIN_STEP: begin
          move_phase <= !move_phase;
          if (!move_phase) begin
            delay_move <= '1;
            tap <= tap + 7'd1;
          end
          if (train_timer == '0) begin
            train_state <= TRAIN_SETTLE;
            train_timer <= 10'(SETTLE_CYCLES - 1);
          end
        end

        // one tap per three cycles, so that the registered lane flags follow the tap
        TRAIN_CENTRE: begin
          if (train_timer == '0) begin
            if (!all_eyes) begin
              train_state <= TRAIN_LOAD;
              train_timer <= 10'd3;
            end else if (none_moving) begin
              train_state <= TRAIN_SEARCH;
              searching <= 1'b0;
              train_timer <= 10'(SETTLE_CYCLES);
            end else begin
              delay_move <= needs_move;
              tap <= tap - 7'd1;
              train_timer <= 10'd2;
            end
          end
        end

        TRAIN_SEARCH: begin
          if (train_timer == '0) begin
            if (!searching) begin
              searching <= 1'b1;
              train_timer <= 10'd160;
            end else begin
              train_state <= TRAIN_LOAD;
              train_timer <= 10'd3;
            end
          end
          if (searching && all_locked) begin
            train_state <= TRAIN_DESKEW;
            deskew_step <= '0;
          end
        end

        TRAIN_DESKEW: begin
          deskew_step <= deskew_step + 5'd1;
          if (deskew_step == 5'(LANES + 3)) begin
            if (deskew_error) begin
              train_state <= TRAIN_LOAD;
              train_timer <= 10'd3;
            end else begin
              train_state <= TRAIN_FLUSH;
              train_timer <= 10'd27;
            end
          end
        end

        TRAIN_FLUSH: begin
          verify_count <= '0;
          verify_frames <= '0;
          if (train_timer == '0) train_state <= TRAIN_VERIFY;
        end

        TRAIN_VERIFY: begin
          if (frame_checked) begin
            verify_frames <= verify_frames + 5'd1;
            if (frame_training) verify_count <= verify_count + 2'd1;
            else verify_count <= '0;
          end
          if (verify_count == 2'd2) begin
            train_state <= TRAIN_DONE;
            aligned <= 1'b1;
          end else if (verify_frames == 5'd16) begin
            train_state <= TRAIN_LOAD;
            train_timer <= 10'd3;
          end
        end

        TRAIN_DONE: begin
          if (lost) aligned <= 1'b0;
        end

        default: train_state <= TRAIN_LOAD;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    all_eyes <= eye_found == '1;
    all_locked <= locked == '1;
    none_moving <= needs_move == '0;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    descriptor_lane #(
      .SWEEP_STEP(SWEEP_STEP),
      .MIN_EYE_TAPS(MIN_EYE_TAPS)
    ) lane (
      .clock(clock),
      .reset(reset),
      .sample(samples[4*l +: 4]),
      .frame_phase(frame_phase),
      .check_clear(check_clear),
      .check_enable(check_enable),
      .eye_clear(eye_clear),
      .eye_record(eye_record),
      .tap(tap),
      .eye_centre(eye_centre[l]),
      .eye_first(eye_first[l]),
      .eye_last(eye_last[l]),
      .eye_found(eye_found[l]),
      .search_enable(search_enable),
      .locked(locked[l]),
      .marker_position(marker_position[l]),
      .bit_shift(bit_shift[l]),
      .cycle_delay(cycle_delay[l]),
      .nibble(nibble[l])
    );

    always_ff @(posedge clock) needs_move[l] <= tap > eye_centre[l];
  end

  // deskew one lane per cycle against lane 0, taking the marker nearest to lane 0's
  logic [5:0] selected;
  logic [3:0] selected_lane;
  logic       selected_valid;
  logic [6:0] difference;
  logic [5:0] distance;
  logic [3:0] distance_lane;
  logic       distance_valid;
  logic [5:0] total_delay;
  logic [3:0] total_lane;
  logic       total_valid;
  logic [3:0] frame_end_phase;

  assign difference = {1'b0, selected} - {1'b0, marker_position[0]};

  // the marker positions are shifted past one subtractor instead of going through a wide multiplexer
  logic [5:0] position_chain [LANES];

  always_ff @(posedge clock) begin
    for (int l = 0; l < LANES; l++) begin
      if (train_state != TRAIN_DESKEW) position_chain[l] <= marker_position[l];
      else if (l < LANES - 1) position_chain[l] <= position_chain[l + 1];
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      selected <= '0;
      selected_lane <= '0;
      selected_valid <= 1'b0;
      distance <= '0;
      distance_lane <= '0;
      distance_valid <= 1'b0;
      total_delay <= '0;
      total_lane <= '0;
      total_valid <= 1'b0;
      deskew_error <= 1'b0;
    end else begin
      selected <= position_chain[0];
      selected_lane <= 4'(deskew_step);
      selected_valid <= train_state == TRAIN_DESKEW && deskew_step < 5'(LANES);

      distance <= difference[6] ? 6'(difference + 7'd36) : difference[5:0];
      distance_lane <= selected_lane;
      distance_valid <= selected_valid;

      total_delay <= (distance <= 6'd17) ? 6'd20 - 6'(marker_position[0][1:0]) - distance
                                         : 6'd56 - 6'(marker_position[0][1:0]) - distance;
      total_lane <= distance_lane;
      total_valid <= distance_valid;

      if (train_state == TRAIN_LOAD) deskew_error <= 1'b0;
      else if (distance_valid && distance == 6'd18) deskew_error <= 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_deskew
    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        bit_shift[l] <= '0;
        cycle_delay[l] <= '0;
      end else if (train_state == TRAIN_LOAD) begin
        bit_shift[l] <= '0;
        cycle_delay[l] <= '0;
      end else if (total_valid && total_lane == 4'(l)) begin
        bit_shift[l] <= total_delay[1:0];
        cycle_delay[l] <= total_delay[5:2];
      end
    end
  end

  // the frame end flag is registered, so it is compared one phase early
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame_end_phase <= '0;
    end else if (train_state == TRAIN_DESKEW) begin
      frame_end_phase <= (marker_position[0][5:2] >= 4'd5) ? marker_position[0][5:2] - 4'd5
                                                           : marker_position[0][5:2] + 4'd4;
    end
  end

  // frame capture
  logic [35:0] frame_shift [LANES];
  logic [35:0] frame_hold [LANES];
  logic [3:0]  frame_age;
  logic        frame_end;
  logic        frame_ready;
  logic        frame_loaded;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) frame_end <= 1'b0;
    else frame_end <= frame_phase == frame_end_phase;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_frame
    logic [35:0] next_shift;
    assign next_shift = {frame_shift[l][31:0], nibble[l][0], nibble[l][1], nibble[l][2], nibble[l][3]};

    always_ff @(posedge clock) begin
      frame_shift[l] <= next_shift;
      if (frame_end) frame_hold[l] <= next_shift;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame_age <= 4'd8;
      frame_ready <= 1'b0;
      frame_loaded <= 1'b0;
    end else begin
      frame_loaded <= frame_end && frame_ready;
      if (frame_end) frame_age <= '0;
      else if (frame_age != 4'd8) frame_age <= frame_age + 4'd1;
      if (train_state == TRAIN_LOAD) frame_ready <= 1'b0;
      else if (train_state == TRAIN_VERIFY) frame_ready <= 1'b1;
    end
  end

  // training frame check
  logic [LANES-1:0] lane_match;
  logic             lane_peer;
  logic             match_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_match
    localparam logic [3:0] NUMBER = 4'(l);
    localparam logic [35:0] PATTERN = ermine_pkg::training_frame(NUMBER, 1'b0);

    // bits 16 and 15 carry the sender's state and its complement
    always_ff @(posedge clock) begin
      lane_match[l] <= frame_hold[l][35:17] == PATTERN[35:17] && frame_hold[l][16] != frame_hold[l][15]
                       && frame_hold[l][14:0] == PATTERN[14:0];
    end
  end

  always_ff @(posedge clock) lane_peer <= frame_hold[0][16];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      match_valid <= 1'b0;
      frame_checked <= 1'b0;
      frame_training <= 1'b0;
      frame_peer <= 1'b0;
    end else begin
      match_valid <= frame_loaded;
      frame_checked <= match_valid;
      if (match_valid) begin
        frame_training <= lane_match == '1;
        frame_peer <= lane_peer;
      end
    end
  end

  // slot extraction, one slot every other cycle after the frame is held
  logic                 slot_valid;
  logic [1:0]           slot_index;
  logic [SLOT_BITS-1:0] slot_bits;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) slot_valid <= 1'b0;
    else slot_valid <= frame_ready && aligned && !frame_age[0] && !frame_age[3];
  end

  always_ff @(posedge clock) begin
    slot_index <= frame_age[2:1];
    for (int l = 0; l < LANES; l++) begin
      case (frame_age[2:1])
        2'd0: slot_bits[9*l +: 9] <= frame_hold[l][35:27];
        2'd1: slot_bits[9*l +: 9] <= frame_hold[l][26:18];
        2'd2: slot_bits[9*l +: 9] <= frame_hold[l][17:9];
        default: slot_bits[9*l +: 9] <= frame_hold[l][8:0];
      endcase
    end
  end

  // crc in two stages: four partial remainders, each a constant xor of its data bits, with the received
  // crc folded into the last, so a good slot sums to zero
  function automatic logic [8*109-1:0] crc_taps();
    logic [8*109-1:0] taps;
    logic [108:0]     unit;
    logic [7:0]       value;
    for (int i = 0; i < 109; i++) begin
      unit = '0;
      unit[i] = 1'b1;
      value = crc8(8'h00, unit);
      for (int j = 0; j < 8; j++) taps[109*j + i] = value[j];
    end
    return taps;
  endfunction

  localparam logic [8*109-1:0] CRC_TAPS = crc_taps();
  localparam logic [7:0] CRC_PRESET = crc8(8'hff, '0);
  localparam logic [108:0] CHUNK_0 = {28'hfff_ffff, 81'd0};
  localparam logic [108:0] CHUNK_1 = {28'd0, 27'h7ff_ffff, 54'd0};
  localparam logic [108:0] CHUNK_2 = {55'd0, 27'h7ff_ffff, 27'd0};
  localparam logic [108:0] CHUNK_3 = {82'd0, 27'h7ff_ffff};

  logic                 crc_valid;
  logic [1:0]           crc_index;
  logic [SLOT_BITS-1:8] crc_bits;
  logic [7:0]           crc_partial [4];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) crc_valid <= 1'b0;
    else crc_valid <= slot_valid;
  end

  always_ff @(posedge clock) begin
    crc_index <= slot_index;
    crc_bits <= slot_bits[SLOT_BITS-1:8];
    for (int j = 0; j < 8; j++) begin
      crc_partial[0][j] <= ^(slot_bits[116:8] & CHUNK_0 & CRC_TAPS[109*j +: 109]) ^ CRC_PRESET[j];
      crc_partial[1][j] <= ^(slot_bits[116:8] & CHUNK_1 & CRC_TAPS[109*j +: 109]);
      crc_partial[2][j] <= ^(slot_bits[116:8] & CHUNK_2 & CRC_TAPS[109*j +: 109]);
      crc_partial[3][j] <= ^(slot_bits[116:8] & CHUNK_3 & CRC_TAPS[109*j +: 109]) ^ slot_bits[j];
    end
  end

  logic                 checked_valid;
  logic [1:0]           checked_index;
  logic [SLOT_BITS-1:8] checked_bits;
  logic                 checked_good;
  logic                 checked_training;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) checked_valid <= 1'b0;
    else checked_valid <= crc_valid;
  end

  always_ff @(posedge clock) begin
    checked_index <= crc_index;
    checked_bits <= crc_bits;
    checked_good <= (crc_partial[0] ^ crc_partial[1] ^ crc_partial[2] ^ crc_partial[3]) == 8'd0
                    && crc_bits[116:115] != 2'b11;
    checked_training <= frame_training;
  end

  // gap against the expected sequence
  logic [8:0] expected;
  logic [6:0] gap;
  logic [8:0] next_sequence;
  logic       gap_nonzero;
  logic       gap_large;

  assign next_sequence = checked_bits[16:8] - expected;

  logic                 decide_valid;
  logic [1:0]           decide_type;
  logic [8:0]           decide_sequence;
  logic                 decide_peer;
  logic                 decide_good;
  logic                 decide_bad;
  ermine_pkg::descriptor_t          decide_descriptor;
  // the slot rules' conditions on a good word are decoded a stage early, so that the rules of the decision
  // stage take one term for each: side A's receive clock met by 0.04 ns through the decoding on seed 1
  logic                 decide_good_sync;
  logic                 decide_sync_first;
  logic                 decide_too_far;
  logic                 decide_take;
  logic                 checked_kept;
  logic                 checked_large;
  logic                 checked_nonzero;

  assign checked_kept = checked_good && !checked_training;
  assign checked_large = next_sequence[8] || next_sequence[7] || next_sequence[6:1] == 6'b111111;
  assign checked_nonzero = checked_bits[16:8] != expected;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) decide_valid <= 1'b0;
    else decide_valid <= checked_valid;
  end

  always_ff @(posedge clock) begin
    decide_type <= checked_bits[116:115];
    decide_sequence <= checked_bits[16:8];
    decide_peer <= checked_bits[114];
    decide_descriptor <= checked_bits[114:17];
    decide_good <= checked_kept;
    decide_bad <= !checked_good && !checked_training;
    gap <= next_sequence[6:0];
    gap_nonzero <= checked_nonzero;
    gap_large <= checked_large;
    decide_good_sync <= checked_kept && checked_bits[116:115] == ermine_pkg::DESCRIPTOR_SYNC;
    decide_sync_first <= checked_kept && checked_bits[116:115] == ermine_pkg::DESCRIPTOR_SYNC && checked_index == 2'd0;
    decide_too_far <= checked_kept && checked_large;
    decide_take <= checked_kept && !checked_large
                   && (checked_bits[116:115] == ermine_pkg::DESCRIPTOR_DATA || checked_nonzero);
  end

  // slot rules
  logic       synced;
  logic [5:0] superframe_slot;
  logic       missed_sync;
  logic [1:0] bad_slots;
  logic [6:0] unsynced_slots;
  logic       end_pending;
  // no reset on entry_kind: the crossing FIFO can take an entry in the instant the receive reset asserts,
  // so the entry must not change asynchronously
  ermine_pkg::entry_kind_t entry_kind;
  logic       output_free;
  logic       is_descriptor;
  logic       slot_zero;

  // entries are at least two cycles apart, so a waiting entry means the crossing fifo is full
  assign output_free = !entry_valid;
  assign is_descriptor = decide_type == ermine_pkg::DESCRIPTOR_DATA;
  assign slot_zero = superframe_slot == '0;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      lost <= 1'b0;
      synced <= 1'b0;
      accepting <= 1'b0;
      resume_sequence <= '0;
      expected <= '0;
      superframe_slot <= '0;
      missed_sync <= 1'b0;
      bad_slots <= '0;
      unsynced_slots <= '0;
      peer_aligned <= 1'b0;
      end_pending <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      if (entry_valid && (entry_ready || !port_open)) entry_valid <= 1'b0;
      if (!port_open) begin
        accepting <= 1'b0;
        end_pending <= 1'b0;
      end

      if (end_pending && output_free && port_open) begin
        end_pending <= 1'b0;
        entry_valid <= 1'b1;
        entry_kind <= ermine_pkg::ENTRY_END;
      end

      if (train_state == TRAIN_VERIFY && frame_checked && frame_training) peer_aligned <= frame_peer;
      if (aligned && !lost && frame_checked && frame_training) peer_aligned <= frame_peer;

      if (aligned && !lost && decide_valid) begin
        if (decide_good && !is_descriptor) peer_aligned <= decide_peer;

        if (!synced) begin
          if (decide_sync_first) begin
            synced <= 1'b1;
            superframe_slot <= 6'd1;
            missed_sync <= 1'b0;
            bad_slots <= '0;
            expected <= decide_sequence;
            if (port_open && !end_pending) begin
              accepting <= 1'b1;
              resume_sequence <= decide_sequence;
            end
          end else if (decide_good || decide_bad) begin
            unsynced_slots <= unsynced_slots + 7'd1;
            if (unsynced_slots == 7'd127) lost <= 1'b1;
          end
        end else begin
          superframe_slot <= superframe_slot + 6'd1;

          if (slot_zero) begin
            bad_slots <= {1'b0, decide_bad};
            if (decide_good_sync) begin
              missed_sync <= 1'b0;
            end else begin
              missed_sync <= 1'b1;
              if (missed_sync) lost <= 1'b1;
            end
          end else if (decide_bad) begin
            bad_slots <= bad_slots + 2'd1;
            if (bad_slots == 2'd3) lost <= 1'b1;
          end

          if (decide_good) begin
            if (!accepting) begin
              if (port_open && !end_pending && output_free) begin
                accepting <= 1'b1;
                resume_sequence <= decide_sequence;
                expected <= decide_sequence + 9'(is_descriptor);
                if (is_descriptor) begin
                  entry_valid <= 1'b1;
                  entry_kind <= ermine_pkg::ENTRY_DESCRIPTOR;
                end
              end else begin
                expected <= decide_sequence + 9'(is_descriptor);
              end
            end else if (decide_too_far) begin
              lost <= 1'b1;
            end else if (decide_take && output_free) begin
              entry_valid <= 1'b1;
              if (is_descriptor) entry_kind <= ermine_pkg::ENTRY_DESCRIPTOR;
              else entry_kind <= ermine_pkg::ENTRY_GAP;
              expected <= decide_sequence + 9'(is_descriptor);
            end
          end
        end
      end

      if (lost) begin
        synced <= 1'b0;
        accepting <= 1'b0;
        if (accepting && port_open) end_pending <= 1'b1;
      end
    end
  end

  assign alignment_lost = lost;

  // entry fields follow the decision stage while no entry waits, the first entry of a stream has no gap
  logic [8:0]              entry_sequence;
  logic [6:0]              entry_gap;
  ermine_pkg::descriptor_t entry_descriptor;

  always_ff @(posedge clock) begin
    if (!entry_valid) begin
      entry_sequence <= decide_sequence;
      entry_gap <= accepting ? gap : 7'd0;
      entry_descriptor <= decide_descriptor;
    end
  end

  assign entry = {entry_kind, entry_sequence, entry_gap, entry_descriptor};

  // counters survive retraining
  logic gap_seen;

  assign gap_seen = aligned && !lost && decide_valid && synced && accepting && decide_good
                    && !gap_large && gap_nonzero && output_free;

  always_ff @(posedge clock or posedge counter_reset) begin
    if (counter_reset) begin
      crc_error_count <= '0;
      gap_count <= '0;
    end else begin
      if (aligned && !lost && decide_valid && decide_bad && crc_error_count != '1)
        crc_error_count <= crc_error_count + 16'd1;
      if (gap_seen && gap_count != '1) gap_count <= gap_count + 16'd1;
    end
  end

  // training results, kept like the counters. A failed sweep is taken too, and its shift and delay are
  // still the zeros of TRAIN_LOAD.
  logic                                    reaching_aligned;
  logic                                    sweep_failed;
  logic [2:0]                              margin_count;
  logic                                    margin_failed;
  ermine_pkg::lane_margin_t [LANES-1:0]    lane_margin;

  assign reaching_aligned = train_state == TRAIN_VERIFY && verify_count == 2'd2;
  assign sweep_failed = train_state == TRAIN_CENTRE && train_timer == '0 && !all_eyes;

  always_ff @(posedge clock or posedge counter_reset) begin
    if (counter_reset) begin
      margin_count <= '0;
      margin_failed <= 1'b0;
      lane_margin <= '0;
    end else if (reaching_aligned || sweep_failed) begin
      margin_count <= margin_count + 3'd1;
      margin_failed <= sweep_failed;
      for (int l = 0; l < LANES; l++)
        lane_margin[l] <= {cycle_delay[l], bit_shift[l], eye_centre[l], eye_last[l], eye_first[l]};
    end
  end

  assign margin = {margin_count, margin_failed, lane_margin};

endmodule
