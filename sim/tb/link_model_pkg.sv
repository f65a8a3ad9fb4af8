`timescale 1ns/1ps

package link_model_pkg;

  localparam int DESCRIPTOR_LANES = 13;
  localparam int RESULT_LANES = 4;
  localparam int WORD_BITS = 9;
  localparam int FRAME_BITS = 36;
  localparam int SLOTS_PER_SUPERFRAME = 64;
  localparam int WINDOW = 125;
  localparam real BIT_PERIOD = 1.0 / 0.6;

  localparam logic [1:0] TYPE_IDLE = 2'b00;
  localparam logic [1:0] TYPE_DATA = 2'b01;
  localparam logic [1:0] TYPE_SYNC = 2'b10;
  localparam logic [1:0] TYPE_STATUS = 2'b11;

  localparam logic [2:0] SOURCE_DEFAULT = 3'd0;
  localparam logic [2:0] SOURCE_IPV4 = 3'd4;
  localparam logic [2:0] SOURCE_QUARANTINE = 3'd5;
  localparam logic [2:0] SOURCE_ERROR = 3'd7;

  int monitor_errors = 0;

  // port 6, VLAN 12, MAC 48, IPv4 32
  typedef logic [97:0] descriptor_t;

  function automatic logic [7:0] crc8(input logic [116:0] slot);
    logic [7:0] crc;
    crc = 8'hff;
    for (int i = 116; i >= 8; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ slot[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  function automatic logic [5:0] crc6(input logic [35:0] slot);
    logic [5:0] crc;
    crc = 6'h3f;
    for (int i = 35; i >= 6; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ slot[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  function automatic logic [116:0] descriptor_slot(input descriptor_t descriptor, input logic [8:0] number);
    logic [116:0] slot;
    slot = {TYPE_DATA, descriptor, number, 8'h00};
    slot[7:0] = crc8(slot);
    return slot;
  endfunction

  function automatic logic [116:0] control_slot(input logic [1:0] kind, input logic [8:0] number,
                                                input logic peer_aligned);
    logic [116:0] slot;
    slot = '0;
    slot[116:115] = kind;
    slot[114] = peer_aligned;
    slot[16:8] = number;
    slot[7:0] = crc8(slot);
    return slot;
  endfunction

  // training frame of one lane, first bit in bit 35
  function automatic logic [35:0] training_frame(input int lane, input logic state);
    logic [3:0] number;
    number = 4'(lane);
    return {9'b1_1111_1110, 1'b0, number, ~number, 1'b0, state, ~state, 6'b001011, 9'b0_1010_1010};
  endfunction

endpackage
