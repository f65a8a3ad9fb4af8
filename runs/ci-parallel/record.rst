CI with its checks side by side
===============================

``make ci`` ran its eight checks one after the other and took 27 min 47 s at 5235f13 and 34 min 19 s at
1869839, of which synthesis of the full image was about 7 minutes. The checks now run side by side from
``flow/ci.mk``, each as a make of its own at ``-j1`` with its log and status in ``build/ci``. The unit
testbenches are separate checks, ``update-protocol`` joins them, packing waits for synthesis, and the
planted faults wait for every other check and take their list of passing checks in place of their own
baseline run, so synthesis happens once. Inside a check, the proof and its self-test run side by side, and
so do the replay and the two storms of the update engine's testbench.

Every run below is ``.ci/run`` in a clean clone of 3ecf5f8 with an empty HOME, with the flow files of the
working tree of 2026-12-21 copied in. The machine has 15 cores and was shared with other jobs in every run,
so the times are longer than on an idle machine. Runs 1 and 2 had the earlier form of the flow (no
priorities, the proof and the update storms one after the other in their checks), and run 4 is the flow as
it stands.

=================  ======  ======  ======  ======
Check (s)          Run 1   Run 2   Run 3   Run 4
=================  ======  ======  ======  ======
lint               45      113     193     127
unit-models        28      83      141     92
unit-descriptor    67      205     297     164
unit-transmit      120     327     536     276
unit-lookup        112     309     506     253
unit-update        344     786     980     519
unit-management    177     467     735     467
unit-scripts       26      65      103     74
update-protocol    FAIL    FAIL    FAIL    FAIL
proof              585     834     FAIL    424
sim                406     873     1056    674
sim-icarus         163     431     695     387
synth              521     617     883     613
pack               24      72      43      29
faults             103     114     138     89
whole run          11:28   16:29   19:53   12:44
load average       8-16    20-36   30-45   15-25
=================  ======  ======  ======  ======

``update-protocol`` fails in every run on the 4 cases that need the aging scrubber, as it does alone. In
run 3 both proof tasks reached the 900 s limit of ``formal/sby/proof.mk`` under a load of 30 to 45, so the
proof failed and the fault runner left it out (``faults: FAIL: the unchanged design did not pass proof, so
that check is left out``). The proof runs at normal priority since then. Every run caught the 5 planted
faults::

  faults: F1 stuck_at_1 at rtl/link/descriptor_receiver.sv:299: caught by lint [lint fail 35 s]
  faults: F2 delete_assignment at rtl/link/descriptor_lane.sv:96: caught by unit-descriptor [...]
  faults: F3 off_by_one at rtl/link/descriptor_receiver.sv:380: caught by unit-descriptor [...]
  faults: F4 move_locate at constraints/ermine.lpf:102: caught by unit-scripts [...]
  faults: F5 drop_pin_lpf at Makefile:127: caught by pack [lint-lpf pass 1 s, unit-scripts pass 22 s, pack fail 10 s]
  faults: 5 caught, 0 missed of 5 active

The runner's summary was seen to fail on a check that did not run: with synthesis held to 5 s, ``make ci
CI_CHECKS="synth pack" SYNTH_TIMEOUT=5`` reported ``synth FAIL``, ``pack: not run, it needs synth`` and
``0 passed, 2 failed``.

The chain that sets the time is synthesis, packing and the faults, together with the top-level testbench,
which the faults also wait for. A copy of the working tree of the same day (not a clone, so without git),
with the management endpoint, the register bus and the aging events in progress, ran the same flow at a
load of about 25:

=================  ======  ==============================================================================
Check              Time    Result
=================  ======  ==============================================================================
synth              793     52,991 LUT4, 45,312 TRELLIS_FF, 170 DP16KD
pack               29      pass
proof              511     pass
unit-update        599     pass
update-protocol    43      pass, the aging cases included
unit-registers     531     pass
sim                1200    FAIL, stopped by the 1200 s limit while compiling the testbench
faults             1       FAIL, ``git ls-files`` needs a clone
whole run          20:01   14 passed, 2 failed
=================  ======  ==============================================================================

The testbench of that tree calls every test task from one initial block, and Verilator inlines them into
one function of 141,490 lines (``Vermine_tb___024root__0.cpp``, 12.5 MB). That file was still compiling
at the default optimization when the limit was reached, 11 minutes after the other objects.

Top-level tests beside their self-test
--------------------------------------

On a new machine with a 2.0 GHz processor, idle, ``.ci/run`` of 991ea3c in a clean clone with an empty HOME
took 1,137 s (18 min 57 s): synthesis 796 s (320 s of it in ``memory_libmap``), the top-level tests 813 s
with the simulator build, then the self-test 237 s, which waited for the tests, and the planted faults 87 s.
A check's time-out of 1,200 s left the top-level tests less than 400 s of margin.

In e2f65fb, ``sim-inputs`` builds the top-level simulator and the generated storm, load and churn inputs
once, and the top-level tests and the self-test then run side by side. It is not a check of its own; with
the storm generator's path set to a missing file, ``make ci CI_CHECKS="sim sim-selftest"`` reported ``sim
FAIL``, ``sim-selftest FAIL`` and ``0 passed, 2 failed``. The time-out of each check is 2,700 s.

=================  ======  ======  ======
Check              Start   End     Time
=================  ======  ======  ======
sim-inputs         0       415     415
sim                415     910     495
sim-selftest       415     737     322
synth              1       864     863
pack               864     889     25
proof              1       339     338
unit-update        1       314     313
faults             910     997     87
whole run                          997
=================  ======  ======  ======

``sim-inputs`` writes no status line; its end above is the start of the two checks that wait for it. The
run of e2f65fb in a clean clone on the same idle machine passed 18 checks in 997 s (16 min 37 s). The
two chains that set the time are synthesis (863 s) and the simulator build with the top-level tests
(910 s); the planted faults follow both.

CI of 2810148
-------------

``.ci/run`` in a clean clone of 2810148 with an empty HOME took 14 min 27 s on a 15-core machine that was
also finishing a release run: 18 checks passed and none failed, the planted faults were caught. The longest
chains were synthesis (748 s) with packing and the planted faults (866 s in all), and the simulator and its
inputs (352 s) followed by the 37 top-level tests (442 s) and the self-test (408 s). The proof took 316 s
with its four runs side by side.

CI of 4ed8faf, release 1.0
--------------------------

``.ci/run`` in a clean clone of 4ed8faf, whose netlist is that of release 1.0 (c9eb40c), with an empty HOME
took 12 min 46 s on an otherwise idle 15-core machine: 18 checks passed and none failed, and the planted
faults were caught. Synthesis (639 s), packing and the planted faults (767 s in all) set the time. The
simulator and its inputs took 294 s, followed by the 37 top-level tests (392 s) and the self-test (331 s)
side by side. A run of 363116e an hour earlier took 10 min 50 s with the same result.
