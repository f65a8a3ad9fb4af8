  // quarantined MAC bindings through the RGMII and descriptor pins

  localparam logic [7:0] FLAGS_NONE = 8'h00;
  localparam logic [7:0] FLAGS_QUARANTINE = 8'h01;
  localparam logic [2:0] SOURCE_PORT_TB = 3'd1;
  localparam logic [2:0] SOURCE_VLAN_TB = 3'd2;
  localparam logic [2:0] SOURCE_MAC_TB = 3'd3;
  localparam logic [15:0] QUARANTINE_DEFAULT = 16'h0d55;

  // the visibility bound of the update engine, in core cycles from leaving the command FIFO
  int visibility_bound = 0;

  initial
    if (!$value$plusargs("visibility_bound=%d", visibility_bound))
      visibility_bound = 0;

  function automatic void add_station(input descriptor_t station, input logic [15:0] tag, input logic [7:0] flags);
    cpu.add_flagged_insert(station[91:80], station[79:32], tag, flags);
  endfunction

  function automatic void remove_station(input descriptor_t station);
    cpu.add_mac_delete(station[91:80], station[79:32]);
  endfunction

  function automatic logic [95:0] insert_wire(input descriptor_t station, input logic [15:0] tag,
                                              input logic [7:0] flags);
    return {8'h01, 4'h0, station[91:80], station[79:32], tag, flags};
  endfunction

  function automatic void expect_both(input descriptor_t station, input logic [15:0] tag, input logic [2:0] source);
    side_a.expect_tag(station, tag, source);
    side_b.expect_tag(station, tag, source);
  endfunction

  function automatic void expect_both_from_now(input descriptor_t station, input logic [15:0] tag,
                                               input logic [2:0] source);
    side_a.expect_from_now(station, tag, source);
    side_b.expect_from_now(station, tag, source);
  endfunction

  function automatic void forget_expected();
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.expected_checked = 0;
    side_b.expected_checked = 0;
  endfunction

  function automatic void station_pool(input descriptor_t stations [$]);
    side_a.key_pool = stations;
    side_b.key_pool = stations;
  endfunction

  // lookups of the pool at the rated load on both sides, every result into the model's log
  task automatic start_lookups();
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    side_a.rate_permille = RATED_PERMILLE;
    side_b.rate_permille = RATED_PERMILLE;
    side_a.lookup_budget = LOOKUP_BUDGET;
    side_b.lookup_budget = LOOKUP_BUDGET;
    log_lookups(1'b1);
    resume_traffic();
  endtask

  task automatic lookups_checked(input string what);
    if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
      tb_error($sformatf("%s: no lookup compared (A %0d, B %0d)", what, side_a.expected_checked,
                         side_b.expected_checked));
  endtask

  task automatic end_lookups();
    close_log();
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.tables_empty = 1'b1;
    side_b.tables_empty = 1'b1;
  endtask

  // Hash m takes key bits 10m + 9 to 10m, so the buckets of a key are its MAC bits 9:0, 19:10 and 29:20, and
  // the first binding in an empty bucket triple lands in way 0 of sub-table 0, the slot of MAC bits 9:0.
  task automatic identity_rows();
    bit ok;
    logic [59:0] row;
    cpu.clear();
    for (int r = 0; r < HASH_ROWS; r++) begin
      row = 60'd1 << r;
      expect_write($sformatf("HASH_LOW %0d", r), HASH_LOW + 16'(8 * r), row[31:0], STATUS_DONE);
      expect_write($sformatf("HASH_HIGH %0d", r), HASH_LOW + 16'(8 * r + 4), {4'h0, row[59:32]}, STATUS_DONE);
    end
    run_checks(ok);
  endtask

  function automatic logic [21:0] first_slot(input descriptor_t station);
    return {2'd1, 6'd0, 4'd0, station[41:32]};
  endfunction

  function automatic logic [59:0] station_key(input descriptor_t station);
    return station[91:32];
  endfunction

  function automatic bit reported(input descriptor_t station, input int from);
    for (int i = from; i < cpu.reported_key.size(); i++)
      if (cpu.reported_key[i] == station[91:32])
        return 1'b1;
    return 1'b0;
  endfunction

  // one frame, sent without waiting for the answer of the frame before
  task automatic send_frame(output logic [15:0] number);
    number = cpu.next_frame;
    cpu.send_as(number, 1'b0);
    cpu.next_frame = cpu.next_frame + 16'd1;
  endtask

  task automatic expect_accepted(input logic [15:0] first, input logic [15:0] last);
    int slot;
    for (logic [15:0] number = first; number != last + 16'd1; number++) begin
      slot = number % cpu.REQUESTS;
      if (cpu.answer_outcome[slot] != cpu.OUTCOME_ACCEPTED || cpu.result_status[slot][0] != STATUS_DONE)
        tb_error($sformatf("frame %0d answered with outcome %0d status %0d", number, cpu.answer_outcome[slot],
                           cpu.result_status[slot][0]));
    end
  endtask

`ifdef ERMINE_NO_SCRUB_FORCE
  task automatic quarantine_stub(input string name);
    start_test(name);
    tb_error("the quarantine tests need the RTL hierarchy, force and Verilator");
    end_test();
  endtask

  task automatic quarantine_precedence(); quarantine_stub("quarantine_precedence"); endtask
  task automatic quarantine_flips(); quarantine_stub("quarantine_flips"); endtask
  task automatic quarantine_relocation(); quarantine_stub("quarantine_relocation"); endtask
  task automatic quarantine_single_bit(); quarantine_stub("quarantine_single_bit"); endtask
  task automatic quarantine_double_bit(); quarantine_stub("quarantine_double_bit"); endtask
  task automatic quarantine_aging(); quarantine_stub("quarantine_aging"); endtask
  task automatic aging_after_quarantine(); quarantine_stub("aging_after_quarantine"); endtask
  task automatic quarantine_state(); quarantine_stub("quarantine_state"); endtask
  task automatic quarantine_flags(); quarantine_stub("quarantine_flags"); endtask
`else

  // Faults forced into the design for the self-test: a merge that ignores the flag of a MAC hit, a vote that
  // takes two raw copies of five as a hidden quarantined binding, and aging that ignores the flag. The vote is
  // rebuilt beside the lookup from the raw copies of cycle 7 and the status registered at its end, and drives
  // the MAC hidden signal in cycle 8, where the merge pipeline takes it. Aging that ignores the flag raises
  // the scrubber's aging delete for a flagged word and lets the delete's plan write a flagged binding, and
  // the plan alone stands for the race of DR-Q1.
  logic [1:0][lookup_pkg::MAC_RAMS-1:0][4:0] vote_copies;
  logic [1:0]                                 vote_hidden = '0;
  logic                                       aging_unflagged;

  always_comb
    if (dut.core.updates.scrub_word_address[21:20] == 2'd1)
      aging_unflagged = dut.core.updates.scrub_period != '0
                        && dut.core.updates.scrub_word.status != lookup_pkg::STATUS_UNCORRECTABLE
                        && dut.core.updates.scrub_word.data[76] && dut.core.updates.scrub_count == '0;
    else
      aging_unflagged = dut.core.updates.scrub_period != '0 && dut.core.updates.prefix_aging
                        && dut.core.updates.scrub_word_address[21:20] == 2'd3
                        && dut.core.updates.scrub_status != lookup_pkg::STATUS_UNCORRECTABLE
                        && dut.core.updates.hole_record_read[0].data[16]
                        && dut.core.updates.hole_prefix_count_read == '0;

  initial begin
    #1;
    if (plant("flag_ignored"))
      force dut.core.lookup.mac_flag = 2'b00;
    if (plant("vote_two"))
      force dut.core.lookup.mac_hidden = vote_hidden;
    if (plant("aging_flag_ignored"))
      force dut.core.updates.scrub_aging = aging_unflagged;
    if (plant("aging_flag_ignored") || plant("aging_plan_flag_ignored"))
      force dut.core.updates.mac_plan.found_unflagged = dut.core.updates.mac_plan.found;
  end

  always @(negedge dut.core_clock)
    if (plant("vote_two"))
      for (int p = 0; p < 2; p++) begin
        vote_hidden[p] = 1'b0;
        for (int r = 0; r < lookup_pkg::MAC_RAMS; r++) begin
          if (dut.core.lookup.mac_table.status[p][r] == lookup_pkg::STATUS_UNCORRECTABLE
              && $countones(vote_copies[p][r]) >= 2)
            vote_hidden[p] = 1'b1;
          vote_copies[p][r] = dut.core.lookup.mac_table.raw[p][r][81:77];
        end
      end

  // Every engine command from FIFO intake to its write hole, or to its status when it has none, while a test
  // watches. A scrubber command is taken with the FIFO empty and has no status.
  bit     visibility_watch = 1'b0;
  longint watch_cycle = 0;
  longint watch_intake [$];
  int     watch_holes = 0;
  int     watch_worst = 0;

  always @(posedge dut.core_clock) begin
    longint taken;
    int cycles, bound;
    watch_cycle++;
    if (dut.core_reset === 1'b1 || !visibility_watch)
      watch_intake.delete();
    else begin
      if (dut.core.updates.intake && !dut.core.updates.fifo_empty)
        watch_intake.push_back(watch_cycle);
      if (dut.core.status_valid) begin
        if (watch_intake.size() == 0)
          tb_error("an engine status without its intake");
        else begin
          taken = watch_intake.pop_front();
          if (dut.core.status.write_hole) begin
            cycles = int'(watch_cycle - 1 - taken);
            watch_holes++;
            if (cycles > watch_worst)
              watch_worst = cycles;
            // planted: a bound of 8 cycles, below the 14 of the quickest MAC write hole
            bound = plant("visibility_bound") ? 8 : visibility_bound;
            if (cycles > bound)
              tb_error($sformatf("write hole %0d cycles after the command left the FIFO, bound %0d", cycles, bound));
          end
        end
      end
    end
  end

  task automatic watch_visibility(input bit on);
    if (on && visibility_bound <= 0)
      tb_error("+visibility_bound=CYCLES is required");
    if (!on)
      $display("%0.3f ns test %s: %0d write holes, worst %0d cycles from the FIFO, bound %0d", $realtime,
               current_test, watch_holes, watch_worst, visibility_bound);
    visibility_watch = on;
  endtask

  // the management result of a command sent after a moment, with the holes its engine status gave
  task automatic wait_result(input logic [95:0] command, input real after, input real limit, output bit seen,
                             output int holes);
    real start;
    start = $realtime;
    seen = 1'b0;
    holes = 0;
    while (!seen && $realtime - start < limit) begin
      for (int i = 0; i < done_raw.size(); i++)
        if (done_raw[i] == command && done_time[i] > after) begin
          seen = 1'b1;
          holes = done_holes[i];
        end
      if (!seen)
        #20;
    end
    if (!seen)
      tb_error($sformatf("no result for %h within %0.1f us", command, limit / 1000.0));
  endtask

  // Every precedence order of the four sources, lists without MAC, an empty list and lists cut short by a code
  // that names no source, some with bit 12 set. The flagged station has a binding in every source and gets
  // its MAC tag with source 5 under each. The other stations' results, which follow the list, are left to
  // the model's replay.
  task automatic quarantine_precedence();
    bit ok;
    logic [12:0] orders [$];
    logic [15:0] first, number;
    logic [31:0] value;
    descriptor_t flagged, control, unbound;
    int codes [4];
    start_test("quarantine_precedence");
    pause_traffic();
    flagged = lookup_key(6'd20, 12'h0a5, 48'h0200_00a5_0001, 32'h0a14_0101);
    control = lookup_key(6'd20, 12'h0a5, 48'h0200_00a5_0002, 32'h0a14_0102);
    unbound = lookup_key(6'd20, 12'h0a5, 48'h0200_00a5_0003, 32'h0a14_0103);

    // the flagged binding first, as the CPU loads after a core reset
    cpu.clear();
    add_station(flagged, 16'h5005, FLAGS_QUARANTINE);
    expect_last("flagged insert", STATUS_DONE, 32'h0, 32'h0);
    add_station(control, 16'h3003, FLAGS_NONE);
    expect_last("insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_port_write(6'd20, 1'b1, 16'h1001);
    cpu.add_vlan_write(12'h0a5, 1'b1, 16'h2002);
    cpu.add_prefix_insert(6'd16, 32'h0a14_0000, 16'h4004);
    expect_write("DEFAULT_TAG", DEFAULT_TAG, 32'(QUARANTINE_DEFAULT), STATUS_DONE);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd1);
    run_checks(ok);

    for (int a = 1; a <= 4; a++)
      for (int b = 1; b <= 4; b++)
        for (int c = 1; c <= 4; c++)
          for (int d = 1; d <= 4; d++)
            if (a != b && a != c && a != d && b != c && b != d && c != d)
              orders.push_back(13'(a | b << 3 | c << 6 | d << 9));
    orders.push_back(13'h0054);
    orders.push_back(13'h0111);
    orders.push_back(13'h0002);
    orders.push_back(13'h1004);
    orders.push_back(13'h0000);
    orders.push_back(13'h1000);
    orders.push_back(13'h00c1);
    orders.push_back(13'h001f);
    orders.push_back(13'h011e);
    orders.push_back(13'h1003);
    orders.push_back(13'h1711);

    forget_expected();
    expect_both(flagged, plant("quarantine_source") ? 16'h3003 : 16'h5005, 3'd5);
    station_pool('{flagged, control, unbound});
    start_lookups();
    #1000;
    foreach (orders[i]) begin
      cpu.clear();
      cpu.add_write(PRECEDENCE, 32'(orders[i]));
      send_frame(number);
      if (i == 0)
        first = number;
      #1200;
    end
    wait_answers(50000.0);
    expect_accepted(first, number);
    #1000;
    pause_traffic();
    lookups_checked("flagged station");
    if (side_a.expected_checked < orders.size() || side_b.expected_checked < orders.size())
      tb_error($sformatf("%0d and %0d lookups of the flagged station under %0d orders", side_a.expected_checked,
                         side_b.expected_checked, orders.size()));
    read_one(PRECEDENCE, value);
    if (value != 32'(orders[orders.size() - 1]))
      tb_error($sformatf("PRECEDENCE reads %h after the last write of %h", value, orders[orders.size() - 1]));
    end_lookups();
    end_test();
  endtask

  // The flag of a held binding set and cleared by re-inserts, its tag kept for the first half and changed in
  // the second, with both sides at the rated load. The list puts MAC last, so the flag changes the tag too.
  // Each change must be seen by every descriptor sent after its result.
  localparam int FLIPS = 16;

  task automatic quarantine_flips();
    bit ok, seen, flagged_now;
    int holes;
    real sent;
    logic [15:0] number, tag;
    logic [95:0] command;
    descriptor_t station, steady, unbound;
    start_test("quarantine_flips");
    pause_traffic();
    station = lookup_key(6'd24, 12'h0b8, 48'h0200_00b8_0001, 32'h0a18_0101);
    steady = lookup_key(6'd24, 12'h0b8, 48'h0200_00b8_0002, 32'h0a18_0102);
    unbound = lookup_key(6'd24, 12'h0b8, 48'h0200_00b8_0003, 32'h0a18_0103);

    cpu.clear();
    add_station(steady, 16'h5b02, FLAGS_QUARANTINE);
    expect_last("flagged insert", STATUS_DONE, 32'h0, 32'h0);
    add_station(station, 16'h3b00, FLAGS_NONE);
    expect_last("insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_port_write(6'd24, 1'b1, 16'h1b00);
    cpu.add_prefix_insert(6'd16, 32'h0a18_0000, 16'h4b00);
    expect_write("PRECEDENCE MAC last", PRECEDENCE, 32'h0000_0711, STATUS_DONE);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd1);
    run_checks(ok);

    forget_expected();
    expect_both(steady, 16'h5b02, 3'd5);
    expect_both(station, 16'h1b00, SOURCE_PORT_TB);
    station_pool('{station, steady, unbound});
    watch_visibility(1'b1);
    start_lookups();
    #1500;
    flagged_now = 1'b0;
    tag = 16'h3b00;
    for (int i = 0; i < FLIPS; i++) begin
      flagged_now = !flagged_now;
      if (i >= FLIPS / 2)
        tag = 16'h3b00 + 16'(i);
      command = insert_wire(station, tag, flagged_now ? FLAGS_QUARANTINE : FLAGS_NONE);
      cpu.clear();
      cpu.add(command);
      sent = $realtime;
      send_frame(number);
      wait_result(command, sent, 20000.0, seen, holes);
      if (flagged_now)
        expect_both_from_now(station, plant("quarantine_flip") && i == 4 ? 16'h1b00 : tag, 3'd5);
      else
        expect_both_from_now(station, 16'h1b00, SOURCE_PORT_TB);
      #1500;
    end
    wait_answers(20000.0);
    pause_traffic();
    watch_visibility(1'b0);
    lookups_checked("station with its flag changed");
    cpu.clear();
    expect_read("QUARANTINE_STATE after the changes", QUARANTINE_STATE, 32'd1);
    expect_read("TABLE_STATE after the changes", TABLE_STATE, 32'h0001_0002);
    run_checks(ok);
    if (watch_holes < FLIPS)
      tb_error($sformatf("%0d write holes watched for %0d re-inserts", watch_holes, FLIPS));
    end_lookups();
    end_test();
  endtask

  // A re-insert sets the flag of K while the next command, an insert whose 12 candidate slots are full,
  // moves K to make room, so the move's plan must carry the flag from the re-insert. Eleven residents share
  // every bucket of the new key and cannot move. K shares only its bucket in sub-table 0 and has free buckets
  // elsewhere. K is looked up on both sides at the rated load throughout.
  task automatic quarantine_relocation();
    bit ok, seen;
    int holes, moved_holes;
    real sent;
    logic [15:0] number;
    logic [95:0] flag_command, move_command;
    descriptor_t moved, newcomer, resident;
    descriptor_t fillers [$];
    start_test("quarantine_relocation");
    pause_traffic();
    identity_rows();
    moved = lookup_key(6'd21, 12'h0c1, {18'h0_0001, 10'h222, 10'h111, 10'h155}, 32'h0a15_0101);
    newcomer = lookup_key(6'd21, 12'h0cf, {18'h3_0303, 10'h0f0, 10'h2aa, 10'h155}, 32'h0a15_0102);
    for (int k = 0; k < 11; k++)
      fillers.push_back(lookup_key(6'd21, 12'h0c2 + 12'(k), {18'(k * 7919 + 2), 10'h0f0, 10'h2aa, 10'h155},
                                   32'h0a15_0200 + 32'(k)));
    resident = fillers[5];

    cpu.clear();
    add_station(moved, 16'h3c01, FLAGS_NONE);
    expect_last("insert of K", STATUS_DONE, 32'h0, 32'h0);
    foreach (fillers[k]) begin
      add_station(fillers[k], 16'h3c10 + 16'(k), FLAGS_NONE);
      expect_last($sformatf("insert of resident %0d", k), STATUS_DONE, 32'h0, 32'h0);
    end
    cpu.add_port_write(6'd21, 1'b1, 16'h1c00);
    cpu.add_prefix_insert(6'd16, 32'h0a15_0000, 16'h4c00);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0001_000c);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd0);
    run_checks(ok);

    forget_expected();
    expect_both(moved, 16'h3c01, SOURCE_MAC_TB);
    expect_both(resident, 16'h3c15, SOURCE_MAC_TB);
    station_pool('{moved, moved, moved, newcomer, resident});
    watch_visibility(1'b1);
    start_lookups();
    #2000;

    // the flag and the move back to back in one frame
    flag_command = insert_wire(moved, 16'h3c01, FLAGS_QUARANTINE);
    move_command = insert_wire(newcomer, 16'h3c0f, FLAGS_NONE);
    cpu.clear();
    cpu.add(flag_command);
    cpu.add(move_command);
    sent = $realtime;
    send_frame(number);
    wait_result(flag_command, sent, 20000.0, seen, holes);
    if (!plant("quarantine_move"))
      expect_both_from_now(moved, 16'h3c01, 3'd5);
    wait_result(move_command, sent, 20000.0, seen, moved_holes);
    expect_both_from_now(newcomer, 16'h3c0f, SOURCE_MAC_TB);
    wait_answers(20000.0);
    expect_accepted(number, number);
    if (cpu.result_status[number % cpu.REQUESTS][1] != STATUS_DONE)
      tb_error($sformatf("insert that moves K answered with status %0d", cpu.result_status[number % cpu.REQUESTS][1]));
    if (moved_holes != 6)
      tb_error($sformatf("insert that must move K took %0d holes, a move takes 6", moved_holes));
    #5000;
    pause_traffic();
    watch_visibility(1'b0);
    lookups_checked("K and a resident");
    cpu.clear();
    expect_read("TABLE_STATE after the move", TABLE_STATE, 32'h0001_000d);
    expect_read("QUARANTINE_STATE after the move", QUARANTINE_STATE, 32'd1);
    cpu.add_hit_read(moved[91:80], moved[79:32]);
    expect_last("hit counts of K after the move", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);

    // K at its new slot, and its flag cleared there
    forget_expected();
    expect_both(moved, 16'h1c00, SOURCE_PORT_TB);
    cpu.clear();
    expect_write("PRECEDENCE port first", PRECEDENCE, 32'h0000_0519, STATUS_DONE);
    add_station(moved, 16'h3c01, FLAGS_NONE);
    expect_last("flag of K cleared", STATUS_DONE, 32'h0, 32'h0);
    expect_read("QUARANTINE_STATE after the flag is cleared", QUARANTINE_STATE, 32'd0);
    run_checks(ok);
    station_pool('{moved, newcomer});
    resume_traffic();
    #3000;
    pause_traffic();
    lookups_checked("K unflagged");
    end_lookups();
    end_test();
  endtask

  // One flipped bit in a flag copy, the corrected word decides: bit 77 of a flagged word read as 0 and of an
  // unflagged word read as 1, and bits 79 and 81.
  task automatic quarantine_single_bit();
    bit ok;
    logic [31:0] value;
    descriptor_t flagged_low, flagged_middle, plain_low, plain_high;
    start_test("quarantine_single_bit");
    pause_traffic();
    flagged_low = lookup_key(6'd22, 12'h0d1, 48'h0200_00d1_0001, 32'h0a16_0101);
    flagged_middle = lookup_key(6'd22, 12'h0d1, 48'h0200_00d1_0002, 32'h0a16_0102);
    plain_low = lookup_key(6'd22, 12'h0d1, 48'h0200_00d1_0003, 32'h0a16_0103);
    plain_high = lookup_key(6'd22, 12'h0d1, 48'h0200_00d1_0004, 32'h0a16_0104);

    cpu.clear();
    expect_write("arm MAC bit 77", ERROR_INJECT, 32'h8000_4d01, STATUS_DONE);
    add_station(flagged_low, 16'h5d01, FLAGS_QUARANTINE);
    expect_last("flagged insert, bit 77 flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bit 79", ERROR_INJECT, 32'h8000_4f01, STATUS_DONE);
    add_station(flagged_middle, 16'h5d02, FLAGS_QUARANTINE);
    expect_last("flagged insert, bit 79 flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bit 77", ERROR_INJECT, 32'h8000_4d01, STATUS_DONE);
    add_station(plain_low, 16'h3d03, FLAGS_NONE);
    expect_last("insert, bit 77 flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bit 81", ERROR_INJECT, 32'h8000_5101, STATUS_DONE);
    add_station(plain_high, 16'h3d04, FLAGS_NONE);
    expect_last("insert, bit 81 flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT disarmed", ERROR_INJECT, 32'h0000_5101);
    cpu.add_port_write(6'd22, 1'b1, 16'h1d00);
    cpu.add_prefix_insert(6'd16, 32'h0a16_0000, 16'h4d00);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd2);
    run_checks(ok);

    forget_expected();
    expect_both(flagged_low, 16'h5d01, 3'd5);
    expect_both(flagged_middle, 16'h5d02, 3'd5);
    expect_both(plain_low, 16'h3d03, SOURCE_MAC_TB);
    expect_both(plain_high, 16'h3d04, SOURCE_MAC_TB);
    station_pool('{flagged_low, flagged_middle, plain_low, plain_high});
    start_lookups();
    #5000;
    pause_traffic();
    lookups_checked("stations with a flipped flag copy");
    read_one(ECC_COUNT + 16'd16, value);
    if (value[15:0] == 16'h0 || value[31:16] != 16'h0)
      tb_error($sformatf("ECC_COUNT 1 reads %h after lookups of words with one flipped bit", value));
    read_one(ECC_ADDRESS + 16'd16, value);
    if (value[31])
      tb_error($sformatf("ECC_ADDRESS 1 reads %h, marked uncorrectable", value));
    end_lookups();
    end_test();
  endtask

  // Two flipped bits in a flagged word, with three flag copies left or all five, hide the binding: the
  // station and another whose bucket holds the word get the default tag with source 7 ahead of the list while
  // PRECEDENCE bit 12 is clear, and the list's own result with it set. Two flipped copies in an unflagged word
  // and in an empty word leave two copies set, which is no hidden binding, so the release 1.0 rule applies.
  task automatic double_phase(input string what, input logic [31:0] precedence, input logic [18:0] hidden,
                              input logic [18:0] plain, input descriptor_t hidden_stations [3],
                              input descriptor_t plain_stations [3]);
    bit ok;
    pause_traffic();
    cpu.clear();
    expect_write({"PRECEDENCE ", what}, PRECEDENCE, precedence, STATUS_DONE);
    run_checks(ok);
    forget_expected();
    for (int i = 0; i < 3; i++) begin
      side_a.copy_expected(hidden_stations[i], hidden);
      side_b.copy_expected(hidden_stations[i], hidden);
      side_a.copy_expected(plain_stations[i], plain);
      side_b.copy_expected(plain_stations[i], plain);
    end
    resume_traffic();
    #3000;
    pause_traffic();
    if (side_a.expected_checked < 6 || side_b.expected_checked < 6)
      tb_error($sformatf("%s: %0d and %0d lookups compared", what, side_a.expected_checked, side_b.expected_checked));
  endtask

  task automatic quarantine_double_bit();
    bit ok;
    logic [31:0] value;
    logic [18:0] list_tag, default_error;
    descriptor_t copies, wide, neighbour, plain, empty, plain_neighbour;
    start_test("quarantine_double_bit");
    pause_traffic();
    identity_rows();
    copies = lookup_key(6'd23, 12'h0e1, {18'h0_0e01, 10'h311, 10'h211, 10'h011}, 32'h0a17_0101);
    wide = lookup_key(6'd23, 12'h0e1, {18'h0_0e02, 10'h312, 10'h212, 10'h012}, 32'h0a17_0102);
    neighbour = lookup_key(6'd23, 12'h0e1, {18'h0_0e03, 10'h313, 10'h213, 10'h011}, 32'h0a17_0103);
    plain = lookup_key(6'd23, 12'h0e1, {18'h0_0e04, 10'h314, 10'h214, 10'h014}, 32'h0a17_0104);
    empty = lookup_key(6'd23, 12'h0e1, {18'h0_0e05, 10'h315, 10'h215, 10'h015}, 32'h0a17_0105);
    plain_neighbour = lookup_key(6'd23, 12'h0e1, {18'h0_0e06, 10'h316, 10'h216, 10'h014}, 32'h0a17_0106);

    cpu.clear();
    expect_write("DEFAULT_TAG", DEFAULT_TAG, 32'(QUARANTINE_DEFAULT), STATUS_DONE);
    cpu.add_port_write(6'd23, 1'b1, 16'h1e00);
    cpu.add_vlan_write(12'h0e1, 1'b1, 16'h2e00);
    cpu.add_prefix_insert(6'd16, 32'h0a17_0000, 16'h4e00);
    expect_write("arm MAC bits 78 and 80", ERROR_INJECT, 32'h80d0_4e01, STATUS_DONE);
    add_station(copies, 16'h5e01, FLAGS_QUARANTINE);
    expect_last("flagged insert, two copies flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bits 3 and 40", ERROR_INJECT, 32'h80a8_0301, STATUS_DONE);
    add_station(wide, 16'h5e02, FLAGS_QUARANTINE);
    expect_last("flagged insert, key and tag bits flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bits 78 and 80", ERROR_INJECT, 32'h80d0_4e01, STATUS_DONE);
    add_station(plain, 16'h3e04, FLAGS_NONE);
    expect_last("insert, two copies flipped", STATUS_DONE, 32'h0, 32'h0);
    add_station(empty, 16'h3e05, FLAGS_NONE);
    expect_last("insert of a key deleted next", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC bits 79 and 81", ERROR_INJECT, 32'h80d1_4f01, STATUS_DONE);
    remove_station(empty);
    expect_last("delete, two copies of the empty word flipped", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT disarmed", ERROR_INJECT, 32'h00d1_4f01);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd2);
    run_checks(ok);

    list_tag = {16'h4e00, SOURCE_IPV4};
    default_error = {QUARANTINE_DEFAULT, SOURCE_ERROR};
    station_pool('{copies, wide, neighbour, plain, empty, plain_neighbour});
    start_lookups();
    double_phase("reset order", 32'h0000_02a3, plant("vote_expectation") ? list_tag : default_error,
                 list_tag, '{copies, wide, neighbour}, '{plain, empty, plain_neighbour});
    double_phase("bit 12 set", 32'h0000_12a3, list_tag, list_tag, '{copies, wide, neighbour},
                 '{plain, empty, plain_neighbour});
    double_phase("MAC alone, bit 12 set", 32'h0000_1003, default_error, default_error, '{copies, wide, neighbour},
                 '{plain, empty, plain_neighbour});
    double_phase("IPv4 alone", 32'h0000_0004, default_error, list_tag, '{copies, wide, neighbour},
                 '{plain, empty, plain_neighbour});
    double_phase("written back as 1.0 software does", 32'h0000_02a3, default_error, list_tag,
                 '{copies, wide, neighbour}, '{plain, empty, plain_neighbour});
    read_one(ECC_COUNT + 16'd16, value);
    if (value[31:16] == 16'h0)
      tb_error($sformatf("ECC_COUNT 1 reads %h after lookups of words with two flipped bits", value));
    end_lookups();
    end_test();
  endtask

  // A flagged idle binding kept by scrub reads that age its unflagged idle neighbours, each read of a slot
  // standing for one sweep. Its hit counters still count and are cleared by the reads.
  task automatic quarantine_aging();
    bit ok;
    int reports;
    logic [31:0] counts;
    descriptor_t flagged, first_idle, second_idle, busy, other;
    descriptor_t all_stations [4];
    start_test("quarantine_aging");
    pause_traffic();
    identity_rows();
    flagged = lookup_key(6'd25, 12'h0f1, {18'h0_0f01, 10'h301, 10'h201, 10'h201}, 32'h0a19_0101);
    first_idle = lookup_key(6'd25, 12'h0f1, {18'h0_0f02, 10'h302, 10'h202, 10'h202}, 32'h0a19_0102);
    second_idle = lookup_key(6'd25, 12'h0f1, {18'h0_0f03, 10'h303, 10'h203, 10'h203}, 32'h0a19_0103);
    busy = lookup_key(6'd25, 12'h0f1, {18'h0_0f04, 10'h304, 10'h204, 10'h204}, 32'h0a19_0104);
    other = lookup_key(6'd25, 12'h0f1, {18'h0_0f05, 10'h305, 10'h205, 10'h205}, 32'h0a19_0105);
    all_stations = '{flagged, first_idle, second_idle, busy};

    // the longest period keeps the sweep's own reads rare, and any nonzero period ages
    cpu.clear();
    add_station(flagged, 16'h5f01, FLAGS_QUARANTINE);
    expect_last("flagged insert", STATUS_DONE, 32'h0, 32'h0);
    add_station(first_idle, 16'h3f02, FLAGS_NONE);
    expect_last("insert", STATUS_DONE, 32'h0, 32'h0);
    add_station(second_idle, 16'h3f03, FLAGS_NONE);
    expect_last("insert", STATUS_DONE, 32'h0, 32'h0);
    add_station(busy, 16'h3f04, FLAGS_NONE);
    expect_last("insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_insert(6'd16, 32'h0a19_0000, 16'h4f00);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'h0000_ffff, STATUS_DONE);
    run_checks(ok);

    forget_expected();
    expect_both(flagged, 16'h5f01, 3'd5);
    expect_both(busy, 16'h3f04, SOURCE_MAC_TB);
    expect_both(other, 16'h4f00, SOURCE_IPV4);
    station_pool('{busy, other});
    start_lookups();
    #2000;
    pause_traffic();

    // three sweeps: the first clears the counts of the inserts, the second ages the unflagged idle bindings
    reports = cpu.reported_key.size();
    for (int sweep = 0; sweep < 3; sweep++) begin
      foreach (all_stations[i])
        scrub_word(first_slot(all_stations[i]), ok);
      resume_traffic();
      #2000;
      pause_traffic();
    end
    #5000;
    if (reported(flagged, reports))
      tb_error("the flagged idle binding was aged");
    if (!reported(first_idle, reports) || !reported(second_idle, reports))
      tb_error("an unflagged idle binding was not aged in two sweeps");
    if (reported(busy, reports))
      tb_error("a binding looked up between the sweeps was aged");
    cpu.clear();
    expect_read("TABLE_STATE after the sweeps", TABLE_STATE, 32'h0001_0002);
    expect_read("QUARANTINE_STATE after the sweeps", QUARANTINE_STATE, 32'd1);
    run_checks(ok);

    // hits on the flagged binding are counted and cleared by the next read, which still does not age it
    expect_both(first_idle, 16'h4f00, SOURCE_IPV4);
    station_pool('{flagged, first_idle, busy});
    resume_traffic();
    #2000;
    pause_traffic();
    lookups_checked("the sweeps' stations");
    cpu.clear();
    cpu.add_hit_read(flagged[91:80], flagged[79:32]);
    expect_last("hit counts of the flagged binding after lookups", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);
    counts = cpu.last_data(0);
    if (counts[31:16] == 16'h0 || counts[15:0] == 16'h0)
      tb_error($sformatf("hit counts %h of a flagged binding looked up on both sides", counts));
    scrub_word(first_slot(flagged), ok);
    scrub_word(first_slot(flagged), ok);
    cpu.clear();
    cpu.add_hit_read(flagged[91:80], flagged[79:32]);
    expect_last("hit counts of the flagged binding after scrub reads", STATUS_DONE, 32'h0, 32'hffff_ffff);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd1);
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    run_checks(ok);
    if (reported(flagged, reports))
      tb_error("the flagged binding was aged after its counts were cleared");
    end_lookups();
    end_test();
  endtask

  // DR-Q1. A scrub read of idle, unflagged K raises its aging delete, and while that waits for the FIFO to
  // empty, a batch re-inserts K with the flag and writes its counts to 0. The delete's planning read finds K
  // flagged with both counts clear and must cancel. Port writes ahead of the two keep them queued in the
  // FIFO, so that the delete is taken after both, and the re-insert must be taken after the scrub hole.
  task automatic race_scrub(input logic [21:0] word, output real hole_time, output real insert_time,
                            output real count_time, output real delete_time);
    real start;
    int holes, reads;
    bit returned;
    hole_time = -1.0;
    insert_time = -1.0;
    count_time = -1.0;
    delete_time = -1.0;
    @(posedge dut.core_clock iff (dut.core.management_command_valid && dut.core.management_command_ready));
    holes = scrub_holes;
    force dut.core.updates.scrub_select_word = word;
    force dut.core.updates.scrub_select = 1'b1;
    start = $realtime;
    while ((scrub_holes == holes || scrub_hole_word != word) && $realtime - start < 20000.0) begin
      holes = scrub_holes;
      @(posedge dut.core_clock);
      #1;
    end
    hole_time = $realtime;
    force dut.core.updates.scrub_select = 1'b0;
    force dut.core.updates.scrub_select_word = '0;
    reads = scrub_reads;
    returned = 1'b0;
    while (delete_time < 0.0 && $realtime - start < 20000.0) begin
      @(posedge dut.core_clock);
      returned = returned || scrub_reads != reads;
      if (dut.core.updates.intake && !dut.core.updates.taking_raised) begin
        if (insert_time < 0.0 && dut.core.updates.fifo_command.opcode == update_pkg::OP_MAC_INSERT)
          insert_time = $realtime;
        if (count_time < 0.0 && dut.core.updates.fifo_command.opcode == update_pkg::OP_HIT_WRITE)
          count_time = $realtime;
      end else if (dut.core.updates.intake && dut.core.updates.taking_raised && returned)
        delete_time = $realtime;
    end
    #3000;
  endtask

  task automatic aging_after_quarantine();
    bit ok;
    real hole_time, insert_time, count_time, delete_time;
    int reports;
    descriptor_t station, other;
    start_test("aging_after_quarantine");
    pause_traffic();
    identity_rows();
    station = lookup_key(6'd26, 12'h1a1, {18'h0_1a01, 10'h0a1, 10'h0a2, 10'h301}, 32'h0a1a_0101);
    other = lookup_key(6'd26, 12'h1a1, {18'h0_1a02, 10'h0a3, 10'h0a4, 10'h302}, 32'h0a1a_0102);
    cpu.clear();
    add_station(station, 16'h3a01, FLAGS_NONE);
    expect_last("insert of K", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_insert(6'd16, 32'h0a1a_0000, 16'h4a00);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'h0000_ffff, STATUS_DONE);
    run_checks(ok);
    forget_expected();
    expect_both(other, 16'h4a00, SOURCE_IPV4);
    station_pool('{other});
    start_lookups();
    #1000;
    pause_traffic();

    // the first read clears the counts of the insert
    scrub_word(first_slot(station), ok);
    reports = cpu.reported_key.size();

    // the batch enters the FIFO while the second read is under way
    // planted: the batch comes too late, behind reads, so that the delete is taken first
    cpu.clear();
    if (plant("race_late"))
      for (int i = 0; i < 20; i++)
        expect_read("SCRATCH", SCRATCH, 32'h0);
    else
      for (int i = 0; i < 3; i++)
        cpu.add_port_write(6'd40 + 6'(i), 1'b1, 16'h1a40 + 16'(i));
    add_station(station, 16'h5a01, FLAGS_QUARANTINE);
    expect_last("flagged re-insert of K", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_hit_write(station[91:80], station[79:32], 8'h00);
    expect_last("hit counts of K written 0", STATUS_DONE, 32'h0, 32'h0);
    fork
      run_checks(ok);
      race_scrub(first_slot(station), hole_time, insert_time, count_time, delete_time);
    join
    $display("%0.3f ns test %s: scrub hole at %0.1f ns, the re-insert taken at %0.1f ns, the count write at %0.1f ns, the aging delete at %0.1f ns",
             $realtime, current_test, hole_time, insert_time, count_time, delete_time);
    if (!(hole_time >= 0.0 && insert_time > hole_time && count_time > insert_time && delete_time > count_time))
      tb_error("the re-insert and the count write were not taken between the scrub read and the aging delete");
    #5000;
    if (reported(station, reports))
      tb_error("K, flagged before the plan of its aging delete, was aged");
    cpu.clear();
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0001_0001);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'd1);
    cpu.add_hit_read(station[91:80], station[79:32]);
    expect_last("hit counts of K", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);
    forget_expected();
    expect_both(station, 16'h5a01, 3'd5);
    expect_both(other, 16'h4a00, SOURCE_IPV4);
    station_pool('{station, other});
    resume_traffic();
    #2000;
    pause_traffic();
    lookups_checked("K after the race");
    cpu.clear();
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    run_checks(ok);
    end_lookups();
    end_test();
  endtask

  // QUARANTINE_STATE through inserts, re-inserts, deletes, a full bucket triple, aging and a core reset
  task automatic quarantine_state();
    bit ok, running;
    real took;
    int reports;
    descriptor_t first, second, third, aged, full;
    descriptor_t crowd [$];
    start_test("quarantine_state");
    pause_traffic();
    identity_rows();
    first = lookup_key(6'd27, 12'h1b1, {18'h0_1b01, 10'h011, 10'h021, 10'h031}, 32'h0a1b_0101);
    second = lookup_key(6'd27, 12'h1b1, {18'h0_1b02, 10'h012, 10'h022, 10'h032}, 32'h0a1b_0102);
    third = lookup_key(6'd27, 12'h1b1, {18'h0_1b03, 10'h013, 10'h023, 10'h033}, 32'h0a1b_0103);
    aged = lookup_key(6'd27, 12'h1b1, {18'h0_1b04, 10'h014, 10'h024, 10'h034}, 32'h0a1b_0104);
    full = lookup_key(6'd27, 12'h1b2, {18'h0_1bff, 10'h015, 10'h025, 10'h035}, 32'h0a1b_0105);
    for (int k = 0; k < 12; k++)
      crowd.push_back(lookup_key(6'd27, 12'h1c0 + 12'(k), {18'(k * 104729 + 5), 10'h015, 10'h025, 10'h035},
                                 32'h0a1b_0200 + 32'(k)));

    cpu.clear();
    watch_visibility(1'b1);
    add_station(first, 16'h5b01, FLAGS_QUARANTINE);
    expect_read("QUARANTINE_STATE after a flagged insert", QUARANTINE_STATE, 32'd1);
    add_station(second, 16'h5b02, FLAGS_QUARANTINE);
    expect_read("QUARANTINE_STATE after a second", QUARANTINE_STATE, 32'd2);
    add_station(third, 16'h3b03, FLAGS_NONE);
    expect_read("QUARANTINE_STATE after an unflagged insert", QUARANTINE_STATE, 32'd2);
    add_station(first, 16'h5b11, FLAGS_QUARANTINE);
    expect_read("QUARANTINE_STATE after a flagged re-insert of a flagged binding", QUARANTINE_STATE, 32'd2);
    add_station(third, 16'h5b13, FLAGS_QUARANTINE);
    expect_read("QUARANTINE_STATE after the flag is set", QUARANTINE_STATE, 32'd3);
    add_station(second, 16'h3b12, FLAGS_NONE);
    expect_read("QUARANTINE_STATE after the flag is cleared", QUARANTINE_STATE, 32'd2);
    add_station(second, 16'h3b22, FLAGS_NONE);
    expect_read("QUARANTINE_STATE after an unflagged re-insert", QUARANTINE_STATE, 32'd2);
    remove_station(first);
    expect_last("delete of a flagged binding", STATUS_DONE, 32'h0, 32'h0);
    expect_read("QUARANTINE_STATE after its delete", QUARANTINE_STATE, plant("quarantine_count") ? 32'd2 : 32'd1);
    remove_station(first);
    expect_last("delete of a key not held", STATUS_NOT_FOUND, 32'h0, 32'h0);
    expect_read("QUARANTINE_STATE after a delete that finds nothing", QUARANTINE_STATE, 32'd1);
    remove_station(second);
    expect_read("QUARANTINE_STATE after the delete of an unflagged binding", QUARANTINE_STATE, 32'd1);
    add_station(first, 16'h5b21, 8'h03);
    expect_last("insert with a reserved flag", STATUS_REFUSED, 32'h0, 32'h0);
    expect_read("QUARANTINE_STATE after a refused insert", QUARANTINE_STATE, 32'd1);
    expect_read("TABLE_STATE", TABLE_STATE, 32'd1);
    run_checks(ok);

    // a flagged insert into a full bucket triple
    cpu.clear();
    foreach (crowd[k]) begin
      add_station(crowd[k], 16'h3c00 + 16'(k), FLAGS_NONE);
      expect_last($sformatf("insert %0d into one bucket triple", k), STATUS_DONE, 32'h0, 32'h0);
    end
    add_station(full, 16'h5bff, FLAGS_QUARANTINE);
    expect_last("flagged insert into a full triple", STATUS_FULL, 32'h0, 32'h0);
    expect_read("QUARANTINE_STATE after a full triple", QUARANTINE_STATE, 32'd1);
    expect_read("TABLE_STATE", TABLE_STATE, 32'd13);
    add_station(aged, 16'h3b04, FLAGS_NONE);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'h0000_ffff, STATUS_DONE);
    run_checks(ok);

    // aging deletes: the unflagged binding goes, the flagged one stays, and the count does not move
    reports = cpu.reported_key.size();
    for (int sweep = 0; sweep < 2; sweep++) begin
      scrub_word(first_slot(aged), ok);
      scrub_word(first_slot(third), ok);
    end
    #3000;
    if (!reported(aged, reports) || reported(third, reports))
      tb_error("aging did not delete exactly the unflagged idle binding");
    cpu.clear();
    expect_read("QUARANTINE_STATE after aging", QUARANTINE_STATE, 32'd1);
    expect_read("TABLE_STATE after aging", TABLE_STATE, 32'd13);
    run_checks(ok);
    watch_visibility(1'b0);

    // a core reset clears the count with the tables, with lookups running so that the sides are seen up again
    resume_traffic();
    #1000;
    side_a.begin_outage();
    side_b.begin_outage();
    mark_answers();
    request_reset(7'(1 << CORE));
    #13;
    release_reset();
    wait (dut.core_reset === 1'b1);
    cpu.forgive_before($realtime);
    wait_disturbed(CORE);
    wait_running(0, 150000.0, running, took);
    if (!running)
      tb_error("side A not running after the core reset");
    wait_running(1, 150000.0, running, took);
    if (!running)
      tb_error("side B not running after the core reset");
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    pause_traffic();
    cpu.clear();
    expect_read("QUARANTINE_STATE after the core reset", QUARANTINE_STATE, 32'd0);
    expect_read("TABLE_STATE after the core reset", TABLE_STATE, 32'd0);
    add_station(third, 16'h5b31, FLAGS_QUARANTINE);
    expect_read("QUARANTINE_STATE after the first insert", QUARANTINE_STATE, 32'd1);
    run_checks(ok);
    forget_expected();
    expect_both(third, 16'h5b31, 3'd5);
    expect_both(second, 16'h0000, SOURCE_DEFAULT);
    station_pool('{third, second});
    start_lookups();
    #2000;
    pause_traffic();
    lookups_checked("after the core reset");
    end_lookups();
    end_test();
  endtask

  // A flags byte with any reserved bit set refuses the insert with status 3, and a delete ignores the byte
  task automatic quarantine_flags();
    bit ok;
    descriptor_t station;
    start_test("quarantine_flags");
    pause_traffic();
    station = lookup_key(6'd28, 12'h1d1, 48'h0200_01d1_0001, 32'h0a1c_0101);
    cpu.clear();
    cpu.add_port_write(6'd28, 1'b1, 16'h1d00);
    for (int b = 1; b < 8; b++) begin
      add_station(station, 16'h5d00 + 16'(b), 8'(1 << b) | (b % 2 == 1 ? FLAGS_QUARANTINE : FLAGS_NONE));
      expect_last($sformatf("insert with flags bit %0d", b), plant("flags_accepted") && b == 7 ? STATUS_DONE
                  : STATUS_REFUSED, 32'h0, 32'h0);
    end
    add_station(station, 16'h5dff, 8'hff);
    expect_last("insert with flags ff", STATUS_REFUSED, 32'h0, 32'h0);
    expect_read("TABLE_STATE after the refusals", TABLE_STATE, 32'd0);
    expect_read("QUARANTINE_STATE after the refusals", QUARANTINE_STATE, 32'd0);
    run_checks(ok);

    forget_expected();
    expect_both(station, 16'h1d00, SOURCE_PORT_TB);
    station_pool('{station});
    start_lookups();
    #2000;
    pause_traffic();
    lookups_checked("station of the refused inserts");

    cpu.clear();
    add_station(station, 16'h5d01, FLAGS_QUARANTINE);
    expect_last("flagged insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add({8'h02, 4'h0, station[91:80], station[79:32], 24'h0000ff});
    expect_last("delete with byte 11 ff", STATUS_DONE, 32'h0, 32'h0);
    expect_read("TABLE_STATE after the delete", TABLE_STATE, 32'd0);
    expect_read("QUARANTINE_STATE after the delete", QUARANTINE_STATE, 32'd0);
    run_checks(ok);
    resume_traffic();
    #2000;
    pause_traffic();
    end_lookups();
    end_test();
  endtask
`endif
