Release run
===========

``make full`` ran in clean clones with an empty build folder on 7eaa5c7 and on 2810148, whose netlists are
the same byte for byte (SHA-256 6f9ee38f... of ``build/synth/ermine_top.json`` in both clones). The two runs
overlapped on one 15-core machine, beside the full-size scrub sweep and other simulations, at load averages
of 13 to 22. Neither run passed whole, so neither commit is a release.

Stages of 7eaa5c7
-----------------

``build/full-times`` of the run (seconds from its start at 08:40:14 UTC, 8,709 s in all)::

    stage                    result  start    end   time
    synth                    pass        0   1177   1177
    sim-inputs               pass        0    418    418
    pnr-seeds                FAIL     1501   8709   7208
    sim-storm-full           pass      419   3794   3375
    sim-long                 FAIL      419   2340   1921
    netlist-smoke            pass     1605   2509    904
    netlist-smoke-selftest   pass     2509   3100    591
    sim-coverage-check       pass      645   2243   1598
    sim                      pass      750   1605    855
    sim-selftest             pass     1177   1910    733
    flash                    FAIL     8709   8709      0
    pack                     pass     1258   1310     52
    unit-sizes               pass     1310   1362     52
    proof                    pass        0    375    375
    model                    pass        0    750    750
    unit                     pass        0   1258   1258
    update-protocol          pass     1362   1501    139
    sim-icarus               pass        0    196    196
    ooc                      pass      196    645    449
    lint                     pass      375    404     29

Results of the stages that passed:

* Synthesis: 47,063 LUT4, 44,846 flip-flops and 175 DP16KD.
* ``make sim``: 37 passed, 0 failed; the testbench self-test caught every planted fault.
* Line coverage: 3,634 of 3,736 RTL lines (97.3 %) against 90 %.
* ``make sim-storm-full``: four of four storms pass with 0 mismatches, and every planted fault of the storm
  check is caught. The worst descriptor-to-result latency at the pins is 1,537.2 ns on side A and 1,301.0 ns
  on side B against the 2 us limit, with 0 errors in the switch models.
* ``make ooc``: the update engine alone reaches 110.39, 107.03 and 106.96 MHz against 100 MHz.
* The proof of 250 cycles to the choice of the write hole (visibility bound 251) and its three self-tests,
  the 13 Murphi configurations, the 26 protocol cases, every unit testbench, the four-state run and the
  netlist smoke test with its self-test pass.

Failures and their causes
-------------------------

``pnr-seeds``: every seed hit the flow's 7,200 s limit on nextpnr (status 124) in router1, with 27,000 to
53,000 wires still overused at 4,100 s, so no seed was routed and no clock figure exists for this netlist.
The figures in ``build/pnr/seeds.rst`` (core 53.0 to 54.2 MHz) are the unrouted estimates and mean nothing
for closure. Router1 had taken 46 to 53 minutes on be76428 on a lighter load. The cause is the load that
this session put beside the routes (a second ``make full``, the sweep and its 45-minute model check), not a
change of the netlist that the records show. ``flash`` was not run because it needs the routed seed 1.

``sim-long``: ``hit_counts`` and ``prefix_hit_counts`` failed their model replay with ``lane 1 record 29
names no lookup near the replay``. With 200 us of closing traffic the scrubber reads while the tests no
longer log their lookups, and the records of those reads name lookups that the model never saw. The same
two tests fail in the same way on a28dec0, so the fault predates this work. 2810148 ends the model's log
before the closing traffic, and both tests then pass in ``sim-long`` and in ``make sim``. The storm of
``sim-long`` also fails its check with ``storm check: cannot run: the run has no report, aging decision line
to corrupt``: at the 1.5 ms storm limit of ``sim-long`` the storm ends before its first aging decision, so
the self-test has no line to corrupt. That is open.

Stages of 2810148
-----------------

Every stage that finished passed but ``sim-long``, which failed on the storm check as above while its 37
tests passed (synth 1,160 s, sim 799 s, sim-selftest 709 s, sim-coverage-check 1,630 s, sim-storm-full
3,333 s, netlist-smoke 1,006 s and its self-test 638 s, proof 344 s, model 720 s, unit 1,007 s, ooc 482 s).
Its ``pnr-seeds`` stage had started at 1,276 s and was stopped, with ``flash``, when it could no longer end
within the session.
