MAC hash in LUT RAM tables
==========================

The MAC hash was a matrix of 30 rows of 60 bits in 1,800 flip-flops, read by three AND-XOR trees of about
1,300 LUTs each (both lanes and the MAC planner). Every matrix flop drove three trees and every key bit 30
rows, and that block carried a third of the overused wires of the base run of ``runs/image-congestion``
wherever it was placed.

Fix
---

The hash is linear, so each copy now holds 15 tables of 16 words of 30 bits, one per 4-bit key slice, in
``TRELLIS_DPR16X4`` cells, and a bucket bit is the parity of 15 table bits (lookup chapter, Hash tables).
``lookup_hash_fill`` rewrites one cell of every table of the written half in 16 cycles after a row write,
and replays the reset rows from xorshift32 after a core reset. The update engine takes no command while a
fill runs, so no plan reads a half-filled table. ``flow/pre_place.py`` keeps the three copies, their parity
trees and the fill in the region between the trie rows.

Synthesis
---------

``make synth`` and ``make unit-sizes`` were run on the working tree of 22 December 2026 (dd8cb34 before,
dd8cb34 with the tables after). ``scripts/unit_sizes.py`` needed the prefix hit counter signals of
``lookup_core`` before it would split either netlist.

======================================  ========  ========  ========
Figure                                  Before    After     Change
======================================  ========  ========  ========
LUT4                                    52,037    49,516    -2,521
LUT4, lookup front end                  3,402     1,882     -1,520
LUT4, insert and relocation tracker     14,228    13,371    -857
flip-flops                              46,065    44,390    -1,675
TRELLIS_DPR16X4                         725       1,085     +360
PFUMX and L6MUX21                       6,219     6,252     +33
LUT4 after packing (placed netlist)     59,779    59,330    -449
TRELLIS_COMB after packing              61,435    60,986    -449
======================================  ========  ========  ========

The packed counts fall less than the synthesized LUT4, because every DPR16X4 takes six LUT places, four
for its storage and two beside its write port, so the 360 cells take 2,160 places and the change saves about
450 of them. The placed netlist of the tables (below) was synthesized before a last change that only moved the
parity sums into generate loops, which Icarus needs, and it had 49,424 LUT4 and the same flip-flops and
cells. The difference of 92 LUT4 is the mapping's noise.

Placement
---------

Both netlists were placed, not routed, with the flow's nextpnr command, ``--no-route`` and seed 1
(``--placer static --threads 1 --pre-place flow/pre_place.py``), side by side on a machine with a load
average of 12 to 20. The region took 6,260 cells of the old netlist and 4,248 of the new one::

    pre_place: 6260 hash cells in tiles (24, 48, 80, 66), 574 tree outputs, 1985 flops at their inputs
    pre_place: 4248 hash cells in tiles (24, 48, 80, 66), 588 tree outputs, 86 flops and ram write cells at their inputs

The last column is the placement of the route run below, on the final netlist (4,311 cells in the region).

==========================  ======  ===========  ===========  ===========
Clock                       Target  Before       After        After, final
                            (MHz)   (MHz)        (MHz)        (MHz)
==========================  ======  ===========  ===========  ===========
core_clock                  75.00   49.89        50.12        58.19
side_a.receive_clock        150.01  83.44        100.82       74.98
side_b.receive_clock        150.01  153.44       164.07       168.32
transmit_a_clock            150.01  153.61       190.29       135.63
transmit_b_clock            150.01  158.25       179.37       179.37
rgmii_rx_clock              125.00  104.00       126.92       118.44
rgmii_tx_source             125.00  136.44       152.86       159.18
==========================  ======  ===========  ===========  ===========

The two netlists of the tables differ only in the mapping of a few parity sums, yet their estimates on the
same seed differ by as much as 190.29 against 135.63 MHz (transmit A), so one seed does not separate the
change from the placer's noise. The core clock stays near 50 to 58 MHz, and the routed path of
``runs/image-congestion`` (link reset, update schedule, prefix mask, lane key) suggests that its critical
path is not in the hash. Side A's receive clock stays short of its target in every run. Placement alone
gives no path report, so where the core clock's path lies in these netlists was not found.

Routing
-------

The final netlist was then placed and routed with the flow's nextpnr command on seed 1 (router1, the same
placement as the last column above). It had 296,444 arcs to route, and router1 still had these queued when
this record was written:

================  ===========
Routing time (s)  Arcs queued
================  ===========
380               218,330
1,843             79,942
3,049             52,531
3,896             32,165
================  ===========

The netlist of the matrix in ``runs/image-units-pnr`` (working tree of 01:11 UTC, seed 1) still had 65,022
arcs queued after 4,023 s. The trees and the machine's load differ, so this is a sign and not a measurement.
The run was left going under the flow's two-hour limit, and its outcome is not in this record.

Out of context
--------------

A wrapper around one fill engine and two copies, lane A's with its address multiplexer and the planner's,
with the keys registered and the partial parities and the planner's 30 bucket bits registered after them,
was synthesized (yosys 0.69, 1,157 LUT4 and 240 DPR16X4) and placed and routed alone (``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 75``) on seeds 1 and 2. The wrapper is not kept in the
repository. It reached 173.16 and 172.86 MHz. Both critical paths are the fill's read of lane A's copy into
its write data (5.78 ns: read address, address multiplexer, LUT RAM read, cell multiplexer), so the lane hash
and the planner hash paths are shorter than that.

Tests
-----

On the final RTL, ``make lint``, ``make unit-hash`` (three seeds, and the planted word of lane B's copy
found), ``make unit-lookup``, ``make unit-update``, ``make update-protocol`` (13 cases), ``make sim`` (28
tests and the storm) and ``make sim-icarus`` passed. The gate-level smoke test (``sim/netlist.mk``) passed on
the synthesized netlist of the tables, but it loads no binding, so it checks the reset fill only for the
absence of unknown values. With the update engine's hold removed, ``hash_rows`` and ``registers`` failed,
each on a row write that met a running fill.

Not done
--------

No netlist of the tables had finished routing when this record was written, so no routed figure,
congestion map or hold result exists for them, and whether the region is still needed was not tried. The lane and planner hash paths were timed
only out of context, which does not show their length in the image, with the tables in the region and the
lanes' keys outside it.
