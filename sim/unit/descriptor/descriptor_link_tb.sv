`timescale 1ns/1ps

module descriptor_link_tb;

  localparam int LANES = 13;
  localparam real BIT_TIME = 1.66683;
  localparam real CORE_PERIOD = 13.3320;
  localparam int REACTION_FRAMES = 16;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0.3f us: %s", $realtime / 1000.0, what);
    end
  endtask

  // core side
  logic core_clock = 1'b0;
  logic core_power_reset = 1'b0;
  logic reset_request = 1'b0;
  logic port_open = 1'b0;
  logic hold_off = 1'b0;

  always #(CORE_PERIOD / 2) core_clock = !core_clock;

  // link pins
  logic             pin_clock = 1'b0;
  logic [LANES-1:0] pin_data = '0;

  logic                    clock_present;
  logic                    receive_clock;
  logic                    receive_reset;
  logic                    entry_valid;
  ermine_pkg::lane_entry_t entry;
  logic                    entry_ready;
  logic                    aligned;
  logic                    accepting;
  logic [8:0]              resume_sequence;
  logic                    peer_aligned;
  logic [15:0]             crc_error_count;
  logic [15:0]             gap_count;
  logic [7:0]              retrain_count;
  ermine_pkg::link_margin_t margin;
  logic                    receive_hold;

  assign entry_ready = port_open && !hold_off;

  descriptor_link #(.LANES(LANES)) dut (
    .pin_clock(pin_clock),
    .pin_data(pin_data),
    .core_clock(core_clock),
    .core_power_reset(core_power_reset),
    .reset_request(reset_request),
    .clock_present(clock_present),
    .receive_clock(receive_clock),
    .receive_reset(receive_reset),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_ready(entry_ready),
    .port_open(port_open),
    .aligned(aligned),
    .accepting(accepting),
    .resume_sequence(resume_sequence),
    .peer_aligned(peer_aligned),
    .crc_error_count(crc_error_count),
    .gap_count(gap_count),
    .retrain_count(retrain_count),
    .margin(margin),
    .receive_hold(receive_hold)
  );

  // slot and frame builders
  function automatic logic [7:0] crc8(input logic [108:0] data);
    logic [7:0] value;
    value = 8'hff;
    for (int i = 108; i >= 0; i--) value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
    return value;
  endfunction

  function automatic logic [116:0] make_slot(input logic [1:0] kind, input logic [8:0] sequence_number,
                                             input logic [97:0] body);
    logic [116:0] slot;
    slot[116:115] = kind;
    slot[114:17] = body;
    slot[16:8] = sequence_number;
    slot[7:0] = crc8(slot[116:8]);
    return slot;
  endfunction

  function automatic logic [35:0] training_word(input int lane, input logic state);
    logic [3:0] number;
    number = 4'(lane);
    return {9'b1_1111_1110, 1'b0, number, ~number, 1'b0, state, ~state, 6'b001011, 9'b0_1010_1010};
  endfunction

  // sender: a ring of frames written one frame ahead of the lanes
  logic [35:0] ring [8][LANES];
  real         skew [LANES];
  real         jitter;
  real         lane_jitter [LANES];
  real         epoch_start;
  bit          running = 1'b0;
  int          epoch = 0;

  // switch chip state
  logic       switch_peer_state = 1'b1;
  bit [REACTION_FRAMES-1:0] aligned_history;
  logic [8:0] next_sequence = 9'd0;
  int         superframe_slot;
  bit         sending_slots;
  int         descriptor_percent = 85;
  int         corrupt_descriptors = 0;
  int         corrupt_slots = 0;
  int         skip_sequences = 0;
  int         drop_syncs = 0;
  int         slots_sent = 0;

  logic [97:0] sent_body [512];
  real         sent_time [512];
  real         latest_skew;
  bit          sent_good [512];
  bit          sent_lost [512];
  int          good_descriptors_sent = 0;
  int          corrupted_sent = 0;

  task automatic build_frame(input int frame_number);
    logic [116:0] slots [4];
    if (!sending_slots && aligned_history[REACTION_FRAMES-1]) begin
      sending_slots = 1'b1;
      superframe_slot = 0;
    end
    if (!aligned_history[REACTION_FRAMES-1]) sending_slots = 1'b0;

    if (!sending_slots) begin
      for (int l = 0; l < LANES; l++) ring[frame_number % 8][l] = training_word(l, switch_peer_state);
      return;
    end

    for (int k = 0; k < 4; k++) begin
      logic [97:0] body;
      bit          corrupt;
      corrupt = 1'b0;
      if (skip_sequences > 0) begin
        for (int s = 0; s < skip_sequences; s++) begin
          sent_good[next_sequence] = 1'b0;
          sent_lost[next_sequence] = 1'b1;
          next_sequence++;
        end
        skip_sequences = 0;
      end
      if (superframe_slot % 64 == 0) begin
        slots[k] = make_slot(2'b10, next_sequence, {switch_peer_state, 97'd0});
        if (drop_syncs > 0) begin
          slots[k][116:115] = 2'b00;
          slots[k][7:0] = crc8(slots[k][116:8]);
          drop_syncs--;
        end
      end else if ($urandom_range(99) < descriptor_percent) begin
        body = {6'($urandom_range(47)), 12'($urandom), 48'({$urandom, $urandom}), 32'($urandom)};
        slots[k] = make_slot(2'b01, next_sequence, body);
        sent_body[next_sequence] = body;
        sent_time[next_sequence] = epoch_start + real'(frame_number * 36 + 9 * k + 9) * BIT_TIME + latest_skew;
        if (corrupt_descriptors > 0) begin
          corrupt = 1'b1;
          corrupt_descriptors--;
        end
        sent_good[next_sequence] = !corrupt;
        sent_lost[next_sequence] = corrupt;
        if (!corrupt) good_descriptors_sent++;
        next_sequence++;
      end else begin
        slots[k] = make_slot(2'b00, next_sequence, {switch_peer_state, 97'd0});
        if (corrupt_slots > 0) begin
          corrupt = 1'b1;
          corrupt_slots--;
        end
      end
      if (corrupt) begin
        int position;
        position = $urandom_range(116);
        slots[k][position] = !slots[k][position];
        corrupted_sent++;
      end
      superframe_slot++;
      slots_sent++;
    end

    for (int l = 0; l < LANES; l++)
      ring[frame_number % 8][l] = {slots[0][9*l +: 9], slots[1][9*l +: 9], slots[2][9*l +: 9], slots[3][9*l +: 9]};
  endtask

  // the generator runs one frame ahead of a lane with no skew
  task automatic generator(input int this_epoch);
    for (int f = 0; running && epoch == this_epoch; f++) begin
      real target;
      target = epoch_start + real'(f - 1) * 36.0 * BIT_TIME;
      if (target > $realtime) #(target - $realtime);
      if (!running || epoch != this_epoch) break;
      aligned_history = {aligned_history[REACTION_FRAMES-2:0], aligned};
      build_frame(f);
    end
  endtask

  task automatic lane_sender(input int lane, input int this_epoch);
    for (longint k = 0; running && epoch == this_epoch; k++) begin
      real target;
      target = epoch_start + real'(k) * BIT_TIME + skew[lane] + (real'($urandom_range(2000)) / 1000.0 - 1.0) * lane_jitter[lane];
      if (target > $realtime) #(target - $realtime);
      if (!running || epoch != this_epoch) break;
      pin_data[lane] = ring[(k / 36) % 8][lane][35 - (k % 36)];
    end
  endtask

  // clock centred in the data eye of a lane with no skew
  task automatic clock_sender(input int this_epoch);
    for (longint k = 0; running && epoch == this_epoch; k++) begin
      real target;
      target = epoch_start + (real'(k) + 0.5) * BIT_TIME + 24.0 * BIT_TIME;
      if (target > $realtime) #(target - $realtime);
      if (!running || epoch != this_epoch) break;
      pin_clock = !pin_clock;
    end
  endtask

  event link_started;

  // one sender process per lane and one each for the clock and the frames, restarted with every epoch
  for (genvar l = 0; l < LANES; l++) begin : g_sender
    initial forever begin
      @(link_started);
      #(0.001);
      lane_sender(l, epoch);
    end
  end

  initial forever begin
    @(link_started);
    #(0.001);
    fork
      generator(epoch);
      clock_sender(epoch);
    join
  end

  task automatic start_link();
    epoch++;
    aligned_history = '0;
    sending_slots = 1'b0;
    epoch_start = $realtime + 50.0;
    for (int f = 0; f < 8; f++)
      for (int l = 0; l < LANES; l++) ring[f][l] = training_word(l, switch_peer_state);
    running = 1'b1;
    -> link_started;
  endtask

  task automatic stop_link();
    running = 1'b0;
  endtask

  int descriptors_mark;
  int sent_mark;

  // scoreboard on the lane entries
  bit         tracking = 1'b0;
  logic [8:0] answer_next;
  int         descriptor_entries = 0;
  int         gap_entries = 0;
  int         end_entries = 0;
  int         drops = 0;
  real        latency_max = 0.0;
  bit         allow_drops = 1'b0;
  int         error_answers = 0;
  bit         accepting_previous = 1'b0;

  always @(posedge receive_clock) begin
    if (accepting && !accepting_previous) begin
      tracking = 1'b1;
      answer_next = resume_sequence;
    end
    accepting_previous = accepting;

    if (entry_valid && entry_ready) begin
      case (entry.kind)
        ermine_pkg::ENTRY_END: begin
          end_entries++;
          tracking = 1'b0;
        end
        ermine_pkg::ENTRY_DESCRIPTOR, ermine_pkg::ENTRY_GAP: begin
          logic [8:0] first;
          first = entry.sequence_number - 9'(entry.gap_count);
          check(tracking, "entry written while not accepting");
          check(first == answer_next,
                $sformatf("entry starts at %0d, expected %0d", first, answer_next));
          for (int s = 0; s < int'(entry.gap_count); s++) begin
            logic [8:0] missing;
            missing = first + 9'(s);
            if (allow_drops && sent_good[missing]) begin
              drops++;
              sent_good[missing] = 1'b0;
            end else begin
              check(sent_lost[missing], $sformatf("sequence %0d answered as a gap but was sent good", missing));
            end
            sent_lost[missing] = 1'b0;
            error_answers++;
          end
          if (entry.kind == ermine_pkg::ENTRY_DESCRIPTOR) begin
            check(sent_good[entry.sequence_number],
                  $sformatf("descriptor %0d was not sent good", entry.sequence_number));
            check(entry.descriptor == sent_body[entry.sequence_number],
                  $sformatf("descriptor %0d fields differ", entry.sequence_number));
            sent_good[entry.sequence_number] = 1'b0;
            descriptor_entries++;
            if (!allow_drops && $realtime - sent_time[entry.sequence_number] > latency_max)
              latency_max = $realtime - sent_time[entry.sequence_number];
            answer_next = entry.sequence_number + 9'd1;
          end else begin
            check(entry.gap_count != 0, "gap entry without a gap");
            gap_entries++;
            answer_next = entry.sequence_number;
          end
        end
        default: check(1'b0, "unknown entry kind");
      endcase
    end
  end

  always @(posedge aligned) $display("%0.3f us: aligned", $realtime / 1000.0);

  // training results: every change is one capture, made as training reaches aligned or as a sweep fails
  localparam real TAP_TIME = 0.025;
  localparam int  EYE_SPAN = 14;

  int                       delay_taps [LANES];
  ermine_pkg::link_margin_t margin_previous;
  bit                       margin_started = 1'b0;
  int                       aligned_captures = 0;
  int                       failed_captures = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_taps
    always @(posedge receive_clock) delay_taps[l] = dut.g_lane[l].delay.taps;
  end

  function automatic real from_whole(input real value);
    return value - real'($rtoi(value + 1000.5) - 1000);
  endfunction

  task automatic check_capture();
    ermine_pkg::lane_margin_t [LANES-1:0] lanes;
    ermine_pkg::lane_margin_t lane;
    real placement;
    real arrival;
    real arrival_0;
    int  short_lanes;
    short_lanes = 0;
    lanes = margin.lanes;
    for (int l = 0; l < LANES; l++) begin
      lane = lanes[l];
      check(lane.first <= lane.last && int'(lane.centre) == (int'(lane.first) + int'(lane.last)) / 2,
            $sformatf("lane %0d margin %0d..%0d does not centre on tap %0d", l, lane.first, lane.last, lane.centre));
      if (int'(lane.last) - int'(lane.first) < EYE_SPAN) short_lanes++;
      if (margin.failed) begin
        check(lane.bit_shift == 0 && lane.cycle_delay == 0,
              $sformatf("lane %0d has a shift or delay at a failed sweep", l));
        continue;
      end

      // the chosen tap is where the delay was left, at the skew of the lane, and shift and delay line the
      // lanes up
      check(delay_taps[l] == int'(lane.centre),
            $sformatf("lane %0d captured tap %0d, its delay is at %0d", l, lane.centre, delay_taps[l]));
      placement = from_whole((skew[l] - skew[0] + real'(int'(lane.centre) - int'(lanes[0].centre)) * TAP_TIME)
                             / BIT_TIME);
      check(placement < 0.15 && placement > -0.15,
            $sformatf("lane %0d tap %0d sits %0.2f bits off its skew", l, lane.centre, placement));
      arrival = (skew[l] + real'(lane.centre) * TAP_TIME) / BIT_TIME + real'(4 * int'(lane.cycle_delay) + int'(lane.bit_shift));
      if (l == 0) arrival_0 = arrival;
      check(arrival - arrival_0 < 0.5 && arrival - arrival_0 > -0.5,
            $sformatf("lane %0d shift %0d delay %0d leaves it %0.2f bits from lane 0", l, lane.bit_shift,
                      lane.cycle_delay, arrival - arrival_0));
    end
    check(margin.failed == (short_lanes != 0),
          $sformatf("%0d lanes without an eye at a capture with FAILED %0d", short_lanes, margin.failed));
  endtask

  always @(posedge receive_clock) begin
    if (margin_started && margin != margin_previous) begin
      check(margin.count == margin_previous.count + 3'd1,
            $sformatf("margin count went from %0d to %0d", margin_previous.count, margin.count));
      check(margin.failed == !aligned, $sformatf("capture with FAILED %0d while aligned is %0d", margin.failed, aligned));
      if (margin.failed) failed_captures++;
      else aligned_captures++;
      check_capture();
    end
    margin_previous = margin;
  end

  // waits
  task automatic wait_accepting(input real limit_us, input string what, output real took_us);
    real start;
    start = $realtime;
    while (!accepting && $realtime - start < limit_us * 1000.0) @(posedge core_clock);
    took_us = ($realtime - start) / 1000.0;
    check(accepting, $sformatf("%s: not accepting within %0.1f us", what, limit_us));
    $display("%0.3f us: %s, accepting after %0.2f us", $realtime / 1000.0, what, took_us);
  endtask

  task automatic run_traffic(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  // counts are compared between quiet points, when no descriptor is in flight
  task automatic quiet_mark();
    descriptor_percent = 0;
    #(1000.0);
    descriptors_mark = descriptor_entries;
    sent_mark = good_descriptors_sent;
    descriptor_percent = 85;
  endtask

  task automatic settle_counts(input string what);
    descriptor_percent = 0;
    #(1000.0);
    check(descriptor_entries - descriptors_mark == good_descriptors_sent - sent_mark,
          $sformatf("%s: %0d descriptor entries for %0d good descriptors sent", what,
                    descriptor_entries - descriptors_mark, good_descriptors_sent - sent_mark));
    descriptor_percent = 85;
  endtask

  real took;
  int  skew_limit;
  int  jitter_ps;
  int  crc_mark;
  int  gap_mark;
  int  retrain_mark;
  int  end_mark;
  int  captures_mark;
  int  weak_lane;
  real weak_start;
  ermine_pkg::lane_margin_t [LANES-1:0] weak_margin;
  ermine_pkg::link_margin_t margin_mark;

  initial begin
    // lane skew in thousandths of a bit time either way from lane 0, +skew=<n> to change it
    if (!$value$plusargs("skew=%d", skew_limit)) skew_limit = 14000;
    // peak jitter of every data edge in ps, +jitter=<n> to change it
    if (!$value$plusargs("jitter=%d", jitter_ps)) jitter_ps = 60;
    jitter = real'(jitter_ps) / 1000.0;
    for (int l = 0; l < LANES; l++) lane_jitter[l] = jitter;
    for (int l = 0; l < LANES; l++)
      skew[l] = 24.0 * BIT_TIME + real'(int'($urandom_range(2 * skew_limit)) - skew_limit) / 1000.0 * BIT_TIME;
    skew[0] = 24.0 * BIT_TIME + 0.3 * BIT_TIME;
    latest_skew = 0.0;
    for (int l = 0; l < LANES; l++) if (skew[l] > latest_skew) latest_skew = skew[l];
    for (int s = 0; s < 512; s++) begin
      sent_good[s] = 1'b0;
      sent_lost[s] = 1'b0;
    end

    // a rising edge, so that asynchronous resets act in a four-state simulator
    #(1.0);
    core_power_reset = 1'b1;
    #(100.0);
    core_power_reset = 1'b0;
    // the entry's kind has no reset and is data until entry_valid rises
    check(!$isunknown({clock_present, receive_reset, entry_valid, aligned, accepting, resume_sequence,
                       peer_aligned, crc_error_count, gap_count, retrain_count}),
          "unknown control output after the power-up reset");
    check(!entry_valid || !$isunknown(entry.kind), "unknown entry kind with entry_valid after the power-up reset");
    check(margin == '0 && receive_hold, "margins not cleared or receive domain not held after the power-up reset");
    margin_previous = '0;
    margin_started = 1'b1;
    port_open = 1'b1;
    start_link();

    // power-up training
    wait_accepting(100.0, "power-up training", took);
    check(took < 40.0, "power-up training above 40 us");
    check(aligned_captures == 1 && !receive_hold, "power-up training did not leave one capture with the side running");
    check(peer_aligned == switch_peer_state, "peer_aligned differs from the switch chip's state");

    // steady traffic with a bad descriptor, a bad idle slot and a gap
    quiet_mark();
    crc_mark = crc_error_count;
    gap_mark = gap_count;
    run_traffic(2.0);
    corrupt_descriptors = 1;
    run_traffic(1.0);
    corrupt_slots = 1;
    descriptor_percent = 0;
    run_traffic(0.5);
    descriptor_percent = 85;
    skip_sequences = 3;
    run_traffic(2.0);
    settle_counts("traffic");
    check(int'(crc_error_count) - crc_mark == 2, $sformatf("crc errors %0d, expected 2", int'(crc_error_count) - crc_mark));
    check(int'(gap_count) - gap_mark >= 2, "gap count did not grow");
    check(aligned && accepting, "link dropped during clean traffic");

    // backpressure for a few slots
    run_traffic(1.0);
    allow_drops = 1'b1;
    hold_off = 1'b1;
    #(200.0);
    hold_off = 1'b0;
    run_traffic(1.0);
    descriptor_percent = 0;
    #(1000.0);
    descriptor_percent = 85;
    allow_drops = 1'b0;
    check(aligned && accepting, "link dropped after backpressure");
    check(drops > 0, "no descriptor was dropped under backpressure");

    // port closed and reopened, as in a core reset
    port_open = 1'b0;
    run_traffic(1.0);
    check(!accepting, "accepting with the port closed");
    port_open = 1'b1;
    #(200.0);
    check(accepting, "not accepting after the port reopened");
    quiet_mark();
    run_traffic(2.0);
    settle_counts("reopen");

    // forwarded clock drop
    retrain_mark = retrain_count;
    margin_mark = margin;
    stop_link();
    #(3000.0);
    check(!clock_present, "clock loss not seen");
    check(!aligned && !accepting, "still aligned with no clock");
    check(receive_hold, "receive domain not held with no clock");
    check(margin == margin_mark, "margins changed while the clock was lost");
    start_link();
    wait_accepting(100.0, "clock return", took);
    check(took < 40.0, "retraining after the clock returned above 40 us");
    check(int'(retrain_count) == retrain_mark + 1, "retrain count did not grow by one");
    quiet_mark();
    run_traffic(2.0);
    settle_counts("after clock return");

    // crc burst loses alignment
    end_mark = end_entries;
    retrain_mark = retrain_count;
    corrupt_descriptors = 8;
    run_traffic(0.5);
    check(end_entries == end_mark + 1, "no end entry on lost alignment");
    wait_accepting(100.0, "crc burst", took);
    check(int'(retrain_count) == retrain_mark + 1, "retrain count did not grow after the crc burst");
    run_traffic(2.0);

    // the switch chip's result receiver state follows in idle and sync slots
    switch_peer_state = 1'b0;
    run_traffic(1.5);
    check(!peer_aligned, "peer_aligned did not follow the switch chip's state to 0");
    switch_peer_state = 1'b1;
    run_traffic(1.5);
    check(peer_aligned, "peer_aligned did not follow the switch chip's state to 1");

    // a gap beyond the window loses alignment
    end_mark = end_entries;
    retrain_mark = retrain_count;
    skip_sequences = 200;
    run_traffic(0.5);
    check(end_entries == end_mark + 1, "no end entry after a gap of 200");
    wait_accepting(100.0, "gap of 200", took);
    check(int'(retrain_count) == retrain_mark + 1, "retrain count did not grow after the gap of 200");
    run_traffic(2.0);

    // two missing syncs lose alignment
    end_mark = end_entries;
    drop_syncs = 2;
    run_traffic(4.0);
    check(end_entries == end_mark + 1, "no end entry after two missing syncs");
    wait_accepting(100.0, "missing syncs", took);

    // a requested reset retrains too, and the last training's results stay until the next is captured
    captures_mark = aligned_captures;
    margin_mark = margin;
    reset_request = 1'b1;
    #(100.0);
    reset_request = 1'b0;
    check(receive_hold && receive_reset, "a reset request did not hold the receive domain");
    #(500.0);
    check(margin == margin_mark, "margins changed by a receive reset");
    wait_accepting(100.0, "reset request", took);
    check(aligned_captures == captures_mark + 1 && margin.count == margin_mark.count + 3'd1,
          "retraining after a reset request was not captured once");
    quiet_mark();
    run_traffic(2.0);
    settle_counts("after reset request");

    // a requested reset with the port closed until well after the first sync
    port_open = 1'b0;
    reset_request = 1'b1;
    #(100.0);
    reset_request = 1'b0;
    while (!aligned) @(posedge core_clock);
    #(3000.0);
    check(!accepting, "accepting with the port closed after training");
    port_open = 1'b1;
    wait_accepting(1.0, "port opened after training", took);
    quiet_mark();
    run_traffic(2.0);
    settle_counts("port opened after training");

    // a lane with a narrow eye fails every sweep, and each failed sweep is captured with the lane's short run
    weak_lane = $urandom_range(LANES - 1, 1);
    captures_mark = failed_captures;
    margin_mark = margin;
    lane_jitter[weak_lane] = 0.7;
    reset_request = 1'b1;
    #(100.0);
    reset_request = 1'b0;
    weak_start = $realtime;
    while (failed_captures < captures_mark + 2 && $realtime - weak_start < 60_000.0) @(posedge core_clock);
    check(failed_captures == captures_mark + 2, "two failed sweeps were not captured");
    check(!aligned && margin.failed && margin.count == margin_mark.count + 3'd2,
          $sformatf("failed sweeps left aligned %0d, FAILED %0d, count %0d", aligned, margin.failed, margin.count));
    weak_margin = margin.lanes;
    check(int'(weak_margin[weak_lane].last) - int'(weak_margin[weak_lane].first) < EYE_SPAN,
          $sformatf("weak lane %0d captured a run of %0d..%0d", weak_lane, weak_margin[weak_lane].first,
                    weak_margin[weak_lane].last));
    $display("%0.3f us: weak lane %0d failed sweeps, run %0d..%0d", $realtime / 1000.0, weak_lane,
             weak_margin[weak_lane].first, weak_margin[weak_lane].last);
    lane_jitter[weak_lane] = jitter;
    captures_mark = aligned_captures;
    wait_accepting(100.0, "weak lane restored", took);
    check(aligned_captures == captures_mark + 1 && !margin.failed, "training after the weak lane was not captured");
    quiet_mark();
    run_traffic(2.0);
    settle_counts("after the weak lane");

    $display("captures: %0d at aligned, %0d at failed sweeps", aligned_captures, failed_captures);
    $display("descriptor entries %0d, gap entries %0d, error answers %0d, end entries %0d",
             descriptor_entries, gap_entries, error_answers, end_entries);
    $display("crc errors %0d, gaps %0d, retrains %0d, backpressure drops %0d", crc_error_count, gap_count,
             retrain_count, drops);
    $display("largest latency from the end of a slot on the latest lane to its entry %0.1f ns", latency_max);
    check(latency_max < 200.0, "entry latency above 200 ns");
    if (failures == 0) $display("PASS descriptor_link_tb: %0d checks", checks);
    else $display("FAIL descriptor_link_tb: %0d of %0d checks failed", failures, checks);
    $finish;
  end

  initial begin
    #(400_000.0);
    $display("FAIL descriptor_link_tb: time-out");
    $finish;
  end

endmodule
