Quarantine candidate d839a31
============================

d839a31 holds every unit of release 1.0 and the quarantine flag. It was run in a clean clone with an empty
build folder, first as ``make full`` and then stage by stage, because ``make full`` failed two stages and was
stopped so that the routes could run with a core each. This record gives what each stage gave, the
closure of the netlist on four seeds, and the fixes that followed. d839a31 is not release 1.1.

Stages
------

``make full`` started at 00:29:10 UTC. It was stopped at 1,540 s, when ``pnr-seeds`` had waited 1,000 s for
a job slot behind six simulation stages while the load average stood near 30. The stages that had ended
by then (``build/full/*.status``, seconds from the start):

==================  ======  =====  =====  ======================================================
Stage               Result  Start  End    Note
==================  ======  =====  =====  ======================================================
synth               pass    0      534    47,212 LUT4, 1,093 DPR16X4, 45,253 flip-flops, 175 DP16KD
sim-inputs          pass    0      428
proof               pass    0      365    visibility bound 251 proved with its three self-tests
unit                pass    0      911    every unit testbench
unit-sizes-compare  pass    0      1,008  growth table below
sim-icarus          pass    365    502
ooc                 FAIL    428    904    98.92, 99.28 and 103.68 MHz against 100 MHz
lint                pass    502    530
pins-unchanged      pass    530    531    listing below
model               FAIL    0      1,526  ``pipeline-quarantine`` past its 300 s limit
==================  ======  =====  =====  ======================================================

The other stages were then run alone in the same clone, beside the four routes:

======================  ======  ===============================================================
Stage                   Result  Figures
======================  ======  ===============================================================
pnr-seeds               pass    table below
sim-storm-full          pass    four of four storms with 0 mismatches, every planted fault of the
                                storm check caught
sim-coverage-check      pass    3,672 of 3,772 RTL lines (97.3 %) against 90 %
model                   pass    17 configurations, ``pipeline-quarantine`` 26,877,288 states in
                                125 s
======================  ======  ===============================================================

``make sim`` (46 tests) passed on a working tree identical to d839a31, and ``make update-protocol`` (29
cases) and ``make sim-sweep`` passed on d839a31 in the working checkout. ``sim-selftest``, ``sim-long``,
``netlist-smoke``, ``pack``, ``unit-sizes`` and ``flash`` were not run on d839a31. ``make ci`` of d739180,
which differs from d839a31 only in the update engine's trie decision (below) and in the flow's priority of
the Murphi stage, passed 19 checks in 18 min 26 s with the four routes and the storms beside it, among them
``sim-selftest``, ``pack`` and the planted faults.

Storms
------

The four full-size storms load 8,192 bindings and 1,024 prefixes and then churn at 1 M/s against lookups in
every slot of both links, with quarantined inserts and flag changes among the churn, a precedence write
with bit 12 set and double-bit errors aimed at the flag copies:

=========  ==========  =============  ===========  =============  ==================
Storm      Mismatches  Aging deletes  Cancelled    Visibility     Churn, lookups
=========  ==========  =============  ===========  =============  ==================
hosts-2    0           22             1            170 of 251     1.000 M/s, 65.6 Mpps
hosts-3    0           26             1            170 of 251     1.000 M/s, 65.6 Mpps
chain-2    0           25             1            170 of 251     1.000 M/s, 65.6 Mpps
chain-3    0           26             1            170 of 251     1.000 M/s, 65.6 Mpps
=========  ==========  =============  ===========  =============  ==================

The worst descriptor-to-result latency at the pins is 1,537.2 ns on side A and 1,301.0 ns on side B, as in
release 1.0. Each storm compares 671,149 results with the model, together with every status, answer
byte, register read, ``QUARANTINE_STATE`` read, scrub read and aging decision.

An earlier run of the same storms on a tree without the model's rule for uncorrectable MAC slots failed
hosts-3 once: ``scrub 92 1e1 mac 133a 2 1 1`` read the counts that the binding written there had left, and the
model expected zero. The model now keeps the data of the last write to each MAC slot (4e65f3e), and that log
checks with 0 mismatches.

Sweep
-----

``make sim-sweep`` on d839a31 ran two whole scrub sweeps at the lookup core and update engine with full
tables, 1,395 quarantined inserts and flag flips among the churn at 1 M/s and lookups at 62.5 Mpps a lane::

    53950 commands, 83966 scrub reads, 69 aging deletes, 69 reports, 10954410 results, 0 failures
    aging deletes of bindings: 40 written, 8 cancelled (8 by a lookup hit); 40 after a whole idle sweep
    quarantined idle bindings: 16, 0 aging deletes of them written
    aging deletes of prefixes: 29 written, 0 cancelled; 69 reports
    sweep 1: cycles 2071 to 3439644, 45.83 ms
    sweep 2: cycles 3439721 to 6574640, 41.80 ms
    sweep check: 0 mismatches with the model, 0 failures

Growth
------

``make unit-sizes-compare`` synthesized c9eb40c beside d839a31 and split both:

=====================================  =======  =======  ======  ======  ======  ======
Unit (LUT4)                            c9eb40c  d839a31  Change  Growth  Limit   Result
=====================================  =======  =======  ======  ======  ======  ======
insert, relocation and hazard tracker  10,220   10,230   +10     +0.1 %  11,241  pass
precedence merge and result framer     2,061    2,107    +46     +2.2 %  2,267   pass
  merge blocks of the lookup core      776      845      +69     +8.9 %  -       -
whole image                            47,063   47,212   +149    +0.3 %  -       -
=====================================  =======  =======  ======  ======  ======  ======

The same command on the RTL of d739180 (run from 5219b40 with documents changed) gave 10,294 LUT4 (+0.7 %)
and 2,105 LUT4 (+2.1 %), with the merge blocks at 864 and the whole image at 47,222, so the trie decision
register keeps both units under their limits.

Pins and clocks
---------------

``make pins-unchanged`` compares the pin and I/O statements of the constraints, every clock target and the
site, parameters and clock ports of every PLL and clock divider with c9eb40c::

    pins and I/O: 120 lines in c9eb40c, 120 in the working tree, identical
    clock targets: 8 lines in c9eb40c, 8 in the working tree, identical
    clock primitives: 45 lines in c9eb40c, 45 in the working tree, identical
    constraint files: constraints/ermine.lpf constraints/timing.lpf
    pins and clocks unchanged against c9eb40c (c9eb40c98868)

``git diff --stat c9eb40c d839a31 -- constraints rtl/top flow/settings.mk`` lists only the three lines of
``flow/settings.mk`` that add ``ENGINE_REGION ?= 0``, which is off.

Closure
-------

``make pnr-seeds`` routed the netlist of d839a31 on the committed seed 1 and on seeds 7, 19 and 42, each on
a core of its own beside the storms and the coverage run. Every seed meets every clock, and the flow's hold
check is clean on each (worst 0.241 ns). ``seeds.rst`` compares the four seeds, ``seed1.rst`` is the generated
record of seed 1 with its crossing table, and ``summary-seed<n>.json`` gives the other seeds' figures.

====================  ==============================  ==============================
Figure                c9eb40c (release 1.0)           d839a31
====================  ==============================  ==============================
core_clock            80.83 / 76.91 / 83.47 / 78.65   80.12 / 75.55 / 79.42 / 76.44
side_a.receive_clock  162.1 / 178.8 / 173.4 / 163.8   187.6 / 186.9 / 177.8 / 178.7
side_b.receive_clock  176.4 / 186.5 / 196.0 / 188.0   181.0 / 189.0 / 194.3 / 194.0
transmit_a_clock      179.0 / 177.2 / 165.4 / 180.6   172.1 / 178.9 / 173.7 / 174.8
transmit_b_clock      178.7 / 185.5 / 182.0 / 183.7   183.4 / 183.5 / 185.8 / 181.8
rgmii_rx_clock        136.8 / 140.5 / 148.0 / 135.4   160.5 / 151.4 / 167.2 / 156.0
rgmii_tx_source       150.1 / 163.5 / 157.6 / 146.6   165.2 / 171.2 / 155.2 / 158.9
worst hold (ns)       0.241                           0.241
router1 (s)           5,892 / 4,944 / 6,484 / 4,954   3,801 / 3,675 / 4,585 / 3,832
LUT4 places           58,405 (69.8 %)                 58,600 (70.1 %)
flip-flops            44,846                          45,253
DP16KD                175 of 208                      175 of 208
longest crossing      6.14 ns (seed 1)                5.49 ns (seed 1)
====================  ==============================  ==============================

Clock figures are in MHz for seeds 1, 7, 19 and 42, against 75 MHz for the core, 150.01 MHz for the link
clocks and 125 MHz for RGMII. The core margin is 0.85, 0.10, 0.74 and 0.25 ns. The worst core path is the
release's on every seed, from the MAC planner's held resident bucket through its move count and the
decision logic into the decided payload register, 13.24 ns on seed 7 with 11.21 ns of routing::

    clk-to-q  0.40  0.40 Source core.updates.mac_plan.resident_bucket_..._TRELLIS_FF_Q.Q
     routing  2.99  3.38 Net core.updates.decided_LUT4_Z_19_B[0] (100,60) -> (57,45)
     routing  1.92  5.48 Net core.updates.mac_bucket_LUT4_Z_1_D_LUT4_Z_1_D[1] (57,45) -> (99,45)
     routing  1.30  6.97 Net core.updates.mac_plan.first_valid_LUT4_B_Z[4] (99,45) -> (99,62)
     routing  2.20  9.83 Net core.updates.trie_plan.nodes_LUT4_D_Z[3] (99,62) -> (74,47)
       setup  0.00 13.24 Source core.updates.payload_TRELLIS_FF_Q_209.M
    2.03 ns logic, 11.21 ns routing

The path crosses from column 100 to 57 and back to 99, because the planner's registers and the decision sit
on opposite sides of the engine's spread. ``placement-core.png`` shows the engine (purple) spread over the
lower right half of the core and across the trie rows, with the MAC tables above it. Every crossing is
direct, buffered or through memory and none through logic; the longest, 5.49 ns, runs from the core to side
B's receive-counter reset synchronizer on seed 1 (bound 5.88 ns with clock-to-q and a LUT, against one
receive period of 6.67 ns).

Fixes that followed
-------------------

``make ooc`` missed 100 MHz on seeds 1 and 2. Seed 1's worst path ran from the trie planner's context flop
through the walk's fetch into the ``cursor`` enable (10.11 ns, 8.81 ns of routing), seed 2's from the
engine's decision through the MAC relocation term, ``trie_commit`` and the next context into the walk's length
registers (10.07 ns, 8.24 ns of routing). The trie planner's commit was ``decide`` and a class compare, and it
fanned out to about 300 enables and selects. d739180 registers the trie decision from the head plan and the
one behind it, takes the walk's operands for both contexts before the commit selects between them, keeps the
fetch in a flop loaded from the next values of its operands, and decodes the write hole's table bits into
each payload entry at the decision. No hole, plan, decision or write moves by a cycle. The visibility proof
asserts the registered decision against the old term under k-induction, and the replays, storms, prefix
runs and protocol cases of the update testbench gave the same events, statuses and timing lines on d839a31
and d739180. The engine alone now reaches 107.39, 104.57 and 104.36 MHz (12,626 LUT4 and 8,656 flip-flops
against 12,560 and 8,538). The whole image of d739180 has not been routed.

The Murphi stage of ``make full`` ran at nice 15 beside the simulations, and ``pipeline-quarantine`` (137 s
alone on four threads) passed the 300 s wall-clock limit of each configuration. ``make full`` now runs the
models at the normal priority (039842b). Run alone on d839a31 the configuration took 125 s.

``pnr-seeds`` waited 1,000 s after synthesis for a job slot, longer than in the release 1.0 run (466 s),
because more simulation stages were ready first.
