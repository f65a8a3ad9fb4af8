Release 1.1
===========

Release 1.1 is commit 4b9a32d. It holds every unit of release 1.0 (c9eb40c) and the quarantine flag on MAC
bindings, with the update engine's registered trie decision of d739180. ``make full`` ran in a clean clone
of 4b9a32d with an empty build folder on a 15-core machine, and every one of its 22 stages passed. The
synthesized netlist (``build/synth/ermine_top.json``) has SHA-256 a1998542...6773.

``seed1.rst`` is the generated record of the committed seed 1 with its crossing table, ``seeds.rst``
compares the four seeds, ``summary-seed<n>.json`` gives the figures of seeds 7, 19 and 42, and
``crossings.csv`` lists each crossing connection of seed 1.

Stages
------

``build/full-times`` of the run (seconds from its start at 03:07:13 UTC, 5,335 s in all)::

    stage                    result  start    end   time
    synth                    pass        0    438    438
    sim-inputs               pass        0    227    227
    pnr-seeds                pass      438   5280   4842
    sim-storm-full           pass      248   3806   3558
    sim-long                 pass      486   2738   2252
    netlist-smoke            pass      438   2020   1582
    netlist-smoke-selftest   pass     2083   2834    751
    sim-coverage-check       pass      498   2364   1866
    sim                      pass      585   1779   1194
    sim-selftest             pass      702   1836   1134
    flash                    pass     5280   5335     55
    unit-sizes-compare       pass        0    585    585
    pack                     pass     2020   2051     31
    unit-sizes               pass     2051   2083     32
    proof                    pass        0    145    145
    model                    pass        0    702    702
    unit                     pass        0    486    486
    update-protocol          pass     1779   1901    122
    sim-icarus               pass      145    218     73
    ooc                      pass      218    498    280
    lint                     pass      227    248     21
    pins-unchanged           pass      248    248      0
    whole run: 5335 s on 15 cores, started 2026-12-24 03:07:13 UTC

The synthesis, the routes, the flash and the stages that read the netlist ran in a make of their own
(4b9a32d), so ``pnr-seeds`` started in the second that synthesis ended, against 466 s later in the release
run of 1.0 and over 1,000 s in the attempt on d839a31. The load average stood near 38 while the
simulations ran beside the routes.

Results:

* Synthesis: 47,222 LUT4, 1,093 DPR16X4, 45,371 flip-flops and 175 DP16KD.
* ``make sim``: 46 passed, 0 failed. ``sim-long``: 46 passed, 0 failed, with the storm's check and its
  planted faults caught. ``sim-selftest``: every planted fault of the testbench caught, among them the
  three quarantine faults (the flag ignored in the merge, a 2-of-5 vote, aging that ignores the flag).
* Line coverage: 3,708 of 3,808 RTL lines (97.4 %) against 90 %.
* ``make update-protocol``: the 29 protocol cases pass, among them ``aging_after_quarantine``,
  ``quarantine_idle`` and ``flag_change_during_move``.
* ``make proof``: 250 cycles to the choice of the write hole proved by k-induction, so a visibility bound of
  251 cycles, with the bound of 80 broken and the slot self-test caught as they must be.
* ``make model``: all 17 Murphi configurations pass; ``pipeline-quarantine`` explored 26,877,288 states in
  115 s at the normal priority beside the run.
* ``make -f formal/murphi/Makefile model-naive model-mutants``, not a stage of ``make full``, ran in the
  same clone as the run ended: all 32 variants with naive rules or planted faults fail on their own checks,
  among them ``naive-quarantine``, ``naive-quarantine-plan`` and ``mutant-quarantine-count``.
* ``make ooc``: the update engine placed and routed alone reaches 107.39, 104.57 and 104.36 MHz against
  100 MHz.
* ``make unit``: every unit testbench passes; ``update-prefix-storm`` serves 600 prefix updates back to back
  at 65.5 cycles each, 1.14 M/s at 75 MHz.
* ``sim-icarus``, ``netlist-smoke`` (the power-up test on the synthesized netlist in Verilator) and its
  self-test (a result lane bit held at zero, which fails as it must) pass.
* ``flash``: primary and fallback bitstreams of seed 1 with usercodes 0x45524D31 and 0x45524D30, the
  fallback at 0x800000 and the jump block at 0xFFFF20 pointing at it; the checker passed and the usercode
  check rejected the primary as the fallback and a wrong usercode.

Storms
------

``make sim-storm-full`` loaded 8,192 bindings and 1,024 prefixes through the RGMII pins and churned at
1 M/s against lookups in every slot of both links, with quarantined inserts and flag changes among the
churn, a precedence write with bit 12 set and double-bit errors aimed at the flag copies:

=========  ==========  =============  ===========  ==============  ==================
Storm      Mismatches  Aging deletes  Cancelled    Visibility      Churn, lookups
=========  ==========  =============  ===========  ==============  ==================
hosts-2    0           22             1            170 of 251      1.000 M/s, 65.6 Mpps
hosts-3    0           26             1            170 of 251      1.000 M/s, 65.6 Mpps
chain-2    0           25             1            170 of 251      1.001 M/s, 65.6 Mpps
chain-3    0           26             1            170 of 251      1.000 M/s, 65.6 Mpps
=========  ==========  =============  ===========  ==============  ==================

Each storm compares 671,149 results with the model (335,660 on lane 0 and 335,489 on lane 1), together with
every status, answer byte, register read, ``QUARANTINE_STATE`` read, scrub read and aging decision. The worst
descriptor-to-result latency at the pins is 1,537.2 ns on side A and 1,301.0 ns on side B against the 2 us
limit, with 0 errors in the switch models. Every planted fault of the storm check was caught, among them a
result tag flipped, a quarantine result given source 3 and a changed ``QUARANTINE_STATE`` read.

Sweep
-----

``make sim-sweep`` is not a stage of ``make full``. It ran on 4b9a32d in a second clean clone beside the
release run, at nice 19, and passed::

    53950 commands, 83966 scrub reads, 69 aging deletes, 69 reports, 10954410 results, 0 failures
    aging deletes of bindings: 40 written, 8 cancelled (8 by a lookup hit); 40 after a whole idle sweep
    quarantined idle bindings: 16, 0 aging deletes of them written
    aging deletes of prefixes: 29 written, 0 cancelled; 69 reports
    sweep 1: cycles 2071 to 3439644, 45.83 ms
    sweep 2: cycles 3439721 to 6574640, 41.80 ms
    sweep check: 0 mismatches with the model, 0 failures

The worst visibility in the sweep is 148 cycles against the bound of 251, and 1,395 inserts carry the flag.

Growth
------

``make unit-sizes-compare`` synthesized c9eb40c beside 4b9a32d in the same run with the same tools and split
both:

=====================================  =======  =======  ======  =======  ======  ======
Unit (LUT4)                            c9eb40c  4b9a32d  Change  Growth   Limit   Result
=====================================  =======  =======  ======  =======  ======  ======
insert, relocation and hazard tracker  10,220   10,294   +74     +0.7 %   11,241  pass
precedence merge and result framer     2,061    2,105    +44     +2.1 %   2,267   pass
  merge blocks of the lookup core      776      864      +88     +11.3 %  -       -
whole image                            47,063   47,222   +159    +0.3 %   -       -
=====================================  =======  =======  ======  =======  ======  ======

The merge blocks alone grow by 11.3 %; the limit applies to the merge and the result framer together, as
the estimates count them.

Pins and clocks
---------------

``make pins-unchanged`` in the run::

    pins and I/O: 120 lines in c9eb40c, 120 in the working tree, identical
    clock targets: 8 lines in c9eb40c, 8 in the working tree, identical
    clock primitives: 45 lines in c9eb40c, 45 in the working tree, identical
    constraint files: constraints/ermine.lpf constraints/timing.lpf
    pins and clocks unchanged against c9eb40c (c9eb40c98868)

``git diff --stat c9eb40c 4b9a32d -- constraints rtl/top flow/settings.mk`` lists only ``flow/settings.mk``
with three added lines, which add ``ENGINE_REGION ?= 0`` (off).

Closure
-------

Every seed meets every clock, and the flow's hold check is clean on each (worst 0.241 ns, 0 violations of
416,602 core paths on seed 1). Each route had a core of its own at the normal priority.

====================  ==============================  ==============================  ==============================
Figure                c9eb40c (release 1.0)           d839a31 (candidate)             4b9a32d (release 1.1)
====================  ==============================  ==============================  ==============================
core_clock            80.83 / 76.91 / 83.47 / 78.65   80.12 / 75.55 / 79.42 / 76.44   78.77 / 75.87 / 83.84 / 82.49
side_a.receive_clock  162.1 / 178.8 / 173.4 / 163.8   187.6 / 186.9 / 177.8 / 178.7   187.2 / 205.5 / 171.3 / 187.5
side_b.receive_clock  176.4 / 186.5 / 196.0 / 188.0   181.0 / 189.0 / 194.3 / 194.0   188.8 / 175.6 / 162.9 / 188.1
transmit_a_clock      179.0 / 177.2 / 165.4 / 180.6   172.1 / 178.9 / 173.7 / 174.8   177.5 / 172.7 / 174.8 / 178.9
transmit_b_clock      178.7 / 185.5 / 182.0 / 183.7   183.4 / 183.5 / 185.8 / 181.8   182.3 / 185.9 / 178.4 / 173.5
rgmii_rx_clock        136.8 / 140.5 / 148.0 / 135.4   160.5 / 151.4 / 167.2 / 156.0   153.3 / 148.7 / 161.9 / 160.2
rgmii_tx_source       150.1 / 163.5 / 157.6 / 146.6   165.2 / 171.2 / 155.2 / 158.9   166.8 / 173.5 / 126.4 / 147.1
worst hold (ns)       0.241                           0.241                           0.241
router1 (s)           5,892 / 4,944 / 6,484 / 4,954   3,801 / 3,675 / 4,585 / 3,832   4,009 / 3,553 / 3,840 / 4,030
LUT4 places           58,405 (69.8 %)                 58,600 (70.1 %)                 58,396 (69.8 %)
flip-flops            44,846                          45,253                          45,371
DP16KD                175 of 208                      175 of 208                      175 of 208
longest crossing      6.14 ns (seed 1)                5.49 ns (seed 1)                6.20 ns (seed 7)
====================  ==============================  ==============================  ==============================

Clock figures are in MHz for seeds 1, 7, 19 and 42, against 75 MHz for the core, 150.01 MHz for the link
clocks and 125 MHz for RGMII. The release 1.0 and d839a31 columns come from ``runs/release-1.0`` and
``runs/quarantine-1.1``. The core margin is 0.64, 0.15, 1.41 and 1.21 ns, against 0.33, 0.62, 1.35 and
0.96 ns on release 1.0. Router1 took 59 to 67 minutes, against 82 to 108 on release 1.0, and the
whole stage with synthesis's netlist loaded, placement and the four routes took 4,842 s, against the
flow's limit of 10,800 s for each route.

The worst core path on every seed now starts at the schedule's registered relocation choice and runs through
the MAC bucket select and the MAC planner's valid bits into the decided payload register, 13.18 ns on seed 7
with 11.16 ns of routing::

    route 3.08  core.updates.schedule.chose_relocation_LUT4_D_Z[1]    (114,56) -> (64,41)
    route 2.01  core.updates.mac_bucket_LUT4_Z_1_D_PFUMX_Z_C0[3]       (64,41)  -> (100,41)
    route 1.35  core.updates.mac_valid[0]                              (100,41) -> (100,59)
    route 1.46  core.updates.trie_plan.nodes_LUT4_D_Z[3]               (100,59) -> (75,59)
    route 1.32  core.updates.decided_LUT4_Z_17_D[2]                    (75,59)  -> (73,43)
    2.02 ns logic, 11.16 ns routing

Seeds 1, 19 and 42 have the same path at 12.70, 11.93 and 12.12 ns. The path still crosses from column 114 to
64 and back to 100, because the schedule, the MAC bucket select and the decision sit in different parts of
the engine's spread. ``placement-core.png`` shows the update engine (purple) over the right half of the core
and in a band across the trie rows (orange), with the MAC tables (red) above it, the lanes (blue and green)
in the middle rows and the scrubber (pink) at the upper left.

The thinnest margin outside the core is ``rgmii_tx_source`` on seed 19, 126.4 MHz against 125 MHz (0.09
ns). Its path runs from the answer crossing's block RAM output at (120,46) to the transmitter's next-word
register at (79,9), 7.91 ns with 3.65 ns on one net, because the placer put the block RAM of the answer words
in the core's columns far from the RGMII bank. The other three seeds give 147.1 to 173.5 MHz on that clock.

Crossings
---------

The largest routed delay of each pair of clocks over the four seeds (``crossings.csv`` of each seed; kinds
counted on seed 1, both sides included). Bound adds the slow clock-to-q and a slow LUT per level:

==========================  ==========================  ==========================  ==========  ==========  ====
From                        To                          Connections                 Route (ns)  Bound (ns)  Seed
==========================  ==========================  ==========================  ==========  ==========  ====
core_clock                  rgmii_rx_clock              20 direct                   0.98        1.38        7
core_clock                  rgmii_tx_source             15 direct                   1.25        1.65        7
core_clock                  side_a.receive_clock        16 direct                   2.91        3.31        19
core_clock                  side_b.receive_clock        16 direct                   5.51        5.91        42
core_clock                  transmit_a_clock            31 direct, 1 buffered       3.86        4.56        1
core_clock                  transmit_b_clock            31 direct, 1 buffered       6.20        6.90        7
rgmii_rx_clock              core_clock                  170 direct, 120 memory      1.11        1.50        7
rgmii_rx_clock              rgmii_tx_source             7 direct, 131 memory        0.73        1.12        19
rgmii_tx_source             core_clock                  13 direct                   0.95        1.34        1
rgmii_tx_source             rgmii_rx_clock              7 direct                    1.03        1.43        1
side_a.receive_clock        core_clock                  50 direct                   1.77        2.16        1
side_a.receive_clock        transmit_a_clock            12 direct                   2.58        2.98        1
side_b.receive_clock        core_clock                  50 direct                   1.50        1.89        19
side_b.receive_clock        transmit_b_clock            12 direct                   1.78        2.17        7
transmit_a_clock            core_clock                  15 direct                   2.62        3.01        19
transmit_b_clock            core_clock                  15 direct                   1.42        1.81        7
==========================  ==========================  ==========================  ==========  ==========  ====

No crossing passes logic. The longest, 6.20 ns on seed 7, is the core-running level from ``link_core_reset``
through its one gate to side B's transmit synchronizer, within the 6.67 ns bound of the clock plan; with
clock-to-q and the gate it is 6.90 ns, which a level into a two-flop synchronizer tolerates, as the clock plan
states. Side B's receive-counter reset, the longest of release 1.0 (6.14 ns), is at most 5.51 ns (seed 42).

External wires
--------------

``wires.txt`` is the output of ``python3 scripts/routed_wires.py`` on the four routed netlists of the run,
each read by ``scripts/routed_wires.py`` inside ``nextpnr-ecp5 --no-place --no-route --run`` after the run.
The External timing chapter takes its routed figures from it. Against release 1.0 the MDC-to-MDIO route
difference fell from 0.60 to 0.39 ns and the MDIO read margin rose from 84 to 85 ns; the wires at the pads,
edge clocks and PLL outputs are the same.

CI
--

``.ci/run`` in a clean clone of e8a1d99, which adds this record and the documents of the release to
4b9a32d, with an empty HOME: 19 checks passed, none failed, in 14 min 45 s (885 s for the checks, synthesis
609 s), with the Murphi variants running beside it.
