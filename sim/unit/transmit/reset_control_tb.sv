`timescale 1ns / 1ps

module reset_control_tb;

  localparam int PHY_CYCLES = 500;

  logic       core_clock = 0;
  logic       left_lock = 0;
  logic       right_lock = 0;
  logic       rgmii_lock = 0;
  logic [6:0] reset_request = '0;
  logic       transmit_a_clock = 0;
  logic       transmit_b_clock = 0;
  logic       rgmii_rx_clock = 0;
  logic       rgmii_tx_clock = 0;
  logic       core_power_reset;
  logic       core_reset;
  logic [1:0] receive_reset_request;
  logic       transmit_a_reset;
  logic       transmit_b_reset;
  logic [1:0] transmit_clock_stop;
  logic [1:0] transmit_gearing_reset;
  logic       rgmii_rx_reset;
  logic       rgmii_tx_reset;
  logic       phy_reset_n;
  logic       phy_hold = 1'b0;
  logic [3:0] domain_in_reset;
  logic [2:0] pll_locked;

  reset_control #(.PHY_RESET_CYCLES(PHY_CYCLES)) dut (.*);

  // clocks run only while their source is up, as the PLL outputs do
  always #6.667 if (left_lock) core_clock = !core_clock;
  always #3.333 if (left_lock) transmit_a_clock = !transmit_a_clock;
  always #3.331 if (right_lock) transmit_b_clock = !transmit_b_clock;
  always #4.001 rgmii_rx_clock = !rgmii_rx_clock;
  always #4 if (rgmii_lock) rgmii_tx_clock = !rgmii_tx_clock;

  int errors = 0;
  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endfunction

  // a release must come right after an edge of the domain's own clock
  realtime edge_a = 0, edge_b = 0, edge_core = 0, edge_rx = 0, edge_tx = 0;
  always @(posedge transmit_a_clock) edge_a = $realtime;
  always @(posedge transmit_b_clock) edge_b = $realtime;
  always @(posedge core_clock) edge_core = $realtime;
  always @(posedge rgmii_rx_clock) edge_rx = $realtime;
  always @(posedge rgmii_tx_clock) edge_tx = $realtime;

  always @(negedge transmit_a_reset) if ($realtime - edge_a > 1) fail("transmit A released off its clock");
  always @(negedge transmit_b_reset) if ($realtime - edge_b > 1) fail("transmit B released off its clock");
  always @(negedge core_reset) if ($realtime - edge_core > 1) fail("core released off its clock");
  always @(negedge rgmii_rx_reset) if ($realtime - edge_rx > 1) fail("rgmii_rx released off its clock");
  always @(negedge rgmii_tx_reset) if ($realtime - edge_tx > 1) fail("rgmii_tx released off its clock");

  // gearing order per side: divider and gearing released, then the edge clock, then the domain
  always @(negedge transmit_clock_stop[0]) if (transmit_gearing_reset[0]) fail("edge clock A started in gearing reset");
  always @(negedge transmit_clock_stop[1]) if (transmit_gearing_reset[1]) fail("edge clock B started in gearing reset");
  always @(negedge transmit_a_reset) if (transmit_clock_stop[0]) fail("transmit A released with its edge clock stopped");
  always @(negedge transmit_b_reset) if (transmit_clock_stop[1]) fail("transmit B released with its edge clock stopped");

  // count the core cycles each reset is held after a request
  int held [7];
  logic [6:0] domain_reset;
  assign domain_reset = {rgmii_tx_reset, rgmii_rx_reset, core_reset, transmit_b_reset, transmit_a_reset,
                         receive_reset_request};

  always @(posedge core_clock)
    for (int domain = 0; domain < 7; domain++)
      if (domain_reset[domain])
        held[domain]++;

  // a transmit reset holds the fabric in reset for 12 core cycles before the edge clock stops
  bit [1:0] gearing_restarted;
  realtime  reset_rose [2];
  always @(posedge transmit_a_reset) reset_rose[0] = $realtime;
  always @(posedge transmit_b_reset) reset_rose[1] = $realtime;
  always @(posedge transmit_clock_stop[0]) begin
    #0.01;
    gearing_restarted[0] = 1;
    if (left_lock && $realtime - reset_rose[0] < 12 * 13.333 - 1.01)
      fail($sformatf("edge clock A stopped %0.1f ns after its reset", $realtime - reset_rose[0]));
  end
  always @(posedge transmit_clock_stop[1]) begin
    #0.01;
    gearing_restarted[1] = 1;
    if (right_lock && $realtime - reset_rose[1] < 12 * 13.333 - 1.01)
      fail($sformatf("edge clock B stopped %0.1f ns after its reset", $realtime - reset_rose[1]));
  end

  // core-domain copies of the other domains' resets, for RESET_STATE
  logic [3:0] state_seen;
  always @(posedge core_clock) state_seen <= state_seen | domain_in_reset;

  task automatic request(int domain, int cycles);
    int copy;
    copy = domain == 2 ? 0 : domain == 3 ? 1 : domain == 5 ? 2 : domain == 6 ? 3 : -1;
    state_seen = '0;
    for (int i = 0; i < 7; i++)
      held[i] = 0;
    gearing_restarted = '0;
    @(negedge core_clock);
    reset_request[domain] = 1;
    repeat (cycles) @(negedge core_clock);
    reset_request[domain] = 0;
    repeat (60) @(negedge core_clock);
    if (held[domain] < 16)
      fail($sformatf("domain %0d held %0d core cycles", domain, held[domain]));
    for (int i = 0; i < 7; i++)
      if (i != domain && held[i] != 0)
        fail($sformatf("domain %0d reset by a request for %0d", i, domain));
    if (domain_reset[domain])
      fail($sformatf("domain %0d still in reset", domain));
    if (gearing_restarted != ((domain == 2) ? 2'b01 : (domain == 3) ? 2'b10 : 2'b00))
      fail($sformatf("gearing restarted %b for a request of domain %0d", gearing_restarted, domain));
    if (state_seen != (copy < 0 ? 4'b0000 : 4'b0001 << copy) || domain_in_reset != '0)
      fail($sformatf("reset state copy saw %b for a request of domain %0d", state_seen, domain));
  endtask

  int phy_low_cycles = 0;
  always @(posedge core_clock) if (!phy_reset_n) phy_low_cycles++;

  initial begin
    #1;
    if (domain_reset !== '1 || core_power_reset !== 1 || phy_reset_n !== 0 || transmit_clock_stop !== '1
        || transmit_gearing_reset !== '1)
      fail("outputs not in reset at power-up");

    // left pll first: core and side A start, side B and rgmii wait for their plls
    #500 left_lock = 1;
    #2000;
    if (core_power_reset || core_reset || transmit_a_reset || rgmii_rx_reset)
      fail("core, transmit A or rgmii_rx still in reset");
    if (!transmit_b_reset || !rgmii_tx_reset || !transmit_clock_stop[1])
      fail("transmit B or rgmii_tx out of reset before its pll locked");
    right_lock = 1;
    rgmii_lock = 1;
    #2000;
    if (transmit_b_reset || rgmii_tx_reset)
      fail("transmit B or rgmii_tx still in reset");
    if (phy_reset_n)
      fail("phy reset released early");
    #3000;
    if (!phy_reset_n)
      fail("phy reset not released");
    if (phy_low_cycles < PHY_CYCLES)
      fail($sformatf("phy reset low for %0d cycles", phy_low_cycles));
    if (pll_locked !== 3'b111 || domain_in_reset !== '0)
      fail($sformatf("pll locks %b and reset state %b with every domain running", pll_locked, domain_in_reset));

    // PHY_CONTROL holds the phy in reset
    @(negedge core_clock);
    phy_hold = 1;
    repeat (2) @(negedge core_clock);
    if (phy_reset_n)
      fail("phy reset not asserted by the hold");
    phy_hold = 0;
    repeat (2) @(negedge core_clock);
    if (!phy_reset_n)
      fail("phy reset not released after the hold");

    // a request of one cycle and a long one, for every domain alone
    for (int domain = 0; domain < 7; domain++) begin
      request(domain, 1);
      request(domain, 40);
    end

    // right pll loses lock: side B stops and comes back
    right_lock = 0;
    #200;
    if (!transmit_b_reset || !transmit_clock_stop[1] || !transmit_gearing_reset[1])
      fail("side B not stopped after losing lock");
    if (transmit_a_reset || core_reset)
      fail("side A or core reset by the right pll");
    if (pll_locked !== 3'b101 || domain_in_reset !== 4'b0010)
      fail($sformatf("pll locks %b and reset state %b after the right pll lost lock", pll_locked, domain_in_reset));
    right_lock = 1;
    #1000;
    if (transmit_b_reset)
      fail("side B not restarted");

    $display("reset_control_tb phy_low=%0d errors=%0d", phy_low_cycles, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
