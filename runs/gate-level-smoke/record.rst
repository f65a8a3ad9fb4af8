Gate-level smoke test of the full image
=======================================

The power-up test of the top-level testbench ran on the synthesized netlist of 3ecf5f8 in Verilator, from a
clean clone with the flow files of the working tree of 2026-12-21 (``sim/netlist.mk``,
``sim/netlist_io.sv``, ``sim/netlist_fault.sv`` and the ``netlist-smoke`` targets of the Makefile). The
netlist holds 43,981 LUT4, 38,975 TRELLIS_FF and 153 DP16KD and is simulated with the cell models that
Yosys installs, read where they lie, and the project's models of the I/O, clock and block RAM primitives.
The machine was shared with other jobs at a load average of 20 to 40 on 15 cores.

::

  make netlist-smoke
  make netlist-smoke-selftest

Cause and fix
-------------

The Icarus run of ``sim/tb.mk`` had taken 37 minutes to compile this netlist and had not finished after 40
minutes of simulation. Verilator rejected the tool's TRELLIS_IO model ("Unsupported: tristate in top-level
IO: 'T'"), because the model compares T with z, so the project's own TRELLIS_IO is read first and Verilator
keeps the first definition. With the default optimization 3 of the 17 objects of the 230 MB of generated
C++ had compiled after 12 minutes, and with ``-O0`` the whole C++ compile took 2 min 19 s. The run then
simulates about 360 ns a second.

The self-test holds bit 0 of result lane 0 of side A at zero with a ``force`` from a bound module, so it
uses the same binary as the smoke test and the netlist itself is not edited.

Results
-------

======================================  ==========================  ==========================================
Run                                     Time                        Result
======================================  ==========================  ==========================================
Verilator build of the netlist          13 min 30 s                 31 warnings (24 UNOPTFLAT), no error
``netlist-smoke``                       161 s for 39 us simulated   ``PASS power_up``, ``1 passed, 0 failed``
``netlist-smoke-selftest``              446 s for 150 us simulated  ``FAIL power_up (time limit)``,
                                                                    ``0 passed, 1 failed``, as required
======================================  ==========================  ==========================================

::

  31300.000 ns links running: side A after 31.3 us, side B after 31.3 us
  side A: 898 descriptors, 414 lookup results, 0 error results, 125 status, 359 safeguard, 0 lost defaults,
    534 status slots, 0 bad result slots, 0 descriptor trainings, 1 result alignments, worst latency
    1272.1 ns, 0 errors
  PASS power_up

With the lane held the self-test reports ``ERROR link not running after power-up (A 0, B 1)`` and side A
returns no result. The RTL binary of ``make sim`` run with the same arguments trains both links after the
same 31.3 us and gives the same 125 status and 359 safeguard results on side A and a worst latency of
1272.3 ns. It carries on with the management port, which the netlist run leaves out, so its descriptor
counts are higher.

Image with every unit
---------------------

The same targets ran on the netlist of the working tree of 2026-12-22 01:11 UTC, the tree of 482d5d2 with
the hash row copy and an unfinished usercode change in the register bus (52,140 LUT4, 46,065 TRELLIS_FF,
172 DP16KD, the endpoint's answers, the register bus, MDIO, the scrubber and the hit counters included).
Two references of the loaded-table tests to the core hierarchy are left out of the netlist build. The
machine ran four place-and-route runs and four full-size storms at the same time (load average 12 to 18).

::

  make -f sim/netlist.mk netlist-smoke NETLIST_INPUT=<synth>/ermine_top_netlist.v NETLIST_BUILD=<folder>
  make -f sim/netlist.mk netlist-smoke-selftest NETLIST_INPUT=<synth>/ermine_top_netlist.v NETLIST_BUILD=<folder>

======================================  ==========================  ==========================================
Run                                     Time                        Result
======================================  ==========================  ==========================================
Verilator build of the netlist          13 min 17 s                 34 warnings, no error
``netlist-smoke``                       179 s for 39 us simulated   ``PASS power_up``, ``1 passed, 0 failed``
``netlist-smoke-selftest``              150 us simulated            ``FAIL power_up (time limit)`` with
                                                                    ``ERROR link not running after power-up
                                                                    (A 0, B 1)``, as required
======================================  ==========================  ==========================================

Side A gave the same counts as on 3ecf5f8 (898 descriptors, 414 lookup results, 125 status, 359 safeguard,
worst latency 1272.1 ns).

Not checked
-----------

The run covers power-up and the traffic that follows it only. The reset tests and the storm need the RTL
hierarchy and do not run on the netlist, the management port is left out because the PHY reset counter
is not kept in the netlist, and the tables stay empty, so every result is a default or status tag. A
netlist of the working tree of the same day, with the management endpoint in progress, passed the same
run in 101 s with the same counts.

Netlist of 245454d
------------------

The same two targets ran on the synthesized netlist of 245454d (46,679 LUT4, 44,578 flip-flops, 175 DP16KD),
the image with every unit but the quarantine flag, in a work tree of that commit on a machine that also ran
four place-and-route jobs and four full-size storms.

======================================  ==========================  ==========================================
Run                                     Time                        Result
======================================  ==========================  ==========================================
Verilator build of the netlist          about 6 min                 no error
``netlist-smoke``                       116 s for 39 us simulated   ``PASS power_up``, ``1 passed, 0 failed``
``netlist-smoke-selftest``              about 7 min                 ``FAIL power_up (time limit)``,
                                                                    ``0 passed, 1 failed``, as required
======================================  ==========================  ==========================================

Netlist of be76428
------------------

The same two targets ran on the synthesized netlist of be76428 (46,878 LUT4, 44,748 flip-flops, 175 DP16KD),
the image whose routed runs meet every clock on seeds 1, 7 and 19 (``runs/image-routed``), in a work tree
of that commit on a machine that also ran eight place-and-route jobs. The netlist of d911fcb is byte for
byte the same.

======================================  ==========================  ==========================================
Run                                     Time                        Result
======================================  ==========================  ==========================================
Verilator build of the netlist          about 6 min                 no error
``netlist-smoke``                       111 s for 39 us simulated   ``PASS power_up``, ``1 passed, 0 failed``
``netlist-smoke-selftest``              about 8 min                 ``FAIL power_up (time limit)``,
                                                                    ``0 passed, 1 failed``, as required
======================================  ==========================  ==========================================

Netlist of 29f6a92
------------------

The same two targets ran on the synthesized netlist of 29f6a92 (46,878 LUT4, 44,748 flip-flops, 175 DP16KD,
the counts of be76428; its changes since be76428 are in simulation-only code, the testbench and records) in
a checkout of that commit on a new machine, with a build folder that started empty, beside four
place-and-route jobs.

======================================  ==========================  ==========================================
Run                                     Time                        Result
======================================  ==========================  ==========================================
Verilator build of the netlist          about 9 min                 33 warnings (28 UNOPTFLAT), no error
``netlist-smoke``                       180 s for 39 us simulated   ``PASS power_up``, ``1 passed, 0 failed``
``netlist-smoke-selftest``              636 s for 150 us simulated  ``FAIL power_up (time limit)``,
                                                                    ``0 passed, 1 failed``, as required
======================================  ==========================  ==========================================
