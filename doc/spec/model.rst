Reference model
===============

The Python model in ``model/ermine_model`` replays a testbench log and predicts, from the specification
alone, every result slot, every command status and result, every answer and report frame on the RGMII
transmit pins, every register read, and every hit count and aging decision. The lookup chapter gives its
lookup and update rules. This chapter gives the rest: the management endpoint, the registers, the hit
counters and the aging checks, and the log lines that carry them. The lines of the lookup chapter
(``lookup``, ``gap``, ``hole``, ``command``, ``status``, ``result`` and ``counters``) keep their meaning.

A log that ``ermine_model.check`` cannot use (exit code 2 in the lookup chapter) is one with an unknown line
or flag, a field it cannot parse, a record that names no lookup near the replay, a command line with no
accepted command waiting, or no lookup, result or frame at all. A command logged with a write hole, or
without the planning record of a hit count read, where the model disagrees is a mismatch.

Log lines
---------

A record is the last sequence issued on lanes A and B since the last core reset, ``-`` for a lane that has
issued nothing. Records are taken in the issue cycle of the hole that the line names. Values are hexadecimal
except codes, counts and gaps. The rule of the lookup chapter that fewer than 512 lookups of a lane are logged
between two lines with records applies to every line below that carries one.

================================================  =================================================================
Line                                              Event
================================================  =================================================================
``status`` code, holes, write hole, data          as in the lookup chapter, with the command's 32-bit result data
                                                  (register read value, hit counts) as a fourth field
``plan`` record, command                          a hit count read, with the record of its planning hole, in place
                                                  of its ``command`` line
``receive`` bytes, flag                           a frame on the receive pins, preamble to FCS, at its end, with
                                                  ``error`` when RX_ER was asserted in it
``transmit`` gap, bytes                           a frame on the transmit pins, preamble to FCS, at its end, with
                                                  the idle byte times since the previous frame (``-`` for the
                                                  first)
``quiet``                                         every lookup logged so far has left the lane, and lookups are
                                                  stopped
``scrub`` record, table, address, ECC, counts     a scrub read, with its slot in the ``ECC_ADDRESS`` format, the
                                                  word's status (0 clean, 1 corrected, 2 uncorrectable) and the
                                                  two lanes' counts that it read and cleared
``aging`` record, VLAN, MAC, write                an aging delete decided at its planning hole, 1 if it writes
``hole`` record, ``aging_delete`` VLAN MAC        its write hole, with no ``status`` line
``write_back`` table, address, write              a scrub write-back decided, 1 if it writes
``hole`` record, ``write_back`` table address     its write hole, with no ``status`` line
``reset`` domain                                  a reset of one domain of ``RESET_REQUEST``, when it is asserted
``link`` side, ``crc`` or ``retrain``             a bad descriptor slot or a loss of alignment caused by the
                                                  testbench
``link`` side, ``up``                             the side accepts descriptors and sends results again
``link`` side, ``state``, value                   the ``LINK_STATE`` value expected from then on
``fill`` cycle, record                            cycle 1 to 17 of the fill after a hash row write, with the record
                                                  of the lookups whose cycle 1 falls in it or earlier
================================================  =================================================================

Each CPU command has one ``hole``, ``command`` or ``plan`` line followed by its ``status``, in command order.
A command that the update engine answers is logged at the engine's status. A command that
``management_core`` answers itself (a register read, a write of a register the engine does not hold, a refused
command) is logged at its result with zero holes. The command names of the lookup chapter are joined by
``register_write`` address value, ``register_read`` address, ``hit_read`` kind and key, ``hit_write`` kind, key
and value, and ``raw`` with the 12 command bytes as sent. The key of a hit count command is VLAN and MAC for
kind 0 and length and prefix for kind 1. A ``mac_insert`` of a quarantined binding carries 1 as a fourth
field after the tag, and one without the field, or with 0, is unflagged, so logs written before the
quarantine change still parse. Once a log holds a ``receive`` line, the model takes each command
from the accepted frames and checks that the logged name agrees with it.

Hash row fills
--------------

A hash row write that is done is followed by its 17 ``fill`` lines, in cycle order, after its own ``command``
line. The testbench takes each record in its cycle and writes the lines once the fill and the write's line
are both logged, so other lines may come between the write and its fill lines. The model keeps the old and
the new matrix. A lookup not yet resolved at the write's line reads the old matrix until a ``fill`` line
names it. The lookups that line ``j`` names, and no earlier line, have their cycle 1 in cycle ``j``, and
each of them reads every slice of the written half whose key value is below ``j - 2`` with the new row and
every other slice with the old one (lookup chapter, Hash tables). Because the hash is linear, the model
splits the key in two, hashes one part with each matrix and adds the buckets. Lookups after the last line
read the new matrix. A log with a ``fill`` line out of order or without a write, a line with a record or
another hash row write before the 17 lines, or a write whose lines are missing at the end cannot be used.
Commands plan with the new matrix from the write's line on, which is exact because the update engine holds
them until the fill has ended.

Management endpoint
-------------------

The model decides the outcome of every request from its bytes, by the acceptance rules of the management
chapter. A frame of another EtherType is ignored, and a frame with a bad FCS or a receive error is counted in
``FRAMES_BAD`` without an answer. A malformed request is one whose kind is not 0, whose count is not 1 to 64,
or whose payload is shorter than 4 + 12 n bytes, or longer than that and above the 46-byte minimum.

Room depends on the queues' timing, which the model does not follow. A request that the model would accept
or answer as a repeat is taken as refused for room when a later answer with outcome 3 names its sequence.
Such a refusal while every accepted command already has its status is a mismatch, unless a core reset came
after the last accepted request.

The model builds each answer byte for byte, with the addresses, fields, padding and FCS of the management
chapter. An answer of an accepted batch is due when every command has its status, and the answers of
repeats follow it. Answers of accepted frames and repeats must leave in the order the requests were taken,
and a refusal may pass them. Every transmitted answer must equal a due answer, and every due answer must be
seen before the log ends. Every transmitted frame must have a good FCS, at least 64 bytes and a gap of at
least 12 bytes before it. A frame ended with TX_ER is logged with the flag ``error`` and is accepted only
while a reset may have cut an answer or report.

A report frame must carry the next aging deletes in the order of their write holes, at most 16, with the
next report number. It must be addressed as the management chapter requires, to one of the requests accepted
since the core reset.

Commands and registers
----------------------

The command bytes are decoded as in the management chapter. Bytes after the last operand are ignored, except
byte 11 of a MAC insert, which holds the flags. A command is refused (status 3, no hole) for an unknown
opcode, a port above 47, a VLAN above 4095, a valid byte above 1, a prefix length above 32, a hit count kind
above 1 or a MAC insert with any of flags bits 7:1 set. A register write is refused at an unknown
or unaligned address and at a read-only register, and a read is refused at an unknown or unaligned address.
A read of ``RESET_REQUEST`` returns 0. ``USERCODE`` (0x0000) reads 0x45524D31, the primary image.

Writes of ``DEFAULT_TAG`` and ``PRECEDENCE`` take a hole, and writes of ``ERROR_INJECT`` and the hash rows go
through the update engine with no hole. A write of ``ERROR_INJECT`` stores the listed fields and arms a flip
only when bit 31 is set, so a write with bit 31 clear also drops a request not yet used. The next table word
written after arming takes the flip, whether a CPU update, an aging delete or a write-back wrote it, and bit
31 then reads 0. Two equal bit positions flip one bit. ``TABLE_FULL`` counts MAC inserts answered with status
2. A write of ``MDIO_COMMAND`` while an access runs may be refused. ``PRECEDENCE`` holds 13 bits, and
``QUARANTINE_STATE`` (0x001C) counts the quarantined bindings by the rule of the update engine chapter and is
read-only.

Most registers read exactly the value that the earlier commands leave, ``QUARANTINE_STATE`` among them. The
others are bounded:

=====================================  ======================================================================
Register                               Value accepted
=====================================  ======================================================================
``FRAMES_*``                           between the count before the request that carries the read and the
                                       count at the read
``ECC_COUNT``                          exact after a ``quiet`` line with no lookup after it, otherwise between
                                       the count at the last quiet point and the count with every pending
                                       lookup counting its most words
``ECC_ADDRESS``                        the address and flag of a word that a lookup counted
``CRC_ERRORS``, ``GAPS``,              the first read of a log sets the base, and later reads add the
``RETRAINS``                           ``link`` events (``GAPS`` counts runs of ``gap`` lines) in the same
                                       window as ``FRAMES_*``
``LINK_STATE``                         the last ``link`` state line, and a read with none is a mismatch
``RESET_STATE``                        0x700, except the bits of domains reset since the last quiet point
``MDIO_COMMAND``, ``MDIO_DATA``        bit 31 of ``MDIO_COMMAND`` once an access has started, and the data
                                       bits of ``MDIO_DATA``, are left to the testbench
=====================================  ======================================================================

Hit counts and aging
--------------------

The model keeps the counts of each binding and lane rather than of each slot, because the tracker makes the
counts follow each binding. A lookup whose MAC compare hits a slot adds one whatever the precedence, and a
lookup with a valid prefix record adds one to that prefix. A count saturates at 255. An insert that writes a
binding, a tag rewrite included, sets both lanes to 1, as in the lookup chapter. A delete removes the
binding's counts, a hit count write sets both lanes to its byte and a scrub read clears them. Each count is
kept as a base with the position where it was written and the positions of the later hits, so it can be taken
at a record that lies behind lookups already replayed. Order is issue order throughout.

A scrub read is checked against the word that the model holds in that slot and against its counts at the
scrub record. An uncorrectable word no longer shows its key, so the model keeps the data of the last write
to every MAC slot and expects the counts of that binding, which no lookup can hit while the word is
uncorrectable, and clears them. When that key has since been placed in another slot the counts cannot be
told apart, and the read is counted as not compared in the replay's summary. It must raise an aging delete when the word is a readable valid binding with its quarantine
flag clear, both counts are zero and ``AGING_PERIOD`` is not 0, and otherwise a write-back when the word was
corrected. The aging delete must write unless the binding is absent, quarantined or has a nonzero count at its
own planning hole. The write-back must write
when the word still reads as corrected after every earlier update, which is what its own planning hole
reads. A scrub read while a raised decision is still due, a decision that no scrub read raised and a
decided write with no write hole are mismatches.

The model follows the command table of the management chapter for hit count commands of kind 1 and counts
the hits of each prefix as it does for a MAC binding, at the record of the read's planning hole.

Quarantine
----------

The quarantine rules of the lookup, management and update engine chapters are carried by these names:

=======================================  ==========================================================================
Name                                     Meaning
=======================================  ==========================================================================
``MacInsert.quarantine``                 the flag of a MAC insert, ``False`` when not given
``words.mac_data``                       a MAC slot's data, with all five copies equal to its keyword argument
                                         ``quarantine`` (default ``False``)
``words.mac_flag(data)``                 bit 77 of a corrected word
``words.flag_votes(word)``,              the copies set in a raw word, and whether they are at least
``words.hidden_flag(word)``              ``FLAG_VOTE`` (3) of ``FLAG_COPIES`` (5)
``core.PRECEDENCE_KEEP``                 ``PRECEDENCE`` bit 12, with ``PRECEDENCE_MASK`` 0x1FFF
``Model.quarantined``                    ``QUARANTINE_STATE``, changed at every MAC word committed
``Model.binding_flag(key)``              the flag of a held binding, ``None`` when the key is not held
``core.CANCELLED``                       status of an ``AgingDelete`` whose planning read finds the flag set, with
                                         one hole and no write hole
``management.MAC_QUARANTINE``            flags bit 0 of the MAC insert's byte 11
=======================================  ==========================================================================

``Model.lookup`` applies the merge rules of the lookup chapter, and the vote is taken on the raw word that
the model holds, before its correction.

The testbench's quarantine tests (``sim/tb/quarantine_tests.svh``) check every result against this model and
check the visibility bound on each flag change. ``make sim-selftest`` plants, for them: the flag ignored in the
merge (``quarantine_precedence`` and ``quarantine_relocation`` must fail), a vote of two copies in place of
three (``quarantine_double_bit``), aging that ignores the flag in the scrubber and in the aging delete's plan
(``quarantine_aging``) or in the plan alone (``aging_after_quarantine``), a visibility bound of 8 cycles,
below the quickest write hole of ``quarantine_flips`` (14 cycles), and testbench-side expectations of the
flips, the move, the count, the flags byte, the race and the sources. Each run must fail.

Resets
------

A core reset clears the tables, the counts and the core registers, drops every accepted command without a
status, and discards the batches they belong to, which get no answer. Answers and reports not yet seen may
then be missing, and the results that leave for the lookups still in the lanes must be a prefix of the
model's. Records restart at ``-``. The expected sequence is kept, a repeat of the last accepted frame is
answered with outcome 5, and report numbers start again at 0 once the reports written before the reset
have left. An RGMII receive reset sets the expected sequence and the ``FRAMES_*`` counts to 0 and forgets
the last accepted frame. An RGMII transmit reset may lose the answers and reports not yet seen, and the
report number may skip the frames it discarded. A reset of a link domain or a ``link`` retrain line opens a
window on that side's lane, which the side's ``up`` line closes. The results of the lookups in flight when it
opens and of those accepted before it closes may each be missing, and every result that does leave must
still be the model's, in order. A window left open at the end of the log is a mismatch. A request committed in the few cycles in which a core reset
reaches the receive domain is taken as accepted and executed, so a testbench keeps frames away from a core
reset in a logged segment.

Storm check
-----------

``sim/tb/storm_check.py`` runs the model on a storm's log beside the timing checks of the update engine
chapter. With ``--selftest`` it also replays a copy of the log with eight faults planted and requires each to
be reported: a result tag, a status code, the MAC error count, a data byte of an answer (with its FCS made
good again), the data of an exactly predicted register read, a count of a MAC scrub read, an aging decision
and a report number. A log that lacks any of those line kinds cannot be checked and fails.

``--renewed`` names the ``renewed.txt`` that the generator writes beside the commands, which lists the idle
keys that the stimulus renews behind the period write (below). When it lists any, at least one MAC aging
delete of those keys must be logged as cancelled, and the self-test also requires a copy of the log in which
those decisions read as written to fail this check. A named file that is missing or unreadable fails the
run, and so does an empty one under ``--selftest``. Every storm and link loss storm of ``sim/tb.mk`` passes
the option.

``tests/cases/storm/generate_storm.py`` writes the storm's frames and lookup pool. Frames of kind 6 hold
register reads and are sent at a quiet point. The load swaps two hash rows while the table is empty and
reads them back, then sends a refused hash row write, refused commands and registers, hit count reads and
writes and an ``ERROR_INJECT`` write with bit 31 clear. The churn adds hit count commands, refused commands
and counter reads, and every phase ends with a read of every counter.

Idle bindings are inserted first into the empty table, so they take slots 0 to n - 1 of the scrubber's sweep
(way 0 of the first sub-table). A hit count write of 0 at the end of the load clears the count of one that each
insert set, and no lookup or later command touches them, so each ages at its first scrub read. With four or
more, the load runs with ``AGING_PERIOD`` at 65,535, which leaves the scrubber a budget of two reads before the
churn. The second churn frame writes the storm's period and then inserts the idle keys of slots 0 to 3. The
scrubber reads the slot at its pointer in the cycle after the write, and the aging delete that this read raises
enters behind the inserts and is cancelled. These four keys are the ones that ``renewed.txt`` lists.

=========================  ==========================================================================
Option                     Use
=========================  ==========================================================================
``--aging-period``         ``AGING_PERIOD`` of the storm (1, in testbench seconds)
``--idle``                 idle bindings (24 in the storms)
``--hit-share``            share of churn commands that read or write a hit count (0.02)
``--registers``            read every register before the load
``--seed``                 stimulus seed, two for each prefix set in the full-size storms
=========================  ==========================================================================

Link losses during a storm
--------------------------

The tests ``churn_recovery_a`` and ``churn_recovery_b`` load the tables as the storm does, with the default
tag 0x0DEF written through ``DEFAULT_TAG`` and ``AGING_PERIOD`` at 65,535, and then lose the link of one side
four times: a dropped clock, a clock stuck high, a bit slip and two bad sync slots. The tables hold 128 MAC
bindings and 32 prefixes. Each loss comes 2 us into a churn of 30 commands at 1 M/s (MAC and prefix inserts and deletes, port and VLAN writes, hit count commands
and register reads other than the link registers), while both sides send a descriptor in every slot until
the side goes down. ``--outages`` gives the generator the number of losses and ``--outage-us`` the churn of
each, in place of the storm's churn and core reset.

Eight bindings (``--side-keys``) are inserted first into the empty table, at slots 8 to 15 of the scrubber's
sweep, and only the side that loses its link looks them up. The pool marks them with a fifth field, the side
(0 or 1). A frame 6 us into the churn, sent only once that side has stopped accepting, sets ``AGING_PERIOD``
to 1 and writes their hit counts to 0, and a frame at 11 us sets the counts to 1 and the period back. A
scrubber that read in between would age them. The sweep takes milliseconds, far longer than an outage, so the hit count write
stands in for the scrub read of the sweep before.

Besides the switch model's checks and the replay of the log by the storm check (``--outage-side`` leaves the
side that is down out of the lookup rate of each churn), the testbench checks:

* that the side trains again within 100 us of the cause ending, and that status slots give packets the
  default tag;
* that no scrub read returns from 300 ns after the switch model sees ``aligned = 0`` to 200 ns before it sees
  ``aligned = 1``, and that no binding of that side is aged;
* that the second frame is done before the switch model sees ``aligned = 1``, without which the test proves
  nothing;
* after the last loss, one lookup on each side of every MAC key and prefix that the storm named, in turn,
  against the result that the generator's model gives for its final tables (``verify.txt``);
* ``RETRAINS`` and ``LINK_STATE`` of both sides and ``DEFAULT_TAG`` at the end.

Every ``link`` line that a loss adds is logged, and the counters are read after each loss, so the model
checks ``RETRAINS``, ``CRC_ERRORS`` and ``GAPS`` exactly. The bad slots are zero for a stopped clock and two
for the sync loss. For the bit slip, the switch model replays the slots that it sent with the slipped lane
one bit late, from the slot boundary at which the slip starts, and counts the slots that fail the CRC-8 up
to the fourth in one superframe or the second missing sync slot.

``make sim-selftest`` plants a scrubber that reads while the side is down (``aging_enable`` forced high), a
wrong expected result in the final lookups and one bad slot more than was caused, which the replay must report
as a wrong ``CRC_ERRORS`` read.

The unit tests in ``model/tests`` replay logs of a stand-in for the image (``bench.py``) that assembles
its answers and reports without the model's frame code, and require each fault planted in them to be
reported. The stand-in runs no lookup during a fill, so ``HashFillTest`` places one lookup in each cycle of a
low and a high half fill and compares its source with the rule.

Fill test
---------

The testbench ``hash_fill_lookups`` runs the failing case of DR-22. Key 0 (VLAN 0, MAC 0) is inserted and
deleted with two bits flipped by ``ERROR_INJECT``, which leaves an uncorrectable word at MAC address 0 of an
empty table. Rows 0 to 9 are written so that ``H_0`` is key bits 9 to 0. Row 0 of ``HASH_LOW`` is then
written 12 times, alternating between key bit 0 and key bits 12 and 28, and in a second pass ``HASH_HIGH``
of row 0 alternates between nothing and key bits 44 and 56. Both lanes look up keys in every slot the links
carry, from a pool of key 0, a key that never reaches bucket 0, and four keys per pass whose ``H_0`` is 0
under the old rows only, the new rows only, or only while the slices are mixed (the key 0xF001 of the
lookup chapter). Key 0 must give source 7 and the other key source 0 on every lookup. The model replays
every tag and every register read, ``ECC_COUNT`` of the MAC table after each pass included, and the counts
at the end.

``make -f sim/tb.mk sim-selftest`` runs the test twice more with faults planted in its ``fill`` lines: every
record taken a cycle late (``fill_late``), and every lookup of a fill placed after it, as a model without
the rule would resolve them (``fill_ignored``). The test must pass its own checks and the model's replay
must report a mismatch each time. In ``make sim`` and ``sim-selftest`` on the commit that added the test, the
clean replay had 0 mismatches in 1,840 results, 191 of them lookups of a key whose mixed bucket differs from
both its old and its new one, and the planted replays gave 32 and 226 mismatches.

Endpoint and aging tests
------------------------

The test ``answers`` sends five frames of 64 prefix inserts back to back. The command memory holds two full
batches, so a later frame finds no room while the engine still serves the first, and the test fails unless
at least one frame is answered with outcome 3. ``FRAMES_ROOM`` must then equal the number of such answers.

The test ``refusal_queue`` sends 240 one-command requests, each out of order with a sequence of its own, with
4 idle bytes after each frame in place of 12. A request then takes 76 byte times on the receive pins, and a
refusal takes 85 in the transmit half, so the refusal queue fills and later refusals find it full now and
then. The testbench requires at least one refusal without an answer, at least 16 answered, each answer with
outcome 2 and the expected sequence, ``FRAMES_ORDER`` up by exactly 240, and the next request accepted and
answered. It prints each request whose refusal was lost. The model has no rule for a full refusal queue and
reports each lost refusal as a missing answer, so ``sim/tb/lost_refusals.py`` passes the replay only when
those missing answers are exactly the requests that the testbench printed and the replay finds nothing else.

The test ``report_reset`` ages /32 routes, which no random lookup hits, by two steered scrub reads of their
records. The first report (number 0) is compared by the model. The model's log then ends, because the model
follows neither a report that leaves after a core reset with the number and addresses of before it, nor a
frame that a transmit reset cuts without TX_ER, and the rest is judged by the testbench. A domain is reset
once the next report frame has its kind byte on the transmit pins. A report of one delete is written into the
answer queue in a few core cycles, long before that byte leaves, so the frame is written whole when the core
reset comes, which the test requires. The frame must then reach the CPU whole with a good FCS and number 1,
the tables must be empty, ``AGING_PERIOD`` must read its reset value, ``FRAMES_ACCEPTED`` must be kept, and the
next report, after a new request, must carry number 0. An RGMII transmit reset then cuts the next report on
the wire. The cut report must not reach the CPU, and the next report must carry the number after the
discarded one, so the CPU sees exactly one gap.

The test ``reset_replay`` resets the core and sends a request whose first byte is on the receive pins in the
first receive cycle after the reset ends. It holds an ``ERROR_INJECT`` write with bit 31 clear, which needs no
hole, and reads of ``ERROR_INJECT`` and ``SCRATCH``. The replay of the hash tables (``hash_filling``) must end
within 962 cycles of the reset, the write must leave the FIFO no earlier than the replay's end and no more
than 961 cycles after it was offered, and each result must be the expected one. The CPU's answer deadline is
extended by 961 cycles for this request.

The test ``prefix_aging_cancel`` inserts 10.1.0.0/16 with prefix aging on and clears its counts with a
steered read of its record. Both sides then look up a key outside it in every slot, and in the cycle of the
scrub hole of a second steered read the testbench switches both pools to a key inside it. That read finds the
counts clear and raises the aging delete, and the first lookup of the prefix must be issued after the hole and
before the delete's planning hole, which then finds a counter set and cancels the delete. No report may
follow, the prefix must stay held, and the next scrub hole must log one cancelled prefix aging delete, which
the model compares with its counts. A later read that finds no hit ages the prefix as usual.

``make sim-selftest`` plants, for these tests: two frames in place of five (``room_free``), the usual 12-byte
gap (``refusal_spaced``), report numbers expected as if a core reset kept the numbering (``report_restart``)
or a transmit reset numbered no discarded frame (``report_skip``), a replay limit of 100 cycles
(``replay_limit``) and lookups of the prefix 5 us after the hole (``aging_hit_late``). Each run must fail.
With one lost refusal left off the testbench's list (``refusal_list``) the test passes and the judgement of
its replay must fail.

In ``make sim`` on the working tree of a28dec0, 9 of the 240 refusals were lost, about one in ten once the
queue was full. After the core reset of ``reset_replay`` the replay ended in cycle 961, and the write, offered
in cycle 54, left the FIFO in cycle 961 and had its status in cycle 964. In ``prefix_aging_cancel`` the first
lookup of the prefix was issued 333 ns after the scrub hole and 667 ns before the delete's planning hole.
