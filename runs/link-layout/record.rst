Layout of the link mends
========================

The RTL of 34ccc47 mends three faults of the result link: the training handshake that stalled when both
receivers of a side lost alignment together, the cut slot that a transmit reset left on the pins, and the
stale sequence in the sync slots of a status period. The netlist was placed and routed once, on the
committed seed 1 and on seeds 7, 19 and 42 (``make pnr-seeds``), with the flow of 34ccc47: the margin region
of ``flow/pre_place.py`` and the core power-up reset on global 7 through ``flow/pre_pack.py``, as in
``runs/route-time``. Every seed meets every clock, the flow's hold check is clean, and every routed crossing
connection lies within the bound of its row in ``flow/crossing_bounds.csv``.

Run
---

``make synth`` and ``make pnr-seeds`` ran on the working tree at 34ccc47, with no earlier route in the build
folder, on a 15-core machine that also ran top-level simulations and one other route (load average 6 to 16).
The netlist has 48,620 LUT4, 1,730 CCU2C, 1,093 TRELLIS_DPR16X4, 48,214 flip-flops and 176 DP16KD (SHA-256 of
``build/synth/ermine_top.json`` a4e0648c...0169c). Placement took 60,242 of 83,640 LUT4 places (72.0 %) on
seed 1.

The routes ran before the crossing bounds check was merged (6330cbd). Their records were written again
with ``scripts/run_record.py --bounds flow/crossing_bounds.csv`` on the same routed results at 29ec8cf,
whose changes since 34ccc47 touch no input of the routes, and ``seeds.rst`` with ``--compare``. The
generated records are ``seeds.rst`` and ``seed1.rst`` beside this file.

Results
-------

======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========
Seed    nextpnr (s)  router1 (s)  Core      Side A rx   Side B rx   Transmit A  Transmit B  Thinnest
                                  (MHz)     (MHz)       (MHz)       (MHz)       (MHz)       (ns)
======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========
1       3,373        2,765        81.54     180.21      162.92      176.74      178.44      0.53
7       3,705        3,070        78.39     174.46      168.89      167.79      183.02      0.58
19      3,874        3,183        80.10     171.70      168.49      174.89      182.68      0.53
42      3,895        3,281        80.75     179.95      160.46      174.00      183.32      0.43
======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========

The targets are 75 MHz for the core, 150.01 MHz for the receive and transmit clocks and 125 MHz for both
RGMII clocks, which reach 149.0 to 155.5 MHz (receive) and 133.9 to 151.2 MHz (transmit). The hold check
reports 0.241 ns of slack on every clock of every seed. The thinnest setup margin is side B's receive clock
on seed 42, 0.43 ns, under the 0.5 ns aimed at. Side A's receive clock, which missed by 0.35 ns on seed 19
of e047ec1 (``runs/route-time``), has 0.84 ns there now, with the same flow.

::

    Info: Max frequency for clock         '$glbnet$side_b.receive_clock': 160.46 MHz (PASS at 150.01 MHz)
    Info: Max frequency for clock                   '$glbnet$core_clock': 80.75 MHz (PASS at 75.00 MHz)

Every route took 3,373 to 3,895 s in all, under the 7,200 s asked and a third of the flow's 10,800 s
limit. These times are faster than those of ``runs/route-time`` (5,959 to 6,341 s) on a machine that was
less loaded, and router1 made 822,860 to 867,454 iterations against 801,854 to 940,168 before, so the
times do not show a change in the design's routing.

Crossings
---------

All 1,421 crossing connections of each seed match exactly one of the 80 rows of the bounds file, and none
is over its bound. The thinnest rows on every seed:

======  ===================================  ====  ==========  ==========  ==========
Seed    Row                                  Side  Delay (ns)  Bound (ns)  Slack (ns)
======  ===================================  ====  ==========  ==========  ==========
1       receive reset, counter reset         B     5.066       6.667       1.601
7       receive reset, counter reset         B     5.140       6.667       1.527
19      receive reset, counter reset         B     5.329       6.667       1.338
42      receive reset, counter reset         B     5.133       6.667       1.534
1       core running                         A     4.318       6.667       2.349
======  ===================================  ====  ==========  ==========  ==========

The lane entry write pointers, whose 7 ns case the check was written for, reach at most 1.677 ns against
6.667 ns on seed 1.

Not checked
-----------

The routes are not those of a ``make full`` run in a clean clone. The flash images, the netlist smoke test
and the other stages of ``make full`` were not run on this netlist.
