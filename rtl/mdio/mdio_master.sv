module mdio_master #(
  parameter int HALF_PERIOD = 16
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int TURNAROUND_BIT = 46;
  localparam int DATA_BIT = 48;
  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  logic mdio_sampled;

  synchronizer #(.RESET_VALUE(1'b1)) mdio_crossing (
    .clock,
    .reset,
    .data_in(mdio_in),
    .data_out(mdio_sampled)
  );

  // frame as sent, first bit in 63: preamble, start 01, opcode, addresses, turnaround, data
  logic [FRAME_BITS-1:0] frame;
  logic                  reading;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic [15:0]           shift;

  function automatic logic [FRAME_BITS-1:0] frame_of(input logic read_access, input logic [4:0] phy,
                                                     input logic [4:0] register_number, input logic [15:0] data);
    return {32'hFFFF_FFFF, 2'b01, read_access ? 2'b10 : 2'b01, phy, register_number,
            read_access ? 18'h3_FFFF : {2'b10, data}};
  endfunction

  // mdio changes with the falling edge of mdc, so it is set up and held for half a period around the
  // rising edge; read data is taken from the synchronizer as mdc rises, about 30 ns before the pin edge,
  // which leaves more than 80 ns after the phy's 300 ns output delay
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      frame <= '0;
      reading <= 1'b0;
      bit_index <= '0;
      phase <= '0;
      shift <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_drive <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!busy) begin
        if (start) begin
          frame <= frame_of(read, phy_address, register_address, write_data) << 1;
          reading <= read;
          bit_index <= '0;
          phase <= '0;
          busy <= 1'b1;
          mdio_out <= 1'b1;
          mdio_drive <= 1'b1;
        end
      end else if (phase == PHASE_BITS'(HALF_PERIOD - 1)) begin
        mdc <= 1'b1;
        phase <= phase + 1'b1;
        if (reading && bit_index >= 6'(DATA_BIT))
          shift <= {shift[14:0], mdio_sampled};
      end else if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
        mdc <= 1'b0;
        phase <= '0;
        if (bit_index == 6'(FRAME_BITS - 1)) begin
          busy <= 1'b0;
          done <= 1'b1;
          mdio_out <= 1'b1;
          mdio_drive <= 1'b0;
          if (reading)
            read_data <= shift;
        end else begin
          bit_index <= bit_index + 1'b1;
          frame <= frame << 1;
          mdio_out <= frame[FRAME_BITS-1];
          mdio_drive <= !(reading && bit_index + 1'b1 >= 6'(TURNAROUND_BIT));
        end
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
