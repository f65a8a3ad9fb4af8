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
commit        460ab0b with local changes
yosys         Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
nextpnr-ecp5  "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
ecppack       Project Trellis ecppack Version 1.4-12-ge821bcb
============  =======================================================================================================================================================================================================================================================================================================================================================

Clocks
------

============================  ============  ==========  ================  ===============  ===============  ==================
Clock                         Target (MHz)  Fmax (MHz)  Setup slack (ns)  Hold slack (ns)  Hold violations  Clock arrival (ns)
============================  ============  ==========  ================  ===============  ===============  ==================
core_clock                    75.00         101.15      3.447             0.241            0 of 7130        0.000 to 0.000
rgmii_rx_clock$TRELLIS_IO_IN  125.00        212.68      3.298             0.251            0 of 246         0.000 to 0.000
rgmii_tx_source               125.00        223.76      3.531             0.241            0 of 916         0.000 to 0.000
side_a.receive_clock          150.01        197.12      1.593             0.241            0 of 17365       0.000 to 0.000
side_b.receive_clock          150.01        193.24      1.491             0.241            0 of 17359       0.000 to 0.000
transmit_a_clock              150.01        187.51      1.333             0.241            0 of 4369        0.000 to 0.000
transmit_b_clock              150.01        190.88      1.427             0.241            0 of 4369        0.000 to 0.000
============================  ============  ==========  ================  ===============  ===============  ==================

Setup slack is the period of the target less the period at the achieved Fmax, as nextpnr-ecp5 reports setup only. Hold slack comes from the post-route check of flow/post_route.py on the routed delays. Clock arrival is the smallest and largest routed delay of the clock net to the pins the check uses, as nextpnr models it.
That check takes clock-to-q 328 ps (fast), routing times 0.5, logic delay zero, the slow hold time and a margin of 0 ps, so its data path is pessimistic, and the clock skew is the modelled one. Paths from IOLOGIC and PLL cells are not part of it (117 driver connections).

Utilization
-----------

==========  ====  =========  =======
Resource    Used  Available  Percent
==========  ====  =========  =======
LUT4        8353  83640      10.0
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
core_clock                    rgmii_tx_source               3       0         0       0      0.470           0.865
core_clock                    side_a.receive_clock          12      0         0       0      0.745           1.140
core_clock                    side_b.receive_clock          12      0         0       0      0.729           1.124
core_clock                    transmit_a_clock              14      1         0       0      2.359           3.060
core_clock                    transmit_b_clock              14      1         0       0      1.527           2.228
rgmii_rx_clock$TRELLIS_IO_IN  rgmii_tx_source               9       0         36      0      2.040           3.047
rgmii_tx_source               rgmii_rx_clock$TRELLIS_IO_IN  9       0         0       0      0.572           0.967
side_a.receive_clock          core_clock                    12      0         0       0      0.856           1.251
side_a.receive_clock          transmit_a_clock              12      0         0       0      1.006           1.401
side_b.receive_clock          core_clock                    12      0         0       0      0.779           1.174
side_b.receive_clock          transmit_b_clock              12      0         0       0      0.766           1.161
transmit_a_clock              core_clock                    11      0         0       0      0.778           1.173
transmit_b_clock              core_clock                    11      0         0       0      0.795           1.190
============================  ============================  ======  ========  ======  =====  ==============  ==========

Every crossing connection is listed in crossings.csv beside this record. Direct is a flop feeding a flop of the other clock (synchronizer first stages and Gray pointers), buffered passes gates that only one flop feeds, memory is distributed RAM written on one clock and read on the other, and logic combines several flops before the capture flop, which can glitch, so the run fails on it. The bound adds the slow clock-to-q and a slow LUT delay per level to the routed delay.

Longest cross-domain paths as nextpnr reports them:

============================================  ============================================  ==========
From                                          To                                            Delay (ns)
============================================  ============================================  ==========
posedge $glbnet$core_clock                    <async>                                       2.76
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  1.17
posedge $glbnet$core_clock                    posedge $glbnet$rgmii_tx_source               1.15
posedge $glbnet$core_clock                    posedge $glbnet$side_a.receive_clock          1.14
posedge $glbnet$core_clock                    posedge $glbnet$side_b.receive_clock          1.12
posedge $glbnet$core_clock                    posedge $glbnet$transmit_a_clock              2.93
posedge $glbnet$core_clock                    posedge $glbnet$transmit_b_clock              3.46
posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  posedge $glbnet$rgmii_tx_source               0.96
posedge $glbnet$rgmii_tx_source               posedge $glbnet$rgmii_rx_clock$TRELLIS_IO_IN  0.97
posedge $glbnet$side_a.receive_clock          posedge $glbnet$core_clock                    1.25
posedge $glbnet$side_a.receive_clock          posedge $glbnet$transmit_a_clock              1.40
posedge $glbnet$side_b.receive_clock          posedge $glbnet$core_clock                    1.17
posedge $glbnet$side_b.receive_clock          posedge $glbnet$transmit_b_clock              1.16
posedge $glbnet$transmit_a_clock              posedge $glbnet$core_clock                    1.17
posedge $glbnet$transmit_b_clock              posedge $glbnet$core_clock                    1.19
============================================  ============================================  ==========

Placement
---------

placement.png shows every tile in the colour of the top-level unit with most cells in it.

===============  =======  =====
Unit             Colour   Cells
===============  =======  =====
side_b           #e6194b  7706
side_a           #3cb44b  7698
(tool)           #0082c8  809
management       #f58230  338
(top)            #911eb4  159
resets           #46f0f0  119
flash_buffer[3]  #f032e6  1
flash_buffer[2]  #d2f53c  1
flash_buffer[1]  #fabed4  1
flash_buffer[0]  #008080  1
===============  =======  =====

Account
-------

This run closed the transmit clocks that failed in ``shell-first-pnr``. The result crossing FIFO
output is now registered in the result transmitter before any logic, and each transmit SCLK comes
from a CLKDIVF on a second edge clock of the result bank instead of a PLL output. The committed
seed and all three others meet every clock, so the set passes (``seeds.rst``).

==================  ==========  ===============  ==========
Clock               Target      shell-first-pnr  This run
==================  ==========  ===============  ==========
transmit_a_clock    150.01 MHz  133.85 MHz       187.51 MHz
transmit_b_clock    150.01 MHz  127.57 MHz       190.88 MHz
==================  ==========  ===============  ==========

The hold check covered flops and block RAM ports and found no violation on any seed. The worst
slack, 0.241 ns, is a flop feeding itself through one LUT. nextpnr gives every global clock net
zero routed delay, so that slack is also all that is left for skew of the global clock tree,
which neither nextpnr nor the check models. Not checked here: the IOLOGIC gearing paths and the
ECLK to SCLK phase at the IDDRX2F and ODDRX2F, which nextpnr does not time, hold on paths that
start at IOLOGIC cells, and the external interface budgets. Every crossing connection is listed
in ``crossings.csv``, and none passes through logic that combines several flops.
