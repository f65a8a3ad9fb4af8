First place and route of the image with the lookup core
=======================================================

These runs placed and routed the image with the lookup core, the update engine and the management receiver
for the first time, at full size. None of them finished routing. They decided the fixed block RAM rows of
the MAC table.

Runs
----

====  ======================================  =========================================  ===================
Run   Design                                  Tools and options                          Outcome
====  ======================================  =========================================  ===================
1     5235f13 with a stand-in receiver that   ``make pnr``, static placer, router1,      stopped after 2 h of
      turns received bytes into commands      seeds 1 and 7                              routing, 19,687
                                                                                         overused wires left
2     the tree of 5235f13                     ``make pnr`` seed 1, and router2 with      router2 level at
                                              ``--router2-heatmap`` on seed 1            about 20,000 overused
                                                                                         wires from iteration
                                                                                         8 on, stopped
====  ======================================  =========================================  ===================

Run 1 used 47,646 LUT4 (57 %), 38,080 flip-flops, 153 DP16KD and 3 EHXPLLL. After placement nextpnr
estimated the clocks as follows (seed 1)::

    Max frequency for clock '$glbnet$side_b.receive_clock': 117.74 MHz (FAIL at 150.01 MHz)
    Max frequency for clock '$glbnet$side_a.receive_clock': 152.04 MHz (PASS at 150.01 MHz)
    Max frequency for clock     '$glbnet$transmit_b_clock': 180.60 MHz (PASS at 150.01 MHz)
    Max frequency for clock     '$glbnet$transmit_a_clock': 171.97 MHz (PASS at 150.01 MHz)
    Max frequency for clock           '$glbnet$core_clock':  54.88 MHz (FAIL at 75.00 MHz)

Routing
-------

Router1 brought the overused wires down from about 224,000 to 19,687 in two hours and was still going when
it was stopped. Router2 on the same placement of run 2 levelled off::

    iter=1 wires=1057668 overused=84474 overuse=105147
    iter=4 wires=1127158 overused=29434 overuse=30412
    iter=8 wires=1160992 overused=20149 overuse=20598

Its congestion map at iteration 5 is concentrated above the middle of the die, between tile rows 16 and 32
and columns 48 to 80, around block RAM row 22. By net, the congestion counts of that iteration fall to the
following groups:

==============================  ==========
Group                           Share
==============================  ==========
MAC table (``lookup_mac``)      29.9 %
hash parities (``hash_part``)   17.7 %
update engine                   17.6 %
trie levels                     9.2 %
lane keys                       5.7 %
MAC hole reads                  3.9 %
receivers, both sides           4.1 %
others                          11.9 %
==============================  ==========

The placer had put most of the 60 MAC blocks into the middle of row 22, so the 24 words of 90 bits, their
decoders and compares, and the 1,008 bits of hole reads to the update engine all met in one region.

Fix
---

The MAC blocks are fixed by ``BEL`` attributes (``PLACE_MAC`` of ``lookup_core``): RAMs 0 to 9 along the
whole of row 22 and RAMs 10 and 11 in the middle of row 82, five neighbouring blocks per RAM. The next run
is ``image-full-pnr``.
