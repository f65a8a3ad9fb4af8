`timescale 1ns/1ps

module switch_model
  import link_model_pkg::*;
#(
  parameter NAME = "A",
  parameter int LANE = 0,
  parameter real PPM = 100.0,
  parameter real DRIFT_PPM = 50.0,
  parameter real DRIFT_PERIOD = 40000.0,
  parameter real START_TIME = 10.0
) (
  output logic        descriptor_clock = 1'b0,
  output logic [12:0] descriptor_data = '0,
  input  logic        result_clock,
  input  logic [3:0]  result_data
);

  localparam int RING = 512;
  localparam real SAFEGUARD = 1900.0;
  localparam real LATENCY_LIMIT = 2000.0;
  localparam real STATUS_AGE = 500.0;
  localparam int MESSAGE_LIMIT = 20;

  localparam int FREE = 0;
  localparam int HELD = 1;
  localparam int ANSWERED = 2;
  localparam int STATUS_RELEASED = 3;
  localparam int SAFEGUARD_RELEASED = 4;
  localparam int LOST_RELEASED = 5;

  // test controls
  real lane_skew [DESCRIPTOR_LANES];
  int lane_offset [DESCRIPTOR_LANES];
  real lane_closure [DESCRIPTOR_LANES];
  real clock_skew = 0.0;
  real jitter = 0.015;
  int rate_permille = 952;
  bit traffic_enabled = 1'b1;
  bit clock_enabled = 1'b1;
  logic stopped_level = 1'b0;
  bit realign_on_training = 1'b0;
  logic [15:0] default_tag = 16'h0000;
  // the tag before the last change, which a descriptor sent before the change may still carry in its result
  logic [15:0] previous_default_tag = 16'h0000;
  logic [15:0] current_default_tag = 16'h0000;
  real         default_changed_at = 0.0;
  // planted fault of the self-test: every error result judged against the default tag with one bit flipped
  bit plant_error_tag = 1'b0;

  always @(default_tag) begin
    previous_default_tag = current_default_tag;
    current_default_tag = default_tag;
    default_changed_at = $realtime;
  end
  int corrupt_descriptors = 0;
  int corrupt_idles = 0;
  int corrupt_syncs = 0;
  int corrupt_slots = 0;
  // bad descriptor slots at the start of the next superframe, all counted in that superframe
  int corrupt_next_superframe = 0;
  real last_corrupt_start = -1.0;
  // every result slot received is made bad until the result receiver loses its alignment
  bit result_burst = 1'b0;
  real burst_loss_time = -1.0;
  bit burst_loss_image_aligned = 1'b0;
  // descriptors stop with the first slot after the descriptor pattern
  bit stop_after_training = 1'b0;
  // After a transmit reset the frame on the pins leaves whole and zeros follow it, so until the result
  // receiver loses its alignment every bad slot must be all zeros. A cut slot passes its CRC-6 only about
  // one time in 64, and this catches the others.
  bit cut_check = 1'b0;
  // The result receiver keeps its word boundary through a stopped clock, bad slots, missing sync slots and
  // training frames, and moves it only when the frame marker reaches every lane at another bit position in
  // PATTERN_FRAMES consecutive frames. Between a clock stop and its framing on the pattern the image sends only
  // zeros and the pattern, so every good slot read at the old boundary then is an error.
  bit hold_boundary = 1'b0;

  // with empty tables every lookup gets the default tag and source 0; otherwise the log's checker judges tags
  // against the lookups that the testbench logs as the lanes issue them
  bit tables_empty = 1'b1;
  descriptor_t key_pool [$];
  bit pool_in_order = 1'b0;
  int pool_next = 0;
  int log_file = 0;

  // results that a test expects for given descriptors: tag in 18:3, source in 2:0
  descriptor_t expected_key [$];
  logic [18:0] expected_outcome [$];
  real expected_since [$];
  int expected_checked = 0;

  function automatic void expect_tag(input descriptor_t descriptor, input logic [15:0] tag, input logic [2:0] source);
    expected_key.push_back(descriptor);
    expected_outcome.push_back({tag, source});
    expected_since.push_back(0.0);
  endfunction

  // the expectations of another side, for a test that sends the same keys on both
  function automatic void copy_expected(input descriptor_t key, input logic [18:0] outcome);
    expected_key.push_back(key);
    expected_outcome.push_back(outcome);
    expected_since.push_back(0.0);
  endfunction

  // An expectation for descriptors sent from now on, ahead of any earlier one for the same descriptor. A
  // descriptor already on its way may have been issued before the update that the test waited for.
  function automatic void expect_from_now(input descriptor_t descriptor, input logic [15:0] tag,
                                          input logic [2:0] source);
    expected_key.push_front(descriptor);
    expected_outcome.push_front({tag, source});
    expected_since.push_front($realtime);
  endfunction

  function automatic void clear_expected();
    expected_key.delete();
    expected_outcome.delete();
    expected_since.delete();
  endfunction

  // descriptors stop while a write hole record would name more lookups than the sequence can tell apart
  int lookup_budget = -1;
  int since_hole = 0;
  int budget_pauses = 0;

  // link state
  bit result_aligned = 1'b0;
  bit image_aligned = 1'b0;
  bit image_core_running = 1'b0;
  bit training = 1'b1;
  bit image_result_training = 1'b0;
  logic [8:0] next_sequence = '0;

  // statistics
  int errors = 0;
  int corrupted_total = 0;
  int descriptors_sent = 0;
  int training_defaults = 0;
  int answered = 0;
  int error_results = 0;
  int status_defaults = 0;
  int safeguard_defaults = 0;
  int lost_defaults = 0;
  int status_slots = 0;
  int status_checked = 0;
  int result_crc_errors = 0;
  int result_alignments = 0;
  int descriptor_trainings = 0;
  int result_trainings_seen = 0;
  real last_training_end = -1.0;
  real last_status_time = -1.0;
  real worst_latency = 0.0;

  // defaults and status slots are allowed only inside outage windows
  real outage_start [$];
  real outage_end [$];

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $display("%0.3f ns side %s: ERROR %s", $realtime, NAME, message);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("%0.3f ns side %s: further errors not shown", $realtime, NAME);
  endfunction

  // inside one outage the defaulted packets must be consecutive, because once a later packet has been
  // answered the side accepts again and no packet sent after it may be defaulted
  bit outage_active = 1'b0;
  real outage_answers [$];
  real first_default = 1.0e18;
  real last_default = -1.0e18;

  task automatic begin_outage();
    outage_start.push_back($realtime);
    outage_end.push_back(1.0e18);
    outage_active = 1'b1;
    outage_answers.delete();
    first_default = 1.0e18;
    last_default = -1.0e18;
  endtask

  task automatic end_outage();
    int between;
    if (outage_end.size() > 0)
      outage_end[outage_end.size() - 1] = $realtime;
    outage_active = 1'b0;
    between = 0;
    foreach (outage_answers[i])
      if (outage_answers[i] > first_default && outage_answers[i] < last_default)
        between = between + 1;
    if (between > 0)
      report_error($sformatf("%0d packets answered between defaulted packets sent from %0.1f to %0.1f ns", between,
                             first_default, last_default));
  endtask

  function automatic bit in_outage(input real moment, input real earlier, input real later);
    for (int i = 0; i < outage_start.size(); i++)
      if (moment >= outage_start[i] - earlier && moment <= outage_end[i] + later)
        return 1'b1;
    return 1'b0;
  endfunction

  // bit timeline
  real bit_time [RING];
  logic [DESCRIPTOR_LANES-1:0] bit_value [RING];
  longint built_bits = 0;
  real next_bit_time = START_TIME;

  // held packets by sequence
  int held_state [RING];
  descriptor_t held_descriptor [RING];
  real held_start [RING];
  real held_end [RING];
  bit held_corrupted [RING];
  logic [8:0] oldest_sequence = '0;

  initial begin
    for (int i = 0; i < RING; i++) begin
      held_state[i] = FREE;
      held_corrupted[i] = 1'b0;
    end
    for (int l = 0; l < DESCRIPTOR_LANES; l++) begin
      lane_skew[l] = 0.0;
      lane_offset[l] = 0;
      lane_closure[l] = 0.0;
    end
  end

  function automatic real bit_period(input real moment);
    real ppm;
    ppm = PPM + DRIFT_PPM * $sin(2.0 * 3.14159265358979 * moment / DRIFT_PERIOD);
    return BIT_PERIOD * (1.0 - ppm * 1.0e-6);
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t descriptor;
    if (key_pool.size() > 0 && pool_in_order) begin
      pool_next = (pool_next + 1) % key_pool.size();
      return key_pool[pool_next];
    end
    if (key_pool.size() > 0)
      return key_pool[$urandom_range(0, key_pool.size() - 1)];
    descriptor = 98'({$urandom, $urandom, $urandom, $urandom});
    descriptor[97:92] = 6'($urandom_range(0, 47));
    return descriptor;
  endfunction

  // each descriptor frame is built two frames ahead of the pins
  int slot_in_superframe = 0;
  bit first_after_training = 1'b0;

  // slots as sent, for the bad slots that a slipped lane gives the receiver
  longint built_slots = 0;
  logic [116:0] sent_slot [RING];
  longint sent_slot_bit [RING];
  int sent_slot_position [RING];

  function automatic logic [116:0] next_slot(input real start, input real finish);
    logic [116:0] slot;
    bit corrupt;
    corrupt = 1'b0;
    if (slot_in_superframe == 1 && corrupt_next_superframe > 0) begin
      corrupt_descriptors = corrupt_next_superframe;
      corrupt_next_superframe = 0;
    end
    if (slot_in_superframe == 0) begin
      slot = control_slot(TYPE_SYNC, next_sequence, result_aligned);
      if (corrupt_syncs > 0) begin
        corrupt_syncs = corrupt_syncs - 1;
        corrupt = 1'b1;
      end
    end else if (traffic_enabled && lookup_budget >= 0 && since_hole >= lookup_budget) begin
      budget_pauses = budget_pauses + 1;
      slot = control_slot(TYPE_IDLE, next_sequence, result_aligned);
    end else if (traffic_enabled && (first_after_training || $urandom_range(0, 999) < rate_permille)) begin
      first_after_training = 1'b0;
      since_hole = since_hole + 1;
      if (held_state[next_sequence] == HELD)
        report_error($sformatf("sequence %0d still held when reused", next_sequence));
      held_state[next_sequence] = HELD;
      held_descriptor[next_sequence] = random_descriptor();
      held_start[next_sequence] = start;
      held_end[next_sequence] = finish;
      held_corrupted[next_sequence] = 1'b0;
      slot = descriptor_slot(held_descriptor[next_sequence], next_sequence);
      if (corrupt_descriptors > 0) begin
        corrupt_descriptors = corrupt_descriptors - 1;
        corrupt = 1'b1;
      end
      if (corrupt || corrupt_slots > 0) begin
        held_corrupted[next_sequence] = 1'b1;
        corrupted_total = corrupted_total + 1;
      end
      next_sequence = next_sequence + 1;
      descriptors_sent = descriptors_sent + 1;
    end else begin
      slot = control_slot(TYPE_IDLE, next_sequence, result_aligned);
      if (corrupt_idles > 0) begin
        corrupt_idles = corrupt_idles - 1;
        corrupt = 1'b1;
      end
    end
    if (corrupt_slots > 0) begin
      corrupt_slots = corrupt_slots - 1;
      corrupt = 1'b1;
    end
    if (corrupt) begin
      slot[0] = !slot[0];
      last_corrupt_start = start;
    end
    slot_in_superframe = (slot_in_superframe + 1) % SLOTS_PER_SUPERFRAME;
    return slot;
  endfunction

  task automatic build_frame();
    logic [35:0] frame [DESCRIPTOR_LANES];
    real times [FRAME_BITS + 1];
    logic [116:0] slot;
    longint first;
    first = built_bits;
    for (int i = 0; i <= FRAME_BITS; i++) begin
      times[i] = next_bit_time;
      if (i < FRAME_BITS)
        next_bit_time = next_bit_time + bit_period(next_bit_time);
    end

    if (!image_aligned) begin
      if (!training) begin
        training = 1'b1;
        descriptor_trainings = descriptor_trainings + 1;
      end
      for (int l = 0; l < DESCRIPTOR_LANES; l++)
        frame[l] = training_frame(l, result_aligned);
      if (traffic_enabled)
        training_defaults = training_defaults + (4 * rate_permille) / 1000;
    end else begin
      if (training) begin
        training = 1'b0;
        first_after_training = !stop_after_training;
        if (stop_after_training) begin
          traffic_enabled = 1'b0;
          stop_after_training = 1'b0;
        end
        slot_in_superframe = 0;
        last_training_end = times[0];
      end
      for (int j = 0; j < 4; j++) begin
        sent_slot_position[built_slots % RING] = slot_in_superframe;
        slot = next_slot(times[9 * j], times[9 * j + 9]);
        sent_slot[built_slots % RING] = slot;
        sent_slot_bit[built_slots % RING] = first + 9 * j;
        built_slots = built_slots + 1;
        for (int l = 0; l < DESCRIPTOR_LANES; l++)
          frame[l][35 - 9 * j -: 9] = slot[9 * l + 8 -: 9];
      end
    end

    for (int i = 0; i < FRAME_BITS; i++) begin
      bit_time[(first + i) % RING] = times[i];
      for (int l = 0; l < DESCRIPTOR_LANES; l++)
        bit_value[(first + i) % RING][l] = frame[l][35 - i];
    end
    built_bits = first + FRAME_BITS;
  endtask

  initial begin
    for (int i = 0; i < 3; i++)
      build_frame();
    forever begin
      #(bit_time[(built_bits - 2 * FRAME_BITS) % RING] - $realtime);
      build_frame();
    end
  end

  // the first slot built that starts at or after a bit
  function automatic longint slot_from(input longint bit_index);
    longint s;
    s = built_slots > 64 ? built_slots - 64 : 0;
    while (s < built_slots && sent_slot_bit[s % RING] < bit_index)
      s = s + 1;
    return s < built_slots ? s : -1;
  endfunction

  // the next bit to reach the pins
  function automatic longint next_bit();
    longint k;
    k = built_bits > 200 ? built_bits - 200 : 0;
    while (k < built_bits && bit_time[k % RING] <= $realtime)
      k = k + 1;
    return k;
  endfunction

  // Bad slots that the receiver counts when lane l repeats the last bit of slot first - 1 and so sends every
  // later slot one bit late, up to the loss of alignment: the fourth bad slot of a superframe or the second
  // slot 0 in a row without a good sync slot. A shifted word that still passes its CRC is a good slot,
  // because the type and sequence fields lie on other lanes.
  function automatic int slip_errors(input int l, input longint first);
    int bad, in_superframe, missed, lost;
    longint s;
    logic [116:0] slot;
    logic [8:0] previous, word;
    bad = 0;
    in_superframe = 0;
    missed = 0;
    lost = 0;
    slot = sent_slot[(first - 1) % RING];
    previous = slot[9 * l + 8 -: 9];
    s = first;
    while (s < built_slots && !lost) begin
      slot = sent_slot[s % RING];
      word = slot[9 * l + 8 -: 9];
      slot[9 * l + 8 -: 9] = {previous[0], word[8:1]};
      previous = word;
      if (sent_slot_position[s % RING] == 0)
        in_superframe = 0;
      if (crc8(slot) != slot[7:0] || slot[116:115] == 2'b11) begin
        bad = bad + 1;
        in_superframe = in_superframe + 1;
        if (sent_slot_position[s % RING] == 0)
          missed = missed + 1;
        lost = in_superframe == 4 || missed == 2;
      end else if (sent_slot_position[s % RING] == 0)
        missed = slot[116:115] == TYPE_SYNC ? 0 : missed + 1;
      s = s + 1;
    end
    if (!lost)
      bad = -1;
    slip_errors = bad;
  endfunction

  function automatic real edge_jitter();
    int spread;
    spread = $urandom_range(0, 2000);
    return jitter * (spread - 1000) / 1000.0;
  endfunction

  // Eye closure of one lane as dual-Dirac jitter: each edge lands half the closure early or late. A lane
  // without closure draws no random number, so that the other tests keep their stimulus.
  function automatic real closure_offset(input int l);
    if (lane_closure[l] == 0.0)
      return 0.0;
    return $urandom_range(0, 1) ? lane_closure[l] / 2.0 : -lane_closure[l] / 2.0;
  endfunction

  for (genvar l = 0; l < DESCRIPTOR_LANES; l++) begin : lane
    initial begin
      longint k;
      real delay;
      k = 0;
      forever begin
        wait (built_bits > k + 1);
        delay = bit_time[k % RING] + lane_skew[l] + edge_jitter() + closure_offset(l) - $realtime;
        if (delay > 0.0)
          #(delay);
        if (k >= lane_offset[l])
          descriptor_data[l] = bit_value[(k - lane_offset[l]) % RING][l];
        k = k + 1;
      end
    end
  end

  // forwarded clock, one change in the middle of every bit
  initial begin
    longint k;
    real delay;
    k = 0;
    forever begin
      wait (built_bits > k + 1);
      delay = (bit_time[k % RING] + bit_time[(k + 1) % RING]) / 2.0 + clock_skew + edge_jitter() - $realtime;
      if (delay > 0.0)
        #(delay);
      descriptor_clock = clock_enabled ? ((k % 2) == 0) : stopped_level;
      k = k + 1;
    end
  end

  // safeguard, the default for a held packet that has no result 1.9 us after it was sent
  initial forever begin
    #10;
    while (held_state[oldest_sequence] != HELD && oldest_sequence != next_sequence)
      oldest_sequence = oldest_sequence + 1;
    while (held_state[oldest_sequence] == HELD && $realtime - held_start[oldest_sequence] >= SAFEGUARD) begin
      release_packet(oldest_sequence, SAFEGUARD_RELEASED);
      oldest_sequence = oldest_sequence + 1;
    end
  end

  task automatic release_packet(input logic [8:0] number, input int how);
    held_state[number] = how;
    case (how)
      STATUS_RELEASED: status_defaults = status_defaults + 1;
      SAFEGUARD_RELEASED: safeguard_defaults = safeguard_defaults + 1;
      default: lost_defaults = lost_defaults + 1;
    endcase
    if (outage_active) begin
      if (held_start[number] < first_default)
        first_default = held_start[number];
      if (held_start[number] > last_default)
        last_default = held_start[number];
    end
    if (!in_outage(held_start[number], LATENCY_LIMIT + 200.0, 0.0))
      report_error($sformatf("sequence %0d given the default tag (%s) outside an outage", number,
                             how == STATUS_RELEASED ? "status slot" :
                             how == SAFEGUARD_RELEASED ? "safeguard" : "result lost"));
  endtask

  // the result clock is edge-aligned, so the result receiver samples half a bit after each edge
  logic [35:0] result_history [RESULT_LANES];
  longint result_bits = 0;
  int frame_phase = 0;
  int pattern_matches = 0;
  int pattern_phase = -1;
  bit previous_frame_training = 1'b0;
  bit expected_loaded = 1'b0;
  logic [8:0] expected_result = '0;
  bit last_result_known = 1'b0;
  logic [8:0] last_result = 9'd511;
  bit powered_up_status = 1'b1;
  bit in_status_period = 1'b0;
  bit check_after_status = 1'b0;
  real status_end_time = 0.0;
  bit after_status_control_seen = 1'b0;
  logic [8:0] after_status_control_sequence = '0;
  int result_slot_index = 0;
  int missed_syncs = 0;
  int bad_slots = 0;
  logic [8:0] status_sequence = '0;
  bit sync_pending = 1'b0;
  logic [8:0] pending_sync_sequence = '0;
  int status_syncs = 0;

  // A stopped result clock ends the receiver's alignment, so that the frames after the restart are not
  // decoded at the old frame phase.
  localparam real RESULT_CLOCK_GAP = 20.0;
  real last_result_edge = 0.0;

  // three pattern frames at one phase frame the receiver, at power-up and on a held boundary alike
  localparam int PATTERN_FRAMES = 3;

  // held boundary
  localparam logic [8:0] FRAME_MARKER = 9'b1_1111_1110;
  bit stale_boundary = 1'b0;
  real clock_stop_time = 0.0;
  int marker_phase = -1;
  int marker_matches = 0;
  longint marker_bit = 0;
  int pattern_framings = 0;
  int framing_offset = 0;
  logic [35:0] stale_slots [$];

  initial forever begin
    @(result_clock);
    if (result_aligned && $realtime - last_result_edge > RESULT_CLOCK_GAP) begin
      if (hold_boundary) begin
        stale_boundary = 1'b1;
        clock_stop_time = last_result_edge;
        cut_check = 1'b0;
      end else
        lose_result_alignment("result clock stopped");
    end
    last_result_edge = $realtime;
    #(BIT_PERIOD / 2.0);
    for (int l = 0; l < RESULT_LANES; l++)
      result_history[l] = {result_history[l][34:0], result_data[l] === 1'b1};
    result_bits = result_bits + 1;
    if (!result_aligned)
      search_pattern();
    else begin
      if ((result_bits % FRAME_BITS) == frame_phase)
        receive_frame();
      if (hold_boundary && result_aligned)
        search_marker();
    end
  end

  function automatic bit is_training_frame();
    for (int l = 0; l < RESULT_LANES; l++)
      if (result_history[l] != training_frame(l, result_history[0][16]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic search_pattern();
    logic state;
    state = result_history[0][16];
    if (!is_training_frame())
      return;
    if (pattern_phase == (result_bits % FRAME_BITS))
      pattern_matches = pattern_matches + 1;
    else begin
      pattern_phase = result_bits % FRAME_BITS;
      pattern_matches = 1;
    end
    if (pattern_matches >= PATTERN_FRAMES) begin
      result_aligned = 1'b1;
      result_alignments = result_alignments + 1;
      frame_phase = pattern_phase;
      expected_loaded = 1'b0;
      previous_frame_training = 1'b1;
      image_aligned = state;
      image_result_training = 1'b1;
    end
  endtask

  // the frame phase is the bit count at the end of a frame, three lane words after its marker
  task automatic search_marker();
    int phase;
    for (int l = 0; l < RESULT_LANES; l++)
      if (result_history[l][8:0] != FRAME_MARKER)
        return;
    phase = int'((result_bits + FRAME_BITS - WORD_BITS) % FRAME_BITS);
    if (phase == frame_phase) begin
      marker_matches = 0;
      return;
    end
    if (phase == marker_phase && result_bits - marker_bit == FRAME_BITS)
      marker_matches = marker_matches + 1;
    else begin
      marker_phase = phase;
      marker_matches = 1;
    end
    marker_bit = result_bits;
    if (marker_matches < PATTERN_FRAMES)
      return;
    framing_offset = (frame_phase - phase + FRAME_BITS) % FRAME_BITS;
    frame_phase = phase;
    marker_phase = -1;
    marker_matches = 0;
    result_alignments = result_alignments + 1;
    framed_on_pattern();
  endtask

  task automatic framed_on_pattern();
    pattern_framings = pattern_framings + 1;
    stale_boundary = 1'b0;
    expected_loaded = 1'b0;
    last_result_known = 1'b0;
    sync_pending = 1'b0;
    cut_check = 1'b0;
    previous_frame_training = 1'b1;
    image_result_training = 1'b1;
  endtask

  task automatic lose_result_alignment(input string why);
    if (!in_outage($realtime, 0.0, 0.0))
      report_error($sformatf("result receiver lost alignment (%s)", why));
    result_aligned = 1'b0;
    pattern_matches = 0;
    pattern_phase = -1;
    expected_loaded = 1'b0;
    last_result_known = 1'b0;
    sync_pending = 1'b0;
    cut_check = 1'b0;
    if (result_burst) begin
      result_burst = 1'b0;
      burst_loss_time = $realtime;
      burst_loss_image_aligned = image_aligned;
    end
  endtask

  task automatic receive_frame();
    logic state;
    logic [35:0] slot;
    real frame_start;
    frame_start = $realtime - FRAME_BITS * BIT_PERIOD + BIT_PERIOD / 2.0;
    state = result_history[0][16];
    if (is_training_frame()) begin
      if (stale_boundary) begin
        framing_offset = 0;
        framed_on_pattern();
      end
      if (!previous_frame_training) begin
        result_trainings_seen = result_trainings_seen + 1;
        last_result_known = 1'b0;
        if (realign_on_training) begin
          image_aligned = state;
          lose_result_alignment("training frames");
          return;
        end
      end
      image_aligned = state;
      image_result_training = 1'b1;
      previous_frame_training = 1'b1;
      expected_loaded = 1'b0;
      sync_pending = 1'b0;
      cut_check = 1'b0;
      return;
    end
    for (int j = 0; j < 4; j++) begin
      for (int l = 0; l < RESULT_LANES; l++)
        slot[9 * l + 8 -: 9] = result_history[l][35 - 9 * j -: 9];
      if (result_burst)
        slot[0] = !slot[0];
      if (previous_frame_training && j == 0) begin
        result_slot_index = 0;
        missed_syncs = 0;
        bad_slots = 0;
        image_result_training = 1'b0;
      end
      receive_slot(slot, frame_start + 9 * j * BIT_PERIOD, frame_start + 9 * (j + 1) * BIT_PERIOD,
                   previous_frame_training && j == 0);
      if (!result_aligned)
        return;
    end
    previous_frame_training = 1'b0;
  endtask

  task automatic receive_slot(input logic [35:0] slot, input real start, input real finish, input bit first);
    logic [1:0] kind;
    logic [8:0] number;
    int gap;
    bit good;
    kind = slot[35:34];
    number = slot[33:25];
    good = crc6(slot) == slot[5:0];
    if (good && stale_boundary) begin
      stale_slots.push_back(slot);
      report_error($sformatf("good %s slot %h (sequence %0d, tag %h, bits 8:6 %0d) read at the old word boundary %0.1f ns after the result clock stopped, before the receiver framed on the pattern",
                             kind == TYPE_DATA ? "result" : kind == TYPE_STATUS ? "status" : kind == TYPE_SYNC ? "sync" : "idle",
                             slot, number, slot[24:9], slot[8:6], start - clock_stop_time));
    end

    // superframe
    if (result_slot_index == 0) begin
      if (good && kind == TYPE_SYNC)
        missed_syncs = 0;
      else begin
        missed_syncs = missed_syncs + 1;
        if (first)
          report_error("first slot after the result pattern is not a good sync slot");
      end
      bad_slots = 0;
    end else if (good && kind == TYPE_SYNC)
      report_error($sformatf("sync slot in slot %0d of the superframe", result_slot_index));
    result_slot_index = (result_slot_index + 1) % SLOTS_PER_SUPERFRAME;
    if (!good) begin
      result_crc_errors = result_crc_errors + 1;
      bad_slots = bad_slots + 1;
      if (cut_check && slot != '0)
        report_error($sformatf("result slot %h after a transmit reset is neither whole nor zeros", slot));
      if (!in_outage($realtime, 0.0, 0.0))
        report_error($sformatf("result slot %h fails its CRC", slot));
      if (bad_slots >= 4 && !hold_boundary)
        lose_result_alignment("four bad slots in a superframe");
      return;
    end
    if (missed_syncs >= 2 && !hold_boundary) begin
      lose_result_alignment("no sync slot in two superframes");
      return;
    end

    // A sync slot inside a status period carries s + 1. The period can end just before the sync slot, which
    // then carries the sequence of the idle or result slot that follows, so it is judged at the next good slot.
    if (sync_pending && kind != TYPE_SYNC) begin
      sync_pending = 1'b0;
      if (kind == TYPE_STATUS)
        status_syncs = status_syncs + 1;
      if (pending_sync_sequence != status_sequence + 9'd1 && (kind == TYPE_STATUS || pending_sync_sequence != number))
        report_error($sformatf("sync slot in a status period with s = %0d carries %0d, not %0d", status_sequence,
                               pending_sync_sequence, status_sequence + 9'd1));
    end
    if (kind == TYPE_SYNC && in_status_period) begin
      sync_pending = 1'b1;
      pending_sync_sequence = number;
    end

    if (kind != TYPE_DATA) begin
      image_aligned = slot[8];
      image_core_running = slot[7];
      if (slot[6])
        report_error("flag bit 6 set");
      if (kind != TYPE_STATUS && slot[24:9] != '0)
        report_error("idle or sync slot with a nonzero tag field");
    end

    case (kind)
      TYPE_STATUS: begin
        status_slots = status_slots + 1;
        status_sequence = number;
        last_status_time = finish;
        if (!in_outage(start, 0.0, 300.0))
          report_error($sformatf("status slot (s = %0d) outside an outage", number));
        if (slot[24:9] != default_tag)
          report_error($sformatf("status slot carries tag %h, default tag is %h", slot[24:9], default_tag));
        if (powered_up_status && number != 9'd511)
          report_error($sformatf("first status period after power-up has s = %0d, not 511", number));
        else if (!powered_up_status && last_result_known) begin
          status_checked = status_checked + 1;
          if (number != last_result)
            report_error($sformatf("status slot s = %0d, last result sent was %0d", number, last_result));
        end
        for (int i = 1; i <= WINDOW; i++) begin
          logic [8:0] candidate;
          candidate = number + 9'(i);
          if (held_state[candidate] == HELD && $realtime - held_start[candidate] >= STATUS_AGE)
            release_packet(candidate, STATUS_RELEASED);
        end
        in_status_period = 1'b1;
        expected_loaded = 1'b0;
        after_status_control_seen = 1'b0;
      end

      TYPE_IDLE, TYPE_SYNC: begin
        if (in_status_period && kind == TYPE_IDLE) begin
          in_status_period = 1'b0;
          powered_up_status = 1'b0;
          check_after_status = 1'b1;
          status_end_time = last_status_time;
        end
        if (check_after_status && !after_status_control_seen) begin
          after_status_control_seen = 1'b1;
          after_status_control_sequence = number;
        end
        if (expected_loaded) begin
          gap = int'(number - expected_result);
          if (gap >= 1 && gap <= WINDOW) begin
            report_error($sformatf("%0d results lost before sequence %0d", gap, number));
            lose_results(number);
          end else if (gap > WINDOW)
            report_error($sformatf("idle or sync slot sequence %0d, expected %0d", number, expected_result));
        end
      end

      default: begin
        if (log_file != 0)
          $fdisplay(log_file, "result %0d %h", LANE, slot);
        receive_result(number, slot[24:9], slot[8:6], finish);
      end
    endcase
  endtask

  task automatic lose_results(input logic [8:0] number);
    while (expected_result != number) begin
      if (held_state[expected_result] == HELD)
        release_packet(expected_result, LOST_RELEASED);
      expected_result = expected_result + 1;
    end
  endtask

  task automatic receive_result(input logic [8:0] number, input logic [15:0] tag, input logic [2:0] source,
                                input real finish);
    int gap;
    real latency;
    logic [18:0] wanted;
    if (in_status_period) begin
      in_status_period = 1'b0;
      powered_up_status = 1'b0;
      check_after_status = 1'b1;
      status_end_time = last_status_time;
    end
    if (check_after_status) begin
      check_after_status = 1'b0;
      if (after_status_control_seen && after_status_control_sequence != number)
        report_error($sformatf("idle or sync slot after the status period carries %0d, first result is %0d",
                               after_status_control_sequence, number));
      if (held_state[number] != FREE && status_end_time > held_end[number] + max_skew() + 300.0)
        report_error($sformatf("last status slot %0.1f ns after the end of the first accepted descriptor",
                               status_end_time - held_end[number] - max_skew()));
    end
    if (!expected_loaded) begin
      expected_loaded = 1'b1;
      expected_result = number;
    end
    gap = int'(number - expected_result);
    if (gap > WINDOW) begin
      report_error($sformatf("result sequence %0d, expected %0d", number, expected_result));
      return;
    end
    if (gap > 0) begin
      report_error($sformatf("%0d results lost before sequence %0d", gap, number));
      lose_results(number);
    end
    expected_result = number + 1;
    last_result = number;
    last_result_known = 1'b1;

    case (held_state[number])
      HELD: ;
      STATUS_RELEASED: begin
        report_error($sformatf("result for sequence %0d, which a status slot released", number));
        return;
      end
      SAFEGUARD_RELEASED: begin
        report_error($sformatf("result for sequence %0d after the safeguard released it, %0.1f ns after its descriptor",
                               number, finish - held_end[number] - max_skew()));
        return;
      end
      ANSWERED: begin
        report_error($sformatf("second result for sequence %0d, %0.1f ns after its descriptor", number,
                               finish - held_end[number] - max_skew()));
        return;
      end
      default: begin
        report_error($sformatf("result for sequence %0d, which was never sent", number));
        return;
      end
    endcase

    latency = finish - held_end[number] - max_skew();
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > LATENCY_LIMIT)
      report_error($sformatf("result for sequence %0d after %0.1f ns", number, latency));
    held_state[number] = ANSWERED;
    foreach (expected_key[i])
      if (expected_key[i] == held_descriptor[number] && !held_corrupted[number]) begin
        if (held_start[number] < expected_since[i])
          break;
        wanted = expected_outcome[i];
        expected_checked = expected_checked + 1;
        if ({tag, source} != wanted)
          report_error($sformatf("sequence %0d tag %h source %0d, expected tag %h source %0d", number, tag, source,
                                 wanted[18:3], wanted[2:0]));
        break;
      end
    if (source <= SOURCE_IPV4 || source == SOURCE_QUARANTINE) begin
      answered = answered + 1;
      if (outage_active)
        outage_answers.push_back(held_start[number]);
      if (held_corrupted[number])
        report_error($sformatf("lookup result for corrupted descriptor %0d", number));
      if (tables_empty && (source != SOURCE_DEFAULT || tag != default_tag))
        report_error($sformatf("sequence %0d tag %h source %0d, expected the default tag %h with source 0", number,
                               tag, source, default_tag));
    end else if (source == SOURCE_ERROR) begin
      error_results = error_results + 1;

      // an uncorrectable table word gives source 7 as well, which the log's checker judges
      if (tag != (default_tag ^ 16'(plant_error_tag)) &&
          !(tag == previous_default_tag && held_start[number] < default_changed_at))
        report_error($sformatf("error result %0d with tag %h, default tag is %h", number, tag, default_tag));
      if (tables_empty && !held_corrupted[number] && !in_outage(held_start[number], LATENCY_LIMIT + 200.0, 0.0))
        report_error($sformatf("error result for good descriptor %0d", number));
    end else
      report_error($sformatf("sequence %0d with source %0d", number, source));
  endtask

  function automatic real max_skew();
    real most;
    most = 0.0;
    for (int l = 0; l < DESCRIPTOR_LANES; l++)
      if (lane_skew[l] + lane_closure[l] / 2.0 + lane_offset[l] * BIT_PERIOD > most)
        most = lane_skew[l] + lane_closure[l] / 2.0 + lane_offset[l] * BIT_PERIOD;
    return most;
  endfunction

  // every packet has an outcome once the traffic has stopped for longer than the safeguard
  function automatic int unresolved();
    int count;
    count = 0;
    for (int i = 0; i < RING; i++)
      if (held_state[i] == HELD)
        count = count + 1;
    return count;
  endfunction

  function automatic int not_answered_between(input real from, input real to);
    int count;
    count = 0;
    for (int i = 0; i < RING; i++)
      if (held_state[i] != FREE && held_end[i] >= from && held_end[i] <= to && held_state[i] != ANSWERED)
        count = count + 1;
    return count;
  endfunction

  function automatic bit link_running();
    return !training && result_aligned && image_aligned && !image_result_training && !in_status_period;
  endfunction

  task automatic summary();
    $display("side %s: %0d descriptors, %0d lookup results, %0d error results, %0d status, %0d safeguard, %0d lost defaults, %0d status slots, %0d bad result slots, %0d descriptor trainings, %0d result alignments, worst latency %0.1f ns, %0d errors",
             NAME, descriptors_sent, answered, error_results, status_defaults, safeguard_defaults,
             lost_defaults, status_slots, result_crc_errors, descriptor_trainings, result_alignments,
             worst_latency, errors);
  endtask

endmodule
