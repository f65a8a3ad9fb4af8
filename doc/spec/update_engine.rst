Update engine
=============

The update engine (``update_engine``) takes table commands in order from its command FIFO, plans each one
in the holes of the lookup core, and writes its words in a write hole. It runs in the 75 MHz core domain
beside ``lookup_core`` and drives the hole interface of the lane chapter. Every outcome and every word
written is the one the Python model gives for the same command order, and each write hole reports the last
sequence issued on each lane, so the scoreboard applies the update at the point where the lanes saw it.

The engine is made of these units:

======================  ========================================================================================
Unit                    Work
======================  ========================================================================================
``update_fifo``         command FIFO, 64 commands (one management batch) in LUT RAM
``update_schedule``     plan and entry slots, hole cap, hole priorities, readiness timers
``update_mac_plan``     bucket reads, key match, bucket choice, hashes of the residents, relocation reads
``update_trie_plan``    read buffer and walk of two planning holes, insert and delete decisions, trie and
                        record writes
``update_free_list``    lowest free node per depth and lowest free prefix id
``update_encode``       SECDED encoder of the lookup chapter's codes
======================  ========================================================================================

A command leaves the FIFO into one of two plan slots, oldest first. A MAC or prefix command becomes a plan
that needs a planning hole. A port, VLAN, default tag or precedence write, an error injection, a hash row write
and a refused command need no reads and are ready at once. Only the oldest plan is decided. The decision
turns it into an entry in the entry queue (four places, shared with the plans), and the oldest entry is
completed either with its write hole or, when it writes nothing, at once. A status leaves for each command
in command order.

Command and status interface
----------------------------

==========================  =========  ======================================================================
Port                        Direction  Use
==========================  =========  ======================================================================
``command_valid``           in         a command is offered, taken while ``command_ready`` is high
``command_ready``           out        the FIFO has room
``command``                 in         ``update_command_t``: opcode, flag, VLAN, MAC, tag (fields below)
``status_valid``            out        one cycle per command, in command order
``status``                  out        ``update_status_t``: code, holes, write hole, ``issued``, ``last_sequence``
``mac_bindings``            out        MAC bindings held (``TABLE_STATE`` bits 13:0)
``prefixes_held``           out        prefixes held (``TABLE_STATE`` bits 26:16)
``busy``                    out        a command, a plan, an entry or free list work is pending
``hash_write`` and fields   out        a hash row write that was accepted, to ``lookup_core``
hole ports                  out/in     the hole inputs and reads of the lane chapter, same names
==========================  =========  ======================================================================

The operands share the fields of ``update_command_t``:

==================  ======  ==========================================================================
Command             Opcode  Fields
==================  ======  ==========================================================================
MAC insert          1       ``vlan``, ``mac``, ``tag``
MAC delete          2       ``vlan``, ``mac``
prefix insert       3       length in ``vlan[5:0]``, address in ``mac[31:0]``, ``tag``
prefix delete       4       length in ``vlan[5:0]``, address in ``mac[31:0]``
port write          5       port in ``vlan[5:0]``, valid in ``flag``, ``tag``
VLAN write          6       ``vlan``, valid in ``flag``, ``tag``
default tag         7       ``tag``
precedence          8       ``tag[11:0]``
hash row write      9       row in ``vlan[4:0]``, ``HASH_HIGH`` in ``flag``, value in ``mac[31:0]``
error injection     10      table in ``vlan[1:0]``, first bit in ``mac[6:0]``, second in ``mac[14:8]``,
                            second bit used when ``flag`` is set
==================  ======  ==========================================================================

The status code follows the management chapter: 0 done, 1 not found, 2 table full, 3 refused (a port above
47, a prefix longer than 32, a hash row above 29 or a hash write while a binding is held, an unknown opcode),
4 not applied because a word on the planning path was uncorrectable. ``holes`` counts every hole the command
took, which is the hole count of the lookup chapter's table. A command with a write hole reports its status
in the cycle after the hole, with ``issued`` and ``last_sequence`` as ``lookup_core`` presented them in the
hole's issue cycle. A hash row write takes effect when it completes, after every earlier update has been
written, and it is accepted only if no binding is held after the earlier commands.

Hole scheduling
---------------

A hole is issued only while ``ready`` is high and at least 10 cycles after the previous hole. In a cycle that
may take a hole the engine chooses, in this order:

1. the write hole of the oldest entry, if it writes;
2. the next relocation hole of the oldest plan;
3. the planning hole of the oldest plan that is still waiting for one, unless earlier updates of its table
   hold it back.

A planning hole of a MAC command is held back while a MAC plan ahead of it is undecided or a MAC entry is not
yet written. A planning hole of a prefix command is held back only while two earlier prefix updates are pending
(an undecided plan or an unwritten entry each), so one prefix plan can read the trie while the prefix update
ahead of it is still being walked or waits for its write hole. Plans of different tables overlap, so a MAC
command behind a prefix command is read while the prefix walk is in the pipeline.

The data path presents each plan's outcome a fixed number of cycles after its hole, and the schedule decides
the oldest plan in that cycle or later:

=============================  ===========  ==============================================================
Step                           Cycle        Reason
=============================  ===========  ==============================================================
MAC outcome                    10           reads in cycle 8, match and bucket choice in 9
hashes of the 12 residents     20           one resident per cycle from cycle 9
first relocation hole          20 or later  after the hashes
move outcome                   21           after the last relocation hole: reads in 8, pairs in 9,
                                            one resident per cycle in 9 to 20
trie outcome                   75           depth 32 presented in cycle 68 and taken in 68 or 69 within
                                            its group of eight depths, written to the read buffer in the
                                            next cycle, fetched in the next and walked in the one after,
                                            then the span of depths and the outcome registered
free list work                 2 per list   from the cycle after a trie decision that writes, at most 33
                                            lists and four cycles more
=============================  ===========  ==============================================================

A trie decision also waits for the trie unit. It is taken only when no trie entry is unwritten, at least 72
cycles after a trie decision that writes (the free lists finish its work within 71 cycles, and the first node's
word is registered from their lowest free indices a cycle before the decision), at least 37 cycles
after any other trie decision (the walk of the next plan catches up from the read buffer within 37 cycles) and
at least 67 cycles after the last trie write hole (that hole has then passed the record stage and no longer
needs the entry registers that the decision replaces). A single counter, ``trie_hold`` in ``update_schedule``,
holds the longest of these waits. The proof checks the three spacings at every trie decision, and the testbench
fails if a trie decision meets busy free lists or a walk that has not finished.

Hazard tracker
--------------

The entry queue is the hazard tracker. An entry is the decided update with its outcome, kept from its decision
until its write hole, and its words stay in the unit of its table until the write hole has passed the last
stage it writes (MAC cycle 2, record and VLAN cycle 67, port cycle 69).

For the MAC table the engine takes the choice that the updates chapter allows: a planning hole waits for every
earlier MAC update, so every MAC plan reads its words after the write hole of every earlier update that could
change them, the forwarding rule gives it no entry, and the MAC unit keeps no forwarding path. This costs
throughput only when two MAC updates follow each other (21 cycles each).

For the trie the engine forwards. A prefix plan may read while one earlier prefix update is pending, so the
forwarding rule gives it at most that one update, and only when that update writes nodes. The trie unit keeps
the last decided update that wrote nodes (its first node, with depth, index and word, and its new nodes) and
lays it over the walk: where the walk reaches that first node, by depth and index, it takes the decided word,
and below it the walk follows the update's new nodes for as long as the prefix runs along them. The reads of a
plan are taken into a read buffer of two contexts, one per plan that can be in flight, and a plan is walked
from its buffer, one depth per cycle, only after the plan ahead of it has been decided. An update whose write
hole came before the plan's reads is laid over words that already hold it, which changes nothing, so the trie
unit needs no record of write holes. The retention rule is kept because the kept update is replaced only by the
next trie decision that writes nodes, which comes after every plan that read before its write hole has been
walked. A first node written with two injected bit errors is laid over as uncorrectable, as its read would be.
The proof checks, as an invariant of the schedule, that a MAC plan past its planning hole has no earlier MAC
update pending and a prefix plan at most one earlier prefix update.

Relocation, one move
~~~~~~~~~~~~~~~~~~~~

When the 12 candidate ways of an insert are taken, the schedule gives the oldest plan four relocation holes.
The MAC unit hashes the key of every resident with the registers' H3 rows and reads, in hole ``h``, for each
sub-table ``t``, the buckets of residents ``2h`` and ``2h + 1`` of those that do not sit in ``t``, one on each
port. It counts the free ways of each of the 24 buckets and then picks the move of the lookup chapter, one
resident per cycle in resident order. The write hole writes the moved resident on port A and the new binding on
port B, into different sub-tables.

Free lists
~~~~~~~~~~

Each list is a bitmap of free indices in block RAM (lists 1 to 32 for the trie depths, list 0 for the prefix
ids, 803 words of 32 bits, the depths below 5 packed one word each). A summary word per list, in LUT RAM and
read beside the bitmap word, marks the bitmap words that hold a free bit, and the lowest free index of every
list is kept in a register, so a decision takes an index from every depth in the same cycle. A take clears the bit and finds the next lowest,
from the same word or from the lowest word the summary shows. A release sets the bit and lowers the register
if the released index is below it. The block has no output register where Yosys infers it, so the word read is
registered in the fabric before any logic. An operation is prepared from the picked list (address, summary word
and next word of the summary) in one cycle, reads its bitmap word in the next, waits one cycle for the
registered word and changes and writes it in the third. Its waiting cycle reads the next word the summary shows,
which a take uses only if its own word becomes empty, and the new lowest index is searched a cycle after the
change. Operations start every other cycle, each on its own list, so the work of a decision lasts at most two
cycles per list it touches and four more after its start. The bitmap is filled in 803 cycles after a core
reset, well before ``ready`` rises. The policy is the model's, lowest free index per depth and lowest free
prefix id.

Writes and error injection
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trie unit writes one depth per stage through port A, with port B selecting the index one above or below on
every depth it writes, and the record on port A with port B on the neighbouring record. A VLAN write puts the
neighbouring VLAN in port B's key. In a MAC write hole both ports select their buckets, and in each sub-table
that one port writes the other port addresses a different bucket. Every word input is zero outside the
engine's own write at that stage. An injection is armed by its command's decision and is applied to the first
word of its table that a later decision writes, in the write order of the lookup chapter.

Visibility bound
----------------

An update becomes visible at the issue slot of its write hole. The bound is counted in core cycles from the
cycle a command leaves the FIFO to that issue slot, or to its completion if it writes nothing, with holes at
most one in ten cycles. It is 246 cycles (3.28 us), ``VISIBILITY_BOUND`` in ``update_schedule``.

The longest case found is a command behind another of its own table that needs as long, with two entries in
the queue when it leaves the FIFO. For two MAC inserts that both relocate, the entries take their holes by
cycle 19, and the insert ahead gets its planning hole in cycle 29, is told to relocate in 39, reads in cycles
49 to 79 and is decided in 100. Its write hole in cycle 101 releases the command's own planning hole in 111,
and the same steps end in its write hole in cycle 183. Two prefix updates take less, because the second one
reads while the first is walked: planning holes in 29 and 39, decisions in 104 and 176 (72 cycles after the
first, for its free lists) and the second write hole in cycle 177. The testbench measured 177 cycles, in the
back-to-back replay of the update vectors, which hold no pair of relocating inserts.

The proof takes ``update_schedule``, which holds every part of the engine that decides when a command moves:
the slots, the readiness timers, the hole cap, the priorities, the hold on planning holes by table and the
trie hold on decisions. The data path
reaches it only through the class of the waiting command and the relocation and write flags of the oldest
plan, and the proof leaves all three free in every cycle, with ``ready`` high after the reset. A command is
picked at will as it leaves the FIFO, and a counter times it to its completion. The bound is proved by
k-induction (SymbiYosys with yices, depth 4) together with an invariant that bounds what is left of the
picked command: the wait for the next hole slot, ten cycles for every entry ahead of it, and for every plan
ahead of it and for itself ten cycles per hole still to come, the timer cycles still to run and one per
decision, plus ten cycles for the one planning hole that a later plan may take first. A prefix plan behind
another prefix update that is undecided or unwritten counts the whole 71-cycle trie hold as still to come. The
proof also shows the spacings of trie decisions given under hole scheduling. The invariant gives 246 cycles at
the worst intake, two MAC
inserts that may both relocate behind two entries, where the schedule needs 183, because it adds waits that
in fact overlap. Runs of the abc pdr engine on earlier versions of the schedule did not finish within 10 to
15 minutes and were stopped.

Queue bound
-----------

The management endpoint accepts a frame only when its whole batch of up to 64 commands fits, and the command
FIFO holds one batch. At the rated update rate of one million commands a second a batch arrives every 4,800
core cycles. The engine serves MAC updates in 21 cycles each when they follow each other, relocating inserts
in 82, and prefix updates that write in 72 (the trie hold), while updates of different tables overlap. The last
command of a batch therefore waits for at most 63 commands and its own bound: 63 x 21 + 246 = 1,569 cycles
(20.9 us) for a batch of MAC updates, and 63 x 72 + 246 = 4,782 cycles (63.8 us) for a batch of prefix updates.
Only relocating inserts take longer than the 75 cycles that a command has at the rated rate, so the FIFO is
empty again before the next batch unless more than about a third of the batch are moves.

A storm of prefix updates alone is kept up with. Served back to back, 600 prefix inserts and deletes took
39,290 cycles, 65.5 cycles each or 1.15 million a second (deletes of absent prefixes write nothing and hold the
next trie decision for 37 cycles only). A run of prefix updates that all write is served at one per 72 cycles,
1.04 million a second. The testbench's storms at the rated rate, in frames of 1 to 64 commands, measured at
most 2,308 cycles from a command's arrival to its write hole with every command kind, and 4,376 cycles with
prefix updates alone, where a frame of 64 prefix updates is served in about 4,200 cycles.

Resources and timing
--------------------

Yosys (``read_slang``, ``synth_ecp5``) maps the engine alone, without ``lookup_core``, to the figures below, and
nextpnr-ecp5 places and routes it out of context at a 100 MHz target (``--85k --package CABGA381 --speed 8
--placer static``), a third above the core clock to leave room for the full image.

==========================  ===================================================================
Item                        Figure
==========================  ===================================================================
LUT4 after synthesis        14,285 (the requirements estimate 7,000 for this unit)
logic cells after placing   16,533 of 83,640
flip-flops                  7,497
LUT RAM (DPR16X4)           171 (command FIFO, summary words, trie read buffer)
DP16KD                      2 (free list bitmap)
multipliers                 0
Fmax, seeds 1, 2 and 3      95.6, 102.1 and 101.9 MHz
==========================  ===================================================================

The 100 MHz target is met on seeds 2 and 3. On seed 1 the critical path runs from the walk's operands through
the span of new or freed depths into its register. The paths that limited earlier cuts were moved behind
registers: the free list bitmap's block output (4.26 ns clock to output, not registered in the block), the free
list's next word and release comparison, the trie read select, the hash of a resident, the first node's word of a
trie decision and the depth the trie write picks. The engine uses about twice the LUTs of the estimate, most of
them in the MAC unit (12 read words, the hashes of the residents, the relocation pairs) and the trie unit (the
33-depth walk, the read buffer of two plans and the write).

Aging and scrubbing
-------------------

Aging and scrubbing are not built. The schedule has room for them as a fourth hole kind below planning holes,
taken only when no update hole is due. As the updates chapter requires of a serialized engine, a scrub hole
of a table must then wait until no plan or unwritten entry of that table is pending, and no later command of
that table may be planned until the write-back or aging delete raised by the scrub read has been decided. The
same holds for scrub reads of the trie, whose plans otherwise overlap, because the trie unit forwards only the
last decided prefix update. A
write-back or aging delete enters the plan slots as a plan of its table. The hit counters and the retention
of entries for late hit reports come with the scrubber.

Verification
------------

=====================================================================  =========================================
Command (from the repository root)                                     Use
=====================================================================  =========================================
``make -f sim/unit/update/update.mk update-unit``                      replay, protocol cases, storms, the
                                                                       prefix storms and the self-test,
                                                                       Verilator, about 5 minutes
``make -f sim/unit/update/update.mk update-lint``                      Verilator lint of the engine with ``-Wall``
``make -f formal/sby/proof.mk proof``                                  the visibility proof and its self-test
=====================================================================  =========================================

The unit testbench runs ``lookup_core`` with the engine. It replays ``tests/cases/model/updates/updates.txt``
back to back and one command every 200 cycles, and compares every status, hole count and written word with the
vectors, the words taken at the hole inputs in the cycle of their stage. It runs every case of
``tests/cases/update_protocol``: the testbench builds keys on the reset hash rows with the bucket pattern of the
case and fills the other ways of every named bucket, and the case's statuses, lookups, copy counts and bound are
checked together with the model. The four cases that need the scrubber or the hit counters
(``aging_after_move``, ``aging_after_renew``, ``hit_after_delete``, ``write_back_after_insert``) cannot run, and
``update-protocol`` fails on them until the scrubber exists. Two random storms at the rated rate, in frames of 1 to 64 commands, run with
lookups on both lanes in 95 % of the cycles. The storm starts by crowding bucket triples, so that moves and
full inserts occur, and mixes every command kind with error injection. The statuses and hole counts are
compared with the model, and the event log is checked by ``ermine_model.check`` with every result and the
four pairs of error counts. ``update-prefix-storm`` runs 600 prefix updates alone, back to back and at the
rated rate, checks both runs in the same way and fails if the back-to-back run is served slower than 75 cycles
a command. It also runs prefix plans back to back behind an insert whose first node carries one or two injected
bit errors, which the trie unit must lay over the later walks as corrected or uncorrectable. The testbench also
checks the hole spacing, the record of every write hole, the bound on every command, the port rules of the lane
chapter, that every word input is zero without a write, and that every trie decision meets idle free lists and
a finished walk. The self-test corrupts a written word of the vectors and a result of a storm log, runs a storm with a
bound one cycle below the worst it measured and a protocol case with a wrong status, and passes only if all four
fail. ``proof-selftest`` runs the proof's model without the invariant as a bounded check with a bound of 80 cycles,
which a trace breaks.
