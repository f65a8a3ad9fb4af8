`timescale 1ns / 1ps

module hash_table_tb;
  import lookup_pkg::*;

  int seed = 1;
  int writes = 3000;
  bit plant = 0;

  logic                                        clock = 0;
  logic                                        reset = 1;
  logic                                        write = 0;
  logic [4:0]                                  row = '0;
  logic                                        high = 0;
  logic [31:0]                                 value = '0;
  logic                                        filling;
  logic                                        reading;
  logic [3:0]                                  read_address;
  hash_fill_t                                  fill;
  logic [2:0][KEY_BITS-1:0]                    key = '0;
  logic [2:0][KEY_BITS-1:0]                    table_key;
  logic [2:0][HASH_SLICES-1:0][HASH_ROWS-1:0]  word;

  always #5 clock = !clock;

  // copies as the design wires them: the lanes' only for keys, the planner's also for the fill's reads
  lookup_hash_fill filler (
    .clock,
    .reset,
    .write,
    .row,
    .high,
    .value,
    .filling,
    .reading,
    .read_address,
    .read_word (word[2]),
    .fill
  );

  assign table_key[1:0] = key[1:0];
  assign table_key[2] = reading ? {HASH_SLICES{read_address}} : key[2];

  for (genvar c = 0; c < 3; c++) begin : copy
    lookup_hash_table hash_table (
      .clock,
      .fill,
      .key  (table_key[c]),
      .word (word[c])
    );
  end

  // reference matrix
  logic [HASH_ROWS-1:0][KEY_BITS-1:0] rows;
  int errors = 0;
  int checks = 0;
  int fills = 0;
  int first_checks = 0;
  int fill_checks = 0;
  int reset_fills = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  function automatic logic [HASH_ROWS-1:0] expected(input logic [KEY_BITS-1:0] hashed_key);
    for (int r = 0; r < HASH_ROWS; r++)
      expected[r] = ^(hashed_key & rows[r]);
  endfunction

  function automatic logic [HASH_ROWS-1:0] parity(input logic [HASH_SLICES-1:0][HASH_ROWS-1:0] slices);
    parity = '0;
    for (int s = 0; s < HASH_SLICES; s++)
      parity ^= slices[s];
  endfunction

  // during a fill slice s of the written half has the new row bits where the key's slice is below the count
  // of words written, and the old ones elsewhere
  function automatic logic [HASH_ROWS-1:0] expected_in_fill(input logic [KEY_BITS-1:0] hashed_key,
                                                            input logic [HASH_ROWS-1:0][KEY_BITS-1:0] old_rows,
                                                            input bit chosen_high, input int written);
    for (int r = 0; r < HASH_ROWS; r++) begin
      logic [KEY_BITS-1:0] mixed;
      mixed = old_rows[r];
      for (int s = 0; s < HASH_SLICES; s++)
        if ((s >= HASH_LOW_SLICES) == chosen_high && int'(hashed_key[s*4 +: 4]) < written)
          mixed[s*4 +: 4] = rows[r][s*4 +: 4];
      expected_in_fill[r] = ^(hashed_key & mixed);
    end
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom, $urandom};
  endfunction

  // every copy against the matrix in every cycle that no fill runs, each copy with its own random key
  task automatic compare(input string when);
    for (int c = 0; c < 3; c++) begin
      logic [HASH_ROWS-1:0] got;
      got = parity(word[c]);
      if (got !== expected(key[c]))
        fail($sformatf("%s: copy %0d key %015h hashes to %08h, the matrix gives %08h", when, c, key[c], got,
                       expected(key[c])));
      checks++;
    end
  endtask

  task automatic idle_cycle(input string when);
    @(negedge clock);
    if (filling) fail($sformatf("%s: filling with no write", when));
    key = {random_key(), random_key(), random_key()};
    #1 compare(when);
  endtask

  // after a reset the reset rows are filled before any command can be taken
  task automatic after_reset();
    int cycles;
    rows = hash_reset();
    cycles = 0;
    @(negedge clock);
    if (!filling) fail("filling low in the first cycle after the reset");
    while (filling) begin
      @(negedge clock);
      cycles++;
    end
    if (cycles != 16 * 2 * HASH_ROWS)
      fail($sformatf("reset fill took %0d cycles, not %0d", cycles, 16 * 2 * HASH_ROWS));
    reset_fills++;
    key = {random_key(), random_key(), random_key()};
    #1 compare("first cycle after the reset fill");
  endtask

  // one row half, then the first key in the first cycle the interlock lets through
  task automatic row_write(input int chosen_row, input bit chosen_high, input logic [31:0] chosen_value,
                           input bit at_once);
    logic [HASH_ROWS-1:0][KEY_BITS-1:0] old_rows;
    int cycles;

    if (!at_once)
      @(negedge clock);
    write = 1'b1;
    row = 5'(chosen_row);
    high = chosen_high;
    value = chosen_value;
    @(negedge clock);
    write = 1'b0;
    if (chosen_row >= HASH_ROWS) begin
      if (filling) fail($sformatf("row %0d above the matrix started a fill", chosen_row));
      return;
    end
    if (!filling) fail($sformatf("filling low in the cycle after the write of row %0d", chosen_row));
    old_rows = rows;
    if (chosen_high)
      rows[chosen_row][KEY_BITS-1:32] = chosen_value[KEY_BITS-33:0];
    else
      rows[chosen_row][31:0] = chosen_value;

    // the lanes hash their own keys in every cycle of the fill, word v of the half new from cycle v + 3
    cycles = 0;
    while (filling) begin
      cycles++;
      key[1:0] = {random_key(), random_key()};
      #1;
      for (int c = 0; c < 2; c++) begin
        logic [HASH_ROWS-1:0] got;
        logic [HASH_ROWS-1:0] want;
        got = parity(word[c]);
        want = expected_in_fill(key[c], old_rows, chosen_high, cycles > 2 ? cycles - 2 : 0);
        if (got !== want)
          fail($sformatf("cycle %0d of the fill of row %0d %s: copy %0d key %015h hashes to %08h, not %08h",
                         cycles, chosen_row, chosen_high ? "high" : "low", c, key[c], got, want));
        fill_checks++;
      end
      @(negedge clock);
    end
    if (cycles != 17)
      fail($sformatf("the fill of row %0d took %0d cycles, not 17", chosen_row, cycles));
    fills++;
    key = {random_key(), random_key(), random_key()};
    #1 compare($sformatf("first cycle after the fill of row %0d %s", chosen_row, chosen_high ? "high" : "low"));
    first_checks++;
  endtask

  // a reset a random number of cycles into a row fill or into the reset fill
  task automatic reset_in_fill(input bit after_write);
    @(negedge clock);
    if (after_write) begin
      write = 1'b1;
      row = 5'($urandom_range(HASH_ROWS - 1));
      high = 1'($urandom);
      value = $urandom;
      @(negedge clock);
      write = 1'b0;
      repeat ($urandom_range(15)) @(negedge clock);
    end else begin
      reset = 1'b1;
      @(negedge clock);
      reset = 1'b0;
      repeat ($urandom_range(16 * 2 * HASH_ROWS - 1)) @(negedge clock);
    end
    if (!filling) fail("no fill running where the reset was planned");
    reset = 1'b1;
    repeat ($urandom_range(1, 3)) @(negedge clock);
    reset = 1'b0;
    after_reset();
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("writes=%d", writes));
    plant = $test$plusargs("plant");
    void'($urandom(seed));

    repeat (3) @(negedge clock);
    reset = 1'b0;
    after_reset();

    // a wrong cell in every word of one table of lane b's copy must be found
    if (plant)
      for (int v = 0; v < 16; v++)
        copy[1].hash_table.slice[5].group[3].parity[v] = ~copy[1].hash_table.slice[5].group[3].parity[v];

    for (int n = 0; n < writes; n++) begin
      int choice;
      int gap;
      gap = $urandom_range(3) == 0 ? 0 : $urandom_range(1, 20);
      choice = $urandom_range(99);
      if (choice < 2)
        reset_in_fill(1'b1);
      else if (choice < 3)
        reset_in_fill(1'b0);
      else if (choice < 5)
        row_write($urandom_range(HASH_ROWS, 31), 1'($urandom), $urandom, 1'b0);
      else
        row_write($urandom_range(HASH_ROWS - 1), 1'($urandom), $urandom, gap == 0);
      repeat (gap)
        idle_cycle("between writes");
    end

    // a last reset in the middle of the reset fill
    reset_in_fill(1'b0);
    repeat (50) idle_cycle("at the end");

    $display("hash_table_tb seed %0d: %0d fills, %0d reset fills, %0d compares, %0d in the first cycle after a fill, %0d during fills, %0d errors",
             seed, fills, reset_fills, checks, first_checks, fill_checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
