module rgmii_shell
  import update_pkg::*;
(
  input  logic        receive_clock,
  input  logic        receive_reset,
  input  logic [3:0]  pin_receive_data,
  input  logic        pin_receive_control,

  input  logic        transmit_clock,
  input  logic        transmit_reset,
  output logic        pin_transmit_clock,
  output logic [3:0]  pin_transmit_data,
  output logic        pin_transmit_control,

  input  logic            core_clock,
  input  logic            core_reset,
  output logic            command_valid,
  output update_command_t command,
  input  logic            command_ready,

  output logic [15:0]     frame_count,
  output logic [15:0]     underrun_count,
  output logic [15:0]     accepted_count,
  output logic [15:0]     fcs_error_count,
  output logic [15:0]     rejected_count,
  output logic [15:0]     expected_sequence
);

  // receive cells, rising edge first
  logic [3:0] receive_rise;
  logic [3:0] receive_fall;
  logic       control_rise;
  logic       control_fall;

  for (genvar i = 0; i < 4; i++) begin : receive_data
    IDDRX1F sampler (
      .D(pin_receive_data[i]),
      .SCLK(receive_clock),
      .RST(1'b0),
      .Q0(receive_rise[i]),
      .Q1(receive_fall[i])
    );
  end

  IDDRX1F receive_control_cell (
    .D(pin_receive_control),
    .SCLK(receive_clock),
    .RST(1'b0),
    .Q0(control_rise),
    .Q1(control_fall)
  );

  logic [7:0] transmit_byte;
  logic       transmit_enable;
  logic       transmit_error;

  rgmii_echo echo (
    .receive_clock,
    .receive_reset,
    .receive_byte({receive_fall, receive_rise}),
    .receive_valid(control_rise),
    .receive_error(control_rise ^ control_fall),
    .transmit_clock,
    .transmit_reset,
    .transmit_byte,
    .transmit_enable,
    .transmit_error,
    .frame_count,
    .underrun_count
  );

  // command frames
  logic [15:0] command_frame_count;

  management_receiver receiver (
    .receive_clock,
    .receive_reset,
    .receive_byte({receive_fall, receive_rise}),
    .receive_valid(control_rise),
    .receive_error(control_rise ^ control_fall),
    .core_clock,
    .core_reset,
    .command_valid,
    .command,
    .command_ready,
    .frame_count(command_frame_count),
    .accepted_count,
    .fcs_error_count,
    .rejected_count,
    .expected_sequence
  );

  // transmit cells, clock edge-aligned for a phy that adds the delay
  for (genvar i = 0; i < 4; i++) begin : transmit_data
    ODDRX1F driver (
      .SCLK(transmit_clock),
      .RST(1'b0),
      .D0(transmit_byte[i]),
      .D1(transmit_byte[i+4]),
      .Q(pin_transmit_data[i])
    );
  end

  ODDRX1F transmit_control_cell (
    .SCLK(transmit_clock),
    .RST(1'b0),
    .D0(transmit_enable),
    .D1(transmit_enable ^ transmit_error),
    .Q(pin_transmit_control)
  );

  ODDRX1F transmit_clock_cell (
    .SCLK(transmit_clock),
    .RST(1'b0),
    .D0(1'b1),
    .D1(1'b0),
    .Q(pin_transmit_clock)
  );

  // read by the register bus in the full image
  logic unused;
  assign unused = &{1'b0, command_frame_count};

endmodule
