# nextpnr derives every PLL, ECLKSYNCB and CLKDIVF output from these pins, so no
# internal net carries its own FREQUENCY

# oscillator, one net on both upper PLL inputs
FREQUENCY PORT "osc_left" 25 MHZ;
FREQUENCY PORT "osc_right" 25 MHZ;

# descriptor links, forwarded clocks
FREQUENCY PORT "descriptor_a_clock" 300 MHZ;
FREQUENCY PORT "descriptor_b_clock" 300 MHZ;

# management port
FREQUENCY PORT "rgmii_rx_clock" 125 MHZ;
