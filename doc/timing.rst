External timing
===============

Every external interface is budgeted at the image's pins. The flow times the fabric side of each I/O cell
within its own SCLK domain: the IDDR outputs to the first flops, the flops to the ODDR inputs, and the resets
and delay controls of the I/O cells. Nothing between a pad and an I/O cell is timed. nextpnr-ecp5 reports no
timing from a pad through an IOLOGIC cell, and it gives every global clock net zero delay, so the insertion of
a clock into its I/O cells is not known from the flow. The Project Trellis timing data for speed 8 also has no
entry for ECLKSYNCB, CLKDIVF, DCCA, DELAYF or the edge clock wires (``runs/result-edge-clock``). The budgets
below therefore combine the interface definitions, assumed figures and the wire delays of the routed
netlists.

A figure marked assumed is neither device data nor measured. For the board and the switch chip it is the share
that the image leaves them, which they must meet. Routed figures are the route delays of the release 1.1
netlist 4b9a32d on seeds 1, 7, 19 and 42, placed and routed by ``make full`` (``runs/release-1.1``, whose
``wires.txt`` is the script's output), given as the smallest and largest over the four seeds. They hold routing only, without cell delays.
``scripts/routed_wires.py`` reads them with nextpnr's route delay, the figure that ``flow/post_route.py`` and
the crossing list use. It runs inside nextpnr-ecp5 on each routed netlist (``--no-place --no-route --run``,
with ``ERMINE_WIRES`` naming its output), and ``python3 scripts/routed_wires.py`` on the four outputs prints
the figures.

The tables keep the figures of 4b9a32d. The same script on the four routed netlists of release 1.2 (3b9e119,
``runs/release-1.2/wires.txt``) gives the same fixed wires at the pads, edge clocks and PLL outputs. Of its
ranges, four end higher: the receive flops to the DELAYF controls at 3.01 ns (2.73), the receive reset to
the IDDRX2F cells at 2.51 ns (2.21), the RGMII PLL's lock to its users at 7.26 ns (7.05) and the MDIO pad to
its synchronizer at 2.81 ns (2.40). The DELAYF controls are taken asynchronously and the IDDRX2F reset is
timed in the receive SCLK, as the descriptor link table gives, no budget below uses the lock route, and the
MDIO read margin stays at 85 ns (400.0 - 300 - 1.63 - 2.81 - 10), with the MDC-to-MDIO route difference down
to 0.29 ns.

Descriptor links
----------------

Each lane runs at 600 Mb/s beside a 300 MHz forwarded clock that the switch chip centres in the data eye at
its own pins (interface, Link bit timing). The forwarded clock reaches the IDDRX2F cells through the PCLK
input, an ECLKSYNCB and the bank's edge clock, and each data lane through its DELAYF. The clock's insertion is
not known, and it does not need to be, because training sweeps each lane's DELAYF over 127 taps and centres
the lane in the widest eye it finds (receiver chapter, Training). The sweep absorbs any fixed offset between
the clock and a lane as long as it holds a whole eye beside one bit time. At the assumed tap of 25 ps it
spans 3.2 ns, enough for the 735 ps eye below. A tap below (1,667 + 735) / 127 = 18.9 ps can leave the eye
cut by an end of the sweep, and the chosen centre then moves off the eye's centre. Skew between lanes is
taken by the deskew within the limit of the interface.

The eye left at the IDDRX2F of one lane, in picoseconds:

==================================================  ======  ==========================================
Item                                                Figure  Source
==================================================  ======  ==========================================
bit time                                            1,667   600 Mb/s
switch chip transmit jitter, data against clock     300     assumed
board and package, intersymbol interference and     150     assumed
crosstalk
input buffer and edge clock jitter                  100     assumed
IDDRX2F setup and hold window                       382     Project Trellis timing database, speed
                                                            grade 8, cell IOLOGIC in mode IDDRX2F,
                                                            DI setup 284 and hold 98 against ECLK
eye seen by the sweep                               735     derived, at least 400 needed
sampling point placement, one sweep step            50      2 taps of 25 ps, tap assumed
drift after training (voltage, temperature)         150     assumed, the receiver does not track
margin                                              535     267 each side of the sampling point
==================================================  ======  ==========================================

The sweep steps by two taps, so each end of the eye is found within two taps and the centre within one tap.
The setting is not tracked after training, so drift beyond the margin shows as CRC errors and, at four bad
slots in a superframe, as a lost link that retrains.

============================================================  ==============  ====================================
Path                                                          Routed (ns)     Timing
============================================================  ==============  ====================================
forwarded clock pad to ECLKSYNCB                              0.25            wire only, fixed
data pad to IDDRX2F through the DELAYF                        0.05 and 0.10   wire only, fixed, tap delay not
                                                                              included
IDDRX2F outputs to the first receive flops                    0.41 to 2.12    timed in the 6.67 ns receive SCLK
receive flops to DELAYF ``MOVE``, ``LOADN``, ``DIRECTION``    0.71 to 2.73    taken asynchronously, the sweep
                                                                              waits 15 cycles after each move
receive reset to the IDDRX2F cells                            0.90 to 2.21    timed in the receive SCLK
clock manager to ECLKSYNCB ``STOP`` and CLKDIVF ``RST``       0.49 to 1.79    levels stepped 8 core cycles apart
============================================================  ==============  ====================================

Not given by any tool: the ECLKSYNCB and edge clock insertion, and the DELAYF tap and its spread with voltage
and temperature.

Result links
------------

Each result lane and the result clock leave through ODDRX2F cells on edge clock 0 of the result bank. The
clock lane sends 1, 0, 1, 0, so its edges fall on the data edges and the link is edge-aligned at the image's
pins. The switch chip places its own sampling point (interface, Link bit timing). The PLL's jitter is common
to the clock and the data lanes and is not counted.

=========================================================  ======  ====================================================
Item                                                       Figure  Source
=========================================================  ======  ====================================================
bit time                                                   1,667   600 Mb/s
data invalid before each clock edge at the pins            160     assumed, the figure for an aligned GDDRX2 transmit
                                                                   interface at its highest rate (ECP5 and ECP5-5G
                                                                   High-Speed I/O Interface, DDR Clock to Out
                                                                   Constraints for Transmit Interfaces), not checked
                                                                   against the data sheet
data invalid after each clock edge at the pins             160     assumed, as above
data valid window at the image's pins                      1,347   derived
board, pair to pair skew                                   100     assumed
board, intersymbol interference and crosstalk              150     assumed
left for the switch chip's receiver                        1,097   derived, for its setup and hold window, the
                                                                   placement of its sampling point and its drift
=========================================================  ======  ====================================================

The ODDRX2F also needs its SCLK stable at the falling ECLK edge, a quarter SCLK period (1.67 ns) after their
common rising edge (transmitter chapter, I/O cells). SCLK comes from a second ECLKSYNCB of the same bank. In
the wire figures of the routed netlist the gearing cells' ECLK arrives 0.25 ns after the PLL output (0.15 ns
to the ECLKSYNCB, 0.10 ns to the edge clock) and the divider's input 0.40 ns after it (0.15 and 0.25 ns),
followed by 0.15 ns to the DCCA and a primary clock network of zero delay. The delays of the two ECLKSYNCB
cells, the CLKDIVF, the DCCA and the primary network are not given, so the condition is unchecked (clock plan,
Unchecked assumptions).

============================================================  ==============  ====================================
Path                                                          Routed (ns)     Timing
============================================================  ==============  ====================================
PLL CLKOP to either ECLKSYNCB of the result bank              0.15            wire only, fixed
transmit flops to the ODDRX2F inputs                          0.13 to 2.47    timed in the 6.67 ns transmit SCLK
ODDRX2F to the pad                                            0.10            wire only, fixed
gearing reset to the ODDRX2F cells and the CLKDIVF            0.49 to 3.19    levels stepped 8 core cycles apart
edge clock stop to both ECLKSYNCB cells                       0.98 to 3.17    levels stepped 8 core cycles apart
============================================================  ==============  ====================================

RGMII receive
-------------

The PHY is assumed to add the 2 ns receive clock delay, so RXC is centred in the data at the image's pins.
RXD and RX_CTL each pass a DELAYG in ``SCLK_CENTERED`` mode ahead of their IDDRX1F cells, and RXC enters on
its PCLK ball B12 (PCLKT1_0) and reaches the cells through a DCCA and the primary clock network. This is the
vendor's generic X1 DDR receive interface with clock and data centred at the pins
(``GDDRX1_RX.SCLK.Centered``). For it the data sheet gives the setup and hold that the device needs at its
pins, with the clock's insertion and the input delay already in them, so the budget is closed at the pins.

=========================================================  ========  ==============================================
Item                                                       Figure    Source
=========================================================  ========  ==============================================
bit time                                                   4.0 ns    125 MHz, both edges
PHY data valid before and after RXC                        1.2 ns    assumed, the RGMII version 2.0 figure for a
                                                                     PHY in internal-delay mode
board, RXC to RXD skew                                     0.1 ns    assumed
window at the image's pins, each side of RXC               1.1 ns    derived
setup needed at the pins                                   0.52 ns   data sheet, not checked (below)
hold needed at the pins                                    0.52 ns   data sheet, not checked (below)
margin, each side of RXC                                   0.58 ns   derived, 1.1 - 0.52
=========================================================  ========  ==============================================

The setup and hold are those of "ECP5 and ECP5-5G Family Data Sheet", section External Switching
Characteristics, for generic DDRX1 inputs with clock and data centred at the pins and the clock on a PCLK
input, at speed grade 8. The data sheet is not on this machine, and the two figures were not checked
against a copy of it. The board team must check them before the budget is relied on.

nextpnr times no path from a pad to an IOLOGIC cell, and it lets an integer ``DEL_VALUE``, which synthesis
writes from the cell declaration's default, override the delay that the mode sets. The input delay check of
the bitstream target (``make input-delay-check``) therefore reads the delay setting of the five inputs back
from the packed bitstream and fails unless it is the mode's. The target fails unless the check rejects a
design whose DELAYG cells have no ``DEL_MODE`` (DR-B1). The IDDRX1F outputs reach their first flops in 0.63
to 1.26 ns, timed in the 8 ns receive clock.

RGMII transmit
--------------

TXC comes from an ODDRX1F that sends 1, 0, beside the ODDRX1F cells of TXD and TX_CTL, all on the RGMII PLL's
output through one DCCA. The image therefore sends TXC edge-aligned with the data, and the PHY is assumed to
add the 2 ns transmit clock delay. This is the vendor's generic X1 DDR transmit interface with clock and data
aligned at the pins (``GDDRX1_TX.SCLK.Aligned``), for which the same section of the data sheet gives how
long the data output is invalid before and after the clock output. Those figures carry the same caveat as
the receive setup and hold: they were not checked against a copy of the data sheet.

=========================================================  ========  ==============================================
Item                                                       Figure    Source
=========================================================  ========  ==============================================
TXD and TX_CTL to TXC skew that the PHY accepts at the     0.5 ns    assumed, PHY in internal-delay mode
image's pins, each side
data output invalid before the clock output                0.3 ns    data sheet, not checked
data output invalid after the clock output                 0.3 ns    data sheet, not checked
board, TXC to TXD skew                                     0.1 ns    assumed
margin, each side                                          0.1 ns    derived, 0.5 - 0.3 - 0.1
transmit logic to the ODDRX1F inputs                       0.58 to   routed, timed in the 8 ns transmit clock
                                                           1.14 ns
ODDRX1F to the pad, every pin                              0.10 ns   routed, wire only
RGMII PLL reference from ``osc_left`` through general      5.18 to   routed
routing                                                    5.51 ns
=========================================================  ========  ==============================================

The reference delay itself does not matter, because the RGMII transmit domain exchanges data with other
domains only through crossings. The jitter that the general routing adds to the reference, and so to TXC, is
not given and is assumed to stay within the PHY's limit.

MDIO and PHY reset
------------------

MDC, MDIO and ``phy_reset_n`` are driven from core flops through general routing and plain output buffers.
MDC runs at 2.34 MHz (426.7 ns), and MDIO changes on the core edge that lowers MDC, so written bits are set up
and held for half a period around the rising edge at the PHY. A read bit is taken from the first stage of a
two-flop synchronizer 30 core cycles (400.0 ns) after the core edge that raised MDC before it. The PHY's setup,
hold and output delay limits are those of IEEE 802.3, clause 22 (MDIO timing relationship to MDC).

=========================================================  ========  ==============================================
Item                                                       Figure    Source
=========================================================  ========  ==============================================
MDC half period                                            213.3 ns  16 core cycles
MDC flop to pad                                            1.73 to   routed
                                                           2.12 ns
MDIO flop to pad                                           1.74 to   routed
                                                           1.91 ns
MDIO enable gate to the output buffer                      0.82 to   routed
                                                           1.49 ns
MDC to MDIO route difference on one seed                   0.39 ns   routed, largest of the four seeds
output buffers and board, skew of MDIO against MDC         10 ns     assumed
setup and hold that the PHY needs                          10 ns     clause 22
write margin, each side of the rising edge                 193 ns    213.3 - 10 - 10
PHY output delay after the rising MDC edge                 300 ns    clause 22 limit, assumed met by the PHY
MDC flop clock-to-output and route                         2.52 ns   0.40 ns clock-to-output (nextpnr), 2.12 ns
                                                                     routed
MDIO pad to the synchronizer                               2.03 to   routed
                                                           2.40 ns
output and input buffers and board, both ways              10 ns     assumed
read margin                                                85 ns     400.0 - 300 - 2.52 - 2.40 - 10
=========================================================  ========  ==============================================

``phy_reset_n`` is a level, low for 10 ms after power-up, and its pad is reached in 1.66 to 1.98 ns. It needs
no budget.

Configuration flash
-------------------

During configuration the flash is read by the device's own configuration logic, from the CCLK pin, which is
not a user ball. After configuration the image's flash controller takes the same pins (Flash access, below).
``ecpmulti`` drops the QSPI mode command, so both images in the flash load with plain SPI reads (flash layout
in the management chapter), one bit per CCLK cycle on D1/MISO. The flow sets the configuration clock with ``ecppack --freq 19.4``, the
nominal rate in MHz held in ``CONFIG_CLOCK_MHZ`` of ``flow/settings.mk``. The device's configuration
oscillator makes the clock, so its actual rate lies within the oscillator's tolerance.

The flash drives its data on the falling CCLK edge and the device takes it on the next rising edge (SPI
mode 0, assumed). Half a period of the fastest clock must therefore hold the flash's clock-to-output, the
board's round trip and the device's setup time. The flash figures are the ones that the board team must buy
to.

=========================================================  ========  ==============================================
Item                                                       Figure    Source
=========================================================  ========  ==============================================
configuration clock, nominal                               19.4 MHz  flow, ``ecppack --freq``
configuration oscillator tolerance                         +/-15 %   assumed, the data sheet figure not checked
                                                                     on this machine
fastest configuration clock                                22.3 MHz  derived, 19.4 x 1.15
half period at the fastest clock                           22.4 ns   derived
flash, read command 03h rated to at least                  25 MHz    assumed, flash requirement
flash clock-to-output (tCLQV), at most                     8 ns      assumed, flash requirement
board, CCLK to the flash and its data back                 2 ns      assumed
device setup on D1/MISO before the rising CCLK edge        5 ns      data sheet, sysCONFIG Port Timing
                                                                     Specifications (master SPI), not checked on
                                                                     this machine, so taken as assumed
clock-to-output, round trip and setup                      15 ns     derived, 8 + 2 + 5
setup margin                                               7.4 ns    derived, 22.4 - 15
flash output hold after the falling edge (tCLQX)           1 ns      assumed, flash requirement, at least
device hold on D1/MISO after the rising CCLK edge          1 ns      data sheet, as the setup, taken as assumed
hold margin                                                22.4 ns   derived, 22.4 + 1 - 1, board delay taken as
                                                                     zero
=========================================================  ========  ==============================================

Hold is easily met, because the data taken at a rising edge changes no earlier than the flash's output hold
after the next falling edge, half a period later. The next setting of ``--freq``, 38.8 MHz, runs at up to
44.6 MHz with the same tolerance, whose half period of 11.2 ns is shorter than the 15 ns that the flash and
the board need. The pin and clock comparison with release 1.0 (``make pins-unchanged``) keeps every other
frequency statement and clock target and checks the configuration clock on its own against this rate
(DR-B2).

Each bitstream is 2,333,379 bytes (18,667,032 bits), measured on the primary bitstream of release 1.1. The
bitstream is not compressed, so every routed design of this device has the same size.

=========================================================  ==============  ========================================
Configuration                                              Time            Derivation
=========================================================  ==============  ========================================
primary image                                              0.96 s (0.84    18,667,032 bits at 19.4 MHz (22.3 to
                                                           to 1.13 s)      16.5 MHz)
boot that falls back                                       about 1.92 s    the primary up to its failed CRC check,
                                                           (1.67 to 2.26   then the jump block and the fallback
                                                           s)
one image at the device's default rate (no ``--freq``)     7.8 s           18,667,032 bits at 2.4 MHz
=========================================================  ==============  ========================================

No configuration has been tried on a board, so neither the rates nor the times have been measured, and the
fallback boot is unchecked.

Flash access
------------

After configuration the flash controller (management chapter, Flash controller) runs the flash in SPI mode 0
with SCK at 37.5 MHz, the core clock divided by two. SCK leaves a core flop and reaches the CCLK ball through
``USRMCLK``. CS# and D0 leave core flops through general routing and plain output buffers and change at the
core edge that lowers SCK, and the flash takes them at the next rising SCK edge. The flash launches D1 after
a falling SCK edge, and a core flop takes it through a plain input buffer at the core edge that lowers SCK
one whole period later. Times below count from the core edge that lowers SCK. The core clock reaches all of
these flops on its global network, taken as having no skew, as nextpnr takes it.

No path of this interface has been routed yet, so the figures inside the device are assumed, and the routed
figures of the release replace them. The Project Trellis timing data for speed 8 has no entry for
``USRMCLK``, so its delay (``u``, from USRMCLKI to the CCLK ball) is assumed and the margins are given as a
function of it. The flash figures are assumed as typical of 128 Mbit SPI NOR flash at 3.3 V, and the board
team must buy a flash that meets them. Its 03h read rate must reach 37.5 MHz, more than the 25 MHz that the
configuration budget needs.

=========================================================  ==============  ========================================
Item                                                       Figure          Source
=========================================================  ==============  ========================================
SCK period                                                 26.67 ns        37.5 MHz, core clock / 2
SCK half period                                            13.33 ns        one core cycle
core flop to the ball, D0 and CS#                          2.0 to 6.0 ns   assumed, clock-to-output (0.40 ns,
                                                                           nextpnr), route and output buffer
core flop to USRMCLKI                                      0.5 to 3.0 ns   assumed, clock-to-output and route
``USRMCLK``, USRMCLKI to the CCLK ball (``u``)             2.0 to 6.0 ns   assumed, not in the timing data
SCK at the CCLK ball                                       0.5 + u to      derived, 2.5 to 9.0 ns at the assumed
                                                           3.0 + u ns      ``u``
board, skew of D0 and CS# against SCK at the flash         0.2 ns          assumed
board, SCK to the flash and D1 back                        2 ns            assumed, as in Configuration flash
D1 ball to the core flop                                   1.0 to 4.0 ns   assumed, input buffer and route
core flop setup, and hold                                  0.5 ns each     assumed
SCK high and low time lost to duty distortion              1 ns            assumed
flash, read command 03h rated to at least                  50 MHz          assumed, 37.5 MHz needed
flash data setup before the rising SCK edge (tDVCH)        2 ns            assumed
flash data hold after the rising SCK edge (tCHDX)          5 ns            assumed
flash CS# setup before the first rising edge (tSLCH)       5 ns            assumed
flash CS# hold after the last rising edge (tCHSH)          5 ns            assumed
flash CS# high between commands (tSHSL)                    50 ns           assumed
flash SCK high and low time, each                          9 ns            assumed
flash clock-to-output (tCLQV) and output hold (tCLQX)      8 ns and 1 ns   assumed, as in Configuration flash
=========================================================  ==============  ========================================

CS# falls together with the first D0 bit, one core cycle ahead of the first rising SCK edge, and rises at
the falling edge after the last rising edge at the earliest. It stays high for at least 8 core cycles.

==========================================  ==========================================================  ===========
Margin                                      Arithmetic (ns)                                             At u = 2
                                                                                                        to 6 ns
==========================================  ==========================================================  ===========
D0 setup at the flash                       13.33 + (0.5 + u) - 6.0 - 0.2 - 2 = 5.63 + u                7.63 ns
D0 hold at the flash                        13.33 + 2.0 - (3.0 + u) - 0.2 - 5 = 7.13 - u                1.13 ns
CS# setup at the flash                      13.33 + (0.5 + u) - 6.0 - 0.2 - 5 = 2.63 + u                4.63 ns
CS# hold at the flash                       13.33 + 2.0 - (3.0 + u) - 0.2 - 5 = 7.13 - u                1.13 ns
CS# high between commands                   8 x 13.33 - (6.0 - 2.0) - 50 = 52.67                        52.67 ns
SCK high and low time                       13.33 - 1 - 9 = 3.33                                        3.33 ns
D1 setup at the core flop                   26.67 - (3.0 + u) - 2 - 8 - 4.0 - 0.5 = 9.17 - u            3.17 ns
D1 hold at the core flop                    (0.5 + u) + 1 + 1.0 - 0.5 = 2.0 + u, board taken as zero    4.0 ns
SCK against the 03h rate                    50 - 37.5 = 12.5 MHz                                        12.5 MHz
==========================================  ==========================================================  ===========

Each setup margin takes the smallest ``u`` and each hold margin the largest. The budget closes for every
``USRMCLK`` delay from 0 to 7.1 ns. The hold of D0 and CS# at the flash sets the upper end, because a later
SCK edge moves the flash's sampling point towards the next change of D0, and D1's setup would allow up to
9.1 ns.

Update of a whole primary
~~~~~~~~~~~~~~~~~~~~~~~~~

The update time follows the procedure of the interface chapter (Field update), with the flash's erase and
program times assumed as typical of the same class of flash. The longest figures are the bounds of the
controller's polls (``ERASE_LIMIT`` and ``PROGRAM_LIMIT``), beyond which an operation ends with ERROR 2. The
CPU writes the field update file, 2,333,631 bytes with the bitstreams of 3b9e119 (management chapter, Field
update file), which is 36 blocks of 64 KB (35.6) and 9,116 pages of 256 bytes (9,115.7). Management frames run at 1 Gb/s, 8 ns a byte, with the preamble and the interframe gap
counted. The CPU is assumed to read ``FLASH_STATUS`` every 50 us, so each operation is seen ended at most
50 us after its end.

==========================================================  ==============  ======================================
Item                                                        Figure          Source
==========================================================  ==============  ======================================
64 KB block erase, typical and longest                      0.4 s and 3 s   assumed
page program, typical and longest                           0.7 ms and      assumed
                                                            5 ms
frame of 32 buffer writes and a program                     3.50 us         (14 + 4 + 33 x 12 + 4 + 20) bytes x
                                                                            8 ns
33 commands executed, one every three core cycles           1.32 us         derived
page program on the pins: 06h, 05h, 02h, address and 256    56.43 us        2,104 bits at 26.67 ns and three
bytes                                                                       gaps of 8 core cycles
poll interval                                               50 us           assumed, the CPU's choice
one page, typical                                           0.811 ms        3.50 + 1.32 + 56.43 + 700 + 50 us
one page, longest                                           5.111 ms        3.50 + 1.32 + 56.43 + 5,000 + 50 us
one block erase with its frame, command and poll, typical   0.40005 s       0.4 s + 52 us
CRC over the file, one 03h read                             0.50 s          (4 + 2,333,631) x 8 bits at 26.67
                                                                            ns, with its frame and poll
==========================================================  ==============  ======================================

=================================  ==============  ==============  ================================================
Step                               Typical         Longest         Derivation
=================================  ==============  ==============  ================================================
erase, 36 blocks                   14.40 s         108.00 s        36 x (0.4 or 3 s + 52 us)
program, 9,116 pages               7.39 s          46.59 s         9,116 x 0.811 or 5.111 ms
CRC and comparison                 0.50 s          0.50 s          one CRC command
whole update                       22.3 s          155.1 s         sum
=================================  ==============  ==============  ================================================

Erase takes about two thirds of the typical time, and the program time of the flash most of the rest. The
frames, the commands and the SPI transfer of a page take 61 us of its 0.811 ms. A page-by-page read back,
which the CPU needs only to find the pages of a failed CRC, takes about 1.05 s more (a page read, a poll and
a frame of 64 buffer reads, 115 us a page). The restart that follows takes 0.84 to 1.13 s (Configuration
flash). None of these times has been measured.

Oscillator
----------

One 25 MHz oscillator net reaches ``osc_left`` (A6) and ``osc_right`` (A19). The upper-left and upper-right
PLLs take it on their dedicated inputs, and the RGMII PLL takes ``osc_left`` through general routing (clock
plan, PLLs).

=========================================================  ==============  ========================================
Item                                                       Figure          Source
=========================================================  ==============  ========================================
frequency                                                  25 MHz          interface
offset from the switch chip's clock, both together         200 ppm at      Budgets (Packet rate)
                                                           most
``osc_left`` and ``osc_right`` to the upper PLLs           0.25 ns         routed, dedicated input
``osc_left`` to the RGMII PLL                              5.18 to 5.51    routed, general routing
                                                           ns
PLL VCO                                                    600 and         clock plan, assumed within the PLL's
                                                           500 MHz         range
reference jitter and duty cycle                            none            not given, assumed within the PLL's
                                                                           input limits
=========================================================  ==============  ========================================

The two upper PLLs drive clocks that exchange no data, so the difference between their references does not
matter.
