`timescale 1ns/1ps

module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1,
  parameter real MIN_PERIOD = 400.0,
  parameter real MIN_HIGH = 160.0,
  parameter real MIN_LOW = 160.0,
  parameter real SETUP = 10.0,
  parameter real HOLD = 10.0,
  parameter real OUTPUT_DELAY = 300.0
) (
  input  logic mdc,
  inout  wire  mdio,
  input  logic reset_n
);

  localparam int MESSAGE_LIMIT = 20;

  int errors = 0;
  int reads = 0;
  int writes = 0;
  int frames_ignored = 0;
  logic [4:0]  last_write_register = '0;
  logic [15:0] last_write_data = '0;

  logic [15:0] registers [32];

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors <= MESSAGE_LIMIT)
      $display("%0.3f ns mdio_phy: ERROR %s", $realtime, message);
  endfunction

  // register r starts as 0xA500 + r, so a read shows which register answered
  task automatic clear_registers();
    for (int r = 0; r < 32; r++)
      registers[r] = 16'hA500 + 16'(r);
  endtask

  initial clear_registers();

  always @(negedge reset_n) clear_registers();

  // output of the phy, released unless it answers a read
  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  // mdc shape
  real last_rise = -1.0;
  real last_fall = -1.0;

  always @(posedge mdc) begin
    if (reset_n === 1'b1) begin
      if (last_rise >= 0.0 && $realtime - last_rise < MIN_PERIOD)
        report_error($sformatf("mdc period %0.1f ns", $realtime - last_rise));
      if (last_fall >= 0.0 && $realtime - last_fall < MIN_LOW)
        report_error($sformatf("mdc low for %0.1f ns", $realtime - last_fall));
    end
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (reset_n === 1'b1 && last_rise >= 0.0 && $realtime - last_rise < MIN_HIGH)
      report_error($sformatf("mdc high for %0.1f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // set-up and hold of the bits that the station drives
  real last_change = -1.0;
  wire station_bit;

  always @(mdio) begin
    if (reset_n === 1'b1 && station_bit && !drive && last_rise >= 0.0 && $realtime - last_rise < HOLD)
      report_error($sformatf("mdio changed %0.1f ns after mdc rose", $realtime - last_rise));
    last_change = $realtime;
  end

  // frame decoder, one bit per mdc rising edge
  typedef enum int {IDLE, START, OPCODE, PHY, REGISTER, TURNAROUND, DATA} phase_t;

  phase_t      phase = IDLE;
  int          ones = 0;
  int          count = 0;
  logic [1:0]  opcode = '0;
  logic [4:0]  phy = '0;
  logic [4:0]  register_number = '0;
  logic [15:0] data = '0;
  logic        answering = 1'b0;

  task automatic put(input logic value, input logic enable);
    #(OUTPUT_DELAY);
    drive_value = value;
    drive = enable;
  endtask

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (reset_n !== 1'b1) begin
      phase = IDLE;
      ones = 0;
      answering = 1'b0;
      drive = 1'b0;
    end else begin
      if (station_bit && last_change >= 0.0 && $realtime - last_change < SETUP)
        report_error($sformatf("mdio set up %0.1f ns before mdc rose", $realtime - last_change));
      if (station_bit && $isunknown(sample))
        report_error("mdio unknown at mdc rising edge");

      case (phase)
        IDLE: begin
          if (sample === 1'b1) begin
            ones = ones + 1;
          end else if (sample === 1'b0) begin
            if (ones >= 32) begin
              phase = START;
            end else if (ones > 0) begin
              report_error($sformatf("preamble of %0d ones", ones));
              frames_ignored = frames_ignored + 1;
            end
            ones = 0;
          end
        end

        START: begin
          if (sample !== 1'b1) begin
            report_error("start field is not 01");
            frames_ignored = frames_ignored + 1;
            phase = IDLE;
          end else begin
            phase = OPCODE;
            count = 0;
          end
        end

        OPCODE: begin
          opcode = {opcode[0], sample};
          count = count + 1;
          if (count == 2) begin
            if (opcode != 2'b10 && opcode != 2'b01) begin
              report_error($sformatf("opcode %b", opcode));
              frames_ignored = frames_ignored + 1;
              phase = IDLE;
            end else begin
              phase = PHY;
              count = 0;
            end
          end
        end

        PHY: begin
          phy = {phy[3:0], sample};
          count = count + 1;
          if (count == 5) begin
            phase = REGISTER;
            count = 0;
          end
        end

        REGISTER: begin
          register_number = {register_number[3:0], sample};
          count = count + 1;
          if (count == 5) begin
            phase = TURNAROUND;
            count = 0;
            answering = opcode == 2'b10 && phy == ADDRESS;
            data = registers[register_number];
          end
        end

        // a read's turnaround is released by the station for the first bit and driven low by the phy for the
        // second; a write's carries 10
        TURNAROUND: begin
          count = count + 1;
          if (opcode == 2'b10) begin
            if (count == 1) begin
              if (sample !== 1'b1 && !answering)
                report_error("turnaround of a read not released");
              if (answering)
                fork put(1'b0, 1'b1); join_none
            end
          end else if ((count == 1 && sample !== 1'b1) || (count == 2 && sample !== 1'b0)) begin
            report_error("turnaround of a write is not 10");
          end
          if (count == 2) begin
            phase = DATA;
            count = 0;
            if (answering)
              fork put(data[15], 1'b1); join_none
          end
        end

        DATA: begin
          count = count + 1;
          if (opcode == 2'b01)
            data = {data[14:0], sample};
          if (answering) begin
            if (count < 16)
              fork put(data[15 - count], 1'b1); join_none
            else
              fork put(1'b1, 1'b0); join_none
          end
          if (count == 16) begin
            if (opcode == 2'b01 && phy == ADDRESS) begin
              registers[register_number] = data;
              last_write_register = register_number;
              last_write_data = data;
              writes = writes + 1;
              $display("%0.3f ns mdio_phy: write register %0d data %04h", $realtime, register_number, data);
            end else if (answering) begin
              reads = reads + 1;
              $display("%0.3f ns mdio_phy: read register %0d data %04h", $realtime, register_number,
                       registers[register_number]);
            end
            answering = 1'b0;
            phase = IDLE;
          end
        end

        default: phase = IDLE;
      endcase
    end
  end

  // the station drives every bit except those of a read from the turnaround on
  assign station_bit = !(opcode == 2'b10 && (phase == TURNAROUND || phase == DATA));

endmodule
