Release 1.2
===========

Release 1.2 is commit 3b9e119. It holds every unit of release 1.1 (4b9a32d) and the bring-up work: the RGMII
receive inputs through DELAYG cells in ``SCLK_CENTERED`` mode with the input delay check of the bitstream,
the configuration clock at 19.4 MHz, the link margin registers, the answer queue's block RAM output register
and the update engine's registered MAC planner outcome. ``make full`` ran in a clean clone of 3b9e119 with an
empty build folder on the 15-core machine, and every one of its 22 stages passed. The synthesized netlist
(``build/synth/ermine_top.json``) has SHA-256 28936d22...9bcb.

The first release run, on 6d783e6, failed ``ooc`` and is recorded in ``first-run.rst`` with the two changes
that followed it. ``seed1.rst`` is the generated record of the committed seed 1 with its crossing table,
``seeds.rst`` compares the four seeds, ``summary-seed<n>.json`` gives the figures of the other seeds, and
``crossings.csv`` lists each crossing connection of seed 1.

Stages
------

``build/full-times`` of the run (seconds from its start at 15:00:51 UTC, 8,707 s in all)::

    stage                    result  start    end   time
    synth                    pass        0    398    398
    sim-inputs               pass        0    269    269
    pnr-seeds                pass      398   8616   8218
    sim-storm-full           pass      294   5567   5273
    sim-long                 pass      575   4368   3793
    netlist-smoke            pass      398   2874   2476
    netlist-smoke-selftest   pass     2994   4259   1265
    sim-coverage-check       pass      659   3906   3247
    sim                      pass      698   2841   2143
    sim-selftest             pass      736   3064   2328
    flash                    pass     8616   8707     91
    unit-sizes-compare       pass        0    659    659
    pack                     pass     2874   2932     58
    unit-sizes               pass     2932   2994     62
    proof                    pass        0    157    157
    model                    pass        0    697    697
    unit                     pass        0    736    736
    update-protocol          pass     2841   3030    189
    sim-icarus               pass      157    222     65
    ooc                      pass      222    575    353
    lint                     pass      269    291     22
    pins-unchanged           pass      291    294      3
    whole run: 8707 s on 15 cores, started 2026-12-24 15:00:51 UTC

The routes ran at the normal priority with a core each and the other stages at nice 15 beside them. A clean
clone of 3b9e119 ran ``make ci`` at nice 10 beside this run and passed 20 of 20 checks in 2,820 s; that
figure is the load's, not CI's (README, CI).

Results:

* Synthesis: 47,865 LUT4, 1,093 DPR16X4, 47,854 flip-flops and 175 DP16KD.
* ``make sim``: 50 passed, 0 failed, among them the four link margin tests and the RGMII tests through the
  delayed inputs. ``sim-long``: 50 passed, 0 failed. ``sim-selftest``: 53 planted faults of the testbench
  caught and none missed, among them the 13 of the link margin tests (two lanes' words swapped, VALID left
  set on leaving the running state in ``link_margin_reset`` and ``link_margin_retrain``, FAILED lost, the
  eye rule changed and a capture left out of the model's log).
* Line coverage: 3,773 of 3,871 RTL lines (97.5 %) against 90 %.
* ``make update-protocol``: the 29 protocol cases pass.
* ``make proof``: 250 cycles to the choice of the write hole proved by k-induction, so the visibility bound
  stays at 251 cycles, with the bound of 80 broken and the slot self-test caught as they must be.
* ``make model``: all 17 Murphi configurations pass; ``pipeline-quarantine`` explored 26,877,288 states in
  121 s beside the run.
* ``make ooc``: the update engine placed and routed alone reaches 106.85, 108.39 and 107.01 MHz against
  100 MHz, a third above the core clock.
* ``make unit``: every unit testbench passes; ``update-prefix-storm`` serves 600 prefix updates back to back
  at 65.5 cycles each, 1.14 M/s at 75 MHz.
* ``sim-icarus``, ``netlist-smoke`` (the power-up test on the synthesized netlist in Verilator) and its
  self-test (a result lane bit held at zero, which fails as it must) pass.
* ``flash``: primary and fallback bitstreams of seed 1 at the 19.4 MHz configuration clock (control register 0
  0x40100030 in both), usercodes 0x45524D31 and 0x45524D30, the fallback at 0x800000 and the jump block at
  0xFFFF20 pointing at it. The input delay check read 39 taps, the mode's, on ``rgmii_rx_data[0]`` to
  ``[3]`` and ``rgmii_rx_control`` (balls D11, E11, D12, E12 and C12) in both bitstreams, and rejected the
  five cells packed without their mode (0 taps each). The flash check rejected the swapped image and the
  images held to the default rate, and the usercode check the primary as the fallback and a wrong usercode.

Storms
------

``make sim-storm-full`` loaded 8,192 bindings and 1,024 prefixes through the RGMII pins and churned at
1 M/s against lookups in every slot of both links:

=========  ==========  =============  ===========  ==============  ==================
Storm      Mismatches  Aging deletes  Cancelled    Visibility      Churn, lookups
=========  ==========  =============  ===========  ==============  ==================
hosts-2    0           22             1            170 of 251      1.000 M/s, 65.6 Mpps
hosts-3    0           26             1            170 of 251      1.000 M/s, 65.6 Mpps
chain-2    0           25             1            170 of 251      1.001 M/s, 65.6 Mpps
chain-3    0           26             1            170 of 251      1.000 M/s, 65.6 Mpps
=========  ==========  =============  ===========  ==============  ==================

Each storm compares 671,149 results with the model (335,660 on lane 0 and 335,489 on lane 1). The worst
descriptor-to-result latency at the pins is 1,537.2 ns on side A and 1,301.0 ns on side B against the 2 us
limit. The answers leave the RGMII pins one transmit cycle later than in release 1.1, which moves no figure
of the storms. Every planted fault of the storm check was caught.

Sweep
-----

``make sim-sweep`` is not a stage of ``make full``. It ran on 3b9e119 in the clone of the run after the run
ended, and passed with the figures of release 1.1::

    53950 commands, 83966 scrub reads, 69 aging deletes, 69 reports, 10954410 results, 0 failures
    aging deletes of bindings: 40 written, 8 cancelled (8 by a lookup hit); 40 after a whole idle sweep
    quarantined idle bindings: 16, 0 aging deletes of them written
    aging deletes of prefixes: 29 written, 0 cancelled; 69 reports
    sweep 1: cycles 2071 to 3439644, 45.83 ms
    sweep 2: cycles 3439721 to 6574640, 41.80 ms
    sweep check: 0 mismatches with the model, 0 failures

The worst visibility in the sweep is 148 cycles against the bound of 251. With the scrub budget's cover test of
3b9e119 the sweep gives the same counts and the same first and last cycle of each sweep as release 1.1; the
reads were not compared one by one between the two.

External wires
--------------

``wires.txt`` is the output of ``python3 scripts/routed_wires.py`` on the four routed netlists of the run,
each read inside ``nextpnr-ecp5 --no-place --no-route --run scripts/routed_wires.py`` after the run. The
External timing chapter compares it with release 1.1.

Growth
------

``make unit-sizes-compare`` synthesized c9eb40c beside 3b9e119 in the same run:

=====================================  =======  =======  ======  ======  ======  ======
Unit (LUT4)                            c9eb40c  3b9e119  Change  Growth  Limit   Result
=====================================  =======  =======  ======  ======  ======  ======
insert, relocation and hazard tracker  10,220   10,284   +64     +0.6 %  11,241  pass
precedence merge and result framer     2,061    2,106    +45     +2.2 %  2,267   pass
  merge blocks of the lookup core      776      841      +65     +8.4 %  -       -
whole image                            47,063   47,865   +802    +1.7 %  -       -
=====================================  =======  =======  ======  ======  ======  ======

Pins and clocks
---------------

``make pins-unchanged`` in the run::

    pins and I/O: 120 lines in c9eb40c, 120 in the working tree, identical
    clock targets: 8 lines in c9eb40c, 8 in the working tree, identical
    clock primitives: 45 lines in c9eb40c, 45 in the working tree, identical
    configuration clock: CONFIG_CLOCK_MHZ 19.4 in flow/settings.mk, 19.4 MHz in the flash budget of doc/timing.rst, equal, 3 ecppack lines take it
    constraint files: constraints/ermine.lpf constraints/timing.lpf
    pins and clocks unchanged against c9eb40c (c9eb40c98868) and the flash budget

Closure
-------

Every seed meets every clock, and the flow's hold check is clean on each (worst 0.241 ns, 0 violations of
418,992 core paths on seed 1). Every clock of every seed has 0.69 ns or more of setup margin, above the 0.5 ns
aimed at; the thinnest is side A's receive clock on seed 7.

====================  ==============================  ==============================  ==============================
Figure                4b9a32d (release 1.1)           6d783e6 (first run)             3b9e119 (release 1.2)
====================  ==============================  ==============================  ==============================
core_clock            78.77 / 75.87 / 83.84 / 82.49   82.86 / 57.17* / 84.64 / 84.01  86.63 / 91.57 / 85.42 / 89.49
side_a.receive_clock  187.2 / 205.5 / 171.3 / 187.5   151.0 / 133.4* / 161.9 / 152.7  181.9 / 167.2 / 178.6 / 176.7
side_b.receive_clock  188.8 / 175.6 / 162.9 / 188.1   188.3 / 153.6* / 186.1 / 176.5  188.4 / 183.5 / 177.2 / 174.7
transmit_a_clock      177.5 / 172.7 / 174.8 / 178.9   181.0 / 174.1* / 181.2 / 179.8  177.2 / 174.8 / 179.2 / 180.6
transmit_b_clock      182.3 / 185.9 / 178.4 / 173.5   166.1 / 184.0* / 181.7 / 182.8  184.3 / 168.5 / 187.1 / 182.7
rgmii_rx_clock        153.3 / 148.7 / 161.9 / 160.2   147.1 / 104.7* / 153.8 / 155.5  164.9 / 156.9 / 173.7 / 169.1
rgmii_tx_source       166.8 / 173.5 / 126.4 / 147.1   168.5 / 149.2* / 175.0 / 167.5  172.4 / 153.8 / 163.2 / 163.6
thinnest margin (ns)  0.15 / 0.09 / 0.09 / 0.44       0.04 / - / 0.49 / 0.12          1.02 / 0.69 / 1.02 / 0.94
worst hold (ns)       0.241                           0.241 (seeds 1, 19, 42)         0.241
router1 (s)           4,009 / 3,553 / 3,840 / 4,030   4,684 / > 10,800 / 7,646 /      7,035 / 7,116 / 7,269 / 7,298
                                                      9,042
LUT4 places           58,396 (69.8 %)                 59,236 (70.8 %)                 59,323 (70.9 %)
flip-flops            45,371                          47,833                          47,854
DP16KD                175 of 208                      175 of 208                      175 of 208
longest crossing      6.20 ns (seed 7)                6.24 ns (seed 42)               5.58 ns (seed 42)
====================  ==============================  ==============================  ==============================

Clock figures are in MHz for seeds 1, 7, 19 and 42, against 75 MHz for the core, 150.01 MHz for the link
clocks and 125 MHz for RGMII. The release 1.1 column comes from ``runs/release-1.1`` and the first run's from
``first-run.rst``; the figures marked * are nextpnr's estimates when seed 7 of the first run reached the
flow's limit of 10,800 s in router1, not routed figures. The thinnest margin of release 1.1 is per seed over
all clocks (core 0.64, 0.15, 1.41 and 1.21 ns; ``rgmii_tx_source`` 0.09 ns on seed 19). The core margin is
now 1.79, 2.41, 1.63 and 2.16 ns, and ``rgmii_tx_source`` 2.20, 1.50, 1.87 and 1.89 ns.

The core's worst path on seeds 1, 19 and 42 now runs from the MAC table's registered slot tag or match through
the tag select of the merge into the lookup's MAC result register, 11.18 to 11.71 ns with 9.13 to 9.67 ns of
routing, because the MAC tables sit in the upper rows and the merge in the lower left (3.65 ns on one net
from row 79 to row 12 on seed 1). On seed 7 it runs from the scrubber's registered period through the
management core's aging terms into the raised command, 10.92 ns with 9.24 ns of routing. The update engine's
relocation path of release 1.1 is no longer among the worst. Side A's receive clock on seed 7 is limited by
the entry crossing's read pointer through the FIFO's full test into the receiver's ``entry_valid``,
5.98 ns with 4.51 ns of routing; the decision stage that limited the first run no longer appears.

Router1 took 117 to 122 minutes, against 59 to 67 minutes on release 1.1 and 78 to 151 minutes and one
time-out on the first run. The whole ``pnr-seeds`` stage took 8,218 s against the flow's limit of 10,800 s
for each route, so the slowest route left about 43 minutes. The 2,483 flip-flops added since release 1.1,
most of them the margin words', and the routes beside a loaded machine (load average near 46 while the
simulations ran) both add to it; the share of each is not separated.

``placement-core.png`` shows the MAC tables (red) in the upper half with the scrubber and hit counters (pink)
at their upper left, the trie (orange) over the left half of the lower rows, the update engine (purple) over
the right half of the lower rows and in a band through the middle, and the two lanes (blue and green) in the
middle rows between the trie and the engine. ``placement.png`` shows the top-level units over the whole
device.

Crossings
---------

The largest routed delay of each pair of clocks over the four seeds (``crossings.csv`` of each seed; kinds
counted on seed 1):

=====================  =====================  ======================  ==========  ==========  ====
Launch                 Capture                Connections (seed 1)    Route (ns)  Bound (ns)  Seed
=====================  =====================  ======================  ==========  ==========  ====
core_clock             rgmii_rx_clock         20 direct               0.76        1.16        19
core_clock             rgmii_tx_source        15 direct               1.30        1.70        19
core_clock             side_a.receive_clock   17 direct               2.59        2.98        42
core_clock             side_b.receive_clock   17 direct               5.58        5.98        42
core_clock             transmit_a_clock       1 buffered, 31 direct   3.90        4.60        7
core_clock             transmit_b_clock       1 buffered, 31 direct   1.50        2.20        7
rgmii_rx_clock         core_clock             170 direct, 120 memory  1.51        1.90        1
rgmii_rx_clock         rgmii_tx_source        7 direct, 131 memory    0.74        1.14        1
rgmii_tx_source        core_clock             13 direct               1.36        1.76        19
rgmii_tx_source        rgmii_rx_clock         7 direct                0.93        1.33        42
side_a.receive_clock   core_clock             393 direct              1.88        2.27        7
side_a.receive_clock   transmit_a_clock       12 direct               2.28        2.68        19
side_b.receive_clock   core_clock             393 direct              2.00        2.39        1
side_b.receive_clock   transmit_b_clock       12 direct               1.31        1.70        1
transmit_a_clock       core_clock             15 direct               2.25        2.65        1
transmit_b_clock       core_clock             15 direct               1.47        1.87        42
=====================  =====================  ======================  ==========  ==========  ====

Bound adds the slow clock-to-q and a slow LUT per level, as in release 1.1. Each receive-to-core pair has
393 direct connections on seed 1 against 50 in release 1.1, because the link margin words' held bus and its
request now cross there too, and each core-to-receive pair one more, the margin crossing's acknowledge. Over the four seeds the margin
crossing's request routes in at most 1.07 ns, its acknowledge in at most 1.43 ns and its held bus in at most
2.00 ns (side B, seed 1), against the clock plan's 13.3, 6.67 and 13.3 ns. Every crossing connection is
direct, buffered or through memory, none through logic. The longest is side B's counter reset, from
``core_power_reset`` to ``counter_reset_sync``, 5.58 ns on seed 42 against its 6.67 ns bound.

CI
--

``bash .ci/run`` in a clean clone of f42bea4 (the RTL of 3b9e119 and the documents of this release) with an
empty HOME on the idle machine took 14 min 5 s, 846 s of it for the 20 checks, and passed 20 of 20 with every
planted fault caught. The longest checks were ``sim-selftest`` (495 s, from 301 s), ``sim`` (461 s) and
synthesis (459 s).
