`timescale 1ns / 1ps

module result_transmitter_tb;
  import ermine_pkg::*;

  localparam real PERIOD = 6.667;
  // bounds at the lane outputs, one cycle less than at the pins
  localparam int EXIT_BOUND_CYCLES = 15;
  localparam int SLOT_BOUND_CYCLES = 16;
  // a slot leaves the lane register this many cycles after its build at most
  localparam int BUILD_WINDOW_CYCLES = 17;

  logic                          clock = 0;
  logic                          reset = 1;
  logic                          result_valid = 0;
  result_entry_t                 result = '0;
  logic                          result_ready;
  logic                          result_stream_drained = 0;
  logic                          aligned = 0;
  logic                          accepting = 0;
  logic                          peer_aligned = 0;
  logic [8:0]                    resume_sequence = 9'd100;
  logic                          core_running = 0;
  logic [15:0]                   default_tag = 16'h0000;
  logic [RESULT_LANES-1:0][3:0]  lane_bits;
  logic                          training;
  logic                          status_active;

  result_transmitter dut (.*);

  always #(PERIOD / 2) clock = !clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 30)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  // independent check: running the register over the whole slot leaves zero
  function automatic logic [5:0] crc_residue(input logic [35:0] slot);
    logic [5:0] register;
    register = 6'h3f;
    for (int i = 35; i >= 0; i--)
      register = {register[4:0], register[5] ^ slot[i]} ^ {4'b0, register[5] ^ slot[i], 1'b0};
    return register;
  endfunction

  // stimulus bookkeeping
  longint       cycle = 0;
  result_entry_t expected [$];
  longint        taken_at [$];
  longint        worst_result_latency = 0;
  longint        last_pop_emitted = -1;
  longint       accepting_rise = -1;
  bit           drop_seen = 1;
  longint       drained_at = -1;
  longint       marker_taken_at = -1;
  longint       flags_changed_at = 0;
  bit           status_hold = 0;
  longint       status_hold_start = -1;
  int           results_taken = 0;
  int           results_discarded = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (!reset && result_valid && result_ready) begin
      if (training) begin
        results_discarded++;
        if (result.end_marker)
          drained_at = cycle;
      end else begin
        expected.push_back(result);
        taken_at.push_back(cycle);
        if (result.end_marker)
          marker_taken_at = cycle;
        results_taken++;
      end
    end
    if (!reset && result_stream_drained)
      drained_at = cycle;
  end

  // stream decoding
  bit           locked = 0;
  bit           stream [RESULT_LANES][$];
  int           frames = 0;
  int           training_frames_seen = 0;
  int           slots_seen = 0;
  int           result_slots = 0;
  int           status_slots = 0;
  int           idle_slots = 0;
  int           sync_slots = 0;
  int           slot_position = -1;
  logic [8:0]   last_sent = 9'd511;
  logic [8:0]   next_sequence = 9'd0;
  bit           in_status = 0;
  longint       worst_exit = 0;
  bit           end_marker_due = 0;

  // a result read while another waits in the transmitter is timed from that one's slot
  function automatic longint head_since(longint taken);
    return taken > last_pop_emitted ? taken : last_pop_emitted;
  endfunction

  task automatic check_slot(logic [35:0] slot, longint emitted);
    logic [1:0]  kind;
    logic [8:0]  number;
    logic [15:0] tag;
    logic [2:0]  flags;
    kind = slot[35:34];
    number = slot[33:25];
    tag = slot[24:9];
    flags = slot[8:6];
    slots_seen++;

    if (crc_residue(slot) != 0)
      fail($sformatf("crc of slot %h", slot));

    if (slot_position >= 0)
      slot_position = (slot_position + 1) % 64;
    if (kind == RESULT_SYNC) begin
      sync_slots++;
      if (slot_position != 0)
        fail($sformatf("sync slot at position %0d", slot_position));
    end else if (slot_position == 0) begin
      fail("slot 0 is not a sync slot");
    end

    if (kind != RESULT_DATA && flags != {aligned, core_running, 1'b0} && emitted - flags_changed_at > 24)
      fail($sformatf("flags %b", flags));

    // end markers show as the first status slot, in order with the results; slots emitted up to
    // 16 cycles after the take can have been built before it
    if (kind != RESULT_SYNC && expected.size() != 0 && expected[0].end_marker) begin
      if (kind == RESULT_STATUS) begin
        void'(expected.pop_front());
        void'(taken_at.pop_front());
        last_pop_emitted = emitted;
        status_hold = 1;
        status_hold_start = emitted;
      end else if (kind == RESULT_DATA || emitted - head_since(marker_taken_at) > BUILD_WINDOW_CYCLES) begin
        fail("end marker not followed by a status slot");
      end
    end
    if (drained_at >= 0 && emitted - head_since(drained_at) > BUILD_WINDOW_CYCLES) begin
      status_hold = 1;
      status_hold_start = emitted;
      drained_at = -1;
    end

    case (kind)
      RESULT_DATA: begin
        result_slots++;
        if (expected.size() == 0) begin
          fail("result slot without a result");
        end else begin
          if ({number, tag, flags} != {expected[0].sequence_number, expected[0].tag, expected[0].source})
            fail($sformatf("result %0d/%h/%0d expected %0d/%h/%0d", number, tag, flags,
                           expected[0].sequence_number, expected[0].tag, expected[0].source));
          if (emitted - head_since(taken_at[0]) > SLOT_BOUND_CYCLES)
            fail($sformatf("result sent %0d cycles after it was read or its predecessor sent",
                           emitted - head_since(taken_at[0])));
          if (emitted - head_since(taken_at[0]) > worst_result_latency)
            worst_result_latency = emitted - head_since(taken_at[0]);
          void'(expected.pop_front());
          void'(taken_at.pop_front());
          last_pop_emitted = emitted;
        end
        last_sent = number;
        next_sequence = number + 1'b1;
        in_status = 0;
        status_hold = 0;
        drop_seen = 0;
      end
      RESULT_STATUS: begin
        status_slots++;
        in_status = 1;
        if (number != last_sent)
          fail($sformatf("status sequence %0d, last sent %0d", number, last_sent));
        if (tag != default_tag)
          fail($sformatf("status tag %h", tag));
        if (status_hold && drop_seen && accepting) begin
          longint since;
          since = emitted - ((accepting_rise > status_hold_start) ? accepting_rise : status_hold_start);
          if (since > worst_exit)
            worst_exit = since;
          if (since > EXIT_BOUND_CYCLES)
            fail($sformatf("status slot %0d cycles after the period could end", since));
        end
      end
      RESULT_IDLE, RESULT_SYNC: begin
        if (kind == RESULT_IDLE)
          idle_slots++;
        if (in_status && kind == RESULT_IDLE) begin
          next_sequence = resume_sequence;
          in_status = 0;
        end
        if (tag != 0)
          fail("idle or sync tag not zero");
        if (in_status ? !(number == 9'(last_sent + 1) || (accepting && number == resume_sequence))
                      : number != next_sequence)
          fail($sformatf("%s sequence %0d, expected %0d", in_status ? "status period sync" : "idle or sync", number,
                         in_status ? 9'(last_sent + 1) : next_sequence));
        if (kind == RESULT_IDLE && status_hold && !(drop_seen && accepting))
          fail("idle slot inside a status period");
        if (kind == RESULT_IDLE && status_hold && emitted - accepting_rise < 12)
          fail("status period left before accepting was seen");
        if (kind == RESULT_IDLE) begin
          if (status_hold)
            drop_seen = 0;
          status_hold = 0;
        end
      end
      default: ;
    endcase
  endtask

  function automatic logic [35:0] training_pattern(int lane, bit a);
    logic [3:0] number;
    number = 4'(lane);
    return {9'b1_1111_1110, 1'b0, number, ~number, 1'b0, a, ~a, 6'b00_1011, 9'b0_1010_1010};
  endfunction

  always @(aligned or core_running)
    flags_changed_at = cycle;

  // after a transmit reset the slots start again as after a power-up
  function automatic void forget_stream();
    last_sent = 9'd511;
    next_sequence = 9'd0;
    in_status = 0;
    status_hold = 0;
  endfunction

  // a reset lets the frame on the lanes run out whole, and only zeros follow until the next marker
  int cut_cycles = 0;
  bit reset_seen = 0;
  bit zeros_only = 0;
  int cut_frames = 0;

  always @(posedge clock) begin
    if (reset && !reset_seen) begin
      cut_cycles = locked ? (36 - stream[0].size()) / 4 : 0;
      if (locked)
        cut_frames++;
    end
    reset_seen = reset;

    if (reset && cut_cycles == 0) begin
      if (lane_bits !== '0)
        fail($sformatf("lane bits %h during a transmit reset after the frame ran out", lane_bits));
      locked = 0;
      zeros_only = 1;
      expected.delete();
      taken_at.delete();
      forget_stream();
      for (int lane = 0; lane < RESULT_LANES; lane++)
        stream[lane].delete();
    end else begin
      bit cut_finished;
      cut_finished = 0;
      if (cut_cycles != 0) begin
        cut_cycles--;
        cut_finished = cut_cycles == 0;
      end
      for (int lane = 0; lane < RESULT_LANES; lane++)
        for (int bit_index = 0; bit_index < 4; bit_index++)
          stream[lane].push_back(lane_bits[lane][bit_index]);

      // lock on the marker of lane 0
      if (!locked) begin
        while (stream[0].size() >= 10 && !locked) begin
          bit marker;
          marker = stream[0][0] == 0 && stream[0][9] == 0;
          for (int i = 1; i <= 8; i++)
            marker = marker && stream[0][i] == 1;
          if (!marker && zeros_only)
            for (int lane = 0; lane < RESULT_LANES; lane++)
              if (stream[lane][0] != 0)
                fail("a one on a result lane between a cut frame and the next marker");
          if (marker) begin
            locked = 1;
            zeros_only = 0;
            for (int lane = 0; lane < RESULT_LANES; lane++)
              void'(stream[lane].pop_front());
          end else begin
            for (int lane = 0; lane < RESULT_LANES; lane++)
              void'(stream[lane].pop_front());
          end
        end
      end

      while (locked && stream[0].size() >= 36) begin
        logic [RESULT_LANES-1:0][35:0] frame;
        bit is_training;
        for (int lane = 0; lane < RESULT_LANES; lane++)
          for (int i = 0; i < 36; i++)
            frame[lane][35-i] = stream[lane].pop_front();
        frames++;
        is_training = 1;
        for (int lane = 0; lane < RESULT_LANES; lane++)
          if (frame[lane] != training_pattern(lane, 0) && frame[lane] != training_pattern(lane, 1))
            is_training = 0;
        if (is_training) begin
          training_frames_seen++;
          slot_position = -1;
          if (frame[0] != training_pattern(0, aligned) && cycle - flags_changed_at > 24)
            fail("training frame aligned bit");
        end else begin
          if (slot_position == -1)
            slot_position = 63;
          for (int slot = 0; slot < 4; slot++) begin
            logic [35:0] word;
            for (int lane = 0; lane < RESULT_LANES; lane++)
              word[9*lane +: 9] = frame[lane][35-9*slot -: 9];
            check_slot(word, cycle - longint'((3 - slot) * 9 / 4));
          end
        end
      end

      if (cut_finished) begin
        locked = 0;
        zeros_only = 1;
        expected.delete();
        taken_at.delete();
        forget_stream();
        for (int lane = 0; lane < RESULT_LANES; lane++)
          stream[lane].delete();
      end
    end
  end

  // stimulus tasks, all driven away from the clock edge
  task automatic step(int cycles);
    repeat (cycles) @(posedge clock);
    #1;
  endtask

  logic [8:0] stimulus_sequence = 9'd100;

  task automatic offer_results(int count, int idle_percent);
    for (int i = 0; i < count; i++) begin
      result_valid = ($urandom_range(99) >= idle_percent);
      result.end_marker = 0;
      result.sequence_number = stimulus_sequence;
      result.tag = 16'($urandom);
      result.source = ($urandom_range(3) == 0) ? SOURCE_ERROR : SOURCE_ECHO;
      @(posedge clock);
      if (result_valid && result_ready)
        stimulus_sequence++;
      #1;
    end
    result_valid = 0;
  endtask

  task automatic offer_end_marker();
    result_valid = 1;
    result.end_marker = 1;
    result.sequence_number = 0;
    result.tag = 0;
    result.source = 0;
    do @(posedge clock); while (!result_ready);
    #1;
    result_valid = 0;
    result.end_marker = 0;
  endtask

  task automatic set_accepting(bit value);
    accepting = value;
    if (value)
      accepting_rise = cycle;
    else
      drop_seen = 1;
  endtask

  task automatic expect_training(bit value, string where);
    if (training !== value)
      fail($sformatf("training=%b %s", training, where));
  endtask

  initial begin
    step(5);
    reset = 0;

    // power-up: training until the peer reports alignment
    step(400);
    expect_training(1, "before alignment");
    aligned = 1;
    step(100);
    expect_training(1, "peer not aligned");
    peer_aligned = 1;
    core_running = 1;
    step(100);
    expect_training(0, "after peer alignment");
    if (status_active !== 1)
      fail("no status period after power-up");
    step(300);
    resume_sequence = 9'd100;
    set_accepting(1);
    step(60);
    if (status_active !== 0)
      fail("status period did not end");

    // results at random load
    offer_results(3000, 20);
    step(40);

    // end of stream, then a new stream
    offer_end_marker();
    step(50);
    set_accepting(0);
    step(200);
    stimulus_sequence = 9'd300;
    resume_sequence = 9'd300;
    set_accepting(1);
    step(30);
    offer_results(1000, 5);
    step(40);

    // accepting drops and rises again before the end marker arrives
    set_accepting(0);
    step(10);
    stimulus_sequence = 9'd40;
    resume_sequence = 9'd40;
    set_accepting(1);
    step(20);
    offer_end_marker();
    offer_results(500, 10);
    step(40);

    // core reset: the drained pulse comes right behind the last result, while the side is still accepting
    default_tag = 16'h5a5a;
    offer_results(1, 0);
    @(negedge clock);
    result_stream_drained = 1;
    @(negedge clock);
    result_stream_drained = 0;
    step(300);
    if (status_active !== 1)
      fail("status period left while accepting stayed high");
    set_accepting(0);
    core_running = 0;
    step(100);
    core_running = 1;
    stimulus_sequence = 9'd200;
    resume_sequence = 9'd200;
    set_accepting(1);
    step(30);
    offer_results(800, 30);
    step(40);

    // peer loses alignment: results offered during training are dropped
    peer_aligned = 0;
    step(40);
    expect_training(1, "after peer loss");
    offer_results(200, 0);
    offer_end_marker();
    peer_aligned = 1;
    step(300);
    if (status_active !== 1)
      fail("end marker during training gave no status period");
    set_accepting(0);
    step(50);
    stimulus_sequence = 9'd480;
    resume_sequence = 9'd480;
    set_accepting(1);
    step(30);
    offer_results(500, 10);
    step(40);

    // own receiver lost while results drain: the last peer state is kept, and once the stream has
    // drained and status slots have run for 40 frames the pattern goes out until the receiver is aligned
    aligned = 0;
    peer_aligned = 0;
    offer_results(30, 0);
    step(5);
    expect_training(0, "own receiver lost, results not drained");
    step(100);
    expect_training(0, "own receiver lost, stream not ended");
    set_accepting(0);
    offer_end_marker();
    step(60);
    expect_training(0, "own receiver lost, status slots first");
    step(340);
    expect_training(1, "own receiver lost, status slots sent");
    step(200);
    expect_training(1, "own receiver still lost");
    aligned = 1;
    peer_aligned = 1;
    step(40);
    expect_training(0, "own receiver aligned again");
    stimulus_sequence = 9'd20;
    resume_sequence = 9'd20;
    set_accepting(1);
    step(30);
    offer_results(300, 10);
    step(40);

    // a status period that starts with no result since the last one ended: sync slots carry s + 1
    step(100);
    set_accepting(0);
    offer_end_marker();
    step(300);
    stimulus_sequence = 9'd400;
    resume_sequence = 9'd400;
    set_accepting(1);
    step(100);
    set_accepting(0);
    offer_end_marker();
    step(400);
    stimulus_sequence = 9'd150;
    resume_sequence = 9'd150;
    set_accepting(1);
    step(30);
    offer_results(300, 10);
    step(40);

    // transmit reset alone with the side accepting
    @(negedge clock);
    reset = 1;
    step(4);
    @(negedge clock);
    reset = 0;
    step(3);
    expect_training(1, "after transmit reset");
    step(400);
    expect_training(0, "after minimum training");
    if (status_active !== 0)
      fail("status period after a transmit reset while accepting");
    offer_results(1500, 15);
    step(100);

    // transmit resets at random moments under load
    for (int reset_index = 0; reset_index < 48; reset_index++) begin
      offer_results($urandom_range(20, 120), 5);
      repeat ($urandom_range(0, 8)) @(posedge clock);
      #1;
      reset = 1;
      step($urandom_range(1, 6));
      @(negedge clock);
      reset = 0;
      step(400);
      expect_training(0, "after a reset under load");
    end
    offer_results(200, 15);
    step(100);
    if (cut_frames < 40)
      fail($sformatf("only %0d resets cut a frame", cut_frames));

    if (expected.size() != 0)
      fail($sformatf("%0d results never sent", expected.size()));
    if (result_slots == 0 || status_slots == 0 || idle_slots == 0 || sync_slots == 0 || training_frames_seen == 0)
      fail("a slot type was never seen");

    $display("result_transmitter_tb cut_frames=%0d frames=%0d training_frames=%0d slots=%0d results=%0d status=%0d idle=%0d sync=%0d taken=%0d discarded=%0d worst_exit=%0d take_to_lane=%0d cycles errors=%0d",
             cut_frames, frames, training_frames_seen, slots_seen, result_slots, status_slots, idle_slots, sync_slots,
             results_taken, results_discarded, worst_exit, worst_result_latency, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
