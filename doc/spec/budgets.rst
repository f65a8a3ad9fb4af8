Budgets
=======

Every size and rate of the design follows from the packet rate of one side. Figures marked with a chapter
are derived there and only summed here.

Packet rate
-----------

A minimum frame occupies 84 bytes (672 bits) of wire time. A 2.5 Gb/s port carries 3.720 Mpps and a
1 Gb/s port 1.488 Mpps. With the ports split evenly, a side carries

    12 x 3.720 + 12 x 1.488 = 62.50 Mpps,

or 62.51 Mpps with 200 ppm of clock offset between the switch chip and the image. Both sides together
carry 125.0 Mpps.

A side can take at most 13 multigigabit ports (13 x 3.720 + 11 x 1.488 = 64.73 Mpps). Fourteen would need
14 x 3.720 + 10 x 1.488 = 66.96 Mpps, more than the link carries.

Link capacity
-------------

A descriptor slot takes 9 bit times at 600 Mb/s, and a link carries 600 / 9 = 66.67 M slots/s. One slot in
64 is a sync slot, which leaves 66.67 x 63 / 64 = 65.63 M descriptor slots/s. This is 5.0 % above the 62.51
Mpps of a side. The lane is sized for the link's ceiling and not for the packet rate, because the link has
no flow control.

Core clock
----------

Holes are limited to one in ten core cycles. A lane can issue a lookup in 0.9 of the cycles, and an update
can use 0.1 of them. With core clock ``f``:

* 0.9 f >= 65.63 M lookups/s gives f >= 72.92 MHz,
* 0.1 f >= 6.5 M holes/s (below) gives f >= 65 MHz.

The core runs at 75 MHz (the 600 MHz VCO of the left transmit PLL divided by 8). A lane then issues up to
67.5 M lookups/s, and the update engine gets up to 7.5 M holes/s.

Update holes
------------

The holes taken by each update and outcome are listed in the lookup chapter. The most is 6, for a MAC insert
that moves a resident (planning, 4 reads of the residents' other buckets, write). At the rated update rate,
with each update taken as the worst kind, the engine needs

    1 M updates/s x 6 holes + 0.5 M scrub holes/s = 6.5 M holes/s,

against 7.5 M available. The scrub rate of 0.5 M holes/s is the plan's. The table-full probability and the
share of inserts that relocate are also given in the lookup chapter.

Latency
-------

A result must leave within 2 us of its descriptor's arrival. The plan shares the time out as below, with 80
core cycles for the lane. The figures of the other chapters are quoted with their source.

=====================================  ========  ===========================================  ====================
Step                                   Budget    Figure                                       Source
=====================================  ========  ===========================================  ====================
descriptor framing, CRC and entry      150 ns    136 ns, measured in the unit testbench        receiver chapter
receive FIFO wait and crossing         300 ns    180 ns, derived (173 ns and the pointer       transmitter chapter
                                                 path)
lookup lane                            1.07 us   947 ns, 71 core cycles (the shell lane       lane chapter
                                                 takes 80)
result crossing and framing            150 ns    145 ns, derived                               transmitter chapter
total                                  1.67 us   1.41 us, of 2 us
=====================================  ========  ===========================================  ====================

The receive FIFO figure and the FIFO depths of the transmitter chapter assume the loopback lane, which takes
an entry in every core cycle (75 M/s). The lookup lane skips one cycle in ten for holes and takes at most
67.5 M entries/s, still above the 65.63 M descriptor slots/s of a link, but the backlog bound and the FIFO
depths must be derived again for it before it replaces the loopback lane.

Block RAM
---------

The DP16KD is at most 18 bits wide in true dual-port mode, which each table block needs because both lanes
read each table. That limit sets the block counts.

==========================  ==================================  =====================================  ======
Use                         Words                               Organization                           Blocks
==========================  ==================================  =====================================  ======
VLAN table                  4,096 x 24                          4K x 4, 6 wide                         6
MAC table                   12 ways x 1,024 x 90                1K x 18, 5 wide per way                60
trie, depths 8 to 31        24 x 1,024 x 40                     1K x 18, 3 wide per depth              72
trie, depth 32              1,024 x 16                          1K x 18                                1
prefix records              1,024 x 24                          1K x 18 and 1K x 9                     2
hit counters                2 lanes x (12,288 + 1,024)          2K x 9, 7 per lane                     14
receive FIFOs               2 x 128 x 116                       512 x 36, 4 wide                       8
result FIFOs                2 x 256 x 29                        512 x 36                               2
update engine FIFOs                                             updates chapter                        2
RGMII command FIFO          512 x 96                            512 x 36, 3 wide                       3
RGMII answer store          64 x 36                             512 x 36                               1
total                                                                                                  171
==========================  ==================================  =====================================  ======

Of the device's 208 blocks, 37 remain. The FIFO depths are set in the transmitter chapter, and the update
engine figure is the plan's. The requirements estimate 122 blocks, with 48 each for the MAC table and the
trie. Their MAC figure holds 8K words of 88 bits in 512 x 36 columns. That organization has only one read
port, while two lanes need two, and 8K slots would leave no free slot for the moves of a hashed table
holding 8K bindings. The table therefore has 12,288 slots (8,192 bindings fill 67 %) in 1K x 18 columns, 60
blocks. The trie needs 73 blocks because each depth from 10 to 32 must hold 1,024 nodes, which 1,024
prefixes of length 32 with distinct first 10 bits reach. The external figure (8K bindings, 1,024 prefixes)
is kept and the block estimate gives way.

Logic
-----

The requirements estimate 44,000 LUTs of the device's 83,640. A closer count (DR-15) gives about 10,500 for
the two trie walkers, with a SECDED decoder per depth and lane, instead of 8,000, and about 6,900 for the
two MAC engines instead of 9,000. The total becomes about 44,400 (53 %). It is tracked against the synthesis
reports and neither padded nor cut. The shell image alone uses 8,353 LUT4 (``runs/shell-seeds``, seed 1).

PLLs
----

Three of the four PLLs are used: the left transmit PLL, which also gives the core clock, the right transmit
PLL and the RGMII PLL (Clocks).

Pins
----

The figures in this section come from the pin plan. Banks 7, 6, 2 and 3 hold 16, 16, 17 and 16 complete
pairs, of which 8, 8, 9 and 8 can drive true LVDS. A side needs 14 receive pairs and 5 transmit pairs, 19 in
all, which is more than one bank holds, and each side uses both of its banks.

The requirements place RGMII on the bottom side. That cannot be met in this package. The bottom side bonds
bank 8 alone, with 13 balls, and QSPI master boot takes CSSPIN and D0 to D3, which leaves 8 balls, none of
them a clock input. RGMII needs 12 signals plus MDC, MDIO and the PHY reset, 15 balls, and its receive clock
needs a PCLK input at 3.3 V. The left and right banks must stay at 2.5 V for the LVDS outputs, so RGMII is
placed in the top bank 1 at 3.3 V. The flash stays on bank 8, where the configuration pins are.
