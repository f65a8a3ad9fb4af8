module lookup_mac
  import lookup_pkg::*;
#(
  parameter bit PLACED = 1'b0
) (
  input  logic                                          clock,

  // access, cycle 2
  input  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0]   bucket,
  input  logic [1:0][MAC_RAMS-1:0]                      write,
  input  logic [1:0][MAC_WORD-1:0]                      write_data,

  // compare, cycle 7
  input  logic [1:0][KEY_BITS-1:0]                      key,
  input  logic [1:0]                                    hole,

  // words, cycle 8
  output status_t [1:0][MAC_RAMS-1:0]                   status,
  output mac_read_t [1:0][MAC_RAMS-1:0]                 hole_read,

  // result, cycle 8
  output logic [1:0]                                    hit,
  output logic [1:0][3:0]                               hit_ram,
  output logic [1:0][MAC_RAMS-1:0]                      slot_match,
  output logic [1:0]                                    error,
  output logic [1:0]                                    hidden,
  output logic [1:0][15:0]                              tag,
  output logic [1:0]                                    flag
);

  logic [1:0][SUB_TABLES-1:0][BUCKET_BITS-1:0]          bucket_held;
  logic [1:0][MAC_RAMS-1:0]                             write_held;
  logic [1:0][MAC_WORD-1:0]                             data_held;
  logic [1:0][MAC_RAMS-1:0][MAC_WORD-1:0]               word;
  logic [1:0][MAC_RAMS-1:0][MAC_WORD-1:0]               stored;
  logic [1:0][MAC_RAMS-1:0][MAC_DATA-1:0]               raw;
  logic [1:0][MAC_RAMS-1:0][MAC_WORD-MAC_DATA-1:0]      syndrome;
  logic [1:0][MAC_RAMS-1:0]                             match;

  assign slot_match = match;
  logic [1:0][MAC_RAMS-1:0][15:0]                       slot_tag;
  logic [1:0][MAC_RAMS-1:0]                             slot_flag;
  logic [1:0][MAC_RAMS-1:0]                             slot_hidden;

  // the 60 blocks lie all over the die, so their addresses leave registers that feed nothing else
  always_ff @(posedge clock) begin
    bucket_held <= bucket;
    write_held <= write;
    data_held <= write_data;
  end

  // one ram per sub-table and way, read in cycle 3
  for (genvar r = 0; r < MAC_RAMS; r++) begin : way
    logic [1:0][BUCKET_BITS-1:0] address;
    logic [1:0][MAC_WORD-1:0]    read;

    assign address = {bucket_held[1][r / WAYS], bucket_held[0][r / WAYS]};

    lookup_ram #(.WIDTH(MAC_WORD), .ADDRESS_BITS(BUCKET_BITS), .SITE(PLACED ? MAC_SITES + 5 * r : -1)) memory (
      .clock      (clock),
      .write      ({write_held[1][r], write_held[0][r]}),
      .address    (address),
      .write_data (data_held),
      .read_data  (read)
    );

    assign word[0][r] = read[0];
    assign word[1][r] = read[1];
  end

  for (genvar p = 0; p < 2; p++) begin : lane
    for (genvar r = 0; r < MAC_RAMS; r++) begin : slot
      logic [MAC_WORD-MAC_DATA-1:0] check;
      logic [MAC_DATA-1:0]          data;
      status_t                      decoded;
      logic [4:0]                   copies;
      logic                         majority;

      // the words arrive in cycle 5 from blocks all over the die, so they are registered before any logic
      always_ff @(posedge clock) begin
        stored[p][r] <= word[p][r];
      end

      // cycle 6: syndrome
      lookup_syndrome #(.DATA_BITS(MAC_DATA), .CHECK_BITS(MAC_WORD - MAC_DATA)) syndrome_unit (
        .word     (stored[p][r]),
        .syndrome (check)
      );

      always_ff @(posedge clock) begin
        raw[p][r] <= stored[p][r][MAC_DATA-1:0];
        syndrome[p][r] <= check;
      end

      // cycle 7: correction and key compare
      lookup_correct #(.DATA_BITS(MAC_DATA), .CHECK_BITS(MAC_WORD - MAC_DATA)) correct_unit (
        .raw      (raw[p][r]),
        .syndrome (syndrome[p][r]),
        .data     (data),
        .status   (decoded)
      );

      // a bad word's flag is voted from its raw copies, since its correction cannot be trusted
      assign copies = raw[p][r][81:77];
      assign majority = $countones(copies) >= 3;

      always_ff @(posedge clock) begin
        match[p][r] <= data[76] && data[KEY_BITS-1:0] == key[p] && decoded != STATUS_UNCORRECTABLE;
        slot_tag[p][r] <= data[75:60];
        slot_flag[p][r] <= data[77];
        slot_hidden[p][r] <= decoded == STATUS_UNCORRECTABLE && majority;
        status[p][r] <= decoded;
        if (hole[p])
          hole_read[p][r] <= {decoded, data};
      end
    end

    // cycle 8: the first matching slot gives the tag and flag
    always_comb begin
      hit[p] = 1'b0;
      hit_ram[p] = '0;
      tag[p] = '0;
      flag[p] = 1'b0;
      error[p] = 1'b0;
      for (int r = MAC_RAMS - 1; r >= 0; r--) begin
        if (match[p][r]) begin
          hit[p] = 1'b1;
          hit_ram[p] = 4'(r);
          tag[p] = slot_tag[p][r];
          flag[p] = slot_flag[p][r];
        end
        if (status[p][r] == STATUS_UNCORRECTABLE)
          error[p] = 1'b1;
      end
    end

    assign hidden[p] = |slot_hidden[p];
  end

endmodule
