  // link faults at the pins

  function automatic string side_letter(input int side);
    return side == 0 ? "a" : "b";
  endfunction

  function automatic int model_alignments(input int side);
    return side == 0 ? side_a.result_alignments : side_b.result_alignments;
  endfunction

  function automatic int model_trainings(input int side);
    return side == 0 ? side_a.descriptor_trainings : side_b.descriptor_trainings;
  endfunction

  function automatic int model_status_slots(input int side);
    return side == 0 ? side_a.status_slots : side_b.status_slots;
  endfunction

  task automatic side_outage(input int side, input bit active);
    if (side == 0 && active)
      side_a.begin_outage();
    else if (side == 0)
      side_a.end_outage();
    else if (active)
      side_b.begin_outage();
    else
      side_b.end_outage();
  endtask

  // every packet resolved, then LINK_STATE of both sides
  task automatic links_running_at_end();
    bit ok;
    quiesce();
    cpu.clear();
    expect_read("LINK_STATE A", LINK_STATE, LINK_RUNNING);
    expect_read("LINK_STATE B", LINK_STATE + 16'd32, LINK_RUNNING);
    run_checks(ok);
  endtask

  // Four bad descriptor slots in one superframe take the image's descriptor receiver out of alignment. As the
  // fourth leaves the switch chip, an error burst on the result lanes takes the switch chip's result receiver
  // out of alignment before a slot with aligned = 0 reaches it, so the switch chip keeps aligned = 1 and sends
  // slots with peer_aligned = 0 and no pattern.
  localparam real DOUBLE_LOSS_LIMIT = 100000.0;

  task automatic double_loss(input string name, input int side);
    bit ok;
    real cause, start, took;
    int trainings, alignments;
    start_test(name);
    load_tables_from("link_load", ok);
    if (!ok) begin
      end_test();
      return;
    end

    if (side == 0)
      side_a.rate_permille = 900;
    else
      side_b.rate_permille = 900;
    #2500;
    trainings = model_trainings(side);
    alignments = model_alignments(side);
    side_outage(side, 1'b1);
    if (side == 0)
      side_a.corrupt_next_superframe = 4;
    else
      side_b.corrupt_next_superframe = 4;

    // the fourth bad slot is built two frames ahead of the pins
    start = $realtime;
    while ((side == 0 ? side_a.corrupt_next_superframe + side_a.corrupt_descriptors
                      : side_b.corrupt_next_superframe + side_b.corrupt_descriptors) != 0 && $realtime - start < 5000.0)
      #5;
    cause = side == 0 ? side_a.last_corrupt_start : side_b.last_corrupt_start;
    if (cause < start) begin
      tb_error("the four bad descriptor slots were not sent");
      cause = $realtime;
    end else
      #(cause - $realtime);
    if (side == 0)
      side_a.result_burst = 1'b1;
    else
      side_b.result_burst = 1'b1;
    log_event({"link ", side_letter(side), " retrain"});

    while ((side == 0 ? side_a.result_burst : side_b.result_burst) && $realtime - cause < 2000.0)
      #5;
    if (side == 0 ? side_a.result_burst : side_b.result_burst)
      tb_error("the error burst did not take the switch model's result receiver out of alignment");
    else if (!(side == 0 ? side_a.burst_loss_image_aligned : side_b.burst_loss_image_aligned))
      tb_error("aligned = 0 reached the switch model before its result receiver lost its alignment");
    else
      $display("%0.3f ns side %s: result receiver lost %0.1f ns after the fourth bad descriptor slot, aligned = 1 kept",
               $realtime, side_name(side), (side == 0 ? side_a.burst_loss_time : side_b.burst_loss_time) - cause);

    // accepting again: results of new descriptors back with their lookups' tags
    mark_answers();
    wait_running(side, DOUBLE_LOSS_LIMIT - ($realtime - cause), ok, took);
    if (!ok) begin
      tb_error($sformatf("side %s not accepting descriptors %0.1f us after the loss: switch model result receiver aligned %0d, descriptor pattern %0d, image aligned as last received %0d",
                         side_name(side), ($realtime - cause) / 1000.0,
                         side == 0 ? side_a.result_aligned : side_b.result_aligned,
                         side == 0 ? side_a.training : side_b.training,
                         side == 0 ? side_a.image_aligned : side_b.image_aligned));
      close_log();
      end_test();
      return;
    end
    $display("%0.3f ns side %s accepting again %0.1f us after the loss", $realtime, side_name(side),
             ($realtime - cause) / 1000.0);
    if (model_trainings(side) != trainings + 1)
      tb_error($sformatf("switch model sent its descriptor pattern %0d times, not once", model_trainings(side) - trainings));
    if (model_alignments(side) != alignments + 1)
      tb_error($sformatf("switch model's result receiver aligned %0d times, not once", model_alignments(side) - alignments));

    #2500;
    side_outage(side, 1'b0);
    if (side == 0)
      side_a.rate_permille = 952;
    else
      side_b.rate_permille = 952;
    #(traffic_time);
    links_running_at_end();
    close_log();
    end_test();
  endtask

  // Transmit resets by RESET_REQUEST writes at seeded random moments (+cut_seed, +cut_resets), each once the
  // link runs again. The switch model decodes at its old frame phase until the result clock stops, and must
  // see only whole slots and zeros.
  localparam int CUT_RESETS = 48;
  logic [31:0] cut_state = 32'h2545_f491;

  // the transmitter's frame phase and frame kind at each transmit reset, to show that the cuts met most
  // phases of a slot frame
  int cut_side = -1;
  int cut_phases [9];
  int cut_training = 0;

`ifndef NETLIST
  task automatic record_cut(input int side, input logic [3:0] phase, input logic pattern_frame);
    if (side != cut_side)
      return;
    if (pattern_frame)
      cut_training = cut_training + 1;
    else if (phase < 9)
      cut_phases[phase] = cut_phases[phase] + 1;
  endtask

  always @(posedge dut.transmit_a_reset)
    record_cut(0, dut.side_a.transmitter.transmitter.phase, dut.side_a.transmitter.transmitter.frame_training);
  always @(posedge dut.transmit_b_reset)
    record_cut(1, dut.side_b.transmitter.transmitter.phase, dut.side_b.transmitter.transmitter.frame_training);
`endif

  function automatic logic [31:0] cut_random();
    cut_state = cut_state ^ (cut_state << 13);
    cut_state = cut_state ^ (cut_state >> 17);
    cut_state = cut_state ^ (cut_state << 5);
    return cut_state;
  endfunction

  task automatic reset_tx_cuts(input string name, input int side);
    bit ok;
    real took, delay, requested;
    int alignments, slots, cuts, resets, phases;
    logic [7:0] status;
    logic [31:0] seed;
    start_test(name);
    load_tables_from("link_load", ok);
    if (!ok) begin
      end_test();
      return;
    end

    seed = side == 0 ? 32'h5eed_0a11 : 32'h5eed_0b22;
    void'($value$plusargs("cut_seed=%h", seed));
    cut_state = seed == '0 ? 32'h1 : seed;
    resets = CUT_RESETS;
    void'($value$plusargs("cut_resets=%d", resets));
    side_a.rate_permille = 950;
    side_b.rate_permille = 950;
    slots = model_status_slots(side);
    cuts = 0;
    cut_side = side;
    foreach (cut_phases[p])
      cut_phases[p] = 0;
    for (int i = 0; i < resets; i++) begin
      mark_answers();
      wait_running(side, 20000.0, ok, took);
      if (!ok) begin
        tb_error($sformatf("side %s not running before reset %0d", side_name(side), i));
        break;
      end

      // up to 600 ns in picoseconds, so that the write meets every phase of the result frame
      delay = 0.001 * (cut_random() % 600000);
      #(delay);
      side_outage(side, 1'b1);
      if (side == 0) begin
        side_a.realign_on_training = 1'b1;
        side_a.cut_check = 1'b1;
      end else begin
        side_b.realign_on_training = 1'b1;
        side_b.cut_check = 1'b1;
      end
      alignments = model_alignments(side);
      requested = $realtime;
      cpu.write_register(RESET_REQUEST, 32'(1 << (TX_A + side)), status);
      if (status != STATUS_DONE)
        tb_error($sformatf("RESET_REQUEST write %0d answered with status %0d", i, status));
      while (model_alignments(side) == alignments && $realtime - requested < 20000.0)
        #20;
      if (model_alignments(side) == alignments) begin
        tb_error($sformatf("switch model's result receiver not aligned again after reset %0d", i));
        break;
      end
      mark_answers();
      wait_running(side, 20000.0, ok, took);
      if (!ok) begin
        tb_error($sformatf("side %s not running after reset %0d", side_name(side), i));
        break;
      end

      // the safeguard releases the packets whose results were discarded before the outage ends
      #2000;
      side_outage(side, 1'b0);
      if (side == 0)
        side_a.realign_on_training = 1'b0;
      else
        side_b.realign_on_training = 1'b0;
      cuts = cuts + 1;
    end
    $display("%0.3f ns side %s: %0d transmit resets from seed %h, frame phases %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d in training frames",
             $realtime, side_name(side), cuts, seed, cut_phases[0], cut_phases[1], cut_phases[2], cut_phases[3],
             cut_phases[4], cut_phases[5], cut_phases[6], cut_phases[7], cut_phases[8], cut_training);
    cut_side = -1;
    if (cuts != resets)
      tb_error($sformatf("%0d of %0d transmit resets done", cuts, resets));
`ifndef NETLIST
    phases = 0;
    foreach (cut_phases[p])
      if (cut_phases[p] != 0)
        phases = phases + 1;
    if (phases < 6)
      tb_error($sformatf("the transmit resets met only %0d of the 9 phases of a slot frame", phases));
`endif
    if (model_status_slots(side) != slots)
      tb_error("status slots after a transmit reset, which leaves the descriptor link accepting");

    #2500;
    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    #5000;
    links_running_at_end();
    close_log();
    end_test();
  endtask

  // Transmit resets by RESET_REQUEST writes at seeded random moments 0.5 to 2 us after the side runs again
  // (+boundary_seed, +boundary_resets), with the switch model holding its word boundary until it finds the
  // frame marker at another one. The pattern starts at a boundary that moves with the moment of the reset, and
  // none of the old boundaries may read a good slot in the zeros or the pattern.
  localparam int BOUNDARY_RESETS = 48;

  function automatic int model_framings(input int side);
    return side == 0 ? side_a.pattern_framings : side_b.pattern_framings;
  endfunction

  function automatic int model_stale_slots(input int side);
    return side == 0 ? side_a.stale_slots.size() : side_b.stale_slots.size();
  endfunction

  task automatic reset_tx_boundary(input string name, input int side);
    bit ok;
    real took, delay, requested;
    int framings, stale, offset, resets, done, positions;
    int offsets [FRAME_BITS];
    int word_offsets [WORD_BITS];
    int slots;
    string met;
    logic [35:0] slot;
    logic [7:0] status;
    logic [31:0] seed;
    start_test(name);
    load_tables_from("link_load", ok);
    if (!ok) begin
      end_test();
      return;
    end

    seed = side == 0 ? 32'h5eed_0c33 : 32'h5eed_0d44;
    void'($value$plusargs("boundary_seed=%h", seed));
    cut_state = seed == '0 ? 32'h1 : seed;
    resets = BOUNDARY_RESETS;
    void'($value$plusargs("boundary_resets=%d", resets));
    side_a.rate_permille = 950;
    side_b.rate_permille = 950;
    if (side == 0)
      side_a.hold_boundary = 1'b1;
    else
      side_b.hold_boundary = 1'b1;
    slots = model_status_slots(side);
    foreach (offsets[o])
      offsets[o] = 0;
    done = 0;
    for (int i = 0; i < resets; i++) begin
      mark_answers();
      wait_running(side, 20000.0, ok, took);
      if (!ok) begin
        tb_error($sformatf("side %s not running before reset %0d", side_name(side), i));
        break;
      end

      delay = 500.0 + 0.001 * (cut_random() % 1500000);
      #(delay);
      side_outage(side, 1'b1);
      if (side == 0)
        side_a.cut_check = 1'b1;
      else
        side_b.cut_check = 1'b1;
      framings = model_framings(side);
      stale = model_stale_slots(side);
      requested = $realtime;
      cpu.write_register(RESET_REQUEST, 32'(1 << (TX_A + side)), status);
      if (status != STATUS_DONE)
        tb_error($sformatf("RESET_REQUEST write %0d answered with status %0d", i, status));
      while (model_framings(side) == framings && $realtime - requested < 20000.0)
        #20;
      if (model_framings(side) == framings) begin
        tb_error($sformatf("switch model's result receiver not framed on the pattern after reset %0d", i));
        break;
      end
      offset = side == 0 ? side_a.framing_offset : side_b.framing_offset;
      offsets[offset] = offsets[offset] + 1;
      for (int j = stale; j < model_stale_slots(side); j++) begin
        slot = side == 0 ? side_a.stale_slots[j] : side_b.stale_slots[j];
        tb_error($sformatf("reset %0d, written at %0.3f us: old boundary %0d bits after the pattern's read good slot %h",
                           i, requested / 1000.0, offset, slot));
      end
      mark_answers();
      wait_running(side, 20000.0, ok, took);
      if (!ok) begin
        tb_error($sformatf("side %s not running after reset %0d", side_name(side), i));
        break;
      end

      // the safeguard releases the packets whose results were discarded before the outage ends
      #2000;
      side_outage(side, 1'b0);
      done = done + 1;
    end
    if (side == 0)
      side_a.hold_boundary = 1'b0;
    else
      side_b.hold_boundary = 1'b0;

    met = "";
    foreach (word_offsets[w])
      word_offsets[w] = 0;
    foreach (offsets[o])
      if (offsets[o] != 0) begin
        met = {met, $sformatf(" %0d:%0d", o, offsets[o])};
        word_offsets[o % WORD_BITS] = word_offsets[o % WORD_BITS] + offsets[o];
      end
    $display("%0.3f ns side %s: %0d transmit resets from seed %h, old boundary bits after the pattern's (offset:resets)%s, %0d good slots at the old boundary",
             $realtime, side_name(side), done, seed, met, model_stale_slots(side));
    if (done != resets)
      tb_error($sformatf("%0d of %0d transmit resets done", done, resets));
    positions = 0;
    foreach (word_offsets[w])
      if (word_offsets[w] != 0)
        positions = positions + 1;
    if (positions < 6)
      tb_error($sformatf("the transmit resets met only %0d of the 9 bit offsets of a lane word", positions));
    if (model_status_slots(side) != slots)
      tb_error("status slots after a transmit reset, which leaves the descriptor link accepting");

    #2500;
    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    #5000;
    links_running_at_end();
    close_log();
    end_test();
  endtask

  // A receive reset of side A while the switch chip's numbering moves on, with descriptors stopped as its
  // pattern ends, so the side accepts on the first good sync slot and the status period ends with the resume
  // sequence far from s + 1. A core reset then starts a status period before any descriptor is accepted,
  // and its sync slots must carry s + 1.
  task automatic status_sync_sequence();
    bit ok;
    real start, moment, took;
    int trainings, status_mark, syncs;
    logic [7:0] status;
    logic [15:0] number;
    start_test("status_sync_sequence");
    side_a.rate_permille = 500;
    #2000;

    side_a.begin_outage();
    trainings = side_a.descriptor_trainings;
    side_a.stop_after_training = 1'b1;
    cpu.write_register(RESET_REQUEST, 32'(1 << RX_A), status);
    if (status != STATUS_DONE)
      tb_error($sformatf("RESET_REQUEST write answered with status %0d", status));
    start = $realtime;
    while ((side_a.descriptor_trainings == trainings || side_a.training) && $realtime - start < 150000.0)
      #50;
    if (side_a.descriptor_trainings == trainings || side_a.training) begin
      tb_error("side A did not train after the receive reset");
      end_test();
      return;
    end
    if (side_a.traffic_enabled)
      tb_error("descriptors did not stop as the pattern ended");

    // the status period ends on the first good sync slot, and the idle slots carry the resume sequence
    start = $realtime;
    while ((side_a.in_status_period || !side_a.check_after_status) && $realtime - start < 10000.0)
      #20;
    if (side_a.in_status_period || !side_a.check_after_status) begin
      tb_error("the status period of the receive reset did not end without descriptors");
      end_test();
      return;
    end
    if (side_a.after_status_control_sequence != side_a.next_sequence)
      tb_error($sformatf("idle slot after the status period carries %0d, the resume sequence is %0d",
                         side_a.after_status_control_sequence, side_a.next_sequence));
    $display("%0.3f ns side A: status period ended with s = %0d, idle slots carry %0d", $realtime,
             side_a.status_sequence, side_a.after_status_control_sequence);
    #500;

    // the core reset's status period, long enough to hold sync slots
    side_b.begin_outage();
    status_mark = side_a.status_slots;
    syncs = side_a.status_syncs;
    cpu.clear();
    cpu.add_write(RESET_REQUEST, 32'(1 << CORE));
    number = cpu.next_frame;
    moment = $realtime;
    cpu.send_as(number, 1'b0);
    cpu.forgive_before(moment + 1.0);
    phy.loss_start = moment;
    phy.loss_end = moment + 20000.0;
    start = $realtime;
    while (side_a.status_slots == status_mark && $realtime - start < 10000.0)
      #20;
    if (side_a.status_slots == status_mark)
      tb_error("no status slot on side A after the core reset");
    while (side_a.in_status_period && $realtime - start < 150000.0)
      #20;
    if (side_a.in_status_period)
      tb_error("the status period of the core reset did not end");
    if (side_a.status_syncs == syncs)
      tb_error("no sync slot was seen inside the status period of the core reset");
    else
      $display("%0.3f ns side A: %0d sync slots inside the status period of the core reset, s = %0d", $realtime,
               side_a.status_syncs - syncs, side_a.status_sequence);
    if ($realtime - moment < 20000.0)
      #(20000.0 - ($realtime - moment));
    cpu.next_frame = number + 16'd1;

    side_a.rate_permille = 952;
    side_a.traffic_enabled = 1'b1;
    mark_answers();
    wait_running(0, 150000.0, ok, took);
    if (!ok)
      tb_error("side A not running after the core reset");
    wait_running(1, 150000.0, ok, took);
    if (!ok)
      tb_error("side B not running after the core reset");
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    #(traffic_time);
    quiesce();
    end_test();
  endtask

  // Planted faults of the self-test, each the fault that one of these tests was written for: the pattern
  // held back while the descriptor receiver is lost (lost_pattern_off), the lane shift registers cleared by
  // the transmit reset as it is asserted (serializer_cleared), a status period that keeps the next
  // sequence of the period before for its sync slots (sync_stale), and side A's training frames sent with
  // the old word 2, 0 a ~a 1 0 1 0 1 0, which reads as a good slot 5 and 6 bits after a word boundary
  // (pattern_old).
`ifndef NETLIST
  initial begin
    #1;
    if (plant("lost_pattern_off")) begin
      force dut.side_a.transmitter.transmitter.lost_status_frames = '0;
      force dut.side_b.transmitter.transmitter.lost_status_frames = '0;
    end
  end

  always @(posedge dut.transmit_a_reset)
    if (plant("serializer_cleared") && resets_logged) begin
      force dut.side_a.transmitter.transmitter.serializer[0].shift = '0;
      force dut.side_a.transmitter.transmitter.serializer[1].shift = '0;
      force dut.side_a.transmitter.transmitter.serializer[2].shift = '0;
      force dut.side_a.transmitter.transmitter.serializer[3].shift = '0;
      #1;
      release dut.side_a.transmitter.transmitter.serializer[0].shift;
      release dut.side_a.transmitter.transmitter.serializer[1].shift;
      release dut.side_a.transmitter.transmitter.serializer[2].shift;
      release dut.side_a.transmitter.transmitter.serializer[3].shift;
    end

  // the word is patched in the shift registers a nanosecond after each training frame is loaded
  // packed, because Icarus cannot force from a word of an unpacked array
  logic [RESULT_LANES-1:0][35:0] old_pattern;

  always @(negedge dut.side_a.transmitter.transmitter.clock)
    if (plant("pattern_old") && resets_logged && dut.side_a.transmitter.transmitter.frame_load
        && dut.side_a.transmitter.transmitter.frame_training) begin
      @(posedge dut.side_a.transmitter.transmitter.clock);
      #1;
      old_pattern[0] = dut.side_a.transmitter.transmitter.serializer[0].shift;
      old_pattern[1] = dut.side_a.transmitter.transmitter.serializer[1].shift;
      old_pattern[2] = dut.side_a.transmitter.transmitter.serializer[2].shift;
      old_pattern[3] = dut.side_a.transmitter.transmitter.serializer[3].shift;
      old_pattern[0][14:9] = 6'b10_1010;
      old_pattern[1][14:9] = 6'b10_1010;
      old_pattern[2][14:9] = 6'b10_1010;
      old_pattern[3][14:9] = 6'b10_1010;
      force dut.side_a.transmitter.transmitter.serializer[0].shift = old_pattern[0];
      force dut.side_a.transmitter.transmitter.serializer[1].shift = old_pattern[1];
      force dut.side_a.transmitter.transmitter.serializer[2].shift = old_pattern[2];
      force dut.side_a.transmitter.transmitter.serializer[3].shift = old_pattern[3];
      #1;
      release dut.side_a.transmitter.transmitter.serializer[0].shift;
      release dut.side_a.transmitter.transmitter.serializer[1].shift;
      release dut.side_a.transmitter.transmitter.serializer[2].shift;
      release dut.side_a.transmitter.transmitter.serializer[3].shift;
    end

  logic [8:0] stale_sequence = '0;

  always @(negedge dut.side_a.transmitter.transmitter.clock)
    stale_sequence = dut.side_a.transmitter.transmitter.next_sequence;

  always @(posedge dut.side_a.transmitter.transmitter.status_active)
    if (plant("sync_stale") && resets_logged && !dut.side_a.transmitter.transmitter.reset) begin
      force dut.side_a.transmitter.transmitter.next_sequence = stale_sequence;
      #1;
      release dut.side_a.transmitter.transmitter.next_sequence;
    end
`endif
