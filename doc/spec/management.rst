Management
==========

The management CPU reaches the image through an Ethernet PHY on RGMII. It sends frames of one EtherType,
each carrying a frame sequence number and a batch of commands, and the image answers each of them. The
commands change the tables, read and write the registers and counters, inject errors, and erase, program
and read the configuration flash. An MDIO master and the PHY reset are driven through registers.

The endpoint (``rgmii_endpoint``) works in three clock domains. Its receive half (``management_receiver``)
checks each request, applies the acceptance rule and writes the commands into the command memory. Its core
half (``management_answer``) hands the commands to ``management_core``, collects one result for each, and
writes the answer and report frames. It reads a command from the command memory through two registers (the
block RAM's and one more in front of the command decode) and offers one at most every third core cycle,
well above the rate at which the update engine serves them. Its transmit half (``management_transmitter``) sends those frames and
answers a refused request at once.

RGMII endpoint
--------------

The endpoint runs at 1000 Mb/s only (125 MHz, data on both edges). The PHY is assumed to add the 2 ns clock
delays in both directions, so the image sends its transmit clock edge-aligned with the data and receives
data centred on the receive clock. RXD and RX_CTL each pass a DELAYG in ``SCLK_CENTERED`` mode on the way to
their IDDRX1F cells, and TXC, TXD and TX_CTL leave from ODDRX1F cells on one clock. The budgets of both
directions are in External timing.

Endpoint queues
---------------

=================  ================  ==========  ==========================================================
Queue              Domains           Entries     Contents
=================  ================  ==========  ==========================================================
command memory     receive, core     128         commands of accepted batches (block RAM)
batch queue        receive to core   16          one token for each accepted batch or repeat
refusal queue      receive to        16          refused requests with their outcome
                   transmit
batch records      core              16          batches taken and not yet released
result memory      core              512         results (block RAM)
report queue       core              16          aging deletes waiting for a report frame
answer queue       core to transmit  512 words   answer and report frames (block RAM, output register)
=================  ================  ==========  ==========================================================

A batch token carries the frame sequence, the command count and both addresses of the request. The core
half takes the tokens in order. It hands the commands of a batch to ``management_core`` one at a time, at
most one every two core cycles, and each only when the result memory has a slot for its result, so every
command handed over has room for its result. Results are stored in command order. When the last result of
a batch has arrived, the core half writes the answer into the answer queue. The results of the latest
batch stay in the result memory as the stored answer until a later batch is taken. The status of a result
is kept in 4 bits, which holds every status code of the Commands section.

The transmit half sends each answer, refusal and report whole, and takes a waiting refusal before a waiting
answer. The core half writes a result every four core cycles (53 ns), faster than the transmit half sends
one (eight bytes, 64 ns), so an answer that has started never runs dry while the core runs. If it does,
because a core reset stopped the writing, the frame ends with TX_ER and the receiver of the CPU drops it.

The answer queue is read through the output register of its block RAM, which keeps the block's
clock-to-out off the long route from the block to the transmitter beside the RGMII pins. A word therefore
reaches the transmitter two transmit cycles after the queue fetches it, and the queue fetches ahead so that
it still passes one word per cycle. An answer or report that finds the transmitter idle starts on the pins
exactly one transmit cycle (8 ns) later than in release 1.1, and every frame queued behind it moves with
it. A frame that waits behind another frame starts when that one ends, as before. The core's timing and
that of every other interface are unchanged.

Endpoint resources and timing
-----------------------------

Yosys (``read_slang``, ``synth_ecp5 -nowidelut``) maps the endpoint to the figures below, from the working
tree of 21 December 2026. The requirements estimate 4,000 LUTs and 6 block RAMs for the endpoint and the
register bus together. For the timing runs the IDDRX1F and ODDRX1F cells were deleted and their nets made
ports, because nextpnr-ecp5 packs no I/O cell out of context::

    yosys -p "read_slang <cells_bb.v> <endpoint files> --top rgmii_endpoint; hierarchy -top rgmii_endpoint;
              proc; delete rgmii_endpoint/t:IDDRX1F rgmii_endpoint/t:ODDRX1F;
              expose rgmii_endpoint/w:transmit_byte rgmii_endpoint/w:transmit_enable
                     rgmii_endpoint/w:transmit_error;
              setundef -undriven -expose rgmii_endpoint;
              synth_ecp5 -nowidelut -top rgmii_endpoint -json endpoint.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json endpoint.json \
        --pre-pack clocks.py --placer static --seed <n>

The pre-pack script sets 167 MHz on both RGMII clocks and 100 MHz on the core clock, a third above 125 and
75 MHz. Each clock is timed alone, so the crossings between them are not part of these figures.

==============================  ===========================================================================
Item                            Figure
==============================  ===========================================================================
LUT4 after synthesis            1,468, with 237 CCU2C carry cells
logic cells after placing       2,804 of 83,640
flip-flops                      2,252
LUT RAM (DPR16X4)               116 (batch, refusal and report queues, batch records)
DP16KD                          5 (command memory 3, result memory 1, answer queue 1)
receive clock, seeds 1, 2, 3    170.2, 171.6 and 176.9 MHz
transmit clock, seeds 1, 2, 3   184.0, 190.4 and 175.4 MHz
core clock, seeds 1, 2, 3       143.4, 147.5 and 144.1 MHz
==============================  ===========================================================================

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

A request carries 4 + 12 n bytes after the EtherType, padded to 46 when shorter, and a frame of any other
length is malformed.

======  =====  =======================================================================================
Offset  Bytes  Answer field
======  =====  =======================================================================================
0       2      expected frame sequence, the sequence answered plus one for outcomes 0, 1 and 5, and the
               expected sequence when the request was refused for the others
2       1      kind, 1 for an answer
3       1      outcome (Acceptance)
4       2      sequence of the frame answered
6       1      result count, equal to the command count for outcomes 0 and 1, otherwise 0
7       1      zero
8       8 n    results: status (1 byte), zero (3 bytes), data (4 bytes)
======  =====  =======================================================================================

An answer goes to the source address of the request, from the request's destination address. The image
has no MAC address of its own, so the CPU must send its requests to a unicast address.

Report frames (kind 2) carry the bindings and prefixes deleted by aging, each written as the delete command
that would have removed it. In place of the frame sequence they carry a 16-bit report number of their own, so
that the CPU can see a lost report.

======  =====  =======================================================================================
Offset  Bytes  Report field
======  =====  =======================================================================================
0       2      report number, 0 for the first report frame after a core reset
2       1      kind, 2 for a report
3       1      delete count, 1 to 16
4       12 n   delete commands, in the order of the aging deletes: a MAC delete (opcode 0x02, VLAN,
               MAC, three zero bytes) or a prefix delete (opcode 0x04, length, prefix, six zero bytes)
======  =====  =======================================================================================

A report frame goes to the source address of the latest request accepted since the core reset, from that
request's destination address. Until such a request has arrived, the core half takes no report, and the
update engine holds its aging deletes back. A report frame carries the deletes waiting when it starts, up
to 16. Every report frame that the core half starts is numbered, including one that a reset then discards,
so a lost report shows as a gap. Reports are not repeated.

Answers and reports are padded to 60 bytes before the FCS, and at least 12 idle cycles separate two frames.

Acceptance
----------

The receive half accepts a request only if it is well formed, its frame sequence equals the expected
sequence, and, when its command count arrives, the command memory has a free slot for every command and the
batch queue has room. The commands are written into free slots as they arrive. If the FCS and the length
are good, the batch is committed a few cycles after the end of the frame. In that one receive clock edge
the committed end of the command memory moves past the batch and its token enters the batch queue. The
expected sequence and ``FRAMES_ACCEPTED`` follow in the next edge, and a receive reset that comes between
clears them anyway. A request is therefore counted as accepted exactly when its batch is committed. Its
answer is sent when all of its results have arrived.

A repeat of the last accepted frame (one below the expected sequence) passes through the batch queue as a
token without commands. The core half answers it from the stored answer with outcome 1, after the answer
with outcome 0 if the batch has not finished yet, and none of its commands is applied a second time. Any
other request with a good FCS is refused, counted and answered at once with the expected sequence and the
reason. The CPU then resends from the expected sequence (go-back-N). Commands are therefore applied exactly
once and in the CPU's order, whether a frame is lost, refused for lack of room or answered twice (DR-2).

=======  ============  ======================================================  ===================
Outcome  Meaning       Request                                                 Counted in
=======  ============  ======================================================  ===================
0        accepted      expected sequence, room for the batch                   ``FRAMES_ACCEPTED``
1        repeat        one below the expected sequence after an accepted       ``FRAMES_REPEATED``
                       frame
2        out of order  any other sequence                                      ``FRAMES_ORDER``
3        no room       expected sequence or a repeat, but no room in the       ``FRAMES_ROOM``
                       command memory or the batch queue, or a core reset
                       under way
4        malformed     kind other than 0, count 0 or above 64, or a length     ``FRAMES_BAD``
                       that does not match the count
5        discarded     a repeat of a frame whose batch or stored answer a      ``FRAMES_REPEATED``
                       core reset discarded
none     no answer     bad FCS or a receive error                              ``FRAMES_BAD``
=======  ============  ======================================================  ===================

A malformed request is reported as such whatever its sequence. A refusal that finds the refusal queue full
is counted but not answered.

After a power-up or an RGMII receive reset the expected sequence is 0 and there is no last accepted frame.
Only the answer of the last accepted frame is kept. If the answer of an earlier frame is lost, the CPU
learns from the expected sequence that the frame was applied, but not its results, so a CPU that needs every
result keeps one frame outstanding while it waits for read data.

Room and queue depth
--------------------

Room is judged when the command count of a request arrives. The receive half sees the read pointer of the
command memory through a synchronizer a few cycles late, which can only understate the room. The batch
queue holds 16 tokens and the core half two more, so 18 batches can wait behind a stalled core, as the unit
testbench measures with single-command requests.

The command memory holds two full batches, so that a 64-command request is accepted while the previous
batch is still being handed over. At the rated one million commands a second in frames of 64, a frame
arrives every 4,800 core cycles. The update engine serves 64 prefix updates that all write in 64 x 72 =
4,608 cycles, so the backlog does not grow, and when the next count byte arrives the previous batch has
entered the engine's 64-entry FIFO or been executed. A memory of one batch (64 slots, as in the first
receiver) refuses the next frame while any command of the previous batch still waits in it, and the last
command of a batch of prefix updates can wait 4,782 cycles, only 18 fewer than the frame period. The unit
testbench sends 64-command frames every 64 us, and pairs of them back to back every 128 us, into a model
of the engine that holds 64 commands and serves one every 72 cycles, and none is refused.

Accepted commands that are not yet executed are held in the command memory (at most 128), in
``management_core`` (one) and in the engine FIFO (64). The last command of a batch therefore waits behind
at most 127 + 1 + 64 commands and the one being served, 193 in all, and then for its own bound of 251
cycles from the update engine chapter. Flash commands are local commands, executed by ``management_core``
like a register read and answered at once, and the update engine never sees them (Flash controller). A
flash operation that runs for seconds therefore holds no command back, and the bounds below are unchanged.

=========================  ===========  =========================  ==========
Commands in the queue      Each         Bound (core cycles)        Bound (us)
=========================  ===========  =========================  ==========
MAC updates                21           193 x 21 + 251 = 4,304     57.4
prefix updates that write  72           193 x 72 + 251 = 14,147    188.6
relocating inserts         82           193 x 82 + 251 = 16,077    214.4
prefix hit count reads     76           193 x 76 + 251 = 14,919    198.9
=========================  ===========  =========================  ==========

Hit count reads of kind 1 are served one at a time (update engine chapter), so a batch of 64 of them takes
64 x 76 = 4,864 cycles, a little more than the frame period. Frames of them sent back to back at the full
rate therefore build a backlog and are answered with no room now and then. They are not updates, so the rated
update rate is not affected.

These bounds replace the ones for a single batch in the queue bound of the update engine chapter (1,569
and 4,782 cycles), which counted only the 63 commands ahead in the same batch. The first receiver could
hold 64 + 17 + 64 = 145 commands, so those figures were too low for it as well.

With nothing ahead, the first command of a request is written into the engine FIFO at most 181 ns, under 14
core cycles, after the end of its frame, the first RXC rising edge at which RX_DV is low:

========================  ==============================================================================
Time                      Steps
========================  ==============================================================================
5 receive cycles (40 ns)  IDDRX1F cells and the receiver's input register, end of frame seen, acceptance
                          decided, commit edge (the token enters the batch queue)
8 ns                      batch queue write pointer to the core synchronizer (its bound, Clocks)
2 core cycles             first synchronizer stage, one core cycle more if its capture resolves to the
                          old value
8 core cycles             second stage, queue read register, token taken, batch allocated, two command
                          memory read registers, ``management_core`` command register, FIFO write
181 ns                    total, 40 + 8 + 10 x 13.3
========================  ==============================================================================

The figure is derived from the RTL and the cell models. A probe added for one run of the endpoint's unit
testbench on 08fc007, and not kept, saw the handshake into ``management_core``, a core cycle before the FIFO
write, 133 to 146 ns after the frame end on the 110 frames of both seeds that found the core half idle. A
simulation resolves no capture late and routes in zero time, so it shows neither of those two terms.

An idle engine (no plan, entry, scrub read or hash fill) takes the command out of the FIFO in the next cycle,
where the visibility bound starts, so an insert sent alone to an idle engine is visible at most 14 + 251 = 265
core cycles (3.53 us) after the end of its frame. A VLAN, trie or record scrub read under way adds its hold on
the FIFO (update engine chapter, Aging and scrubbing).

Resets and a stopped receive clock
----------------------------------

The receive half takes the RGMII receive reset through one more flop and is reset synchronously, and so
are the write ports of its batch and refusal queues. A reset that meets the end of a frame therefore either
commits and counts the batch or does neither. A frame cut by
the reset is lost without an answer, and the batches committed before it are executed and answered. The
expected sequence returns to 0 and the last accepted frame is forgotten, so a repeat of it is answered as
out of order.

A batch moves on at its commit without the receive clock. Its commands are in the memory before the commit,
and its token enters the batch queue in the commit edge, whose Gray pointer the core domain samples with
its own clock. A stopped PHY clock therefore strands no accepted batch. The core-domain copies of the
counters and of the expected sequence are updated only while the receive clock runs.

A core reset discards the tokens in the batch queue, the commands in the memory, the results, the stored
answer, the waiting reports and every frame that the core half has not finished writing into the answer
queue. A frame already written whole is still sent, and one that the reset cuts while it is written ends
with TX_ER. The core half then has the receive half move the committed end of the memory to the core's
read pointer, through a request and an acknowledgement that each cross on a synchronizer, and the receive
half answers requests with outcome 3 until the handshake is over. A request whose batch was committed
before the reset reached the receive domain is counted as accepted and then discarded, and the expected
sequence stays past it. A repeat of such a frame, or of any frame whose stored answer the reset cleared, is
answered with outcome 5 and no results. The CPU thus learns that the batch was not executed, and because
the core reset also cleared the tables, it reloads them before it goes on. If the receive clock is stopped
during a core reset, the handshake waits for it, and no batch is taken until it has finished.

A transmit reset discards the answer and refusal queues and cuts the frame on the wire. The stored answer
is held in the core half, so a repeat still gets it.

The unit testbench (``sim/unit/management``) moves each of these events across the end of a frame one
receive cycle at a time, from 4 cycles before the last byte to 8 after it (from 2 before for the stopped
clock).

=========================  ===============================================================================
Event                      Result at each offset
=========================  ===============================================================================
receive reset              The batch is executed and answered exactly when the receive domain counted it.
                           Kept from 6 cycles after the last byte on.
core reset                 Refused with outcome 3 up to 4 cycles after the last byte. Accepted, discarded
                           and reported as discarded to a repeat from 5 cycles on. Never executed.
receive clock stopped for  Executed and answered while the clock is stopped exactly when it was counted
20 us                      before the clock stopped, which is from 7 cycles after the last byte on.
                           Otherwise committed when the clock runs again.
=========================  ===============================================================================

Commands
--------

Commands are 12 bytes long, with the opcode in byte 0 and the operands after it. They are executed in the
order in which they were accepted. A table update takes effect at its write hole (updates chapter), and so
do writes of the default tag and the precedence, because they change what a lookup returns. Hash row writes
need no hole, because the MAC table is empty when they are allowed. A register read returns the value after
all earlier commands have taken effect.

======  =================  ==========================================================  ===================
Opcode  Command            Operands (bytes)                                            Data returned
======  =================  ==========================================================  ===================
0x01    MAC insert         VLAN (2, 0 to 4,095), MAC (6), tag (2), flags (1)           zero
0x02    MAC delete         VLAN (2, 0 to 4,095), MAC (6)                               zero
0x03    prefix insert      length (1, 0 to 32), prefix (4), tag (2)                    zero
0x04    prefix delete      length (1, 0 to 32), prefix (4)                             zero
0x05    port write         port (1, 0 to 47), valid (1, 0 or 1), tag (2)               zero
0x06    VLAN write         VLAN (2, 0 to 4,095), valid (1, 0 or 1), tag (2)            zero
0x07    register write     address (2), value (4)                                      zero
0x08    register read      address (2)                                                 the value
0x09    hit count read     kind (1, 0 MAC, 1 prefix), then the key as in 0x02 or 0x04  lane A in 31:16,
                                                                                       lane B in 15:0
0x0A    hit count write    as 0x09, followed by the value for both lanes (1)           zero
0x0B    page buffer write  offset (1, a multiple of 8), data (8, byte 2 at the         zero
                           offset)
0x0C    page buffer read   offset (1, a multiple of 4)                                 buffer bytes offset
                                                                                       to offset + 3, the
                                                                                       first in 31:24
0x0D    page program       address (3, a multiple of 256, below 0x800000)              zero
0x0E    block erase        address (3, a multiple of 0x10000, below 0x800000)          zero
0x0F    page read          address (3, a multiple of 256)                              zero
0x10    CRC                address (3), length (3, at least 1, address + length at     zero
                           most 0x1000000)
0x11    flash ID           none                                                        zero
======  =================  ==========================================================  ===================

A command from 0x01 to 0x0A with an operand outside its range in the table (a hit count kind other than 0 or 1,
for example) is refused with status 3 and changes nothing.

Opcodes 0x0B to 0x11 are the flash commands. Their operands are big-endian, bytes that no operand names are
ignored, and their outcomes and operations are given in Flash controller. A page read leaves its 256 bytes in
the page buffer, and a CRC or a flash ID leaves its result in ``FLASH_RESULT``.

Byte 11 of a MAC insert holds its flags. Bit 0 quarantines the binding (lookup chapter), and bits 7:1 are
reserved. A MAC insert with a reserved bit set is refused with status 3 and changes nothing. A MAC delete
ignores byte 11.

Errors are injected by a register write to ``ERROR_INJECT``. An insert of a key that is already held
replaces its tag and its flag and restarts its age, so the CPU sets or clears the flag of a binding by
inserting it again. A planned aging delete is cancelled if its binding was inserted or hit after the scrub
read that chose it (DR-21), or if its own planning read finds the binding quarantined (DR-Q1). A quarantined
binding is never aged.

======  =============================================================================================
Status  Meaning
======  =============================================================================================
0       done
1       not found (a delete or hit count of a key that is not held)
2       table full
3       refused (an unknown opcode or address, an operand out of range, a reserved flag bit of a MAC
        insert, a hash matrix write while the MAC table holds a binding, or a flash command that breaks a
        rule of Flash controller)
4       not applied, because a word read on the update's planning path was uncorrectable
5       busy, a flash operation runs (flash commands only)
======  =============================================================================================

A core reset discards the commands still queued and the answers not yet written (Resets and a stopped
receive clock). A core reset follows a power-up or a request of the CPU. The CPU then treats the frames not yet answered as lost and reloads the
tables, which the core reset has cleared. The expected frame sequence is kept, because it is held in the
RGMII receive domain.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read as zero and ignore writes. Counters wrap,
except ``CRC_ERRORS``, ``GAPS`` and ``RETRAINS``, which saturate. In the addresses, t is a table (0 VLAN, 1 MAC,
2 trie, 3 prefix records), s a side (0 for A, 1 for B), l a lane (0 to 12) and r a hash row (10 m + row for
matrix m of 0 to 2 and row 0 to 9, row i giving bit i of the bucket index). The reset values are those after a
power-up.

+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| Address      | Register        | Bits  | Field                                        | Reset    | Access |
+==============+=================+=======+==============================================+==========+========+
| 0x0000       | USERCODE        | 31:0  | usercode of the running image                | image    | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0004       | SCRATCH         | 31:0  | any value                                    | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0008       | DEFAULT_TAG     | 15:0  | tag for a lookup with no hit                 | 0x0000   | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x000C       | PRECEDENCE      | 11:0  | four 3-bit source codes, the first in 2:0, a | 0x2A3    | RW     |
|              |                 |       | code other than 1 to 4 ends the list         |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x000C       | PRECEDENCE      | 12    | keep a hidden quarantined binding's error in | 0        | RW     |
|              |                 |       | its list place                               |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0010       | AGING_PERIOD    | 15:0  | seconds without a hit before a binding is    | 300      | RW     |
|              |                 |       | deleted, 0 disables aging                    |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0010       | AGING_PERIOD    | 16    | prefix aging, 1 ages the prefixes by the     | 0        | RW     |
|              |                 |       | same period                                  |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0014       | TABLE_STATE     | 13:0  | MAC bindings held                            | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0014       | TABLE_STATE     | 26:16 | prefixes held                                | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0018       | TABLE_FULL      | 15:0  | MAC inserts answered with status 2           | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x001C       | QUARANTINE_STATE| 13:0  | quarantined MAC bindings held                | 0        | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 1:0   | table t                                      | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 14:8  | first bit to flip in the next write to table | 0        | RW     |
|              |                 |       | t                                            |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 22:16 | second bit to flip                           | 0        | RW     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0020       | ERROR_INJECT    | 23    | flip the second bit as well. If both         | 0        | RW     |
|              |                 |       | positions are equal, that bit is flipped     |          |        |
|              |                 |       | once                                         |          |        |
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
| 0x0140 + 64s | LINK_MARGIN     | 6:0   | FIRST, first tap of lane l's longest passing | 0        | RO     |
| + 4l         |                 |       | run                                          |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 13:7  | LAST, last tap of that run                   | 0        | RO     |
| + 4l         |                 |       |                                              |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 20:14 | TAP, the run's centre, where the DELAYF is   | 0        | RO     |
| + 4l         |                 |       | left                                         |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 22:21 | SHIFT, bit shift of lane l                   | 0        | RO     |
| + 4l         |                 |       |                                              |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 26:23 | DELAY, cycle delay of lane l                 | 0        | RO     |
| + 4l         |                 |       |                                              |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 27    | FAILED, the capture was made at a failed     | 0        | RO     |
| + 4l         |                 |       | sweep                                        |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 30:28 | COUNT, captures of side s since power-up,    | 0        | RO     |
| + 4l         |                 |       | modulo 8                                     |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0140 + 64s | LINK_MARGIN     | 31    | VALID, the capture was made since the side   | 0        | RO     |
| + 4l         |                 |       | last left its running state                  |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0200       | RESET_REQUEST   | 6:0   | a 1 resets the domain of that bit: rx_a,     | 0        | WO     |
|              |                 |       | rx_b, tx_a, tx_b, core, rgmii_rx, rgmii_tx   |          |        |
|              |                 |       | from bit 0                                   |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0204       | RESET_STATE     | 6:0   | domain in reset, same order                  | none     | RO     |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0204       | RESET_STATE     | 10:8  | left (8), right and RGMII (10) PLL locked    | none     | RO     |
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
| 0x0500       | FLASH_STATUS    | 0     | BUSY, a flash operation runs, the power-up   | 1        | RO     |
|              |                 |       | check included                               |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0500       | FLASH_STATUS    | 3:1   | OPERATION, the running or last finished      | 1        | RO     |
|              |                 |       | operation: 0 none, 1 power-up check, 2 page  |          |        |
|              |                 |       | program, 3 block erase, 4 page read, 5 CRC,  |          |        |
|              |                 |       | 6 flash ID                                   |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0500       | FLASH_STATUS    | 5:4   | ERROR of the last finished operation: 0      | 0        | RO     |
|              |                 |       | none, 1 protected, 2 no response, and 0      |          |        |
|              |                 |       | while BUSY is 1                              |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0500       | FLASH_STATUS    | 15:8  | COUNT, operations finished since power-up,   | 0        | RO     |
|              |                 |       | modulo 256, the power-up check not counted   |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0500       | FLASH_STATUS    | 31:16 | ADDRESS, bits 23:8 of the flash address of   | 0        | RO     |
|              |                 |       | the running or last finished operation       |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0504       | FLASH_RESULT    | 31:0  | CRC-32 of the last finished CRC, or the      | 0        | RO     |
|              |                 |       | bytes of the last finished flash ID          |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x0508       | FLASH_UNLOCK    | 0     | 1 after a write of 0x464C5348, 0 after a     | 0        | RW     |
|              |                 |       | write of any other value                     |          |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x1000 + 8r  | HASH_LOW        | 31:0  | bits 31:0 of hash row r                      | lookup   | RW     |
|              |                 |       |                                              | chapter  |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+
| 0x1004 + 8r  | HASH_HIGH       | 27:0  | bits 59:32 of hash row r                     | lookup   | RW     |
|              |                 |       |                                              | chapter  |        |
+--------------+-----------------+-------+----------------------------------------------+----------+--------+

The reset value of ``PRECEDENCE`` (0x000002A3) orders the sources MAC, IPv4, VLAN, port and leaves bit 12
clear, so a hidden quarantined binding gives the default tag with source 7 ahead of the list (lookup chapter,
Precedence and result). A CPU that writes only bits 11:0, as software for release 1.0 does, leaves bit 12
clear and keeps that rule (DR-Q3). ``QUARANTINE_STATE`` counts the bindings held with the flag set. The update
engine changes it at every MAC slot written in a write hole, by the new flag less the flag of the word
replaced, so inserts, re-inserts, deletes and aging deletes keep it exact (update engine chapter). Like
``TABLE_STATE``, a read returns the value after every earlier command took effect. The hash matrices can be
written only while ``TABLE_STATE`` shows no MAC binding. A write at any other time is refused, because a
new matrix would hide the bindings already placed with the old one (DR-7). A reset request resets the
domain for at least 16 core cycles. The answer to a frame that resets the core or an RGMII domain can be
lost.

A read of an address that is not in the table, a write of an RO register and a write of ``MDIO_COMMAND``
while an access runs are refused with status 3, and a read of ``RESET_REQUEST`` returns zero. ``RESET_STATE``
bit 4 always reads 0, because the register bus is in the core domain. The interface chapter gives the
outcome of every register command, the MDIO timing and the order of requests that meet.

Link margins
~~~~~~~~~~~~

``LINK_MARGIN`` shows the last capture of a side's margin words (receiver chapter, Link margins), lane
``l`` of side ``s`` at 0x0140 + 64s + 4l (0x0140 to 0x0170 for side A, 0x0180 to 0x01B0 for side B). The
other addresses from 0x0174 to 0x017C and from 0x01B4 to 0x01FC are not in the table, and a read of them is
refused with status 3. FAILED, COUNT and VALID read the same in all 13 words of a side.

The words cross from the receive SCLK to the core as one held bus per side, the mechanism of the link
counters, so a read never returns parts of two captures, and a capture reaches the registers within 160 ns.
VALID is one core-domain flop per side, reset only by ``core_power_reset``:

* It is cleared in every core cycle in which the side's ``RESET_REQUEST`` bit holds its request level or
  the side's clock manager holds the receive domain (a reset request, a lost clock or lost alignment).
* It is set when the crossing delivers a COUNT that differs from the COUNT it delivered before, in a cycle
  in which neither clear holds. The COUNT it compares with follows every delivery, including one in a
  cycle in which VALID is held clear.

VALID rises in the core cycle in which the words of a new capture arrive or in the next one, so a read in
that cycle can return the new words with VALID 0. Every hold keeps the receive SCLK running for at least
213 ns (16 core cycles in hold, four counter changes in wait) before the receive domain is released, which
is longer than a delivery takes. A capture made before the side left its running state therefore arrives
while VALID is held clear and never sets it afterwards.

==================================================  ========================================================
Read                                                Value returned
==================================================  ========================================================
after power-up, before the side's first capture     0 in every field
after a capture at ``aligned``                      that capture's words, FAILED 0, VALID 1, until the side
                                                    next leaves its running state
after a capture at a failed sweep                   that capture's runs and centres, SHIFT and DELAY 0,
                                                    FAILED 1, VALID 1, replaced with COUNT + 1 by every
                                                    further failed sweep
after a receive reset alone, in the first access    the last capture's words with its FAILED and COUNT and
after it ends and while the side trains             VALID 0, until the new training captures (all zero if
                                                    no capture was made since power-up)
the first capture after that receive reset          the new words with COUNT + 1 and VALID 1, at
                                                    ``aligned`` or at a failed sweep
after a core reset alone, and in the first access   unchanged, VALID as it was before the reset, because
after it ends                                       the receive domain keeps running and the crossing and
                                                    VALID are on ``core_power_reset``
==================================================  ========================================================

A ``LINK_MARGIN`` read takes its word in the cycle in which it is executed, one cycle earlier than the other
registers, through a register beside the register bus. The words of both sides sit beside their receivers at
the two edges of the die, and the multiplexer over them then has a whole cycle of its own. A read of VALID
behind a ``RESET_REQUEST`` write of that side in the same batch returns 0. The request level is high from
the second core cycle after the write is executed, and VALID reads 0 in that cycle. A register command is
executed two cycles after the one before it at the earliest, so no read behind the write sees the old VALID.

``USERCODE`` holds 0x45524D31 in the primary image and 0x45524D30 in the fallback, the same values that the
two bitstreams carry as their configuration usercode. The fabric cannot read the configuration usercode, so
each register bit is a LUT4 with a constant INIT of 0xFFFF or 0x0000. Synthesis and placement keep every
one of the 32 LUTs as a cell of its own, marked with the attribute ``ermine_usercode_bit`` and the bit
number. The routed design holds the primary's value, which is the ``USERCODE`` parameter of ``ermine_top``
and must equal ``PRIMARY_USERCODE`` in ``flow/settings.mk``. In simulation and lint the register reads the
parameter directly, because the LUTs are instantiated only when ``SYNTHESIS`` is defined.

The bitstream target packs the primary from the routed configuration. ``scripts/patch_usercode.py`` finds
the 32 cells in the routed design that nextpnr writes (``--write``) and rewrites their INIT words in a copy
of the routed configuration with the fallback's bits, and the fallback is packed from that copy. A LUT's
delay does not depend on its INIT, so both images are covered by the one timing run. A LUT on the bel
``X4/Y32/SLICED.K0``, for example, has its INIT in the word ``SLICED.K0.INIT`` of the tile ``R32C4:PLC2``.
The script fails when a bit has no cell or more than one, when two bits share a LUT, when a cell is not
placed on a LUT or drives nothing, or when its word is missing or does not hold the primary's bit.

The flash target unpacks both bitstreams with ``ecpunpack`` and checks that the 32 words hold the two
usercodes and that no other line differs between the two images. The unpacker leaves out a word that holds
its default, so a missing word is read as the default given in the Trellis database (0xFFFF for a LUT
INIT). The target fails unless the check rejects the primary offered as the fallback and the patch rejects
a routed design said to hold the fallback's usercode.

Flash controller
----------------

The flash controller (``flash_controller``, instance ``flash`` of ``ermine_top``) lets the CPU erase, program,
read back and check the primary image in the configuration flash while lookups and binding updates run at
full rate. It runs in the core domain beside the flash pins as an SPI master in mode 0, with one data bit
each way, most significant bit first. SCK is the core clock divided by two (37.5 MHz), made by a core flop
that toggles in every core cycle of a transfer and rests low, and it reaches the CCLK ball through
``USRMCLK``. CS# and D0 leave core flops and change with the falling SCK edge. D1 is taken by a core flop
one whole SCK period after the falling edge that launched it, at the next falling edge. CS# is raised only
on a byte boundary and stays high for at least 8 core cycles between two commands sent to the flash. The
budget at the pins is in External timing (Flash access).

Once ``core_power_reset`` ends, the controller drives D0, holds D2 (WP#) low and D3 (HOLD#) high, and takes
``USRMCLK`` out of its high-impedance state. It sends the flash only read (03h), write enable (06h), page
program (02h), 64 KB block erase (D8h), read status (05h) and read ID (9Fh). It never writes the flash's
status register, so the block protection that the board sets on the upper half stays as it is, and WP#
held low keeps it from being changed. A page buffer of 256 bytes in one block RAM holds the data of a
program or a page read. It reads as zeros after power-up and is kept through a core reset.

The flash commands (opcodes 0x0B to 0x11) are local commands of ``management_core``. Each is executed in
command order after every earlier command has its status, like a register read, and is answered at once.
A buffer write or read is carried out in that cycle, and a program, erase, page read, CRC or flash ID
starts an operation that the CPU follows in ``FLASH_STATUS``. The update engine never sees a flash command,
so an erase that takes seconds holds up no binding or register command, and the bounds of Room and queue
depth and the visibility bound of the update engine chapter are unchanged.

The controller writes the 8 bytes of a buffer write as two words, the second in the cycle after the
request, so it must not take a request in two consecutive cycles. ``management_core`` executes a local
command at most every second cycle, which keeps that rule.

Operations
~~~~~~~~~~

One operation runs at a time. ``PROGRAM_LIMIT`` (375,000 core cycles, 5 ms) and ``ERASE_LIMIT``
(225,000,000 core cycles, 3 s) bound the status polls. They are the flash's longest page program and 64 KB
erase (assumed, External timing) and parameters of ``flash_controller``, which the testbench sets through
the ``FLASH_PROGRAM_LIMIT`` and ``FLASH_ERASE_LIMIT`` parameters of ``ermine_top``.

==================  =======  ===============================================================================
Operation           Command  Sequence on the pins
==================  =======  ===============================================================================
power-up check (1)  none     05h repeated until write in progress (WIP, bit 0) reads clear, ERROR 2 when
                             ``ERASE_LIMIT`` cycles pass first
page program (2)    0x0D     06h, then 05h, which must show the write enable latch (WEL, bit 1) set or the
                             operation ends with ERROR 2. Then 02h, the address and the 256 buffer bytes,
                             then 05h polls. The first poll must show WIP set or the operation ends with
                             ERROR 1. The polls go on until WIP reads clear, and ERROR 2 ends them at
                             ``PROGRAM_LIMIT`` cycles
block erase (3)     0x0E     as page program, with D8h and the address, and ``ERASE_LIMIT`` as the bound
page read (4)       0x0F     03h and the address, then 256 bytes into the page buffer
CRC (5)             0x10     one 03h read of the length from the address, CRC-32 of the bytes into
                             ``FLASH_RESULT``
flash ID (6)        0x11     9Fh and three bytes, into ``FLASH_RESULT``
==================  =======  ===============================================================================

ERROR 1 (protected) means that the flash took the write enable but dropped the program or erase, as a flash
does for a block that its protection covers. ERROR 2 (no response) means that the write enable latch did
not set or that a poll reached its bound. A flash that does not answer, with D1 pulled high, reads all ones
and ends every program, erase and power-up check this way, the last after 3 s. An operation that ends with
an error is counted in COUNT like any other.

The bound of a program or erase counts from the core clock edge at which chip select rises at the end of the
02h or D8h command, and that of the power-up check from the end of ``core_power_reset``. Polls follow every 43
cycles, and each is judged 10 cycles after its chip select rises, where the operation ends or the next poll is
launched. The first poll that still reads WIP set and is judged more than ``PROGRAM_LIMIT`` (or
``ERASE_LIMIT``) + 10 cycles after the command's chip select rose, or more than ``ERASE_LIMIT`` cycles after
the power-up reset ended, ends the operation with ERROR 2.

The CRC is the CRC-32 of IEEE 802.3 over the bytes in flash order, the value that Python's ``zlib.crc32``
gives. A flash ID leaves 0x00 in bits 31:24 of ``FLASH_RESULT`` and the three ID bytes in the order sent
below it, the first (the manufacturer) in bits 23:16. ``FLASH_RESULT`` is written when a CRC or a flash ID
ends, no later than the cycle in which BUSY falls, and other operations leave it alone. ADDRESS holds bits
23:8 of the operand of a program, erase, page read or CRC, and 0 for a flash ID and the power-up check.

Answers
~~~~~~~

A flash command is judged in the order of the table, busy first. Only a page buffer read that is carried
out returns data. Every other answer carries 0 in its data field.

=======  ============================================================  =====================================
Status   Request                                                       Effect
=======  ============================================================  =====================================
5        any flash command while BUSY reads 1                          none, ``FLASH_UNLOCK`` is kept
3        a buffer write whose offset is not a multiple of 8, a buffer  ``FLASH_UNLOCK`` is cleared, and
         read whose offset is not a multiple of 4, a program or page   nothing else changes
         read address not a multiple of 256, an erase address not a
         multiple of 0x10000, a program or erase at or above
         0x800000 or while ``FLASH_UNLOCK`` reads 0, a CRC of length
         0 or with address + length above 0x1000000
0        any other                                                     the buffer access is carried out, or
                                                                       the operation starts with BUSY 1 from
                                                                       the next cycle
=======  ============================================================  =====================================

A write of 0x464C5348 to ``FLASH_UNLOCK`` sets it, and a write of any other value clears it. The write is a
register write and is never refused, even while an operation runs. The unlock then stays set across any
number of programs and erases until a refused flash command, a core reset or a power-up clears it. The
fallback image and the jump block, at and above 0x800000, are refused to every program and erase, whatever
the flash's own protection holds.

=============================  ==========================  ============================  ==================
Case                           Flash command answer        ``FLASH_STATUS``              ``FLASH_RESULT``,
                                                                                         ``FLASH_UNLOCK``
=============================  ==========================  ============================  ==================
while an operation runs        5 with data 0, nothing      BUSY 1, OPERATION and         both unchanged
                               changes                     ADDRESS of that operation,
                                                           ERROR 0, COUNT of the ones
                                                           before it
when an operation has ended    judged by the table above   BUSY 0, OPERATION and         result written by
                                                           ADDRESS kept, its ERROR,      a CRC or flash
                                                           COUNT + 1                     ID, unlock kept
after a refusal                judged by the table above   unchanged                     result unchanged,
                                                                                         unlock 0
during a core reset            not taken, the port is      the operation runs on and     unchanged
                               closed                      ends on the pins
after a core reset, from the   as before the reset, 5      as before the reset, and      result kept,
first command after it         while the operation runs    updated when it ends          unlock 0
after power-up                 5 until the power-up        0x00000003 (BUSY 1,           0, unlock 0
                               check ends                  OPERATION 1), then
                                                           0x00000002, or 0x00000022
                                                           when the poll reached its
                                                           bound
=============================  ==========================  ============================  ==================

The page buffer changes only by a buffer write or a page read. It keeps its bytes through a refusal, an
operation that ends with an error and a core reset. The order of flash commands, register reads and resets
that meet is given in the interface chapter (Requests that meet).

Flash layout
------------

The configuration flash (128 Mbit) holds the same design twice, as a primary and a fallback image told apart
by their usercode:

==========  ========================================================================================
Address     Contents
==========  ========================================================================================
0x000000    primary image, usercode 0x45524D31, rewritten in the field through the flash commands
0x800000    fallback image, usercode 0x45524D30, in the upper half, which the flash's block
            protection bits keep from being written and the image refuses to program or erase
0xFFFF00    jump block (the last 256 bytes), a jump command to 0x800000 with read opcode 03h
==========  ========================================================================================

At power-up the device loads the image at address 0. If that image fails its CRC check, the device follows
the jump command at the end of the flash and loads the fallback. The fallback is not rewritten in the
field, and a failed update of the primary still leaves a bootable image.

The plan placed the fallback at address 0 and the primary above it. The device would then load the
fallback at each power-up, because the fallback passes its check, and the primary would never run. The
layout was changed for that reason (DR-20).

Restart address
~~~~~~~~~~~~~~~

Each image names the image that a restart by PROGRAMN loads. ``ecpmulti`` writes that address into the boot
address word of the configuration (``BOOTADDR`` of tile ``EFB1_PICB1``, flash address bits 23 to 16) and
sets bit 20 (0x00100000) of control register 0. In its plain multiboot mode it gives each image the address
of the image placed after it, and the last image address 0. One run over both bitstreams would leave a
primary that names 0x800000, so a restart would load the fallback and a newly written primary would be
taken for a failed one. The flash target therefore runs ``ecpmulti`` once for each bitstream, with a copy
of the same bitstream at 0x800000, and keeps that second copy, which names address 0. A copy does not
depend on where it is placed. ``scripts/flash_jump.py`` places the primary's copy at 0 and the fallback's
at 0x800000, fills the rest with 0xFF and writes the jump block itself, because ``ecpmulti`` 1.4 aborts
when its golden mode is used without a further address.

That the device follows the named address on a restart is assumed from the tools and has not been checked
on a board. A board programmed with an earlier release holds a primary that names 0x800000, so its first
restart into a new primary needs a power cycle (interface chapter, Field update).

Field update file
~~~~~~~~~~~~~~~~~

The field update file ``build/image/update.bin`` is cut from the assembled flash image. It runs from
address 0, where ``ecpmulti`` places 256 bytes of 0xFF ahead of the primary, to the last byte of the
primary as placed. That byte is the last of the 0xFF padding bytes that follow the primary's DONE command
(5Eh) in its packed file, and every byte above it up to 0x800000 is 0xFF. The file therefore holds the
bytes that the factory writes below the fallback, and the tests of the flash controller write this file.
With the bitstreams of 3b9e119 the file holds 2,333,631 bytes (0x000000 to 0x239BBE), as the flash target's
assembly and check reported on them, and fills 36 blocks of 64 KB and 9,116 pages of 256 bytes, the last
holding 191 bytes.

Checks
~~~~~~

``scripts/check_flash.py`` fails the flash target unless the assembled file meets every row below:

==================  =========================================================================================
Item                Condition
==================  =========================================================================================
size                the file is exactly the flash size, and 0x800000 is a 64 KiB sector in the upper half
images              the primary's preamble at address 0 and the fallback's at 0x800000, each within 512 bytes
                    and carrying its usercode
configuration rate  control register 0 of each image equals the one that ``ecppack`` writes for the
                    configuration clock, bit 20 aside
restart address     the boot address word of each image is 0, read from its frames after their CRC-16 is
                    checked, with the frame layout taken from the Trellis database
jump block          a jump command in the last 256 bytes points to 0x800000
update file         the file equals the flash image from address 0 to the end of the primary
==================  =========================================================================================

The flash target first runs ``make flash-selftest``, which fails unless the checker rejects each of these
planted faults: the two bitstreams swapped, images held to the default configuration rate, both images
from one ``ecpmulti`` run as release 1.2 assembled them (the primary names 0x800000), and an update file
with one byte changed or one byte short.
