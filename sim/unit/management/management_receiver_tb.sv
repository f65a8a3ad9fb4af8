`timescale 1ns / 1ps

module management_receiver_tb;
  import update_pkg::*;

  // staging ring, and the crossing's 16 slots with its output register, as the receiver builds them
  localparam int RING_SLOTS = 64;
  localparam int CROSSING_SLOTS = 17;

  logic            receive_clock = 0;
  logic            receive_reset = 1;
  logic [7:0]      receive_byte = '0;
  logic            receive_valid = 0;
  logic            receive_error = 0;
  logic            core_clock = 0;
  logic            core_reset = 1;
  logic            command_valid;
  update_command_t command;
  logic            command_ready = 0;
  logic [15:0]     frame_count;
  logic [15:0]     accepted_count;
  logic [15:0]     fcs_error_count;
  logic [15:0]     rejected_count;
  logic [15:0]     expected_sequence;

  management_receiver dut (.*);

  always #4.0 receive_clock = !receive_clock;
  always #6.667 core_clock = !core_clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 30)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  // commands as bytes on the wire and as the engine must see them
  typedef byte unsigned bytes_t [$];

  typedef struct {
    byte unsigned    octets [12];
    update_command_t expected;
  } tb_command_t;

  typedef tb_command_t batch_t [$];

  function automatic tb_command_t blank(input byte unsigned opcode);
    tb_command_t c;
    foreach (c.octets[i])
      c.octets[i] = 8'($urandom);
    c.octets[0] = opcode;
    c.expected = '0;
    return c;
  endfunction

  function automatic void put16(ref tb_command_t c, input int at, input logic [15:0] value);
    c.octets[at] = value[15:8];
    c.octets[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref tb_command_t c, input int at, input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      c.octets[at + i] = value[31 - 8 * i -: 8];
  endfunction

  function automatic tb_command_t mac_command(input bit insert, input logic [15:0] vlan, input logic [47:0] mac,
                                              input logic [15:0] tag);
    tb_command_t c;
    c = blank(insert ? 8'h01 : 8'h02);
    put16(c, 1, vlan);
    for (int i = 0; i < 6; i++)
      c.octets[3 + i] = mac[47 - 8 * i -: 8];
    put16(c, 9, tag);
    if (vlan < 16'd4096) begin
      c.expected.opcode = insert ? OP_MAC_INSERT : OP_MAC_DELETE;
      c.expected.vlan = vlan[11:0];
      c.expected.mac = mac;
      c.expected.tag = insert ? tag : 16'd0;
    end
    return c;
  endfunction

  function automatic tb_command_t prefix_command(input bit insert, input byte unsigned length,
                                                 input logic [31:0] prefix, input logic [15:0] tag);
    tb_command_t c;
    c = blank(insert ? 8'h03 : 8'h04);
    c.octets[1] = length;
    put32(c, 2, prefix);
    put16(c, 6, tag);
    c.expected.opcode = insert ? OP_PREFIX_INSERT : OP_PREFIX_DELETE;
    c.expected.vlan = 12'(length);
    c.expected.mac = 48'(prefix);
    c.expected.tag = insert ? tag : 16'd0;
    return c;
  endfunction

  function automatic tb_command_t port_command(input byte unsigned port, input byte unsigned valid,
                                               input logic [15:0] tag);
    tb_command_t c;
    c = blank(8'h05);
    c.octets[1] = port;
    c.octets[2] = valid;
    put16(c, 3, tag);
    if (valid <= 1) begin
      c.expected.opcode = OP_PORT_WRITE;
      c.expected.vlan = 12'(port);
      c.expected.flag = valid[0];
      c.expected.tag = tag;
    end
    return c;
  endfunction

  function automatic tb_command_t vlan_command(input logic [15:0] vlan, input byte unsigned valid,
                                               input logic [15:0] tag);
    tb_command_t c;
    c = blank(8'h06);
    put16(c, 1, vlan);
    c.octets[3] = valid;
    put16(c, 4, tag);
    if (vlan < 16'd4096 && valid <= 1) begin
      c.expected.opcode = OP_VLAN_WRITE;
      c.expected.vlan = vlan[11:0];
      c.expected.flag = valid[0];
      c.expected.tag = tag;
    end
    return c;
  endfunction

  function automatic tb_command_t register_command(input logic [15:0] address, input logic [31:0] value);
    tb_command_t c;
    c = blank(8'h07);
    put16(c, 1, address);
    put32(c, 3, value);
    if (address == 16'h0008) begin
      c.expected.opcode = OP_DEFAULT_TAG;
      c.expected.tag = value[15:0];
    end else if (address == 16'h000C) begin
      c.expected.opcode = OP_PRECEDENCE;
      c.expected.tag = {4'd0, value[11:0]};
    end else if (address == 16'h0020 && value[31]) begin
      c.expected.opcode = OP_INJECT;
      c.expected.vlan = 12'(value[1:0]);
      c.expected.mac[6:0] = value[14:8];
      c.expected.mac[14:8] = value[22:16];
      c.expected.flag = value[23];
    end else if (address >= 16'h1000 && address < 16'h2000 && address[1:0] == 2'd0) begin
      c.expected.opcode = OP_HASH_WRITE;
      c.expected.vlan = 12'((address - 16'h1000) / 8);
      c.expected.flag = address[2];
      c.expected.mac = 48'(value);
    end
    return c;
  endfunction

  // every kind the engine takes, in and out of range, and the commands it must refuse
  localparam int KINDS = 24;

  function automatic tb_command_t command_of_kind(input int kind);
    logic [15:0] tag;
    tag = 16'($urandom);
    case (kind)
      0:  return mac_command(1, 16'($urandom_range(4095)), 48'({$urandom, $urandom}), tag);
      1:  return mac_command(0, 16'($urandom_range(4095)), 48'({$urandom, $urandom}), tag);
      2:  return mac_command(1, 16'($urandom_range(16'hFFFF, 4096)), 48'({$urandom, $urandom}), tag);
      3:  return prefix_command(1, 8'($urandom_range(32)), $urandom, tag);
      4:  return prefix_command(0, 8'($urandom_range(32)), $urandom, tag);
      5:  return prefix_command(1, 8'($urandom_range(255, 33)), $urandom, tag);
      6:  return port_command(8'($urandom_range(47)), 8'($urandom_range(1)), tag);
      7:  return port_command(8'($urandom_range(255, 48)), 8'($urandom_range(1)), tag);
      8:  return port_command(8'($urandom_range(47)), 8'($urandom_range(255, 2)), tag);
      9:  return vlan_command(16'($urandom_range(4095)), 8'($urandom_range(1)), tag);
      10: return vlan_command(16'($urandom_range(16'hFFFF, 4096)), 8'($urandom_range(1)), tag);
      11: return register_command(16'h0008, $urandom);
      12: return register_command(16'h000C, $urandom);
      13: return register_command(16'h0020, $urandom | 32'h8000_0000);
      14: return register_command(16'h0020, $urandom & 32'h7FFF_FFFF);
      15: return register_command(16'h1000 + 16'(8 * $urandom_range(29)), $urandom);
      16: return register_command(16'h1004 + 16'(8 * $urandom_range(29)), $urandom);
      17: return register_command(16'h1000 + 16'(8 * $urandom_range(511, 30)) + 16'(4 * $urandom_range(1)),
                                  $urandom);
      18: return register_command(16'h1001 + 16'($urandom_range(2)), $urandom);
      19: return register_command(16'h0004, $urandom);
      20: return register_command(16'(4 * $urandom_range(16'h3FFF)), $urandom);
      21: return blank(8'h08);
      22: return blank(8'($urandom_range(10, 9)));
      default: return blank($urandom_range(1) ? 8'h00 : 8'($urandom_range(255, 11)));
    endcase
  endfunction

  function automatic batch_t random_batch(input int size);
    batch_t batch;
    repeat (size)
      batch.push_back(command_of_kind($urandom_range(KINDS - 1)));
    return batch;
  endfunction

  // frames
  function automatic logic [31:0] fcs_of(input bytes_t frame);
    logic [31:0] crc;
    crc = '1;
    foreach (frame[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ frame[i][b]) ? 32'hEDB88320 : 32'd0);
    return ~crc;
  endfunction

  function automatic void append_fcs(ref bytes_t frame);
    logic [31:0] fcs;
    fcs = fcs_of(frame);
    for (int i = 0; i < 4; i++)
      frame.push_back(fcs[8 * i +: 8]);
  endfunction

  function automatic bytes_t build(input batch_t batch, input logic [15:0] frame_sequence, input int count_field = -1,
                                   input byte unsigned kind = 0, input logic [15:0] ethertype = 16'h88B5,
                                   input int pad_to = 60, input int extra = 0, input int drop = 0,
                                   input bit vlan_tag = 0);
    bytes_t frame;
    frame = '{8'h02, 8'h00, 8'h5E, 8'h10, 8'h00, 8'h01, 8'h02, 8'h00, 8'h5E, 8'h20, 8'h00, 8'h02};
    if (vlan_tag) begin
      frame.push_back(8'h81);
      frame.push_back(8'h00);
      frame.push_back(8'h00);
      frame.push_back(8'h05);
    end
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    frame.push_back(frame_sequence[15:8]);
    frame.push_back(frame_sequence[7:0]);
    frame.push_back(kind);
    frame.push_back(count_field < 0 ? 8'(batch.size()) : 8'(count_field));
    foreach (batch[i])
      foreach (batch[i].octets[b])
        frame.push_back(batch[i].octets[b]);
    repeat (drop)
      void'(frame.pop_back());
    while (frame.size() < pad_to)
      frame.push_back(8'h00);
    repeat (extra)
      frame.push_back(8'($urandom));
    append_fcs(frame);
    return frame;
  endfunction

  // the wire, as rgmii_shell presents it: one byte per receive clock with RX_DV and RX_ER
  task automatic drive(input byte unsigned value, input bit valid, input bit error);
    @(negedge receive_clock);
    receive_byte = value;
    receive_valid = valid;
    receive_error = error;
  endtask

  task automatic send(input bytes_t frame, input int preamble = 7, input int error_at = -1,
                      input int cut_at = -1, input int gap = 12, input byte unsigned delimiter = 8'hD5);
    repeat (preamble)
      drive(8'h55, 1, 0);
    drive(delimiter, 1, 0);
    foreach (frame[i]) begin
      if (i == cut_at)
        break;
      drive(frame[i], 1, i == error_at);
    end
    // an idle cycle with RX_ER (carrier sense) now and then, which must be ignored
    drive(8'h0F, 0, $urandom_range(3) == 0);
    repeat (gap - 1)
      drive(8'h00, 0, 0);
  endtask

  // model of the receive-domain counters
  int          model_frames = 0;
  int          model_accepted = 0;
  int          model_fcs = 0;
  int          model_rejected = 0;
  logic [15:0] model_sequence = 0;

  typedef enum {ACCEPT, BAD_FCS, REJECT, IGNORE, UNCOUNTED} outcome_t;

  // a batch in a group of its own may be lost whole, when a reset meets the end of its frame
  update_command_t expected [$];
  int              expected_group [$];
  bit              group_started [int];
  int              delivered = 0;
  int              checked_frames = 0;

  function automatic void predict(input outcome_t outcome, input batch_t batch);
    if (outcome != UNCOUNTED)
      model_frames++;
    case (outcome)
      ACCEPT: begin
        model_accepted++;
        model_sequence++;
      end
      BAD_FCS: model_fcs++;
      REJECT:  model_rejected++;
      default: ;
    endcase
  endfunction

  // expected commands are queued before the frame is sent, since they can reach the core within its gap
  function automatic void expect_batch(input batch_t batch, input int group = 0);
    foreach (batch[i]) begin
      expected.push_back(batch[i].expected);
      expected_group.push_back(group);
    end
  endfunction

  function automatic void forget_expected();
    expected.delete();
    expected_group.delete();
  endfunction

  function automatic bit only_optional();
    foreach (expected_group[i])
      if (expected_group[i] == 0 || group_started.exists(expected_group[i]))
        return 0;
    return 1;
  endfunction

  task automatic check_counters(input string label);
    if (frame_count !== 16'(model_frames) || accepted_count !== 16'(model_accepted) ||
        fcs_error_count !== 16'(model_fcs) || rejected_count !== 16'(model_rejected) ||
        expected_sequence !== model_sequence)
      fail($sformatf("%s: counters frames %0d accepted %0d fcs %0d rejected %0d sequence %0d, expected %0d %0d %0d %0d %0d",
                     label, frame_count, accepted_count, fcs_error_count, rejected_count, expected_sequence,
                     model_frames, model_accepted, model_fcs, model_rejected, model_sequence));
    checked_frames++;
  endtask

  // waits until the ring has room for the batch whatever the core side has taken
  task automatic wait_room(input int size);
    int cycles = 0;
    while (expected.size() + size > RING_SLOTS && cycles < 100000) begin
      @(negedge receive_clock);
      cycles++;
    end
    if (cycles == 100000)
      fail("command path never drained");
  endtask

  task automatic frame_case(input string label, input outcome_t outcome, input batch_t batch, input bytes_t frame,
                            input int error_at = -1, input int cut_at = -1, input int preamble = 7,
                            input byte unsigned delimiter = 8'hD5);
    if (outcome == ACCEPT)
      expect_batch(batch);
    send(frame, preamble, error_at, cut_at, 12, delimiter);
    predict(outcome, batch);
    check_counters(label);
  endtask

  task automatic good_frame(input string label, input batch_t batch);
    wait_room(batch.size());
    frame_case(label, ACCEPT, batch, build(batch, model_sequence), -1, -1, $urandom_range(7, 1));
  endtask

  // core side
  int      ready_mode = 0;
  realtime last_delivery = 0;
  int      ready_percent = 100;

  always @(negedge core_clock) begin
    case (ready_mode)
      0: command_ready <= 1'b1;
      1: command_ready <= $urandom_range(99) < ready_percent;
      default: command_ready <= 1'b0;
    endcase
  end

  always @(posedge core_clock) begin
    if (command_valid && command_ready) begin
      if (core_reset)
        fail("command offered during the core reset");
      while (expected.size() != 0 && expected_group[0] != 0 && !group_started.exists(expected_group[0]) &&
             command !== expected[0]) begin
        int group;
        group = expected_group[0];
        while (expected.size() != 0 && expected_group[0] == group) begin
          void'(expected.pop_front());
          void'(expected_group.pop_front());
        end
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected command %h", command));
      end else begin
        if (command !== expected[0])
          fail($sformatf("command %0d is %h, expected %h", delivered, command, expected[0]));
        if (expected_group[0] != 0)
          group_started[expected_group[0]] = 1;
        void'(expected.pop_front());
        void'(expected_group.pop_front());
      end
      delivered++;
      last_delivery = $realtime;
    end
  end

  task automatic drain_all(input string label);
    int cycles = 0;
    ready_mode = 0;
    while (expected.size() != 0 && cycles < 50000 && !(only_optional() && $realtime - last_delivery > 20000.0)) begin
      @(posedge core_clock);
      cycles++;
    end
    if (only_optional())
      forget_expected();
    if (expected.size() != 0)
      fail($sformatf("%s: %0d commands never delivered", label, expected.size()));
    repeat (200) @(posedge core_clock);
  endtask

  task automatic release_resets();
    repeat (5) @(negedge receive_clock);
    receive_reset = 0;
    repeat (5) @(negedge core_clock);
    core_reset = 0;
    repeat (100) @(negedge receive_clock);
  endtask

  initial begin
    batch_t batch;
    batch_t held;
    bytes_t frame;
    int     seed = 1;
    string  sweep;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    release_resets();
    check_counters("after reset");

    // every kind alone in a frame, then full batches
    for (int kind = 0; kind < KINDS; kind++) begin
      batch.delete();
      batch.push_back(command_of_kind(kind));
      good_frame($sformatf("single command of kind %0d", kind), batch);
    end
    drain_all("single commands");

    ready_mode = 1;
    ready_percent = 60;
    for (int i = 0; i < 6; i++)
      good_frame($sformatf("full batch %0d", i), random_batch(64));
    for (int i = 0; i < 40; i++)
      good_frame($sformatf("batch %0d", i), random_batch($urandom_range(64, 1)));
    drain_all("batches");

    // fcs and receive errors
    batch = random_batch(5);
    frame = build(batch, model_sequence);
    frame[$] ^= 8'h40;
    frame_case("bad fcs", BAD_FCS, batch, frame);
    frame = build(batch, model_sequence);
    frame[30] ^= 8'h01;
    frame_case("corrupted command byte", BAD_FCS, batch, frame);
    frame_case("receive error in a whole frame", BAD_FCS, batch, build(batch, model_sequence), 40);
    frame_case("frame cut by a receive error", BAD_FCS, batch, build(batch, model_sequence), 33, 36);
    frame_case("frame cut short", BAD_FCS, batch, build(batch, model_sequence), -1, 50);
    good_frame("after errors", random_batch(3));

    // other ethertypes, tags and preambles
    batch = random_batch(2);
    frame_case("ethertype 0x0800", IGNORE, batch, build(batch, model_sequence, -1, 0, 16'h0800));
    frame_case("ethertype 0x88B6", IGNORE, batch, build(batch, model_sequence, -1, 0, 16'h88B6));
    frame_case("one 802.1Q tag", IGNORE, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 60, 0, 0, 1));
    frame_case("no start of frame delimiter", UNCOUNTED, batch, build(batch, model_sequence), -1, -1, 7, 8'h54);
    frame_case("wrong first byte", UNCOUNTED, batch, build(batch, model_sequence), -1, -1, 0, 8'h5D);
    frame_case("frame of 10 bytes", IGNORE, batch, build(batch, model_sequence), -1, 10);
    good_frame("after foreign frames", random_batch(1));

    // sequence
    batch = random_batch(4);
    frame_case("sequence one ahead", REJECT, batch, build(batch, model_sequence + 16'd1));
    frame_case("sequence far ahead", REJECT, batch, build(batch, model_sequence ^ 16'h8000));
    held = random_batch(6);
    good_frame("frame before its repeat", held);
    frame_case("repeat of the last frame", REJECT, held, build(held, model_sequence - 16'd1));
    frame_case("second repeat", REJECT, held, build(held, model_sequence - 16'd1));
    good_frame("after repeats", random_batch(2));

    // length, kind and count
    batch = random_batch(5);
    frame_case("short by one byte", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 60, 0, 1));
    frame_case("short by a command", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 60, 0, 12));
    frame_case("long by one byte", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 60, 1));
    frame_case("count above the commands", REJECT, batch, build(batch, model_sequence, 6));
    frame_case("count below the commands", REJECT, batch, build(batch, model_sequence, 4));
    batch = random_batch(1);
    frame_case("padding short", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 59));
    frame_case("padding long", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 61));
    good_frame("padded to exactly 60", batch);
    batch = random_batch(3);
    frame_case("three commands, padding short", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 59));
    good_frame("three commands padded", batch);
    batch = random_batch(4);
    frame_case("four commands padded past 66", REJECT, batch, build(batch, model_sequence, -1, 0, 16'h88B5, 67));
    good_frame("four commands unpadded", batch);
    batch.delete();
    frame_case("count 0", REJECT, batch, build(batch, model_sequence));
    batch = random_batch(65);
    frame_case("count 65", REJECT, batch, build(batch, model_sequence));
    frame_case("count 65 with 64 commands", REJECT, batch, build(batch[0:63], model_sequence, 65));
    frame_case("count 255", REJECT, batch, build(batch[0:63], model_sequence, 255));
    batch = random_batch(2);
    frame_case("kind 1", REJECT, batch, build(batch, model_sequence, -1, 1));
    frame_case("kind 2", REJECT, batch, build(batch, model_sequence, -1, 2));
    good_frame("after malformed frames", random_batch(64));
    drain_all("error cases");

    // room: the core side holds command_ready low
    ready_mode = 2;
    repeat (20) @(negedge core_clock);
    good_frame("room, first full batch", random_batch(64));
    repeat (400) @(negedge receive_clock);
    batch = random_batch(RING_SLOTS - (64 - CROSSING_SLOTS) + 1);
    frame_case("room, one command too many", REJECT, batch, build(batch, model_sequence));
    batch = random_batch(RING_SLOTS - (64 - CROSSING_SLOTS));
    frame_case("room, exactly enough", ACCEPT, batch, build(batch, model_sequence));
    batch = random_batch(1);
    frame_case("room, ring full", REJECT, batch, build(batch, model_sequence));
    repeat (400) @(negedge receive_clock);
    frame_case("room, still full", REJECT, batch, build(batch, model_sequence));
    drain_all("room");

    // receive reset in the middle of a frame, committed commands kept, a frame in the first cycle after it
    ready_mode = 2;
    good_frame("kept through the receive reset", random_batch(40));
    batch = random_batch(30);
    frame = build(batch, model_sequence);
    fork
      send(frame, 7, -1, 200, 4);
      begin
        repeat (120) @(negedge receive_clock);
        receive_reset = 1;
      end
    join
    repeat (20) @(negedge receive_clock);
    model_frames = 0;
    model_accepted = 0;
    model_fcs = 0;
    model_rejected = 0;
    model_sequence = 0;
    check_counters("during the receive reset");
    receive_reset = 0;
    receive_byte = 8'h55;
    receive_valid = 1;
    batch = random_batch(3);
    frame_case("first frame after the receive reset", ACCEPT, batch, build(batch, 16'd0), -1, -1, 6);
    ready_mode = 1;
    drain_all("receive reset");

    // receive reset that a frame outlasts, the rest of it is ignored
    // bytes that look like a preamble or a delimiter could start a frame in the tail, so none are sent
    batch = random_batch(20);
    foreach (batch[i])
      foreach (batch[i].octets[b])
        if (batch[i].octets[b] == 8'h55 || batch[i].octets[b] == 8'hD5)
          batch[i].octets[b] = 8'h11;
    frame = build(batch, model_sequence);
    fork
      send(frame, 7, -1, -1, 12);
      begin
        repeat (60) @(negedge receive_clock);
        receive_reset = 1;
        repeat (10) @(negedge receive_clock);
        receive_reset = 0;
      end
    join
    model_frames = 0;
    model_accepted = 0;
    model_fcs = 0;
    model_rejected = 0;
    model_sequence = 0;
    check_counters("tail after the receive reset");
    good_frame("after the tail", random_batch(8));
    drain_all("receive reset tail");

    // core reset in the middle of a frame discards what is in flight, the sequence stays
    ready_mode = 2;
    good_frame("discarded by the core reset", random_batch(50));
    batch = random_batch(20);
    frame = build(batch, model_sequence);
    fork
      send(frame, 7, -1, -1, 12);
      begin
        repeat (60) @(negedge receive_clock);
        @(negedge core_clock);
        core_reset = 1;
        forget_expected();
        repeat (20) @(negedge core_clock);
        core_reset = 0;
      end
    join
    predict(REJECT, batch);
    check_counters("frame across the core reset");
    repeat (40) @(negedge core_clock);
    @(negedge core_clock);
    core_reset = 1;
    repeat (20) @(negedge core_clock);
    core_reset = 0;
    batch = random_batch(10);
    frame_case("first frame after the core reset", ACCEPT, batch, build(batch, model_sequence), -1, -1, 7);
    ready_mode = 1;
    drain_all("core reset");

    // core reset before the count byte leaves the frame alone
    batch = random_batch(5);
    frame = build(batch, model_sequence);
    expect_batch(batch);
    fork
      send(frame, 7, -1, -1, 12);
      begin
        repeat (2) @(negedge receive_clock);
        @(negedge core_clock);
        core_reset = 1;
        repeat (4) @(negedge core_clock);
        core_reset = 0;
      end
    join
    predict(ACCEPT, batch);
    check_counters("core reset before the count byte");

    // a receive reset at each cycle around the end of a frame: the batch arrives whole or not at all
    sweep = "";
    for (int offset = -4; offset <= 8; offset++) begin
      int group;
      group = 1000 + offset;
      ready_mode = 2;
      batch = random_batch(6);
      batch[0] = command_of_kind(0);
      frame = build(batch, model_sequence);
      expect_batch(batch, group);
      fork
        send(frame, 7, -1, -1, 12);
        begin
          repeat (8 + frame.size() + offset) @(negedge receive_clock);
          receive_reset = 1;
          repeat (6) @(negedge receive_clock);
          receive_reset = 0;
        end
      join
      model_frames = 0;
      model_accepted = 0;
      model_fcs = 0;
      model_rejected = 0;
      model_sequence = 0;
      check_counters($sformatf("receive reset %0d cycles from the frame end", offset));
      good_frame($sformatf("after the receive reset at %0d", offset), random_batch(2));
      drain_all($sformatf("receive reset at %0d", offset));
      if (offset <= 0 && group_started.exists(group))
        fail($sformatf("frame cut by the receive reset at %0d was applied", offset));
      if (offset >= 6 && !group_started.exists(group))
        fail($sformatf("frame ended before the receive reset at %0d was lost", offset));
      sweep = {sweep, group_started.exists(group) ? "k" : "-"};
    end
    $display("management_receiver_tb receive reset from -4 to 8 cycles after the last byte, batch kept: %s", sweep);

    // a core reset at each cycle around the end of a frame: the frame is taken or refused, nothing is applied
    sweep = "";
    for (int offset = -4; offset <= 8; offset++) begin
      ready_mode = 2;
      batch = random_batch(6);
      frame = build(batch, model_sequence);
      fork
        send(frame, 7, -1, -1, 12);
        begin
          repeat (8 + frame.size() + offset) @(negedge receive_clock);
          core_reset = 1;
          forget_expected();
          repeat (6) @(negedge core_clock);
          core_reset = 0;
        end
      join
      if (accepted_count == 16'(model_accepted + 1)) begin
        predict(ACCEPT, batch);
        sweep = {sweep, "a"};
        if (offset <= 0)
          fail($sformatf("frame cut by the core reset at %0d was accepted", offset));
      end else begin
        predict(REJECT, batch);
        sweep = {sweep, "-"};
        if (offset >= 6)
          fail($sformatf("frame ended before the core reset at %0d was refused", offset));
      end
      check_counters($sformatf("core reset %0d cycles from the frame end", offset));
      good_frame($sformatf("after the core reset at %0d", offset), random_batch(2));
      drain_all($sformatf("core reset at %0d", offset));
    end
    $display("management_receiver_tb core reset from -4 to 8 cycles after the last byte, frame accepted: %s", sweep);

    // short gaps and a last storm with the core side stalling
    ready_mode = 1;
    ready_percent = 30;
    for (int i = 0; i < 20; i++) begin
      batch = random_batch($urandom_range(8, 1));
      wait_room(batch.size());
      expect_batch(batch);
      send(build(batch, model_sequence), $urandom_range(7, 1), -1, -1, 2);
      predict(ACCEPT, batch);
    end
    repeat (10) @(negedge receive_clock);
    check_counters("short gaps");
    drain_all("end");

    $display("management_receiver_tb frames=%0d accepted=%0d fcs=%0d rejected=%0d commands=%0d checks=%0d errors=%0d",
             frame_count, accepted_count, fcs_error_count, rejected_count, delivered, checked_frames, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "management_receiver_tb failed");
    end
  end

  initial begin
    #20ms;
    fail("time-out");
    $display("FAIL");
    $fatal(1, "management_receiver_tb timed out");
  end

endmodule
