Layout of the training pattern mend
===================================

After a transmit reset the result training pattern starts at a word boundary that moves with the moment
of the reset. With word 2 ending in ``1 0 1 0 1 0``, a switch chip still framed on its old boundary read
the result slot 0x4aa552a95 (sequence 85, tag 0x2a95, source 2) 6 bits after the pattern's boundary and,
with ``a = 1``, the status slot 0xc56ab95ea (``s = 43``, tag 0x55ca) 5 bits after it. 31bdf81 ends word 2
in ``0 0 1 0 1 1``, held once in ``ermine_pkg`` for the transmitter and the descriptor receiver, and
``scripts/check_pattern.py`` finds no slot with a good CRC at any boundary of the new pattern on either
link. The change is two constants, so the netlist was placed and routed once with the flow of the
previous layout (``runs/link-layout``), on the committed seed 1 and on seeds 7, 19 and 42. Every seed
meets every clock, the flow's hold check is clean, and every routed crossing connection lies within its
bound.

Run
---

``make synth`` and ``make pnr-seeds`` ran on the working tree at d46d20f, whose RTL is that of 31bdf81, on a
15-core machine that also ran top-level simulations (load average about 7). The build folder held the
routes of 34ccc47, and every stage ran again because its netlist input changed. The netlist has 48,448
LUT4, 1,727 CCU2C, 1,093 TRELLIS_DPR16X4, 48,214 flip-flops and 176 DP16KD (SHA-256 of
``build/synth/ermine_top.json`` 685cedef...ba55ab). Placement took 60,060 of 83,640 LUT4 places (71.8 %) on
seed 1. The flow still uses the margin region of ``flow/pre_place.py`` and the core power-up reset on
global 7 through ``flow/pre_pack.py``, so no earlier placement or routing script became unneeded. The
generated records are ``seeds.rst`` and ``seed1.rst`` beside this file.

Results
-------

======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========
Seed    nextpnr (s)  router1 (s)  Core      Side A rx   Side B rx   Transmit A  Transmit B  Thinnest
                                  (MHz)     (MHz)       (MHz)       (MHz)       (MHz)       (ns)
======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========
1       3,833        3,150        86.07     164.99      162.79      172.12      176.03      0.52
7       4,173        3,577        87.90     175.25      166.39      170.68      175.13      0.66
19      3,666        3,050        84.57     175.04      160.03      171.67      183.65      0.42
42      3,193        2,534        85.03     173.55      166.56      173.97      168.83      0.66
======  ===========  ===========  ========  ==========  ==========  ==========  ==========  =========

The targets are 75 MHz for the core, 150.01 MHz for the receive and transmit clocks and 125 MHz for both
RGMII clocks, which reach 149.57 to 165.65 MHz (receive) and 148.13 to 164.69 MHz (transmit). The hold
check reports 0.241 ns of slack on every clock of every seed. The thinnest setup margin is side B's
receive clock on seed 19, 0.42 ns, under the 0.5 ns aimed at, as on seed 42 of 34ccc47 (0.43 ns). Its
worst path runs from the receiver's ``aligned`` flop to ``entry_valid``, 6.25 ns with 4.83 ns of routing.

::

    Info: Max frequency for clock         '$glbnet$side_b.receive_clock': 160.03 MHz (PASS at 150.01 MHz)
    Info: Max frequency for clock                   '$glbnet$core_clock': 84.57 MHz (PASS at 75.00 MHz)

Against the layout of 34ccc47 the core clock gained 4.5 to 9.5 MHz on every seed (81.54, 78.39, 80.10 and
80.75 MHz before). The RTL change is two constants of the training frame, so this is placement noise of
a new netlist and not a gain of the change. Every route took 3,193 to 4,173 s in all, under the 7,200 s
asked.

Crossings
---------

All 1,421 crossing connections of each seed match exactly one of the 80 rows of the bounds file, and none
is over its bound. The thinnest rows on every seed:

======  ===================================  ====  ==========  ==========  ==========
Seed    Row                                  Side  Delay (ns)  Bound (ns)  Slack (ns)
======  ===================================  ====  ==========  ==========  ==========
1       receive reset, counter reset         B     4.863       6.667       1.804
7       receive reset, counter reset         B     5.368       6.667       1.299
19      receive reset, counter reset         B     5.090       6.667       1.577
42      receive reset, counter reset         B     5.365       6.667       1.302
1       core running                         A     4.006       6.667       2.661
======  ===================================  ====  ==========  ==========  ==========

``make pins-unchanged`` passed on the tree: the pins, I/O standards and clock primitives equal those of
c9eb40c, and the configuration clock is 19.4 MHz.

Not checked
-----------

The routes are not those of a ``make full`` run in a clean clone. The flash images, the netlist smoke test
and the other stages of ``make full`` were not run on this netlist.
