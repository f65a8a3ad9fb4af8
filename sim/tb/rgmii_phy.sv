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
  localparam int GAP_BYTES = 12;
  localparam int RECEIVED = 256;
  localparam real HALF_PERIOD = 4.0 * (1.0 - PPM * 1.0e-6);

  // addresses of the management CPU and of the image
  localparam logic [47:0] CPU_ADDRESS = 48'h02_43_50_55_00_01;
  localparam logic [47:0] IMAGE_ADDRESS = 48'h02_45_52_4d_00_01;
  localparam logic [15:0] MANAGEMENT_TYPE = 16'h88b5;
  localparam logic [15:0] FILLER_TYPE = 16'h88b6;

  int errors = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int reset_pulses = 0;
  int log_file = 0;

  // planted fault of the self-test: every FCS from the image judged with one bit flipped
  bit plant_fcs = 1'b0;

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $display("%0.3f ns rgmii: ERROR %s", $realtime, message);
  endfunction

  // the last frames sent, with the bytes after the start delimiter
  logic [7:0] sent_bytes [FRAMES][LONGEST];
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

  // transmit side of the PHY: bytes to the image, both edges, and the text of each frame for the log
  logic [7:0] line_byte [$];
  logic line_valid [$];
  bit line_last [$];
  string line_text [$];

  // bytes after the EtherType of the next frame, filled by the caller of send_payload
  logic [7:0] payload [LONGEST];

  // idle bytes after each frame sent; a test shortens it to send requests faster than the image answers them
  int gap_bytes = GAP_BYTES;

  // filler frames use an EtherType that the management receiver ignores, so random bytes never form a
  // request
  task automatic send_frame(input int length);
    for (int i = 0; i < length - 18; i++)
      payload[i] = 8'($urandom);
    queue_frame(length, FILLER_TYPE, 1'b0);
  endtask

  task automatic send_payload(input int payload_length, input bit bad_fcs);
    int length;
    length = payload_length + 18;
    if (length < 64) begin
      for (int i = payload_length; i < 46; i++)
        payload[i] = 8'h00;
      length = 64;
    end
    queue_frame(length, MANAGEMENT_TYPE, bad_fcs);
  endtask

  task automatic queue_frame(input int length, input logic [15:0] ether_type, input bit bad_fcs);
    logic [31:0] crc;
    logic [7:0] value;
    logic [111:0] header;
    int slot;
    if (length > LONGEST) begin
      report_error($sformatf("frame of %0d bytes is longer than the model takes", length));
      return;
    end
    slot = sent_tail % FRAMES;
    header = {IMAGE_ADDRESS, CPU_ADDRESS, ether_type};
    crc = 32'hffffffff;
    for (int i = 0; i < length - 4; i++) begin
      value = i < 14 ? header[111 - 8 * i -: 8] : payload[i - 14];
      sent_bytes[slot][i] = value;
      crc = crc32_byte(crc, value);
    end
    crc = ~crc;
    if (bad_fcs)
      crc[0] = !crc[0];
    for (int i = 0; i < 4; i++)
      sent_bytes[slot][length - 4 + i] = crc[8 * i +: 8];
    line_text.push_back({"55555555555555d5", frame_text(slot, length)});
    for (int i = 0; i < 7; i++) begin
      line_byte.push_back(8'h55);
      line_valid.push_back(1'b1);
      line_last.push_back(1'b0);
    end
    line_byte.push_back(8'hd5);
    line_valid.push_back(1'b1);
    line_last.push_back(1'b0);
    for (int i = 0; i < length; i++) begin
      line_byte.push_back(sent_bytes[slot][i]);
      line_valid.push_back(1'b1);
      line_last.push_back(i == length - 1);
    end
    for (int i = 0; i < gap_bytes; i++) begin
      line_byte.push_back(8'h00);
      line_valid.push_back(1'b0);
      line_last.push_back(1'b0);
    end
    sent_tail = sent_tail + 1;
    frames_sent = frames_sent + 1;
  endtask

  function automatic string frame_text(input int slot, input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++)
      text = {text, $sformatf("%02h", sent_bytes[slot][i])};
    return text;
  endfunction

  // the PHY delays its receive clock by CLOCK_DELAY, so data changes in the middle of each clock phase
  bit running = 1'b0;
  real base_time;

  initial begin
    wait (reset_n === 1'b1);
    #(READY_DELAY);
    base_time = $realtime;
    running = 1'b1;
  end

  // a reset pulse from PHY_CONTROL after the power-up reset is counted; the model keeps its clocks running
  always @(negedge reset_n)
    if (running)
      reset_pulses = reset_pulses + 1;

  initial begin
    longint k;
    logic [7:0] value;
    logic valid;
    bit last;
    string text;
    k = 0;
    value = '0;
    valid = 1'b0;
    last = 1'b0;
    wait (running);
    forever begin
      #(base_time + k * HALF_PERIOD - $realtime);
      if ((k % 2) == 0) begin
        if (last) begin
          text = line_text.pop_front();
          if (log_file != 0)
            $fdisplay(log_file, "receive %s", text);
        end
        last = 1'b0;
        if (line_byte.size() > 0) begin
          value = line_byte.pop_front();
          valid = line_valid.pop_front();
          last = line_last.pop_front();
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
  logic [7:0] line_bytes [LONGEST + 16];
  int line_length = 0;
  bit line_active = 1'b0;
  bit line_errored = 1'b0;
  logic [3:0] low_nibble;
  logic transmit_enable;
  real last_rise = -1.0;
  int clock_cycles = 0;
  int idle_bytes = GAP_BYTES;
  longint idle_count = -1;
  longint frame_gap = -1;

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
      if (!line_active && idle_bytes < GAP_BYTES && !in_loss_window())
        report_error($sformatf("inter-frame gap of %0d bytes", idle_bytes));
      if (tx_control !== 1'b1) begin
        line_errored = 1'b1;
        if (!in_loss_window())
          report_error("TX_ER during a frame");
      end
      if (line_length < LONGEST + 16)
        line_bytes[line_length] = {tx_data, low_nibble};
      line_length = line_length + 1;
      if (!line_active)
        frame_gap = idle_count;
      line_active = 1'b1;
      idle_bytes = 0;
    end else begin
      if (tx_control === 1'b1)
        report_error("TX_ER outside a frame");
      if (line_active) begin
        end_of_frame();
        idle_count = 0;
      end
      if (idle_count >= 0)
        idle_count = idle_count + 1;
      line_active = 1'b0;
      line_errored = 1'b0;
      line_length = 0;
      if (idle_bytes < GAP_BYTES)
        idle_bytes = idle_bytes + 1;
    end
  end

  function automatic bit in_loss_window();
    return $realtime >= loss_start && $realtime <= loss_end + 2000.0;
  endfunction


  // frames from the image after the start delimiter, FCS removed, for the management CPU
  logic [7:0] received_bytes [RECEIVED][LONGEST];
  int received_length [RECEIVED];
  real received_time [RECEIVED];
  int received_head = 0;
  int received_tail = 0;

  // inside a loss window a frame may vanish or come back cut short, ended by TX_ER or by the end of the
  // frame, but never altered
  task automatic end_of_frame();
    int first;
    int length;
    logic [31:0] crc;
    if (log_file != 0)
      $fdisplay(log_file, "transmit %s %s%s", frame_gap < 0 ? "-" : $sformatf("%0d", frame_gap),
                line_text_of(0, line_length), line_errored ? " error" : "");
    if (line_errored) begin
      if (!in_loss_window())
        report_error("frame ended with TX_ER outside a reset");
      return;
    end
    first = 0;
    while (first < line_length && first < 8 && line_bytes[first] == 8'h55)
      first = first + 1;
    if (first != 7 || line_length <= 8 || line_bytes[first] != 8'hd5) begin
      if (!in_loss_window())
        report_error($sformatf("frame of %0d bytes without a 7-byte preamble and delimiter", line_length));
      return;
    end
    first = first + 1;
    length = line_length - first;
    if (length > LONGEST) begin
      report_error($sformatf("frame of %0d bytes from the image", length));
      return;
    end

    // FCS and minimum length; a short or damaged frame is accepted only inside a loss window
    crc = 32'hffffffff;
    for (int i = 0; i < length - 4; i++)
      crc = crc32_byte(crc, line_bytes[first + i]);
    crc = ~crc ^ 32'(plant_fcs);
    if (length < 64 || {line_bytes[first + length - 1], line_bytes[first + length - 2], line_bytes[first + length - 3],
                        line_bytes[first + length - 4]} != crc) begin
      if (!in_loss_window())
        report_error($sformatf("frame of %0d bytes from the image with a bad FCS or shorter than 64 bytes", length));
      return;
    end
    if (received_tail - received_head >= RECEIVED) begin
      report_error("received frames not taken by the CPU");
      return;
    end
    for (int i = 0; i < length - 4; i++)
      received_bytes[received_tail % RECEIVED][i] = line_bytes[first + i];
    received_length[received_tail % RECEIVED] = length - 4;
    received_time[received_tail % RECEIVED] = $realtime;
    received_tail = received_tail + 1;
    frames_received = frames_received + 1;
  endtask

  function automatic string line_text_of(input int first, input int length);
    string text;
    text = "";
    for (int i = 0; i < length; i++)
      text = {text, $sformatf("%02h", line_bytes[first + i])};
    return text;
  endfunction

  // a filler frame, returning once its last byte is on the pins
  task automatic send_and_time(input int length);
    send_frame(length);
    wait (running);
    while (line_byte.size() != 0)
      #8;
  endtask

endmodule
