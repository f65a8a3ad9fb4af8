`timescale 1ns / 1ps

module rgmii_echo_tb;

  real receive_period = 8.0;
  real transmit_period = 8.0016;
  int  frame_total = 400;

  logic        receive_clock = 0;
  logic        receive_reset = 1;
  logic [7:0]  receive_byte = '0;
  logic        receive_valid = 0;
  logic        receive_error = 0;
  logic        transmit_clock = 0;
  logic        transmit_reset = 1;
  logic [7:0]  transmit_byte;
  logic        transmit_enable;
  logic        transmit_error;
  logic [15:0] frame_count;
  logic [15:0] underrun_count;

  rgmii_echo dut (.*);

  always #(receive_period / 2) receive_clock = !receive_clock;
  always #(transmit_period / 2) transmit_clock = !transmit_clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  // frames sent, each marked when a reset or an error may cut it
  typedef byte unsigned frame_t [$];
  frame_t sent [$];
  bit     disturbed [$];
  bit     current_disturbed = 0;
  realtime last_reset = -1.0e9;
  int     exact = 0;
  int     cut = 0;
  int     lost = 0;

  // transmit side: collect frames and match them in order
  frame_t received;
  bit     receiving = 0;
  bit     saw_error = 0;

  always @(posedge transmit_clock) begin
    if (transmit_enable) begin
      if (!transmit_error)
        received.push_back(transmit_byte);
      receiving = 1;
      saw_error |= transmit_error;
    end else if (receiving) begin
      bit matched;
      matched = 0;
      while (!matched && sent.size() != 0) begin
        bit prefix;
        prefix = received.size() <= sent[0].size();
        for (int i = 0; i < received.size() && prefix; i++)
          prefix = received[i] == sent[0][i];
        if (prefix && received.size() == sent[0].size() && !saw_error) begin
          exact++;
          matched = 1;
        end else if (prefix && disturbed[0]) begin
          cut++;
          matched = 1;
        end else if (disturbed[0]) begin
          lost++;
        end else begin
          fail($sformatf("frame of %0d bytes does not match the next frame sent (%0d bytes)",
                         received.size(), sent[0].size()));
          matched = 1;
        end
        void'(sent.pop_front());
        void'(disturbed.pop_front());
      end
      if (!matched)
        fail($sformatf("frame of %0d bytes (first %h, error %b) sent back that was never received, last reset %0t",
                       received.size(), received[0], saw_error, last_reset));
      received.delete();
      receiving = 0;
      saw_error = 0;
    end
  end

  task automatic send_frame(int length, int error_at);
    frame_t frame;
    for (int i = 0; i < length; i++)
      frame.push_back(8'($urandom));
    current_disturbed = error_at >= 0 || $realtime - last_reset < 1000;
    sent.push_back(frame);
    disturbed.push_back(current_disturbed);
    for (int i = 0; i < length; i++) begin
      @(negedge receive_clock);
      receive_valid = 1;
      receive_byte = frame[i];
      receive_error = i == error_at;
      if (current_disturbed)
        disturbed[$] = 1;
    end
    @(negedge receive_clock);
    receive_valid = 0;
    receive_error = 0;
    if (current_disturbed)
      disturbed[$] = 1;
    repeat (12 + $urandom_range(3)) @(negedge receive_clock);
  endtask

  initial begin
    void'($value$plusargs("transmit_period=%f", transmit_period));
    repeat (4) @(posedge receive_clock);
    #0.1 receive_reset = 0;
    repeat (4) @(posedge transmit_clock);
    #0.1 transmit_reset = 0;
    repeat (40) @(posedge receive_clock);

    fork
      for (int frame = 0; frame < frame_total; frame++)
        send_frame($urandom_range(1518, 64), ($urandom_range(19) == 0) ? $urandom_range(60, 1) : -1);

      // resets of either side in the middle of frames
      repeat (6) begin
        repeat ($urandom_range(40000, 20000)) @(posedge receive_clock);
        current_disturbed = 1;
        last_reset = $realtime;
        foreach (disturbed[i])
          disturbed[i] = 1;
        if ($urandom_range(1)) begin
          #($urandom_range(7, 1));
          receive_reset = 1;
          repeat (8) @(posedge receive_clock);
          #0.1 receive_reset = 0;
        end else begin
          #($urandom_range(7, 1));
          transmit_reset = 1;
          repeat (8) @(posedge transmit_clock);
          #0.1 transmit_reset = 0;
        end
      end
    join

    repeat (3000) @(posedge transmit_clock);
    foreach (disturbed[i])
      if (!disturbed[i])
        fail("frame never sent back");

    if (exact < frame_total * 3 / 4)
      fail($sformatf("only %0d frames sent back whole", exact));
    $display("rgmii_echo_tb frames=%0d whole=%0d cut=%0d lost=%0d underruns=%0d errors=%0d",
             frame_total, exact, cut, lost, underrun_count, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
