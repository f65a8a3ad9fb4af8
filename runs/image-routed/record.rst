Routed runs of the image with every unit
========================================

Netlist of 0a939c2
------------------

The netlist of 0a939c2 (the transmitter of 0dec8c0; 49,681 LUT4, 1,085 DPR16X4, 44,593 flip-flops and
172 DP16KD after ``make synth``) was placed and routed on seeds 1 and 7 side by side with ``make pnr SEED=n``
(``--placer static --threads 1``, router1). The run records name f215835, because ``scripts/run_record.py``
reads the commit at the end of the run and the tree had moved on, but the netlist was built before it. Two
router2 runs of the same netlist (seeds 1 and 19, ``--threads 2``) ran beside them.

=========================  ======  =========  =========
Clock                      Target  Seed 1     Seed 7
=========================  ======  =========  =========
core_clock                 75.00   68.56      68.43
side_a.receive_clock       150.01  154.97     141.66
side_b.receive_clock       150.01  164.39     153.14
transmit_a_clock           150.01  165.70     182.88
transmit_b_clock           150.01  183.39     181.62
rgmii_rx_clock             125.00  165.13     160.85
rgmii_tx_source            125.00  175.35     161.84
router1 time (s)                   3,627      3,769
hold (flow check)                  0.241 ns   0.241 ns
=========================  ======  =========  =========

Both seeds placed 61,221 LUT4 (73.2 %) and routed in about an hour, against 8,434 s for seed 1 of a750e5d. The transmit clocks, which failed on
a750e5d, now meet with 0.63 ns or more on both seeds (the spare result register and the CRC stage of 0dec8c0).
Hold has no violation. Every crossing is direct or through memory, the longest routed crossing delay 5.44 ns
(core to transmit B)::

    Info: Router1 time 3627.11s
    ERROR: Max frequency for clock                   '$glbnet$core_clock': 68.56 MHz (FAIL at 75.00 MHz)
    Info: Max frequency for clock         '$glbnet$side_a.receive_clock': 154.97 MHz (PASS at 150.01 MHz)

The core clock's critical path is the same on both seeds. It starts at the ``AGING_PERIOD`` register, takes
the scrubber's budget compare (``scrub_budget >= scrub_cost``, a 17-bit carry chain behind the period's zero
test, 4.3 ns), then the schedule's hole choice, the lookup core's slot kind and ready, and ends on a lane key
flop, with 11.9 of its 14.6 ns in routing between the engine at tile (107, 52) and the lanes at (27, 47) and
(82, 43). Side A's receive clock on seed 7 fails in the entry FIFO's write pointer: the Gray pointer is
turned into binary through a chain of six LUTs, incremented in a carry chain and turned back into Gray
(7.06 ns).

The router2 runs did not converge. Overused wires fell to 15,730 (seed 1) and 16,072 (seed 19) by iteration
11 and rose again to 19,479 and 20,558 by iterations 15 and 16, where they were stopped. The congestion map of
seed 1 in iteration 10 puts the overuse in tile columns 16 to 100 and rows 16 to 56, from the MAC blocks of
row 22 up to row 46. The hash matrix and its trees, 32.8 % of the overuse on 3ecf5f8
(``runs/image-congestion``), no longer appear above 0.5 % since the hash tables moved into LUT RAM. The MAC
read and write path now leads:

=======================================  ======  ==================================================
Nets                                     Share   What they carry
=======================================  ======  ==================================================
``core.lookup.mac_table``                29.2 %  write data to all 60 blocks (7.2), registered
                                                 block words (5.7), block outputs (5.0), the
                                                 syndrome, correction and compare of 24 slots
``core.lookup.level``                    8.4 %   trie levels
``core.updates.mac_plan``                7.2 %   the planner's resident hash and held slots
``core.lookup.key``                      7.0 %   the lanes' key pipelines
``core.hole_mac_read``                   6.8 %   corrected MAC words to the planner
all other nets                           41.4 %
=======================================  ======  ==================================================

placement-0a939c2-seed1.png shows the placement of seed 1, each tile in the colour of the top-level unit with
most cells in it (core red, side A blue, side B green, management orange).

Netlist of 917b9c0
------------------

917b9c0 adds to 0a939c2 the hash fill that reads the MAC planner's copy (DR-22), the narrower update engine
(0ae02d4 to d4f0392: 46,499 LUT4 after ``make synth``, 3,182 fewer), the churn recovery tests, and two fixes
for the paths above (85a903c). The scrubber keeps whether its budget covers a read in a flop, computed from
the next budget with the period that it takes a cycle after the register, and the crossing FIFO's write
pointer steps in Gray code without the pass through binary. Seeds 1, 7, 19 and 42 were placed and routed
side by side with ``make -j4 pnr-seed-n``.

=========================  ======  =========  =========  =========  =========
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42
=========================  ======  =========  =========  =========  =========
core_clock                 75.00   78.72      74.41      78.73      79.59
side_a.receive_clock       150.01  155.62     153.00     167.00     138.48
side_b.receive_clock       150.01  165.48     152.67     172.29     172.95
transmit_a_clock           150.01  176.27     180.02     165.07     180.31
transmit_b_clock           150.01  181.92     181.32     180.28     183.96
rgmii_rx_clock             125.00  149.95     139.98     141.86     146.97
rgmii_tx_source            125.00  159.59     165.40     158.48     165.13
router1 time (s)                   2,204      3,471      2,479      2,470
result                             pass       fail       pass       fail
=========================  ======  =========  =========  =========  =========

Seeds 1 and 19 meet every clock, and the flow's hold check finds no violation on any seed (worst 0.241 ns).
The placement uses 57,757 LUT4 places (69.1 %), 3,464 fewer than 0a939c2, and the routes of seeds 1, 19 and
42 took 37 to 41 minutes, seed 7's 58. Every crossing is direct or through memory, and the longest routed crossing delay is 5.70 ns (core
to side B, seed 19). Seed 42 fails side A's receive clock on the entry FIFO's write address, where the Gray
pointer still went back to binary through eight LUTs for the block RAM address (7.22 ns)::

    Info:   clk-to-q  0.40  0.40 Source side_a.entry_crossing.write_gray_TRELLIS_FF_Q.Q
    Info:      logic  0.18  1.18 Source side_a.entry_crossing.write_address_LUT4_Z_7.F
    ...
    Info:      logic  0.18  6.04 Source side_a.entry_crossing.write_address_LUT4_Z_6.F
    Info:      setup  0.20  7.22 Source side_a.entry_crossing.memory.0.3.ADA5

Seed 7 misses the core clock by 0.106 ns on a path from the endpoint's command memory (4.10 ns block RAM
clock-to-output) through the management core's command decode, eight LUT levels, into its ``held``
register (13.44 ns, 7.89 ns of it routing).

245454d takes the FIFO's slots in the Gray order of the pointer, so the write address is one gate level on
the Gray pointer.

placement-917b9c0-seed1.png shows the placement of seed 1.

Netlist of 245454d
------------------

245454d is the image with every unit but the quarantine flag: 917b9c0 with the scrubber over every table and
prefix aging, the crossing FIFO's Gray-order slots and the Icarus casts (46,679 LUT4, 44,578 flip-flops and
175 DP16KD after ``make synth``). Seeds 1, 7, 19 and 42 were placed and routed side by side with
``make -j4 pnr-seed-n``.

=========================  ======  =========  =========  =========  =========
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42
=========================  ======  =========  =========  =========  =========
core_clock                 75.00   70.61      68.64      66.21      72.50
side_a.receive_clock       150.01  176.87     182.62     180.57     172.35
side_b.receive_clock       150.01  178.13     157.18     176.43     174.22
transmit_a_clock           150.01  179.69     170.62     175.22     174.83
transmit_b_clock           150.01  183.65     184.50     181.59     176.62
rgmii_rx_clock             125.00  148.21     153.16     140.83     149.39
rgmii_tx_source            125.00  155.23     160.08     166.47     155.57
router1 time (s)                   3,393      3,116      3,473      3,044
result                             fail       fail       fail       fail
=========================  ======  =========  =========  =========  =========

Every clock but the core clock meets its target on all four seeds, the receive clocks now by 0.30 ns or more
with the Gray-order FIFO slots, and the flow's hold check finds no violation (worst 0.241 ns). The placement
uses 58,029 LUT4 places (69.4 %). Every crossing is direct or through memory, the longest routed 6.31 ns
(core to transmit B, seed 1). The routes took 51 to 58 minutes.

The core clock fails on all four seeds on one path. It starts at the hash fill's ``hash_filling`` flop and
the scrubber's request, which now also needs an empty FIFO, a free trie write path and the table of the word
at the sweep pointer (``scrub_ready``), goes through the schedule's hole choice, the MAC scrub hole and the
planner's relocation hole back into the schedule's spacing, and ends at the lookup core's register queue::

    Info:   clk-to-q  0.40  0.40 Source core.updates.hash_filler.write_enable_TRELLIS_FF_Q_15.Q
    Info:      logic  0.18  5.09 Source core.updates.mac_scrub_hole_LUT4_Z_C_LUT4_Z.F
    Info:      logic  0.19  6.44 Source core.updates.schedule.spacing_next_..._PFUMX_Z_BLUT_LUT4_Z.OFX
    Info:      logic  0.18  8.99 Source core.lookup.ready_LUT4_C_1.F
    Info:      setup  0.00 14.16 Source core.lookup.register_queue_TRELLIS_FF_Q_10.CE

The fix is to give the schedule a scrub request that comes from a flop, as 85a903c did for the budget
compare. Holding the whole request a cycle is not enough on its own, because a request one cycle stale
could take a VLAN or trie scrub hole in the cycle after a command entered the FIFO, or in the first cycle of
a hash fill, so the request must be formed from the next state of its terms. It is not built, and no routed
image with the scrubber over every table meets the core clock.

The update engine alone, synthesized with ``synth_ecp5`` from the files of 245454d and placed and routed out of
context at 100 MHz (``--out-of-context --freq 100 --placer static``, seeds 1 to 3), reached 91.96, 80.17
and 81.79 MHz, short of the third above 75 MHz that the unit target asks. Its longest path runs from the
MAC planner's ``slot_ram`` through the relocation hole and the prefix aging choice to the engine's MAC write
data (10.87 ns on seed 1).

placement-245454d-seed1.png shows the placement of seed 1.

Netlist of 5c85c8b
------------------

5c85c8b gives the schedule a scrub request from a flop, formed from the next state of its terms (scrubber
state, waiting report, hash fill, FIFO empty, trie write path, budget), and reads the endpoint's command
memory through a second register (46,752 LUT4, 44,669 flip-flops, 175 DP16KD). The simulation-only
assertion that the held request equals the one its present terms give held in every unit test, protocol
case and top-level test. Seeds 1, 7, 19 and 42 were placed and routed side by side with ``make -k -j4
pnr-seed-n``.

=========================  ======  =========  =========  =========  =========
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42
=========================  ======  =========  =========  =========  =========
core_clock                 75.00   71.66      72.02      72.19      77.39
side_a.receive_clock       150.01  188.68     173.25     182.22     202.76
side_b.receive_clock       150.01  149.52     149.52     178.92     188.11
transmit_a_clock           150.01  176.24     180.38     162.26     178.57
transmit_b_clock           150.01  177.78     185.84     181.69     182.38
rgmii_rx_clock             125.00  174.28     164.96     162.68     158.76
rgmii_tx_source            125.00  160.64     156.18     156.25     157.90
router1 time (s)                   3,845      2,467      2,662      2,341
result                             fail       fail       fail       pass
=========================  ======  =========  =========  =========  =========

The set fails: the committed seed misses and only seed 42 meets every clock. The core clock's critical path
moved on every seed: it now starts at the MAC planner's held slots, selects the scrubbed slot, forms the
aging decision from its valid bit and counters, and ends in the scrubber's next state and so in the
request flop (12.92 to 13.95 ns). Side B's receive clock misses by 0.02 ns on seeds 1 and 7 in the
receiver's slot decision, behind a nine-bit compare of the sequence gap. The same path is the update
engine's worst out of context (10.87 ns on seed 1 of 245454d). The fix, the MAC slot and its counters
taken into the scrubber a cycle before the aging decision, is be76428.

Netlist of be76428
------------------

be76428 is 5c85c8b with the MAC scrub word and counters registered in the scrubber, so a MAC scrub read is
used in cycle 10 of its hole instead of 9 (46,878 LUT4, 44,748 flip-flops, 175 DP16KD). The netlist of
d911fcb, whose changes are in simulation-only code, is byte for byte the same as this one, so these runs
stand for it. Seeds 1, 7, 19 and 42 were placed and routed side by side with ``make -k -j4 pnr-seed-n``.

=========================  ======  =========  =========  =========  =========
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42
=========================  ======  =========  =========  =========  =========
core_clock                 75.00   80.70      80.02      82.07      81.20
side_a.receive_clock       150.01  166.89     179.18     157.70     179.18
side_b.receive_clock       150.01  176.37     168.44     155.67     146.91
transmit_a_clock           150.01  180.21     166.50     179.31     177.68
transmit_b_clock           150.01  182.72     183.42     181.62     183.25
rgmii_rx_clock             125.00  156.15     160.62     146.01     165.04
rgmii_tx_source            125.00  171.70     164.31     159.74     143.25
router1 time (s)                   2,784      3,209      3,052      3,202
result                             pass       pass       pass       fail
=========================  ======  =========  =========  =========  =========

The set passes: the committed seed 1 and seeds 7 and 19 meet every clock, with the flow's hold check
clean on every seed (worst 0.241 ns, 0 violations of 502,764 core paths on seed 1). Seed 42 misses only
side B's receive clock, by 0.15 ns, on the receiver's gap compare that seeds 1 and 7 of 5c85c8b showed::

    Info:   clk-to-q  0.40  0.40 Source side_b.receiver.receiver.gap_TRELLIS_FF_Q_4.Q
    Info:      logic  0.19  5.72 Source side_b.receiver.receiver.entry_valid_TRELLIS_FF_Q_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
    Info:      setup  0.00  6.81 Source side_b.receiver.receiver.entry_valid_TRELLIS_FF_Q.M

The core clock has 0.84 ns of slack or more on every seed. Its worst paths are now the MAC planner's
relocation count into the decided payload (seeds 1 and 42, 12.31 to 12.39 ns) and the schedule's plan
state into the hole counters' clear (seeds 7 and 19, 12.19 to 12.50 ns). The placement uses 58,224 LUT4
places (69.6 %). Every crossing is direct or through memory, none through logic; the longest routed is
5.81 ns (core to transmit B, seed 19). The routes took 46 to 53 minutes in router1, under the hour but
not well under it.

placement-be76428-seed1.png shows the placement of seed 1.

The update engine alone, from the files of be76428, was synthesized and placed and routed out of context at
100 MHz with ``make ooc`` (``--out-of-context --freq 100 --placer static``, seeds 1 to 3; 12,452 LUT4,
8,413 flip-flops):

=========================  ======  =========  =========  =========
Netlist                    Target  Seed 1     Seed 2     Seed 3
=========================  ======  =========  =========  =========
245454d                    100.00  91.96      80.17      81.79
be76428                    100.00  107.10     99.71      105.46
=========================  ======  =========  =========  =========

Seed 2 misses by 0.03 ns on a path from the schedule's plan state through the MAC planner's relocation count
and the command code into the decided payload (10.03 ns); ``make ooc`` fails on it, as it must. The summary
script also failed on a missing report before the runs.

The held request's assertion was seen to fail once on a planted fault: with the FIFO's present empty flag in
place of its next state in the request, the protocol case ``insert_behind_trie_write_back`` stopped on the
assertion ("the held scrub request differs from its terms") and ``make update-protocol`` failed; the other 25
cases passed, as no other case has a scrub request in the cycle a command enters an empty FIFO.

Receiver gap flag of 473a87c, not taken
---------------------------------------

473a87c is d911fcb with the receiver's sequence-gap compare taken from a flop (``gap_nonzero``) and the gap
narrowed to 7 bits, for the 0.15 ns miss of side B's receive clock on seed 42 above (46,847 LUT4, 44,746
flip-flops, 175 DP16KD). Its four seeds were placed and routed side by side on a new machine that also ran
the four full-size storms, the CI and the netlist smoke test.

=========================  ======  =========  =========  =========  =========
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42
=========================  ======  =========  =========  =========  =========
core_clock                 75.00   68.62      74.88      74.06      73.20
side_a.receive_clock       150.01  170.21     183.49     189.32     181.95
side_b.receive_clock       150.01  185.70     181.85     167.93     171.53
transmit_a_clock           150.01  176.55     171.32     170.68     174.83
transmit_b_clock           150.01  177.84     183.28     175.01     176.34
rgmii_rx_clock             125.00  159.72     166.56     155.59     156.81
rgmii_tx_source            125.00  164.34     137.01     153.33     154.92
router1 time (s)                   5,125      5,476      5,645      6,003
result                             fail       fail       fail       fail
=========================  ======  =========  =========  =========  =========

Both receive clocks now pass on every seed (167.93 MHz or more), and hold is clean (worst 0.236 ns), but the
core clock misses on all four seeds, so the change was not merged. The worst core paths start at the
schedule's hole decision and reach the lanes and the lookup core in the same cycle. On seeds 7, 19 and 42
(13.35 to 13.66 ns, of which 11.3 to 11.6 ns is routing) the path runs from the spacing counter through the
relocation hole to a LUT of the lookup core's ``ready`` placed 36 columns away, and back to the register
queue's write enable::

    Info:      logic  0.18  4.59 Source core.updates.mac_plan.relocation_hole_LUT4_C.F
    Info:    routing  2.54  7.13 Net core.updates.mac_plan.relocation_hole_LUT4_C_Z[1] (106,59) -> (70,47)
    Info:      logic  0.18  7.31 Source core.lookup.ready_LUT4_A.F
    Info:    routing  2.39  9.70 Net core.lookup.ready_LUT4_A_Z[4] (70,47) -> (109,56)
    Info:      logic  0.18  9.88 Source core.lookup.register_hole_LUT4_Z.F
    Info:      setup  0.00  13.35 Source core.lookup.register_queue_TRELLIS_FF_Q_153.CE
    Info: 2.02 ns logic, 11.34 ns routing

On seed 1 (14.57 ns) it runs from the relocation hole through the lanes' ``accept`` (``ready && !hole``) into
side B's entry crossing and lane 1's issue stage, with 3.50, 2.02 and 2.41 ns routes (12.18 ns of routing
in all). The hole is formed
combinationally from the schedule's state and steers every lane and the register queue in the cycle it is
decided, so the core clock's 0.84 ns margin on be76428 depends on where the placer puts those consumers;
a netlist that changes only the receiver loses it on every seed. The routes also took 85 to 100 minutes in
router1 against 46 to 53 for be76428; the machine was shared as said above, so the times are not
comparable.

placement-473a87c-seed1.png shows the placement of seed 1.

Netlist of c9eb40c, release 1.0
-------------------------------

c9eb40c registers the schedule's hole toward the lanes and the lookup core's register queue, takes the
scrub request, the scrubber's busy state, the trie-free flag and the intake from flops, and holds the
receiver's gap compare of 473a87c (47,063 LUT4, 44,846 flip-flops, 175 DP16KD). Its four seeds were placed
and routed by ``make full`` in a clean clone (``runs/release-1.0``), each route with a core of its own and
every other stage of the run at nice 15.

=========================  ======  =========  =========  =========  =========  =========================
Clock                      Target  Seed 1     Seed 7     Seed 19    Seed 42    be76428, seeds 1/7/19/42
=========================  ======  =========  =========  =========  =========  =========================
core_clock                 75.00   80.83      76.91      83.47      78.65      80.70 80.02 82.07 81.20
side_a.receive_clock       150.01  162.07     178.76     173.37     163.83     166.89 179.18 157.70 179.18
side_b.receive_clock       150.01  176.43     186.53     196.00     187.97     176.37 168.44 155.67 146.91
transmit_a_clock           150.01  178.99     177.24     165.43     180.64     180.21 166.50 179.31 177.68
transmit_b_clock           150.01  178.67     185.49     181.95     183.65     182.72 183.42 181.62 183.25
rgmii_rx_clock             125.00  136.84     140.53     147.95     135.35     156.15 160.62 146.01 165.04
rgmii_tx_source            125.00  150.06     163.53     157.58     146.56     171.70 164.31 159.74 143.25
router1 time (s)                   5,892      4,944      6,484      4,954      2,784 3,209 3,052 3,202
result                             pass       pass       pass       pass       pass pass pass fail
=========================  ======  =========  =========  =========  =========  =========================

All four seeds meet every clock, with the flow's hold check clean (worst 0.241 ns, 0 violations of 430,860
core paths on seed 1). Side B's receive clock, which seed 42 of be76428 missed by 0.15 ns, now has 1.0 ns or
more on every seed. No worst core path runs from the hole to the lanes or the register queue any more. On
every seed it stays inside the update engine and ends in the decided payload register, from the registered
relocation choice (seeds 7, 19 and 42) or the MAC planner's move count (seed 1) through the planners'
decision logic, with 9.95 to 10.97 ns of routing among 12.0 to 13.0 ns::

    Info:   clk-to-q  0.40  0.40 Source core.updates.schedule.chose_relocation_LUT4_D_Z_TRELLIS_FF_Q.Q
    Info:    routing  3.15  3.55 Net core.updates.decided_LUT4_Z_14_B[0] (101,59) -> (57,43)
    Info:      logic  0.18  3.73 Source core.updates.mac_plan.move_count_LUT4_D.F
    Info:      setup  0.00  13.00 Source core.updates.payload_TRELLIS_FF_Q_207.M
    Info: 2.03 ns logic, 10.97 ns routing

The core clock's margin is 0.33 ns on seed 7, 0.62 ns on seed 42, 0.96 ns on seed 1 and 1.35 ns on seed 19. The engine's cells are spread over
about 70 columns (seed 1 routes from column 28 to 99 on this path), and the floorplan gives the engine no
region. Every crossing is direct, buffered through gates that one flop feeds, or through memory, none
through logic. The longest routed crossing is 6.14 ns on seed 1 (core to side B's receive-counter reset
synchronizer, bound 6.53 ns), and 5.40 to 5.68 ns on the other seeds. The placement uses 58,405 LUT4 places
(69.8 %) against 58,224 for be76428.

Router1 took 82 to 108 minutes against 46 to 53 for be76428. The routes ran with a core each, with
simulations at nice 15 on the other cores in their first hour, so the times are longer on this netlist and
not only on a shared machine. The slowest seed's nextpnr run (seed 19, 7,450 s) left 56 minutes of the 10,800 s limit.

placement-c9eb40c-seed1.png shows the placement of seed 1.
