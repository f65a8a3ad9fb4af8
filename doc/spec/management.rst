Management
==========

The management CPU reaches the image through an Ethernet PHY on RGMII. It sends frames of one EtherType,
each carrying a frame sequence number and a batch of commands, and the image answers each of them. The
commands change the tables, read and write the registers and counters, and inject errors. An MDIO master
and the PHY reset are driven through registers.

Only the receive half of the endpoint is built (``management_receiver``). It finds request frames, checks
their FCS, length and frame sequence, applies the acceptance rule below and moves accepted batches into the
command FIFO, but it sends no answer. The image still returns each frame that it receives on RGMII
unchanged, holds MDC low and releases MDIO. Register writes other than ``DEFAULT_TAG``, ``PRECEDENCE``,
``HASH_LOW``, ``HASH_HIGH`` and ``ERROR_INJECT`` reach the update engine as a command that it refuses, and so
does every register read and hit count command. This chapter is the specification that the whole endpoint
will be built and tested against.

RGMII endpoint
--------------

The endpoint runs at 1000 Mb/s only (125 MHz, data on both edges). The PHY is assumed to add the 2 ns clock
delays in both directions, so the image sends its transmit clock edge-aligned with the data and samples the
receive data directly with the receive clock.

+------------------------------------+----------------------+--------------------------------+
| Item                               | Figure               | Status                         |
+====================================+======================+================================+
| PHY receive data valid before and  | 1.2 ns each          | assumed (PHY in internal-delay |
| after RXC                          |                      | mode)                          |
+------------------------------------+----------------------+--------------------------------+
| RXC to RXD skew on the board       | 0.1 ns               | assumed                        |
+------------------------------------+----------------------+--------------------------------+
| window at the image's pins         | 1.1 ns each side     | from the two lines above       |
+------------------------------------+----------------------+--------------------------------+
| RXC insertion delay from the PCLK  | not given by the     | from run, not yet measured     |
| pin to the IDDRX1F                 | device database      |                                |
+------------------------------------+----------------------+--------------------------------+
| input delay on RXD and RX_CTL      | set to match the     | from run, not yet measured     |
|                                    | insertion delay      |                                |
+------------------------------------+----------------------+--------------------------------+
| TXC to TXD and TX_CTL skew at the  | 0.5 ns at most       | required by the PHY (assumed), |
| image's pins                       |                      | from run, not yet measured     |
+------------------------------------+----------------------+--------------------------------+

The receive clock enters on B12 (PCLKT1_0) in bank 1. The insertion delay of its clock tree shifts the
sampling point later than the data, so the data path carries an input delay that moves the sampling point
back into the window (DR-14).

Frames
------

Management frames carry the EtherType 0x88B5. Frames of other EtherTypes are ignored, and frames with a bad
FCS are counted and dropped without an answer. Fields are big-endian, and offsets count from the first byte
after the EtherType.

======  =====  =======================================================================================
Offset  Bytes  Request field
======  =====  =======================================================================================
0       2      frame sequence
2       1      kind, 0 for a request
3       1      command count, 1 to 64
4       12 n   commands
======  =====  =======================================================================================

======  =====  =======================================================================================
Offset  Bytes  Answer field
======  =====  =======================================================================================
0       2      expected frame sequence (the next one the endpoint will accept)
2       1      kind, 1 for an answer
3       1      outcome: 0 accepted, 1 repeat, 2 out of order, 3 no room, 4 malformed
4       2      sequence of the frame answered
6       1      result count, equal to the command count for outcomes 0 and 1, otherwise 0
7       1      zero
8       8 n    results: status (1 byte), zero (3 bytes), data (4 bytes)
======  =====  =======================================================================================

An answer goes to the source address of the request, from the request's destination address. Report frames
(kind 2) carry the bindings deleted by aging, written as delete commands. In place of the frame sequence
they carry a 16-bit report number of their own, so that the CPU can see a lost report. Reports are not
repeated.

Acceptance
----------

The endpoint accepts a request only if its frame sequence equals the expected sequence and the command FIFO
has room for the whole batch when the frame starts. The commands are written into the FIFO as they arrive
and committed together at the end of the frame if its FCS and length are good. An accepted frame moves the
expected sequence on by one. Its answer is sent when all commands of the batch have finished, and the
endpoint keeps that answer.

A repeat of the last accepted frame (one below the expected sequence) gets the stored answer again, with
outcome 1, and none of its commands is applied a second time. A repeat that arrives before the batch has
finished is answered when it finishes. Any other frame with a good FCS is dropped, counted and answered at
once with the expected sequence and the reason. The CPU then resends from the expected sequence (go-back-N).
Commands are therefore applied exactly once and in the CPU's order, whether a frame is lost, dropped for
lack of room or answered twice (DR-2).

After a power-up or an RGMII receive reset the expected sequence is 0 and there is no last accepted frame.
Only the answer of the last accepted frame is kept. If the answer of an earlier frame is lost, the CPU
learns from the expected sequence that the frame was applied, but not its results, so a CPU that needs every
result keeps one frame outstanding while it waits for read data.

Commands
--------

Commands are 12 bytes long, with the opcode in byte 0 and the operands after it. They are executed in the
order in which they were accepted. A table update takes effect at its write hole (updates chapter), and so
do writes of the default tag and the precedence, because they change what a lookup returns. Hash row writes
need no hole, because the MAC table is empty when they are allowed. A register read returns the value after
all earlier commands have taken effect.

======  ===============  ==========================================================  ===================
Opcode  Command          Operands (bytes)                                            Data returned
======  ===============  ==========================================================  ===================
0x01    MAC insert       VLAN (2), MAC (6), tag (2)                                  none
0x02    MAC delete       VLAN (2), MAC (6)                                           none
0x03    prefix insert    length (1, 0 to 32), prefix (4), tag (2)                    none
0x04    prefix delete    length (1), prefix (4)                                      none
0x05    port write       port (1, 0 to 47), valid (1), tag (2)                       none
0x06    VLAN write       VLAN (2), valid (1), tag (2)                                none
0x07    register write   address (2), value (4)                                      none
0x08    register read    address (2)                                                 the value
0x09    hit count read   kind (1, 0 MAC, 1 prefix), then the key as in 0x02 or 0x04  lane A in 31:16,
                                                                                     lane B in 15:0
0x0A    hit count write  as 0x09, followed by the value for both lanes (1)           none
======  ===============  ==========================================================  ===================

Errors are injected by a register write to ``ERROR_INJECT``. An insert of a key that is already held
replaces its tag and restarts its age. A planned aging delete is cancelled if its binding was inserted or
hit after the scrub read that chose it (DR-21).

======  =============================================================================================
Status  Meaning
======  =============================================================================================
0       done
1       not found (a delete or hit count of a key that is not held)
2       table full
3       refused (an unknown opcode or address, an operand out of range, or a hash matrix write while the
        MAC table holds a binding)
4       not applied, because a word read on the update's planning path was uncorrectable
======  =============================================================================================

A core reset discards the commands still in the FIFO and the answers not yet sent. A core reset follows a
power-up or a request of the CPU. The CPU then treats the frames not yet answered as lost and reloads the
tables, which the core reset has cleared. The expected frame sequence is kept, because it is held in the
RGMII receive domain.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read as zero and ignore writes, and counters
wrap. In the addresses, t is a table (0 VLAN, 1 MAC, 2 trie, 3 prefix records), s a side (0 for A, 1 for
B) and r a hash row (10 m + row for matrix m of 0 to 2 and row 0 to 9, row i giving bit i of the bucket
index). The reset values are those after a power-up.

+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| Address      | Register        | Bits  | Field                                        | Reset    | Access |
+==============+=================+=======+==============================================+==========+========+
| 0x0004       | SCRATCH         | 31:0  | any value                                    | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0008       | DEFAULT_TAG     | 15:0  | tag for a lookup with no hit                 | 0x0000   | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x000C       | PRECEDENCE      | 11:0  | four 3-bit source codes, the first in 2:0, a | 0x2A3    | RW     |
|              |                 |       | code other than 1 to 4 ends the list         |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0010       | AGING_PERIOD    | 15:0  | seconds without a hit before a binding is    | 300      | RW     |
|              |                 |       | deleted, 0 disables aging                    |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0014       | TABLE_STATE     | 13:0  | MAC bindings held                            | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0014       | TABLE_STATE     | 26:16 | prefixes held                                | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0018       | TABLE_FULL      | 15:0  | MAC inserts answered with status 2           | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 1:0   | table t                                      | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 14:8  | first bit to flip in the next write to table | 0        | RW     |
|              |                 |       | t                                            |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 22:16 | second bit to flip                           | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 23    | flip the second bit as well                  | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 31    | armed, cleared when the flip has been made   | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0040 + 16t | ECC_COUNT       | 15:0  | corrected words read from table t            | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0040 + 16t | ECC_COUNT       | 31:16 | uncorrectable words read from table t        | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0044 + 16t | ECC_ADDRESS     | 15:0  | address of the last error in table t, in the | 0        | RO     |
|              |                 |       | format of the lookup chapter                 |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0044 + 16t | ECC_ADDRESS     | 31    | the last error was uncorrectable             | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 0     | ``aligned``                                  | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 1     | accepting descriptors                        | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 2     | ``peer_aligned``                             | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 3     | forwarded clock present                      | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 4     | result link sending its pattern              | 1        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0100 + 32s | LINK_STATE      | 5     | result link in a status period               | 1        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0104 + 32s | CRC_ERRORS      | 15:0  | descriptor slots with a bad CRC              | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0108 + 32s | GAPS            | 15:0  | gaps answered with error results             | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x010C + 32s | RETRAINS        | 7:0   | losses of the forwarded clock or of          | 0        | RO     |
|              |                 |       | alignment                                    |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0200       | RESET_REQUEST   | 6:0   | a 1 resets the domain of that bit: rx_a,     | 0        | WO     |
|              |                 |       | rx_b, tx_a, tx_b, core, rgmii_rx, rgmii_tx   |          |        |
|              |                 |       | from bit 0                                   |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0204       | RESET_STATE     | 6:0   | domain in reset, same order                  | none     | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0204       | RESET_STATE     | 10:8  | left, right and RGMII PLL locked             | none     | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0300       | MDIO_COMMAND    | 15:0  | data to write                                | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0300       | MDIO_COMMAND    | 20:16 | PHY register                                 | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0300       | MDIO_COMMAND    | 25:21 | PHY address                                  | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0300       | MDIO_COMMAND    | 26    | 1 for a read                                 | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0300       | MDIO_COMMAND    | 31    | busy, a write of 1 starts the access         | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0304       | MDIO_DATA       | 15:0  | data of the last read                        | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0308       | PHY_CONTROL     | 0     | 1 holds the PHY in reset                     | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0400       | FRAMES_ACCEPTED | 31:0  | requests accepted                            | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0404       | FRAMES_REPEATED | 31:0  | repeats answered from the stored answer      | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0408       | FRAMES_ORDER    | 31:0  | requests dropped as out of order             | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x040C       | FRAMES_ROOM     | 31:0  | requests dropped for lack of room            | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0410       | FRAMES_BAD      | 31:0  | frames with a bad FCS, length or command     | 0        | RO     |
|              |                 |       | count                                        |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x1000 + 8r  | HASH_LOW        | 31:0  | bits 31:0 of hash row r                      | lookup   | RW     |
|              |                 |       |                                              | chapter  |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x1004 + 8r  | HASH_HIGH       | 27:0  | bits 59:32 of hash row r                     | lookup   | RW     |
|              |                 |       |                                              | chapter  |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+

The reset value of ``PRECEDENCE`` orders the sources MAC, IPv4, VLAN, port. The hash matrices can be
written only while ``TABLE_STATE`` shows no MAC binding. A write at any other time is refused, because a
new matrix would hide the bindings already placed with the old one (DR-7). A reset request resets the
domain for at least 16 core cycles. The answer to a frame that resets the core or an RGMII domain can be
lost.

Flash layout
------------

The configuration flash (128 Mbit) holds the same design twice, as a primary and a fallback image told apart
by their usercode:

==========  ========================================================================================
Address     Contents
==========  ========================================================================================
0x000000    primary image, usercode 0x45524D31, rewritten in the field
0x800000    fallback image, usercode 0x45524D30, in the upper half, which the flash's block
            protection bits keep from being written
0xFFFF00    jump block (the last 256 bytes), a jump command to 0x800000 with read opcode 03h
==========  ========================================================================================

At power-up the device loads the image at address 0. If that image fails its CRC check, the device follows
the jump command at the end of the flash and loads the fallback. The fallback is not rewritten in the
field, and a failed update of the primary still leaves a bootable image.

The plan placed the fallback at address 0 and the primary above it. The device would then load the
fallback at each power-up, because the fallback passes its check, and the primary would never run. The
layout was changed for that reason (DR-20).

The Makefile's flash target places the two bitstreams with ``ecpmulti`` in its plain multiboot mode and
writes the jump block with ``scripts/flash_jump.py``, because ``ecpmulti`` 1.4 aborts when its golden
mode is used without a further address. ``scripts/check_flash.py`` then checks the assembled file: its
size, the primary's preamble and usercode at address 0, the fallback's at 0x800000 in the upper half, and
the jump command in the last 256 bytes pointing to the fallback. The target first assembles an image with
the two bitstreams swapped and fails if the checker accepts it.
