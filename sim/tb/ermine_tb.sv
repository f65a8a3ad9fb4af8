`timescale 1ns/1ps

// the image's second is shortened so that aging runs within a test
`ifndef ERMINE_SECOND
`define ERMINE_SECOND 7500
`endif

// Flash program and erase times of the flash model in ns, and the controller's bounds on them in core
// cycles, all shortened so that an erase fits in a test. Each bound is about twice its time, so a silent
// flash reaches it soon after the time a real part would take.
`ifndef ERMINE_FLASH_PROGRAM_NS
`define ERMINE_FLASH_PROGRAM_NS 4000
`endif
`ifndef ERMINE_FLASH_ERASE_NS
`define ERMINE_FLASH_ERASE_NS 20000
`endif
`ifndef ERMINE_FLASH_PROGRAM_LIMIT
`define ERMINE_FLASH_PROGRAM_LIMIT 600
`endif
`ifndef ERMINE_FLASH_ERASE_LIMIT
`define ERMINE_FLASH_ERASE_LIMIT 3000
`endif

module ermine_tb;

  import link_model_pkg::*;

  // board
  logic oscillator = 1'b0;
  always #20 oscillator = !oscillator;

  logic        descriptor_a_clock, descriptor_b_clock;
  logic [12:0] descriptor_a_data, descriptor_b_data;
  wire         result_a_clock, result_b_clock;
  wire  [3:0]  result_a_data, result_b_data;
  wire         rgmii_rx_clock, rgmii_rx_control;
  wire  [3:0]  rgmii_rx_data;
  wire         rgmii_tx_clock, rgmii_tx_control;
  wire  [3:0]  rgmii_tx_data;
  wire         mdio_clock, phy_reset_n, flash_cs_n;
  tri1         mdio_data;
  tri1  [3:0]  flash_data;

`ifdef NETLIST
  ermine_top dut (
`else
  ermine_top #(
    .CYCLES_PER_SECOND(`ERMINE_SECOND),
    .FLASH_PROGRAM_LIMIT(`ERMINE_FLASH_PROGRAM_LIMIT),
    .FLASH_ERASE_LIMIT(`ERMINE_FLASH_ERASE_LIMIT)
  ) dut (
`endif
    .osc_left(oscillator),
    .osc_right(oscillator),
    .descriptor_a_clock(descriptor_a_clock),
    .descriptor_a_data(descriptor_a_data),
    .result_a_clock(result_a_clock),
    .result_a_data(result_a_data),
    .descriptor_b_clock(descriptor_b_clock),
    .descriptor_b_data(descriptor_b_data),
    .result_b_clock(result_b_clock),
    .result_b_data(result_b_data),
    .rgmii_rx_clock(rgmii_rx_clock),
    .rgmii_rx_data(rgmii_rx_data),
    .rgmii_rx_control(rgmii_rx_control),
    .rgmii_tx_clock(rgmii_tx_clock),
    .rgmii_tx_data(rgmii_tx_data),
    .rgmii_tx_control(rgmii_tx_control),
    .mdio_clock(mdio_clock),
    .mdio_data(mdio_data),
    .phy_reset_n(phy_reset_n),
    .flash_cs_n(flash_cs_n),
    .flash_data(flash_data)
  );

  // the two sides run off their own clocks, one fast and one slow against the oscillator
  switch_model #(.NAME("A"), .LANE(0), .PPM(120.0), .DRIFT_PPM(60.0), .DRIFT_PERIOD(37000.0), .START_TIME(13.1)) side_a (
    .descriptor_clock(descriptor_a_clock), .descriptor_data(descriptor_a_data),
    .result_clock(result_a_clock), .result_data(result_a_data)
  );

  switch_model #(.NAME("B"), .LANE(1), .PPM(-100.0), .DRIFT_PPM(80.0), .DRIFT_PERIOD(53000.0), .START_TIME(7.7)) side_b (
    .descriptor_clock(descriptor_b_clock), .descriptor_data(descriptor_b_data),
    .result_clock(result_b_clock), .result_data(result_b_data)
  );

  rgmii_phy #(.PPM(40.0)) phy (
    .reset_n(phy_reset_n),
    .rx_clock(rgmii_rx_clock), .rx_data(rgmii_rx_data), .rx_control(rgmii_rx_control),
    .tx_clock(rgmii_tx_clock), .tx_data(rgmii_tx_data), .tx_control(rgmii_tx_control)
  );

  mdio_phy #(.ADDRESS(5'd1)) phy_mdio (
    .mdc(mdio_clock),
    .mdio(mdio_data),
    .reset_n(phy_reset_n)
  );

  management_cpu cpu ();

  // SCK comes out of USRMCLK, which has no output pin in the models, so it is taken from the cell's inputs.
  // The netlist keeps no such hierarchy, and its flash gets no clock.
  wire flash_clock;

`ifdef NETLIST
  assign flash_clock = 1'b0;
`else
  assign flash_clock = dut.flash_clock.USRMCLKTS === 1'b0 ? dut.flash_clock.USRMCLKI : 1'b0;
`endif

  spi_flash #(.PROGRAM_TIME(`ERMINE_FLASH_PROGRAM_NS), .ERASE_TIME(`ERMINE_FLASH_ERASE_NS)) flash_chip (
    .sck(flash_clock),
    .cs_n(flash_cs_n),
    .d0(flash_data[0]),
    .d1(flash_data[1]),
    .wp_n(flash_data[2]),
    .hold_n(flash_data[3])
  );

  // the netlist keeps no crossing_fifo, and Icarus has no bind
`ifndef NETLIST
`ifdef VERILATOR
  bind crossing_fifo crossing_fifo_monitor #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) monitor (.*);
`endif
`endif

  // reset request bits, as in the top level's reset_request
  localparam int RX_A = 0;
  localparam int RX_B = 1;
  localparam int TX_A = 2;
  localparam int TX_B = 3;
  localparam int CORE = 4;
  localparam int RGMII_RX = 5;
  localparam int RGMII_TX = 6;

  int side_a_answered_mark = 0;
  int side_b_answered_mark = 0;
  int side_a_corrupted_mark = 0;
  int side_b_corrupted_mark = 0;
  logic [6:0] forced_request = '0;
  int passed = 0;
  int failed = 0;
  int tb_errors = 0;
  int unknown_errors = 0;
  string current_test = "";
  real traffic_time = 20000.0;

  // the model's log, and the commands and results of the management core
  int events_log = 0;
  bit resets_logged = 1'b0;
  int core_commands = 0;
  int core_results = 0;

  task automatic tb_error(input string message);
    tb_errors = tb_errors + 1;
    $display("%0.3f ns test %s: ERROR %s", $realtime, current_test, message);
  endtask

  function automatic int all_errors();
    return side_a.errors + side_b.errors + phy.errors + phy_mdio.errors + cpu.errors + monitor_errors + tb_errors
           + unknown_errors + flash_chip.errors;
  endfunction

  // each port is tested on its own because Icarus reports a concatenation with the pulled-up nets as unknown
  function automatic bit outputs_unknown();
    return $isunknown(result_a_clock) || $isunknown(result_a_data) || $isunknown(result_b_clock)
           || $isunknown(result_b_data) || $isunknown(rgmii_tx_clock) || $isunknown(rgmii_tx_data)
           || $isunknown(rgmii_tx_control) || $isunknown(mdio_clock) || $isunknown(mdio_data)
           || $isunknown(phy_reset_n) || $isunknown(flash_cs_n) || $isunknown(flash_data);
  endfunction

  // no unknown value on any output once the image is out of reset
  bit check_unknown = 1'b0;
  always @(result_a_clock or result_a_data or result_b_clock or result_b_data or rgmii_tx_clock
           or rgmii_tx_data or rgmii_tx_control or mdio_clock or mdio_data or phy_reset_n or flash_cs_n
           or flash_data or check_unknown)
    if (check_unknown && outputs_unknown()) begin
      unknown_errors = unknown_errors + 1;
      if (unknown_errors <= 10)
        $display("%0.3f ns ERROR unknown value on an output: result_a %b %b result_b %b %b rgmii_tx %b %b %b mdio %b %b phy_reset_n %b flash %b %b",
                 $realtime, result_a_clock, result_a_data, result_b_clock, result_b_data, rgmii_tx_clock,
                 rgmii_tx_data, rgmii_tx_control, mdio_clock, mdio_data, phy_reset_n, flash_cs_n, flash_data);
    end

  // every PLL has locked and every reset has been released well before this
  initial begin
    #8000;
    check_unknown = 1'b1;
  end

  // once the image runs, WP# is held low and HOLD# high
  always @(flash_data[2] or flash_data[3] or check_unknown)
    if (check_unknown && (flash_data[2] !== 1'b0 || flash_data[3] !== 1'b1))
      tb_error($sformatf("flash WP# %b HOLD# %b", flash_data[2], flash_data[3]));

  // the PHY reset is held for 10 ms, far longer than a test, so its counter is moved close to the end once
  // it has been seen counting with phy_reset_n low
`ifndef NETLIST
  initial begin
    #5000;
    if (phy_reset_n !== 1'b0 || dut.resets.phy_count == '0)
      tb_error("phy_reset_n not held low and counting after power-up");
    force dut.resets.phy_count = dut.resets.PHY_RESET_CYCLES - 100;
    #1;
    release dut.resets.phy_count;
  end
`endif

  // Icarus does not force a variable that has a continuous assignment, so the reset tests run in Verilator only
  task automatic request_reset(input logic [6:0] request);
`ifdef NETLIST
    tb_error("reset_request is not kept in the netlist");
`elsif __ICARUS__
    tb_error("reset_request cannot be forced in this simulator");
`else
    forced_request = request;
    force dut.reset_request = forced_request;
`endif
  endtask

  task automatic release_reset();
`ifdef NETLIST
`elsif __ICARUS__
`else
    release dut.reset_request;
`endif
  endtask

  // waiting on the switch models
  task automatic wait_running(input int side, input real limit, output bit ok, output real took);
    real start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit) begin
      #100;
      if (side == 0 && side_a.link_running() && side_a.answered > side_a_answered_mark) begin
        ok = 1'b1;
        break;
      end
      if (side == 1 && side_b.link_running() && side_b.answered > side_b_answered_mark) begin
        ok = 1'b1;
        break;
      end
    end
    took = $realtime - start;
    if (ok)
      log_event(side == 0 ? "link a up" : "link b up");
  endtask

  task automatic mark_answers();
    side_a_answered_mark = side_a.answered;
    side_b_answered_mark = side_b.answered;
  endtask

  // stop traffic, let every packet reach an outcome, then start again
  task automatic quiesce();
    side_a.traffic_enabled = 1'b0;
    side_b.traffic_enabled = 1'b0;
    #2500;
    if (side_a.unresolved() != 0)
      tb_error($sformatf("side A has %0d packets without an outcome", side_a.unresolved()));
    if (side_b.unresolved() != 0)
      tb_error($sformatf("side B has %0d packets without an outcome", side_b.unresolved()));
    side_a.traffic_enabled = 1'b1;
    side_b.traffic_enabled = 1'b1;
  endtask

  // filler frames, which the image ignores, then one request that reads SCRATCH
  task automatic send_frames(input int count);
    for (int i = 0; i < count; i++)
      phy.send_and_time($urandom_range(64, 160));
    cpu.clear();
    cpu.add_read(16'h0004);
    cpu.send_as(cpu.next_frame, 1'b0);
  endtask

  // the answer to the request, which moves the sequence on when it was accepted
  task automatic wait_probe(input real limit);
    real start;
    start = $realtime;
    while (cpu.unanswered() != 0 && $realtime - start < limit)
      #200;
    if (cpu.answer_outcome[cpu.next_frame % cpu.REQUESTS] == cpu.OUTCOME_ACCEPTED)
      cpu.next_frame = cpu.next_frame + 16'd1;
  endtask

  int errors_at_start;

  task automatic start_test(input string name);
    current_test = name;
    errors_at_start = all_errors();
    $display("%0.3f ns test %s: start", $realtime, name);
  endtask

  task automatic end_test();
    int new_errors;
    new_errors = all_errors() - errors_at_start;
    side_a.summary();
    side_b.summary();
    if (new_errors == 0) begin
      passed = passed + 1;
      $display("PASS %s", current_test);
    end else begin
      failed = failed + 1;
      $display("FAIL %s (%0d errors)", current_test, new_errors);
    end
  endtask

  // power-up training of both sides, then full-rate traffic
  task automatic power_up(input string name);
    bit ok_a, ok_b;
    real took_a, took_b;
    start_test(name);
    side_a.begin_outage();
    side_b.begin_outage();
    fork
      wait_running(0, 150000.0, ok_a, took_a);
      wait_running(1, 150000.0, ok_b, took_b);
    join
    if (!ok_a || !ok_b)
      tb_error($sformatf("link not running after power-up (A %0d, B %0d)", ok_a, ok_b));
    else
      $display("%0.3f ns links running: side A after %0.1f us, side B after %0.1f us", $realtime,
               took_a / 1000.0, took_b / 1000.0);
    if (took_a > 110000.0 || took_b > 110000.0)
      tb_error("power-up training longer than 110 us");
    #2200;
    side_a.end_outage();
    side_b.end_outage();
    log_link_state();
    resets_logged = 1'b1;
`ifdef NETLIST
    // the PHY reset lasts 10 ms and its counter is not kept in the netlist, so the management port is left out
    #(traffic_time);
`else
    wait (phy.running);
    send_frames(2);
    #(traffic_time);
    wait_probe(10000.0);
`endif
    quiesce();
    if (name != "setup" || all_errors() != errors_at_start)
      end_test();
  endtask

  // wait for a side that lost alignment to retrain within 100 us of the cause ending
  real retrain_limit = 100000.0;

  task automatic expect_retrain(input int side, input real cause_end);
    bit ok;
    real took;
    real training_end;
    real start;
    start = $realtime;
    while ((side == 0 ? side_a.training : side_b.training) == 1'b0 && $realtime - start < 10000.0)
      #20;
    if ((side == 0 ? side_a.training : side_b.training) == 1'b0)
      tb_error("the image did not report lost alignment within 10 us");
    mark_answers();
    wait_running(side, 150000.0, ok, took);
    training_end = side == 0 ? side_a.last_training_end : side_b.last_training_end;
    if (!ok)
      tb_error("side not running again");
    else if (training_end - cause_end > retrain_limit)
      tb_error($sformatf("descriptor link accepting %0.1f us after the cause ended", (training_end - cause_end) / 1000.0));
    else
      $display("%0.3f ns side %s accepting again %0.1f us after the cause ended", $realtime, side == 0 ? "A" : "B",
               (training_end - cause_end) / 1000.0);
  endtask

  // what was received whole before the cause is answered, and the rest gets the default from status slots
  task automatic check_drain(input int side, input real cause, input int status_mark, input int safeguard_mark,
                             input bit by_status);
    int not_answered;
    not_answered = side == 0 ? side_a.not_answered_between(cause - 2000.0, cause - 300.0)
                             : side_b.not_answered_between(cause - 2000.0, cause - 300.0);
    if (not_answered != 0)
      tb_error($sformatf("%0d descriptors received whole before the cause were not answered", not_answered));
    if (!by_status)
      return;
    if ((side == 0 ? side_a.status_defaults : side_b.status_defaults) == status_mark)
      tb_error("no packet was given the default tag by a status slot");
    if ((side == 0 ? side_a.safeguard_defaults : side_b.safeguard_defaults) != safeguard_mark)
      tb_error("packets released by the safeguard instead of status slots");
  endtask

  task automatic clock_drop(input string name, input logic level);
    real dropped, restored;
    int status_mark, safeguard_mark;
    start_test(name);
    side_a.stopped_level = level;
    status_mark = side_a.status_defaults;
    safeguard_mark = side_a.safeguard_defaults;
    #3000;
    side_a.begin_outage();
    // stop between two bits in the middle of a frame
    #(side_a.bit_time[(side_a.built_bits - 2 * FRAME_BITS + 17) % 512] - $realtime);
    dropped = $realtime;
    side_a.clock_enabled = 1'b0;
    #2000;
    side_a.clock_enabled = 1'b1;
    restored = $realtime;
    expect_retrain(0, restored);
    check_drain(0, dropped, status_mark, safeguard_mark, 1'b1);
    #2500;
    side_a.end_outage();
    #(traffic_time);
    quiesce();
    end_test();
  endtask

  task automatic lost_alignment(input string name, input int side);
    real cause;
    int trainings;
    int status_mark, safeguard_mark;
    start_test(name);
    #2000;
    status_mark = side == 0 ? side_a.status_defaults : side_b.status_defaults;
    safeguard_mark = side == 0 ? side_a.safeguard_defaults : side_b.safeguard_defaults;
    trainings = side == 0 ? side_a.descriptor_trainings : side_b.descriptor_trainings;
    if (side == 0)
      side_a.begin_outage();
    else
      side_b.begin_outage();
    if (name == "bit_slip")
      side_a.lane_offset[5] = side_a.lane_offset[5] + 1;
    else if (name == "crc_burst")
      side_b.corrupt_slots = 5;
    else if (name == "sync_loss")
      side_a.corrupt_syncs = 2;
    else
      side_b.next_sequence = side_b.next_sequence + 9'd200;
    cause = $realtime;
    mark_answers();
    expect_retrain(side, cause);
    if ((side == 0 ? side_a.descriptor_trainings : side_b.descriptor_trainings) != trainings + 1)
      tb_error("descriptor link did not retrain exactly once");
    // packets numbered past the jump are more than 125 after s, so only the safeguard releases them
    check_drain(side, cause, status_mark, safeguard_mark, name != "sequence_jump");
    #2500;
    if (side == 0)
      side_a.end_outage();
    else
      side_b.end_outage();
    #(traffic_time);
    quiesce();
    end_test();
  endtask

  // bad descriptor, idle and sync slots, never four in one superframe
  task automatic bad_crc();
    int errors_a, errors_b;
    start_test("bad_crc");
    errors_a = side_a.error_results;
    errors_b = side_b.error_results;
    side_a.rate_permille = 500;
    side_b.rate_permille = 500;
    #1000;
    side_a.corrupt_descriptors = 1;
    side_b.corrupt_idles = 1;
    #3000;
    side_a.corrupt_idles = 1;
    side_b.corrupt_descriptors = 1;
    #3000;
    side_a.corrupt_syncs = 1;
    side_b.corrupt_syncs = 1;
    #3000;
    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    side_a.corrupt_slots = 3;
    #3000;
    // a lone descriptor on a quiet side
    side_b.rate_permille = 0;
    #3000;
    side_b.rate_permille = 1000;
    side_b.corrupt_descriptors = 1;
    #20;
    side_b.rate_permille = 0;
    #3000;
    side_b.rate_permille = 952;
    #5000;
    quiesce();
    if (side_a.error_results - errors_a != side_a.corrupted_total - side_a_corrupted_mark)
      tb_error($sformatf("side A: %0d error results for %0d corrupted descriptors", side_a.error_results - errors_a,
                         side_a.corrupted_total - side_a_corrupted_mark));
    if (side_b.error_results - errors_b != side_b.corrupted_total - side_b_corrupted_mark)
      tb_error($sformatf("side B: %0d error results for %0d corrupted descriptors", side_b.error_results - errors_b,
                         side_b.corrupted_total - side_b_corrupted_mark));
    if (side_a.corrupted_total == side_a_corrupted_mark || side_b.corrupted_total == side_b_corrupted_mark)
      tb_error("no descriptor was corrupted");
    end_test();
  endtask


  // the switch model must first see the reset: result training after a transmit reset, status slots after a
  // core reset on both sides
  task automatic wait_disturbed(input int which);
    real start;
    bit seen;
    start = $realtime;
    seen = 1'b0;
    while (!seen && $realtime - start < 5000.0) begin
      #10;
      if (which == TX_A)
        seen = side_a.image_result_training || !side_a.result_aligned;
      else if (which == TX_B)
        seen = side_b.image_result_training || !side_b.result_aligned;
      else
        seen = side_a.in_status_period && side_b.in_status_period;
    end
    if (!seen)
      tb_error("the switch model saw no effect of the reset within 5 us");
    mark_answers();
  endtask

  // a domain reset alone, in mid-traffic
  task automatic domain_reset(input string name, input int which, input real length);
    real released, requested, limit;
    int outcome, results;
    bit ok;
    real took;
    int alignments;
    int status_a, status_b, safeguard_a, safeguard_b, slots_a, slots_b;
    start_test(name);
    #2000;
    status_a = side_a.status_defaults;
    status_b = side_b.status_defaults;
    safeguard_a = side_a.safeguard_defaults;
    safeguard_b = side_b.safeguard_defaults;
    slots_a = side_a.status_slots;
    slots_b = side_b.status_slots;
    alignments = which == TX_A ? side_a.result_alignments : side_b.result_alignments;
    if (which == RX_A || which == TX_A || which == CORE)
      side_a.begin_outage();
    if (which == RX_B || which == TX_B || which == CORE)
      side_b.begin_outage();
    if (which == TX_A)
      side_a.realign_on_training = 1'b1;
    if (which == CORE) begin
      side_a.rate_permille = 1000;
      side_b.rate_permille = 1000;
    end
    if (which == RGMII_RX || which == RGMII_TX) begin
      phy.loss_start = $realtime - 2000.0;
      phy.loss_end = 1.0e18;
      fork
        if (which == RGMII_RX)
          phy.send_and_time(64);
        else
          send_frames(6);
      join_none
      #300;
    end

    // a batch that the core reset cuts off in the full image, once a few of its commands have their results
    if (which == CORE) begin
      cpu.clear();
      for (int i = 0; i < 48; i++)
        cpu.add_prefix_insert(6'd32, 32'h0a00_0000 + 32'(i << 8), 16'h2000 + 16'(i));
      results = core_results;
      cpu.send_as(cpu.next_frame, 1'b0);
      limit = $realtime + 20000.0;
      while (core_results < results + 4 && $realtime < limit)
        #20;
      if (core_results < results + 4 || core_results >= results + 48)
        tb_error($sformatf("%0d of 48 commands of the batch done when the core reset came", core_results - results));
    end
    mark_answers();
    requested = $realtime;
    request_reset(7'(1 << which));
    #(length);
    release_reset();
    released = $realtime;

    // a frame whose first byte is on the pins in the first receive cycle after the reset; the full image
    // expects frame 0 after it
    if (which == RGMII_RX) begin
      wait (dut.rgmii_rx_reset == 1'b0);
      phy.loss_end = $realtime;
      if (phy.line_byte.size() != 0)
        tb_error("receive line still busy when the RGMII receive reset ended");
      cpu.next_frame = '0;
      send_frames(0);
      phy.send_and_time(64);
      cpu.wait_answer(16'd0, outcome);
      if (outcome != cpu.OUTCOME_ACCEPTED)
        tb_error($sformatf("frame 0 sent in the first cycle after the receive reset answered with outcome %0d",
                           outcome));
      else
        cpu.next_frame = 16'd1;
    end
    if (which == RGMII_TX) begin
      phy.loss_end = $realtime + 500.0;
      cpu.forgive_before($realtime + 500.0);
    end
    if (which == CORE)
      cpu.forgive_before($realtime);
    if (which == CORE) begin
      side_a.rate_permille = 952;
      side_b.rate_permille = 952;
    end

    case (which)
      RX_A: expect_retrain(0, released);
      RX_B: expect_retrain(1, released);
      TX_A, TX_B, CORE: begin
        wait_disturbed(which);
        wait_running(which == TX_B ? 1 : 0, 150000.0, ok, took);
        if (!ok)
          tb_error($sformatf("side %s not running after the reset", which == TX_B ? "B" : "A"));
        if (which == CORE) begin
          wait_running(1, 150000.0, ok, took);
          if (!ok)
            tb_error("side B not running after the reset");
        end
      end
      default: ;
    endcase
    if (which == TX_A && side_a.result_alignments != alignments + 1)
      tb_error("switch result receiver did not re-align exactly once");
    if (which == RX_A)
      check_drain(0, requested, status_a, safeguard_a, 1'b1);
    if (which == RX_B)
      check_drain(1, requested, status_b, safeguard_b, 1'b1);
    if ((which == TX_A && side_a.status_slots != slots_a) || (which == TX_B && side_b.status_slots != slots_b))
      tb_error("status slots after a transmit reset, which leaves the descriptor link accepting");
    if (which == CORE && (side_a.status_slots == slots_a || side_b.status_slots == slots_b))
      tb_error("no status slots during the core reset");
    if (which == CORE)
      repeat_after_core_reset();
    if (which == RGMII_RX || which == RGMII_TX)
      if (side_a.status_slots != slots_a || side_b.status_slots != slots_b)
        tb_error("status slots during an RGMII reset");
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    side_a.realign_on_training = 1'b0;
    send_frames(2);
    #(traffic_time);
    wait_probe(10000.0);
    quiesce();
    end_test();
  endtask

  // The batch cut off by the core reset was counted as accepted and lost its answer. Its repeat is answered
  // as discarded, and the expected sequence has moved past it.
  task automatic repeat_after_core_reset();
    int outcome;
    cpu.send_as(cpu.next_frame, 1'b0);
    cpu.wait_answer(cpu.next_frame, outcome);
    if (outcome != cpu.OUTCOME_DISCARDED)
      tb_error($sformatf("repeat of the batch that the core reset cut off answered with outcome %0d", outcome));
    cpu.next_frame = cpu.next_frame + 16'd1;
  endtask

  // core reset with a full lane: status slots carry the last result sent and the core running flag is low
  task automatic core_in_flight();
    bit ok;
    real took;
    bit saw_core_stopped;
    start_test("core_in_flight");
    side_a.rate_permille = 1000;
    side_b.rate_permille = 1000;
    #3000;
    side_a.begin_outage();
    side_b.begin_outage();
    mark_answers();
    request_reset(7'(1 << CORE));
    saw_core_stopped = 1'b0;
    fork
      begin
        #1500;
        release_reset();
      end
      begin
        #600;
        repeat (40) begin
          #50;
          if (side_a.in_status_period && !side_a.image_core_running)
            saw_core_stopped = 1'b1;
        end
      end
    join
    wait_running(0, 150000.0, ok, took);
    if (!ok)
      tb_error("side A not running after the core reset");
    wait_running(1, 150000.0, ok, took);
    if (!ok)
      tb_error("side B not running after the core reset");
    if (!saw_core_stopped)
      tb_error("no status slot with the core running flag at 0 during the core reset");
    if (side_a.status_checked == 0 || side_b.status_checked == 0)
      tb_error("no status slot was compared with the last result sent");
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    side_a.rate_permille = 952;
    side_b.rate_permille = 952;
    #(traffic_time);
    quiesce();
    end_test();
  endtask

  // the model's log: frames on the RGMII pins, every command with its status, lookups and results while
  // tables are loaded, and the events that a test causes

  task automatic log_event(input string text);
    if (events_log != 0)
      $fdisplay(events_log, "%s", text);
  endtask

  // The model finds the lookup of a record by its 9-bit sequence, so the switch models hold back lookups
  // while a lane would have 512 logged since the last line with a record
  function automatic void record_logged();
    side_a.since_hole = 0;
    side_b.since_hole = 0;
  endfunction

  // Lookups and gaps as the lanes issue them, so that the log holds exactly what the lookup core saw. A lane
  // whose lookups have never been logged is not replayed by the model, so its records read as nothing
  // issued.
  int lane_log = 0;
  int lanes_logged [2] = '{0, 0};

  function automatic string record_text(input int lane, input logic issued, input logic [8:0] last_sequence);
    if (!issued || lanes_logged[lane] == 0)
      return "-";
    return $sformatf("%0h", last_sequence);
  endfunction

`ifndef NETLIST
  always @(posedge dut.core_clock)
    if (lane_log != 0 && dut.core_reset !== 1'b1 && dut.core.accept)
      for (int l = 0; l < 2; l++)
        if (dut.core.issue_valid[l]) begin
          if (dut.core.issue_kind[l] == lookup_pkg::ISSUE_LOOKUP) begin
            $fdisplay(lane_log, "lookup %0d %h", l, descriptor_slot(dut.core.issue_descriptor[l],
                                                                   dut.core.issue_sequence[l]));
            lanes_logged[l]++;
          end else if (dut.core.issue_kind[l] == lookup_pkg::ISSUE_ERROR) begin
            $fdisplay(lane_log, "gap %0d %h", l, dut.core.issue_sequence[l]);
            lanes_logged[l]++;
          end
        end
`endif

  // Every cycle of a hash row fill has a line with the record of the lookups whose cycle 1 falls in it or
  // earlier. The lines wait until the write's own line is logged, which may come after the fill.
  localparam int FILL_CYCLES = 17;
  int    fill_cycle = 0;
  string fill_record [$];
  string fill_lines [$];
  int    hash_writes_logged = 0;
  int    fills_logged = 0;

  task automatic log_fills();
    while (fill_lines.size() != 0 && fills_logged < hash_writes_logged) begin
      log_event(fill_lines.pop_front());
      fills_logged++;
      record_logged();
    end
  endtask

  // Commands into the core and their results, in command order. A command that the update engine carries
  // out has its engine status before its result, and the management core runs its own commands only once
  // every earlier one has its status, so the results pair with the commands in order.
`ifndef NETLIST
  logic [95:0] core_raw [$];
  logic [7:0]  engine_code [$];
  logic [2:0]  engine_holes [$];
  bit          engine_write_hole [$];
  string       engine_records [$];
  bit          local_logged = 1'b0;
  logic [7:0]  local_status;
  logic [31:0] local_data;

  // the latest results, with the holes of their engine status, for a test that waits on one command
  logic [95:0] done_raw [$];
  real         done_time [$];
  int          done_holes [$];

  function automatic void record_done(input logic [95:0] raw, input int holes);
    done_raw.push_back(raw);
    done_time.push_back($realtime);
    done_holes.push_back(holes);
    if (done_raw.size() > 256) begin
      void'(done_raw.pop_front());
      void'(done_time.pop_front());
      void'(done_holes.pop_front());
    end
  endfunction

  function automatic string raw_text(input logic [95:0] command);
    return $sformatf("raw %024h", command);
  endfunction

  function automatic bit flash_opcode(input logic [7:0] opcode);
    return opcode >= 8'h0b && opcode <= 8'h11;
  endfunction

  // FLASH_STATUS as the model follows it, from power-up on and through core resets
  logic [31:0] flash_word_logged = 'x;
  int          flash_status_lines = 0;

  task automatic log_flash_status();
    if (!$isunknown(dut.flash.status_word) && dut.flash.status_word !== flash_word_logged) begin
      flash_word_logged = dut.flash.status_word;
      flash_status_lines++;
      // planted: the end of the first operation after the power-up check logged with a count one higher
      if (plant("flash_status_logged") && flash_word_logged[0] == 1'b0 && flash_word_logged[15:8] == 8'd1
          && flash_word_logged[3:1] != 3'd1)
        log_event($sformatf("flash status %08h", flash_word_logged + 32'h100));
      else
        log_event($sformatf("flash status %08h", flash_word_logged));
    end
  endtask

  always @(posedge dut.core_clock) begin
    logic [95:0] raw, head;
    string record_a, record_b;
    bit flash_answer;

    // A register read of FLASH_STATUS returns the word of the cycle before this edge, which a change logged
    // ahead of the read's line shows. A flash command is answered from the word before it changes, so a
    // change that comes with the answer is logged after it.
    head = core_raw.size() != 0 ? core_raw[0] : '0;
    flash_answer = dut.core_reset !== 1'b1 && dut.core.management.read_pending && core_raw.size() != 0
                   && engine_code.size() == 0 && flash_opcode(head[95:88]);
    if (!flash_answer)
      log_flash_status();

    if (dut.core_reset === 1'b1) begin
      side_a.default_tag = 16'h0;
      side_b.default_tag = 16'h0;
      cpu.report_seen = 1'b0;
      core_raw.delete();
      engine_code.delete();
      engine_holes.delete();
      engine_write_hole.delete();
      engine_records.delete();
      local_logged = 1'b0;
    end else begin
      if (dut.core.management_result_valid) begin
        core_results++;
        if (core_raw.size() == 0)
          tb_error("a management result without a command");
        else begin
          raw = core_raw.pop_front();
          record_done(raw, engine_code.size() != 0 ? int'(engine_holes[0]) : 0);
          if (engine_code.size() != 0) begin
            if (engine_write_hole[0]) begin
              log_event({"hole ", engine_records[0], " ", raw_text(raw)});
              record_logged();
            end else if (raw[95:88] == 8'h09 && engine_holes[0] != 3'd0) begin
              log_event({"plan ", engine_records[0], " ", raw_text(raw)});
              record_logged();
            end else
              log_event({"command ", raw_text(raw)});
            log_event($sformatf("status %0d %0d %0d %08h", dut.core.management_result.status, engine_holes[0],
                                engine_write_hole[0], dut.core.management_result.data));
            if (raw[95:72] >= 24'h07_1000 && raw[95:72] < 24'h07_10f0 && dut.core.management_result.status == 8'd0) begin
              hash_writes_logged++;
              log_fills();
            end
            if (dut.core.management_result.status != engine_code[0])
              tb_error($sformatf("result status %0d for engine status %0d of %h", dut.core.management_result.status,
                                 engine_code[0], raw));
            void'(engine_code.pop_front());
            void'(engine_holes.pop_front());
            void'(engine_write_hole.pop_front());
            void'(engine_records.pop_front());
          end else if (local_logged) begin
            local_logged = 1'b0;
            if (dut.core.management_result.status != local_status || dut.core.management_result.data != local_data)
              tb_error($sformatf("register result %0d %08h, taken as %0d %08h", dut.core.management_result.status,
                                 dut.core.management_result.data, local_status, local_data));
          end else begin
            log_event({"command ", raw_text(raw)});
            log_event($sformatf("status %0d 0 0 %08h", dut.core.management_result.status,
                                dut.core.management_result.data));
          end
          if (raw[95:72] == 24'h07_0008 && dut.core.management_result.status == 8'd0) begin
            side_a.default_tag = raw[55:40];
            side_b.default_tag = raw[55:40];
          end
        end
      end

      // a register command's value is taken in the cycle after it runs, a cycle before its result, so it is
      // logged then, in order with the aging decisions of those cycles
      if (dut.core.management.read_pending && core_raw.size() != 0 && engine_code.size() == 0) begin
        if (flash_answer) begin
          local_status = 8'(dut.flash.answer_status);
          local_data = dut.flash.answer_data;
        end else begin
          local_status = dut.core.management.read_write ? (dut.core.management.read_refused ? 8'd3 : 8'd0)
                                                        : (dut.core.management.read_known ? 8'd0 : 8'd3);
          local_data = !dut.core.management.read_write && dut.core.management.read_known
                       ? dut.core.management.read_value : 32'd0;
        end
        local_logged = 1'b1;
        log_event({"command ", raw_text(core_raw[0])});
        // planted: a FLASH_RESULT read logged with another CRC than the one read
        if (plant("flash_result_logged") && head[95:72] == 24'h08_0504)
          log_event($sformatf("status %0d 0 0 %08h", local_status, local_data ^ 32'h1));
        else
          log_event($sformatf("status %0d 0 0 %08h", local_status, local_data));
      end

      // a status is paired with its result a cycle or more later, so it is queued after the result is taken
      if (dut.core.status_valid) begin
        record_a = record_text(0, dut.core.status.issued[0], dut.core.status.last_sequence[0]);
        record_b = record_text(1, dut.core.status.issued[1], dut.core.status.last_sequence[1]);
        engine_code.push_back(8'(dut.core.status.code));
        engine_holes.push_back(dut.core.status.holes);
        engine_write_hole.push_back(dut.core.status.write_hole);
        engine_records.push_back({record_a, " ", record_b});
      end
      if (dut.core.management_command_valid && dut.core.management_command_ready) begin
        core_raw.push_back(dut.core.management_command);
        core_commands++;
      end
    end
    if (flash_answer)
      log_flash_status();
  end
`endif

  // scrubber and aging events of the update engine, each with the record of its own hole
`ifndef NETLIST
  string scrub_record [$];
  int    scrub_reads = 0;
  real   scrub_times [$];
  logic [59:0] aged_keys [$];
  int    aging_deletes = 0;
  int    aging_cancelled = 0;
  int    write_backs = 0;
  int    scrub_holes = 0;
  int    scrub_reads_of [4] = '{0, 0, 0, 0};
  string table_names [4] = '{"vlan", "mac", "trie", "record"};

  // the word of the latest scrub read, in the ECC_ADDRESS format of its table
  logic [1:0]  scrub_table = '0;
  logic [15:0] scrub_address = '0;
  int          scrub_status_seen = 0;
  logic [21:0] scrub_hole_word = '0;
  bit          prefix_aging_raised = 1'b0;
  bit          prefix_aging_taken = 1'b0;
  logic [37:0] prefix_aging_key = '0;

  function automatic string engine_record(input logic [1:0] issued, input logic [1:0][8:0] last_sequence);
    return {record_text(0, issued[0], last_sequence[0]), " ", record_text(1, issued[1], last_sequence[1])};
  endfunction

  function automatic logic [15:0] scrub_word_address(input logic [21:0] word);
    case (word[21:20])
      2'd0: return 16'(word[11:0]);
      2'd1: return 16'(word[13:0]);
      2'd2: return 16'({word[19:14], word[9:0]});
      default: return 16'(word[9:0]);
    endcase
  endfunction

  // A prefix aging delete that the engine cancels has no event of its own, so it is logged as cancelled when
  // the next scrub hole shows that the engine is empty again
  always @(posedge dut.core_clock) begin
    string record;
    if (dut.core_reset === 1'b1) begin
      scrub_record.delete();
      prefix_aging_raised = 1'b0;
      prefix_aging_taken = 1'b0;
    end else begin
      record = engine_record(dut.core.updates.issued, dut.core.updates.last_sequence);
      if (dut.core.updates.hole && dut.core.updates.hole_kind == update_pkg::HOLE_SCRUB) begin
        scrub_holes++;
        scrub_hole_word = dut.core.updates.scrub_target;
        scrub_record.push_back(record);
        if (prefix_aging_raised) begin
          aging_cancelled++;
          log_event($sformatf("aging %s prefix %08h %0h 0", record, prefix_aging_key[31:0], prefix_aging_key[37:32]));
          prefix_aging_raised = 1'b0;
        end
      end
      if (prefix_aging_raised && !prefix_aging_taken) begin
        prefix_aging_key = {dut.core.updates.raised_command.vlan[5:0], dut.core.updates.raised_command.mac[31:0]};
        prefix_aging_taken = 1'b1;
      end
      if (dut.core.updates.scrub_return) begin
        scrub_reads++;
        scrub_times.push_back($realtime);
        scrub_table = dut.core.updates.scrub_word_address[21:20];
        scrub_address = scrub_word_address(dut.core.updates.scrub_word_address);
        scrub_reads_of[scrub_table]++;
        scrub_status_seen = int'(dut.core.updates.scrub_status);
        if (scrub_record.size() == 0)
          tb_error("a scrub read returned without its scrub hole");
        else begin
          // a record's counts come from the hole's prefix counter read, a slot's from the planner
          if (scrub_table == 2'd3)
            log_event($sformatf("scrub %s record %0h %0d %0h %0h", scrub_record.pop_front(), scrub_address,
                                dut.core.updates.scrub_status, dut.core.updates.hole_prefix_count_read[0],
                                dut.core.updates.hole_prefix_count_read[1]));
          else
            log_event($sformatf("scrub %s %s %0h %0d %0h %0h", scrub_record.pop_front(), table_names[scrub_table],
                                scrub_address, dut.core.updates.scrub_status, dut.core.updates.scrub_count[0],
                                dut.core.updates.scrub_count[1]));
          record_logged();
        end
        prefix_aging_raised = scrub_table == 2'd3 && dut.core.updates.scrub_aging;
        prefix_aging_taken = 1'b0;
      end
      if (dut.core.updates.aging_decided && scrub_table == 2'd1) begin
        if (dut.core.updates.mac_valid[0]) begin
          aging_deletes++;
          aged_keys.push_back({dut.core.updates.head.vlan, dut.core.updates.head.mac});
        end
        else
          aging_cancelled++;
        log_event($sformatf("aging %s %0h %0h %0d", engine_record(dut.core.updates.plan_issued,
                            dut.core.updates.plan_last_sequence), dut.core.updates.head.vlan, dut.core.updates.head.mac,
                            dut.core.updates.mac_valid[0]));
        record_logged();
      end
      if (dut.core.updates.aging_write_hole) begin
        if (scrub_table == 2'd3) begin
          aging_deletes++;
          // the trie planner keeps no record of the planning hole, so the write hole's stands for it
          log_event($sformatf("aging %s prefix %08h %0h 1", record, dut.core.updates.aging_key[31:0],
                              dut.core.updates.aging_key[53:48]));
          log_event($sformatf("hole %s prefix_aging_delete %08h %0h", record, dut.core.updates.aging_key[31:0],
                              dut.core.updates.aging_key[53:48]));
          prefix_aging_raised = 1'b0;
        end else
          log_event($sformatf("hole %s aging_delete %0h %0h", record, dut.core.updates.aging_key[59:48],
                              dut.core.updates.aging_key[47:0]));
        record_logged();
      end
      if (dut.core.updates.write_back_decided && scrub_table == 2'd1) begin
        write_backs = write_backs + dut.core.updates.mac_valid[0];
        log_event($sformatf("write_back mac %0h %0d", scrub_address, dut.core.updates.mac_valid[0]));
      end
      if (dut.core.updates.write_back_write_hole) begin
        if (scrub_table != 2'd1) begin
          write_backs++;
          log_event($sformatf("write_back %s %0h 1", table_names[scrub_table], scrub_address));
        end
        log_event($sformatf("hole %s write_back %s %0h", record, table_names[scrub_table], scrub_address));
        record_logged();
      end
    end
  end
`endif

`ifndef NETLIST
  always @(posedge dut.core_clock) begin
    string lines;
    if (dut.core_reset === 1'b1) begin
      fill_cycle = 0;
      fill_record.delete();
      fill_lines.delete();
      hash_writes_logged = 0;
      fills_logged = 0;
    end else begin
      if (fill_cycle > 0) begin
        if (dut.core.updates.hash_filling !== 1'b1)
          tb_error($sformatf("hash fill ended in its cycle %0d", fill_cycle));
        fill_record.push_back(engine_record(dut.core.issued, dut.core.last_sequence));
        if (fill_cycle == FILL_CYCLES) begin
          lines = "";
          for (int j = 0; j < FILL_CYCLES; j++) begin
            // planted: records one cycle late, or every lookup of the fill placed after it
            int taken;
            taken = plant("fill_ignored") ? 0 : plant("fill_late") && j < FILL_CYCLES - 1 ? j + 1 : j;
            lines = {lines, j == 0 ? "" : "\n", $sformatf("fill %0d %s", j + 1, fill_record[taken])};
          end
          fill_lines.push_back(lines);
          fill_record.delete();
          fill_cycle = 0;
          log_fills();
        end else
          fill_cycle++;
      end
      if (dut.core.hash_write === 1'b1)
        fill_cycle = 1;
    end
  end
`endif

  // LINK_STATE of both sides running: aligned, accepting, peer aligned and clock present
  task automatic log_link_state();
    log_event("link a state f");
    log_event("link b state f");
  endtask

  // Each domain reset as the model sees it, whatever its source, once the power-up is over. A receive reset
  // also follows every link loss.
  task automatic log_reset(input int which);
    string names [7] = '{"rx_a", "rx_b", "tx_a", "tx_b", "core", "rgmii_rx", "rgmii_tx"};
    if (resets_logged)
      log_event({"reset ", names[which]});
  endtask

`ifndef NETLIST
  always @(posedge dut.receive_reset_request[0]) log_reset(RX_A);
  always @(posedge dut.receive_reset_request[1]) log_reset(RX_B);
  always @(posedge dut.transmit_a_reset) log_reset(TX_A);
  always @(posedge dut.transmit_b_reset) log_reset(TX_B);
  always @(posedge dut.core_reset) log_reset(CORE);
  always @(posedge dut.rgmii_rx_reset) log_reset(RGMII_RX);
  always @(posedge dut.rgmii_tx_reset) log_reset(RGMII_TX);

  // Link margin captures in the receive domain, as training reaches aligned and as a sweep ends without an eye
  // on every lane, and each side's hold of the valid bit in the core domain, while its receive reset is requested
  // or its clock manager holds it. They are logged from power-up on.
  localparam int TRAIN_CENTRE = 5;
  logic [1:0] margin_aligned = '0;
  logic [1:0] margin_held = '0;

  always @(posedge dut.side_a.receive_clock) begin
    if (dut.side_a.receiver.counter_reset === 1'b0) begin
      if (dut.side_a.receiver.aligned && !margin_aligned[0])
        log_event("margin a aligned");
      if (dut.side_a.receiver.receiver.train_state == TRAIN_CENTRE && dut.side_a.receiver.receiver.train_timer == '0
          && !dut.side_a.receiver.receiver.all_eyes)
        log_event("margin a failed");
    end
    margin_aligned[0] = dut.side_a.receiver.aligned;
  end

  always @(posedge dut.side_b.receive_clock) begin
    if (dut.side_b.receiver.counter_reset === 1'b0) begin
      // planted: side B's captures after power-up left out of the log
      if (dut.side_b.receiver.aligned && !margin_aligned[1] && !(plant("margin_capture_unlogged") && resets_logged))
        log_event("margin b aligned");
      if (dut.side_b.receiver.receiver.train_state == TRAIN_CENTRE && dut.side_b.receiver.receiver.train_timer == '0
          && !dut.side_b.receiver.receiver.all_eyes)
        log_event("margin b failed");
    end
    margin_aligned[1] = dut.side_b.receiver.aligned;
  end

  always @(posedge dut.core_clock) begin
    logic [1:0] held;
    held = {dut.side_b.receive_reset_request || dut.side_b.receive_hold,
            dut.side_a.receive_reset_request || dut.side_a.receive_hold};
    if (held[0] !== margin_held[0])
      log_event(held[0] ? "margin a hold" : "margin a run");
    if (held[1] !== margin_held[1])
      log_event(held[1] ? "margin b hold" : "margin b run");
    margin_held = held;
  end
`endif

  // table storm: commands arrive in management frames on the RGMII pins while both sides send lookups at full
  // rate, and every descriptor, result and command outcome goes to a log that the model's checker replays
  localparam int FIFO_COMMANDS = 64;
  localparam int FRAME_GOOD = 0;
  localparam int FRAME_BAD_FCS = 1;
  localparam int FRAME_OUT_OF_ORDER = 2;
  localparam int FRAME_REPEAT = 3;
  localparam int FRAME_FLUSH = 4;
  localparam int FRAME_AFTER = 5;
  localparam int FRAME_QUIET = 6;
  localparam int FRAME_DOWN = 7;
  localparam int FRAME_RESTORE = 8;
  localparam int LOOKUP_BUDGET = 450;
  localparam int RATED_PERMILLE = 952;
  // The rated share gives 62.47 Mpps a side, just under the 62.5 Mpps that the storm check requires of a
  // churn phase, so the churn beside a flash update offers 63 Mpps. That is still far enough below a full
  // link that no result backlog builds up over its milliseconds.
  localparam int FLASH_LOAD_PERMILLE = 960;

  string       storm_phases [$];
  int          frame_size [$];
  real         frame_start [$];
  int          frame_kind [$];
  int          frame_phase [$];
  int          frame_first [$];
  logic [95:0] command_wire [$];
  string       command_text [$];
  int          expected_index [$];
  int          expected_phase [$];
  descriptor_t storm_pool [$];

  function automatic string trimmed(input string text);
    int first, last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t"))
      first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
      last--;
    if (last < first)
      return "";
    return text.substr(first, last);
  endfunction

  // frames that the receiver must take, whose commands reach the core
  function automatic bit frame_accepted(input int kind);
    return kind == FRAME_GOOD || kind == FRAME_QUIET || kind == FRAME_DOWN || kind == FRAME_RESTORE;
  endfunction

  task automatic read_storm(input string path, output bit ok);
    int file, fields, size, kind;
    real start;
    string token, rest;
    logic [95:0] wire_bits;
    logic [81:0] word, mask;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%s", token) == 1) begin
      if (token == "phase") begin
        fields = $fscanf(file, "%s", token);
        storm_phases.push_back(token);
      end else if (token == "frame") begin
        fields = $fscanf(file, "%d %f %d", size, start, kind);
        if (fields != 3 || storm_phases.size() == 0 || size < 1 || size > FIFO_COMMANDS) begin
          tb_error($sformatf("%s: unreadable frame line", path));
          $fclose(file);
          return;
        end
        frame_size.push_back(size);
        frame_start.push_back(start);
        frame_kind.push_back(kind);
        frame_phase.push_back(storm_phases.size() - 1);
        frame_first.push_back(command_wire.size());
      end else if (token == "c") begin
        fields = $fscanf(file, "%h %h %h", wire_bits, word, mask);
        void'($fgets(rest, file));
        if (fields != 3 || frame_size.size() == 0 || trimmed(rest) == "") begin
          tb_error($sformatf("%s: unreadable command line", path));
          $fclose(file);
          return;
        end
        if (frame_accepted(frame_kind[frame_kind.size() - 1])) begin
          expected_index.push_back(command_wire.size());
          expected_phase.push_back(storm_phases.size() - 1);
        end
        command_wire.push_back(wire_bits);
        command_text.push_back(trimmed(rest));
      end else if (token.len() > 0 && token[0] == "#") begin
        void'($fgets(rest, file));
      end else begin
        tb_error($sformatf("%s: unknown line starting with %s", path, token));
        $fclose(file);
        return;
      end
    end
    $fclose(file);
    foreach (frame_size[f])
      if (frame_first[f] + frame_size[f] > command_wire.size()) begin
        tb_error($sformatf("%s: frame %0d lists fewer commands than its size", path, f));
        return;
      end
    ok = expected_index.size() > 0;
    if (!ok)
      tb_error($sformatf("%s: no command to send", path));
  endtask

  int storm_pool_side [$];

  function automatic int words(input string line);
    int count;
    bit in_word;
    count = 0;
    in_word = 1'b0;
    for (int i = 0; i < line.len(); i++)
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r")
        in_word = 1'b0;
      else if (!in_word) begin
        in_word = 1'b1;
        count++;
      end
    return count;
  endfunction

  task automatic read_pool(input string path, output bit ok);
    int file, fields, side;
    string line;
    logic [31:0] port, vlan, ipv4;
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
      // an optional fifth field names the one side that looks the entry up
      side = -1;
      if (words(line) == 5)
        fields = $sscanf(line, "%h %h %h %h %d", port, vlan, mac, ipv4, side);
      else
        fields = $sscanf(line, "%h %h %h %h", port, vlan, mac, ipv4);
      if (fields != words(line) || fields < 4 || fields > 5 || side < -1 || side > 1) begin
        tb_error($sformatf("%s: unreadable line %s", path, trimmed(line)));
        $fclose(file);
        return;
      end
      storm_pool.push_back({port[5:0], vlan[11:0], mac[47:0], ipv4});
      storm_pool_side.push_back(fields == 5 ? side : -1);
    end
    $fclose(file);
    ok = storm_pool.size() > 0;
    if (!ok)
      tb_error($sformatf("%s: no descriptor", path));
  endtask

  // core-domain record of every command: entry into the fifo, intake, write hole or completion
  bit          storm_active = 1'b0;
  longint      core_cycle = 0;
  int          storm_log = 0;
  int          storm_timing = 0;
  int          storm_entered = 0;
  int          storm_taken = 0;
  int          storm_statuses = 0;
  int          storm_write_holes = 0;
  longint      entry_cycle [$];
  longint      intake_cycle [$];
  int          entry_ahead [$];
  int          storm_codes [8];
  int          core_statuses = 0;
  int          core_codes [$];
  logic [15:0] storm_number = '0;
  int          storm_phase = 0;

  // the side of a link outage as the switch model sees it, and the core result count at which the frame
  // that restores the aging period is done
  real         down_seen = -1.0;
  real         up_seen = -1.0;
  int          restore_target = -1;
  int          commands_mark = 0;
  int          results_mark = 0;

`ifdef NETLIST
  task automatic storm(input string name);
    start_test(name);
    tb_error("the storm needs the RTL hierarchy");
    end_test();
  endtask
`else
  // the timing of each command that the update engine answers; the monitor logs its outcome
  task automatic storm_status();
    int index;
    longint done;
    index = storm_statuses;
    if (index >= intake_cycle.size()) begin
      tb_error($sformatf("status %0d before its command left the fifo", index));
      storm_statuses++;
      return;
    end
    if (dut.core.status.write_hole) begin
      done = core_cycle - 1;
      storm_write_holes++;
    end else
      done = core_cycle;
    if (storm_timing != 0)
      $fdisplay(storm_timing, "t %0d %0d %0d %0d %0d %0d %0d", index, entry_cycle[index], intake_cycle[index], done,
                dut.core.status.write_hole, entry_ahead[index], storm_phase);
    storm_codes[dut.core.status.code]++;
    storm_statuses++;
  endtask

  always @(posedge dut.core_clock) begin
    if (storm_active) begin
      if (dut.core.command_valid && dut.core.command_ready) begin
        if (storm_entered >= expected_index.size())
          tb_error("a command entered the fifo that no accepted frame carried");
        entry_cycle.push_back(core_cycle);
        entry_ahead.push_back(storm_entered - storm_statuses);
        storm_entered++;
      end
      // an intake with the fifo empty takes the scrubber's own command, which has no status
      if (dut.core.updates.intake && !dut.core.updates.fifo_empty) begin
        intake_cycle.push_back(core_cycle);
        storm_taken++;
      end
      if (dut.core.status_valid)
        storm_status();
    end
    if (dut.core.status_valid) begin
      core_statuses++;
      core_codes.push_back(int'(dut.core.status.code));
    end
    core_cycle = core_cycle + 1;
  end

  task automatic send_request(input int f, input logic [15:0] number);
    cpu.clear();
    for (int i = 0; i < frame_size[f]; i++)
      cpu.add(command_wire[frame_first[f] + i]);
    cpu.send_as(number, frame_kind[f] == FRAME_BAD_FCS);
  endtask

  int storm_rejections = 0;

  // the cpu side: frames in file order, each good one resent until the receiver takes it (go-back-N)
  // commands that left the receive queue and commands that have their outcome, some of which never reach
  // the update engine
  function automatic int commands_taken();
    return core_commands - commands_mark;
  endfunction

  function automatic int commands_done();
    return core_results - results_mark;
  endfunction

  // Commands of the frames taken since the phases began, the storm's own and the flash update's, which
  // share the frame sequence. One frame is on its way at a time: a sender holds frame_sending from the frame
  // it builds until the receiver has taken it.
  int accepted_commands = 0;
  bit frame_sending = 1'b0;

  // A flash update beside the churn: steps of the plan, each with its flash address and the bytes or CRC
  // that it expects, and the counts of its frames
  string       flash_steps [$];
  logic [23:0] flash_address [$];
  logic [23:0] flash_length [$];
  logic [255:0][7:0] flash_data_of [$];
  logic [31:0] flash_crc_of [$];
  bit          flash_done = 1'b0;
  real         flash_end = 0.0;
  int          flash_commands = 0;
  int          flash_frames = 0;

  // A churn beside a flash update is made long enough for the slowest update, and its timed frames stop
  // this long after the update ends.
  localparam real CHURN_AFTER_FLASH = 100000.0;
  int          churn_skipped = 0;
  int          flash_polls = 0;
  int          flash_busy_resends = 0;

  task automatic take_sender();
    while (frame_sending)
      #8;
    frame_sending = 1'b1;
  endtask

  task automatic storm_frames(input string only_phase);
    int tries;
    int outcome;
    real phase_begin, limit, last_timed;
    bit taken;
    accepted_commands = 0;
    foreach (storm_phases[p]) begin
      if (storm_phases[p] == "reset" || (only_phase != "" && storm_phases[p] != only_phase))
        continue;
      // The load runs at the rated 62.5 Mpps a side and the later phases with every slot full. A full link
      // returns results no faster than the image's own clock allows, so against a switch clock up to 180 ppm
      // fast the result backlog grows by about 12 results a millisecond and passes the latency bound after
      // about 4 ms. A churn beside a flash update lasts longer than that, so it stays below a full link.
      storm_phase = p;
      side_a.rate_permille = storm_phases[p] == "load" ? RATED_PERMILLE : flash_steps.size() != 0 ? FLASH_LOAD_PERMILLE : 1000;
      side_b.rate_permille = side_a.rate_permille;
      phase_begin = $realtime;
      last_timed = phase_begin;
      if (storm_phases[p] == "churn" && flash_steps.size() != 0)
        fork
          flash_update();
        join_none
      if (storm_timing != 0)
        $fdisplay(storm_timing, "phase %s %0d %0.1f %0d %0d %0d %0d", storm_phases[p], core_cycle, $realtime,
                  side_a.descriptors_sent, side_b.descriptors_sent, side_a.budget_pauses, side_b.budget_pauses);
      for (int f = 0; f < frame_size.size(); f++) begin
        if (frame_phase[f] != p || frame_kind[f] == FRAME_FLUSH || frame_kind[f] == FRAME_AFTER)
          continue;

        // Register reads that the model compares exactly, sent with every lookup resolved. In the churn the
        // lookups keep running, because the phase is judged on its lookup rate.
        if (frame_kind[f] == FRAME_QUIET && storm_phases[p] != "churn") begin
          side_a.traffic_enabled = 1'b0;
          side_b.traffic_enabled = 1'b0;
          #2500;
          if (side_a.unresolved() != 0 || side_b.unresolved() != 0)
            tb_error("packets without an outcome at a quiet point");
          log_event("quiet");
          // the model issues every lookup at a quiet point, so the lookups held back for the record count anew
          record_logged();
          send_request(f, storm_number);
          cpu.wait_answer(storm_number, outcome);
          if (outcome != cpu.OUTCOME_ACCEPTED)
            tb_error($sformatf("frame %0d of register reads answered with outcome %0d", f, outcome));
          else begin
            storm_number = storm_number + 16'd1;
            accepted_commands += frame_size[f];
          end
          side_a.traffic_enabled = 1'b1;
          side_b.traffic_enabled = 1'b1;
          continue;
        end
        if (frame_start[f] >= 0.0 && flash_done && $realtime > flash_end + CHURN_AFTER_FLASH) begin
          if (frame_accepted(frame_kind[f]))
            churn_skipped += frame_size[f];
          continue;
        end
        if (frame_start[f] >= 0.0) begin
          if (phase_begin + frame_start[f] > $realtime)
            #(phase_begin + frame_start[f] - $realtime);
          last_timed = $realtime;
        end else
          while (accepted_commands - commands_taken() + frame_size[f] > FIFO_COMMANDS)
            #40;
        if (storm_phases[p] == "churn" && flash_steps.size() != 0 && frame_start[f] < 0.0 && !flash_done) begin
          wait (flash_done);
          if (flash_end > last_timed)
            tb_error($sformatf("the flash update ended at %0.1f us, after the churn's last frame at %0.1f us",
                               flash_end / 1000.0, last_timed / 1000.0));
        end
        // the counts are cleared only once the side that looks the keys up has stopped accepting
        if (frame_kind[f] == FRAME_DOWN) begin
          limit = $realtime + 10000.0;
          while (down_seen < 0.0 && $realtime < limit)
            #20;
          if (down_seen < 0.0)
            tb_error($sformatf("frame %0d waits for a side that did not go down", f));
          #(1000);
        end
        tries = 0;
        taken = 1'b0;
        take_sender();
        while (!taken && tries < 50) begin
          tries++;
          case (frame_kind[f])
            FRAME_OUT_OF_ORDER: send_request(f, storm_number + 16'd5);
            FRAME_REPEAT: send_request(f, storm_number - 16'd1);
            default: send_request(f, storm_number);
          endcase
          while (phy.line_byte.size() != 0)
            #8;
          limit = $realtime + 3000.0;
          while (dut.expected_sequence == storm_number && $realtime < limit)
            #20;
          if (!frame_accepted(frame_kind[f])) begin
            if (dut.expected_sequence != storm_number)
              tb_error($sformatf("frame %0d of kind %0d moved the expected sequence to %0d", f, frame_kind[f],
                                 dut.expected_sequence));
            taken = 1'b1;
          end else if (dut.expected_sequence == storm_number + 16'd1) begin
            storm_number = storm_number + 16'd1;
            accepted_commands += frame_size[f];
            taken = 1'b1;
            if (frame_kind[f] == FRAME_RESTORE)
              restore_target = results_mark + accepted_commands;
          end else begin
            storm_rejections++;
            if (dut.expected_sequence != storm_number)
              tb_error($sformatf("expected sequence %0d after frame %0d was sent as %0d", dut.expected_sequence, f,
                                 storm_number));
            #500;
          end
        end
        frame_sending = 1'b0;
        if (!taken)
          tb_error($sformatf("frame %0d refused %0d times", f, tries));
      end
      if (storm_phases[p] == "churn" && flash_steps.size() != 0 && !flash_done) begin
        wait (flash_done);
        tb_error($sformatf("the flash update ended at %0.1f us, after every frame of the churn", flash_end / 1000.0));
      end

      // the next phase starts once this one has every status
      limit = $realtime + 200000.0;
      while (commands_done() < accepted_commands && $realtime < limit)
        #100;
      if (commands_done() < accepted_commands)
        tb_error($sformatf("%0d of %0d statuses at the end of phase %s", commands_done(), accepted_commands,
                           storm_phases[p]));
      #2000;
    end
  endtask

  // a frame outside the model's log, which must be taken within 3 us
  task automatic send_unlogged(input int f);
    real limit;
    send_request(f, storm_number);
    while (phy.line_byte.size() != 0)
      #8;
    limit = $realtime + 3000.0;
    while (dut.expected_sequence == storm_number && $realtime < limit)
      #20;
    if (dut.expected_sequence != storm_number + 16'd1)
      tb_error($sformatf("frame %0d was not taken, expected sequence %0d", f, dut.expected_sequence));
    storm_number = dut.expected_sequence;
  endtask

  // A core reset in mid-traffic, while a batch of inserts of held keys is being applied. The rest of the batch
  // is discarded and every table and register is cleared, so every later lookup gets the reset default tag
  // with source 0, and the receiver keeps its frame sequence for the next request.
  task automatic storm_reset();
    int batch, later, status_mark, applied;
    bit ok;
    real took, limit;
    batch = -1;
    later = -1;
    foreach (frame_kind[f])
      if (frame_kind[f] == FRAME_FLUSH)
        batch = f;
      else if (frame_kind[f] == FRAME_AFTER)
        later = f;
    if (batch < 0)
      return;
    side_a.rate_permille = RATED_PERMILLE;
    side_b.rate_permille = RATED_PERMILLE;
    side_a.traffic_enabled = 1'b1;
    side_b.traffic_enabled = 1'b1;
    #1000;

    status_mark = core_statuses;
    send_unlogged(batch);
    limit = $realtime + 5000.0;
    while (core_statuses < status_mark + 4 && $realtime < limit)
      #20;
    side_a.begin_outage();
    side_b.begin_outage();
    mark_answers();
    request_reset(7'(1 << CORE));
    #13;
    release_reset();
    wait (dut.core_reset === 1'b1);
    cpu.forgive_before($realtime);
    applied = core_statuses - status_mark;
    if (applied < 4 || applied >= frame_size[batch])
      tb_error($sformatf("%0d of %0d commands of the batch applied when the core reset came", applied,
                         frame_size[batch]));
    wait_disturbed(CORE);
    wait_running(0, 150000.0, ok, took);
    if (!ok)
      tb_error("side A not running after the core reset");
    wait_running(1, 150000.0, ok, took);
    if (!ok)
      tb_error("side B not running after the core reset");
    if (core_statuses != status_mark + applied)
      tb_error($sformatf("%0d commands of the batch applied after the core reset", core_statuses - status_mark - applied));

    // every result from here on must come from cleared tables
    side_a.tables_empty = 1'b1;
    side_b.tables_empty = 1'b1;
    side_a.default_tag = 16'h0;
    side_b.default_tag = 16'h0;
    #2500;
    side_a.end_outage();
    side_b.end_outage();
    #15000;

    // the deletes of held keys find nothing
    if (later >= 0) begin
      status_mark = core_statuses;
      send_unlogged(later);
      limit = $realtime + 10000.0;
      while (core_statuses < status_mark + frame_size[later] && $realtime < limit)
        #100;
      if (core_statuses != status_mark + frame_size[later])
        tb_error($sformatf("%0d statuses for the %0d commands sent after the core reset", core_statuses - status_mark,
                           frame_size[later]));
      for (int i = status_mark; i < core_statuses; i++)
        if (core_codes[i] != 1)
          tb_error($sformatf("delete of a key held before the core reset answered with status %0d", core_codes[i]));
      #5000;
    end
    quiesce();
    $display("%0.3f ns storm: core reset after %0d of %0d batch commands, then %0d lookup results on A and %0d on B from cleared tables",
             $realtime, applied, frame_size[batch], side_a.answered - side_a_answered_mark,
             side_b.answered - side_b_answered_mark);
  endtask


  function automatic logic [7:0] hex_byte(input string text, input int index);
    logic [7:0] value;
    void'($sscanf(text.substr(2 * index, 2 * index + 1), "%h", value));
    return value;
  endfunction

  task automatic read_flash_plan(input string path, output bit ok);
    int file, fields;
    string line, step, data;
    logic [23:0] address, length;
    logic [31:0] crc;
    logic [255:0][7:0] page;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      tb_error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (trimmed(line) == "" || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s %h", step, address);
      length = 24'd256;
      crc = '0;
      data = "";
      if (step == "page" || step == "read")
        fields += $sscanf(line, "%s %h %s", step, address, data) - 1;
      else if (step == "crc")
        fields += $sscanf(line, "%s %h %h %h", step, address, length, crc) - 2;
      if (!(step == "erase" && fields == 2 && words(line) == 2) && !((step == "page" || step == "read") && fields == 4
          && data.len() == 512) && !(step == "crc" && fields == 4 && words(line) == 4)) begin
        tb_error($sformatf("%s: unreadable line %s", path, trimmed(line)));
        $fclose(file);
        return;
      end
      for (int i = 0; i < 256; i++)
        page[i] = data == "" ? 8'hff : hex_byte(data, i);
      flash_steps.push_back(step);
      flash_address.push_back(address);
      flash_length.push_back(length);
      flash_data_of.push_back(page);
      flash_crc_of.push_back(crc);
    end
    $fclose(file);
    ok = flash_steps.size() > 0;
    if (!ok)
      tb_error($sformatf("%s: no step", path));
  endtask

  // One frame of flash commands in the storm's sequence, resent until the receiver takes it, and its
  // answer. The results are left in the CPU's slot of the frame. The batch is kept at the top because
  // Icarus takes no size of a queue that is a task's own.
  logic [95:0] flash_batch [$];

  task automatic flash_frame(output logic [15:0] number, output bit ok);
    int tries, outcome;
    real limit;
    ok = 1'b0;
    while (accepted_commands - commands_taken() + flash_batch.size() > FIFO_COMMANDS)
      #40;
    take_sender();
    tries = 0;
    while (!ok && tries < 50) begin
      tries++;
      cpu.clear();
      foreach (flash_batch[i])
        cpu.add(flash_batch[i]);
      number = storm_number;
      cpu.send_as(number, 1'b0);
      while (phy.line_byte.size() != 0)
        #8;
      limit = $realtime + 3000.0;
      while (dut.expected_sequence == number && $realtime < limit)
        #20;
      if (dut.expected_sequence == number + 16'd1) begin
        storm_number = number + 16'd1;
        accepted_commands += flash_batch.size();
        flash_commands += flash_batch.size();
        ok = 1'b1;
      end else begin
        storm_rejections++;
        #500;
      end
    end
    frame_sending = 1'b0;
    if (!ok) begin
      tb_error($sformatf("flash frame refused %0d times", tries));
      return;
    end
    flash_frames++;
    cpu.wait_answer(number, outcome);
    if (outcome != cpu.OUTCOME_ACCEPTED) begin
      tb_error($sformatf("flash frame %0d answered with outcome %0d", number, outcome));
      ok = 1'b0;
    end
  endtask

  function automatic logic [95:0] register_read(input logic [15:0] address);
    return {8'h08, address, 72'h0};
  endfunction

  // FLASH_STATUS polled until idle, which must then show the operation expected
  task automatic flash_poll(input string what, input real interval, input int operation, input int count,
                            input logic [23:0] address);
    logic [15:0] number;
    logic [31:0] word, expected;
    bit ok;
    real limit;
    limit = $realtime + 40000000.0;
    word = 32'h1;
    while (word[0] !== 1'b0 && $realtime < limit) begin
      #(interval);
      flash_batch.delete();
      flash_batch.push_back(register_read(16'h0500));
      flash_frame(number, ok);
      flash_polls++;
      word = ok ? cpu.result_data[number % cpu.REQUESTS][0] : 32'h1;
    end
    expected = {address[23:8], 8'(count), 8'(operation << 1)};
    if (word !== expected)
      tb_error($sformatf("%s: FLASH_STATUS %08h, expected %08h", what, word, expected));
  endtask

  // a frame whose every command must be done; busy answers send the whole frame again once the flash is idle
  logic [95:0] resent [$];

  task automatic flash_send(input string what, input int operation, input int count, input logic [23:0] address,
                            output logic [15:0] number);
    bit ok, busy;
    logic [7:0] status;
    resent = flash_batch;
    for (int attempt = 0; attempt < 4; attempt++) begin
      flash_batch = resent;
      flash_frame(number, ok);
      if (!ok)
        return;
      busy = 1'b0;
      foreach (flash_batch[i]) begin
        status = cpu.result_status[number % cpu.REQUESTS][i];
        if (status == 8'd5)
          busy = 1'b1;
        else if (status != 8'd0) begin
          tb_error($sformatf("%s: command %0d (%h) answered with status %0d", what, i, flash_batch[i], status));
          return;
        end
      end
      if (!busy)
        return;
      flash_busy_resends++;
      flash_poll({what, " after a busy answer"}, 4000.0, operation, count, address);
    end
    tb_error($sformatf("%s: still answered busy after 4 frames", what));
  endtask

  // The plan's steps one after the other, the polls paced by what each operation takes. The first page
  // after the erase, and every 64th page, goes out while the flash is still busy and is resent.
  task automatic flash_update();
    logic [255:0][7:0] data;
    logic [15:0] number;
    logic [31:0] value;
    int count, operation, pages, wrong;
    logic [23:0] address, last_address;
    bit ok;
    count = 0;
    pages = 0;
    operation = 1;
    last_address = '0;
    flash_done = 1'b0;
    $display("%0.3f ns flash update: %0d steps", $realtime, flash_steps.size());
    $fflush();
    foreach (flash_steps[s]) begin
      address = flash_address[s];
      data = flash_data_of[s];
      flash_batch.delete();
      case (flash_steps[s])
        "erase": begin
          flash_batch.push_back({8'h07, 16'h0508, 32'h464c_5348, 40'h0});
          flash_batch.push_back({8'h0e, address, 64'h0});
          flash_send("erase", operation, count, last_address, number);
          count++;
          operation = 3;
        end
        "page": begin
          if (!(flash_steps[s - 1] == "erase" || pages % 64 == 63))
            flash_poll("before a page", 4000.0, operation, count, last_address);
          for (int offset = 0; offset < 256; offset += 8)
            flash_batch.push_back({8'h0b, 8'(offset), data[offset], data[offset + 1], data[offset + 2],
                                data[offset + 3], data[offset + 4], data[offset + 5], data[offset + 6],
                                data[offset + 7], 16'h0});
          flash_batch.push_back({8'h0d, address, 64'h0});
          flash_send($sformatf("page at %06h", address), operation, count, last_address, number);
          count++;
          operation = 2;
          pages++;
        end
        "read": begin
          flash_poll("before a page read", 4000.0, operation, count, last_address);
          flash_batch.push_back({8'h0f, address, 64'h0});
          flash_send($sformatf("page read at %06h", address), operation, count, last_address, number);
          count++;
          flash_poll("page read", 10000.0, 4, count, address);
          flash_batch.delete();
          for (int offset = 0; offset < 256; offset += 4)
            flash_batch.push_back({8'h0c, 8'(offset), 80'h0});
          flash_frame(number, ok);
          wrong = 0;
          for (int i = 0; ok && i < 64; i++)
            if (cpu.result_status[number % cpu.REQUESTS][i] != 8'd0
                || cpu.result_data[number % cpu.REQUESTS][i] != {data[4 * i], data[4 * i + 1], data[4 * i + 2],
                                                                data[4 * i + 3]})
              wrong++;
          if (!ok || wrong != 0)
            tb_error($sformatf("page read back at %06h: %0d of 64 buffer reads wrong", address, wrong));
          operation = 4;
        end
        "crc": begin
          flash_poll("before a CRC", 4000.0, operation, count, last_address);
          flash_batch.push_back({8'h10, address, flash_length[s], 40'h0});
          flash_send($sformatf("CRC at %06h", address), operation, count, last_address, number);
          count++;
          flash_poll("CRC", flash_length[s] > 24'h1000 ? 50000.0 : 10000.0, 5, count, address);
          flash_batch.delete();
          flash_batch.push_back(register_read(16'h0504));
          flash_frame(number, ok);
          value = cpu.result_data[number % cpu.REQUESTS][0];
          if (!ok || value !== flash_crc_of[s])
            tb_error($sformatf("CRC of %0d bytes at %06h: FLASH_RESULT %08h, expected %08h", flash_length[s],
                               address, value, flash_crc_of[s]));
          else
            $display("%0.3f ns flash update: CRC of %0d bytes at %06h is %08h", $realtime, flash_length[s], address,
                     value);
          operation = 5;
        end
        default: tb_error($sformatf("flash step %s", flash_steps[s]));
      endcase
      last_address = address;
      // progress of a long update, flushed so that it can be followed while the run goes on
      if (pages % 16 == 0 && flash_steps[s] == "page" || flash_steps[s] == "crc") begin
        $display("%0.3f ns flash update: %0d pages programmed, %0d polls, %0d busy resends", $realtime, pages,
                 flash_polls, flash_busy_resends);
        $fflush();
      end
    end
    flash_poll("end of the update", 4000.0, operation, count, last_address);

    // the flash model holds every page of the plan, and the rest of each erased block is still erased
    wrong = 0;
    foreach (flash_steps[s])
      if (flash_steps[s] == "page") begin
        data = flash_data_of[s];
        for (int i = 0; i < 256; i++)
          wrong += flash_chip.memory[int'(flash_address[s]) + i] !== data[i];
      end
    if (wrong != 0)
      tb_error($sformatf("flash model: %0d bytes of the pages written differ from the plan", wrong));
    foreach (flash_steps[s])
      if (flash_steps[s] == "erase") begin
        wrong = 0;
        for (int page = 0; page < 256; page++) begin
          bit written;
          address = flash_address[s] + 24'(256 * page);
          written = 1'b0;
          foreach (flash_steps[t])
            written |= flash_steps[t] == "page" && flash_address[t] == address;
          for (int i = 0; i < 256 && !written; i++)
            wrong += flash_chip.memory[int'(address) + i] !== 8'hff;
        end
        if (wrong != 0)
          tb_error($sformatf("flash model: %0d bytes of the block at %06h neither written nor erased", wrong,
                             flash_address[s]));
      end
    if (flash_busy_resends == 0)
      tb_error("no frame of the flash update was answered busy and resent");
    flash_end = $realtime;
    flash_done = 1'b1;
    $display("%0.3f ns flash update: %0d pages, %0d frames, %0d polls, %0d busy resends, done", $realtime, pages,
             flash_frames, flash_polls, flash_busy_resends);
  endtask

  task automatic storm(input string name);
    string path;
    bit ok, found;
    start_test(name);
    ok = 1'b1;
    storm_file(name, "commands", path, found);
    if (!found) begin
      tb_error($sformatf("+%s_commands=FILE is required", name));
      ok = 1'b0;
    end else
      read_storm(path, ok);
    storm_file(name, "pool", path, found);
    if (ok && !found) begin
      tb_error($sformatf("+%s_pool=FILE is required", name));
      ok = 1'b0;
    end else if (ok)
      read_pool(path, ok);
    storm_file(name, "flash", path, found);
    if (ok && found)
      read_flash_plan(path, ok);
    else if (ok && name == "flash_load") begin
      tb_error("+flash_load_flash=FILE is required");
      ok = 1'b0;
    end
    storm_file(name, "log", path, found);
    if (ok && !found) begin
      tb_error($sformatf("+%s_log=FILE is required", name));
      ok = 1'b0;
    end else if (ok) begin
      storm_log = events_log;
      storm_file(name, "timing", path, found);
      if (!found)
        path = {path, ".timing"};
      storm_timing = $fopen(path, "w");
      if (storm_log == 0 || storm_timing == 0) begin
        tb_error("cannot open the storm log");
        ok = 1'b0;
      end
    end

    if (ok) begin
      // every packet sent so far has its outcome before the log starts
      side_a.traffic_enabled = 1'b0;
      side_b.traffic_enabled = 1'b0;
      #2500;
      if (side_a.unresolved() != 0 || side_b.unresolved() != 0)
        tb_error("packets without an outcome before the storm");
      foreach (storm_pool[i]) begin
        side_a.key_pool.push_back(storm_pool[i]);
        side_b.key_pool.push_back(storm_pool[i]);
      end
      side_a.tables_empty = 1'b0;
      side_b.tables_empty = 1'b0;
      side_a.rate_permille = RATED_PERMILLE;
      side_b.rate_permille = RATED_PERMILLE;
      side_a.lookup_budget = LOOKUP_BUDGET;
      side_b.lookup_budget = LOOKUP_BUDGET;
      side_a.since_hole = 0;
      side_b.since_hole = 0;
      side_a.log_file = storm_log;
      side_b.log_file = storm_log;
      lane_log = storm_log;
      $fdisplay(storm_timing, "start %0d %0.1f %0d %0d %0d %0d", core_cycle, $realtime, side_a.descriptors_sent,
                side_b.descriptors_sent, side_a.budget_pauses, side_b.budget_pauses);
      commands_mark = core_commands;
      results_mark = core_results;
      storm_number = cpu.next_frame;
      storm_active = 1'b1;
      side_a.traffic_enabled = 1'b1;
      side_b.traffic_enabled = 1'b1;
      #1000;

      storm_frames("");
      cpu.next_frame = storm_number;

      // lookups after the last write see the final tables, then every packet reaches its outcome
      #3000;
      side_a.traffic_enabled = 1'b0;
      side_b.traffic_enabled = 1'b0;
      $fdisplay(storm_timing, "end %0d %0.1f %0d %0d %0d %0d", core_cycle, $realtime, side_a.descriptors_sent,
                side_b.descriptors_sent, side_a.budget_pauses, side_b.budget_pauses);
      #2500;
      if (side_a.unresolved() != 0 || side_b.unresolved() != 0)
        tb_error($sformatf("packets without an outcome after the storm (A %0d, B %0d)", side_a.unresolved(),
                           side_b.unresolved()));
      storm_active = 1'b0;
      side_a.log_file = 0;
      side_b.log_file = 0;
      lane_log = 0;
      side_a.lookup_budget = -1;
      side_b.lookup_budget = -1;
      $fdisplay(storm_log, "counters vlan %0d %0d", dut.core.ecc_corrected[0], dut.core.ecc_uncorrectable[0]);
      $fdisplay(storm_log, "counters mac %0d %0d", dut.core.ecc_corrected[1], dut.core.ecc_uncorrectable[1]);
      $fdisplay(storm_log, "counters trie %0d %0d", dut.core.ecc_corrected[2], dut.core.ecc_uncorrectable[2]);
      $fdisplay(storm_log, "counters record %0d %0d", dut.core.ecc_corrected[3], dut.core.ecc_uncorrectable[3]);

      // the model needs every answer before the log ends
      wait_answers(100000.0);
      $fclose(storm_log);
      $fclose(storm_timing);
      storm_log = 0;
      storm_timing = 0;
      events_log = 0;
      phy.log_file = 0;

      if (core_commands - commands_mark != expected_index.size() - churn_skipped + flash_commands
          || core_results - results_mark != expected_index.size() - churn_skipped + flash_commands)
        tb_error($sformatf("%0d commands in the frames sent and %0d of the flash update, %0d reached the core, %0d results",
                           expected_index.size() - churn_skipped, flash_commands, core_commands - commands_mark,
                           core_results - results_mark));
      if (churn_skipped != 0)
        $display("%0.3f ns storm: %0d churn commands left unsent after the flash update", $realtime, churn_skipped);
      $display("%0.3f ns storm: %0d frames, %0d commands, %0d write holes, %0d refused frames resent, status codes done %0d not found %0d full %0d refused %0d error %0d",
               $realtime, frame_size.size(), storm_statuses, storm_write_holes, storm_rejections, storm_codes[0],
               storm_codes[1], storm_codes[2], storm_codes[3], storm_codes[4]);
      $display("%0.3f ns storm: lookups paused for the hole record A %0d B %0d slots", $realtime, side_a.budget_pauses,
               side_b.budget_pauses);
      storm_reset();
    end
    end_test();
  endtask
`endif

`include "management_tests.svh"
`include "quarantine_tests.svh"
`include "link_margin_tests.svh"
`include "link_fault_tests.svh"
`ifndef NETLIST
`include "flash_tests.svh"
`endif

  // Files of a storm run, +storm_... for the storm and +flash_load_... for the one beside a flash update.
  // Icarus takes only a constant format in $value$plusargs.
  task automatic storm_file(input string name, input string kind, output string path, output bit found);
    if (name == "flash_load")
      case (kind)
        "commands": found = $value$plusargs("flash_load_commands=%s", path);
        "pool": found = $value$plusargs("flash_load_pool=%s", path);
        "flash": found = $value$plusargs("flash_load_flash=%s", path);
        "log": found = $value$plusargs("flash_load_log=%s", path);
        default: found = $value$plusargs("flash_load_timing=%s", path);
      endcase
    else
      case (kind)
        "commands": found = $value$plusargs("storm_commands=%s", path);
        "pool": found = $value$plusargs("storm_pool=%s", path);
        "flash": found = $value$plusargs("storm_flash=%s", path);
        "log": found = $value$plusargs("storm_log=%s", path);
        default: found = $value$plusargs("storm_timing=%s", path);
      endcase
  endtask

  // test selection
  string test_list;
  string tests [$];

  function automatic void split_list(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > first)
          tests.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  real time_limit = 3000000.0;
  string flash_mode = "";

  initial begin
    string first_test;
    string events_path;
    bit found;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "power_up";
    void'($value$plusargs("plant=%s", planted));
    cpu.plant_length = planted == "answer_bytes";
    phy.plant_fcs = planted == "fcs";
    side_a.plant_error_tag = planted == "error_tag";
    side_b.plant_error_tag = planted == "error_tag";
    if (planted == "retrain_limit")
      retrain_limit = 1000.0;

    split_list(test_list);
    // the margin tests run their own traffic, so their setup keeps a short traffic phase
    foreach (tests[i])
      if (margin_test(tests[i]))
        traffic_time = 5000.0;
    // The storm's stimulus places its idle bindings at the slots that the scrubber reads first after power-up,
    // which a longer traffic phase at the reset period would pass, so the storm keeps the short one
    if ($test$plusargs("long") && !(tests.size() == 1 && tests[0] == "storm")) begin
      traffic_time = 200000.0;
    end
    void'($value$plusargs("traffic_ns=%f", traffic_time));
    void'($value$plusargs("limit_ns=%f", time_limit));
    foreach (tests[i])
      if (tests[i] == "storm")
        void'($value$plusargs("storm_limit_ns=%f", time_limit));
      else if (tests[i] == "churn_recovery_a" || tests[i] == "churn_recovery_b")
        void'($value$plusargs("churn_limit_ns=%f", time_limit));
      else if (tests[i] == "flash_load")
        void'($value$plusargs("flash_load_limit_ns=%f", time_limit));
      // six core resets, each followed by both links training again, take about 520 us
      else if (tests[i] == "flash_program_reset")
        time_limit *= 2.0;
      // 48 transmit resets, each followed by the result link training again, take about 330 us
      else if (tests[i] == "reset_tx_cuts_a" || tests[i] == "reset_tx_cuts_b")
        time_limit *= 1.5;
      else if (tests[i] == "reset_tx_boundary_a" || tests[i] == "reset_tx_boundary_b")
        time_limit *= 2.0;

    // the storm's log is the model's log of the whole run
    events_path = "";
    if (!$value$plusargs("events=%s", events_path))
      foreach (tests[i])
        if (tests[i] == "storm" || tests[i] == "flash_load")
          storm_file(tests[i], "log", events_path, found);
    if (events_path != "") begin
      events_log = $fopen(events_path, "w");
      if (events_log == 0)
        tb_error($sformatf("cannot open %s", events_path));
      phy.log_file = events_log;
    end
    foreach (tests[i])
      if (tests[i] == "flash_locked")
        flash_mode = "locked";
      else if (tests[i] == "flash_silent")
        flash_mode = "silent";

    // per-lane board skew, and one lane close to ten bit times late
    for (int l = 0; l < DESCRIPTOR_LANES; l++) begin
      side_a.lane_skew[l] = 0.001 * $urandom_range(0, 400);
      side_b.lane_skew[l] = 0.001 * $urandom_range(0, 400);
    end
    side_a.clock_skew = 0.001 * $urandom_range(0, 200);
    side_b.clock_skew = 0.001 * $urandom_range(0, 200);
    for (int i = 0; i < tests.size(); i++)
      if (tests[i] == "skew") begin
        side_b.lane_skew[7] = 9.6 * BIT_PERIOD;
        side_a.lane_skew[2] = 9.3 * BIT_PERIOD;
      end else if (margin_test(tests[i]))
        margin_stimulus();

    first_test = "setup";
    foreach (tests[i])
      if (tests[i] == "power_up" || tests[i] == "skew")
        first_test = tests[i];
    power_up(first_test);

    foreach (tests[i]) begin
      side_a_corrupted_mark = side_a.corrupted_total;
      side_b_corrupted_mark = side_b.corrupted_total;
      run_test(tests[i]);
    end
    finish_run();
  end

  // The flash model takes its mode at time 0, so a test's own mode is set a step later, well before the
  // controller leaves its power-up reset.
  initial begin
    #1;
    if (flash_mode != "")
      flash_chip.configure(flash_mode);
    log_event($sformatf("flash config %s %06h", flash_chip.mode, flash_chip.id));
  end

  // every test runs in an initial block of its own, so that the simulator compiles each as its own function
  int test_id = 0;

  function automatic int test_number(input string name);
    if (name == "power_up" || name == "skew")
      return 1;
    if (name == "clock_drop")
      return 2;
    if (name == "clock_stuck_high")
      return 3;
    if (name == "bit_slip")
      return 4;
    if (name == "crc_burst")
      return 5;
    if (name == "sync_loss")
      return 6;
    if (name == "sequence_jump")
      return 7;
    if (name == "bad_crc")
      return 8;
    if (name == "reset_rx_a")
      return 9;
    if (name == "reset_rx_b")
      return 10;
    if (name == "reset_tx_a")
      return 11;
    if (name == "reset_tx_b")
      return 12;
    if (name == "reset_core")
      return 13;
    if (name == "reset_rgmii_rx")
      return 14;
    if (name == "reset_rgmii_tx")
      return 15;
    if (name == "core_in_flight")
      return 16;
    if (name == "storm")
      return 17;
    if (name == "registers")
      return 18;
    if (name == "hash_rows")
      return 19;
    if (name == "mdio")
      return 20;
    if (name == "answers")
      return 21;
    if (name == "inject")
      return 22;
    if (name == "hit_counts")
      return 23;
    if (name == "prefix_hit_counts")
      return 24;
    if (name == "reset_request")
      return 25;
    if (name == "loaded_recovery_a")
      return 26;
    if (name == "loaded_recovery_b")
      return 27;
    if (name == "churn_recovery_a")
      return 28;
    if (name == "churn_recovery_b")
      return 29;
    if (name == "hash_fill_lookups")
      return 30;
    if (name == "scrub_tables")
      return 31;
    if (name == "prefix_aging")
      return 32;
    if (name == "refusal_queue")
      return 33;
    if (name == "report_reset")
      return 34;
    if (name == "reset_replay")
      return 35;
    if (name == "prefix_aging_cancel")
      return 36;
    if (name == "quarantine_precedence")
      return 37;
    if (name == "quarantine_flips")
      return 38;
    if (name == "quarantine_relocation")
      return 39;
    if (name == "quarantine_single_bit")
      return 40;
    if (name == "quarantine_double_bit")
      return 41;
    if (name == "quarantine_aging")
      return 42;
    if (name == "aging_after_quarantine")
      return 43;
    if (name == "quarantine_state")
      return 44;
    if (name == "quarantine_flags")
      return 45;
    if (name == "link_margin_train")
      return 46;
    if (name == "link_margin_reset")
      return 47;
    if (name == "link_margin_weak_lane")
      return 48;
    if (name == "link_margin_retrain")
      return 49;
    if (name == "double_loss_a")
      return 58;
    if (name == "double_loss_b")
      return 59;
    if (name == "reset_tx_cuts_a")
      return 60;
    if (name == "reset_tx_cuts_b")
      return 61;
    if (name == "status_sync_sequence")
      return 62;
    if (name == "reset_tx_boundary_a")
      return 63;
    if (name == "reset_tx_boundary_b")
      return 64;
`ifndef NETLIST
    if (name == "flash_refusals")
      return 50;
    if (name == "flash_busy")
      return 51;
    if (name == "flash_program_reset")
      return 52;
    if (name == "flash_erase_reset")
      return 53;
    if (name == "flash_locked")
      return 54;
    if (name == "flash_silent")
      return 55;
    if (name == "flash_page")
      return 56;
    if (name == "flash_load")
      return 57;
`endif
    return 0;
  endfunction

  task automatic run_test(input string name);
    int number;
    number = test_number(name);
    if (number == 0) begin
      start_test(name);
      tb_error("unknown test");
      end_test();
    end else begin
      test_id = number;
      wait (test_id == 0);
    end
  endtask

  initial forever begin
    wait (test_id == 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 2);
    clock_drop("clock_drop", 1'b0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 3);
    clock_drop("clock_stuck_high", 1'b1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 4);
    lost_alignment("bit_slip", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 5);
    lost_alignment("crc_burst", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 6);
    lost_alignment("sync_loss", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 7);
    lost_alignment("sequence_jump", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 8);
    bad_crc();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 9);
    domain_reset("reset_rx_a", RX_A, 200.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 10);
    domain_reset("reset_rx_b", RX_B, 13.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 11);
    domain_reset("reset_tx_a", TX_A, 200.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 12);
    domain_reset("reset_tx_b", TX_B, 13.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 13);
    domain_reset("reset_core", CORE, 13.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 14);
    domain_reset("reset_rgmii_rx", RGMII_RX, 600.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 15);
    domain_reset("reset_rgmii_tx", RGMII_TX, 200.0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 16);
    core_in_flight();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 17);
    storm("storm");
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 18);
    registers();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 19);
    hash_rows();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 20);
    mdio();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 21);
    answers();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 22);
    inject();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 23);
    hit_counts();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 24);
    prefix_hit_counts();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 25);
    reset_request();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 26);
    loaded_recovery("loaded_recovery_a", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 27);
    loaded_recovery("loaded_recovery_b", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 28);
    churn_recovery("churn_recovery_a", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 29);
    churn_recovery("churn_recovery_b", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 30);
    hash_fill_lookups();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 31);
    scrub_tables();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 32);
    prefix_aging();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 33);
    refusal_queue();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 34);
    report_reset();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 35);
    reset_replay();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 36);
    prefix_aging_cancel();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 37);
    quarantine_precedence();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 38);
    quarantine_flips();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 39);
    quarantine_relocation();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 40);
    quarantine_single_bit();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 41);
    quarantine_double_bit();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 42);
    quarantine_aging();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 43);
    aging_after_quarantine();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 44);
    quarantine_state();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 45);
    quarantine_flags();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 46);
    link_margin_train();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 47);
    link_margin_reset();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 48);
    link_margin_weak_lane();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 49);
    link_margin_retrain();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 58);
    double_loss("double_loss_a", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 59);
    double_loss("double_loss_b", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 60);
    reset_tx_cuts("reset_tx_cuts_a", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 61);
    reset_tx_cuts("reset_tx_cuts_b", 1);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 62);
    status_sync_sequence();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 63);
    reset_tx_boundary("reset_tx_boundary_a", 0);
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 64);
    reset_tx_boundary("reset_tx_boundary_b", 1);
    test_id = 0;
  end

`ifndef NETLIST
  initial forever begin
    wait (test_id == 50);
    flash_refusals();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 51);
    flash_busy();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 52);
    flash_program_reset();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 53);
    flash_erase_reset();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 54);
    flash_locked();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 55);
    flash_silent();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 56);
    flash_page();
    test_id = 0;
  end

  initial forever begin
    wait (test_id == 57);
    storm("flash_load");
    test_id = 0;
  end
`endif

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #1;
    #(time_limit);
    tb_error($sformatf("time limit of %0.0f ns reached", time_limit));
    side_a.summary();
    side_b.summary();
    failed = failed + 1;
    $display("FAIL %s (time limit)", current_test);
    finish_run();
  end

endmodule
