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

Cause of side A's receive clock
-------------------------------

The netlist of 1764176 was placed again on four seeds with a pre-route script that wrote every cell's site
and every net's loads (not committed), and the receive domain's cells and paths were read from that dump.
Side A's receive flops spread to tile column 56 at the 90th percentile and 118 at the 99th, while side B's
stayed in columns 109 to 124. The longest path ran from ``decide_type`` at tile (27, 39) to a carry chain of
``next_sequence`` at (85, 77): the placer had given the free block sites at the left end of row 46 to the
hit counters (``counting[0]`` and ``counting[1]``, eight blocks) and put side A's entry FIFO at columns 78 to
89 of row 82, and the deframer followed it. ``flow/pre_place.py`` then fixed the ten link FIFO blocks beside
their sides (919589f, ``doc/floorplan.rst``).

That alone did not help. The placement of 919589f on seed 1 put side A's ``gap_count`` counter at (115, 57),
beside the register bus that reads it through ``counter_crossing``, 100 tiles from the receiver logic that
increments it, and the RGMII receiver's ``frames_repeated`` and ``count_accepted`` counters at (104 to 107,
7 to 61), away from the RGMII pins at column 76. Both counters are in the source domain of a crossing, so the
long wire fell inside the fast domain instead of on the crossing. a750e5d confines the flops of each receive
domain and of the RGMII receive domain, and the logic in front of them, to a region at their own edge.
Placed on seed 19, side A's remaining long wires came from its receive reset synchronizer, which sat at the
region's lower edge next to its source in the core domain, 60 tiles from its loads, and transmit A's reset
was 78 tiles from its loads. 326c424 adds regions for the transmit domains and keeps every flop of more than
100 loads in the middle of its region.

Estimates after placement in MHz. The runs of 1764176 and 919589f were stopped after placement, because
side A could not meet its clock. Seed 19 of 1764176 was stopped before placement ended.

====================  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
Netlist                       1764176                    919589f                             a750e5d
Seed                  Target  1        7        42       1        7        19       42       1        7        19       42
====================  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
core_clock            75.00   49.89    47.99    49.77    53.38    53.19    51.50    54.12    57.46    57.33    57.13    62.10
side_a.receive_clock  150.01  83.44    80.21    85.75    81.84    82.68    79.78    77.51    137.76   145.20   121.37   127.93
side_b.receive_clock  150.01  153.44   158.60   175.13   159.72   142.88   140.27   137.87   162.76   150.60   153.47   164.42
transmit_a_clock      150.01  153.61   181.39   153.78   185.77   173.22   171.91   187.79   136.82   138.06   134.61   134.64
transmit_b_clock      150.01  158.25   179.21   179.18   159.97   175.25   155.35   163.21   177.59   177.43   174.92   168.32
rgmii_rx_clock        125.00  104.00   120.29   104.00   90.07    89.57    124.95   94.28    121.20   120.29   123.99   125.93
rgmii_tx_source       125.00  136.44   107.38   123.87   140.55   133.56   153.96   153.96   149.05   161.11   160.08   170.21
====================  ======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Routed run of a750e5d
---------------------

Seed 1 of a750e5d was placed and routed with ``make pnr SEED=1``. Router1 took 8,434 s, far beyond the hour
that the release rule allows, and every clock but transmit A met its target:

====================  ======  =======  ========
Clock                 Target  Routed   Slack
====================  ======  =======  ========
core_clock            75.00   80.43    met
side_a.receive_clock  150.01  161.47   met
side_b.receive_clock  150.01  150.47   0.020 ns
transmit_a_clock      150.01  145.96   -0.185 ns
transmit_b_clock      150.01  186.85   met
rgmii_rx_clock        125.00  147.75   met
rgmii_tx_source       125.00  160.80   met
====================  ======  =======  ========

The flow's hold check found no violation (worst 0.241 ns). The placement used 61,603 logic cells (73.7 %),
46,130 flip-flops and 172 DP16KD. The crossing table of that run had a routed delay for every crossing,
the RGMII and register bus crossings included, with the longest 5.42 ns from the core to side B. The
critical path of transmit A ran through five LUT levels from ``result_crossing``'s ``output_valid`` and the
transmitter's ``result_ready`` through ``slot_type`` and ``slot_sequence`` to the ``payload`` register,
with about 1 ns of routing between levels because the logic was spread. The FIFO's ready therefore
depended on the slot decision, and the last slot's CRC lay between the ``payload`` register and the lane
shift registers. 0dec8c0 gives the transmitter a spare result register whose empty flag is the FIFO's
ready, and a register of its own for each slot's CRC (transmitter chapter, Framing).

The run's directory was on a machine that has since been replaced, so its report, crossing table and
placement picture are not kept, and seed 7, which finished after seed 1, was never read. The figures above
are those read from that run's report before the machine was replaced.

Placement of 326c424
--------------------

With the LUT RAM hash tables of 326c424, nextpnr's static placer stopped making progress at ``Strict
legalising 77965 cells`` for more than 45 minutes on every variant of ``flow/pre_place.py`` whose domain
regions held the combinational cone in front of each domain's flops as well as the flops (five variants,
with the regions of a750e5d and of 326c424). The cause was not found. The cones contain carry chains and
IOLOGIC cells but no LUT RAM. Without the domain regions the placement legalised, but side A's receive clock
was estimated at 68.9 MHz. With the regions holding the flops only, as 0dec8c0 has them, it legalised, and
seed 1 gave these estimates after placement:

====================  ======  ============
Clock                 Target  Seed 1
====================  ======  ============
core_clock            75.00   53.74
side_a.receive_clock  150.01  147.97
side_b.receive_clock  150.01  156.62
transmit_a_clock      150.01  131.32
transmit_b_clock      150.01  179.69
rgmii_rx_clock        125.00  140.04
rgmii_tx_source       125.00  147.84
====================  ======  ============

That run was not routed.

Update engine size
------------------

At 0a939c2 the image synthesized to 49,681 LUT4 with ``make synth``, and ``make unit-sizes`` gave 13,274 of
them to the insert, relocation and hazard tracker, against an estimate of 7,000. The engine alone, without
``lookup_core``, mapped to 14,630 LUT4 with the commands of ``flow/synth.tcl`` (``read_slang`` of the
``UPDATE_ENGINE_RTL`` files and ``lookup_hash_table``, then ``synth_ecp5``). The split by unit below comes from
the same sources read with ``--keep-hierarchy`` and mapped with ``synth_ecp5 -noflatten``, and the causes were
found by counting the gates of each source line before LUT mapping (``synth_ecp5 -run begin:map_luts``).

Most of the excess was selects of wide registers by an index that moves, not the function itself. The MAC
planner selected its twelve held 82-bit words three times, for the resident being hashed, for a write-back's
slot and for the moved resident. The free lists wrote each of the 33 lowest-index registers through two ports
and selected them twice. The trie planner selected its 33 entry indices four times, twice by the walk's cursor
and twice by the depth being written, and rebuilt the mask of the depths below the walk with comparators at
every step. The engine's entry payloads, 76 bits each, were shifted with a write at a count that depended on
the completion, and the VLAN and port words waiting for their stage sat in 328 flip-flops.

Each select was narrowed where the cycle of its use allows it, without changing any outcome, word or cycle:

* The MAC planner selects one held word, by the moved resident once the plan has relocated, by the slot of a
  write-back, and otherwise by the resident being hashed. A write-back never relocates, so its residents need
  no hashes, and no other MAC plan can read while a move waits for its decision.
* A release that lowers its free list goes through the register that the search of a take already used, a
  cycle later, which still ends the work as a take of the same list would. Its comparison uses the select of
  the picked list made as it is prepared.
* The trie planner keeps the entry index of the cursor's depth from the select of the depth below at the
  previous fetch, and that of the depth being written from the select of the depth below at the previous
  depth. The masks of the depths below are shifted one depth per fetch.
* The free list summary has 33 words instead of 64.
* Payloads are written once into a ring of four and the oldest is selected by a read pointer. The VLAN and
  port words wait in LUT RAM.
* The error injection mask is decoded from each position's upper three and lower four bits.

=========================================  ==========================  ==========================
Unit, hierarchical synthesis               0a939c2                     d4f0392
                                           LUT4, FF, CCU2C, DPR16X4    LUT4, FF, CCU2C, DPR16X4
=========================================  ==========================  ==========================
MAC planner with its hash tables           4,757, 1,938, 0, 120        3,573, 1,938, 0, 120
trie planner with its four encoders        4,622, 3,385, 247, 55       4,138, 3,469, 186, 55
free lists                                 2,648, 738, 137, 32         1,661, 749, 137, 24
engine pipeline with three encoders        2,995, 2,130, 78, 0         2,432, 1,803, 78, 11
schedule                                   328, 82, 29, 0              328, 82, 29, 0
command FIFO                               301, 16, 8, 84              301, 16, 8, 84
total                                      15,651, 8,289, 499, 291     12,433, 8,057, 438, 294
=========================================  ==========================  ==========================

The hierarchical figures of a module whose source did not change moved by up to 90 LUT4 between runs of other
trees, so a single step below 100 LUT4 is within the mapping's noise. The engine alone, flattened as the image
is, gave these figures after each step:

=======  =============================================  ======  =====  =====  =======
Commit   Step                                           LUT4    FF     CCU2C  DPR16X4
=======  =============================================  ======  =====  =====  =======
0a939c2  before                                         14,630  8,255  499    291
0ae02d4  one select of the MAC planner's held words     13,281  8,255  499    291
91cc7d7  one write port on the free list indices        12,370  8,266  499    291
4adbd35  one select each for the walk and the write     12,025  8,286  499    291
5dc13e2  masks of the depths below by shifting          11,910  8,350  437    291
409aaf1  free list summary of 33 words                  11,929  8,350  438    283
6258531  payload ring, VLAN and port words in LUT RAM   11,341  8,023  438    294
d4f0392  injection mask decoded in two parts            11,186  8,023  437    294
=======  =============================================  ======  =====  =====  =======

The whole image, from ``make synth`` and ``make unit-sizes`` on the tree of each commit:

=============================================  ========  ========  ========
Figure                                         0a939c2   d4f0392   Change
=============================================  ========  ========  ========
LUT4, whole image                              49,681    46,310    -3,371
LUT4, insert, relocation and hazard tracker    13,274    9,789     -3,485
flip-flops, whole image                        44,593    44,361    -232
CCU2C                                          1,690     1,630     -60
PFUMX                                          6,273     5,653     -620
L6MUX21                                        56        49        -7
TRELLIS_DPR16X4                                1,085     1,088     +3
DP16KD                                         172       172       0
=============================================  ========  ========  ========

The other units moved by up to 121 LUT4 with no change to their source, and between 6258531 and d4f0392 the
image grew by 111 LUT4 although the engine alone shrank by 155. A tree with the injection mask decoded from the
positions held gave 48,722 LUT4, with 2,020 more in the trie walker and 796 L6MUX21 against 49 here, so a
difference of a few hundred LUT4 in the whole image says little about the unit that changed.

Two further changes were tried and dropped because the flattened engine grew: the injection mask decoded from
the positions held instead of from a register (172 LUT4 more), and the planner's second word given as the new
binding even when no move is written (120 LUT4 more).

Every step passed ``make lint``, ``make -f sim/unit/update/update.mk update-unit`` and ``make
update-protocol``. The schedule was not changed, so the proof was not run again. Every change was also compared
with 0a939c2 cycle for cycle: a probe bound into the unit testbench, not committed, wrote every output of the
engine in every cycle in which one changed (the node indices only where a node is selected, the hash row
fields only with ``hash_write``), and the replay at both spacings, both storms, both prefix storms, both
overlay runs and the 13 protocol cases gave the same probe output, statuses and event logs as 0a939c2. With a
planted fault (the written depth's index taken from depth 2 instead of 1) the probe output differed in five
runs. ``make sim`` passed at d4f0392 (28 tests and the storm check).

The engine is still about 2,800 LUT4 above its estimate. What remains is mostly function: the twelve 60-bit
key compares of a planning hole, the select of the trie read of each depth from the lookup core's 33 read
ports, the SECDED encoders, the planner's hash parities and the free list's searches. The key compares and the
trie read select could only shrink with a change to the hole interface of the lookup core, which was not made.
No netlist of these commits was placed or routed, so their effect on the placement estimates and the route time
of the image is not known.
