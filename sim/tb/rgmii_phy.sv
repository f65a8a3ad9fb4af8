`timescale 1ns/1ps

module rgmii_phy #(
  parameter real PPM = 30.0,
  parameter real CLOCK_DELAY = 2.0,
  parameter real READY_DELAY = 1000.0
) (
  input  logic       reset_n,
  output logic       rx_clock = 1'b0,
  output logic [3:0] rx_data = '0,
  output logic       rx_control = 1'b0,
  input  logic       tx_clock,
  input  logic [3:0] tx_data,
  input  logic       tx_control
);

  localparam int FRAMES = 32;
  localparam int LONGEST = 1536;
  localparam int MESSAGE_LIMIT = 20;
  localparam real HALF_PERIOD = 4.0 * (1.0 - PPM * 1.0e-6);

  int errors = 0;
  int frames_sent = 0;
  int frames_echoed = 0;
  int frames_lost = 0;

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $display("%0.3f ns rgmii: ERROR %s", $realtime, message);
  endfunction

  // frames sent and not yet echoed, with the bytes after the start delimiter
  logic [7:0] sent_bytes [FRAMES][LONGEST];
  int sent_length [FRAMES];
  real sent_start [FRAMES];
  real sent_finish [FRAMES];
  int sent_head = 0;
  int sent_tail = 0;

  // receive windows in which a frame may be lost, set by the tests around an RGMII reset
  real loss_start = -1.0;
  real loss_end = -1.0;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    return crc;
  endfunction

  // transmit side of the PHY: bytes to the image, both edges
  logic [7:0] line_byte [$];
  logic line_valid [$];

  // bytes after the EtherType of the next frame, filled by the caller of send_payload
  logic [7:0] payload [LONGEST];

  // filler frames use EtherType 0x88B6, which the management receiver ignores, so random bytes never
  // form a request; management frames use 0x88B5
  task automatic send_frame(input int length);
    for (int i = 0; i < length - 18; i++)
      payload[i] = 8'($urandom);
    queue_frame(length, 16'h88b6, 1'b0);
  endtask

  task automatic send_payload(input int payload_length, input bit bad_fcs);
    int length;
    length = payload_length + 18;
    if (length < 64) begin
      for (int i = payload_length; i < 46; i++)
        payload[i] = 8'h00;
      length = 64;
    end
    queue_frame(length, 16'h88b5, bad_fcs);
  endtask

  task automatic queue_frame(input int length, input logic [15:0] ether_type, input bit bad_fcs);
    logic [31:0] crc;
    logic [7:0] value;
    int slot;
    if (sent_tail - sent_head >= FRAMES) begin
      report_error("too many frames outstanding");
      return;
    end
    if (length > LONGEST) begin
      report_error($sformatf("frame of %0d bytes is longer than the model takes", length));
      return;
    end
    slot = sent_tail % FRAMES;
    crc = 32'hffffffff;
    for (int i = 0; i < length - 4; i++) begin
      if (i < 6)
        value = 8'hff;
      else if (i < 12)
        value = 8'h02 + 8'(i);
      else if (i == 12)
        value = ether_type[15:8];
      else if (i == 13)
        value = ether_type[7:0];
      else
        value = payload[i - 14];
      sent_bytes[slot][i] = value;
      crc = crc32_byte(crc, value);
    end
    crc = ~crc;
    if (bad_fcs)
      crc[0] = !crc[0];
    for (int i = 0; i < 4; i++)
      sent_bytes[slot][length - 4 + i] = crc[8 * i +: 8];
    sent_length[slot] = length;
    for (int i = 0; i < 7; i++) begin
      line_byte.push_back(8'h55);
      line_valid.push_back(1'b1);
    end
    line_byte.push_back(8'hd5);
    line_valid.push_back(1'b1);
    for (int i = 0; i < length; i++) begin
      line_byte.push_back(sent_bytes[slot][i]);
      line_valid.push_back(1'b1);
    end
    for (int i = 0; i < 12; i++) begin
      line_byte.push_back(8'h00);
      line_valid.push_back(1'b0);
    end
    sent_start[slot] = 1.0e18;
    sent_finish[slot] = 1.0e18;
    sent_tail = sent_tail + 1;
    frames_sent = frames_sent + 1;
  endtask

  // the PHY delays its receive clock by CLOCK_DELAY, so data changes in the middle of each clock phase
  bit running = 1'b0;
  real base_time;

  initial begin
    wait (reset_n === 1'b1);
    #(READY_DELAY);
    base_time = $realtime;
    running = 1'b1;
  end

  initial begin
    longint k;
    logic [7:0] value;
    logic valid;
    k = 0;
    value = '0;
    valid = 1'b0;
    wait (running);
    forever begin
      #(base_time + k * HALF_PERIOD - $realtime);
      if ((k % 2) == 0) begin
        if (line_byte.size() > 0) begin
          value = line_byte.pop_front();
          valid = line_valid.pop_front();
        end else begin
          value = '0;
          valid = 1'b0;
        end
        rx_data = value[3:0];
        rx_control = valid;
      end else begin
        rx_data = value[7:4];
        rx_control = valid;
      end
      k = k + 1;
    end
  end

  initial begin
    longint k;
    k = 0;
    wait (running);
    forever begin
      #(base_time + k * HALF_PERIOD + CLOCK_DELAY - $realtime);
      rx_clock = (k % 2) == 0;
      k = k + 1;
    end
  end

  // receive side of the PHY: sample the image's edge-aligned transmit data after the internal delay
  logic [7:0] echo_bytes [LONGEST + 16];
  int echo_length = 0;
  bit echo_active = 1'b0;
  bit echo_errored = 1'b0;
  logic [3:0] low_nibble;
  logic transmit_enable;
  real last_rise = -1.0;
  int clock_cycles = 0;

  initial forever begin
    @(posedge tx_clock);
    if (last_rise > 0.0 && $realtime - last_rise < 7.99)
      report_error($sformatf("transmit clock period %0.3f ns", $realtime - last_rise));
    last_rise = $realtime;
    #(CLOCK_DELAY);
    low_nibble = tx_data;
    transmit_enable = tx_control;
    clock_cycles = clock_cycles + 1;
  end

  initial forever begin
    @(negedge tx_clock);
    #(CLOCK_DELAY);
    if (transmit_enable === 1'b1) begin
      if (tx_control !== 1'b1) begin
        echo_errored = 1'b1;
        if (!in_loss_window())
          report_error("TX_ER during a frame");
      end
      if (echo_length < LONGEST + 16)
        echo_bytes[echo_length] = {tx_data, low_nibble};
      echo_length = echo_length + 1;
      echo_active = 1'b1;
    end else begin
      if (tx_control === 1'b1)
        report_error("TX_ER outside a frame");
      if (echo_active)
        check_echo();
      echo_active = 1'b0;
      echo_errored = 1'b0;
      echo_length = 0;
    end
  end

  function automatic bit echo_matches(input int slot, input int first);
    if (echo_length - first != sent_length[slot])
      return 1'b0;
    for (int i = 0; i < sent_length[slot]; i++)
      if (echo_bytes[first + i] != sent_bytes[slot][i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit echo_is_prefix(input int slot, input int first);
    if (echo_length - first > sent_length[slot])
      return 1'b0;
    for (int i = first; i < echo_length; i++)
      if (echo_bytes[i] != sent_bytes[slot][i - first])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_loss_window();
    return $realtime >= loss_start && $realtime <= loss_end + 2000.0;
  endfunction

  function automatic bit frame_in_loss_window(input int slot);
    return sent_finish[slot] >= loss_start && sent_start[slot] <= loss_end;
  endfunction

  // inside a loss window a frame may vanish or come back cut short, ended by TX_ER or by the end of the
  // frame, but never altered.
  task automatic check_echo();
    int first;
    int slot;
    if (echo_errored) begin
      if (!in_loss_window())
        report_error("frame ended with TX_ER outside a reset");
      return;
    end
    first = 0;
    while (first < echo_length && first < 8 && echo_bytes[first] == 8'h55)
      first = first + 1;
    if (first == 0 || first >= echo_length || echo_bytes[first] != 8'hd5) begin
      if (!in_loss_window())
        report_error($sformatf("echoed frame of %0d bytes without preamble and delimiter", echo_length));
      return;
    end
    first = first + 1;
    while (sent_head < sent_tail) begin
      slot = sent_head % FRAMES;
      if (echo_matches(slot, first)) begin
        sent_head = sent_head + 1;
        frames_echoed = frames_echoed + 1;
        return;
      end
      if (!frame_in_loss_window(slot))
        break;
      sent_head = sent_head + 1;
      frames_lost = frames_lost + 1;
      if (in_loss_window() && echo_is_prefix(slot, first))
        return;
    end
    report_error($sformatf("echoed frame of %0d bytes matches no frame sent (next expected %0d bytes)",
                           echo_length - first, sent_head < sent_tail ? sent_length[sent_head % FRAMES] : 0));
  endtask

  // frames are sent one at a time, so start and finish come from the line queue
  task automatic send_and_time(input int length);
    int slot;
    slot = sent_tail % FRAMES;
    send_frame(length);
    wait (running);
    sent_start[slot] = $realtime;
    while (line_byte.size() != 0)
      #8;
    sent_finish[slot] = $realtime;
  endtask

  function automatic int outstanding();
    return sent_tail - sent_head;
  endfunction

endmodule
