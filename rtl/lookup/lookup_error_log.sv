module lookup_error_log
#(
  parameter int EVENTS = 2,
  parameter int GROUP = 8
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic [EVENTS-1:0]       corrected,
  input  logic [EVENTS-1:0]       uncorrectable,
  input  logic [EVENTS-1:0][15:0] address,
  input  logic                    count_write,
  input  logic [31:0]             count_value,
  output logic [15:0]             corrected_count,
  output logic [15:0]             uncorrectable_count,
  output logic [15:0]             last_address,
  output logic                    last_uncorrectable
);

  // a higher event number counts later, so it leaves its address
  localparam int GROUPS = (EVENTS + GROUP - 1) / GROUP;
  localparam int WIDE = GROUPS * GROUP;
  localparam int SUM_BITS = $clog2(GROUP + 1);

  logic [WIDE-1:0]       corrected_in;
  logic [WIDE-1:0]       uncorrectable_in;
  logic [WIDE-1:0][15:0] address_in;

  always_ff @(posedge clock) begin
    corrected_in <= WIDE'(corrected);
    uncorrectable_in <= WIDE'(uncorrectable);
    address_in <= (WIDE*16)'(address);
  end

  // per group: counts and the last error
  logic [GROUPS-1:0][SUM_BITS-1:0] corrected_sum;
  logic [GROUPS-1:0][SUM_BITS-1:0] uncorrectable_sum;
  logic [GROUPS-1:0]               group_valid;
  logic [GROUPS-1:0][15:0]         group_address;
  logic [GROUPS-1:0]               group_uncorrectable;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [SUM_BITS-1:0] count_corrected;
    logic [SUM_BITS-1:0] count_uncorrectable;
    logic                found;
    logic [15:0]         where;
    logic                bad;

    always_comb begin
      count_corrected = '0;
      count_uncorrectable = '0;
      found = 1'b0;
      where = '0;
      bad = 1'b0;
      for (int e = 0; e < GROUP; e++) begin
        count_corrected += SUM_BITS'(corrected_in[g*GROUP + e]);
        count_uncorrectable += SUM_BITS'(uncorrectable_in[g*GROUP + e]);
        if (corrected_in[g*GROUP + e] || uncorrectable_in[g*GROUP + e]) begin
          found = 1'b1;
          where = address_in[g*GROUP + e];
          bad = uncorrectable_in[g*GROUP + e];
        end
      end
    end

    always_ff @(posedge clock) begin
      corrected_sum[g] <= count_corrected;
      uncorrectable_sum[g] <= count_uncorrectable;
      group_valid[g] <= found;
      group_address[g] <= where;
      group_uncorrectable[g] <= bad;
    end
  end

  // accumulate
  logic [15:0] add_corrected;
  logic [15:0] add_uncorrectable;
  logic        any_error;
  logic [15:0] newest_address;
  logic        newest_uncorrectable;

  always_comb begin
    add_corrected = '0;
    add_uncorrectable = '0;
    any_error = 1'b0;
    newest_address = '0;
    newest_uncorrectable = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      add_corrected += 16'(corrected_sum[g]);
      add_uncorrectable += 16'(uncorrectable_sum[g]);
      if (group_valid[g]) begin
        any_error = 1'b1;
        newest_address = group_address[g];
        newest_uncorrectable = group_uncorrectable[g];
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
      last_address <= '0;
      last_uncorrectable <= 1'b0;
    end else begin
      if (any_error) begin
        last_address <= newest_address;
        last_uncorrectable <= newest_uncorrectable;
      end
      if (count_write) begin
        corrected_count <= count_value[15:0];
        uncorrectable_count <= count_value[31:16];
      end else begin
        corrected_count <= corrected_count + add_corrected;
        uncorrectable_count <= uncorrectable_count + add_uncorrectable;
      end
    end
  end

endmodule
