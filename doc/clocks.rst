Clocks
======

A 25 MHz oscillator feeds three PLLs, and the two forwarded clocks of the descriptor links and the PHY's
receive clock enter on clock-capable pins. Each domain runs on one clock, and each path between domains is
one of the crossings listed below.

==========  ========================================================================  =========  ===============
Clock       Source                                                                    Frequency  Domain
==========  ========================================================================  =========  ===============
oscillator  one net on balls A6 (``osc_left``) and A19 (``osc_right``)                25 MHz     PLL references
rx_a edge   ``descriptor_a_clock`` on F2 (PCLKT7_0), ECLKSYNCB of bank 7              300 MHz    IDDRX2F, side A
rx_a        rx_a edge clock divided by 2 in a CLKDIVF                                 150 MHz    receive A
rx_b edge   ``descriptor_b_clock`` on J20 (PCLKT2_0), ECLKSYNCB of bank 2             300 MHz    IDDRX2F, side B
rx_b        rx_b edge clock divided by 2 in a CLKDIVF                                 150 MHz    receive B
tx_a edge   left PLL CLKOP through ECLKSYNCB 0 of bank 6                              300 MHz    ODDRX2F, side A
tx_a        left PLL CLKOP through ECLKSYNCB 1 of bank 6, divided by 2 in a CLKDIVF   150 MHz    transmit A
tx_b edge   right PLL CLKOP through ECLKSYNCB 0 of bank 3                             300 MHz    ODDRX2F, side B
tx_b        right PLL CLKOP through ECLKSYNCB 1 of bank 3, divided by 2 in a CLKDIVF  150 MHz    transmit B
core        left PLL CLKOS                                                            75 MHz     core
rgmii_rx    ``rgmii_rx_clock`` on B12 (PCLKT1_0)                                      125 MHz    RGMII receive
rgmii_tx    RGMII PLL CLKOP                                                           125 MHz    RGMII transmit
==========  ========================================================================  =========  ===============

PLLs
----

Each PLL takes the oscillator with CLKOP as its feedback path. The VCO runs at 25 MHz x CLKFB_DIV x
CLKOP_DIV.

+-------+---------------------+----------+-----------+-----------+---------+--------------------------------+
| PLL   | Reference           | CLKI_DIV | CLKFB_DIV | CLKOP_DIV | VCO     | Outputs                        |
+=======+=====================+==========+===========+===========+=========+================================+
| left  | ``osc_left`` (A6)   | 1        | 12        | 2         | 600 MHz | CLKOP 300 MHz, CLKOS (DIV 8)   |
|       |                     |          |           |           |         | 75 MHz                         |
+-------+---------------------+----------+-----------+-----------+---------+--------------------------------+
| right | ``osc_right`` (A19) | 1        | 12        | 2         | 600 MHz | CLKOP 300 MHz                  |
+-------+---------------------+----------+-----------+-----------+---------+--------------------------------+
| RGMII | ``osc_left`` (A6),  | 1        | 5         | 4         | 500 MHz | CLKOP 125 MHz                  |
|       | general routing     |          |           |           |         |                                |
+-------+---------------------+----------+-----------+-----------+---------+--------------------------------+

The left PLL is the upper-left one and the right PLL the upper-right one, because only a PLL of its own side
can drive a side's edge clock (DR-9). The oscillator reaches both on their dedicated inputs, and neither
transmit PLL takes its reference through fabric. RGMII has a third PLL, the lower-left one, because a 600
MHz VCO cannot give 125 MHz. The dedicated inputs of the lower PLLs are in the 2.5 V banks 6 and 3, so the
RGMII PLL takes ``osc_left`` through general routing, which stays on the left side of the die. The
lower-right PLL is spare. Each PLL is fixed to its site by a placement attribute, because its placement
would otherwise depend on the order of the netlist.

Edge clocks
-----------

On each side the receive and transmit gearing have their own edge clock. The forwarded clock drives the
receive ECLKSYNCB directly from its PCLK pin, and the receive SCLK is the CLKDIVF output. ECLK and SCLK of
the IDDRX2F cells therefore come from one source with a fixed phase. The transmit side takes its PLL's CLKOP
through two ECLKSYNCB cells of the result bank. The first drives the ECLK of the ODDRX2F cells, and the
second feeds only the CLKDIVF whose output is the transmit SCLK, so SCLK is divided from the same PLL output
as ECLK but through a second edge clock buffer. The skew between the two buffer outputs is not checked.

=============  ==================  ======================  ==================
Side           Receive edge clock  Transmit gearing ECLK   Transmit divider
=============  ==================  ======================  ==================
A (left)       bank 7 ECLK0,       ECLKSYNC0_BK6,          ECLKSYNC1_BK6,
               CLKDIV_L0           bank 6 ECLK0            CLKDIV_L1
B (right)      bank 2 ECLK0,       ECLKSYNC0_BK3,          ECLKSYNC1_BK3,
               CLKDIV_R0           bank 3 ECLK0            CLKDIV_R1
=============  ==================  ======================  ==================

The usual arrangement, one ECLKSYNCB feeding both the ODDRX2F cells and the CLKDIVF, cannot be built on
either side with nextpnr 0.11.1. A side has two dividers, and in the Trellis routing database divider 0
selects edge clock 0 of either bank of the side and divider 1 edge clock 1. The packer gives every edge
clock the first free index of its bank and places a divider by that index, so the receive and transmit
dividers of a side would both need divider 0, and a placement attribute on the CLKDIVF is overwritten. The
only way to index 1 is the edge clock bridge. On the left side a transmit clock sent through ECLKBRIDGECS
and the bridge's ECLKSYNCB is promoted to bank 6 ECLK1 and places and routes, but the right bridge drives
index 0 only, and nextpnr leaves the bridge's mode bit (``ECLKBRIDGECS1.MODE``) at NONE, which no document
says passes the clock. ``runs/result-edge-clock`` has the test design and its results.

The skew cannot be bounded from the timing database either. The speed 8 data of Project Trellis holds no
delay of ECLKSYNCB, CLKDIVF or the edge clock wires, and the one SCLK-to-ECLK check of ODDRX2F has setup and
hold of zero, so it is listed below as an unchecked assumption.

The transmit edge clocks of a side are started by the reset control after its PLL locks and again after each
transmit reset request, in the order that the device requires: both ECLKSYNCB cells stopped and the CLKDIVF
and ODDRX2F cells held in reset, the resets released after 8 core cycles, both ECLKSYNCB cells started after
16, and the transmit domain released from reset after 24.

The receive edge clock is restarted by the core-domain clock manager of its side in the order that the
device requires: ECLKSYNCB stopped, CLKDIVF reset, CLKDIVF released, ECLKSYNCB started, with 8 core
cycles between steps. The descriptor link module exports the divided clock at its boundary, and its
receive-domain ports are timed to it.

The clock manager watches bit 3 of a free-running 4-bit counter on the receive SCLK. The bit changes every
8 SCLK cycles, about every 4 core cycles. A toggle on each SCLK cycle would be a 75 MHz square wave, and
sampled by the 75 MHz core clock it could stay constant for tens of microseconds, because the two clocks
come from different oscillators. The clock counts as lost after 16 core cycles without a change and as
present again after 4 changes.

Related clocks
--------------

The core clock and the left transmit clocks come from one VCO, and the right transmit and RGMII transmit
clocks from PLLs on the same oscillator. These clocks are locked in frequency, but their phases are not
controlled, and each path between them is a crossing. The receive clocks come from the switch chip and may
differ by 200 ppm from the oscillator. The RGMII receive clock comes from the PHY. The two sides do not
exchange data.

Unchecked assumptions
---------------------

Three timing figures are outside what place and route checks, and External timing gives the budget of each:

* the skew between the outputs of the two transmit ECLKSYNCB cells of a side at the ODDRX2F, which must
  keep SCLK stable at the falling ECLK edge (both cells are in one tile and take one net, but neither the
  timing database nor place and route gives a figure for it),
* the jitter that the general-routing reference adds to the RGMII PLL, which the RGMII transmit clock
  carries to the PHY (assumed to stay within the PHY's input jitter limit),
* the setup and hold of the RGMII receive inputs at the pins, which are the data sheet's figures for the
  centred X1 DDR receive interface with the clock's insertion and the DELAYG delay in them, and which were
  not checked against a copy of the data sheet.

Crossings
---------

The bound is the largest routed delay allowed from the source register to the first register of the
destination domain. A Gray pointer changes at most once per source cycle, so a path no longer than the
source period leaves at most one bit in flight, and the destination sees either the old or the new value. A
FIFO entry or a held bus is stable for at least two destination cycles before it is used, and one
destination period leaves a full cycle of margin. A level through a two-flop synchronizer needs no bound for
correctness, and the bound given keeps its latency as designed. The figures use the periods 6.67 ns (150
MHz), 8 ns (125 MHz) and 13.3 ns (75 MHz). Each side has its own copy of the crossings between its receive,
transmit and core domains. The bounds of the crossings in the crossing list are kept in the bounds file
below, and the table gives only those of the paths outside the list.

+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| Crossing               | Direction            | Mechanism                    | Bound                      | Routed, c9eb40c, largest of  |
|                        |                      |                              |                            | four seeds                   |
+========================+======================+==============================+============================+==============================+
| lane entries           | receive -> core      | crossing FIFO, Gray          | bounds file, and 13.3 ns   | write pointer 1.24 ns, read  |
|                        |                      | pointers, two-flop           | for the memory inside the  | pointer 1.56 ns, RAM inside  |
|                        |                      | synchronizers                | DP16KD                     | the DP16KD                   |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| results                | core -> transmit     | crossing FIFO, Gray          | bounds file, and 6.67 ns   | write pointer 1.23 ns, read  |
|                        |                      | pointers, two-flop           | for the memory inside the  | pointer 1.00 ns, RAM inside  |
|                        |                      | synchronizers                | DP16KD                     | the DP16KD                   |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| FIFO reset handshake   | both ways            | two-flop synchronizers on    | bounds file                | 0.99 ns                      |
| (both FIFOs)           |                      | levels                       |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| aligned, accepting,    | receive -> transmit  | two-flop synchronizers       | bounds file                | 2.52 ns                      |
| peer_aligned           |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| resume sequence (9     | receive -> transmit  | bus held while accepting is  | bounds file                | 1.52 ns                      |
| bits)                  |                      | high, taken after accepting  |                            |                              |
|                        |                      | has been seen high for two   |                            |                              |
|                        |                      | cycles                       |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| core running           | core -> transmit     | two-flop synchronizer        | bounds file                | 3.72 ns                      |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| default tag (16 bits)  | core -> transmit     | held bus with a toggle       | bounds file                | held bus 2.22 ns, request    |
|                        |                      | request and acknowledge      |                            | 0.77 ns, acknowledge 0.77 ns |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| clock presence (SCLK / | receive -> core      | two-flop synchronizer        | bounds file                | 1.08 ns                      |
| 16)                    |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| alignment lost         | receive -> core      | two-flop synchronizer        | bounds file                | 1.24 ns                      |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| edge clock stop,       | core -> receive and  | levels stepped 8 core cycles | 13.3 ns                    | 0.42 to 3.11 ns (read back)  |
| divider reset          | transmit I/O         | apart                        |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| receive reset, counter | core -> receive      | reset synchronizer           | bounds file                | receive reset 1.22 ns,       |
| reset                  |                      |                              |                            | counter reset 6.14 ns        |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| transmit, RGMII resets | core -> each domain  | reset synchronizer           | bounds file                | 1.36 ns                      |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| left PLL lock          | PLL -> core          | reset synchronizer (core     | none, asynchronous         | 1.23 ns to the               |
|                        |                      | power-up reset)              |                            | synchronizer's reset gate    |
|                        |                      |                              |                            | (read back)                  |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| right and RGMII PLL    | PLL -> core          | two-flop synchronizers       | none, asynchronous         | right 2.44 ns, RGMII 7.01 ns |
| lock                   |                      |                              |                            | (read back)                  |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| command memory         | RGMII receive ->     | dual-clock block RAM; a slot | memory to read register    | RAM inside the DP16KD        |
|                        | core                 | is read only after the token | 13.3 ns                    |                              |
|                        |                      | of its batch has crossed     |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| batch tokens           | RGMII receive ->     | crossing FIFO, 16 x 120      | bounds file                | write pointer 0.97 ns, read  |
|                        | core                 | bits, Gray pointers          |                            | pointer 1.06 ns, memory 0.19 |
|                        |                      |                              |                            | ns                           |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| command memory read    | core -> RGMII        | 8-bit Gray pointer through   | bounds file                | 0.79 ns                      |
| pointer                | receive              | two-flop synchronizers,      |                            |                              |
|                        |                      | never reset                  |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| resynchronization      | core <-> RGMII       | levels through two-flop      | bounds file                | request 0.75 ns, acknowledge |
| request and            | receive              | synchronizers                |                            | 0.85 ns                      |
| acknowledge (core      |                      |                              |                            |                              |
| reset)                 |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| refusals               | RGMII receive ->     | crossing FIFO, 16 x 131 bits | bounds file                | write pointer 0.74 ns, read  |
|                        | RGMII transmit       |                              |                            | pointer 0.95 ns, memory 0.19 |
|                        |                      |                              |                            | ns                           |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| answer words           | core -> RGMII        | crossing FIFO, 512 x 34 bits | bounds file, and 8 ns for  | write pointer 1.17 ns, read  |
|                        | transmit             | in block RAM                 | the memory inside the      | pointer 1.07 ns, RAM inside  |
|                        |                      |                              | DP16KD                     | the DP16KD                   |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| frame counters and     | RGMII receive ->     | held bus with a toggle       | bounds file                | request 0.73 ns, acknowledge |
| expected sequence (176 | core                 | request and acknowledge      |                            | 0.54 ns, held bus 1.18 ns    |
| bits)                  |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| aligned, accepting,    | receive -> core      | two-flop synchronizers,      | bounds file                | 1.58 ns                      |
| peer_aligned, receive  |                      | independent levels           |                            |                              |
| reset                  |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| training, status       | transmit -> core     | two-flop synchronizers       | bounds file                | 1.22 ns                      |
| period                 |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| CRC errors and gaps    | receive -> core      | held bus with a toggle       | bounds file                | request 0.58 ns, acknowledge |
| (32 bits)              |                      | request and acknowledge      |                            | 0.73 ns, held bus 1.22 ns    |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| link margin words (355 | receive -> core      | held bus with a toggle       | bounds file                | request 1.07 ns, acknowledge |
| bits, release 1.2)     |                      | request and acknowledge, one |                            | 1.43 ns, held bus 2.00 ns    |
|                        |                      | per side                     |                            | (release 1.2)                |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| transmit and RGMII     | each domain -> core  | two-flop synchronizers       | bounds file                | 2.35 ns                      |
| reset states           |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| MDIO input             | pin -> core          | two-flop synchronizer        | none, asynchronous         | 2.80 ns from the pin (read   |
|                        |                      |                              | (sampling margin in the    | back)                        |
|                        |                      |                              | interface chapter)         |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+
| FIFO reset handshakes  | both ways            | levels through two-flop      | bounds file                | 1.00 ns                      |
| of the three endpoint  |                      | synchronizers                |                            |                              |
| FIFOs                  |                      |                              |                            |                              |
+------------------------+----------------------+------------------------------+----------------------------+------------------------------+

The bounds file ``flow/crossing_bounds.csv`` has one row for each part of a crossing, with the reason for
its bound. A row names the launch and capture clocks and patterns on the source and destination cells of its
connections, in which ``*`` stands for any text. A row that names ``{side}`` stands for one row on each link
side. Where the clock plan gives one destination period or one source period, the row gives that period in
ps.

.. csv-table:: Crossing bounds
   :file: ../flow/crossing_bounds.csv
   :header-rows: 1

The run record of ``make pnr`` matches each connection of the crossing list to its row and compares the
connection's delay with the row's bound. The delay is the slow clock-to-q of the source, the routed delay
and a slow LUT delay for each gate on the way (``delay_ps`` of ``flow/post_route.py``). The record fails on
a connection over its bound, on a connection that matches no row or more than one, and on a row that
matches no connection. Every row is a crossing that the design has on each side it names, so a row without
connections means that a crossing was removed or renamed and the file no longer describes the design. The
record's table gives the number of connections of each row, the largest delay, the bound and the slack. The
rows marked read back and the memories inside a DP16KD are outside the crossing list and are not checked
there.

The routed delays come from ``crossings.csv`` of the release netlist c9eb40c, placed and routed by ``make
full`` on seeds 1, 7, 19 and 42, each of which met every clock. Each figure is the largest delay of the
crossing's connections over both sides and all four seeds, and ``runs/release-1.0`` keeps the list of seed 1.
The memory figures are the read paths of the FIFOs that keep their entries in LUT RAM. The other FIFOs and the
command memory cross inside a DP16KD, which the crossing list does not time.

Rows marked read back end at an I/O cell, an edge clock buffer or a divider, or start at a PLL lock output or
a pin, so they are not in the crossing list. They give the route delay of the same four routed netlists as
read by ``scripts/routed_wires.py`` (External timing), the largest for the lock and MDIO rows and the
smallest and largest for the edge clock row.

Every crossing connection of c9eb40c is direct or through memory but the core-running level, which passes
one gate. That gate's only register input is ``link_core_reset``, so it cannot glitch, and in c9eb40c one
gate drives the synchronizers of both transmitters. It routes to them in 3.45 ns (side A) and 1.20 ns (side
B) on seed 1, within its bound. The longest crossing is the counter reset of side B, from
``core_power_reset`` to ``counter_reset_sync``, at 6.14 ns on seed 1.

The link margin words of each side cross from the receive SCLK to the core in a held bus of their own, with
the counter crossing's bounds, because the mechanism and the clocks are the same. Their valid bit is a
core-domain flop fed by core-domain levels only (the side's reset request level, the clock manager's hold
and the crossing's output), so it adds no crossing. On the four routed seeds of release 1.2 (3b9e119) its
request routes in at most 1.07 ns, its acknowledge in at most 1.43 ns and its held bus in at most 2.00 ns
(side B, seed 1), with every connection direct (``runs/release-1.2``).

Release 1.1 (4b9a32d) has the same crossings as release 1.0. On its four routed seeds every crossing
connection is direct, buffered or through memory, and the largest delay of each pair of clocks is listed in
``runs/release-1.1``. The longest is the core-running level to side B's transmit synchronizer, 6.20 ns on seed
7, and side B's counter reset is at most 5.51 ns (seed 42).

Release 1.2 (3b9e119) adds the link margin crossing of each side and no other. On its four routed seeds every
crossing connection is direct, buffered or through memory, and ``runs/release-1.2`` lists the largest delay
of each pair of clocks. The longest is side B's counter reset, 5.58 ns on seed 42,
and the core-running level to side B's transmit synchronizer is at most 1.50 ns.

The bounds file was first checked on seed 1 of 08fc007 (``runs/crossing-bounds``). Each of the 1,421
crossing connections matches one row, every row matches a connection, and none is over its bound. The
thinnest rows are side B's counter reset (5.11 ns, slack 1.56 ns) and side A's core-running level (4.58
ns, slack 2.08 ns), and the lane entry write pointers reach at most 1.61 ns.