Resets
======

Every clock domain has its own reset. It is asserted asynchronously and released synchronously to its own
clock through a reset synchronizer. Logic in one domain can be reset while the others run. There are two
exceptions. The management receiver takes the RGMII receive reset through one more flop and resets
synchronously, so that a reset meeting the end of a frame either commits and counts the frame's batch or does
neither (management chapter, Resets and a stopped receive clock). The transmit domain of each side takes its
reset through two more flops on its SCLK, so that the frame on the result pins leaves whole (transmitter
chapter, Start-up).

=================  ==========================================================================================
Domain             Reset
=================  ==========================================================================================
core, power-up     ``core_power_reset``, asserted until the left PLL locks. It resets only what must run
                   whatever else is in reset: the reset control with its lock synchronizers, the receive clock
                   managers and their watchdogs, and the synchronizers, counter and margin crossings and
                   margin valid bits that bring each side's link state into the core, which must read true
                   while the tables are cleared. It also resets the flash controller with ``FLASH_STATUS``
                   and ``FLASH_RESULT``, because an operation on the flash pins outlives a core reset.
                   Through a reset synchronizer on each receive SCLK it also resets the receive counters
                   (CRC errors and gaps) and the link margin words, which no other reset clears.
core               ``core_reset``, for the lanes and all other core logic
receive A, B       ``receive_reset`` of the side's descriptor link
transmit A, B      the reset of the side's result link
RGMII receive      the reset of the RGMII receive logic
RGMII transmit     the reset of the RGMII transmit logic
=================  ==========================================================================================

Sources
-------

+------------------------+----------------------------+------------------------------------------------+
| Domain                 | Released on                | Sources                                        |
+========================+============================+================================================+
| receive (rx_a, rx_b)   | receive SCLK of the side   | power-up, the side's reset request, a stopped  |
|                        |                            | forwarded clock (held until the clock is back  |
|                        |                            | and restarted), lost alignment                 |
+------------------------+----------------------------+------------------------------------------------+
| transmit (tx_a, tx_b)  | transmit SCLK of the side  | power-up, until the side's PLL locks and its   |
|                        |                            | edge clock has been started (24 core cycles    |
|                        |                            | later), the side's reset request               |
+------------------------+----------------------------+------------------------------------------------+
| core                   | core clock                 | power-up (until the left PLL locks), the core  |
|                        |                            | reset request                                  |
+------------------------+----------------------------+------------------------------------------------+
| RGMII receive          | RGMII receive clock        | power-up, the RGMII receive reset request      |
+------------------------+----------------------------+------------------------------------------------+
| RGMII transmit         | RGMII transmit clock       | power-up (until the RGMII PLL locks), the      |
|                        |                            | RGMII transmit reset request                   |
+------------------------+----------------------------+------------------------------------------------+

A reset request is a core-domain level, one bit per domain in the order rx_a, rx_b, tx_a, tx_b, core,
rgmii_rx, rgmii_tx from bit 0 (``RESET_REQUEST`` in the register map). A request of any length holds the
domain in reset for at least 16 core cycles. A domain whose clock is absent stays in reset until the clock
runs, because its release is synchronous. After a power-up the PHY reset (``phy_reset_n``) is held low for
10 ms (750,000 core cycles). A stopped forwarded clock holds the receive domain in reset until the clock is
seen again and the edge clock has been restarted (Clocks).

What a reset does alone
-----------------------

+----------------+--------------------------------+----------------------------------------------------------+
| Reset alone    | Cleared                        | Effect at the ports and links                            |
+================+================================+==========================================================+
| receive        | receiver state: delay          | The receive FIFO's write port closes at once. The lane   |
|                | settings, framing, deskew,     | reads every entry written whole, then ends the stream,   |
|                | expected sequence, superframe  | and the result link sends those results followed by      |
|                | phase                          | status slots, after 2.4 us its pattern until the         |
|                |                                | receiver has retrained, then status slots again until    |
|                |                                | the side accepts. The receiver retrains and reports      |
|                |                                | aligned = 0. The crc, gap and retrain counters, the link |
|                |                                | margin words and the tables are kept, and the margin     |
|                |                                | words read with VALID 0 until the new training captures. |
+----------------+--------------------------------+----------------------------------------------------------+
| transmit       | framer, training state, status | The result FIFO's content is discarded and its write     |
|                | state (s = 511), next sequence | port stays closed until the handshake ends, so the lane  |
|                | 0, and the edge clocks, which  | discards the results it produces meanwhile. The result   |
|                | are restarted                  | link sends its pattern until peer_aligned = 1. The       |
|                |                                | descriptor link and the lookups go on. The frame already |
|                |                                | on the pins leaves whole, followed by zeros, before the  |
|                |                                | edge clocks stop (transmitter chapter, Start-up).        |
+----------------+--------------------------------+----------------------------------------------------------+
| core           | lanes, registers, update       | The receive FIFO's content is discarded and the          |
|                | engine, every table (cleared   | receivers stop accepting, but stay aligned. The result   |
|                | before the lanes run again,    | FIFO's write port closes, the result link sends the      |
|                | lane chapter)                  | results already written, then status slots with the core |
|                |                                | running flag at 0 until the side accepts again. Commands |
|                |                                | not yet executed and answers not yet written whole are   |
|                |                                | discarded, and a repeat of a discarded batch is answered |
|                |                                | with outcome 5. The link margin words and their VALID    |
|                |                                | bits are kept. A flash operation runs on to its end on   |
|                |                                | the pins, ``FLASH_STATUS``, ``FLASH_RESULT`` and the     |
|                |                                | page buffer are kept, and ``FLASH_UNLOCK`` is cleared.   |
+----------------+--------------------------------+----------------------------------------------------------+
| RGMII receive  | frame receiver, expected frame | A frame being received is lost. Every batch committed    |
|                | sequence (0), last accepted    | before the reset is executed and answered, because the   |
|                | frame, the ``FRAMES_*``        | core reads the command memory on its own clock.          |
|                | counters                       |                                                          |
+----------------+--------------------------------+----------------------------------------------------------+
| RGMII transmit | frame transmitter              | The answer FIFO's content is discarded. The CPU resends  |
|                |                                | the frames whose answers it misses, and a repeat of the  |
|                |                                | last accepted frame is answered from the stored answer,  |
|                |                                | which is held in the core domain.                        |
+----------------+--------------------------------+----------------------------------------------------------+

A receive or transmit reset leaves the tables alone. A core reset clears all tables, because the update
engine's free lists and hazard state do not survive it, and the CPU loads the tables again.

The flash controller is the one unit of the core domain that a core reset leaves running. A page program
cut by chip select would leave a page half written with no record of it, and an erase cannot be stopped
once the flash has taken it (DR-F2). The controller, ``FLASH_STATUS`` and ``FLASH_RESULT`` are therefore on
``core_power_reset``, and the controller's command port is closed while ``core_reset`` is asserted, so it
takes no command from the management core while that is in reset. ``FLASH_UNLOCK`` sits in the controller
and is cleared by both resets. After ``core_power_reset`` ends, the controller drives the flash pins and
polls the flash's status until write in progress reads clear, for at most 3 s, before it reports idle
(management chapter, Flash controller). The page buffer is a block RAM and is not reset. It reads as zeros
after configuration.

``core_power_reset`` resets 1,228 flops, most of them the core copies of the link margin words at both edges
of the die and the flash controller. Its 1,224 users on the core clock take it from a global line:
``flow/pre_pack.py`` puts a DCCA in front of them before packing, and nextpnr routes the DCCA's output on
global 7, the last of the eight global lines that reach logic inputs. On fabric routing this one net took
most of router1's longest searches (``runs/route-time``). nextpnr times the global line like any other
route, 3.25 to 3.61 ns from the DCCA to the reset pins over seeds 1, 7, 19 and 42 of dfc62ee, well within
the core period. The other users,
the counter reset synchronizers of both sides on their receive clocks and one logic input, keep the fabric
net, so their crossing delays stay in the crossing list. The pre-pack script fails if the net resets fewer than 500
core flops. Every global line that reaches logic inputs is then in use, so a later clock that drives logic
inputs needs this one.

Crossing FIFO resets
--------------------

A crossing FIFO is never reset from one side. Each side's reset starts a handshake with the other side, and
both pointers are cleared together at its end (DR-4).

* Writer reset. The write port closes at once. The write pointer is held in Gray code and is not reset, so
  it cannot tear. The reader closes its own port, reads each entry that was written whole (it waits 8
  read cycles for the last pointer step to arrive before it judges the FIFO empty), reports the drain with
  a one-cycle ``writer_drained`` pulse, and requests the clear.
* Reader reset. The content is discarded, the reader requests the clear, and the write port stays closed.
* Clear. When the writer is out of reset it clears its pointer and acknowledges. The reader clears its own
  pointer, waits for the acknowledgement to fall, and opens both ports.

A FIFO therefore never shows a phantom or stale entry, whichever side is reset and whenever.

Ports during and after reset
----------------------------

No port accepts a transfer while the logic behind it is in reset. A crossing FIFO's write port is open only
when its reader is out of reset and no handshake is running, and its read port only when its writer is out
of reset. The flash controller's command port is closed while the core reset or its own power-up reset is
asserted, and a flash command offered in the first cycle after the core reset ends is taken, answered busy
if an operation still runs. A lane that finds the result FIFO closed discards its result, because a fixed-latency pipeline
cannot stall.

Every control output has a defined value from the assertion of its domain's reset, and the result links
send their pattern or status slots from the first frame after a reset. A transfer offered in the first
cycle after a port opens is accepted. The top-level testbench resets each domain alone in mid-traffic
(tests ``reset_rx_a`` to ``reset_rgmii_tx``), the crossing FIFO testbench offers a write and a read in the
first cycle after each port opens, and a four-state Icarus run of the top checks that no output is unknown
after reset. The top-level flash tests reset the core in each phase of a page program and of a block
erase and offer a flash command in the first cycle after the reset ends.
