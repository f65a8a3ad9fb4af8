module lookup_count
  import lookup_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                                  clock,
  input  logic                                  reset,

  // read, cycle STAGE_COUNT
  input  logic [BUCKET_BITS-1:0]                read_address,

  // counts and change, cycle STAGE_COUNT_CHANGE, written in the next cycle at the address read
  output logic [SLOTS-1:0][COUNT_BITS-1:0]      count,
  input  logic [SLOTS-1:0]                      write,
  input  logic [COUNT_BITS-1:0]                 write_value
);

  localparam int BLOCKS = (SLOTS + 1) / 2;
  localparam int DELAY = STAGE_COUNT_CHANGE - STAGE_COUNT;
  localparam int HISTORY = DELAY - 1;

  logic [DELAY:1][BUCKET_BITS-1:0]      address;
  logic [BLOCKS-1:0][17:0]              read_word;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     stored;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     merged;
  logic [SLOTS-1:0][COUNT_BITS-1:0]     merged_held;
  logic                                 follows;

  // writes in the order presented, the one at the block now first
  logic [HISTORY:0]                     history_valid;
  logic [BUCKET_BITS-1:0]               history_address [HISTORY+1];
  logic [SLOTS-1:0]                     history_ways [HISTORY+1];
  logic [COUNT_BITS-1:0]                history_value [HISTORY+1];

  always_ff @(posedge clock) begin
    address[1] <= read_address;
    for (int s = 2; s <= DELAY; s++)
      address[s] <= address[s-1];
  end

  for (genvar b = 0; b < BLOCKS; b++) begin : column
    logic [13:0] read_address_block;
    logic [13:0] write_address_block;
    logic [17:0] in_b;
    // verilator lint_off UNUSEDSIGNAL
    logic [17:0] out_a, out_b;
    // verilator lint_on UNUSEDSIGNAL
    logic [1:0]  enables;

    assign read_address_block = {read_address, 4'b0011};
    assign enables = {2 * b + 1 < SLOTS ? history_ways[0][(2 * b + 1) % SLOTS] : 1'b0, history_ways[0][2 * b]};
    assign write_address_block = {history_address[0], 2'b00, enables};
    assign in_b = {1'b0, (2 * b + 1 < SLOTS ? history_value[0] : COUNT_BITS'(0)), 1'b0, history_value[0]};

    lookup_block #(.DATA_WIDTH(18), .SITE(-1)) block (
      .clock     (clock),
      .write     ({history_valid[0], 1'b0}),
      .address_a (read_address_block),
      .address_b (write_address_block),
      .in_a      (18'd0),
      .in_b      (in_b),
      .out_a     (out_a),
      .out_b     (out_b)
    );

    // the word is registered in the fabric before any logic
    always_ff @(posedge clock)
      read_word[b] <= out_a;
  end

  for (genvar w = 0; w < SLOTS; w++) begin : slot
    assign stored[w] = read_word[w / 2][9 * (w % 2) +: COUNT_BITS];
  end

  // The word read misses the writes of the slots issued up to DELAY + 1 cycles before. Those already presented
  // are laid over it a cycle before the change, newest last, and the write of the slot just ahead, which is
  // only being formed then, is taken in the cycle of the change, so the change itself never waits on a compare
  always_comb begin
    merged = stored;
    for (int h = HISTORY; h >= 0; h--)
      for (int w = 0; w < SLOTS; w++)
        if (history_valid[h] && history_ways[h][w] && history_address[h] == address[DELAY-1])
          merged[w] = history_value[h];
  end

  always_ff @(posedge clock) begin
    merged_held <= merged;
    follows <= address[DELAY-1] == address[DELAY];
  end

  always_comb begin
    count = merged_held;
    for (int w = 0; w < SLOTS; w++)
      if (follows && history_valid[0] && history_ways[0][w])
        count[w] = history_value[0];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-1:0], write != '0};
    end
  end

  always_ff @(posedge clock) begin
    history_address[0] <= address[DELAY];
    history_ways[0] <= write;
    history_value[0] <= write_value;
    for (int h = 1; h <= HISTORY; h++) begin
      history_address[h] <= history_address[h-1];
      history_ways[h] <= history_ways[h-1];
      history_value[h] <= history_value[h-1];
    end
  end

endmodule
