  // register addresses of the management chapter
  localparam logic [15:0] USERCODE = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] DEFAULT_TAG = 16'h0008;
  localparam logic [15:0] PRECEDENCE = 16'h000c;
  localparam logic [15:0] AGING_PERIOD = 16'h0010;
  localparam logic [15:0] TABLE_STATE = 16'h0014;
  localparam logic [15:0] TABLE_FULL = 16'h0018;
  localparam logic [15:0] QUARANTINE_STATE = 16'h001c;
  localparam logic [15:0] ERROR_INJECT = 16'h0020;
  localparam logic [15:0] ECC_COUNT = 16'h0040;
  localparam logic [15:0] ECC_ADDRESS = 16'h0044;
  localparam logic [15:0] LINK_STATE = 16'h0100;
  localparam logic [15:0] CRC_ERRORS = 16'h0104;
  localparam logic [15:0] GAPS = 16'h0108;
  localparam logic [15:0] RETRAINS = 16'h010c;
  localparam logic [15:0] RESET_REQUEST = 16'h0200;
  localparam logic [15:0] RESET_STATE = 16'h0204;
  localparam logic [15:0] MDIO_COMMAND = 16'h0300;
  localparam logic [15:0] MDIO_DATA = 16'h0304;
  localparam logic [15:0] PHY_CONTROL = 16'h0308;
  localparam logic [15:0] FRAMES_ACCEPTED = 16'h0400;
  localparam logic [15:0] FRAMES_REPEATED = 16'h0404;
  localparam logic [15:0] FRAMES_ORDER = 16'h0408;
  localparam logic [15:0] FRAMES_ROOM = 16'h040c;
  localparam logic [15:0] FRAMES_BAD = 16'h0410;
  localparam logic [15:0] HASH_LOW = 16'h1000;

  localparam logic [31:0] USERCODE_PRIMARY = 32'h4552_4d31;
  localparam logic [31:0] PRECEDENCE_RESET = 32'h0000_02a3;
  localparam logic [31:0] AGING_PERIOD_RESET = 32'd300;
  localparam logic [31:0] LINK_RUNNING = 32'h0000_000f;
  localparam logic [31:0] RESET_STATE_RUNNING = 32'h0000_0700;
  localparam int HASH_ROWS = 30;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_NOT_FOUND = 8'd1;
  localparam logic [7:0] STATUS_FULL = 8'd2;
  localparam logic [7:0] STATUS_REFUSED = 8'd3;

  // A wrong expectation planted on purpose, so that each kind of check is seen to fail once. One run can
  // plant several, separated by commas, when each is seen by a check of its own.
  string planted = "";

  function automatic bit plant(input string name);
    int first;
    first = 0;
    for (int i = 0; i <= planted.len(); i++)
      if (i == planted.len() || planted[i] == ",") begin
        if (planted.substr(first, i - 1) == name)
          return 1'b1;
        first = i + 1;
      end
    return 1'b0;
  endfunction

  // expected result of each command of the batch being built
  string       check_what [64];
  logic [7:0]  check_status [64];
  logic [31:0] check_value [64];
  logic [31:0] check_mask [64];

  function automatic void expect_last(input string what, input logic [7:0] status, input logic [31:0] value,
                                      input logic [31:0] mask);
    int i;
    i = cpu.batch_size - 1;
    check_what[i] = what;
    check_status[i] = status;
    check_value[i] = value;
    check_mask[i] = mask;
  endfunction

  function automatic void expect_read(input string what, input logic [15:0] address, input logic [31:0] value);
    cpu.add_read(address);
    expect_last(what, STATUS_DONE, value, 32'hffff_ffff);
  endfunction

  function automatic void expect_write(input string what, input logic [15:0] address, input logic [31:0] value,
                                       input logic [7:0] status);
    cpu.add_write(address, value);
    expect_last(what, status, 32'h0, 32'hffff_ffff);
  endfunction

  function automatic void expect_command(input string what, input logic [95:0] command, input logic [7:0] status);
    cpu.add(command);
    expect_last(what, status, 32'h0, 32'h0);
  endfunction

  // send the batch and compare every result
  task automatic run_checks(output bit ok);
    logic [7:0] status;
    logic [31:0] value;
    cpu.request(ok);
    if (!ok) begin
      tb_error("batch not answered");
      return;
    end
    for (int i = 0; i < cpu.sent_count[(cpu.next_frame - 16'd1) % cpu.REQUESTS]; i++) begin
      status = cpu.last_status(i);
      value = cpu.last_data(i);
      if (status != check_status[i] || ((value ^ check_value[i]) & check_mask[i]) != '0) begin
        ok = 1'b0;
        tb_error($sformatf("%s: status %0d data %h, expected status %0d data %h (mask %h)", check_what[i], status,
                           value, check_status[i], check_value[i], check_mask[i]));
      end
    end
    clear_checks();
  endtask

  // a command added without an expectation must be done
  function automatic void clear_checks();
    for (int i = 0; i < 64; i++) begin
      check_what[i] = $sformatf("command %0d", i);
      check_status[i] = STATUS_DONE;
      check_value[i] = 32'h0;
      check_mask[i] = 32'h0;
    end
  endfunction

  initial clear_checks();

  task automatic read_one(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    cpu.read_register(address, value, status);
    if (status != STATUS_DONE)
      tb_error($sformatf("read of %h answered with status %0d", address, status));
  endtask

  task automatic write_one(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] status;
    cpu.write_register(address, value, status);
    if (status != STATUS_DONE)
      tb_error($sformatf("write of %h to %h answered with status %0d", value, address, status));
  endtask

  // hash rows after a core reset: a xorshift32 sequence from the lookup chapter's seed
  function automatic logic [59:0] reset_hash_row(input int row);
    logic [31:0] state, high;
    logic [59:0] value;
    state = 32'h6a09_e667;
    value = '0;
    for (int r = 0; r <= row; r++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      high = state;
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      value = 60'({high, state});
    end
    return value;
  endfunction

  // Icarus takes no select of a function's result
  function automatic logic [31:0] reset_hash_low(input int row);
    logic [59:0] value;
    value = reset_hash_row(row);
    return value[31:0];
  endfunction

  function automatic logic [31:0] reset_hash_high(input int row);
    logic [59:0] value;
    value = reset_hash_row(row);
    return {4'h0, value[59:32]};
  endfunction

  // traffic off while a test changes the default tag or loads keys, so that no result is judged against a
  // register value in the middle of its change
  task automatic pause_traffic();
    side_a.traffic_enabled = 1'b0;
    side_b.traffic_enabled = 1'b0;
    #2500;
    if (side_a.unresolved() == 0 && side_b.unresolved() == 0)
      log_event("quiet");
  endtask

  // lookups and results into the model's log, switched with the traffic paused
  task automatic log_lookups(input bit on);
    lane_log = on ? events_log : 0;
    side_a.log_file = lane_log;
    side_b.log_file = lane_log;
  endtask

  task automatic resume_traffic();
    side_a.traffic_enabled = 1'b1;
    side_b.traffic_enabled = 1'b1;
  endtask

  // addresses that hold no register, unaligned ones among them
  logic [15:0] unknown_addresses [24] = '{16'h0001, 16'h0002, 16'h0003, 16'h0028, 16'h0024, 16'h0030, 16'h0048,
                                         16'h0080, 16'h00fc, 16'h0110, 16'h0142, 16'h0174, 16'h017c, 16'h01b4,
                                         16'h01fc, 16'h0208, 16'h030c, 16'h0414, 16'h050c, 16'h1001, 16'h10f0,
                                         16'h10f4, 16'h2000, 16'hfffc};

  // every register after power-up, read, write and refusal
  task automatic registers();
    bit ok;
    logic [31:0] accepted;
    int answers_before;
    start_test("registers");

    // reset values
    answers_before = cpu.answers;
    cpu.clear();
    expect_read("USERCODE", USERCODE, plant("register_value") ? 32'h4552_4d30 : USERCODE_PRIMARY);
    expect_read("SCRATCH", SCRATCH, 32'h0);
    expect_read("DEFAULT_TAG", DEFAULT_TAG, 32'h0);
    expect_read("PRECEDENCE", PRECEDENCE, PRECEDENCE_RESET);
    expect_read("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0);
    expect_read("TABLE_FULL", TABLE_FULL, 32'h0);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'h0);
    expect_read("ERROR_INJECT", ERROR_INJECT, 32'h0);
    for (int t = 0; t < 4; t++) begin
      expect_read($sformatf("ECC_COUNT %0d", t), ECC_COUNT + 16'(16 * t), 32'h0);
      expect_read($sformatf("ECC_ADDRESS %0d", t), ECC_ADDRESS + 16'(16 * t), 32'h0);
    end
    for (int s = 0; s < 2; s++) begin
      expect_read($sformatf("LINK_STATE %0d", s), LINK_STATE + 16'(32 * s), LINK_RUNNING);
      expect_read($sformatf("CRC_ERRORS %0d", s), CRC_ERRORS + 16'(32 * s), 32'h0);
      expect_read($sformatf("GAPS %0d", s), GAPS + 16'(32 * s), 32'h0);
      expect_read($sformatf("RETRAINS %0d", s), RETRAINS + 16'(32 * s), 32'h0);
    end
    expect_read("RESET_REQUEST", RESET_REQUEST, 32'h0);
    expect_read("RESET_STATE", RESET_STATE, RESET_STATE_RUNNING);
    expect_read("MDIO_COMMAND", MDIO_COMMAND, 32'h0);
    expect_read("MDIO_DATA", MDIO_DATA, 32'h0);
    expect_read("PHY_CONTROL", PHY_CONTROL, 32'h0);
    expect_read("FRAMES_ACCEPTED", FRAMES_ACCEPTED, 32'h0);
    check_mask[cpu.batch_size - 1] = 32'h0;
    expect_read("FRAMES_REPEATED", FRAMES_REPEATED, 32'h0);
    expect_read("FRAMES_ORDER", FRAMES_ORDER, 32'h0);
    expect_read("FRAMES_ROOM", FRAMES_ROOM, 32'h0);
    expect_read("FRAMES_BAD", FRAMES_BAD, 32'h0);
    run_checks(ok);

    // the frame that carries the read may or may not be counted yet, because the count crosses on its own
    accepted = cpu.last_data(cpu.batch_size - 5);
    if (accepted != answers_before && accepted != answers_before + 1)
      tb_error($sformatf("FRAMES_ACCEPTED %0d after %0d accepted frames", accepted, answers_before));

    cpu.clear();
    for (int r = 0; r < HASH_ROWS; r++) begin
      expect_read($sformatf("HASH_LOW %0d", r), HASH_LOW + 16'(8 * r), reset_hash_low(r));
      expect_read($sformatf("HASH_HIGH %0d", r), HASH_LOW + 16'(8 * r + 4), reset_hash_high(r));
    end
    run_checks(ok);

    // each writable register with every bit set, then back to its reset value; bits not listed read as zero
    pause_traffic();
    cpu.clear();
    expect_write("SCRATCH", SCRATCH, 32'ha5c3_96e1, STATUS_DONE);
    expect_read("SCRATCH", SCRATCH, 32'ha5c3_96e1);
    expect_write("DEFAULT_TAG", DEFAULT_TAG, 32'hffff_8421, STATUS_DONE);
    expect_read("DEFAULT_TAG", DEFAULT_TAG, 32'h0000_8421);
    expect_write("PRECEDENCE", PRECEDENCE, 32'hffff_f1a4, STATUS_DONE);
    expect_read("PRECEDENCE", PRECEDENCE, 32'h0000_11a4);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'hfffe_0007, STATUS_DONE);
    expect_read("AGING_PERIOD", AGING_PERIOD, 32'h0000_0007);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'hffff_0007, STATUS_DONE);
    expect_read("AGING_PERIOD", AGING_PERIOD, 32'h0001_0007);
    expect_write("TABLE_FULL", TABLE_FULL, 32'h1234_5678, STATUS_DONE);
    expect_read("TABLE_FULL", TABLE_FULL, 32'h0000_5678);
    expect_write("ERROR_INJECT", ERROR_INJECT, 32'h7fff_ffff, STATUS_DONE);
    expect_read("ERROR_INJECT", ERROR_INJECT, 32'h00ff_7f03);
    for (int t = 0; t < 4; t++) begin
      expect_write($sformatf("ECC_COUNT %0d", t), ECC_COUNT + 16'(16 * t), 32'h0003_0010 + t, STATUS_DONE);
      expect_read($sformatf("ECC_COUNT %0d", t), ECC_COUNT + 16'(16 * t), 32'h0003_0010 + t);
    end
    expect_write("MDIO_COMMAND", MDIO_COMMAND, 32'h7fff_ffff, STATUS_DONE);
    expect_read("MDIO_COMMAND", MDIO_COMMAND, 32'h07ff_ffff);
    expect_write("HASH_LOW 7", HASH_LOW + 16'(8 * 7), 32'hffff_ffff, STATUS_DONE);
    expect_read("HASH_LOW 7", HASH_LOW + 16'(8 * 7), 32'hffff_ffff);
    expect_write("HASH_HIGH 7", HASH_LOW + 16'(8 * 7 + 4), 32'hffff_ffff, STATUS_DONE);
    expect_read("HASH_HIGH 7", HASH_LOW + 16'(8 * 7 + 4), 32'h0fff_ffff);
    run_checks(ok);

    cpu.clear();
    expect_write("SCRATCH", SCRATCH, 32'h0, STATUS_DONE);
    expect_write("DEFAULT_TAG", DEFAULT_TAG, 32'h0, STATUS_DONE);
    expect_write("PRECEDENCE", PRECEDENCE, PRECEDENCE_RESET, STATUS_DONE);
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    expect_write("TABLE_FULL", TABLE_FULL, 32'h0, STATUS_DONE);
    expect_write("ERROR_INJECT", ERROR_INJECT, 32'h0, STATUS_DONE);
    for (int t = 0; t < 4; t++)
      expect_write($sformatf("ECC_COUNT %0d", t), ECC_COUNT + 16'(16 * t), 32'h0, STATUS_DONE);
    expect_write("MDIO_COMMAND", MDIO_COMMAND, 32'h0, STATUS_DONE);
    expect_write("HASH_LOW 7", HASH_LOW + 16'(8 * 7), reset_hash_low(7), STATUS_DONE);
    expect_write("HASH_HIGH 7", HASH_LOW + 16'(8 * 7 + 4), reset_hash_high(7), STATUS_DONE);
    expect_read("DEFAULT_TAG", DEFAULT_TAG, 32'h0);
    expect_read("PRECEDENCE", PRECEDENCE, PRECEDENCE_RESET);
    expect_read("HASH_HIGH 7", HASH_LOW + 16'(8 * 7 + 4), reset_hash_high(7));
    run_checks(ok);
    resume_traffic();

    // writes to read-only registers are refused and change nothing
    cpu.clear();
    expect_write("USERCODE", USERCODE, 32'hffff_ffff, STATUS_REFUSED);
    expect_write("TABLE_STATE", TABLE_STATE, 32'hffff_ffff, STATUS_REFUSED);
    expect_write("QUARANTINE_STATE", QUARANTINE_STATE, 32'hffff_ffff, STATUS_REFUSED);
    for (int t = 0; t < 4; t++)
      expect_write($sformatf("ECC_ADDRESS %0d", t), ECC_ADDRESS + 16'(16 * t), 32'hffff_ffff, STATUS_REFUSED);
    for (int s = 0; s < 2; s++) begin
      expect_write($sformatf("LINK_STATE %0d", s), LINK_STATE + 16'(32 * s), 32'hffff_ffff, STATUS_REFUSED);
      expect_write($sformatf("CRC_ERRORS %0d", s), CRC_ERRORS + 16'(32 * s), 32'hffff_ffff, STATUS_REFUSED);
      expect_write($sformatf("GAPS %0d", s), GAPS + 16'(32 * s), 32'hffff_ffff, STATUS_REFUSED);
      expect_write($sformatf("RETRAINS %0d", s), RETRAINS + 16'(32 * s), 32'hffff_ffff, STATUS_REFUSED);
    end
    expect_write("LINK_MARGIN A lane 0", 16'h0140, 32'hffff_ffff, STATUS_REFUSED);
    expect_write("LINK_MARGIN B lane 12", 16'h01b0, 32'hffff_ffff, STATUS_REFUSED);
    expect_write("RESET_STATE", RESET_STATE, 32'hffff_ffff, STATUS_REFUSED);
    expect_write("MDIO_DATA", MDIO_DATA, 32'hffff_ffff, STATUS_REFUSED);
    for (int f = 0; f < 5; f++)
      expect_write($sformatf("FRAMES %0d", f), FRAMES_ACCEPTED + 16'(4 * f), 32'hffff_ffff, STATUS_REFUSED);
    expect_read("USERCODE", USERCODE, USERCODE_PRIMARY);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0);
    expect_read("QUARANTINE_STATE", QUARANTINE_STATE, 32'h0);
    expect_read("LINK_STATE 0", LINK_STATE, LINK_RUNNING);
    expect_read("ECC_ADDRESS 1", ECC_ADDRESS + 16'd16, 32'h0);
    expect_read("MDIO_DATA", MDIO_DATA, 32'h0);
    expect_read("FRAMES_BAD", FRAMES_BAD, 32'h0);
    run_checks(ok);

    cpu.clear();
    foreach (unknown_addresses[i]) begin
      cpu.add_read(unknown_addresses[i]);
      expect_last($sformatf("read of unknown address %h", unknown_addresses[i]), STATUS_REFUSED, 32'h0,
                  32'hffff_ffff);
      expect_write($sformatf("write of unknown address %h", unknown_addresses[i]), unknown_addresses[i],
                   32'h1, STATUS_REFUSED);
    end
    run_checks(ok);

    // unknown opcodes and operands out of range
    cpu.clear();
    expect_command("opcode 00", {8'h00, 88'h0}, STATUS_REFUSED);
    expect_command("opcode 12", {8'h12, 88'h0}, STATUS_REFUSED);
    expect_command("opcode 7F", {8'h7f, 88'h0}, STATUS_REFUSED);
    expect_command("opcode FF", {8'hff, 88'h0}, STATUS_REFUSED);
    expect_command("port 48", {8'h05, 8'd48, 8'h01, 16'h1234, 56'h0}, STATUS_REFUSED);
    expect_command("port valid 2", {8'h05, 8'd3, 8'h02, 16'h1234, 56'h0}, STATUS_REFUSED);
    expect_command("VLAN 4096", {8'h06, 16'h1000, 8'h01, 16'h1234, 48'h0}, STATUS_REFUSED);
    expect_command("MAC insert VLAN 4096", {8'h01, 16'h1000, 48'h0200_0000_0001, 16'h1234, 8'h0}, STATUS_REFUSED);
    expect_command("prefix length 33", {8'h03, 8'd33, 32'h0a00_0000, 16'h1234, 32'h0}, STATUS_REFUSED);
    expect_command("prefix delete length 40", {8'h04, 8'd40, 32'h0a00_0000, 48'h0}, STATUS_REFUSED);
    expect_command("hit count kind 2", {8'h09, 8'h02, 16'h0001, 48'h0200_0000_0001, 16'h0}, STATUS_REFUSED);
    expect_command("delete of a key not held", {8'h02, 16'h0001, 48'h0200_0000_0001, 24'h0}, STATUS_NOT_FOUND);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0);
    run_checks(ok);
    end_test();
  endtask

  // descriptors with one binding source each
  function automatic descriptor_t lookup_key(input logic [5:0] port, input logic [11:0] vlan, input logic [47:0] mac,
                                             input logic [31:0] ipv4);
    return {port, vlan, mac, ipv4};
  endfunction

  // hash rows written while the MAC table is empty, then refused while it holds a binding (DR-7). The new
  // rows make hash m the key bits 10m + 9 to 10m, so keys that agree in MAC bits 29:0 share one bucket in
  // every sub-table: twelve fit and the thirteenth finds the table full, which the reset rows would never do.
  // Row 29 is written in the frame of the inserts, right before the first, which must be planned with it.
  task automatic hash_rows();
    bit ok;
    logic [47:0] mac;
    logic [11:0] vlan;
    logic [15:0] tag;
    logic [59:0] row;
    descriptor_t key;
    start_test("hash_rows");
    pause_traffic();
    cpu.clear();
    for (int r = 0; r < HASH_ROWS - 1; r++) begin
      row = 60'd1 << r;
      expect_write($sformatf("HASH_LOW %0d", r), HASH_LOW + 16'(8 * r), row[31:0], STATUS_DONE);
      expect_write($sformatf("HASH_HIGH %0d", r), HASH_LOW + 16'(8 * r + 4), {4'h0, row[59:32]}, STATUS_DONE);
    end
    expect_read("HASH_LOW 3", HASH_LOW + 16'd24, 32'h0000_0008);
    run_checks(ok);

    cpu.clear();
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.key_pool.delete();
    row = 60'd1 << 29;
    expect_write("HASH_LOW 29", HASH_LOW + 16'(8 * 29), row[31:0], STATUS_DONE);
    expect_write("HASH_HIGH 29", HASH_LOW + 16'(8 * 29 + 4), {4'h0, row[59:32]}, STATUS_DONE);
    for (int k = 0; k < 13; k++) begin
      vlan = 12'(100 + k);
      mac = {18'(k * 7919 + 1), 30'h2bad_cafe};
      tag = 16'h4000 + 16'(k);
      cpu.add_mac_insert(vlan, mac, tag);
      expect_last($sformatf("insert %0d into one bucket triple", k), k < 12 ? STATUS_DONE : STATUS_FULL, 32'h0, 32'h0);
      side_a.key_pool.push_back(lookup_key(6'd40 + 6'(k % 4), vlan, mac, 32'hc0a8_0000 + k));
      side_a.expect_tag(side_a.key_pool[k], k < 12 ? tag : 16'h0, k < 12 ? 3'd3 : 3'd0);
    end
    expect_read("TABLE_STATE", TABLE_STATE, 32'd12);
    expect_read("TABLE_FULL", TABLE_FULL, 32'd1);
    expect_write("HASH_LOW 0 while held", HASH_LOW, 32'h1234_5678, STATUS_REFUSED);
    expect_write("HASH_HIGH 29 while held", HASH_LOW + 16'(8 * 29 + 4), 32'h1, STATUS_REFUSED);
    expect_read("HASH_LOW 0", HASH_LOW, 32'h0000_0001);
    expect_read("HASH_HIGH 29", HASH_LOW + 16'(8 * 29 + 4), 32'h0);
    run_checks(ok);

    // lookups find the twelve held keys with the new rows
    for (int i = 0; i < side_a.key_pool.size(); i++)
      side_b.key_pool.push_back(side_a.key_pool[i]);
    for (int i = 0; i < side_a.expected_key.size(); i++)
      side_b.copy_expected(side_a.expected_key[i], side_a.expected_outcome[i]);
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    log_lookups(1'b1);
    resume_traffic();
    #(traffic_time);
    pause_traffic();
    log_lookups(1'b0);
    if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
      tb_error("no lookup of the loaded keys was compared");

    // once the table is empty again the rows can be written back
    cpu.clear();
    for (int k = 0; k < 12; k++) begin
      key = side_a.key_pool[k];
      cpu.add_mac_delete(key[91:80], key[79:32]);
      expect_last($sformatf("delete %0d", k), STATUS_DONE, 32'h0, 32'h0);
    end
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0);
    run_checks(ok);
    cpu.clear();
    for (int r = 0; r < HASH_ROWS; r++) begin
      expect_write($sformatf("HASH_LOW %0d", r), HASH_LOW + 16'(8 * r), reset_hash_low(r), STATUS_DONE);
      expect_write($sformatf("HASH_HIGH %0d", r), HASH_LOW + 16'(8 * r + 4), reset_hash_high(r),
                   STATUS_DONE);
    end
    run_checks(ok);
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.tables_empty = 1'b1;
    side_b.tables_empty = 1'b1;
    resume_traffic();
    #(traffic_time);
    quiesce();
    end_test();
  endtask

  // Keys of each pass, whose bucket in hash 0 is 0 under the old rows, the new rows or a mix of the two.
  // In the low half key bit 0 gives way to key bits 12 and 28, and in the high half key bits 44 and 56 join it.
  function automatic descriptor_t fill_key(input int pass, input int index);
    logic [59:0] keys [8] = '{60'h000_0000_0000_0001, 60'h000_0000_0000_1000, 60'h000_0000_0000_f001,
                              60'h000_0000_1000_f000, 60'h000_1000_0000_0001, 60'h000_1000_0000_0000,
                              60'h100_f000_0000_0001, 60'h100_f000_0000_0000};
    logic [59:0] key;
    key = keys[4 * pass + index];
    return lookup_key(6'd50, key[59:48], key[47:0], 32'hc0a8_0102 + 32'(4 * pass + index));
  endfunction

  // The design review's row fill case (DR-22). Key 0 is inserted and deleted with two bits flipped, which
  // leaves an uncorrectable word in bucket 0 of sub-table 0 way 0 of an empty table. Rows 0 to 9 make hash 0
  // the key bits 9 to 0, and then row 0 is written back and forth, its low half in the first pass and its high
  // half in the second, while both lanes look up keys at full rate. Each key's bucket is 0 under the old
  // matrix, the new one, or only while some slices of the written half read new words and others old ones.
  task automatic hash_fill_lookups();
    localparam int WRITES = 12;
    bit ok;
    logic [31:0] value;
    logic [31:0] uncorrectable;
    logic [15:0] address;
    logic [31:0] row_value [2];
    descriptor_t stale_key, control_key;
    start_test("hash_fill_lookups");
    pause_traffic();
    stale_key = lookup_key(6'd50, 12'h000, 48'h0000_0000_0000, 32'hc0a8_0100);
    control_key = lookup_key(6'd50, 12'h000, 48'h0000_0000_0002, 32'hc0a8_0101);

    cpu.clear();
    expect_write("DEFAULT_TAG", DEFAULT_TAG, 32'h0000_0d22, STATUS_DONE);
    cpu.add_mac_insert(12'h000, 48'h0, 16'h2222);
    expect_last("insert key 0", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC twice", ERROR_INJECT, 32'h8089_0501, STATUS_DONE);
    cpu.add_mac_delete(12'h000, 48'h0);
    expect_last("delete key 0", STATUS_DONE, 32'h0, 32'h0);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0);
    for (int r = 0; r < 10; r++) begin
      expect_write($sformatf("HASH_LOW %0d", r), HASH_LOW + 16'(8 * r), 32'd1 << r, STATUS_DONE);
      expect_write($sformatf("HASH_HIGH %0d", r), HASH_LOW + 16'(8 * r + 4), 32'h0, STATUS_DONE);
    end
    run_checks(ok);
    read_one(ECC_COUNT + 16'd16, value);
    uncorrectable = value >> 16;

    side_a.rate_permille = 1000;
    side_b.rate_permille = 1000;
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    log_lookups(1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      address = HASH_LOW + 16'(4 * pass);
      row_value[0] = pass == 0 ? 32'h0000_0001 : 32'h0000_0000;
      row_value[1] = pass == 0 ? 32'h1000_1000 : 32'h0100_1000;
      side_a.key_pool = '{stale_key, control_key};
      for (int k = 0; k < 4; k++)
        side_a.key_pool.push_back(fill_key(pass, k));
      side_b.key_pool = side_a.key_pool;
      side_a.clear_expected();
      side_b.clear_expected();
      side_a.expect_tag(stale_key, 16'h0d22, 3'd7);
      side_a.expect_tag(control_key, 16'h0d22, 3'd0);
      side_b.expect_tag(stale_key, 16'h0d22, 3'd7);
      side_b.expect_tag(control_key, 16'h0d22, 3'd0);

      // the batch goes out as soon as the lanes run, so that few lookups are logged before the first fill
      resume_traffic();
      cpu.clear();
      for (int w = 0; w < WRITES; w++)
        expect_write($sformatf("%s 0 write %0d", pass == 0 ? "HASH_LOW" : "HASH_HIGH", w), address,
                     row_value[(w + 1) % 2], STATUS_DONE);
      expect_read("row 0 after the writes", address, row_value[0]);
      run_checks(ok);
      #1000;
      pause_traffic();

      read_one(ECC_COUNT + 16'd16, value);
      if (value[31:16] <= 16'(uncorrectable) || value[15:0] != 16'h0)
        tb_error($sformatf("ECC_COUNT 1 reads %h after pass %0d, uncorrectable count was %0d", value, pass,
                           uncorrectable));
      uncorrectable = value >> 16;
      read_one(ECC_ADDRESS + 16'd16, value);
      if (value != 32'h8000_0000)
        tb_error($sformatf("ECC_ADDRESS 1 reads %h, expected the stale word at 0", value));
      if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
        tb_error("no lookup of the stale or the control key was compared");
    end

    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    close_log();
    end_test();
  endtask

  // MDIO accesses against the PHY model, whose own checks cover the MDC period and the set-up and hold of
  // MDIO, then a PHY reset pulse through PHY_CONTROL
  task automatic mdio_access(input logic [31:0] command, output logic [31:0] data);
    logic [31:0] value;
    real start;
    write_one(MDIO_COMMAND, command | 32'h8000_0000);
    start = $realtime;
    value = 32'h8000_0000;
    while (value[31] && $realtime - start < 60000.0)
      read_one(MDIO_COMMAND, value);
    if (value[31])
      tb_error("MDIO access still busy after 60 us");
    if (value[30:0] != command[30:0])
      tb_error($sformatf("MDIO_COMMAND reads %h after the access of %h", value, command));
    read_one(MDIO_DATA, data);
  endtask

  task automatic mdio();
    logic [31:0] data, expected;
    int writes, reads;
    bit ok;
    start_test("mdio");
    writes = phy_mdio.writes;
    reads = phy_mdio.reads;

    // write register 5 of PHY 1, read it and register 7 back, then a PHY that does not answer
    mdio_access({5'h0, 1'b0, 5'd1, 5'd5, 16'h1234}, data);
    if (phy_mdio.writes != writes + 1 || phy_mdio.last_write_register != 5'd5 || phy_mdio.last_write_data != 16'h1234)
      tb_error($sformatf("PHY saw %0d writes, last register %0d data %h", phy_mdio.writes - writes,
                         phy_mdio.last_write_register, phy_mdio.last_write_data));
    mdio_access({5'h0, 1'b1, 5'd1, 5'd5, 16'h0}, data);
    expected = plant("mdio_data") ? 32'h0000_4321 : 32'h0000_1234;
    if (data != expected)
      tb_error($sformatf("MDIO read of register 5 gave %h, expected %h", data, expected));
    mdio_access({5'h0, 1'b1, 5'd1, 5'd7, 16'h0}, data);
    if (data != 32'h0000_a507)
      tb_error($sformatf("MDIO read of register 7 gave %h", data));
    mdio_access({5'h0, 1'b1, 5'd2, 5'd7, 16'h0}, data);
    if (data != 32'h0000_ffff)
      tb_error($sformatf("MDIO read of an absent PHY gave %h, expected ffff from the pull-up", data));
    if (phy_mdio.reads != reads + 2)
      tb_error($sformatf("PHY answered %0d reads", phy_mdio.reads - reads));

    // a reset pulse from one batch: phy_reset_n falls and rises, and the PHY's registers return to their
    // reset values
    writes = phy.reset_pulses;
    cpu.clear();
    expect_write("PHY_CONTROL 1", PHY_CONTROL, 32'hffff_ffff, STATUS_DONE);
    expect_read("PHY_CONTROL", PHY_CONTROL, 32'h1);
    expect_write("PHY_CONTROL 0", PHY_CONTROL, 32'h0, STATUS_DONE);
    expect_read("PHY_CONTROL", PHY_CONTROL, 32'h0);
    run_checks(ok);
    if (phy.reset_pulses != writes + 1)
      tb_error($sformatf("%0d PHY reset pulses for one PHY_CONTROL write of 1", phy.reset_pulses - writes));
    if (phy_reset_n !== 1'b1)
      tb_error("phy_reset_n low after PHY_CONTROL was cleared");
    mdio_access({5'h0, 1'b1, 5'd1, 5'd5, 16'h0}, data);
    if (data != 32'h0000_a505)
      tb_error($sformatf("register 5 reads %h after the PHY reset, expected its reset value a505", data));
    end_test();
  endtask

  // the answer protocol: repeats, refusals, malformed and damaged frames
  task automatic send_header_only(input logic [15:0] number, input logic [7:0] kind, input logic [7:0] count,
                                  input int commands);
    phy.payload[0] = number[15:8];
    phy.payload[1] = number[7:0];
    phy.payload[2] = kind;
    phy.payload[3] = count;
    for (int i = 0; i < 12 * commands; i++)
      phy.payload[4 + i] = 8'h00;
    for (int i = 0; i < commands; i++)
      phy.payload[4 + 12 * i] = 8'h08;
    phy.send_payload(4 + 12 * commands, 1'b0);
  endtask

  task automatic expect_refusal(input string what, input int outcome);
    real start;
    int count_before;
    count_before = cpu.refusals;
    start = $realtime;
    while (cpu.refusals == count_before && $realtime - start < 20000.0)
      #100;
    if (cpu.refusals == count_before)
      tb_error($sformatf("%s: no answer within 20 us", what));
    else if (cpu.last_refusal_outcome != outcome || cpu.last_expected != cpu.next_frame)
      tb_error($sformatf("%s: outcome %0d expected sequence %0d, wanted outcome %0d and %0d", what,
                         cpu.last_refusal_outcome, cpu.last_expected, outcome, cpu.next_frame));
  endtask

  task automatic answers();
    bit ok;
    int outcome, commands, repeats, refusals, bad;
    logic [15:0] number;
    logic [31:0] value;
    start_test("answers");

    // a repeat of the last accepted frame gets its answer again and applies nothing
    cpu.clear();
    expect_write("SCRATCH", SCRATCH, 32'h0000_0011, STATUS_DONE);
    expect_read("SCRATCH", SCRATCH, 32'h0000_0011);
    run_checks(ok);
    commands = core_commands;
    repeats = cpu.repeats;
    number = cpu.next_frame - 16'd1;
    cpu.send_as(number, 1'b0);
    cpu.wait_answer(number, outcome);
    if (outcome != cpu.OUTCOME_REPEAT)
      tb_error($sformatf("repeat of frame %0d answered with outcome %0d", number, outcome));
    #2000;
    if (core_commands != commands)
      tb_error($sformatf("repeat of frame %0d reached the core with %0d commands", number, core_commands - commands));

    // a repeat that arrives while its batch is still running is answered when the batch finishes
    cpu.clear();
    for (int i = 0; i < 48; i++)
      cpu.add_prefix_insert(6'd32, 32'h0a00_0000 + 32'(i << 8), 16'h2000 + 16'(i));
    cpu.add_read(TABLE_STATE);
    number = cpu.next_frame;
    cpu.send_as(number, 1'b0);
    #7000;
    if (cpu.answered[number % cpu.REQUESTS])
      tb_error("the long batch was answered before its repeat was sent");
    repeats = cpu.repeats;
    cpu.send_as(number, 1'b0);
    cpu.wait_answer(number, outcome);
    if (outcome < 0 || !cpu.answered[number % cpu.REQUESTS])
      tb_error("long batch without an accepted answer");
    value = cpu.result_data[number % cpu.REQUESTS][48];
    if (value[26:16] != 11'd48)
      tb_error($sformatf("TABLE_STATE %h after 48 prefix inserts", value));
    #5000;
    if (cpu.repeats != repeats + 1)
      tb_error($sformatf("%0d answers to the repeat sent during the batch", cpu.repeats - repeats));
    cpu.next_frame = cpu.next_frame + 16'd1;

    // frames out of order, malformed frames and a frame with a bad FCS
    cpu.clear();
    cpu.add_read(SCRATCH);
    cpu.send_as(cpu.next_frame + 16'd5, 1'b0);
    expect_refusal("frame ahead of the expected sequence", cpu.OUTCOME_ORDER);
    cpu.send_as(cpu.next_frame - 16'd2, 1'b0);
    expect_refusal("frame two below the expected sequence", cpu.OUTCOME_ORDER);
    send_header_only(cpu.next_frame, 8'h00, 8'd0, 0);
    expect_refusal("frame with no command", cpu.OUTCOME_MALFORMED);
    send_header_only(cpu.next_frame, 8'h00, 8'd65, 65);
    expect_refusal("frame of 65 commands", cpu.OUTCOME_MALFORMED);
    send_header_only(cpu.next_frame, 8'h01, 8'd1, 1);
    expect_refusal("frame of kind 1", cpu.OUTCOME_MALFORMED);
    send_header_only(cpu.next_frame, 8'h00, 8'd6, 5);
    expect_refusal("frame shorter than its count", cpu.OUTCOME_MALFORMED);
    refusals = cpu.refusals;
    bad = cpu.answers;
    cpu.clear();
    cpu.add_read(SCRATCH);
    cpu.plant_missing = plant("answer_missing");
    cpu.send_as(cpu.next_frame, 1'b1);
    cpu.plant_missing = 1'b0;
    #20000;
    if (cpu.refusals != refusals || cpu.answers != bad)
      tb_error("a frame with a bad FCS was answered");
    cpu.clear();
    expect_read("FRAMES_REPEATED", FRAMES_REPEATED, 32'd2);
    expect_read("FRAMES_ORDER", FRAMES_ORDER, 32'd2);
    expect_read("FRAMES_BAD", FRAMES_BAD, 32'd5);
    expect_read("FRAMES_ROOM", FRAMES_ROOM, 32'd0);
    run_checks(ok);

    // Frames back to back until one is refused for lack of room, then go-back-N from the expected sequence.
    // The command memory holds two full batches, so a later one finds no room while the engine serves the first.
    cpu.clear();
    for (int i = 0; i < 64; i++)
      cpu.add_prefix_insert(6'd32, 32'h0b00_0000 + 32'(i << 16), 16'h3000 + 16'(i));
    number = cpu.next_frame;
    refusals = cpu.room_refusals;
    for (int f = 0; f < (plant("room_free") ? 2 : 5); f++)
      cpu.send_as(number + 16'(f), 1'b0);
    wait_answers(400000.0);
    if (cpu.room_refusals == refusals)
      tb_error("no frame sent back to back was refused for lack of room");
    cpu.next_frame = cpu.last_expected;
    cpu.clear();
    expect_read("TABLE_STATE", TABLE_STATE, 32'd112 << 16);
    expect_read("FRAMES_ROOM", FRAMES_ROOM, 32'(cpu.room_refusals));
    run_checks(ok);
    end_test();
  endtask

  // Out-of-order requests, each with a sequence of its own, sent with a gap of 4 bytes so that they arrive
  // faster than their refusals leave (85 byte times each), until the refusal queue is full. Every refusal is
  // counted, and one that finds the queue full gets no answer.
  localparam int FLOOD_REQUESTS = 240;
  localparam int FLOOD_GAP = 4;

  task automatic refusal_queue();
    bit ok;
    logic [15:0] first, number;
    logic [31:0] order;
    int answered, lost, slot;
    start_test("refusal_queue");
    read_one(FRAMES_ORDER, order);
    first = cpu.next_frame + 16'd300;
    for (int i = 0; i < FLOOD_REQUESTS; i++)
      cpu.answer_outcome[(first + 16'(i)) % cpu.REQUESTS] = -1;
    phy.gap_bytes = plant("refusal_spaced") ? 12 : FLOOD_GAP;
    for (int i = 0; i < FLOOD_REQUESTS; i++)
      send_header_only(first + 16'(i), 8'h00, 8'd1, 1);
    phy.gap_bytes = 12;
    while (phy.line_byte.size() != 0)
      #100;
    #20000;

    // the testbench's list of the lost refusals is what the model's replay must find missing
    answered = 0;
    lost = 0;
    for (int i = 0; i < FLOOD_REQUESTS; i++) begin
      number = first + 16'(i);
      slot = number % cpu.REQUESTS;
      if (cpu.answer_outcome[slot] < 0) begin
        lost++;
        // planted: the first lost refusal left off the list
        if (!(plant("refusal_list") && lost == 1))
          $display("refusal_queue: request %0d refused without an answer", number);
      end else if (cpu.answer_outcome[slot] != cpu.OUTCOME_ORDER || cpu.answer_expected[slot] != cpu.next_frame)
        tb_error($sformatf("request %0d answered with outcome %0d and expected sequence %0d", number,
                           cpu.answer_outcome[slot], cpu.answer_expected[slot]));
      else
        answered++;
    end
    $display("%0.3f ns test refusal_queue: %0d of %0d refusals answered, %0d lost", $realtime, answered,
             FLOOD_REQUESTS, lost);
    if (lost == 0)
      tb_error("no refusal was lost, so the refusal queue never filled");
    if (answered < 16)
      tb_error($sformatf("%0d refusals answered, fewer than the queue holds", answered));

    // every refusal is counted, and the next request is taken
    cpu.clear();
    expect_read("FRAMES_ORDER", FRAMES_ORDER, order + FLOOD_REQUESTS);
    expect_write("SCRATCH", SCRATCH, 32'h0000_5a5a, STATUS_DONE);
    expect_read("SCRATCH", SCRATCH, 32'h0000_5a5a);
    run_checks(ok);
    end_test();
  endtask

  // every request answered or its deadline reported
  task automatic wait_answers(input real limit);
    real start;
    start = $realtime;
    while (cpu.unanswered() != 0 && $realtime - start < limit)
      #200;
  endtask

  // one flipped bit in the next word written to each table is corrected by every lookup that reads it, and
  // two flipped bits in a MAC word give error results with the default tag
  task automatic inject();
    bit ok;
    logic [31:0] value;
    descriptor_t mac_key, vlan_key, record_key, trie_key, double_key;
    start_test("inject");
    pause_traffic();
    mac_key = lookup_key(6'd41, 12'h123, 48'h0200_1234_5678, 32'hc0a8_0001);
    vlan_key = lookup_key(6'd42, 12'h456, 48'h0200_0000_0042, 32'hc0a8_0002);
    record_key = lookup_key(6'd43, 12'h789, 48'h0200_0000_0043, 32'h0a01_0203);
    trie_key = lookup_key(6'd44, 12'h78a, 48'h0200_0000_0044, 32'h0a02_0304);
    double_key = lookup_key(6'd45, 12'h78b, 48'h0200_0000_0045, 32'hc0a8_0005);

    cpu.clear();
    expect_write("arm MAC", ERROR_INJECT, 32'h8000_0501, STATUS_DONE);
    expect_read("ERROR_INJECT armed", ERROR_INJECT, 32'h8000_0501);
    cpu.add_mac_insert(12'h123, 48'h0200_1234_5678, 16'h5151);
    expect_last("MAC insert", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT after the MAC write", ERROR_INJECT, plant("register_value") ? 32'h8000_0501 : 32'h0000_0501);
    expect_write("arm VLAN", ERROR_INJECT, 32'h8000_0300, STATUS_DONE);
    cpu.add_vlan_write(12'h456, 1'b1, 16'h7777);
    expect_last("VLAN write", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm record", ERROR_INJECT, 32'h8000_0203, STATUS_DONE);
    cpu.add_prefix_insert(6'd16, 32'h0a01_0000, 16'h8888);
    expect_last("prefix insert", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm trie", ERROR_INJECT, 32'h8000_0102, STATUS_DONE);
    cpu.add_prefix_insert(6'd16, 32'h0a02_0000, 16'h9999);
    expect_last("prefix insert", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT disarmed", ERROR_INJECT, 32'h0000_0102);
    run_checks(ok);

    side_a.key_pool = '{mac_key, vlan_key, record_key, trie_key};
    side_b.key_pool = side_a.key_pool;
    side_a.clear_expected();
    side_a.expect_tag(mac_key, 16'h5151, 3'd3);
    side_a.expect_tag(vlan_key, 16'h7777, 3'd2);
    side_a.expect_tag(record_key, 16'h8888, 3'd4);
    side_a.expect_tag(trie_key, 16'h9999, 3'd4);
    side_b.clear_expected();
    for (int i = 0; i < side_a.expected_key.size(); i++)
      side_b.copy_expected(side_a.expected_key[i], side_a.expected_outcome[i]);
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    log_lookups(1'b1);
    resume_traffic();
    #5000;
    pause_traffic();
    for (int t = 0; t < 4; t++) begin
      read_one(ECC_COUNT + 16'(16 * t), value);
      if (value[15:0] == 16'h0 || value[31:16] != 16'h0)
        tb_error($sformatf("ECC_COUNT %0d reads %h after lookups of a word with one flipped bit", t, value));
      read_one(ECC_ADDRESS + 16'(16 * t), value);
      if (value[31])
        tb_error($sformatf("ECC_ADDRESS %0d reads %h, marked uncorrectable", t, value));
    end

    cpu.clear();
    expect_write("arm MAC twice", ERROR_INJECT, 32'h8089_0501, STATUS_DONE);
    cpu.add_mac_insert(12'h78b, 48'h0200_0000_0045, 16'h6262);
    expect_last("MAC insert", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT after the MAC write", ERROR_INJECT, 32'h0089_0501);
    run_checks(ok);
    side_a.key_pool = '{double_key};
    side_b.key_pool = side_a.key_pool;
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.expect_tag(double_key, 16'h0000, 3'd7);
    side_b.expect_tag(double_key, 16'h0000, 3'd7);
    resume_traffic();
    #5000;
    pause_traffic();
    read_one(ECC_COUNT + 16'd16, value);
    if (value[31:16] == 16'h0)
      tb_error($sformatf("ECC_COUNT 1 reads %h after lookups of a word with two flipped bits", value));
    read_one(ECC_ADDRESS + 16'd16, value);
    if (!value[31])
      tb_error($sformatf("ECC_ADDRESS 1 reads %h, not marked uncorrectable", value));
    if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
      tb_error("no lookup of the loaded keys was compared");
    log_lookups(1'b0);
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    end_test();
  endtask

  // Hit counts of one binding, counted on the side that looked it up. Counters are 8 bits a lane and
  // saturate, and an insert sets them to 1.
  function automatic logic [15:0] saturated(input logic [15:0] base, input int hits);
    return base + hits > 255 ? 16'd255 : base + 16'(hits);
  endfunction

  task automatic count_hits(input descriptor_t key, input logic [15:0] tag, input logic [2:0] source,
                            output int sent_a, output int sent_b);
    side_a.key_pool = '{key};
    side_b.key_pool = '{key};
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.expect_tag(key, tag, source);
    side_b.expect_tag(key, tag, source);
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    log_lookups(1'b1);
    sent_a = side_a.descriptors_sent;
    side_a.traffic_enabled = 1'b1;
    #2000;
    side_a.traffic_enabled = 1'b0;
    #2500;
    sent_a = side_a.descriptors_sent - sent_a;
    sent_b = side_b.descriptors_sent;
    side_b.traffic_enabled = 1'b1;
    #1000;
    side_b.traffic_enabled = 1'b0;
    #2500;
    sent_b = side_b.descriptors_sent - sent_b;
    log_event("quiet");
    if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
      tb_error("no lookup of the key was compared");
  endtask

  // the scrubber can read while the closing traffic runs, and its records would name lookups that are not
  // logged, so the model's log ends first
  task automatic end_hits();
    close_log();
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.tables_empty = 1'b1;
    side_b.tables_empty = 1'b1;
    resume_traffic();
    #(traffic_time);
    quiesce();
  endtask

  task automatic hit_counts();
    bit ok;
    logic [31:0] base;
    int sent_a, sent_b;
    start_test("hit_counts");
    pause_traffic();
    cpu.clear();
    cpu.add_mac_insert(12'h321, 48'h0200_0000_0321, 16'h1111);
    expect_last("MAC insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_hit_read(12'h321, 48'h0200_0000_0321);
    expect_last("hit count after the insert", STATUS_DONE, 32'h0001_0001, 32'hffff_ffff);
    cpu.add_hit_read(12'h321, 48'h0200_0000_0322);
    expect_last("hit count of a key not held", STATUS_NOT_FOUND, 32'h0, 32'hffff_ffff);
    run_checks(ok);
    base = cpu.last_data(1);

    count_hits(lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a03_0001), 16'h1111, 3'd3, sent_a, sent_b);
    cpu.clear();
    cpu.add_hit_read(12'h321, 48'h0200_0000_0321);
    expect_last("hit count", STATUS_DONE, {saturated(base[31:16], sent_a),
                saturated(base[15:0], sent_b + int'(plant("hit_count")))}, 32'hffff_ffff);
    cpu.add_hit_write(12'h321, 48'h0200_0000_0321, 8'h05);
    expect_last("hit count write", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_hit_read(12'h321, 48'h0200_0000_0321);
    expect_last("hit count after the write", STATUS_DONE, 32'h0005_0005, 32'hffff_ffff);
    cpu.add_hit_write(12'h321, 48'h0200_0000_0322, 8'h05);
    expect_last("hit count write of a key not held", STATUS_NOT_FOUND, 32'h0, 32'h0);
    cpu.add_mac_insert(12'h321, 48'h0200_0000_0321, 16'h1112);
    expect_last("insert of the held key", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_hit_read(12'h321, 48'h0200_0000_0321);
    expect_last("hit count after the tag rewrite", STATUS_DONE, 32'h0001_0001, 32'hffff_ffff);
    cpu.add_mac_delete(12'h321, 48'h0200_0000_0321);
    expect_last("MAC delete", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_hit_read(12'h321, 48'h0200_0000_0321);
    expect_last("hit count after the delete", STATUS_NOT_FOUND, 32'h0, 32'hffff_ffff);
    run_checks(ok);
    $display("%0.3f ns test hit_counts: %0d lookups on side A and %0d on side B", $realtime, sent_a, sent_b);
    end_hits();
    end_test();
  endtask

  task automatic prefix_hit_counts();
    bit ok;
    logic [31:0] base;
    int sent_a, sent_b;
    start_test("prefix_hit_counts");
    pause_traffic();
    cpu.clear();
    cpu.add_prefix_insert(6'd24, 32'h0a03_0000, 16'h2222);
    expect_last("prefix insert", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_hit_read(6'd24, 32'h0a03_0000);
    expect_last("prefix hit count", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_hit_read(6'd25, 32'h0a03_0000);
    expect_last("hit count of a prefix not held", STATUS_NOT_FOUND, 32'h0, 32'hffff_ffff);
    run_checks(ok);
    base = cpu.last_data(1);
    count_hits(lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a03_0001), 16'h2222, 3'd4, sent_a, sent_b);
    cpu.clear();
    cpu.add_prefix_hit_read(6'd24, 32'h0a03_0000);
    expect_last("prefix hit count", STATUS_DONE, {saturated(base[31:16], sent_a), saturated(base[15:0], sent_b)},
                32'hffff_ffff);
    cpu.add_prefix_hit_write(6'd24, 32'h0a03_0000, 8'hff);
    expect_last("prefix hit count write", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_hit_read(6'd24, 32'h0a03_0000);
    expect_last("prefix hit count", STATUS_DONE, 32'h00ff_00ff, 32'hffff_ffff);
    run_checks(ok);
    end_hits();
    end_test();
  endtask

  // each domain reset through RESET_REQUEST; the answer to a frame that resets the core or an RGMII domain
  // can be lost
  task automatic reset_request();
    bit ok, running;
    real took, moment;
    int outcome;
    logic [15:0] number;
    logic [31:0] value;
    start_test("reset_request");
    for (int which = RX_A; which <= RGMII_TX; which++) begin
      if (which == RX_A || which == TX_A || which == CORE)
        side_a.begin_outage();
      if (which == RX_B || which == TX_B || which == CORE)
        side_b.begin_outage();
      if (which == TX_A)
        side_a.realign_on_training = 1'b1;
      if (which == TX_B)
        side_b.realign_on_training = 1'b1;
      mark_answers();
      cpu.clear();
      cpu.add_write(RESET_REQUEST, 32'(1 << which));
      number = cpu.next_frame;
      moment = $realtime;
      cpu.send_as(number, 1'b0);
      if (which == CORE || which == RGMII_RX || which == RGMII_TX) begin
        cpu.forgive_before(moment + 1.0);
        phy.loss_start = moment;
        phy.loss_end = moment + 20000.0;
        #20000;
      end else
        cpu.wait_answer(number, outcome);
      case (which)
        RX_A: expect_retrain(0, $realtime);
        RX_B: expect_retrain(1, $realtime);
        TX_A, TX_B, CORE: begin
          wait_running(which == TX_B ? 1 : 0, 150000.0, ok, took);
          if (!ok)
            tb_error("side not running after the reset");
          if (which == CORE) begin
            wait_running(1, 150000.0, ok, took);
            if (!ok)
              tb_error("side B not running after the reset");
          end
        end
        default: ;
      endcase

      // the stored answer of the frame that reset the transmit domain is sent again for its repeat, and the
      // reset is not requested a second time
      if (which == RGMII_TX) begin
        cpu.send_as(number, 1'b0);
        cpu.wait_answer(number, outcome);
        if (outcome != cpu.OUTCOME_REPEAT)
          tb_error($sformatf("repeat of the frame that reset the RGMII transmit domain answered with outcome %0d",
                             outcome));
        if (dut.rgmii_tx_reset !== 1'b0)
          tb_error("the repeat reset the RGMII transmit domain again");
      end

      // the receive reset starts the frame sequence again at 0; the others keep it
      cpu.next_frame = which == RGMII_RX ? 16'd0 : number + 16'd1;
      read_one(RESET_STATE, value);
      if (value != RESET_STATE_RUNNING)
        tb_error($sformatf("RESET_STATE %h after the reset of domain %0d", value, which));
      #2500;
      side_a.end_outage();
      side_b.end_outage();
      side_a.realign_on_training = 1'b0;
      side_b.realign_on_training = 1'b0;
      #5000;
    end
    quiesce();
    end_test();
  endtask

  // Link losses on one side while the tables hold bindings of every source, loaded through the RGMII pins
  // with lookups running. The first command of the load sets a nonzero default tag, which every status slot
  // and error result of the outages must carry.
  task automatic load_tables(output bit ok);
    load_tables_from("load", ok);
  endtask

  // the link fault tests take a smaller load of their own, which is loaded in less than half the time
  task automatic load_tables_from(input string kind, output bit ok);
    string path;
    bit found;
    ok = 1'b1;
    found = kind == "link_load" ? $value$plusargs("link_load_commands=%s", path)
                                : $value$plusargs("load_commands=%s", path);
    if (!found) begin
      tb_error($sformatf("+%s_commands=FILE is required", kind));
      ok = 1'b0;
    end else
      read_storm(path, ok);
    found = kind == "link_load" ? $value$plusargs("link_load_pool=%s", path)
                                : $value$plusargs("load_pool=%s", path);
    if (ok && !found) begin
      tb_error($sformatf("+%s_pool=FILE is required", kind));
      ok = 1'b0;
    end else if (ok)
      read_pool(path, ok);
    if (ok && events_log == 0) begin
      tb_error("+events=FILE is required");
      ok = 1'b0;
    end
    if (!ok)
      return;

    pause_traffic();
    for (int i = 0; i < storm_pool.size(); i++) begin
      side_a.key_pool.push_back(storm_pool[i]);
      side_b.key_pool.push_back(storm_pool[i]);
    end
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    side_a.lookup_budget = LOOKUP_BUDGET;
    side_b.lookup_budget = LOOKUP_BUDGET;
    side_a.since_hole = 0;
    side_b.since_hole = 0;
    log_lookups(1'b1);
    commands_mark = core_commands;
    results_mark = core_results;
    storm_number = cpu.next_frame;
    storm_active = 1'b1;
    resume_traffic();
    #1000;
`ifndef NETLIST
    storm_frames("load");
`endif
    storm_active = 1'b0;
    cpu.next_frame = storm_number;

    if (side_a.default_tag == 16'h0 || side_b.default_tag == 16'h0)
      tb_error("the load left the default tag at 0");
    if (plant("default_tag"))
      side_a.default_tag = side_a.default_tag ^ 16'h0001;
  endtask

  localparam int LOSS_CLOCK_DROP = 0;
  localparam int LOSS_CLOCK_STUCK = 1;
  localparam int LOSS_BIT_SLIP = 2;
  localparam int LOSS_SYNC = 3;

  task automatic link_loss(input int side, input int kind);
    real cause_end, dropped;
    string name;
    int status_mark;
    name = side == 0 ? "a" : "b";
    status_mark = side == 0 ? side_a.status_defaults : side_b.status_defaults;
    #2500;
    if (side == 0)
      side_a.begin_outage();
    else
      side_b.begin_outage();
    case (kind)
      LOSS_CLOCK_DROP, LOSS_CLOCK_STUCK: begin
        if (side == 0) begin
          side_a.stopped_level = kind == LOSS_CLOCK_STUCK;
          #(side_a.bit_time[(side_a.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
          side_a.clock_enabled = 1'b0;
          #2000;
          side_a.clock_enabled = 1'b1;
        end else begin
          side_b.stopped_level = kind == LOSS_CLOCK_STUCK;
          #(side_b.bit_time[(side_b.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
          side_b.clock_enabled = 1'b0;
          #2000;
          side_b.clock_enabled = 1'b1;
        end
      end
      LOSS_BIT_SLIP:
        if (side == 0)
          side_a.lane_offset[5] = side_a.lane_offset[5] + 1;
        else
          side_b.lane_offset[9] = side_b.lane_offset[9] + 1;
      default:
        if (side == 0)
          side_a.corrupt_syncs = 2;
        else
          side_b.corrupt_syncs = 2;
    endcase
    cause_end = $realtime;
    log_event({"link ", name, " retrain"});
    mark_answers();
    expect_retrain(side, cause_end);
    if ((side == 0 ? side_a.status_defaults : side_b.status_defaults) == status_mark)
      tb_error("no packet was given the default tag by a status slot");
    #2500;
    if (side == 0)
      side_a.end_outage();
    else
      side_b.end_outage();
    #(traffic_time);
  endtask

  task automatic loaded_recovery(input string name, input int side);
    bit ok;
    logic [31:0] value;
    start_test(name);
    load_tables(ok);
    if (ok) begin
      link_loss(side, LOSS_CLOCK_DROP);
      link_loss(side, LOSS_CLOCK_STUCK);
      link_loss(side, LOSS_BIT_SLIP);
      link_loss(side, LOSS_SYNC);
      quiesce();
      cpu.clear();
      expect_read("LINK_STATE A", LINK_STATE, LINK_RUNNING);
      expect_read("LINK_STATE B", LINK_STATE + 16'd32, LINK_RUNNING);
      expect_read("RETRAINS", RETRAINS + 16'(32 * side), 32'd4);
      expect_read("RETRAINS of the other side", RETRAINS + 16'(32 * (1 - side)), 32'd0);
      expect_read("DEFAULT_TAG", DEFAULT_TAG, 32'(side_b.default_tag));
      run_checks(ok);
      close_log();
    end
    end_test();
  endtask

  // the ECC counts at the end, and every answer before the log ends
  task automatic close_log();
    side_a.traffic_enabled = 1'b0;
    side_b.traffic_enabled = 1'b0;
    #2500;
    log_lookups(1'b0);
    side_a.lookup_budget = -1;
    side_b.lookup_budget = -1;
    wait_answers(100000.0);
`ifndef NETLIST
    log_event($sformatf("counters vlan %0d %0d", dut.core.ecc_corrected[0], dut.core.ecc_uncorrectable[0]));
    log_event($sformatf("counters mac %0d %0d", dut.core.ecc_corrected[1], dut.core.ecc_uncorrectable[1]));
    log_event($sformatf("counters trie %0d %0d", dut.core.ecc_corrected[2], dut.core.ecc_uncorrectable[2]));
    log_event($sformatf("counters record %0d %0d", dut.core.ecc_corrected[3], dut.core.ecc_uncorrectable[3]));
`endif
    $fclose(events_log);
    events_log = 0;
    phy.log_file = 0;
    side_a.traffic_enabled = 1'b1;
    side_b.traffic_enabled = 1'b1;
  endtask

`ifndef NETLIST
  // Link losses during a table storm. Each loss of one side comes 2 us into a churn of its own at the rated
  // rate, with both sides looking up at full rate until the side goes down. Some bindings are looked up on
  // that side only. Once it is down, one frame sets AGING_PERIOD to 1 and clears their counts, so that any
  // scrub read before the side is aligned again would age them, and a later frame sets both back.
  descriptor_t verify_key [$];
  logic [18:0] verify_outcome [$];
  logic [59:0] side_bindings [$];

  task automatic read_verify(input string path, output bit ok);
    int file, source;
    string line;
    logic [31:0] port, vlan, ipv4, tag;
    logic [63:0] mac;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (trimmed(line) == "" || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %d", port, vlan, mac, ipv4, tag, source) != 6) begin
        tb_error($sformatf("%s: unreadable line %s", path, trimmed(line)));
        $fclose(file);
        return;
      end
      verify_key.push_back({port[5:0], vlan[11:0], mac[47:0], ipv4});
      verify_outcome.push_back({tag[15:0], 3'(source)});
    end
    $fclose(file);
    ok = verify_key.size() > 0;
    if (!ok)
      tb_error($sformatf("%s: no lookup", path));
  endtask

  task automatic churn_inputs(input int side, output bit ok);
    string commands, pool, verify, timing;
    bit found;
    if (side == 0)
      found = $value$plusargs("churn_a_commands=%s", commands) && $value$plusargs("churn_a_pool=%s", pool)
              && $value$plusargs("churn_a_verify=%s", verify);
    else
      found = $value$plusargs("churn_b_commands=%s", commands) && $value$plusargs("churn_b_pool=%s", pool)
              && $value$plusargs("churn_b_verify=%s", verify);
    ok = 1'b0;
    if (!found || !$value$plusargs("timing=%s", timing) || events_log == 0) begin
      tb_error("the churn commands, pool and verify files, +timing=FILE and +events=FILE are required");
      return;
    end
    read_storm(commands, ok);
    if (ok)
      read_pool(pool, ok);
    if (ok)
      read_verify(verify, ok);
    if (ok) begin
      storm_timing = $fopen(timing, "w");
      if (storm_timing == 0) begin
        tb_error($sformatf("cannot open %s", timing));
        ok = 1'b0;
      end
    end
  endtask

  function automatic bit side_binding(input logic [59:0] key);
    foreach (side_bindings[i])
      if (side_bindings[i] == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void timing_mark(input string name);
    $fdisplay(storm_timing, "%s %0d %0.1f %0d %0d %0d %0d", name, core_cycle, $realtime, side_a.descriptors_sent,
              side_b.descriptors_sent, side_a.budget_pauses, side_b.budget_pauses);
  endfunction

  // the loss itself; a slipped lane sends every later slot one bit late from the first bit of slot first
  task automatic cause_loss(input int side, input int kind, output real cause_end, output longint first);
    first = -1;
    case (kind)
      LOSS_CLOCK_DROP, LOSS_CLOCK_STUCK:
        if (side == 0) begin
          side_a.stopped_level = kind == LOSS_CLOCK_STUCK;
          #(side_a.bit_time[(side_a.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
          side_a.clock_enabled = 1'b0;
          #2000;
          side_a.clock_enabled = 1'b1;
        end else begin
          side_b.stopped_level = kind == LOSS_CLOCK_STUCK;
          #(side_b.bit_time[(side_b.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
          side_b.clock_enabled = 1'b0;
          #2000;
          side_b.clock_enabled = 1'b1;
        end
      // the offset changes between the last bit of one slot and the first of the next on the pins
      LOSS_BIT_SLIP:
        if (side == 0) begin
          first = side_a.slot_from(side_a.next_bit() + 18);
          #(side_a.bit_time[side_a.sent_slot_bit[first % 512] % 512] - 0.6 - $realtime);
          side_a.lane_offset[5] = side_a.lane_offset[5] + 1;
        end else begin
          first = side_b.slot_from(side_b.next_bit() + 18);
          #(side_b.bit_time[side_b.sent_slot_bit[first % 512] % 512] - 0.6 - $realtime);
          side_b.lane_offset[9] = side_b.lane_offset[9] + 1;
        end
      default:
        if (side == 0)
          side_a.corrupt_syncs = 2;
        else
          side_b.corrupt_syncs = 2;
    endcase
    cause_end = $realtime;
  endtask

  task automatic churn_outage(input int side, input int kind, input int number);
    real cause_end;
    longint first;
    int status_mark, crc, scrubbed;
    string name;
    name = side == 0 ? "a" : "b";
    status_mark = side == 0 ? side_a.status_defaults : side_b.status_defaults;
    down_seen = -1.0;
    up_seen = -1.0;
    restore_target = -1;
    crc = 0;
    commands_mark = core_commands;
    results_mark = core_results;
    if (side == 0)
      side_a.begin_outage();
    else
      side_b.begin_outage();
    fork
      storm_frames($sformatf("churn-%0d", number));
      begin
        #2000;
        cause_loss(side, kind, cause_end, first);
        log_event({"link ", name, " retrain"});
        if (kind == LOSS_BIT_SLIP) begin
          wait (down_seen >= 0.0);
          crc = side == 0 ? side_a.slip_errors(5, first) : side_b.slip_errors(9, first);
          if (first < 0 || crc < 0)
            tb_error("no loss of alignment follows from the slipped slots");
        end else if (kind == LOSS_SYNC)
          crc = 2;
        mark_answers();
        expect_retrain(side, cause_end);
      end
      begin
        if (side == 0) begin
          wait (side_a.image_aligned == 1'b0);
          down_seen = $realtime;
          wait (side_a.image_aligned == 1'b1);
        end else begin
          wait (side_b.image_aligned == 1'b0);
          down_seen = $realtime;
          wait (side_b.image_aligned == 1'b1);
        end
        up_seen = $realtime;
        if (restore_target < 0 || core_results < restore_target)
          tb_error("AGING_PERIOD and the counts were not restored before the side was aligned again");
      end
    join

    // bad slots that the testbench caused, which CRC_ERRORS must count
    if (plant("crc_count"))
      crc++;
    repeat (crc)
      log_event({"link ", name, " crc"});
    if ((side == 0 ? side_a.status_defaults : side_b.status_defaults) == status_mark)
      tb_error("no packet was given the default tag by a status slot");

    // No scrub read while the side is not aligned. The margins cover a scrub hole that began before the
    // loss and the time that the aligned flag takes to reach the switch model.
    scrubbed = 0;
    foreach (scrub_times[i])
      if (scrub_times[i] > down_seen + 300.0 && scrub_times[i] < up_seen - 200.0)
        scrubbed++;
    if (scrubbed != 0)
      tb_error($sformatf("%0d scrub reads while side %s was not aligned, from %0.1f to %0.1f ns", scrubbed,
                         side == 0 ? "A" : "B", down_seen, up_seen));
    $display("%0.3f ns test %s: outage %0d from %0.1f to %0.1f ns, %0d bad slots", $realtime, current_test,
             number, down_seen, up_seen, crc);
    #2500;
    if (side == 0)
      side_a.end_outage();
    else
      side_b.end_outage();
    commands_mark = core_commands;
    results_mark = core_results;
    storm_frames($sformatf("settled-%0d", number));
  endtask

  // every key the storm named, in turn on both sides, against the model's tables at the end
  task automatic verify_tables();
    int size;
    pause_traffic();
    size = verify_key.size();
    side_a.clear_expected();
    side_b.clear_expected();
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    foreach (verify_key[i]) begin
      side_a.key_pool.push_back(verify_key[i]);
      side_b.key_pool.push_back(verify_key[i]);
      side_a.copy_expected(verify_key[i], i == 0 && plant("binding") ? verify_outcome[i] ^ 19'h8 : verify_outcome[i]);
      side_b.copy_expected(verify_key[i], verify_outcome[i]);
    end
    side_a.expected_checked = 0;
    side_b.expected_checked = 0;
    side_a.pool_in_order = 1'b1;
    side_b.pool_in_order = 1'b1;
    side_a.lookup_budget = -1;
    side_b.lookup_budget = -1;
    resume_traffic();
    #(2.0 * size * 15.0 + 3000.0);
    pause_traffic();
    if (side_a.expected_checked < size || side_b.expected_checked < size)
      tb_error($sformatf("%0d and %0d lookups of the %0d keys compared", side_a.expected_checked,
                         side_b.expected_checked, size));
    side_a.pool_in_order = 1'b0;
    side_b.pool_in_order = 1'b0;
    side_a.clear_expected();
    side_b.clear_expected();
  endtask

  task automatic churn_recovery(input string name, input int side);
    bit ok;
    int aged_mark;
    logic [59:0] key;
    descriptor_t entry;
    start_test(name);
    churn_inputs(side, ok);
    if (ok) begin
      pause_traffic();
      side_bindings.delete();
      side_a.key_pool.delete();
      side_b.key_pool.delete();
      for (int i = 0; i < storm_pool.size(); i++) begin
        if (storm_pool_side[i] != 1)
          side_a.key_pool.push_back(storm_pool[i]);
        if (storm_pool_side[i] != 0)
          side_b.key_pool.push_back(storm_pool[i]);
        entry = storm_pool[i];
        key = entry[91:32];
        if (storm_pool_side[i] >= 0 && !side_binding(key))
          side_bindings.push_back(key);
      end
      if (side_bindings.size() == 0)
        tb_error("no binding is looked up on one side only");
      side_a.tables_empty = 1'b0;
      side_b.tables_empty = 1'b0;
      side_a.lookup_budget = LOOKUP_BUDGET;
      side_b.lookup_budget = LOOKUP_BUDGET;
      side_a.since_hole = 0;
      side_b.since_hole = 0;
      log_lookups(1'b1);
      timing_mark("start");
      commands_mark = core_commands;
      results_mark = core_results;
      storm_number = cpu.next_frame;
      storm_active = 1'b1;
      resume_traffic();
      #1000;
      storm_frames("load");
      if (side_a.default_tag == 16'h0 || side_b.default_tag == 16'h0)
        tb_error("the load left the default tag at 0");
      if (plant("default_tag"))
        side_a.default_tag = side_a.default_tag ^ 16'h0001;

      // a scrubber that ignores the lost alignment; Icarus forces no port of this hierarchy
`ifndef __ICARUS__
      if (plant("aging_pause"))
        force dut.core.aging_enable = 1'b1;
`endif
      aged_mark = aged_keys.size();
      churn_outage(side, LOSS_CLOCK_DROP, 0);
      churn_outage(side, LOSS_CLOCK_STUCK, 1);
      churn_outage(side, LOSS_BIT_SLIP, 2);
      churn_outage(side, LOSS_SYNC, 3);
`ifndef __ICARUS__
      if (plant("aging_pause"))
        release dut.core.aging_enable;
`endif
      timing_mark("end");
      storm_active = 1'b0;
      $fclose(storm_timing);
      storm_timing = 0;
      for (int i = aged_mark; i < aged_keys.size(); i++)
        if (side_binding(aged_keys[i]))
          tb_error($sformatf("binding %h, looked up on side %s only, aged during the outages", aged_keys[i],
                             side == 0 ? "A" : "B"));

      verify_tables();
      cpu.next_frame = storm_number;
      cpu.clear();
      expect_read("LINK_STATE A", LINK_STATE, LINK_RUNNING);
      expect_read("LINK_STATE B", LINK_STATE + 16'd32, LINK_RUNNING);
      expect_read("RETRAINS", RETRAINS + 16'(32 * side), 32'd4);
      expect_read("RETRAINS of the other side", RETRAINS + 16'(32 * (1 - side)), 32'd0);
      expect_read("DEFAULT_TAG", DEFAULT_TAG, 32'(side_b.default_tag));
      expect_read("AGING_PERIOD", AGING_PERIOD, 32'hffff);
      run_checks(ok);
      close_log();
    end
    end_test();
  endtask
`else
  task automatic churn_recovery(input string name, input int side);
    start_test(name);
    tb_error("the storm needs the RTL hierarchy");
    end_test();
  endtask
`endif

  // the scrubber's test input and sweep pointer are forced, which needs the RTL and Verilator
`ifdef NETLIST
  `define ERMINE_NO_SCRUB_FORCE
`elsif __ICARUS__
  `define ERMINE_NO_SCRUB_FORCE
`endif

`ifdef ERMINE_NO_SCRUB_FORCE
  task automatic scrub_tables();
    start_test("scrub_tables");
    tb_error("the scrubber cannot be steered in this simulation");
    end_test();
  endtask

  task automatic prefix_aging();
    start_test("prefix_aging");
    tb_error("the scrubber cannot be steered in this simulation");
    end_test();
  endtask

  task automatic prefix_aging_cancel();
    start_test("prefix_aging_cancel");
    tb_error("the scrubber cannot be steered in this simulation");
    end_test();
  endtask

  task automatic report_reset();
    start_test("report_reset");
    tb_error("the scrubber cannot be steered in this simulation");
    end_test();
  endtask

  task automatic reset_replay();
    start_test("reset_replay");
    tb_error("the replay needs the RTL hierarchy and force");
    end_test();
  endtask
`else

  // The sweep takes minutes of simulated time to come round to a trie node or a prefix record, so a test
  // steers the scrubber's next read to the word with the engine's scrub_select input, which the image ties
  // low. The read then takes its hole, returns and raises its command as it would in the sweep.
  task automatic scrub_word(input logic [21:0] word, output bit ok);
    ok = 1'b0;
    begin
      int holes, reads;
      real start;
      // a read of the sweep's own may take the first hole
      force dut.core.updates.scrub_select_word = word;
      force dut.core.updates.scrub_select = 1'b1;
      start = $realtime;
      holes = scrub_holes;
      while ((scrub_holes == holes || scrub_hole_word != word) && $realtime - start < 20000.0) begin
        holes = scrub_holes;
        @(posedge dut.core_clock);
        #1;
      end
      reads = scrub_reads;
      // held at the image's tie-off, because a release does not restore a constant port in Verilator
      force dut.core.updates.scrub_select = 1'b0;
      force dut.core.updates.scrub_select_word = '0;
      if (scrub_holes == holes) begin
        tb_error($sformatf("no scrub hole within 20 us for word %h", word));
        return;
      end
      while (scrub_reads == reads && $realtime - start < 25000.0) begin
        @(posedge dut.core_clock);
        #1;
      end
      if (scrub_reads == reads || scrub_table != word[21:20] || scrub_address != scrub_word_address(word)) begin
        tb_error($sformatf("scrub read of word %h returned %s %h", word, table_names[scrub_table], scrub_address));
        return;
      end

      // the raised command's planning and write holes
      #3000;
      ok = 1'b1;
    end
  endtask

  // sweep pointer format: table in 21:20, depth in 19:14, index in 13:0
  function automatic logic [21:0] sweep_word(input logic [1:0] table_number, input logic [15:0] ecc_address);
    case (table_number)
      2'd2: return {table_number, ecc_address[15:10], 4'h0, ecc_address[9:0]};
      default: return {table_number, 6'd0, ecc_address[13:0]};
    endcase
  endfunction

  // lookups of the pool with every result checked, then a quiet point
  task automatic pool_lookups(input real length);
    side_a.tables_empty = 1'b0;
    side_b.tables_empty = 1'b0;
    side_b.clear_expected();
    for (int i = 0; i < side_a.expected_key.size(); i++)
      side_b.copy_expected(side_a.expected_key[i], side_a.expected_outcome[i]);
    side_b.key_pool = side_a.key_pool;
    side_a.expected_checked = 0;
    side_b.expected_checked = 0;
    resume_traffic();
    #(length);
    pause_traffic();
    if (side_a.expected_checked == 0 || side_b.expected_checked == 0)
      tb_error("no lookup of the pool was compared");
  endtask

  // One flipped bit in a VLAN entry, a MAC slot, a trie node and a prefix record. Lookups count each word as
  // corrected, a scrub read of each raises a write-back, and lookups after it find every word clean. The
  // port table has no check bits and is not scrubbed.
  // Steers the next scrub read to a VLAN entry as soon as the management core hands over the first command
  // of a batch, so that a VLAN write further down the batch reaches the command FIFO while the read is
  // under way. The read returns in cycle 74 of its hole.
  task automatic scrub_beside_command(input logic [11:0] vlan, output bit reached);
    real hole_time, intake_time, start;
    int holes;
    reached = 1'b0;
    @(posedge dut.core_clock iff (dut.core.management_command_valid && dut.core.management_command_ready));
    holes = scrub_holes;
    force dut.core.updates.scrub_select_word = {2'd0, 8'd0, vlan};
    force dut.core.updates.scrub_select = 1'b1;
    start = $realtime;
    while ((scrub_holes == holes || scrub_hole_word != {2'd0, 8'd0, vlan}) && $realtime - start < 20000.0) begin
      holes = scrub_holes;
      @(posedge dut.core_clock);
      #1;
    end
    hole_time = $realtime;
    force dut.core.updates.scrub_select = 1'b0;
    force dut.core.updates.scrub_select_word = '0;
    while (!(dut.core.command_valid && dut.core.command_ready && dut.core.command.opcode == update_pkg::OP_VLAN_WRITE)
           && $realtime - start < 20000.0)
      @(posedge dut.core_clock);
    intake_time = $realtime;
    $display("%0.3f ns test %s: VLAN write entered the FIFO %0.1f ns after the scrub hole", $realtime, current_test,
             intake_time - hole_time);
    reached = scrub_holes != holes && intake_time > hole_time && intake_time - hole_time < 900.0;
  endtask

  int write_backs_mark;
  logic [31:0] value_mark;

  task automatic scrub_tables();
    bit ok;
    logic [31:0] value;
    logic [15:0] address [4];
    logic [15:0] wanted [4];
    bit reached;
    descriptor_t mac_key, vlan_key, trie_key, record_key, race_key;
    start_test("scrub_tables");
    pause_traffic();
    mac_key = lookup_key(6'd41, 12'h123, 48'h0200_1234_5678, 32'hc0a8_0001);
    vlan_key = lookup_key(6'd42, 12'h456, 48'h0200_0000_0042, 32'hc0a8_0002);
    trie_key = lookup_key(6'd44, 12'h78a, 48'h0200_0000_0044, 32'h0b02_0304);
    record_key = lookup_key(6'd43, 12'h789, 48'h0200_0000_0043, 32'h0a01_0203);
    race_key = lookup_key(6'd45, 12'h457, 48'h0200_0000_0045, 32'hc0a8_0005);

    // 11/8 leaves the path of 10/8 at depth 7, so its insert writes node 0 of depth 7 first, and the second
    // insert of 10/8 writes only its record (prefix id 0)
    // the longest period keeps the sweep's own reads rare, so that each steered read gets the next hole
    cpu.clear();
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'h0000_ffff, STATUS_DONE);
    cpu.add_prefix_insert(6'd8, 32'h0a00_0000, 16'h0801);
    expect_last("prefix insert 10/8", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm MAC", ERROR_INJECT, 32'h8000_0501, STATUS_DONE);
    cpu.add_mac_insert(12'h123, 48'h0200_1234_5678, 16'h5151);
    expect_last("MAC insert", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm VLAN", ERROR_INJECT, 32'h8000_0300, STATUS_DONE);
    cpu.add_vlan_write(12'h456, 1'b1, 16'h7777);
    expect_last("VLAN write", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm trie", ERROR_INJECT, 32'h8000_0102, STATUS_DONE);
    cpu.add_prefix_insert(6'd8, 32'h0b00_0000, 16'h0b01);
    expect_last("prefix insert 11/8", STATUS_DONE, 32'h0, 32'h0);
    expect_write("arm record", ERROR_INJECT, 32'h8000_0203, STATUS_DONE);
    cpu.add_prefix_insert(6'd8, 32'h0a00_0000, 16'h0802);
    expect_last("tag rewrite of 10/8", STATUS_DONE, 32'h0, 32'h0);
    expect_read("ERROR_INJECT disarmed", ERROR_INJECT, 32'h0000_0203);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0002_0001);
    run_checks(ok);

    side_a.key_pool = '{mac_key, vlan_key, trie_key, record_key};
    side_a.clear_expected();
    side_a.expect_tag(mac_key, 16'h5151, 3'd3);
    side_a.expect_tag(vlan_key, 16'h7777, 3'd2);
    side_a.expect_tag(trie_key, 16'h0b01, 3'd4);
    side_a.expect_tag(record_key, 16'h0802, 3'd4);
    log_lookups(1'b1);
    pool_lookups(5000.0);

    // each word reads as corrected, at the address of the lookup chapter
    wanted = '{16'h0456, 16'h0000, 16'h1c00, 16'h0000};
    for (int t = 0; t < 4; t++) begin
      read_one(ECC_COUNT + 16'(16 * t), value);
      if (value[15:0] == 16'h0 || value[31:16] != 16'h0)
        tb_error($sformatf("ECC_COUNT %0d reads %h after lookups of a word with one flipped bit", t, value));
      read_one(ECC_ADDRESS + 16'(16 * t), value);
      address[t] = value[15:0];
      if (value[31] || (t != 1 && value[15:0] != wanted[t]))
        tb_error($sformatf("ECC_ADDRESS %0d reads %h, expected %h", t, value, wanted[t]));
    end

    // scrub reads are not counted, so the counts stay at zero from here
    cpu.clear();
    for (int t = 0; t < 4; t++)
      expect_write($sformatf("ECC_COUNT %0d", t), ECC_COUNT + 16'(16 * t), 32'h0, STATUS_DONE);
    run_checks(ok);
    write_backs_mark = write_backs;
    for (int t = 0; t < 4; t++)
      if (!(t == 0 && plant("write_back"))) begin
        scrub_word(sweep_word(2'(t), address[t]), ok);
        if (ok && scrub_status_seen != 1)
          tb_error($sformatf("scrub read of table %0d word %h read status %0d, expected corrected", t, address[t],
                             scrub_status_seen));
      end
    if (write_backs - write_backs_mark != (plant("write_back") ? 3 : 4))
      tb_error($sformatf("%0d write-backs for four corrected scrub reads", write_backs - write_backs_mark));
    cpu.clear();
    for (int t = 0; t < 4; t++)
      expect_read($sformatf("ECC_COUNT %0d after the scrub reads", t), ECC_COUNT + 16'(16 * t), 32'h0);
    run_checks(ok);

    // a VLAN write behind a write-back of its own entry: the write-back writes first, so the new tag stays
    cpu.clear();
    expect_write("arm VLAN again", ERROR_INJECT, 32'h8000_0400, STATUS_DONE);
    cpu.add_vlan_write(12'h457, 1'b1, 16'h7001);
    expect_last("VLAN write", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);
    write_backs_mark = write_backs;
    cpu.clear();
    for (int i = 0; i < 10; i++)
      expect_read("SCRATCH", SCRATCH, 32'h0);
    cpu.add_vlan_write(12'h457, 1'b1, 16'h7002);
    expect_last("VLAN write during the scrub read of its entry", STATUS_DONE, 32'h0, 32'h0);
    fork
      run_checks(ok);
      scrub_beside_command(12'h457, reached);
    join
    if (!reached)
      tb_error("the VLAN write did not reach the FIFO during the scrub read of its entry");
    #3000;
    if (write_backs != write_backs_mark + 1)
      tb_error($sformatf("%0d write-backs for the corrected VLAN entry", write_backs - write_backs_mark));
    write_backs_mark = write_backs;
    side_a.key_pool.push_back(race_key);
    side_a.expect_tag(race_key, 16'h7002, 3'd2);

    // the same words again, by lookups and by a second scrub read
    pool_lookups(5000.0);
    for (int t = 0; t < 4; t++) begin
      scrub_word(sweep_word(2'(t), address[t]), ok);
      if (ok && scrub_status_seen != 0)
        tb_error($sformatf("second scrub read of table %0d word %h read status %0d, expected clean", t, address[t],
                           scrub_status_seen));
    end
    cpu.clear();
    for (int t = 0; t < 4; t++)
      expect_read($sformatf("ECC_COUNT %0d after the write-backs", t), ECC_COUNT + 16'(16 * t), 32'h0);
    expect_read("TABLE_STATE", TABLE_STATE, 32'h0002_0001);
    run_checks(ok);
    if (write_backs != write_backs_mark)
      tb_error("a scrub read of a clean word raised a write-back");
    log_lookups(1'b0);
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    end_test();
  endtask

  // the prefix of the last report entry, length above the address
  task automatic expect_prefix_report(input string what, input int reports_before, input logic [37:0] prefix);
    real start;
    start = $realtime;
    while (cpu.reported_prefix.size() == reports_before && $realtime - start < 20000.0)
      #200;
    if (cpu.reported_prefix.size() != reports_before + 1)
      tb_error($sformatf("%s: %0d prefix deletes reported, expected one", what,
                         cpu.reported_prefix.size() - reports_before));
    else if (cpu.reported_prefix[reports_before] != prefix)
      tb_error($sformatf("%s: report carries /%0d %h, expected /%0d %h", what,
                         cpu.reported_prefix[reports_before][37:32], cpu.reported_prefix[reports_before][31:0],
                         prefix[37:32], prefix[31:0]));
  endtask

  // Prefix aging by AGING_PERIOD bit 16. Each scrub read of a record stands for one sweep. A prefix is deleted
  // by the first read that finds both counters clear, so it has been idle for one to two periods, and a hit
  // or an insert between the reads keeps it. While a side is down the scrubber reads nothing.
  localparam logic [37:0] PREFIX_ONE = {6'd16, 32'h0a01_0000};
  localparam logic [37:0] PREFIX_TWO = {6'd16, 32'h0a02_0000};
  localparam logic [37:0] PREFIX_THREE = {6'd16, 32'h0a03_0000};

  // expected tags of the prefix test's pool, 0 for a prefix not held
  task automatic expect_prefix_tags(input descriptor_t keys [4], input logic [15:0] tags [3]);
    side_a.clear_expected();
    for (int i = 0; i < 3; i++)
      side_a.expect_tag(keys[i], tags[i], tags[i] == 16'h0 ? 3'd0 : 3'd4);
    side_a.expect_tag(keys[3], 16'h0000, 3'd0);
  endtask

  task automatic prefix_aging();
    bit ok;
    int reported, holes;
    real cause_end, start;
    descriptor_t key_one, key_two, key_three, other_key;
    descriptor_t keys [4];
    start_test("prefix_aging");
    pause_traffic();
    key_one = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a01_0203);
    key_two = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a02_0203);
    key_three = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a03_0203);
    other_key = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'hc0a8_0203);
    keys = '{key_one, key_two, key_three, other_key};

    // prefix ids 0, 1 and 2, with aging every second but not of prefixes
    cpu.clear();
    cpu.add_prefix_insert(6'd16, 32'h0a01_0000, 16'h1601);
    expect_last("prefix insert one", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_insert(6'd16, 32'h0a02_0000, 16'h1602);
    expect_last("prefix insert two", STATUS_DONE, 32'h0, 32'h0);
    cpu.add_prefix_insert(6'd16, 32'h0a03_0000, 16'h1603);
    expect_last("prefix insert three", STATUS_DONE, 32'h0, 32'h0);
    expect_write("AGING_PERIOD", AGING_PERIOD, plant("aging_off") ? 32'h0001_0001 : 32'h0000_0001, STATUS_DONE);
    expect_read("AGING_PERIOD", AGING_PERIOD, plant("aging_off") ? 32'h0001_0001 : 32'h0000_0001);
    run_checks(ok);
    side_a.key_pool = '{key_one, key_two, key_three, other_key};
    expect_prefix_tags(keys, '{16'h1601, 16'h1602, 16'h1603});
    log_lookups(1'b1);
    pool_lookups(3000.0);

    // bit 16 clear: two reads of an idle record neither age it nor clear its counts
    reported = cpu.reported_prefix.size();
    cpu.clear();
    cpu.add_prefix_hit_read(6'd16, 32'h0a01_0000);
    expect_last("hit counts of prefix one", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);
    value_mark = cpu.last_data(0);
    scrub_word({2'd3, 20'd0}, ok);
    scrub_word({2'd3, 20'd0}, ok);
    #5000;
    cpu.clear();
    cpu.add_prefix_hit_read(6'd16, 32'h0a01_0000);
    expect_last("hit counts of prefix one after two scrub reads with prefix aging off", STATUS_DONE, value_mark,
                32'hffff_ffff);
    expect_read("TABLE_STATE with prefix aging off", TABLE_STATE, 32'h0003_0000);
    run_checks(ok);
    if (cpu.reported_prefix.size() != reported)
      tb_error("a prefix was reported with prefix aging off");

    // bit 16 set: the first read clears the counts that the insert and the lookups left, the second deletes
    cpu.clear();
    expect_write("AGING_PERIOD with prefix aging", AGING_PERIOD, 32'h0001_0001, STATUS_DONE);
    expect_read("AGING_PERIOD with prefix aging", AGING_PERIOD, 32'h0001_0001);
    run_checks(ok);
    scrub_word({2'd3, 20'd0}, ok);
    cpu.clear();
    cpu.add_prefix_hit_read(6'd16, 32'h0a01_0000);
    expect_last("hit counts of prefix one after its scrub read", STATUS_DONE, 32'h0, 32'hffff_ffff);
    expect_read("TABLE_STATE after one scrub read", TABLE_STATE, 32'h0003_0000);
    run_checks(ok);
    scrub_word({2'd3, 20'd0}, ok);
    expect_prefix_report("idle prefix one", reported,
                         plant("aging_report") ? {6'd17, 32'h0a01_0000} : PREFIX_ONE);
    cpu.clear();
    cpu.add_prefix_hit_read(6'd16, 32'h0a01_0000);
    expect_last("hit counts of the aged prefix", STATUS_NOT_FOUND, 32'h0, 32'h0);
    expect_read("TABLE_STATE after the aging delete", TABLE_STATE, 32'h0002_0000);
    run_checks(ok);
    expect_prefix_tags(keys, '{16'h0000, 16'h1602, 16'h1603});

    // prefix two is hit and prefix three inserted again between two reads of their records, so both stay
    side_a.key_pool = '{key_one, other_key};
    scrub_word({2'd3, 20'd1}, ok);
    scrub_word({2'd3, 20'd2}, ok);
    side_a.key_pool = '{key_one, key_two, other_key};
    pool_lookups(3000.0);
    cpu.clear();
    cpu.add_prefix_insert(6'd16, 32'h0a03_0000, 16'h1613);
    expect_last("prefix three inserted again", STATUS_DONE, 32'h0, 32'h0);
    run_checks(ok);
    expect_prefix_tags(keys, '{16'h0000, 16'h1602, 16'h1613});
    reported = cpu.reported_prefix.size();
    scrub_word({2'd3, 20'd1}, ok);
    scrub_word({2'd3, 20'd2}, ok);
    #5000;
    cpu.clear();
    expect_read("TABLE_STATE after hits and a renewal", TABLE_STATE, 32'h0002_0000);
    run_checks(ok);
    if (cpu.reported_prefix.size() != reported)
      tb_error("a prefix hit or inserted since the last scrub read of its record was reported");

    // with no hit since, the next read of record 1 deletes prefix two
    side_a.key_pool = '{key_one, other_key};
    pool_lookups(2000.0);
    scrub_word({2'd3, 20'd1}, ok);
    expect_prefix_report("prefix two idle for a period", reported, PREFIX_TWO);
    expect_prefix_tags(keys, '{16'h0000, 16'h0000, 16'h1613});
    side_a.key_pool = '{key_two, key_three};
    pool_lookups(2000.0);
    cpu.clear();
    cpu.add_prefix_hit_read(6'd16, 32'h0a02_0000);
    expect_last("hit counts of prefix two", STATUS_NOT_FOUND, 32'h0, 32'h0);
    expect_read("TABLE_STATE after the second aging delete", TABLE_STATE, 32'h0001_0000);
    run_checks(ok);

    // DR-10: prefix three is idle, the sweep pointer is placed on its record while side A is down, and the
    // record is read only once the side is up again. The pool hits no prefix.
    scrub_word({2'd3, 20'd2}, ok);
    side_a.key_pool = '{other_key};
    pool_lookups(1000.0);
    reported = cpu.reported_prefix.size();
    resume_traffic();
    #2500;
    if (!plant("aging_pause")) begin
      side_a.begin_outage();
      #(side_a.bit_time[(side_a.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
      side_a.clock_enabled = 1'b0;
    end
    start = $realtime;
    while (dut.core.updates.aging_enable && $realtime - start < 10000.0)
      #100;
    if (dut.core.updates.aging_enable && !plant("aging_pause"))
      tb_error("aging_enable still high 10 us after side A lost its clock");
    #500;
    force dut.core.updates.scrub_pointer = {2'd3, 20'd2};
    @(posedge dut.core_clock);
    release dut.core.updates.scrub_pointer;
    holes = scrub_holes;
    #10000;
    if (scrub_holes != holes)
      tb_error($sformatf("%0d scrub holes while side A was down", scrub_holes - holes));
    if (cpu.reported_prefix.size() != reported)
      tb_error("a prefix was reported while side A was down");
    if (!plant("aging_pause")) begin
      side_a.clock_enabled = 1'b1;
      cause_end = $realtime;
      log_event("link a retrain");
      mark_answers();
      expect_retrain(0, cause_end);
      #2500;
      side_a.end_outage();
    end
    expect_prefix_report("prefix three after side A is up", reported, PREFIX_THREE);
    expect_prefix_tags(keys, '{16'h0000, 16'h0000, 16'h0000});
    side_a.key_pool = '{other_key, key_three};
    pool_lookups(2000.0);
    cpu.clear();
    expect_read("TABLE_STATE after the outage", TABLE_STATE, 32'h0000_0000);
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    run_checks(ok);
    log_lookups(1'b0);
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    end_test();
  endtask

  // Prefix aging delete cancelled by a hit (DR-21). The read that finds both counters of record 0 clear raises
  // the delete, and the lookups of the prefix start with that read's scrub hole, so that they are issued
  // before the delete's planning hole reads the counters. The cancel is logged at the next scrub hole.
  task automatic prefix_aging_cancel();
    bit ok, hit_in_window;
    int reported, cancelled, holes, reads;
    real hole_time, hit_time, plan_time, start;
    descriptor_t key_one, other_key;
    start_test("prefix_aging_cancel");
    pause_traffic();
    key_one = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'h0a01_0203);
    other_key = lookup_key(6'd46, 12'h321, 48'h0200_0000_0321, 32'hc0a8_0203);

    cpu.clear();
    cpu.add_prefix_insert(6'd16, 32'h0a01_0000, 16'h1601);
    expect_last("prefix insert one", STATUS_DONE, 32'h0, 32'h0);
    expect_write("AGING_PERIOD", AGING_PERIOD, 32'h0001_ffff, STATUS_DONE);
    run_checks(ok);
    side_a.clear_expected();
    side_a.expect_tag(key_one, 16'h1601, 3'd4);
    side_a.expect_tag(other_key, 16'h0000, 3'd0);
    side_a.key_pool = '{other_key};
    log_lookups(1'b1);
    pool_lookups(2000.0);

    // the first read clears the counts that the insert set
    scrub_word({2'd3, 20'd0}, ok);
    reported = cpu.reported_prefix.size();
    cancelled = aging_cancelled;

    // the second finds them clear; lookups of the prefix follow its hole at full rate on both sides
    side_a.key_pool = '{other_key};
    side_b.key_pool = '{other_key};
    side_a.rate_permille = 1000;
    side_b.rate_permille = 1000;
    resume_traffic();
    #1000;
    hole_time = -1.0;
    hit_time = -1.0;
    plan_time = -1.0;
    fork
      scrub_word({2'd3, 20'd0}, ok);
      begin
        holes = scrub_holes;
        start = $realtime;
        while ((scrub_holes == holes || scrub_hole_word != {2'd3, 20'd0}) && $realtime - start < 20000.0) begin
          holes = scrub_holes;
          @(posedge dut.core_clock);
          #1;
        end
        hole_time = $realtime;
        if (plant("aging_hit_late"))
          #5000;
        side_a.key_pool = '{key_one};
        side_b.key_pool = '{key_one};
      end
      begin
        reads = scrub_reads;
        start = $realtime;
        while (plan_time < 0.0 && $realtime - start < 20000.0) begin
          @(posedge dut.core_clock);
          #1;
          for (int l = 0; l < 2; l++)
            if (hole_time >= 0.0 && hit_time < 0.0 && dut.core.accept && dut.core.issue_valid[l]
                && dut.core.issue_kind[l] == lookup_pkg::ISSUE_LOOKUP && dut.core.issue_descriptor[l] == key_one)
              hit_time = $realtime;
          if (plan_time < 0.0 && scrub_reads != reads && dut.core.updates.hole
              && dut.core.updates.hole_kind == update_pkg::HOLE_PLAN)
            plan_time = $realtime;
        end
      end
    join
    #3000;
    pause_traffic();
    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    hit_in_window = hit_time > hole_time && plan_time > 0.0 && hit_time < plan_time;
    $display("%0.3f ns test %s: scrub hole at %0.1f ns, first lookup of the prefix issued at %0.1f ns, planning hole at %0.1f ns",
             $realtime, current_test, hole_time, hit_time, plan_time);
    if (!hit_in_window)
      tb_error("no lookup of the prefix was issued between the scrub hole and the delete's planning hole");
    if (cpu.reported_prefix.size() != reported)
      tb_error("the prefix hit after the scrub read that raised its aging delete was reported");

    // the next scrub hole logs the cancel, and the read clears the counts of the hits
    scrub_word({2'd3, 20'd0}, ok);
    if (aging_cancelled != cancelled + 1)
      tb_error($sformatf("%0d prefix aging deletes logged as cancelled, expected one", aging_cancelled - cancelled));
    cpu.clear();
    expect_read("TABLE_STATE after the cancel", TABLE_STATE, 32'h0001_0000);
    cpu.add_prefix_hit_read(6'd16, 32'h0a01_0000);
    expect_last("hit counts of the prefix after the read that logged the cancel", STATUS_DONE, 32'h0, 32'hffff_ffff);
    run_checks(ok);
    side_a.key_pool = '{key_one, other_key};
    pool_lookups(1000.0);

    // hits since the last read keep it once more; with none after that it ages as usual
    scrub_word({2'd3, 20'd0}, ok);
    if (cpu.reported_prefix.size() != reported)
      tb_error("the prefix was reported after a read that found its counts set");
    side_a.key_pool = '{other_key};
    pool_lookups(1000.0);
    scrub_word({2'd3, 20'd0}, ok);
    expect_prefix_report("prefix idle after the cancel", reported, PREFIX_ONE);
    side_a.clear_expected();
    side_a.expect_tag(key_one, 16'h0000, 3'd0);
    side_a.expect_tag(other_key, 16'h0000, 3'd0);
    side_a.key_pool = '{key_one, other_key};
    pool_lookups(1000.0);
    cpu.clear();
    expect_read("TABLE_STATE after the aging delete", TABLE_STATE, 32'h0000_0000);
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    run_checks(ok);
    log_lookups(1'b0);
    side_a.key_pool.delete();
    side_b.key_pool.delete();
    side_a.clear_expected();
    side_b.clear_expected();
    resume_traffic();
    end_test();
  endtask

  // a report frame on the transmit pins, seen once its kind byte has been sent
  task automatic wait_report_on_pins(input real limit, output bit seen);
    real start;
    start = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start < limit) begin
      #4;
      seen = phy.line_active && phy.line_length > 25 && phy.line_bytes[24] == 8'h02;
    end
  endtask

  // a /32 that no random lookup hits, with the counts of its insert cleared by a steered read of its record;
  // each takes id 0, freed by the aging delete of the one before
  task automatic age_host(input logic [9:0] id, input logic [31:0] address, output bit ok);
    cpu.clear();
    cpu.add_prefix_insert(6'd32, address, 16'h3200 + 16'(id));
    expect_last("host route insert", STATUS_DONE, 32'h0, 32'h0);
    expect_write("AGING_PERIOD with prefix aging", AGING_PERIOD, 32'h0001_ffff, STATUS_DONE);
    run_checks(ok);
    scrub_word({2'd3, 10'd0, id}, ok);
  endtask

  // a reset of one domain once a report frame is on the transmit pins
  task automatic reset_in_report(input int which, input logic [9:0] id, output bit written_whole);
    bit ok, seen;
    written_whole = 1'b0;
    fork
      scrub_word({2'd3, 10'd0, id}, ok);
      begin
        wait_report_on_pins(20000.0, seen);
        if (!seen)
          tb_error("no report frame on the transmit pins within 20 us of the scrub read");
        else begin
          written_whole = dut.management.answer.writer_idle && dut.management.answer.report_count == '0;
          if (which == CORE) begin
            side_a.begin_outage();
            side_b.begin_outage();
            mark_answers();
          end else begin
            phy.loss_start = $realtime;
            phy.loss_end = 1.0e18;
          end
          request_reset(7'(1 << which));
          #13;
          release_reset();
          if (which == CORE)
            wait (dut.core_reset === 1'b1);
          else
            wait (dut.rgmii_tx_reset === 1'b1);
          cpu.forgive_before($realtime);
          if (which == RGMII_TX) begin
            wait (dut.rgmii_tx_reset === 1'b0);
            phy.loss_end = $realtime;
          end
        end
      end
    join
  endtask

  // Resets while an aging report is on the transmit pins. A core reset lets a frame that was written whole
  // leave whole, and the next report is number 0. A transmit reset cuts the frame on the wire, and the next
  // report carries the number after the discarded one, so the CPU sees a gap.
  task automatic report_reset();
    bit ok, whole, running;
    real took;
    int reports, gaps;
    logic [15:0] number;
    logic [31:0] accepted, value;
    start_test("report_reset");

    // report 0 with the model's log open
    reports = cpu.reported_prefix.size();
    age_host(10'd0, 32'h0a09_0801, ok);
    scrub_word({2'd3, 20'd0}, ok);
    expect_prefix_report("report before the resets", reports, {6'd32, 32'h0a09_0801});

    // The model neither follows a report that leaves after a core reset with the numbering and addresses of
    // before it, nor takes a frame that a transmit reset cuts without TX_ER, so its log ends here.
    close_log();
    reports = cpu.reported_prefix.size();
    number = cpu.report_number;
    age_host(10'd0, 32'h0a09_0802, ok);
    read_one(FRAMES_ACCEPTED, accepted);
    reset_in_report(CORE, 10'd0, whole);
    if (!whole)
      tb_error("the report was still being written when the core reset came");
    #3000;
    if (cpu.reported_prefix.size() != reports + 1)
      tb_error("the report frame under way at the core reset did not reach the CPU whole");
    else if (cpu.reported_prefix[reports] != {6'd32, 32'h0a09_0802} || cpu.report_number != number + 16'd1)
      tb_error($sformatf("report %0d carries /%0d %h", cpu.report_number, cpu.reported_prefix[reports][37:32],
                         cpu.reported_prefix[reports][31:0]));

    // the CPU that asked for the reset takes the next report number afresh
    cpu.report_seen = 1'b0;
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

    // the tables are empty and the frame counters kept; reports start again at 0 for the new addresses
    cpu.clear();
    expect_read("TABLE_STATE after the core reset", TABLE_STATE, 32'h0);
    expect_read("AGING_PERIOD after the core reset", AGING_PERIOD, AGING_PERIOD_RESET);
    expect_read("FRAMES_ACCEPTED after the core reset", FRAMES_ACCEPTED, 32'h0);
    check_mask[cpu.batch_size - 1] = 32'h0;
    run_checks(ok);
    value = cpu.last_data(2);
    if (value == 32'h0 || value < accepted || value > accepted + 2)
      tb_error($sformatf("FRAMES_ACCEPTED %0d after the core reset, %0d before it", value, accepted));
    reports = cpu.reported_prefix.size();
    age_host(10'd0, 32'h0a09_0803, ok);
    scrub_word({2'd3, 20'd0}, ok);
    expect_prefix_report("first report after the core reset", reports, {6'd32, 32'h0a09_0803});
    if (cpu.report_number != (plant("report_restart") ? number + 16'd2 : 16'd0))
      tb_error($sformatf("first report after the core reset numbered %0d", cpu.report_number));

    // the transmit reset
    reports = cpu.reported_prefix.size();
    gaps = cpu.report_gaps;
    number = cpu.report_number;
    age_host(10'd0, 32'h0a09_0804, ok);
    cpu.report_gap_allowed = 1'b1;
    reset_in_report(RGMII_TX, 10'd0, whole);
    #3000;
    if (cpu.reported_prefix.size() != reports)
      tb_error("the report cut by the transmit reset reached the CPU");
    age_host(10'd0, 32'h0a09_0805, ok);
    scrub_word({2'd3, 20'd0}, ok);
    expect_prefix_report("first report after the transmit reset", reports, {6'd32, 32'h0a09_0805});
    if (cpu.report_number != number + (plant("report_skip") ? 16'd1 : 16'd2) || cpu.report_gaps != gaps + 1)
      tb_error($sformatf("report %0d after report %0d and a discarded one, %0d gaps seen", cpu.report_number,
                         number, cpu.report_gaps - gaps));
    cpu.report_gap_allowed = 1'b0;
    cpu.clear();
    expect_read("TABLE_STATE after the aging deletes", TABLE_STATE, 32'h0);
    expect_write("AGING_PERIOD", AGING_PERIOD, AGING_PERIOD_RESET, STATUS_DONE);
    run_checks(ok);
    end_test();
  endtask

  // A command that needs no hole, sent when a core reset ends, waits for the reset replay of the hash tables
  // (961 cycles), and the register read behind it waits for it. The request's first byte is on the pins in
  // the first receive cycle after the reset.
  localparam int REPLAY_CYCLES = 961;

  task automatic reset_replay();
    bit ok, running, filling;
    real took;
    longint reset_cycle, offered, taken, done, filled, limit;
    start_test("reset_replay");
    side_a.begin_outage();
    side_b.begin_outage();
    mark_answers();
    request_reset(7'(1 << CORE));
    #13;
    release_reset();
    wait (dut.core_reset === 1'b1);
    cpu.forgive_before($realtime);
    wait (dut.core_reset === 1'b0);
    reset_cycle = core_cycle;

    cpu.clear();
    expect_write("ERROR_INJECT", ERROR_INJECT, 32'h0000_0102, STATUS_DONE);
    expect_read("ERROR_INJECT", ERROR_INJECT, 32'h0000_0102);
    expect_read("SCRATCH", SCRATCH, 32'h0);
    cpu.extra_limit = REPLAY_CYCLES * 13.4;
    offered = -1;
    taken = -1;
    done = -1;
    filled = -1;
    filling = 1'b0;
    fork
      run_checks(ok);
      begin
        while (done < 0 && core_cycle - reset_cycle < 4 * REPLAY_CYCLES) begin
          @(posedge dut.core_clock);
          #1;
          filling = filling || dut.core.updates.hash_filling === 1'b1;
          if (filled < 0 && filling && dut.core.updates.hash_filling !== 1'b1)
            filled = core_cycle;
          if (offered < 0 && dut.core.command_valid)
            offered = core_cycle;
          if (taken < 0 && dut.core.updates.intake && !dut.core.updates.fifo_empty)
            taken = core_cycle;
          if (done < 0 && dut.core.status_valid)
            done = core_cycle;
        end
      end
      begin
        wait_disturbed(CORE);
        wait_running(0, 150000.0, running, took);
        if (!running)
          tb_error("side A not running after the core reset");
        wait_running(1, 150000.0, running, took);
        if (!running)
          tb_error("side B not running after the core reset");
      end
    join
    cpu.extra_limit = 0.0;
    $display("%0.3f ns test %s: replay ended %0d cycles after the reset, ERROR_INJECT offered after %0d, taken after %0d, status after %0d",
             $realtime, current_test, filled - reset_cycle, offered - reset_cycle, taken - reset_cycle,
             done - reset_cycle);
    limit = plant("replay_limit") ? 100 : REPLAY_CYCLES;
    if (filled < 0 || offered < 0 || taken < 0 || done < 0)
      tb_error("the replay did not end or the write was not offered, taken and answered");
    else begin
      if (filled - reset_cycle > REPLAY_CYCLES + 1)
        tb_error($sformatf("replay of %0d cycles", filled - reset_cycle));
      if (taken < filled)
        tb_error("a command was taken before the replay ended");
      if (taken - offered > limit)
        tb_error($sformatf("the write waited %0d cycles, more than %0d", taken - offered, limit));
    end
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    #(traffic_time);
    quiesce();
    end_test();
  endtask
`endif
