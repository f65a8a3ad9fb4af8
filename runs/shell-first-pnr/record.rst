Place and route, seed 1
=======================

The run failed.
  nextpnr exited with status 1.
  transmit_a_clock reaches 133.85 MHz of 150.01 MHz.
  transmit_b_clock reaches 127.57 MHz of 150.01 MHz.

Run
---

============  =======================================================================================================================================================================================================================================================================================================================================================
Item          Value
============  =======================================================================================================================================================================================================================================================================================================================================================
command       nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/ermine_top.json --lpf constraints/ermine.lpf --lpf constraints/timing.lpf --placer static --seed 1 --report build/pnr/seed1/report.json --detailed-timing-report --placed-svg build/pnr/seed1/placed.svg --textcfg build/pnr/seed1/ermine_top.config --post-route flow/post_route.py
seed          1
commit        d796569 with local changes
yosys         Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr-ecp5  "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
ecppack       Project Trellis ecppack Version 1.4-12-ge821bcb
============  =======================================================================================================================================================================================================================================================================================================================================================

Clocks
------

============================  ============  ==========  ================  ===============  ===============
Clock                         Target (MHz)  Fmax (MHz)  Setup slack (ns)  Hold slack (ns)  Hold violations
============================  ============  ==========  ================  ===============  ===============
core_clock                    75.00         105.00      3.809             0.241            0 of 4942
rgmii_rx_clock$TRELLIS_IO_IN  125.00        212.31      3.290             0.241            0 of 217
rgmii_tx_source               125.00        229.57      3.644             0.241            0 of 916
side_a.receive_clock          150.01        184.71      1.252             0.241            0 of 16177
side_b.receive_clock          150.01        183.28      1.210             0.241            0 of 16176
transmit_a_clock              150.01        133.85      -0.805            0.241            0 of 4154
transmit_b_clock              150.01        127.57      -1.173            0.241            0 of 4150
============================  ============  ==========  ================  ===============  ===============

Setup slack is the period of the target less the period at the achieved Fmax, as nextpnr-ecp5 reports setup only. Hold slack comes from the post-route check of flow/post_route.py on the routed delays.
That check takes clock-to-q 328 ps (fast), routing times 0.5, logic delay zero, the slow hold time and a margin of 0 ps, so it is pessimistic. Paths from IOLOGIC, block RAM and PLL cells are not part of it (447 driver connections).

Utilization
-----------

==========  ====  =========  =======
Resource    Used  Available  Percent
==========  ====  =========  =======
LUT4        8595  83640      10.3
TRELLIS_FF  8177  83640      9.8
DP16KD      12    208        5.8
EHXPLLL     3     4          75.0
IO          60    365        16.4
==========  ====  =========  =======

Clock crossings
---------------

============================  ============================  ======  ========  ======  =====  ==============  ==========
From                          To                            Direct  Buffered  Memory  Logic  Route max (ns)  Bound (ns)
============================  ============================  ======  ========  ======  =====  ==============  ==========
core_clock                    rgmii_rx_clock$TRELLIS_IO_IN  3       0         0       0      0.487           0.882
core_clock                    rgmii_tx_source               3       0         0       0      0.472           0.867
core_clock                    side_a.receive_clock          12      0         0       0      1.118           1.513
core_clock                    side_b.receive_clock          12      0         0       0      0.616           1.011
core_clock                    transmit_a_clock              14      1         0       0      1.345           2.046
core_clock                    transmit_b_clock              14      1         0       0      2.695           3.396
rgmii_rx_clock$TRELLIS_IO_IN  rgmii_tx_source               9       0         36      0      1.753           2.760
rgmii_tx_source               rgmii_rx_clock$TRELLIS_IO_IN  9       0         0       0      0.791           1.186
side_a.receive_clock          core_clock                    12      0         0       0      0.966           1.361
side_a.receive_clock          transmit_a_clock              12      0         0       0      0.784           1.179
side_b.receive_clock          core_clock                    12      0         0       0      1.004           1.399
side_b.receive_clock          transmit_b_clock              12      0         0       0      0.791           1.186
transmit_a_clock              core_clock                    11      0         0       0      0.709           1.104
transmit_b_clock              core_clock                    11      0         0       0      0.827           1.222
============================  ============================  ======  ========  ======  =====  ==============  ==========

Every crossing connection is listed in crossings.csv beside this record. Direct is a flop feeding a flop of the other clock (synchronizer first stages and Gray pointers), buffered passes gates that only one flop feeds, memory is distributed RAM written on one clock and read on the other, and logic combines several flops before the capture flop, which can glitch, so the run fails on it. The bound adds the slow clock-to-q and a slow LUT delay per level to the routed delay.

Longest cross-domain paths as nextpnr reports them:

============================================  ============================================  ==========
From                                          To                                            Delay (ns)
============================================  ============================================  ==========
posedge $glbnet$core_clock                    <async>                                       2.97
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  1.17
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_tx_source               1.15
posedge $glbnet$core_clock                    posedge $glbnet$side_a.receive_clock          1.80
posedge $glbnet$core_clock                    posedge $glbnet$side_b.receive_clock          1.01
posedge $glbnet$core_clock                    posedge $glbnet$transmit_a_clock              1.92
posedge $glbnet$core_clock                    posedge $glbnet$transmit_b_clock              3.96
posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  posedge $glbnet$rgmii_tx_source               1.12
posedge $glbnet$rgmii_tx_source               posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  1.19
posedge $glbnet$side_a.receive_clock          posedge $glbnet$core_clock                    1.36
posedge $glbnet$side_a.receive_clock          posedge $glbnet$transmit_a_clock              1.18
posedge $glbnet$side_b.receive_clock          posedge $glbnet$core_clock                    1.40
posedge $glbnet$side_b.receive_clock          posedge $glbnet$transmit_b_clock              1.19
posedge $glbnet$transmit_a_clock              posedge $glbnet$core_clock                    1.10
posedge $glbnet$transmit_b_clock              posedge $glbnet$core_clock                    1.22
============================================  ============================================  ==========

Placement
---------

placement.png shows every tile in the colour of the top-level unit with most cells in it.

===============  =======  =====
Unit             Colour   Cells
===============  =======  =====
side_b           #e6194b  7766
side_a           #3cb44b  7750
(tool)           #0082c8  801
management       #f58230  333
(top)            #911eb4  159
resets           #46f0f0  111
flash_buffer[3]  #f032e6  1
flash_buffer[2]  #d2f53c  1
flash_buffer[1]  #fabed4  1
flash_buffer[0]  #008080  1
===============  =======  =====

Account
-------

This was the first place and route of the complete shell top with the pin plan of
``constraints/ermine.lpf``. Both transmit clocks missed 150 MHz, and every other clock met its
target with at least 1.1 ns of setup slack. The hold check found no violation.

The worst transmit path starts at the read port of the result crossing FIFO, whose storage was
inferred as a DP16KD without its output register::

  Info:   clk-to-q  4.26  4.26 Source side_b.result_crossing.memory.0.0.DOB10
  Info:      setup  0.00  7.84 Source side_b.transmitter.transmitter.slot_sequence_PFUMX_Z_7_ALUT_LUT4_Z_B_TRELLIS_FF_Q.CE
  Info: 4.98 ns logic, 2.86 ns routing

The 4.26 ns clock-to-out of the block RAM leaves 2.4 ns for four LUT levels of the fetch and
send decision and their routing. The fix is to register the read data after the RAM and to take
the fetch decision from registered state (see ``shell-seeds``).

==================  ==========  ==========
Clock               Target      This run
==================  ==========  ==========
transmit_a_clock    150.01 MHz  133.85 MHz
transmit_b_clock    150.01 MHz  127.57 MHz
==================  ==========  ==========

Only the committed seed was run. The transmit SCLK in this netlist came from a PLL output,
which the clock plan has since replaced with a CLKDIVF on a second edge clock, so the next run
also checks that structure.
