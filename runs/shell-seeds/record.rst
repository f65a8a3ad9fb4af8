Place and route, seed 1
=======================

The run passed.

Run
---

============  =======================================================================================================================================================================================================================================================================================================================================================
Item          Value
============  =======================================================================================================================================================================================================================================================================================================================================================
command       nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/ermine_top.json --lpf constraints/ermine.lpf --lpf constraints/timing.lpf --placer static --seed 1 --report build/pnr/seed1/report.json --detailed-timing-report --placed-svg build/pnr/seed1/placed.svg --textcfg build/pnr/seed1/ermine_top.config --post-route flow/post_route.py
seed          1
commit        242198c with local changes
yosys         Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr-ecp5  "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
ecppack       Project Trellis ecppack Version 1.4-12-ge821bcb
============  =======================================================================================================================================================================================================================================================================================================================================================

Clocks
------

============================  ============  ==========  ================  ===============  ===============
Clock                         Target (MHz)  Fmax (MHz)  Setup slack (ns)  Hold slack (ns)  Hold violations
============================  ============  ==========  ================  ===============  ===============
core_clock                    75.00         108.32      4.101             0.241            0 of 5074
rgmii_rx_clock$TRELLIS_IO_IN  125.00        221.14      3.478             0.251            0 of 246
rgmii_tx_source               125.00        266.24      4.244             0.241            0 of 916
side_a.receive_clock          150.01        187.34      1.328             0.241            0 of 16899
side_b.receive_clock          150.01        199.16      1.645             0.241            0 of 16896
transmit_a_clock              150.01        195.12      1.541             0.241            0 of 4301
transmit_b_clock              150.01        196.12      1.567             0.241            0 of 4294
============================  ============  ==========  ================  ===============  ===============

Setup slack is the period of the target less the period at the achieved Fmax, as nextpnr-ecp5 reports setup only. Hold slack comes from the post-route check of flow/post_route.py on the routed delays.
That check takes clock-to-q 328 ps (fast), routing times 0.5, logic delay zero, the slow hold time and a margin of 0 ps, so its data path is pessimistic, and the clock skew is the modelled one. Paths from IOLOGIC, block RAM and PLL cells are not part of it (416 driver connections).

Utilization
-----------

==========  ====  =========  =======
Resource    Used  Available  Percent
==========  ====  =========  =======
LUT4        8343  83640      10.0
TRELLIS_FF  8324  83640      10.0
DP16KD      12    208        5.8
EHXPLLL     3     4          75.0
IO          60    365        16.4
==========  ====  =========  =======

Clock crossings
---------------

============================  ============================  ======  ========  ======  =====  ==============  ==========
From                          To                            Direct  Buffered  Memory  Logic  Route max (ns)  Bound (ns)
============================  ============================  ======  ========  ======  =====  ==============  ==========
core_clock                    rgmii_rx_clock$TRELLIS_IO_IN  3       0         0       0      0.484           0.879
core_clock                    rgmii_tx_source               3       0         0       0      0.487           0.882
core_clock                    side_a.receive_clock          12      0         0       0      0.745           1.140
core_clock                    side_b.receive_clock          12      0         0       0      0.768           1.163
core_clock                    transmit_a_clock              14      1         0       0      0.980           1.596
core_clock                    transmit_b_clock              14      1         0       0      2.893           3.594
rgmii_rx_clock$TRELLIS_IO_IN  rgmii_tx_source               9       0         36      0      1.994           3.001
rgmii_tx_source               rgmii_rx_clock$TRELLIS_IO_IN  9       0         0       0      0.595           0.990
side_a.receive_clock          core_clock                    12      0         0       0      1.151           1.546
side_a.receive_clock          transmit_a_clock              12      0         0       0      0.728           1.123
side_b.receive_clock          core_clock                    12      0         0       0      0.729           1.124
side_b.receive_clock          transmit_b_clock              12      0         0       0      0.826           1.221
transmit_a_clock              core_clock                    11      0         0       0      0.835           1.230
transmit_b_clock              core_clock                    11      0         0       0      0.978           1.373
============================  ============================  ======  ========  ======  =====  ==============  ==========

Every crossing connection is listed in crossings.csv beside this record. Direct is a flop feeding a flop of the other clock (synchronizer first stages and Gray pointers), buffered passes gates that only one flop feeds, memory is distributed RAM written on one clock and read on the other, and logic combines several flops before the capture flop, which can glitch, so the run fails on it. The bound adds the slow clock-to-q and a slow LUT delay per level to the routed delay.

Longest cross-domain paths as nextpnr reports them:

============================================  ============================================  ==========
From                                          To                                            Delay (ns)
============================================  ============================================  ==========
posedge $glbnet$core_clock                    <async>                                       2.70
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  1.17
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_tx_source               1.17
posedge $glbnet$core_clock                    posedge $glbnet$side_a.receive_clock          1.14
posedge $glbnet$core_clock                    posedge $glbnet$side_b.receive_clock          1.35
posedge $glbnet$core_clock                    posedge $glbnet$transmit_a_clock              2.96
posedge $glbnet$core_clock                    posedge $glbnet$transmit_b_clock              3.91
posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  posedge $glbnet$rgmii_tx_source               0.92
posedge $glbnet$rgmii_tx_source               posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  0.99
posedge $glbnet$side_a.receive_clock          posedge $glbnet$core_clock                    1.55
posedge $glbnet$side_a.receive_clock          posedge $glbnet$transmit_a_clock              1.12
posedge $glbnet$side_b.receive_clock          posedge $glbnet$core_clock                    1.12
posedge $glbnet$side_b.receive_clock          posedge $glbnet$transmit_b_clock              1.22
posedge $glbnet$transmit_a_clock              posedge $glbnet$core_clock                    1.23
posedge $glbnet$transmit_b_clock              posedge $glbnet$core_clock                    1.37
============================================  ============================================  ==========

Placement
---------

placement.png shows every tile in the colour of the top-level unit with most cells in it.

===============  =======  =====
Unit             Colour   Cells
===============  =======  =====
side_a           #e6194b  7722
side_b           #3cb44b  7701
(tool)           #0082c8  809
management       #f58230  338
(top)            #911eb4  159
resets           #46f0f0  90
flash_buffer[3]  #f032e6  1
flash_buffer[2]  #d2f53c  1
flash_buffer[1]  #fabed4  1
flash_buffer[0]  #008080  1
===============  =======  =====

Account
-------

This run closed the transmit clocks that failed in ``shell-first-pnr``. The result crossing FIFO
now registers the block RAM output before the transmitter logic, and each transmit SCLK comes
from a CLKDIVF on a second edge clock of the result bank instead of a PLL output. The committed
seed and all three others meet every clock, so the set passes (``seeds.rst``).

==================  ==========  ===============  ==========
Clock               Target      shell-first-pnr  This run
==================  ==========  ===============  ==========
transmit_a_clock    150.01 MHz  133.85 MHz       195.12 MHz
transmit_b_clock    150.01 MHz  127.57 MHz       196.12 MHz
==================  ==========  ===============  ==========

The hold check found no violation on any seed, with a worst slack of 0.241 ns, which is a flop
feeding itself through one LUT. Not checked here: the IOLOGIC gearing paths and the ECLK to SCLK
phase at the IDDRX2F and ODDRX2F, which nextpnr does not time, hold on paths that start at block
RAM or IOLOGIC cells, and the external interface budgets. Every crossing connection is listed in
``crossings.csv``, and none passes through logic that combines several flops.
