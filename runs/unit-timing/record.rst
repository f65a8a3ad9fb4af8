Unit timing out of context
==========================

Each fabric unit was placed and routed alone with nextpnr-ecp5 ``--out-of-context`` to check that it closes
about a third faster than its clock, which the full device takes back. The command was::

    yosys -p "read_slang <files> --top <unit>; synth_ecp5 -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json <unit>.json \
        --freq <target> --placer static --seed <n>

with seeds 1, 2 and 3 run side by side. The I/O cells, the clock trees and the crossings between units are
not part of these runs. The whole image is timed in ``shell-seeds``.

The management endpoint and its parts were run on the working tree committed as e01d0f0 to ca5403b, with
the sizes and the placed netlist both from ``synth_ecp5 -nowidelut``. The whole endpoint has three clocks,
which nextpnr takes from a pre-pack script instead of ``--freq``::

    yosys -p "read_slang -v <cells_bb.v> <endpoint files> --top <unit>; \
        synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json <unit>.json \
        --pre-pack clocks.py --placer static --seed <n> --threads 1

where ``clocks.py`` holds ``ctx.addClock("receive_clock", 167)``, the same for ``transmit_clock`` and
``ctx.addClock("core_clock", 100)``. nextpnr packs no I/O cell out of context, so for the whole endpoint the
IDDRX1F and ODDRX1F cells were removed in Yosys and their nets made ports. The management core was run as::

    yosys -p "read_slang <packages> rtl/cdc/synchronizer.sv rtl/mdio/mdio_master.sv \
        rtl/core/management_core.sv --top management_core; \
        synth_ecp5 -nowidelut -top management_core -json mc.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json mc.json --freq 100 \
        --placer static --seed <n>

The current ``lookup_core`` and ``update_engine`` were placed from a plain ``synth_ecp5`` netlist with the
command at the top, and their sizes below come from a second run of the same sources with
``synth_ecp5 -nowidelut``.

Results
-------

====================================  ======  ============  ==============================  ==============
Unit                                  Clock   Target (MHz)  Fmax, seeds 1 / 2 / 3 (MHz)     Result
====================================  ======  ============  ==============================  ==============
``descriptor_receiver``               150     200           235.9 / 233.4 / 230.3           meets
``descriptor_clock_manager``          75      100           296 / 287 / 301                 meets
``result_transmitter``                150     200           216.4 / 225.7 / 234.2           meets
``lane_loopback`` (since removed)     75      100           150.1 / 156.3 / 156.1           meets
``lane_issue``                        75      100           320.8 / 278.2 / 244.5           meets
``management_receiver``, receive      125     165           181.0 / 175.5 / not run         meets
``management_receiver``, core         75      165           216.4 / 238.2 / not run         meets
``management_receiver``, current      125     167           210.2 / 191.3 / 188.4           meets
``management_transmitter``            125     167           206.2 / 210.2 / 199.6           meets
``management_answer``                 75      100           140.2 / 145.1 / 138.9           meets
``rgmii_endpoint``, receive           125     167           170.2 / 171.6 / 176.9           meets
``rgmii_endpoint``, transmit          125     167           184.0 / 190.4 / 175.4           meets
``rgmii_endpoint``, core              75      100           143.4 / 147.5 / 144.1           meets
``management_core`` and MDIO          75      100           126.1 / 123.7 / 129.9           meets
receive ``crossing_fifo``, write      150     200           224.9 / 213.0 / 226.7           meets
receive ``crossing_fifo``, read       75      100           237.2 / 266.7 / 246.8           meets
receive FIFO at 256, write, ripple    150     200           197.4 / 197.0 / not run         misses by 2 %
receive FIFO at 256, write            150     200           212.0 / 209.3 / not run         meets
result ``crossing_fifo``, write       75      100           200.0 / 185.5 / 189.4           meets
result ``crossing_fifo``, read        150     200           239.4 / 225.2 / 259.9           meets
result FIFO with transmitter          150     200           191.0 / 189.0 / 192.0           misses by 5 %
``rgmii_echo``, receive               125     165           222.2 / 218.0 / 217.3           meets
``rgmii_echo``, transmit              125     165           257.3 / 269.4 / 249.3           meets
``reset_control``                     75      100           345.2 / 364.4 / 348.2           meets
``bus_crossing``, source              75      100           532.2 / 569.2 / 607.2           meets
``bus_crossing``, destination         150     200           548.6 / 629.7 / 541.1           meets
``lookup_core`` (both lanes)          75      100           111.8 / 104.4 / 111.9           meets
``lookup_core``, with hit counters    75      100           106.7 / 107.7 / 106.7           meets
``update_engine``, first cut          75      100           84.1 / 81.1 / 84.2              misses by 16 %
``update_engine``                     75      100           95.6 / 102.1 / 101.9            meets on 2 of 3
``update_engine``, with scrubber      75      100           90.8 / 95.7 / 92.3              misses by 4 %
====================================  ======  ============  ==============================  ==============

``lookup_core`` uses 28,329 LUT4, 27,813 flip-flops, 390 DPR16X4 and 141 DP16KD after synthesis
(30,847 TRELLIS_COMB after placement). Its critical path on every seed is the trie walk, from one depth's
block output through the SECDED decoder to the next depth's address.

With the hit counters, ``lookup_core`` uses 27,522 LUT4, 166 CCU2C, 29,188 flip-flops, 390 DPR16X4 and 153
DP16KD under ``-nowidelut``, against 25,512 LUT4, 27,813 flip-flops and 141 DP16KD for the cut before it
counted the same way. The 12 new blocks hold the counters. The critical path is still the trie walk on
every seed, 9.3 to 9.4 ns from a depth's block output, of which 6.9 to 7.0 ns is routing::

    Info:   clk-to-q  0.72  0.72 Source level[22].trie_level.block.storage.column[0].block.placed.block.DOB13
    Info: 2.35 ns logic, 7.03 ns routing

``update_engine`` uses 14,285 LUT4, 7,497 flip-flops, 171 DPR16X4 and 2 DP16KD (16,533 logic cells after
placement), about twice the requirements' estimate of 7,000 LUTs for the insert, relocation and hazard unit.
Its first cut (13,481 LUT4) reached 81 to 84 MHz, with every seed's critical path starting at the free-list
bitmap's block RAM output, which was not registered (4.26 ns clock-to-out), and ending at the summary RAM's
write enable. The later cuts register that output and give each free-list operation a prepare stage. On
the cut with the prefix overlap, the critical paths ran from the trie plan's walk length through the span of
depths (seed 1, which misses 100 MHz at 95.6), from the first depth through the entry word (seed 2) and from
the free-list write address to the bitmap data input (seed 3).

========================================  ===========================
``update_engine`` cut                     Fmax, seeds 1 / 2 / 3 (MHz)
========================================  ===========================
first cut                                 84.1 / 81.1 / 84.2
Icarus-clean rewrite only                 87.7 / 89.5 / 77.6
bitmap output registered                  90.1 / 91.0 / 87.8
prepare stage, registered start           89.8 / 88.9 / 87.9
first cut of the prefix overlap           79.2 / 76.7 / 70.4
prefix overlap                            95.6 / 102.1 / 101.9
scrubber and hit count commands           90.8 / 95.7 / 92.3
========================================  ===========================

The scrubber, the aging decisions and the hit count commands brought ``update_engine`` to 15,706 LUT4, 428
CCU2C, 7,844 flip-flops, 171 DPR16X4 and 2 DP16KD under ``-nowidelut`` (14,087 LUT4 and 7,497 flip-flops
for the cut before, counted the same way). It now misses 100 MHz on every seed. The paths are 10.4 to
11.0 ns, and about 7 to 8 ns of that is routing. Seeds 1 and 3 end at the free-list bitmap's data input,
from the registered write address, and seed 2 runs from the trie plan's first depth to the held entry
word::

    Info:      setup  0.18  11.02 Source free_list.bitmap.0.0.DIA11
    Info: 3.69 ns logic, 7.33 ns routing
    Info:      setup  0.00  10.45 Source trie_plan.entry_word_held_TRELLIS_FF_Q_8.DI
    Info: 2.30 ns logic, 8.15 ns routing

``management_receiver`` uses 913 LUT4, 445 flip-flops and 105 DPR16X4 (the frame ring and its crossing) and
no block RAM. Its critical path is the command decode into the ring's write data. It was run on two seeds
only, at 165 MHz for both of its clocks.

The current management endpoint was run whole and by part. The whole endpoint places in 2,804 logic cells,
and its 5 DP16KD are the command memory (3), the result memory (1) and the answer queue (1). About 1,530
of the management core's LUT4 are the read-back multiplexer of the hash rows (30 rows of 60 bits, read as
low and high words).

============================  ======  =====  ==========  =======  ======
Unit (``-nowidelut``)         LUT4    CCU2C  Flip-flops  DPR16X4  DP16KD
============================  ======  =====  ==========  =======  ======
``rgmii_endpoint``            1,468   237    2,252       116      5
``management_receiver``       268     129    531         0        0
``management_transmitter``    369     6      272         0        0
``management_answer``         688     80     625         53       1
``management_core`` and MDIO  2,780   54     495         8        0
============================  ======  =====  ==========  =======  ======

``descriptor_receiver`` uses 3,262 logic cells (2,352 LUT4 and 290 carry cells from synthesis) and 3,383
flip-flops, against the requirements' estimate of 3,000 LUTs for the two receivers together.

Account
-------

The lookup core reached 65.8 to 95.8 MHz on its earlier cuts. Its depth-7 LUT RAM had gone into block RAM
without the output register, the syndrome was chained four LUTs deep, and the MAC words and addresses
were not registered before their logic. Those were fixed, and the trie blocks were placed in walk order.

The update engine meets its 75 MHz clock alone on every cut. The cut with the prefix overlap met the
100 MHz aim on two of three seeds, and the cut with the scrubber misses it on all three by 4 to 9 %, so its
margin for the full device is smaller than the other units have.

The first cut of the whole endpoint missed its targets (150 to 172 MHz on the receive clock, 121 to 125 MHz
on the transmit clock). A decision stage was added after the frame end, the counters were moved one cycle
behind the commit, and the head of the answer queue was registered in the transmitter. The current cut
meets every clock on every seed.

The receive crossing FIFO was timed at 128 entries. At 256 entries (the depth the lookup lane needs) its
write side missed 200 MHz alone while its Gray write pointer was converted to binary by a ripple of XORs, and
the whole image missed 150 MHz on that path (``image-full-pnr``). Each binary bit is now the XOR reduction of
the Gray bits above it.

Every other unit closes alone at its target but one pair. The result FIFO timed together with the transmitter
reaches 189 to 192 MHz against 200 MHz. The path is the block RAM's unregistered output (4.26 ns
clock-to-out) into a register with no logic between, because Yosys does not map the RAM's output register
for an inferred memory. At the real 150 MHz the path keeps 1.4 ns of slack, and every seed of the whole
image meets the transmit clocks (``shell-seeds``), so the miss is listed and not fixed.
