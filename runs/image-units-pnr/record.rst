Full image with every unit, four seeds
======================================

The netlist of the working tree of 2026-12-22 01:11 UTC was placed and routed on the committed seed and three
others side by side with ``make pnr SEED=n`` (``--placer static --threads 1 --pre-place flow/pre_place.py``).
That tree is 482d5d2 with the register bus's LUT RAM copy of the hash rows (4ea8a6a) and an unfinished
form of the usercode LUTs of c85ba55. It lacks the two-line decode fix of 331f1d4 and the casts of 866b831.
The machine also ran CI, two to four full-size storms and a netlist build (load average 9 to 18).

========================  =============================================================
Item                      Figure
========================  =============================================================
LUT4 after synthesis      52,140
logic cells placed        61,540 of 83,640 (73 %)
flip-flops                46,065 (55 %)
DP16KD                    172 of 208 (82 %)
hash block region         6,261 cells in tiles (24, 48) to (80, 66)
========================  =============================================================

Estimates after placement
-------------------------

The table gives nextpnr's estimates after placement in MHz, with run A of ``runs/image-congestion`` (the
netlist of 3ecf5f8, seed 1, same region) for comparison. That run's estimates were 22 to 30 % below its
routed figures for the core clock and within 7 % for the others.

==========================  ======  ======  ======  ======  ======  ===========================
Clock                       Target  Seed 1  Seed 7  Seed    Seed    3ecf5f8 run A, placed
                                                    19      42      (routed)
==========================  ======  ======  ======  ======  ======  ===========================
core_clock                  75.00   48.58   47.70   49.76   49.48   52.94 (75.66)
side_a.receive_clock        150.01  82.68   87.62   80.98   81.84   175.90 (165.15)
side_b.receive_clock        150.01  173.22  170.10  173.19  169.92  162.76 (153.92)
transmit_a_clock            150.01  171.26  171.03  171.91  195.85  177.43 (162.21)
transmit_b_clock            150.01  194.89  185.19  185.60  162.89  163.21 (160.57)
rgmii_rx_clock              125.00  119.32  122.96  129.89  120.21  135.21 (160.88)
rgmii_tx_source             125.00  157.33  130.67  156.40  138.52  226.86 (244.32)
==========================  ======  ======  ======  ======  ======  ===========================

Routing
-------

Router1 was still running on every seed when this record was written, about 4,000 s into routing, with
these arcs left in its queue:

======  ===================  ===========================
Seed    Routing time (s)     Arcs queued
======  ===================  ===========================
1       4,023                65,022
7       4,041                54,896
19      4,108                144,491
42      4,086                100,955
======  ===================  ===========================

The queues fell by about 8,000 arcs every 400 s on seeds 1 and 7, so no seed could finish within the
flow's two-hour limit (``PNR_TIMEOUT``), which stops each run. No seed of this netlist has been routed,
hold has not been checked, and no crossing of this netlist has a routed delay.

Side A's receive clock
----------------------

The receive clock of side A is estimated at 81 to 88 MHz on all four seeds, against 163 to 183 MHz for the
netlist of 3ecf5f8 with the same region, while side B's stays at 170 to 173 MHz. A placement-only run of
seed 1 (``--no-route --report``) gave the same estimates but no critical path, because nextpnr writes its
path report after routing only, so the path has not been found. The netlist has 19 more DP16KD than that of
3ecf5f8 (the hit counters, the prefix counters and the endpoint's memories), and none of the receive FIFO's
four blocks per side has a fixed site, so a candidate cause is that side A's FIFO blocks lost the free sites
at the left end of row 46 and were placed across the die from the receiver. This is not confirmed. The
RGMII receive clock is also estimated 4 to 6 % short of 125 MHz on three seeds, and the core clock at 48 to
50 MHz, about 8 % below run A's placed estimate, which routed at 75.66 MHz.

Not done
--------

No seed was routed, so the release rule (the committed seed and one other meeting every clock, hold too)
is not met for the image with every unit, and there is no placement picture of a routed run.
