`timescale 1ns / 1ps

module management_endpoint_tb;
  import management_pkg::*;

  // command memory, token queue and the unit's limits as the endpoint builds them
  localparam int SLOTS = 128;
  localparam int PREFIX_CYCLES = 72;
  localparam int ENGINE_DEPTH = 64;

  logic                receive_clock = 0;
  logic                receive_reset = 1;
  logic [3:0]          pin_receive_data = '0;
  logic                pin_receive_control = 0;
  logic                transmit_clock = 0;
  logic                transmit_reset = 1;
  logic                pin_transmit_clock;
  logic [3:0]          pin_transmit_data;
  logic                pin_transmit_control;
  logic                core_clock = 0;
  logic                core_reset = 1;
  logic                command_valid;
  management_command_t command;
  logic                command_ready = 0;
  logic                result_valid = 0;
  management_result_t  result = '0;
  logic                report_valid = 0;
  aging_report_t       report = '0;
  logic                report_ready;
  logic [31:0]         frames_accepted;
  logic [31:0]         frames_repeated;
  logic [31:0]         frames_order;
  logic [31:0]         frames_room;
  logic [31:0]         frames_bad;
  logic [15:0]         expected_sequence;

  rgmii_endpoint dut (.*);

  // the phy clock runs 100 ppm slow and can be stopped
  bit  receive_running = 1;
  real receive_half = 4.0004;

  initial forever begin
    #(receive_half);
    if (receive_running)
      receive_clock = !receive_clock;
  end

  bit transmit_running = 1;

  always #4.0 if (transmit_running) transmit_clock = !transmit_clock;
  always #6.667 core_clock = !core_clock;

  // the self-test stops at the first error
  int errors = 0;
  bit stop_at_error = $test$plusargs("stop_at_error");

  function automatic void fail(string message);
    errors++;
    if (errors < 40)
      $display("%0t ERROR %s", $realtime, message);
    if (stop_at_error) begin
      $display("FAIL");
      $fatal(1, "management_endpoint_tb stopped at its first error");
    end
  endfunction

  typedef byte unsigned bytes_t [$];

  // a request batch and what the core returned for it
  class batch_c;
    int          id;
    logic [15:0] frame_sequence;
    logic [95:0] commands [$];
    logic [39:0] results [$];
    int          returned;
    bit          optional;
    bit          started;
  endclass

  // an answer the endpoint must or may send
  class expect_c;
    logic [7:0]  outcome;
    logic [15:0] frame_sequence;
    logic [15:0] expected;
    batch_c      batch;
    bit          optional;
    bit          seen;
    string       label;
  endclass

  int          batch_count = 0;
  logic [15:0] model_expected = 0;
  batch_c      last_batch = null;
  int          model_accepted = 0;
  int          model_repeated = 0;
  int          model_order = 0;
  int          model_room = 0;
  int          model_bad = 0;
  expect_c     expected_answers [$];

  function automatic batch_c new_batch(input int size);
    batch_c b = new();
    b.id = batch_count++;
    b.frame_sequence = model_expected;
    repeat (size)
      b.commands.push_back({$urandom, $urandom, $urandom});
    b.returned = 0;
    return b;
  endfunction

  function automatic void expect_answer(input string label, input logic [7:0] outcome, input logic [15:0] frame_sequence,
                                        input logic [15:0] expected, input batch_c batch, input bit optional = 0);
    expect_c e = new();
    e.label = label;
    e.outcome = outcome;
    e.frame_sequence = frame_sequence;
    e.expected = expected;
    e.batch = batch;
    e.optional = optional;
    e.seen = 0;
    expected_answers.push_back(e);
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

  localparam logic [47:0] CPU_ADDRESS = 48'h02005E100001;
  localparam logic [47:0] IMAGE_ADDRESS = 48'h02005E200002;

  function automatic bytes_t build(input batch_c batch, input logic [15:0] frame_sequence, input int count_field = -1,
                                   input byte unsigned kind = 0, input logic [15:0] ethertype = 16'h88B5,
                                   input int pad_to = 60, input int extra = 0, input int drop = 0);
    bytes_t frame;
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--)
      frame.push_back(IMAGE_ADDRESS[8 * i +: 8]);
    for (int i = 5; i >= 0; i--)
      frame.push_back(CPU_ADDRESS[8 * i +: 8]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    frame.push_back(frame_sequence[15:8]);
    frame.push_back(frame_sequence[7:0]);
    frame.push_back(kind);
    frame.push_back(count_field < 0 ? 8'(batch.commands.size()) : 8'(count_field));
    foreach (batch.commands[i])
      for (int b = 11; b >= 0; b--)
        frame.push_back(batch.commands[i][8 * b +: 8]);
    repeat (drop)
      void'(frame.pop_back());
    while (frame.size() < pad_to)
      frame.push_back(8'h00);
    repeat (extra)
      frame.push_back(8'($urandom));
    fcs = fcs_of(frame);
    for (int i = 0; i < 4; i++)
      frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  // receive pins: low nibble and RX_DV sampled at the rising edge, then the high nibble and RX_DV ^ RX_ER,
  // each changing 2 ns after the opposite edge as a phy in internal-delay mode drives them
  task automatic put_byte(input byte unsigned value, input bit valid, input bit error);
    @(negedge receive_clock);
    #2.0;
    pin_receive_data = value[3:0];
    pin_receive_control = valid;
    @(posedge receive_clock);
    #2.0;
    pin_receive_data = value[7:4];
    pin_receive_control = valid ^ error;
  endtask

  task automatic send(input bytes_t frame, input int preamble = 7, input int error_at = -1, input int cut_at = -1,
                      input int gap = 12, input byte unsigned delimiter = 8'hD5);
    repeat (preamble)
      put_byte(8'h55, 1, 0);
    put_byte(delimiter, 1, 0);
    foreach (frame[i]) begin
      if (i == cut_at)
        break;
      put_byte(frame[i], 1, i == error_at);
    end
    repeat (gap)
      put_byte(8'h00, 0, 0);
  endtask

  // commands the core must see, in order
  typedef struct {
    logic [95:0] octets;
    batch_c      batch;
    int          index;
  } pending_command_t;

  pending_command_t expected_commands [$];

  // requests of each kind, with their answers
  task automatic send_accepted(input string label, input batch_c b, input int gap = 12);
    b.frame_sequence = model_expected;
    foreach (b.commands[i])
      expected_commands.push_back('{b.commands[i], b, i});
    expect_answer(label, 8'd0, b.frame_sequence, b.frame_sequence + 16'd1, b, b.optional);
    model_expected++;
    model_accepted++;
    last_batch = b;
    send(build(b, b.frame_sequence), $urandom_range(7, 1), -1, -1, gap);
  endtask

  task automatic send_refused(input string label, input bytes_t frame, input logic [7:0] outcome,
                              input logic [15:0] frame_sequence, input bit optional = 0);
    expect_answer(label, outcome, frame_sequence, model_expected, null, optional);
    case (outcome)
      8'd2: model_order++;
      8'd3: model_room++;
      default: model_bad++;
    endcase
    send(frame);
  endtask

  task automatic send_repeat(input string label, input batch_c b, input bit discarded = 0);
    expect_answer(label, discarded ? 8'd5 : 8'd1, b.frame_sequence, b.frame_sequence + 16'd1, discarded ? null : b);
    model_repeated++;
    send(build(b, b.frame_sequence));
  endtask

  // core side: results returned in order after a random latency
  logic [39:0]      result_queue [$];
  longint           result_due [$];
  longint           core_cycle = 0;
  longint           last_due = 0;
  int               ready_mode = 0;
  int               ready_percent = 100;
  int               engine_fill = 0;
  int               engine_wait = 0;
  int               delivered = 0;

  always @(negedge core_clock) begin
    case (ready_mode)
      0: command_ready <= 1'b1;
      1: command_ready <= $urandom_range(99) < ready_percent;
      // engine pace: a fifo of 64 served at one prefix update per 72 cycles
      3: command_ready <= engine_fill < ENGINE_DEPTH;
      default: command_ready <= 1'b0;
    endcase
  end

  function automatic void take_command(input logic [95:0] octets);
    logic [39:0] value;
    while (expected_commands.size() != 0 && expected_commands[0].octets !== octets &&
           expected_commands[0].batch.optional && !expected_commands[0].batch.started) begin
      batch_c skipped;
      skipped = expected_commands[0].batch;
      while (expected_commands.size() != 0 && expected_commands[0].batch == skipped)
        void'(expected_commands.pop_front());
    end
    if (expected_commands.size() == 0) begin
      fail($sformatf("unexpected command %h after %0d", octets, delivered));
      return;
    end
    if (expected_commands[0].octets !== octets)
      fail($sformatf("command %0d is %h, expected %h of batch %0d", delivered, octets, expected_commands[0].octets,
                     expected_commands[0].batch.id));
    value = {8'($urandom_range(4)), $urandom};
    expected_commands[0].batch.started = 1;
    expected_commands[0].batch.results.push_back(value);
    void'(expected_commands.pop_front());
    result_queue.push_back(value);
    delivered++;
  endfunction

  always @(posedge core_clock) begin
    core_cycle++;
    result_valid <= 1'b0;
    if (core_reset) begin
      result_queue.delete();
      result_due.delete();
      engine_fill = 0;
      engine_wait = 0;
    end else begin
      if (command_valid && command_ready) begin
        take_command(command);
        begin
          longint due;
          due = core_cycle + longint'($urandom_range(30, 2));
          last_due = due > last_due ? due : last_due + 1;
        end
        result_due.push_back(ready_mode == 3 ? -1 : last_due);
        if (ready_mode == 3)
          engine_fill++;
      end
      if (ready_mode == 3 && engine_fill != 0) begin
        engine_wait++;
        if (engine_wait >= PREFIX_CYCLES) begin
          engine_wait = 0;
          engine_fill--;
          foreach (result_due[i])
            if (result_due[i] < 0) begin
              result_due[i] = core_cycle;
              break;
            end
        end
      end
      if (result_queue.size() != 0 && result_due[0] >= 0 && result_due[0] <= core_cycle) begin
        result_valid <= 1'b1;
        result <= '{status: result_queue[0][39:32], data: result_queue[0][31:0]};
        void'(result_queue.pop_front());
        void'(result_due.pop_front());
      end
    end
  end

  // aging reports, offered at random while enabled
  aging_report_t reports_taken [$];
  bit            reports_on = 0;
  bit            report_probe = 0;
  int            report_frames = 0;
  logic [15:0]   next_report_number = 0;

  always @(posedge core_clock) begin
    if (report_valid && report_ready && !core_reset)
      reports_taken.push_back(report);
  end

  always @(negedge core_clock) begin
    if (!report_valid || report_ready) begin
      report_valid <= report_probe || (reports_on && $urandom_range(9999) < 3);
      // one in four is a prefix: a length up to 32 and an address
      if ($urandom_range(3) == 0)
        report <= '{prefix: 1'b1, vlan: 12'($urandom_range(32)), mac: 48'($urandom)};
      else
        report <= '{prefix: 1'b0, vlan: 12'($urandom), mac: {$urandom, $urandom}};
    end
  end

  // transmit pins, sampled 2 ns after each edge of the clock sent with them
  bytes_t received_frames [$];
  int     bad_frames = 0;
  int     cuts_allowed = 0;
  int     answer_frames = 0;

  initial begin
    bytes_t frame;
    bit     in_frame = 0;
    bit     error_seen = 0;
    logic [3:0] low;
    logic       enable;
    forever begin
      @(posedge pin_transmit_clock);
      #2.0;
      low = pin_transmit_data;
      enable = pin_transmit_control;
      @(negedge pin_transmit_clock);
      #2.0;
      if (enable === 1'b1 && !transmit_reset) begin
        in_frame = 1;
        frame.push_back({pin_transmit_data, low});
        if (pin_transmit_control !== 1'b1)
          error_seen = 1;
      end else if (in_frame) begin
        in_frame = 0;
        if (error_seen) begin
          bad_frames++;
          if (cuts_allowed == 0)
            fail("answer sent with TX_ER");
          else
            cuts_allowed--;
        end else begin
          received_frames.push_back(frame);
        end
        error_seen = 0;
        frame.delete();
      end
    end
  end

  function automatic logic [47:0] field48(input bytes_t frame, input int at);
    logic [47:0] value;
    for (int i = 0; i < 6; i++)
      value = {value[39:0], frame[at + i]};
    return value;
  endfunction

  // decode and match every frame the endpoint sends
  always @(posedge core_clock) begin
    while (received_frames.size() != 0) begin
      bytes_t frame;
      frame = received_frames.pop_front();
      check_frame(frame);
    end
  end

  function automatic void check_frame(input bytes_t frame);
    bytes_t body;
    int     count;
    logic [31:0] fcs;
    for (int i = 0; i < 7; i++)
      if (frame.size() <= i || frame[i] != 8'h55) begin
        fail("answer preamble is not 7 x 0x55");
        return;
      end
    if (frame.size() < 8 || frame[7] != 8'hD5) begin
      fail("answer has no start of frame delimiter");
      return;
    end
    for (int i = 8; i < frame.size() - 4; i++)
      body.push_back(frame[i]);
    fcs = fcs_of(body);
    if (frame.size() < 72 || {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
                               frame[frame.size() - 4]} != fcs) begin
      bad_frames++;
      if (cuts_allowed == 0)
        fail($sformatf("answer of %0d bytes with a bad fcs", frame.size()));
      else
        cuts_allowed--;
      return;
    end
    if (field48(body, 0) != CPU_ADDRESS || field48(body, 6) != IMAGE_ADDRESS || body[12] != 8'h88 ||
        body[13] != 8'hB5)
      fail("answer addresses or ethertype wrong");
    answer_frames++;
    if (body[16] == 8'd2) begin
      check_report(body);
      return;
    end
    if (body[16] != 8'd1) begin
      fail($sformatf("answer of kind %0d", body[16]));
      return;
    end
    count = body[20];
    if (body.size() != (22 + 8 * count < 60 ? 60 : 22 + 8 * count))
      fail($sformatf("answer of %0d results is %0d bytes long", count, body.size()));
    match_answer(body, count);
  endfunction

  function automatic void match_answer(input bytes_t body, input int count);
    logic [15:0] expected;
    logic [7:0]  outcome;
    logic [15:0] frame_sequence;
    expected = {body[14], body[15]};
    outcome = body[17];
    frame_sequence = {body[18], body[19]};
    foreach (expected_answers[i]) begin
      expect_c e;
      e = expected_answers[i];
      if (!e.seen && e.outcome == outcome && e.frame_sequence == frame_sequence && e.expected == expected) begin
        int size;
        size = e.batch == null ? 0 : e.batch.commands.size();
        e.seen = 1;
        if (count != size) begin
          fail($sformatf("%s: answer carries %0d results, expected %0d", e.label, count, size));
          return;
        end
        if (size != 0 && e.batch.results.size() != size) begin
          fail($sformatf("%s: answered after %0d of %0d results", e.label, e.batch.results.size(), size));
          return;
        end
        for (int r = 0; r < size; r++) begin
          logic [39:0] got;
          got = {body[22 + 8 * r], body[26 + 8 * r], body[27 + 8 * r], body[28 + 8 * r], body[29 + 8 * r]};
          if (got != e.batch.results[r] || body[23 + 8 * r] != 0 || body[24 + 8 * r] != 0 || body[25 + 8 * r] != 0)
            fail($sformatf("%s: result %0d is %h, expected %h", e.label, r, got, e.batch.results[r]));
        end
        // answers of accepted frames leave in acceptance order
        if (outcome == 8'd0)
          for (int j = 0; j < i; j++)
            if (!expected_answers[j].seen && expected_answers[j].outcome == 8'd0 && !expected_answers[j].optional)
              fail($sformatf("%s: answered before %s", e.label, expected_answers[j].label));
        return;
      end
    end
    fail($sformatf("unexpected answer: outcome %0d sequence %0d expected %0d results %0d", outcome, frame_sequence,
                   expected, count));
  endfunction

  function automatic void check_report(input bytes_t body);
    int count;
    count = body[17];
    if ({body[14], body[15]} != next_report_number)
      fail($sformatf("report number %0d, expected %0d", {body[14], body[15]}, next_report_number));
    next_report_number = {body[14], body[15]} + 16'd1;
    report_frames++;
    if (count == 0 || count > 16 || body.size() != (18 + 12 * count < 60 ? 60 : 18 + 12 * count))
      fail($sformatf("report frame of %0d deletes is %0d bytes long", count, body.size()));
    for (int r = 0; r < count; r++) begin
      aging_report_t got;
      int at;
      at = 18 + 12 * r;
      got.prefix = body[at] == 8'h04;
      if (got.prefix) begin
        got.vlan = 12'(body[at + 1]);
        got.mac = 48'({body[at + 2], body[at + 3], body[at + 4], body[at + 5]});
        if (body[at + 1][7:6] != 0 || body[at + 6] != 0 || body[at + 7] != 0 || body[at + 8] != 0
            || body[at + 9] != 0 || body[at + 10] != 0 || body[at + 11] != 0)
          fail("report command is not a prefix delete");
      end else begin
        got.vlan = {body[at + 1][3:0], body[at + 2]};
        got.mac = field48(body, at + 3);
        if (body[at] != 8'h02 || body[at + 1][7:4] != 0 || body[at + 9] != 0 || body[at + 10] != 0
            || body[at + 11] != 0)
          fail("report command is not a mac delete");
      end
      if (reports_taken.size() == 0) begin
        fail("report frame with a delete that was never offered");
        return;
      end
      if (got != reports_taken[0])
        fail($sformatf("report %h, expected %h", got, reports_taken[0]));
      void'(reports_taken.pop_front());
    end
  endfunction

  // waits for the unit to go quiet, then every required answer must have arrived
  task automatic settle(input string label, input int microseconds = 40);
    int waited = 0;
    ready_mode = ready_mode == 2 ? 0 : ready_mode;
    while ((expected_commands.size() != 0 || result_queue.size() != 0) && waited < 300) begin
      #1us;
      waited++;
    end
    #(microseconds * 1us);
    foreach (expected_commands[i])
      if (!expected_commands[i].batch.optional) begin
        fail($sformatf("%s: command %0d of batch %0d never delivered", label, expected_commands[i].index,
                       expected_commands[i].batch.id));
        break;
      end
    expected_commands.delete();
    foreach (expected_answers[i])
      if (!expected_answers[i].seen && !expected_answers[i].optional)
        fail($sformatf("%s: no answer to %s (outcome %0d, sequence %0d)", label, expected_answers[i].label,
                       expected_answers[i].outcome, expected_answers[i].frame_sequence));
    expected_answers.delete();
  endtask

  task automatic check_counters(input string label);
    repeat (40) @(posedge core_clock);
    if (frames_accepted !== model_accepted || frames_repeated !== model_repeated || frames_order !== model_order ||
        frames_room !== model_room || frames_bad !== model_bad || expected_sequence !== model_expected)
      fail($sformatf("%s: counters accepted %0d repeated %0d order %0d room %0d bad %0d sequence %0d, expected %0d %0d %0d %0d %0d %0d",
                     label, frames_accepted, frames_repeated, frames_order, frames_room, frames_bad, expected_sequence,
                     model_accepted, model_repeated, model_order, model_room, model_bad, model_expected));
  endtask

  task automatic clear_model();
    model_expected = 0;
    model_accepted = 0;
    model_repeated = 0;
    model_order = 0;
    model_room = 0;
    model_bad = 0;
    last_batch = null;
  endtask

  task automatic core_reset_pulse(input int cycles = 20);
    @(negedge core_clock);
    core_reset = 1;
    repeat (cycles) @(negedge core_clock);
    core_reset = 0;
  endtask

  initial begin
    batch_c b;
    batch_c held;
    bytes_t frame;
    int     seed = 1;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // power-up: all three domains leave reset, the receive domain last
    repeat (5) @(negedge transmit_clock);
    transmit_reset = 0;
    repeat (5) @(negedge core_clock);
    core_reset = 0;
    repeat (5) @(negedge receive_clock);
    receive_reset = 0;
    repeat (50) @(negedge receive_clock);
    check_counters("after reset");

    // every size alone, then batches with the core stalling
    reports_on = 1;
    ready_mode = 0;
    for (int size = 1; size <= 4; size++)
      send_accepted($sformatf("batch of %0d", size), new_batch(size));
    send_accepted("batch of 64", new_batch(64));
    ready_mode = 1;
    ready_percent = 40;
    for (int i = 0; i < 30; i++)
      send_accepted($sformatf("batch %0d", i), new_batch($urandom_range(64, 1)), $urandom_range(12, 2));
    settle("batches");
    check_counters("batches");

    // fcs and receive errors: counted, never answered
    b = new_batch(5);
    frame = build(b, model_expected);
    frame[$] ^= 8'h40;
    model_bad++;
    send(frame);
    frame = build(b, model_expected);
    frame[30] ^= 8'h01;
    model_bad++;
    send(frame);
    model_bad++;
    send(build(b, model_expected), 7, 40);
    model_bad++;
    send(build(b, model_expected), 7, 33, 36);
    model_bad++;
    send(build(b, model_expected), 7, -1, 50);

    // other ethertypes and broken preambles are ignored
    send(build(b, model_expected, -1, 0, 16'h0800));
    send(build(b, model_expected, -1, 0, 16'h88B6));
    send(build(b, model_expected), 7, -1, -1, 12, 8'h54);
    send(build(b, model_expected), 0, -1, -1, 12, 8'h5D);
    settle("errors");
    check_counters("errors");

    // malformed requests
    b = new_batch(5);
    send_refused("short by one byte", build(b, model_expected, -1, 0, 16'h88B5, 60, 0, 1), 8'd4, model_expected);
    send_refused("long by one byte", build(b, model_expected, -1, 0, 16'h88B5, 60, 1), 8'd4, model_expected);
    send_refused("count above the commands", build(b, model_expected, 6), 8'd4, model_expected);
    send_refused("count 0", build(b, model_expected, 0), 8'd4, model_expected);
    send_refused("count 65", build(b, model_expected, 65), 8'd4, model_expected);
    send_refused("kind 1", build(b, model_expected, -1, 1), 8'd4, model_expected);
    b = new_batch(1);
    send_refused("padding short", build(b, model_expected, -1, 0, 16'h88B5, 59), 8'd4, model_expected);
    send_accepted("padded to exactly 60", b);

    // sequence and repeats
    b = new_batch(3);
    send_refused("sequence one ahead", build(b, model_expected + 16'd1), 8'd2, model_expected + 16'd1);
    send_refused("sequence far ahead", build(b, model_expected ^ 16'h8000), 8'd2, model_expected ^ 16'h8000);
    held = new_batch(6);
    send_accepted("frame before its repeats", held);
    #20us;
    send_repeat("repeat after the answer", held);
    send_repeat("second repeat", held);
    send_refused("repeat of an older frame", build(held, held.frame_sequence - 16'd1), 8'd2,
                 held.frame_sequence - 16'd1);
    settle("sequence");
    check_counters("sequence");

    // a repeat that arrives before its batch has finished is answered after it
    ready_mode = 2;
    held = new_batch(10);
    send_accepted("held batch", held);
    send_repeat("repeat of the held batch", held);
    #10us;
    foreach (expected_answers[i])
      if (expected_answers[i].seen)
        fail("an answer left before its batch had finished");
    ready_mode = 0;
    settle("early repeat");

    // room: the core takes nothing, so the memory fills
    ready_mode = 2;
    send_accepted("room, first 64", new_batch(64));
    send_accepted("room, next 63", new_batch(63));
    b = new_batch(2);
    send_refused("room, two commands too many", build(b, model_expected), 8'd3, model_expected);
    send_accepted("room, the last slot", new_batch(1));
    b = new_batch(1);
    send_refused("room, memory full", build(b, model_expected), 8'd3, model_expected);
    send_repeat("repeat while the memory is full", last_batch);
    check_counters("room");
    ready_mode = 0;
    settle("room");

    run_token_queue();

    // the rated rate: 64-command frames every 64 us into an engine that serves one prefix update per 72 cycles
    ready_mode = 3;
    for (int i = 0; i < 10; i++) begin
      fork
        send_accepted($sformatf("rated frame %0d", i), new_batch(64));
        #64us;
      join
    end
    // the same rate in pairs of frames sent back to back, which the memory takes one batch early
    send_pairs(4);
    settle("rated rate", 80);
    check_counters("rated rate");
    ready_mode = 0;

    // the transmit clock stopped: answers wait in the answer queue, and the core half stalls when it is full
    transmit_running = 0;
    for (int i = 0; i < 5; i++)
      send_accepted($sformatf("held in the answer queue %0d", i), new_batch(64));
    #20us;
    if (!dut.answer.answer_valid || dut.answer.answer_ready || !dut.answer.answer_open)
      fail("the core half did not wait for room in the answer queue");
    transmit_running = 1;
    settle("stopped transmit clock");
    check_counters("stopped transmit clock");

    run_resets();

    run_sweeps();

    // reports once more, then the end
    reports_on = 1;
    for (int i = 0; i < 10; i++)
      send_accepted($sformatf("late batch %0d", i), new_batch($urandom_range(20, 1)));
    #50us;
    reports_on = 0;
    settle("end");
    check_counters("end");
    if (reports_taken.size() != 0)
      fail($sformatf("%0d aging reports never sent", reports_taken.size()));

    $display("management_endpoint_tb accepted=%0d repeated=%0d order=%0d room=%0d bad=%0d commands=%0d answers=%0d reports=%0d cut=%0d errors=%0d",
             frames_accepted, frames_repeated, frames_order, frames_room, frames_bad, delivered, answer_frames,
             report_frames, bad_frames, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "management_endpoint_tb failed");
    end
  end

  task automatic send_pair(input int index);
    send_accepted($sformatf("rated pair %0d, first", index), new_batch(64), 2);
    send_accepted($sformatf("rated pair %0d, second", index), new_batch(64));
  endtask

  task automatic send_pairs(input int pairs);
    for (int i = 0; i < pairs; i++) begin
      fork
        send_pair(i);
        #128us;
      join
    end
  endtask

  // the token queue fills with single commands before the memory does
  task automatic run_token_queue();
    batch_c b;
    ready_mode = 2;
    begin
      int taken = 0;
      int refused = 0;
      for (int i = 0; i < 24; i++) begin
        expect_c accepted_answer;
        expect_c room_answer;
        b = new_batch(1);
        b.optional = 1;
        b.frame_sequence = model_expected;
        foreach (b.commands[c])
          expected_commands.push_back('{b.commands[c], b, c});
        expect_answer("single command while stalled", 8'd0, model_expected, model_expected + 16'd1, b, 1);
        accepted_answer = expected_answers[$];
        expect_answer("single command refused for room", 8'd3, model_expected, model_expected, null, 1);
        room_answer = expected_answers[$];
        send(build(b, model_expected));
        repeat (60) @(posedge core_clock);
        if (expected_sequence == model_expected + 16'd1) begin
          b.optional = 0;
          accepted_answer.optional = 0;
          model_expected++;
          model_accepted++;
          last_batch = b;
          taken++;
        end else begin
          room_answer.optional = 0;
          model_room++;
          refused++;
        end
      end
      if (taken < 16 || refused == 0)
        fail($sformatf("token queue: %0d single-command frames taken, %0d refused", taken, refused));
      $display("management_endpoint_tb token queue took %0d single-command frames with the core stalled", taken);
    end
    ready_mode = 0;
    settle("token queue");
    check_counters("token queue");

  endtask

  // each domain reset alone in mid-traffic, with an access right after
  task automatic run_resets();
    batch_c b;
    batch_c held;
    bytes_t frame;
    // receive reset in the middle of a frame, then a frame from the first cycle after it
    reports_on = 0;
    #20us;
    b = new_batch(30);
    fork
      send(build(b, model_expected), 7, -1, 200, 4);
      begin
        repeat (150) @(negedge receive_clock);
        receive_reset = 1;
      end
    join
    repeat (20) @(negedge receive_clock);
    clear_model();
    check_counters("during the receive reset");
    fork
      begin
        @(negedge receive_clock);
        receive_reset = 0;
      end
      send_refused("first frame after the receive reset, no last frame", build(b, 16'hFFFF), 8'd2, 16'hFFFF);
    join
    send_accepted("accepted after the receive reset", new_batch(3));
    settle("receive reset");
    check_counters("receive reset");

    // transmit reset while a long answer is on the wire: the answer is cut, its repeat gets the stored copy
    held = new_batch(64);
    send_accepted("cut by the transmit reset", held);
    expected_answers[$].optional = 1;
    wait (pin_transmit_control === 1'b1);
    #1us;
    cuts_allowed = 1;
    @(negedge transmit_clock);
    transmit_reset = 1;
    b = new_batch(1);
    fork
      begin
        repeat (20) @(negedge transmit_clock);
        transmit_reset = 0;
      end
      send_refused("refused across the transmit reset", build(b, model_expected + 16'd3), 8'd2,
                   model_expected + 16'd3);
    join
    #5us;
    send_repeat("repeat after the transmit reset", held);
    settle("transmit reset");
    if (cuts_allowed != 0)
      fail("the answer on the wire was not cut by the transmit reset");
    cuts_allowed = 0;
    check_counters("transmit reset");

    // core reset with batches queued: they are dropped, the sequence stays, and a repeat learns of it
    ready_mode = 2;
    b = new_batch(40);
    b.optional = 1;
    send_accepted("discarded by the core reset", b);
    expected_answers[$].optional = 1;
    // a report offered from the first cycle after the reset is held back, since no request has arrived since
    report_probe = 1;
    core_reset_pulse();
    expected_commands.delete();
    @(posedge core_clock);
    if (report_valid !== 1'b1 || report_ready !== 1'b0)
      fail("report taken before any request arrived after the core reset");
    report_probe = 0;
    next_report_number = 0;
    #5us;
    ready_mode = 0;
    send_repeat("repeat of the discarded batch", b, 1);
    send_accepted("first frame after the core reset", new_batch(8));
    settle("core reset");
    check_counters("core reset");

    // core reset while an answer is being written: the part already written goes out and ends with TX_ER
    b = new_batch(64);
    b.optional = 1;
    send_accepted("answer cut by the core reset", b);
    expected_answers[$].optional = 1;
    wait (dut.answer.writer == 3'd4);
    cuts_allowed = 1;
    core_reset_pulse();
    expected_commands.delete();
    #10us;
    if (cuts_allowed != 0)
      fail("the answer being written at the core reset was not cut");
    cuts_allowed = 0;
    next_report_number = 0;
    send_repeat("repeat of the cut answer", b, 1);
    settle("core reset while writing");
    check_counters("core reset while writing");

  endtask

  // batches counted as accepted in the receive domain, seen before any later reset clears the counter
  int commits = 0;

  always @(posedge receive_clock)
    if (dut.receiver.commit && !dut.receiver.receive_reset)
      commits++;

  // a reset or a stopped phy clock at each cycle around the end of a frame
  task automatic run_sweeps();
    batch_c  b;
    bytes_t  frame;
    string   sweep;
    expect_c answer;
    expect_c room;
    int      counted;

    // receive reset: the batch is applied whole and answered, or neither
    sweep = "";
    for (int offset = -4; offset <= 8; offset++) begin
      ready_mode = 0;
      b = new_batch(6);
      b.optional = 1;
      b.frame_sequence = model_expected;
      foreach (b.commands[i])
        expected_commands.push_back('{b.commands[i], b, i});
      expect_answer($sformatf("receive reset at %0d", offset), 8'd0, b.frame_sequence, b.frame_sequence + 16'd1, b, 1);
      answer = expected_answers[$];
      frame = build(b, b.frame_sequence);
      counted = commits;
      fork
        send(frame, 7, -1, -1, 12);
        begin
          repeat (8 + frame.size() + offset) @(negedge receive_clock);
          receive_reset = 1;
          repeat (6) @(negedge receive_clock);
          receive_reset = 0;
        end
      join
      counted = commits - counted;
      settle($sformatf("receive reset at %0d", offset), 20);
      clear_model();
      if ((counted != 0) != (b.results.size() != 0))
        fail($sformatf("receive reset at %0d: counted %0d, applied %0d", offset, counted, b.results.size()));
      if (b.results.size() != 0 && b.results.size() != 6)
        fail($sformatf("receive reset at %0d: %0d of 6 commands applied", offset, b.results.size()));
      if (answer.seen != (b.results.size() != 0))
        fail($sformatf("receive reset at %0d: answered %0d, applied %0d", offset, answer.seen, b.results.size()));
      if (offset <= 0 && b.results.size() != 0)
        fail($sformatf("frame cut by the receive reset at %0d was applied", offset));
      if (offset >= 6 && b.results.size() == 0)
        fail($sformatf("frame ended before the receive reset at %0d was lost", offset));
      sweep = {sweep, b.results.size() != 0 ? "k" : "-"};
      check_counters($sformatf("receive reset at %0d", offset));
    end
    $display("management_endpoint_tb receive reset from -4 to 8 cycles after the last byte, batch kept: %s", sweep);

    // core reset: the frame is refused with no room, or accepted and discarded, and a repeat then says so
    sweep = "";
    for (int offset = -4; offset <= 8; offset++) begin
      ready_mode = 2;
      b = new_batch(6);
      b.frame_sequence = model_expected;
      expect_answer($sformatf("core reset at %0d, refused", offset), 8'd3, b.frame_sequence, b.frame_sequence, null, 1);
      room = expected_answers[$];
      frame = build(b, b.frame_sequence);
      fork
        send(frame, 7, -1, -1, 12);
        begin
          repeat (8 + frame.size() + offset) @(negedge receive_clock);
          core_reset = 1;
          repeat (20) @(negedge core_clock);
          core_reset = 0;
        end
      join
      #5us;
      ready_mode = 0;
      if (expected_sequence == model_expected + 16'd1) begin
        model_expected++;
        model_accepted++;
        sweep = {sweep, "a"};
        if (offset <= 0)
          fail($sformatf("frame cut by the core reset at %0d was accepted", offset));
        send_repeat($sformatf("repeat after the core reset at %0d", offset), b, 1);
      end else begin
        model_room++;
        sweep = {sweep, "-"};
        room.optional = 0;
        if (offset >= 6)
          fail($sformatf("frame ended before the core reset at %0d was refused", offset));
      end
      settle($sformatf("core reset at %0d", offset), 20);
      if (b.results.size() != 0)
        fail($sformatf("core reset at %0d: a command of the frame was applied", offset));
      check_counters($sformatf("core reset at %0d", offset));
      next_report_number = 0;
    end
    $display("management_endpoint_tb core reset from -4 to 8 cycles after the last byte, frame accepted: %s", sweep);

    // stopped phy clock: a committed batch reaches the core and is answered without the receive clock
    sweep = "";
    for (int offset = -2; offset <= 8; offset++) begin
      int during;
      ready_mode = 0;
      b = new_batch(6);
      frame = build(b, model_expected);
      foreach (b.commands[i])
        expected_commands.push_back('{b.commands[i], b, i});
      b.frame_sequence = model_expected;
      expect_answer($sformatf("receive clock stopped at %0d", offset), 8'd0, b.frame_sequence,
                    b.frame_sequence + 16'd1, b);
      answer = expected_answers[$];
      model_expected++;
      model_accepted++;
      last_batch = b;
      counted = commits;
      fork
        send(frame, 7, -1, -1, 12);
        begin
          repeat (8 + frame.size() + offset) @(negedge receive_clock);
          receive_running = 0;
          counted = commits - counted;
          #20us;
          during = b.results.size();
          if (during != 0 && (during != 6 || !answer.seen))
            fail($sformatf("receive clock stopped at %0d: %0d commands applied, answered %0d", offset, during,
                           answer.seen));
          if ((counted != 0) != (during != 0))
            fail($sformatf("receive clock stopped at %0d: counted %0d, moved %0d", offset, counted, during));
          receive_running = 1;
        end
      join
      if (offset >= 8 && during == 0)
        fail($sformatf("batch committed before the receive clock stopped at %0d was stranded", offset));
      sweep = {sweep, during != 0 ? "k" : "-"};
      settle($sformatf("receive clock stopped at %0d", offset), 10);
    end
    check_counters("stopped receive clock");
    $display("management_endpoint_tb receive clock stopped from -2 to 8 cycles after the last byte, batch moved: %s",
             sweep);
  endtask

  initial begin
    #60ms;
    fail("time-out");
    $display("FAIL");
    $fatal(1, "management_endpoint_tb timed out");
  end

endmodule
