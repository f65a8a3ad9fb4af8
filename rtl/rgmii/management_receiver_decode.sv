module management_receiver_decode
  import update_pkg::*;
(
  input  logic [11:0][7:0] command_bytes,
  output update_command_t  command
);

  // byte 0 of the command is the opcode, sent first
  logic [7:0]  opcode;
  logic [15:0] vlan;
  logic [47:0] mac;
  logic [15:0] address;
  logic [31:0] value;

  assign opcode = command_bytes[11];
  assign vlan = {command_bytes[10], command_bytes[9]};
  assign mac = {command_bytes[8], command_bytes[7], command_bytes[6], command_bytes[5], command_bytes[4],
                command_bytes[3]};
  assign address = {command_bytes[10], command_bytes[9]};
  assign value = {command_bytes[8], command_bytes[7], command_bytes[6], command_bytes[5]};

  // operands the engine cannot range-check are refused here, everything else unknown becomes OP_NONE
  always_comb begin
    command = '0;
    case (opcode)
      8'h01, 8'h02: begin
        if (vlan[15:12] == 4'd0) begin
          command.opcode = OP_MAC_DELETE;
          command.vlan = vlan[11:0];
          command.mac = mac;
          if (opcode == 8'h01) begin
            command.opcode = OP_MAC_INSERT;
            command.tag = {command_bytes[2], command_bytes[1]};
          end
        end
      end

      8'h03, 8'h04: begin
        command.opcode = OP_PREFIX_DELETE;
        command.vlan = {4'd0, command_bytes[10]};
        command.mac = {16'd0, command_bytes[9], command_bytes[8], command_bytes[7], command_bytes[6]};
        if (opcode == 8'h03) begin
          command.opcode = OP_PREFIX_INSERT;
          command.tag = {command_bytes[5], command_bytes[4]};
        end
      end

      8'h05: begin
        if (command_bytes[9][7:1] == 7'd0) begin
          command.opcode = OP_PORT_WRITE;
          command.vlan = {4'd0, command_bytes[10]};
          command.flag = command_bytes[9][0];
          command.tag = {command_bytes[8], command_bytes[7]};
        end
      end

      8'h06: begin
        if (vlan[15:12] == 4'd0 && command_bytes[8][7:1] == 7'd0) begin
          command.opcode = OP_VLAN_WRITE;
          command.vlan = vlan[11:0];
          command.flag = command_bytes[8][0];
          command.tag = {command_bytes[7], command_bytes[6]};
        end
      end

      // register writes that the engine carries out
      8'h07: begin
        if (address == 16'h0008) begin
          command.opcode = OP_DEFAULT_TAG;
          command.tag = value[15:0];
        end else if (address == 16'h000C) begin
          command.opcode = OP_PRECEDENCE;
          command.tag = {4'd0, value[11:0]};
        end else if (address == 16'h0020 && value[31]) begin
          command.opcode = OP_INJECT;
          command.vlan = {10'd0, value[1:0]};
          command.flag = value[23];
          command.mac = {33'd0, value[22:16], 1'b0, value[14:8]};
        end else if (address[15:12] == 4'h1 && address[1:0] == 2'd0) begin
          // rows above 29 reach the engine, which refuses them
          command.opcode = OP_HASH_WRITE;
          command.vlan = {3'd0, address[11:3]};
          command.flag = address[2];
          command.mac = {16'd0, value};
        end
      end

      default: ;
    endcase
  end

  logic unused;
  assign unused = &{1'b0, command_bytes[0]};

endmodule
