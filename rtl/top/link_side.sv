module link_side
  import ermine_pkg::*;
#(
  parameter int SIDE = 0
) (
  input  logic                        core_clock,
  input  logic                        core_power_reset,
  input  logic                        core_reset,
  input  logic [15:0]                 default_tag,
  input  logic                        receive_reset_request,

  input  logic                        edge_clock_source,
  output logic                        transmit_clock,
  input  logic                        transmit_reset,
  input  logic                        transmit_clock_stop,
  input  logic                        transmit_gearing_reset,

  input  logic                        descriptor_clock,
  input  logic [DESCRIPTOR_LANES-1:0] descriptor_data,
  output logic                        result_clock,
  output logic [RESULT_LANES-1:0]     result_data,

  // status in the core domain, for the registers
  output logic [5:0]                  link_state,
  output logic [15:0]                 crc_error_count,
  output logic [15:0]                 gap_count,
  output logic [7:0]                  retrain_count,
  output logic                        receive_in_reset,
  output link_margin_t                margin,
  output logic                        margin_valid,

  // core ends of the crossings
  output logic                        lane_entry_valid,
  output lane_entry_t                 lane_entry,
  input  logic                        lane_entry_ready,
  output logic                        entry_stream_drained,
  input  logic                        lane_result_valid,
  input  result_entry_t               lane_result,
  output logic                        lane_result_ready
);

  localparam int RECEIVE_DEPTH_LOG2 = 8;
  localparam int RESULT_DEPTH_LOG2 = 8;

  // receive domain
  logic        clock_present;
  logic        aligned;
  logic [15:0] receive_crc_count;
  logic [15:0] receive_gap_count;
  logic        receive_clock;
  logic        receive_reset;
  logic        entry_valid;
  lane_entry_t entry;
  logic        entry_ready;
  logic        port_open;
  logic        accepting;
  logic [8:0]  resume_sequence;
  logic        peer_aligned;
  link_margin_t receive_margin;
  logic        receive_hold;

  descriptor_link #(.LANES(DESCRIPTOR_LANES)) receiver (
    .pin_clock(descriptor_clock),
    .pin_data(descriptor_data),
    .core_clock,
    .core_power_reset,
    .reset_request(receive_reset_request),
    .clock_present,
    .receive_clock,
    .receive_reset,
    .entry_valid,
    .entry,
    .entry_ready,
    .port_open,
    .aligned,
    .accepting,
    .resume_sequence,
    .peer_aligned,
    .crc_error_count(receive_crc_count),
    .gap_count(receive_gap_count),
    .retrain_count,
    .margin(receive_margin),
    .receive_hold
  );

  // receive to core
  logic        lane_port_open;

  crossing_fifo #(
    .WIDTH($bits(lane_entry_t)),
    .DEPTH_LOG2(RECEIVE_DEPTH_LOG2)
  ) entry_crossing (
    .write_clock(receive_clock),
    .write_reset(receive_reset),
    .write_data(entry),
    .write_valid(entry_valid),
    .write_ready(entry_ready),
    .write_open(port_open),
    .read_clock(core_clock),
    .read_reset(core_reset),
    .read_data(lane_entry),
    .read_valid(lane_entry_valid),
    .read_ready(lane_entry_ready),
    .read_open(lane_port_open),
    .writer_drained(entry_stream_drained)
  );

  // core to transmit
  logic          result_valid;
  result_entry_t result;
  logic          result_ready;
  logic          result_stream_drained;
  logic          result_port_open;
  logic          result_read_open;
  logic [15:0]   transmit_default_tag;
  logic          core_running;
  logic          training;
  logic          status_active;

  // the transmit domain takes its reset on a clock edge, so no register of a frame being built or sent
  // changes between edges, and the frame on the pins runs out whole (result transmitter)
  /* verilator lint_off PROCASSINIT */
  logic [1:0] transmit_reset_sampled = '1;
  /* verilator lint_on PROCASSINIT */
  logic       transmit_stop;

  always_ff @(posedge transmit_clock)
    transmit_reset_sampled <= {transmit_reset_sampled[0], transmit_reset};

  assign transmit_stop = transmit_reset_sampled[1];

  crossing_fifo #(
    .WIDTH($bits(result_entry_t)),
    .DEPTH_LOG2(RESULT_DEPTH_LOG2)
  ) result_crossing (
    .write_clock(core_clock),
    .write_reset(core_reset),
    .write_data(lane_result),
    .write_valid(lane_result_valid),
    .write_ready(lane_result_ready),
    .write_open(result_port_open),
    .read_clock(transmit_clock),
    .read_reset(transmit_stop),
    .read_data(result),
    .read_valid(result_valid),
    .read_ready(result_ready),
    .read_open(result_read_open),
    .writer_drained(result_stream_drained)
  );

  bus_crossing #(.WIDTH(16)) default_tag_crossing (
    .source_clock(core_clock),
    .source_data(default_tag),
    .destination_clock(transmit_clock),
    .destination_reset(transmit_stop),
    .destination_data(transmit_default_tag)
  );

  assign core_running = !core_reset;

  result_link #(.SIDE(SIDE)) transmitter (
    .edge_clock_source,
    .transmit_clock,
    .clock_stop(transmit_clock_stop),
    .gearing_reset(transmit_gearing_reset),
    .transmit_reset(transmit_stop),
    .result_valid,
    .result,
    .result_ready,
    .result_stream_drained,
    .aligned,
    .accepting,
    .peer_aligned,
    .resume_sequence,
    .core_running,
    .default_tag(transmit_default_tag),
    .training,
    .status_active,
    .pin_clock(result_clock),
    .pin_data(result_data)
  );

  // status into the core domain, reset only at power-up so that it reads true while the tables are cleared.
  // The flags are independent levels, and the counters a held bus that keeps its last value while the
  // receive clock is absent.
  logic [2:0] receive_flags;
  logic [1:0] transmit_flags;

  synchronizer #(.WIDTH(4), .RESET_VALUE(4'b0001)) receive_state_crossing (
    .clock(core_clock),
    .reset(core_power_reset),
    .data_in({aligned, accepting, peer_aligned, receive_reset}),
    .data_out({receive_flags, receive_in_reset})
  );

  synchronizer #(.WIDTH(2), .RESET_VALUE(2'b11)) transmit_state_crossing (
    .clock(core_clock),
    .reset(core_power_reset),
    .data_in({training, status_active}),
    .data_out(transmit_flags)
  );

  assign link_state = {transmit_flags[0], transmit_flags[1], clock_present, receive_flags[0], receive_flags[1],
                       receive_flags[2]};

  bus_crossing #(.WIDTH(32)) counter_crossing (
    .source_clock(receive_clock),
    .source_data({receive_crc_count, receive_gap_count}),
    .destination_clock(core_clock),
    .destination_reset(core_power_reset),
    .destination_data({crc_error_count, gap_count})
  );

  // training results, one bus so that a read never mixes two trainings
  bus_crossing #(.WIDTH($bits(link_margin_t))) margin_crossing (
    .source_clock(receive_clock),
    .source_data(receive_margin),
    .destination_clock(core_clock),
    .destination_reset(core_power_reset),
    .destination_data(margin)
  );

  // The valid bit drops while the side is held or asked to reset, and rises with the next count that the
  // crossing delivers. The register bus reads the flop's next value, so a read in the cycle that a hold
  // begins already returns 0.
  logic       margin_hold;
  logic       margin_delivered;
  logic [2:0] margin_count_seen;
  logic       margin_valid_state;

  assign margin_hold = receive_reset_request || receive_hold;
  assign margin_delivered = margin.count != margin_count_seen;
  assign margin_valid = !margin_hold && (margin_valid_state || margin_delivered);

  always_ff @(posedge core_clock or posedge core_power_reset) begin
    if (core_power_reset) begin
      margin_count_seen <= '0;
      margin_valid_state <= 1'b0;
    end else begin
      margin_count_seen <= margin.count;
      margin_valid_state <= margin_valid;
    end
  end

  // open flags are for the register bus only
  logic unused;
  assign unused = &{1'b0, lane_port_open, result_port_open, result_read_open};

endmodule
