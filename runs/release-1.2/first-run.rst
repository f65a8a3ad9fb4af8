First release run of 1.2
========================

``make full`` ran on 6d783e6 in a clean clone with an empty build folder on the 15-core machine, from
10:41:01 UTC, 11,307 s in all. 21 of its 22 stages passed, and ``ooc`` failed.

Stages
------

``build/full-times`` of the run::

    stage                    result  start    end   time
    synth                    pass        0    435    435
    sim-inputs               pass        0    244    244
    pnr-seeds                pass      435  11236  10801
    sim-storm-full           pass      265   3630   3365
    sim-long                 pass      433   2723   2290
    netlist-smoke            pass      435   1926   1491
    netlist-smoke-selftest   pass     1970   2714    744
    sim-coverage-check       pass      570   2405   1835
    sim                      pass      574   1757   1183
    sim-selftest             pass      689   1915   1226
    flash                    pass    11236  11307     71
    unit-sizes-compare       pass        0    574    574
    pack                     pass     1926   1947     21
    unit-sizes               pass     1947   1970     23
    proof                    pass        0    140    140
    model                    pass        0    689    689
    unit                     pass        0    570    570
    update-protocol          pass     1757   1835     78
    sim-icarus               pass      140    205     65
    ooc                      FAIL      205    433    228
    lint                     pass      244    264     20
    pins-unchanged           pass      264    265      1
    whole run: 11307 s on 15 cores, started 2026-12-24 10:41:01 UTC

Results
-------

* Synthesis: 47,834 LUT4, 1,093 DPR16X4, 47,833 flip-flops and 175 DP16KD; 59,236 LUT4 places (70.8 %).
* ``ooc``: the update engine alone reached 106.87, 98.15 and 104.06 MHz against 100 MHz, so seed 2 missed by
  0.19 ns. Its path ran from the scrub budget register through the addition of a second's credit, the
  subtraction of a read's cost and the compare against the cost into the scrub request, three carry chains
  in a row (10.19 ns, 6.41 ns of it routing).
* ``pnr-seeds`` passed as a set: seeds 1, 19 and 42 met every clock with the flow's hold check clean (worst
  0.241 ns). Seed 7 reached the flow's limit of 10,800 s in router1, with about 200,000 overused wires that
  no longer fell, and left no post-route figures; its clock figures below are nextpnr's last estimates before
  the limit.
* Every other stage passed: ``make sim`` 50 of 50, ``sim-long``, the four full-size storms with 0 mismatches
  and worst visibility 170 of 251 cycles, line coverage 3,757 of 3,854 (97.5 %), the visibility proof (bound
  251), 17 Murphi configurations, the 29 protocol cases, the unit testbenches, the netlist smoke test and
  its self-test, the flash image with the configuration clock and the input delay check (five inputs at 39
  taps), and ``pins-unchanged``.

Seeds
-----

====  ======  ============  ========  ===========  ===========  ==========  ==========  ===========  ==========
Seed  Result  core_clock    rgmii_rx  rgmii_tx     side_a       side_b      transmit_a  transmit_b   router1 (s)
====  ======  ============  ========  ===========  ===========  ==========  ==========  ===========  ==========
1     pass    82.86         147.08    168.46       150.99       188.29      181.00      166.06       4,684
7     FAIL    57.17         104.68    149.21       133.42       153.63      174.06      183.99       > 10,800
19    pass    84.64         153.75    175.04       161.89       186.05      181.16      181.69       7,646
42    pass    84.01         155.52    167.53       152.65       176.46      179.79      182.75       9,042
====  ======  ============  ========  ===========  ===========  ==========  ==========  ===========  ==========

Figures in MHz against 75 MHz for the core, 125 MHz for RGMII and 150.01 MHz for the link clocks. The
thinnest margins were side A's receive clock on seed 1 (0.04 ns) and seed 42 (0.12 ns). On both the path ran
from the receiver's decision stage (``decide_type``, ``decide_good``) through the gap and loss terms of the
slot rules into ``accepting`` and ``resume_sequence``, seven LUT levels with 4.97 and 5.08 ns of routing. On
seed 19 side A's thinnest path (0.49 ns) ran from the sweep's end into the clock enable of the lane margin
words.

What followed
-------------

3b9e119 registers four thresholds of the scrub budget's cover test beside the cost, so that no compare waits
for the budget's sum (update engine chapter, Aging and scrubbing), and decodes the receiver's slot-rule
conditions on a good word a stage early, with no change of any cycle. ``make ooc`` on 3b9e119 gave 106.85,
108.39 and 107.01 MHz. The receiver alone at 200 MHz (a third above its clock, ``OOC_UNIT=descriptor_receiver``
with the receiver, its lane and the package) gave 199.00, 198.45 and 190.55 MHz before and 197.75, 209.42 and
196.58 MHz after, limited out of context by the trainer's marker and lock terms and the margin words' clock
enable rather than by the decision stage. ``make sim`` passed 50 of 50 and ``make unit-descriptor
unit-update`` passed on 3b9e119, and the release run was made again on it.

The engine asserts in simulation that the thresholds give the next budget's compare against the cost. With
the debit case planted as the plain compare (``covered_next = at_plain``), the storm of ``make sim`` failed
on that assertion ("the budget thresholds disagree with the next budget 1 against the cost 65535") while
``scrub_tables`` and ``prefix_aging`` passed. The update engine's unit testbench passed with the same fault
and with a threshold one above twice the cost, because its budget never comes down to within two reads of
the cost, so it does not exercise this check.
