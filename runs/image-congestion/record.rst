Routing congestion of the full image
====================================

The netlist of 3ecf5f8 (43,981 LUT4, 38,975 flip-flops and 153 DP16KD after ``make synth``) did not route.
Three seeds of router1 still had 150,000 to 200,000 arcs queued after 30 minutes, and router2 levelled off at
about 14,000 overused wires. These runs found the cause in router2's congestion maps and in the placement, and
fixed it with a placement region for the MAC hash. Every run was made on a copy of the tree of 3ecf5f8 (working
tree of 21 December 2026) with the flow's nextpnr command, ``--threads 1`` added and the changes named below.

Cause
-----

Router2 on seed 1 (``--router router2 --router2-heatmap``, placement dumped by a pre-route script) went from
83,530 overused wires in iteration 1 down to 13,441 in iteration 11 and back up to 14,385 in iteration 14,
where it was stopped::

    iter=1 wires=1047319 overused=83530 overuse=103192
    iter=6 wires=1129282 overused=16890 overuse=17145
    iter=11 wires=1157029 overused=13441 overuse=13605
    iter=14 wires=1170668 overused=14385 overuse=14573

In iteration 13, 73 % of the overuse lies in columns 16 to 79 of tile rows 16 to 47, the band over the MAC
blocks of row 22, and 4.8 % between the trie rows (tile rows 48 to 63). The congestion-by-net map of that
iteration falls to these groups:

=======================================  ======  ==================================================
Nets                                     Share   What they carry
=======================================  ======  ==================================================
``core.lookup.hash_part``                23.5 %  the hash matrix flops and both lanes' hash trees
``core.lookup.mac_table.stored``         6.5 %   registered MAC words into the syndrome
``core.lookup.mac_table.data_held``      6.5 %   MAC write data, 175 nets to all 60 blocks
``core.lookup.key``                      6.4 %   the lanes' key pipelines
``core.lookup.level[].trie_level.word``  4.5 %   trie words into their decoders
``core.updates.mac_plan.hashed``         4.4 %   the MAC planner's hash tree
``core.hash_value``                      4.3 %   write bus of the matrix, 32 nets
``core.lookup.mac_table.word``           3.2 %   MAC block outputs
``core.hole_mac_read``                   2.7 %   corrected MAC words to the planner
all other nets                           38.0 %  mostly the MAC decoders, the planner and the lanes
=======================================  ======  ==================================================

The hash matrix, its three trees and its write bus take 32.8 %, the MAC read and write path 35.4 % and the trie
9.3 %. The MAC hash is one programmable matrix of 30 rows of 60 bits in ``lookup_core``, and three trees read
every one of its 1,800 flops: lane A's, lane B's and the MAC planner's, about 1,300 LUTs each. The placer put
the matrix and all three trees into one block (columns 22 to 58 and tile rows 29 to 42 for the 10th to 90th
percentile of each part), right over row 22 among the decoders of MAC RAMs 1 to 5 and the MAC planner. The
block is not overfull, since 55 to 75 % of the LUTs are used there as elsewhere, but every matrix flop drives
three trees and every key bit 30 rows, and those wires meet the 90-bit words of the MAC decoders in the same
tiles. The block's own buses are narrow: a 60-bit key into each tree and 30 bucket bits out.

The MAC RAMs 10 and 11 in the middle of row 82 add to it. Their write data and addresses run from row 22 down
the middle of the die, and the placer pulled lane A's decoders of those two RAMs up to tile rows 31 to 34, so
180 read bits cross the die as well.

The update engine alone synthesizes to 14,285 LUT4, about twice the requirements' 7,000. With the hierarchy kept
the trie planner takes 4,771, the MAC planner 4,608, the free lists 3,243 and the engine itself 1,972. The MAC
planner repeats two functions of the lookup core: its own hash tree for the residents (about 1,100 LUTs), and
12 compares of 60-bit keys against the hole's reads, which the MAC engine makes for the same hole in the same
cycle. The trie planner holds a 40-bit word for each of the 33 depths (1,256 flip-flops), although one node is
written per cycle and its index is already shared, and the free lists keep the lowest free index of all 33
lists in flip-flops behind 33-way multiplexers. None of this was changed.

Fix
---

``flow/pre_place.py`` confines the matrix and the three trees to columns 24 to 80 of tile rows 48 to 66,
between the trie rows, where little else is routed. Run A took every cell whose name starts with
``core.lookup.hash_part`` or ``core.updates.mac_plan.hash`` (5,875 cells). Synthesis names the matrix flops
after the logic they drive, and at be450ce those names match only 2,251 cells, so the script now finds the
trees from the flops they feed (the lanes' ``hash_part`` and the planner's ``resident_bucket``) and adds the
flops at their inputs, less the lanes' key flops, and the named cells. It takes 6,334 cells of this netlist,
the 5,875 of run A and 459 more (the planner's bucket flops and tree LUTs named after the key), and stops the
flow when it finds fewer than 5,000.

Runs
----

Each row is one nextpnr run. The route time is router1's own figure, and a run that was stopped gives its
total time (placement included unless stated) and the arcs router1 still had queued.

=====  ==========================================  ====  =====================  ===============================
Run    Design                                      Seed  Core after placement   Routing
                                                         (MHz)
=====  ==========================================  ====  =====================  ===============================
base   3ecf5f8                                     1     69.04                  router2, 14,385 overused wires
                                                                                in iteration 14, stopped
A      3ecf5f8 with ``flow/pre_place.py``          1     52.94                  routed in 4,040 s
A      as above, router2                           1     52.94                  16,631 overused wires in
                                                                                iteration 7 and 15,532 in 13
                                                                                (base 15,159 and 14,231)
A      as above                                    7     54.34                  stopped after 1,437 s, 149,041
                                                                                queued
B      matrix copied for each tree, no region      1     66.29                  stopped after 1,778 s, 201,557
                                                                                queued, stalled
C      B with MAC RAMs 10 and 11 at the ends of    1     62.53                  stopped after 3,863 s, about
       row 46                                                                   37,000 queued, stalled
C      as above                                    7     63.42                  stopped after 2,952 s, 32,874
                                                                                queued, stalled
D      C with each tree in its own box             1, 7  not reached            the static placer's legaliser
                                                                                had not finished after 14 and
                                                                                8 minutes
Z      C with the three trees and copies between   1     52.83                  stopped after 3,068 s of
       the trie rows (9,395 cells, columns 24                                   routing, 84,552 queued
       to 104)
Z      as above                                    7     53.94                  stopped after 2,995 s of
                                                                                routing, 56,777 queued
Z      as above                                    19    51.64                  stopped after 3,038 s of
                                                                                routing, 48,572 queued
Z      as above                                    42    52.31                  stopped after 1,292 s, 199,130
                                                                                queued
=====  ==========================================  ====  =====================  ===============================

Router2 on the placement of run A (the same netlist, script and seed, so the same placement) shows where the
congestion went. In iteration 7 it had 16,631 overused wires against 15,159 for the base run. The share of the
overuse in columns 16 to 79 of tile rows 16 to 47 fell from 60 % to 37.5 %, and tile rows 48 to 66, where the
hash block now sits, carry 30 % instead of 6.6 %. The hash nets still take 22 % of it. The block is congested
wherever it is placed, and moving it off the MAC decoders lets router1 finish without lowering the overuse
that router2 sees.

Run A passes the flow's check (``scripts/run_record.py``), the first full image of this netlist to do so. The
base run was never routed, so its figures are nextpnr's estimates after placement:

==============================  ============  ============  ============  ==========  ==========  ==========
Clock                           Target (MHz)  Base placed   A placed      A routed    Setup       Hold
                                              (MHz)         (MHz)         (MHz)       slack (ns)  slack (ns)
==============================  ============  ============  ============  ==========  ==========  ==========
core_clock                      75.00         69.04         52.94         75.66       0.116       0.241
rgmii_rx_clock                  125.00        133.42        135.21        160.88      1.784       0.241
rgmii_tx_source                 125.00        214.78        226.86        244.32      3.907       0.241
side_a.receive_clock            150.01        163.05        175.90        165.15      0.611       0.241
side_b.receive_clock            150.01        183.32        162.76        153.92      0.169       0.241
transmit_a_clock                150.01        177.43        177.43        162.21      0.501       0.241
transmit_b_clock                150.01        187.72        163.21        160.57      0.438       0.241
==============================  ============  ============  ============  ==========  ==========  ==========

It uses 51,635 of 83,640 logic cells (61.7 %), 38,975 flip-flops (46.6 %) and 153 of 208 DP16KD (73.6 %),
as the netlist did before. The core clock's critical path (13.22 ns) runs from the link reset through the update
schedule, the planned command and its prefix mask into the lanes' key register, and crosses the die twice.

``placement.png`` shows the placement of the base run (left) and of run A (right), each tile in the colour of
the part with most cells in it: hash matrix and trees #e6194b, MAC decoders #3cb44b, trie levels #0082c8, the
rest of the lookup core #911eb4, update engine #f58230, the rest of the core #808080, side A #d2f53c, side B
#46f0f0, management #f032e6.

Not done
--------

The fix meets every clock on one seed only, and its route takes 67 minutes, so neither the two seeds nor a
route well under an hour is shown. The hash block needs narrower logic, not only another place: for example
one table of 16 entries of 30 bits for each 4-bit slice of the key, in distributed RAM and filled when the
matrix is written, which would replace about 1,300 LUTs and 1,800 flops of fanout per tree by 15 lookups and a
30-bit parity of 15 words, or one tree fewer if the planner hashed its residents through the lanes. The congestion left after the fix is the MAC read and write path over
row 22 (35 % of the base run's overuse), which no run here reduced. Copying the matrix and moving RAMs 10 and
11 (runs B to Z) cost 3,600 flip-flops and did not route faster than run A. The core clock keeps 0.116 ns of
slack.

``flow/pre_place.py`` was seen to fail on a netlist without the lookup core (6,049 LUT4), where it finds no
hash cells. It takes 6,334 cells of the netlist of 3ecf5f8 and 6,360 of be450ce (52,991 LUT4 and 170 DP16KD,
74 % of the logic cells after packing); neither was placed with the final script, and be450ce was not placed
at all. For runs B to Z, ``make unit-lookup``, ``make sim`` (18 tests and the storm) and the Verilator lint
passed on the changed RTL; the gate-level smoke test was not run on it.
