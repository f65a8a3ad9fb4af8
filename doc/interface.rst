Interface
=========

The image connects to the switch chip through two descriptor links and two result links, one of each on
either side of the device, to the management PHY through RGMII, and to the configuration flash through QSPI.
Side A is the left side of the device and side B the right side. The two sides are identical and independent.

Top-level ports
---------------

The pin and bank of every port are given in the pin plan (``doc/pins.rst``) and ``constraints/ermine.lpf``.
Differential ports are declared single-ended at the top level and take the true pin of their pair. The
flash clock is the configuration clock pin, which the image reaches through ``USRMCLK``. After configuration
the flash is driven by the image's flash controller (management chapter, Flash controller). The timing
budget of every interface is given in External timing (``doc/timing.rst``).

==========================  =========  =====  ==========  =============================================
Port                        Direction  Width  Standard    Use
==========================  =========  =====  ==========  =============================================
``osc_left``                in         1      LVCMOS33    25 MHz oscillator, upper-left PLL input
``osc_right``               in         1      LVCMOS33    25 MHz oscillator (same net), upper-right PLL input
``descriptor_a_clock``      in         1      LVDS        side A forwarded clock, 300 MHz
``descriptor_a_data``       in         13     LVDS        side A descriptor lanes, 600 Mb/s
``result_a_clock``          out        1      LVDS        side A result clock, 300 MHz
``result_a_data``           out        4      LVDS        side A result lanes, 600 Mb/s
``descriptor_b_clock``      in         1      LVDS        side B forwarded clock
``descriptor_b_data``       in         13     LVDS        side B descriptor lanes
``result_b_clock``          out        1      LVDS        side B result clock
``result_b_data``           out        4      LVDS        side B result lanes
``rgmii_rx_clock``          in         1      LVCMOS33    PHY receive clock, 125 MHz
``rgmii_rx_data``           in         4      LVCMOS33    receive data, both edges
``rgmii_rx_control``        in         1      LVCMOS33    RX_CTL
``rgmii_tx_clock``          out        1      LVCMOS33    transmit clock, 125 MHz
``rgmii_tx_data``           out        4      LVCMOS33    transmit data, both edges
``rgmii_tx_control``        out        1      LVCMOS33    TX_CTL
``mdio_clock``              out        1      LVCMOS33    MDC
``mdio_data``               inout      1      LVCMOS33    MDIO
``phy_reset_n``             out        1      LVCMOS33    PHY reset, active low
``flash_cs_n``              out        1      LVCMOS33    flash chip select, high while no flash command runs
``flash_data``              inout      4      LVCMOS33    D0 out, D1 in, D2 (WP#) low, D3 (HOLD#) high
==========================  =========  =====  ==========  =============================================

Link bit timing
---------------

Every lane of both link directions runs at 600 Mb/s beside a 300 MHz clock that toggles once per bit. The
switch chip sends the descriptor clock centred in the data eye at its own pins. The image sends the result
clock edge-aligned with the result data, so the switch chip's receiver must place its own sampling point.

The lanes of a descriptor link must arrive at the image's pins within 16 bit times (26.7 ns) of each other,
which the receiver's deskew takes up.

A lane carries a continuous stream of 9-bit lane words. A frame is 36 bits, four consecutive lane words,
and the frame boundary is the same on every lane of a link. A slot is made of the lane words sent at the
same time on all lanes of the link, so a descriptor slot is 13 x 9 = 117 bits and a result slot is
4 x 9 = 36 bits. Each frame carries four slots. A superframe is 16 frames (64 slots). Slot 0 of every
superframe is a sync slot, and no other slot is a sync slot.

Lane ``l`` carries slot bits ``9l+8`` down to ``9l``, sent most significant bit first. Lane 0 therefore
carries the slot's least significant bits and the last lane carries its type field.

Descriptor slot
---------------

==========  ======  ==============================================================
Bits        Width   Field
==========  ======  ==============================================================
116:115     2       type (00 idle, 01 descriptor, 10 sync, 11 reserved)
114:109     6       ingress port (0 to 47)
108:97      12      VLAN
96:49       48      source MAC
48:17       32      source IPv4
16:8        9       sequence
7:0         8       CRC-8
==========  ======  ==============================================================

An idle or sync slot carries the sequence of the next descriptor in bits 16:8, the switch chip's
result-receiver state in bit 114 (1 when its result receiver is aligned, called ``peer_aligned``), and zero
in bits 113:17. A reserved type is treated like a bad CRC.

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), starts from 0xFF, and is computed over bits 116
down to 8 in that order, with no final inversion. The result is placed in bits 7:0 with the x^7 term in
bit 7.

Result slot
-----------

==========  ======  ==============================================================
Bits        Width   Field
==========  ======  ==============================================================
35:34       2       type (00 idle, 01 result, 10 sync, 11 status)
33:25       9       sequence
24:9        16      tag
8:6         3       source, or state flags for idle, sync and status slots
5:0         6       CRC-6
==========  ======  ==============================================================

A result slot carries the sequence of the descriptor it answers, the group tag and the source that gave it.
An idle or sync slot carries the sequence of the next result in bits 33:25 and zero in bits 24:9. A status
slot carries a sequence ``s`` (below) and the default tag. In idle, sync and status slots, bit 8 is 1 when the
image's descriptor receiver on that side is aligned (called ``aligned``), bit 7 is 1 when the lookup core is
running, and bit 6 is zero.

The CRC-6 uses the polynomial x^6 + x + 1 (0x03), starts from 0x3F, and is computed over bits 35 down to 6
in that order, with no final inversion. The result is placed in bits 5:0 with the x^5 term in bit 5.

======  ==========  ===============================================================
Code    Source      Meaning
======  ==========  ===============================================================
0       default     no source hit, the default tag is returned
1       port        port table
2       VLAN        VLAN table
3       MAC         MAC and VLAN binding
4       IPv4        longest-prefix match
5       quarantine  MAC and VLAN binding with the quarantine flag set, ahead of
                    every other source whatever ``PRECEDENCE`` holds
6       reserved    returned only by the shell image's loopback lane
7       error       sequence lost on the descriptor link, an uncorrectable table word
                    with no other hit, or a hidden quarantined binding; the tag is
                    the default tag
======  ==========  ===============================================================

The rules that choose the source are given in the lookup chapter (Precedence and result).

The default tag is 0x0000 after a core reset.

Training pattern
----------------

A sender whose peer needs training sends the same 36-bit frame repeatedly on each data lane. The frame of
lane ``l`` (first bit first) is made of four lane words:

======  ====================================  ==========================================
Word    Bits                                  Purpose
======  ====================================  ==========================================
0       ``1 1111 1110``                       frame marker, the only run of eight ones
1       ``0 l3 l2 l1 l0 ~l3 ~l2 ~l1 ~l0``     lane number
2       ``0 a ~a 0 0 1 0 1 1``                ``a`` is the sender's receiver state
3       ``0 1 0 1 0 1 0 1 0``                 transitions for the delay sweep
======  ====================================  ==========================================

In the descriptor pattern ``a`` is ``peer_aligned``, and in the result pattern it is ``aligned``. A frame in
which every lane carries its own pattern is a training frame. It is not a slot and does not count as a bad
slot. The clock lane always carries the clock.

A receiver that is still framed on an earlier word boundary when the pattern starts reads only bad slots
from it. At each of the 36 bit positions, with ``a`` at either value in each frame, the lane words read
across the 4 result lanes fail their CRC-6 and those read across the 13 descriptor lanes fail their CRC-8,
and so does every slot read across the step from zeros into the pattern. ``scripts/check_pattern.py`` reads
this table and the RTL package and checks every such slot.

Training handshake
------------------

Each end sends its training pattern while its peer's receiver is not aligned, as reported by the peer in
training frames, idle slots and sync slots. Each end keeps the last state it received while its own receiver
is not aligned. After a power-up or a reset of its transmit logic an end assumes the peer is not aligned.
When the pattern stops, the next slot is a sync slot, which starts a superframe.

An end whose own receiver is not aligned cannot learn its peer's state, so when both receivers of a side lose
alignment together, each end could wait for good for the other's pattern. The image therefore also sends
its result pattern while its descriptor receiver is not aligned, once the results of the descriptors it had
accepted have been sent and status slots have followed them for 2.4 us (Result-link training). The switch chip's rules are those above, and its result
receiver must align on the result pattern within 20 us of the pattern's start.

The image's descriptor receiver reports ``aligned`` when every lane has been centred, framed and deskewed on
the pattern. Its expected sequence is then unknown. The first good sync slot after training sets the
superframe phase and loads the expected sequence, with no error results for the sequences before it. The
switch chip numbers its descriptors continuously and, after training, resumes with the first packet that it
has not given the default tag.

Sequence continuity
-------------------

A slot whose CRC fails produces nothing, because its type and sequence cannot be trusted. Every good
descriptor, idle or sync slot carries a sequence ``q`` (the descriptor's own, or the next one). With ``e`` the
expected sequence, the gap is ``n = (q - e) mod 512``.

* ``n = 0``: a descriptor is accepted and ``e`` becomes ``q + 1``. An idle or sync slot changes nothing.
* ``1 <= n <= 125``: the sequences ``e`` to ``q - 1`` are answered in order with error results (source 7,
  default tag) before anything later, then the slot is handled as for ``n = 0``.
* ``n > 125``: the link has lost alignment.

The result link follows the same rule in the other direction. The switch chip gives the default tag to the
packets whose results were lost, and after training or a status period it loads its expected result
sequence from the first good result slot.

Loss of alignment
-----------------

The descriptor receiver of a side has lost alignment when any of these occurs:

* the forwarded clock stops (the receive clock divided by 16 shows no change for 16 core cycles, 213 ns);
* no good sync slot arrives in slot 0 of two consecutive superframes;
* four slots of one superframe fail their CRC;
* a gap larger than 125 is seen.

The receiver is then reset and trained again, and reports ``aligned = 0`` until training ends. No table is
touched. The link must be accepting descriptors again within 100 us of the forwarded clock being present
again (the derivation is in the specification).

Results and status slots
------------------------

A descriptor is accepted when the receiver places it (or the error results of a gap) into its lane. Every
accepted descriptor gets at most one result slot, in sequence order, within 2 us of its arrival. It gets
exactly one unless its lookup is lost in a core reset, or its result is discarded by a transmit reset or
while the result link trains (both below).

A descriptor arrives when the last bit of its slot reaches the image's pins, and its result has left when
the last bit of the result slot has left them. The image keeps that time under 1.8 us, so a result also
reaches the switch chip before its safeguard below. The bound holds while the link carries at most the
rated load of the specification. The error
results of a gap leave together, and each delays the results behind it by one slot time (15 ns). The rules
of Loss of alignment allow at most six consecutive bad slots before the link counts as lost, so the added delay
stays under 100 ns. A larger gap follows only a full receive FIFO, which the rated load does not reach.

When a side stops accepting (lost alignment, or a core reset), the result link first sends every result of
the descriptors already accepted. It then sends status slots, with ``s`` equal to the sequence of the last
result it sent, until the side accepts a descriptor again. While the descriptor receiver is not aligned, the
result pattern takes the place of these status slots 2.4 us after the first of them (Result-link training). A status slot therefore promises that no result
after ``s`` will follow until the link leaves the status period. The last status slot leaves the image's pins
no later than 300 ns after the end of the first descriptor slot accepted after the period (the bound is
derived in the specification), and the idle and sync slots that follow carry that descriptor's sequence. Sync slots sent during a status
period carry ``s + 1``.
After a power-up the result link starts in a status period with ``s = 511``. After a reset of the transmit
domain alone, idle and sync slots carry sequence zero until the first result is sent if the side is
accepting, and otherwise the result link starts in a status period with ``s = 511`` as after a power-up.

During a core reset the lookups in the lane are lost. Their descriptors get no result, and the status slots
carry the last result actually sent, so the switch chip gives those packets the default tag as well.

The switch chip must:

* apply each result to the held packet of that sequence, and discard a result whose packet it no longer holds;
* after result-link training or a status period, load its expected result sequence from the first good
  result slot, and ignore the sequence of idle and sync slots until then;
* on a status slot with ``s``, give the default tag carried in it to every held packet that follows ``s``
  within 125 sequences and was sent at least 500 ns before the status slot arrived (this assumes at most
  200 ns for the switch chip's own serializer, deserializer and board traces in both directions together);
* give the default tag to every packet sent while the descriptor link is training, and to a held packet that
  has no result 1.9 us after it was sent.

The last rule is a safeguard. It acts on packets whose descriptor or result slot was lost to an error in
a way that no later slot reveals, on packets held while the result link itself is training, and on packets
sent within about 800 ns before the end of a status period (the 300 ns exit bound and the 500 ns age rule),
which no status slot covers and which the image does not accept.

Result-link training
--------------------

The image sends the result training pattern after a power-up, after a reset of that side's transmit domain,
whenever the switch chip reports ``peer_aligned = 0`` while the image's descriptor receiver is aligned, and
while the descriptor receiver is not aligned once the results of the descriptors it had accepted have been
sent and status slots have followed them for 2.4 us (40 frames). It stops when the descriptor receiver is
aligned and ``peer_aligned = 1`` is received. Results that become ready while the pattern is sent are
discarded, and the switch chip's safeguard gives their packets the default tag.

Registers
---------

The CPU reads and writes the registers with the register read (0x08) and register write (0x07) commands of
management frames. The map, the fields and the reset values are in the Registers section of the management
chapter. The register bus runs in the core domain and answers each command with one result, in the order the
commands were accepted.

========================================================  ======  ==============================================
Request                                                   Status  Data and effect
========================================================  ======  ==============================================
read of a register in the map                             0       its value
read of ``RESET_REQUEST``                                 0       zero
read of an address that is not in the map, or whose       3       zero
bits 1:0 are not zero
write of an RW or WO register                             0       the value is written
write of ``DEFAULT_TAG``, ``PRECEDENCE``,                 engine  carried out by the update engine, which
``ERROR_INJECT``, ``HASH_LOW`` or ``HASH_HIGH``                   gives the status
write of an RO register or of an address that is not in   3       nothing changes
the map
write of ``MDIO_COMMAND`` while its bit 31 reads 1        3       nothing changes
write of ``HASH_LOW`` or ``HASH_HIGH`` while a MAC        3       nothing changes (DR-7)
binding is held after the earlier commands
========================================================  ======  ==============================================

A read, or a write that the register bus carries out itself, is executed only after every earlier command
has its status, and the commands behind it wait. A read therefore returns the value after all earlier
commands have taken effect. After a write of ``DEFAULT_TAG`` or ``PRECEDENCE`` the next register command
also waits 73 core cycles from that write's status, the time its write hole takes to reach the lanes' merge
stage, so a read returns the value that lookups issued after the hole use. Values changed outside the
command stream (error counts, link state and counters, reset state, ``FRAMES_*``) are sampled when the read
is executed. The link counters cross from the receive domain as a held bus, and a read returns a value that
the counter held no more than 160 ns earlier. The link margin words of a side cross the same way, all 13 as
one value.

``AGING_PERIOD`` holds the aging period in bits 15:0 and, in bit 16, the switch for prefix aging, which is
off after a reset so that static prefixes stay until the CPU deletes them. With it on, the scrubber ages
prefixes by their hit counts as it ages MAC bindings and reports each as a prefix delete (update engine
chapter, Aging and scrubbing).

A core reset returns every register to its reset value, except the ones that reflect other domains
(``LINK_STATE``, ``CRC_ERRORS``, ``GAPS``, ``RETRAINS``, ``LINK_MARGIN``, ``RESET_STATE`` and ``FRAMES_*``)
and ``FLASH_STATUS`` and ``FLASH_RESULT``, which are on the power-up reset because a flash operation runs on
through a core reset. ``FLASH_UNLOCK`` is cleared.
``RESET_STATE`` bit 4 always reads 0, because the register bus itself is held in reset while the core is.

Loading quarantined bindings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A quarantined binding overrides a station's other sources only while it is in the MAC table. The CPU must
therefore keep these two rules, or a quarantined station gets its port, VLAN or prefix tag for as long as
its binding is missing, about 8 ms for a full reload (DR-Q4):

* After a core reset, which clears every table, the CPU loads its quarantined bindings (MAC insert with flags
  bit 0 set) before any port, VLAN or prefix entry.
* While a hash matrix change keeps the MAC table empty, the CPU writes an empty precedence list, such as
  ``PRECEDENCE`` = 0 (or 0x1000 to keep bit 12), before the first delete that empties the table, and writes
  the list back after the bindings are loaded again, so lookups in between get the default tag.

``QUARANTINE_STATE`` shows how many quarantined bindings are held, so the CPU can check a reload against its
own list before it writes the other tables.

Link margins at bring-up
~~~~~~~~~~~~~~~~~~~~~~~~

``LINK_MARGIN`` gives, for each lane of a descriptor link, the passing run that its last sweep found, the
tap it was left at and its deskew (management chapter, Link margins). On a first article the CPU reads the
13 words of a side once ``LINK_STATE`` shows ``aligned``. A run of ``LAST - FIRST + 2`` taps is the lane's
eye in DELAYF taps, and the eye rule needs 16, so a run only a few taps above that is a lane with little
margin.

* COUNT tells a new result from one already read. It changes with every capture and wraps after eight,
  which repeated failed sweeps reach in about 130 us (eight sweeps of 16.2 us), so the CPU compares it with
  its previous read only while the side stays aligned.
* VALID reads 0 from the moment the side leaves its running state (a reset request, a lost clock or lost
  alignment) until its next training captures. The words then still hold the earlier capture.
* VALID 1 with FAILED 1 means that training has not reached ``aligned`` and the last sweep failed the eye
  rule. A lane whose run is shorter than 16 taps (``LAST - FIRST`` below 14), or all zero, is the weak
  one. Such a side keeps retraining and the CPU can read the result of every failed sweep.

MDIO and PHY reset
------------------

The MDIO master sends IEEE 802.3 clause 22 frames: 32 preamble ones, start 01, opcode (10 read, 01 write),
PHY address, register address, turnaround and 16 data bits, most significant bit first. A write of
``MDIO_COMMAND`` with bit 31 set starts an access, and bit 31 reads 1 until the last bit has been sent. A
read's data is in ``MDIO_DATA`` once bit 31 reads 0 again.

=========================================  =================  =============================================
Item                                       Figure             Note
=========================================  =================  =============================================
MDC                                        2.34 MHz           core clock divided by 32, 213 ns high and
                                                              213 ns low; MDC stays low between accesses
access                                     64 MDC periods     27.3 us from the write of bit 31
MDIO set-up and hold at the MDC rising     213 ns each,       MDIO changes only with the falling edge of
edge, bits driven by the image             less pin skew      MDC; the pin skew is budgeted in External
                                                              timing
read data, PHY clock-to-output             300 ns at most     assumed (the clause 22 limit); sampled through
                                                              a two-flop synchronizer about 30 ns before
                                                              the rising edge at the pin, which leaves
                                                              87 ns of margin (External timing)
MDIO released                              between accesses   from the first turnaround bit of a read to its
                                                              end; a pull-up on the board is assumed
``phy_reset_n``                            low 10 ms after    then low while ``PHY_CONTROL`` bit 0 is 1
                                           power-up
=========================================  =================  =============================================

A read of a PHY address that no PHY answers returns 0xFFFF, the pulled-up line. A core reset clears
``PHY_CONTROL``, which releases the PHY once the 10 ms after power-up have passed, and stops an access at once
with MDC low and MDIO released. The PHY then sees a frame cut short, a write in it may not have been made, and
the CPU repeats the access.

Field update
------------

The CPU rewrites the primary image in the configuration flash with the flash commands (management chapter,
Flash controller) while the image tags packets and takes binding updates, and then restarts the device
through the board, because no pin of the image reaches PROGRAMN. ``USERCODE`` tells the CPU which image runs
(0x45524D31 the primary, 0x45524D30 the fallback). Both images of this release contain the flash
controller, so the primary can be written from either. The CPU writes the field update file of the release (management chapter, Field
update file) from address 0 and nothing else.

The CPU takes these steps:

#. Read ``USERCODE``, and read ``FLASH_STATUS`` until BUSY is 0, which ends the power-up check.
#. Write 0x464C5348 to ``FLASH_UNLOCK``.
#. For each 64 KB block that the file covers, from address 0 upwards, erase the block (0x0E) and poll
   ``FLASH_STATUS`` until BUSY is 0. Then write each page of the block in ascending order: one frame of 32
   buffer writes (0x0B) and a page program (0x0D), followed by polls until BUSY is 0. Bytes of the last page
   past the end of the file are written as 0xFF, the erased value.
#. After every operation, check that ERROR is 0, that COUNT has advanced by one and that ADDRESS is the
   operation's own. An operation that ends with ERROR 1 or 2 leaves its page or block in an unknown state,
   and that block is erased and written again or the update is abandoned. A status 5 answer means that an
   operation still runs, and the command is sent again once ``FLASH_STATUS`` shows BUSY 0. A status 3 answer
   means a wrong operand or an unlock that was not set, and it clears the unlock, so the key is written
   again before the corrected command. After a core reset or an unanswered frame, ``FLASH_STATUS`` shows
   which operations ended, and the key is written again, because the core reset cleared it.
#. Send a CRC (0x10) of address 0 and the file's length, poll until BUSY is 0, and compare ``FLASH_RESULT``
   with the CRC-32 of the file. On a mismatch, page reads (0x0F) and buffer reads (0x0C) find the pages that
   differ, and each block that holds one is erased and written again.
#. Write 0 to ``FLASH_UNLOCK``.
#. Restart the device through the board by the rules below. After DONE, ``USERCODE`` reads 0x45524D31 if the
   new primary runs. It reads 0x45524D30 if the device fell back, and the primary must then be written again.

A page can only be written after its block has been erased, because a program only clears bits. The
procedure programs each block right after its erase, so that page 0 is written one erase after the update
starts (below). The time of a whole update is derived in External timing (Flash access).

Board rules
~~~~~~~~~~~

A restart that meets a flash operation finds the flash answering nothing but its status register, and the
device then finds no image at address 0 and all ones at the jump block, so neither image loads (DR-F3). The
board must therefore keep these rules:

* The CPU pulses PROGRAMN only after a ``FLASH_STATUS`` read executed after its last flash command has
  returned BUSY 0.
* A CPU that has lost contact with the image waits at least the flash's longest erase, 3 s (assumed,
  External timing), after its last flash command was sent, and only then pulses PROGRAMN.
* DONE reaches the CPU. If DONE is not high 5.3 s after a PROGRAMN pulse, the longest boot that falls back
  (2.26 s, External timing, Configuration flash) plus the longest erase, the CPU pulses PROGRAMN again.

Boards built before this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A primary of an earlier release names 0x800000 as the image that a restart loads (management chapter,
Restart address). On a board built before this release, a PROGRAMN restart from that primary therefore loads
the fallback, whatever address 0 holds, and the first restart into a new primary must be a power cycle,
which always starts at address 0. From then on the running primary names address 0. The fallback of such a
board keeps its earlier image, which has no flash controller, so the primary cannot be written while that
fallback runs.

Power loss during an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A power loss from the start of the erase of block 0 until the program of page 0 has ended leaves no preamble
at address 0. At the next power-up the device is then assumed to find no preamble at 0 and to follow the jump
block to the fallback, which the update never writes. With the procedure above this window is one block
erase and one page program long, typically 0.4 s and at most 3.005 s (assumed, External timing). A power
loss at any later point before the last page has been written leaves the preamble at 0 and a primary that
fails its CRC check, and the device is assumed to boot the fallback as well. Neither case has been checked
on a board. The CPU then finds ``USERCODE`` at 0x45524D30 and repeats the update from the fallback.

Requests that meet
------------------

The outcome where two requests reach the same key, register or counter is given below. Where the order is
free, the CPU must not depend on it.

+------------------------------------+------------------------------------------------------------------------+
| Requests                           | Outcome                                                                |
+====================================+========================================================================+
| CPU insert and aging delete of one | A scrub read is taken only while no update is pending, and a MAC       |
| key                                | command is planned only after the aging delete that the scrub read     |
|                                    | raised has been decided. If the aging delete writes, the insert then   |
|                                    | finds the key absent and inserts it again, and the delete's report can |
|                                    | reach the CPU before or after the insert's answer. If a hit cancelled  |
|                                    | the aging delete, the insert replaces the tag in place and no report   |
|                                    | is sent. Either way the key is held with the inserted tag once the     |
|                                    | insert has its status.                                                 |
+------------------------------------+------------------------------------------------------------------------+
| CPU delete or hit count command    | The command waits for the aging delete's decision. If the aging delete |
| and aging delete of one key        | wrote, the command finds no binding and gets status 1.                 |
+------------------------------------+------------------------------------------------------------------------+
| CPU insert with the quarantine     | If the insert is planned before the aging delete, the aging delete's   |
| flag and aging delete of one key   | own planning read finds the flag set and cancels it, with no report,   |
|                                    | whatever the hit counts are (DR-Q1). If the aging delete writes first, |
|                                    | the insert finds the key absent and inserts it again quarantined.      |
|                                    | Either way the key is held quarantined once the insert has its status, |
|                                    | and ``QUARANTINE_STATE`` counts it once.                               |
+------------------------------------+------------------------------------------------------------------------+
| re-insert that sets or clears the  | Lookups issued before the write hole use the old tag and flag, and     |
| quarantine flag, and lookups       | lookups issued after it the new ones, within the visibility bound of   |
|                                    | a tag rewrite.                                                         |
+------------------------------------+------------------------------------------------------------------------+
| ``QUARANTINE_STATE`` read and MAC  | The read returns the count after every earlier command. A scrub        |
| updates                            | write-back or aging delete does not change it.                         |
+------------------------------------+------------------------------------------------------------------------+
| CPU insert, delete or hit count of | With prefix aging on (``AGING_PERIOD`` bit 16), a scrub read of the    |
| a prefix and its aging delete      | prefix's record holds every CPU command in the command FIFO until the  |
|                                    | read has returned and its aging delete has entered the engine, so the  |
|                                    | aging delete comes first. It is cancelled by a hit since the scrub     |
|                                    | read. If it writes, an insert behind it inserts the prefix again, and  |
|                                    | a delete or hit count gets status 1. The report can reach the CPU      |
|                                    | before or after the command's answer.                                  |
+------------------------------------+------------------------------------------------------------------------+
| prefix or VLAN update and a scrub  | A trie, record or VLAN write-back is decided from its scrub read and   |
| write-back of the same word        | comes before every command that reached the FIFO after that read, so a |
|                                    | later update overwrites it and no update is ever undone.               |
+------------------------------------+------------------------------------------------------------------------+
| register write executed by the     | The write takes effect in the cycle it is executed and needs no hole.  |
| register bus while a hole is in    | No register that a lookup reads is written this way, so the hole and   |
| the lanes                          | the lookups around it are not affected. A write of ``AGING_PERIOD``    |
|                                    | applies from the next scrub decision, its bit 16 included.             |
+------------------------------------+------------------------------------------------------------------------+
| ``DEFAULT_TAG`` or ``PRECEDENCE``  | Lookups issued before the write hole use the old value, and lookups    |
| write and lookups                  | issued after it use the new one (lane chapter).                        |
+------------------------------------+------------------------------------------------------------------------+
| hash row write while a MAC insert  | The hash row write is completed after every earlier command. It is     |
| or delete is in flight             | refused if a binding is held once they have been written, and accepted |
|                                    | if none is. A MAC command behind it is planned with the new row. An    |
|                                    | aging delete that empties the table is not ordered with the CPU's      |
|                                    | commands, so whether it comes before the hash row write is free, and   |
|                                    | a refused write may be accepted when it is sent again.                 |
+------------------------------------+------------------------------------------------------------------------+
| hash row write and lookups         | The table is empty, so every lookup misses the MAC source. A lookup    |
|                                    | hashed while the tables are refilled, in the 17 cycles after the       |
|                                    | write, reads the buckets of its own key with the old row in some key   |
|                                    | slices and the new row in the others, by the rule of the lookup        |
|                                    | chapter (Hash tables). Only a stale uncorrectable word in one of       |
|                                    | those buckets can give it source 7 and count an error (design review,  |
|                                    | DR-22).                                                                |
+------------------------------------+------------------------------------------------------------------------+
| ``ECC_COUNT`` write and a lookup   | The written value is kept, and the counts that lookups add in the      |
| that counts an error in the same   | write's cycle are lost. Counts in later cycles are added to it.        |
| table                              |                                                                        |
+------------------------------------+------------------------------------------------------------------------+
| ``ECC_COUNT`` or ``ECC_ADDRESS``   | The read returns the value in the cycle it is executed. Lookups still  |
| read while lookups run             | in the lanes may count later, so the order between the read and those  |
|                                    | lookups is free.                                                       |
+------------------------------------+------------------------------------------------------------------------+
| ``TABLE_FULL`` write and MAC       | Both are in command order. An insert before the write is counted       |
| inserts answered with status 2     | before it, and one after it adds to the written value.                 |
+------------------------------------+------------------------------------------------------------------------+
| hit count read while lookups hit   | The read returns the counts of the lookups issued before its planning  |
| the key                            | hole, as recorded by that hole.                                        |
+------------------------------------+------------------------------------------------------------------------+
| hit count write while lookups hit  | The counters are set at the write hole. Lookups issued after it count  |
| the key                            | on top of the written value, and those before it are overwritten.      |
+------------------------------------+------------------------------------------------------------------------+
| hit count read and scrub read of   | A scrub read clears the counters it reads, so a hit count read after   |
| one binding                        | it returns the hits since the scrub read. Scrub reads are not ordered  |
|                                    | with the CPU's commands, so which comes first is free.                 |
+------------------------------------+------------------------------------------------------------------------+
| ``MDIO_COMMAND`` write while an    | Refused with status 3. The access in progress is not changed.          |
| access runs                        |                                                                        |
+------------------------------------+------------------------------------------------------------------------+
| ``PHY_CONTROL`` write while an     | The access still runs to its end on the pins. A PHY put into reset     |
| access runs                        | does not answer, and a read then returns 0xFFFF.                       |
+------------------------------------+------------------------------------------------------------------------+
| ``RESET_REQUEST`` with an rx bit   | Every read behind the write returns VALID 0, with the fields, FAILED   |
| and ``LINK_MARGIN`` reads of that  | and COUNT of the last capture before the reset (management chapter,    |
| side behind it in one batch        | Link margins). The new training captures no earlier than about 17 us   |
|                                    | after the write, at a failed sweep, and reaches aligned after about 20 |
|                                    | us. A read after a capture returns COUNT + 1 with VALID 1 (DR-B3).     |
+------------------------------------+------------------------------------------------------------------------+
| ``RESET_REQUEST`` with the core    | The core reset is asserted 3 core cycles after the write is executed.  |
| bit and the commands behind it     | The write's answer can be lost, and the commands behind it are         |
|                                    | discarded with the batch.                                              |
+------------------------------------+------------------------------------------------------------------------+
| flash command while a flash        | Answered with status 5 and data 0. Nothing changes, ``FLASH_UNLOCK``   |
| operation runs                     | included, and buffer writes and reads are answered busy as well, so    |
|                                    | the page buffer never changes under a program or a page read.          |
+------------------------------------+------------------------------------------------------------------------+
| ``FLASH_STATUS`` read behind the   | BUSY is 1 from the cycle after the command is executed, and the read   |
| flash command that started an      | is executed later, so it never returns the state from before the       |
| operation, in one batch            | command. Directly behind the command it returns BUSY 1 with the new    |
|                                    | OPERATION and ADDRESS, because it is executed a few core cycles later  |
|                                    | and no operation ends in fewer than 50 core cycles (the shortest, a    |
|                                    | program whose write enable does not set, takes at least 56). If        |
|                                    | earlier commands between the two make the read wait until the          |
|                                    | operation has ended, it returns BUSY 0, COUNT one higher and that      |
|                                    | operation's ERROR.                                                     |
+------------------------------------+------------------------------------------------------------------------+
| ``FLASH_RESULT`` read and a CRC or | A read while the operation runs returns the earlier result. A read     |
| flash ID                           | executed after a ``FLASH_STATUS`` read that showed the operation ended |
|                                    | returns the new result.                                                |
+------------------------------------+------------------------------------------------------------------------+
| ``FLASH_UNLOCK`` write and a       | In command order. A program or erase behind the key is accepted. A     |
| program or erase in one batch      | refused flash command between them clears the unlock, and every        |
|                                    | program or erase after it is refused until the key is written again. A |
|                                    | busy answer leaves the unlock as it is.                                |
+------------------------------------+------------------------------------------------------------------------+
| binding and register commands      | They run in order at their own rate and none waits for the flash. Only |
| while a flash operation runs       | flash commands are answered busy.                                      |
+------------------------------------+------------------------------------------------------------------------+
| core reset during a flash          | The operation runs on to its end on the pins, and ``FLASH_STATUS`` and |
| operation                          | ``FLASH_RESULT`` take its outcome when it ends. ``FLASH_UNLOCK`` is    |
|                                    | cleared and the page buffer is kept. No flash command is taken while   |
|                                    | the core reset is asserted. A flash command executed before the reset  |
|                                    | has run even if its answer was lost, and one not yet executed never    |
|                                    | runs. After a core reset or a frame left unanswered, the CPU reads     |
|                                    | ``FLASH_STATUS`` and learns from BUSY, COUNT and ADDRESS which of its  |
|                                    | operations ended and whether one still runs (DR-F2). A flash command   |
|                                    | in the first cycle after the reset is taken, and answered with status  |
|                                    | 5 while the operation runs.                                            |
+------------------------------------+------------------------------------------------------------------------+
| restart through PROGRAMN during a  | Not allowed by the board rules (Field update). The flash answers only  |
| flash operation                    | its status register until the operation ends, and neither image loads. |
+------------------------------------+------------------------------------------------------------------------+

The unit testbench of the register bus (``sim/unit/registers``) checks the register commands against a
stand-in for the update engine and the lookup core: every read and write, reads behind table commands and
behind ``DEFAULT_TAG`` and ``PRECEDENCE`` writes, the refusals, MDIO against a PHY model with the clause 22
timing checks, and a core reset in mid-traffic with a command in the first cycle after it. It also checks
the ``ECC_COUNT`` row on the lookup core's own error log. The rows on aging, hash row writes and hit counts
follow from the update engine chapter and have no test of their own here. The ``LINK_MARGIN`` row is
checked by the top-level tests ``link_margin_reset`` and ``link_margin_weak_lane``, with the model's check
of every margin read. The flash rows are covered by the flash controller's unit testbench
(``sim/unit/flash``) against a flash model, and by the top-level flash tests through the RGMII pins under
full lookup load and binding churn, in which the model judges every flash answer and every ``FLASH_STATUS``
and ``FLASH_RESULT`` read.
