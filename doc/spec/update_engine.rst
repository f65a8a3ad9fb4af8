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
``update_engine``       the units above, the entry payloads, error injection, the hit counter work of each
                        hole and the scrubber
======================  ========================================================================================

A command leaves the FIFO into one of two plan slots, oldest first. A MAC or prefix command, a hit count command
and the scrubber's aging deletes and write-backs become plans that need a planning hole. A port, VLAN, default tag or precedence write, an error injection, a hash row write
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
``command``                 in         ``update_command_t``: opcode, flag, quarantine, VLAN, MAC, tag (fields
                                       below)
``status_valid``            out        one cycle per command, in command order
``status``                  out        ``update_status_t``: code, holes, write hole, ``issued``, ``last_sequence``
``mac_bindings``            out        MAC bindings held (``TABLE_STATE`` bits 13:0)
``prefixes_held``           out        prefixes held (``TABLE_STATE`` bits 26:16)
``quarantined``             out        quarantined MAC bindings held (``QUARANTINE_STATE`` bits 13:0)
``busy``                    out        a command, a plan, an entry, free list work or scrubber work is pending
``inject_register``         out        ``ERROR_INJECT`` as read, bit 31 cleared when a word takes the flip
``hash_write`` and fields   out        a hash row write that was accepted, to the register bus copy of the rows
``hash_fill``               out        write port of the hash tables, for the lanes' copies in ``lookup_core``
``second_pulse``            in         one cycle in every second
``aging_period``            in         ``AGING_PERIOD`` in seconds, 0 stops aging deletes
``prefix_aging``            in         ``AGING_PERIOD`` bit 16, prefixes are aged while it is high
``aging_enable``            in         both sides aligned, scrub reads stop while it is low
``report_valid``,           out        an aging delete that wrote its binding or prefix, held until
                                       ``report_ready``
``report``                             (``aging_report_t``: ``prefix``, VLAN and MAC)
``report_ready``            in         the report is taken
``scrub_select``,           in         test input: the next scrub read takes this word (format of the
``scrub_select_word``                  sweep pointer, Aging and scrubbing) and spends no budget, tied low
                                       in the image
hole ports                  out/in     the hole inputs and reads of the lane chapter, same names, the hit
                                       counter ports included
==========================  =========  ======================================================================

The operands share the fields of ``update_command_t``:

==================  ======  ==========================================================================
Command             Opcode  Fields
==================  ======  ==========================================================================
MAC insert          1       ``vlan``, ``mac``, ``tag``, the quarantine flag in ``quarantine``
MAC delete          2       ``vlan``, ``mac``
prefix insert       3       length in ``vlan[5:0]``, address in ``mac[31:0]``, ``tag``
prefix delete       4       length in ``vlan[5:0]``, address in ``mac[31:0]``
port write          5       port in ``vlan[5:0]``, valid in ``flag``, ``tag``
VLAN write          6       ``vlan``, valid in ``flag``, ``tag``
default tag         7       ``tag``
precedence          8       ``tag[12:0]``
hash row write      9       row in ``vlan[4:0]``, ``HASH_HIGH`` in ``flag``, value in ``mac[31:0]``
error injection     10      the ``ERROR_INJECT`` value in ``mac[31:0]``, armed when bit 31 is set
hit count read      11      kind in ``flag`` (0 MAC, 1 prefix), key as in the MAC or the prefix delete
hit count write     12      as the read, the byte for both lanes in ``tag[7:0]``
write-back          13      the scrubber's (Aging and scrubbing), refused from the FIFO
aging delete        14      the scrubber's, kind in ``flag``, key as in the MAC or the prefix delete,
                            refused from the FIFO
==================  ======  ==========================================================================

The status code follows the management chapter: 0 done, 1 not found, 2 table full, 3 refused (a port above 47,
a prefix longer than 32, a hash row above 29 or a hash write while a binding is held, an unknown opcode), 4 not
applied because a word on the planning path was uncorrectable. ``management_core`` passes a MAC insert with a
reserved flag bit as an unknown opcode, which the engine refuses in command order. ``holes`` counts every hole
the command took, which is the hole count of the lookup chapter's table. A command with a write hole reports
its status in the cycle after the hole, with ``issued`` and ``last_sequence`` as ``lookup_core`` presented them
in the hole's issue cycle. A hit count read writes nothing and reports in the cycle after its completion, with
the record of its planning hole and its counts in ``data`` (lane A in bits 31:16, lane B in 15:0), which are
zero when the key is not held. A hit count command of kind 1 is a prefix plan: the trie unit walks its prefix
like a delete's and decides held, not held or error, and a write that finds the prefix writes the record's
counters in its write hole and nothing else. The scrubber's commands report no status. A hash row write takes
effect when it completes, after every earlier update has been written, and it is accepted only if no binding is
held after the earlier commands.

A hash row write (``hash_write`` with ``hash_row``, ``hash_high`` and ``hash_value``) starts the engine's own
fill of the hash tables (``lookup_hash_fill``), which reads the MAC planner's copy and writes all three copies
(lookup chapter, Hash tables). ``hash_filling`` is high for 17 cycles after a row write and 961 after a reset.
Rows 30 and 31 start no fill. No command leaves the FIFO from the intake of a hash row write until it
completes, in the cycle of ``hash_write`` after that, or while ``hash_filling`` is high, and no scrub hole is
issued while ``hash_filling`` is high. A command behind a hash row write is therefore planned, and its
residents hashed, with the new matrix in every copy of the hash tables, and no command is planned before the
tables hold the reset matrix after a core reset. The hold lies before the FIFO exit, where the visibility
bound starts, so the bound does not change.

Hole scheduling
---------------

A hole is issued only while ``ready`` is high and at least 10 cycles after the previous hole. In a cycle that
may take a hole the engine chooses, in this order:

1. the write hole of the oldest entry, if it writes;
2. the next relocation hole of the oldest plan;
3. the planning hole of the oldest plan that is still waiting for one, unless earlier updates of its table
   hold it back;
4. a scrub hole, if the scrubber asks for one and the engine holds no plan and no entry.

The choice is made a cycle ahead of the hole. ``update_schedule`` registers the chosen hole, its kind, plan
slot and relocation index, and the completion of the oldest entry, and the lanes' ``accept``, the lookup core
and the engine's own hole work take them from those flops in the next cycle, the hole's issue cycle. No
consumer of the hole therefore sits behind the choice in the same cycle, wherever the placer puts it. The
schedule's state moves at the choice: the plan leaves its wait, the entry leaves the queue and the hole
spacing restarts, so the spacing of ten cycles holds between issue cycles as it does between choices, and a
lookup issues in the cycle of the choice. Three rules follow from the cycle between choice and issue:

* A planning hole chosen for the second plan slot in the cycle that the first plan is decided serves the
  first slot when it issues, because the plans move up at the decision.
* An entry whose completion is chosen keeps its payload in the engine until its issue cycle, so it still
  takes its place. The schedule takes a command from the FIFO only while the plans and the entries as they
  stand leave a place and a plan slot, which counts that entry until its issue. The payload ring of four
  therefore never writes the slot that the issuing write hole reads. The intake does not wait on the cycle's
  decision, so a command that arrives as both plan slots are full enters in the cycle after the decision that
  frees one.
* No command is taken from the FIFO in the issue cycle of a scrub hole. The scrub hole was chosen while the
  FIFO was empty, and a command written into the FIFO in that cycle would otherwise enter the plan slots
  before the scrubber holds the FIFO for the command that the read may raise (Aging and scrubbing).

A planning hole of a MAC command is held back while a MAC plan ahead of it is undecided or a MAC entry is not
yet written. A planning hole of a prefix command is held back only while two earlier prefix updates are pending
(an undecided plan or an unwritten entry each), so one prefix plan can read the trie while the prefix update
ahead of it is still being walked or waits for its write hole. A prefix hit count read is the exception. It is
marked ordered as it leaves the FIFO and held back, like a MAC plan, while any earlier prefix plan is undecided
or a prefix entry is unwritten, because it reads the counters in its planning hole and the trie unit can lay an
earlier update over the walk but not over the counters. Plans of different tables overlap, so a MAC
command behind a prefix command is read while the prefix walk is in the pipeline.

The data path presents each plan's outcome a fixed number of cycles after its hole's issue cycle, and the
schedule decides the oldest plan in that cycle or later. The readiness timers start at zero in the issue
cycle, so each figure below is one cycle more when counted from the choice:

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
prefix hit counts              74           read in cycle 68 of the planning hole, presented in 73, kept by
                                            the engine a cycle later, before the trie outcome
free list work                 2 per list   from the cycle after a trie decision that writes, at most 33
                                            lists and five cycles more
=============================  ===========  ==============================================================

A trie decision also waits for the trie unit. It is taken only when no trie entry is unwritten, at least 72
cycles after a trie decision that writes (the free lists finish its work within 71 cycles, and the first node's
word is registered from their lowest free indices a cycle before the decision), at least 37 cycles
after any other trie decision (the walk of the next plan catches up from the read buffer within 37 cycles) and
at least 67 cycles after the issue of the last trie write hole, 68 after its choice (that hole has then
passed the record stage and no longer needs the entry registers that the decision replaces). A single counter, ``trie_hold`` in ``update_schedule``,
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
The MAC unit hashes the key of every resident with its own copy of the hash tables and reads, in hole ``h``, for each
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
change into one register and written to its list in the next cycle, so the search does not drive the 33 index
registers. A release that lowers its list passes its index through the same register, so each index register
has one write port. Operations start every other cycle, each on its own list, so the work of a decision lasts at most two
cycles per list it touches and five more after its start, 71 cycles for 33 lists. The bitmap is filled in 803 cycles after a core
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

Quarantine flag
~~~~~~~~~~~~~~~

The quarantine flag is part of a binding's payload and travels with its tag. An insert of an absent key
writes the command's flag into all five copies, and an insert of a held key rewrites tag and flag in place in
the same holes as a tag rewrite. A move writes the resident's word unchanged, so the flag moves with it, and a
write-back writes the word as corrected, flag included. The MAC planning hole waits for every earlier MAC
update (Hazard tracker), so each plan reads the flag that every earlier update left. The precedence write
carries ``PRECEDENCE`` bits 12:0 to ``hole_precedence``, 13 bits wide, whose reset value is 0x2A3.

``quarantined`` changes at every MAC slot written in a write hole, by the flag written less the flag of the
word it replaces, as the plan read it:

==============================  ===========================================================================
Write hole                      Change
==============================  ===========================================================================
insert into a free way          plus the new flag
insert of a held key            the new flag less the old one, so a re-insert that sets the flag adds one
                                and one that clears it subtracts one
insert with a move              the resident's flag is added in its new slot and subtracted in its old slot,
                                where the new flag is added, so the change is the new flag
delete                          minus the flag of the deleted binding
aging delete                    none, because a quarantined binding is never aged (Aging and scrubbing)
write-back                      none, the word written is the word replaced
any other hole                  none
==============================  ===========================================================================

The engine adds the change when it decides the command, as it does for ``mac_bindings``, so the count
leads its write hole by the time from the decision to that hole. It is exact after every command, and a
register read, which waits for every earlier status, returns it with the effect of every earlier command. A core reset clears it with the tables. A quarantined
binding whose word becomes uncorrectable stays counted, because the plan treats that word as neither free nor
held and no write replaces it.

Visibility bound
----------------

An update becomes visible at the issue slot of its write hole. The bound is counted in core cycles from the
cycle a command leaves the FIFO to that issue slot, or to its completion if it writes nothing, with holes at
most one in ten cycles. It is 251 cycles (3.35 us), ``VISIBILITY_BOUND`` in ``update_schedule``, with the
scrubber running. The proof bounds the cycles to the choice of the write hole, 250, and the hole issues from
its register in the next cycle.

The bound is the invariant below at the worst intake, two MAC inserts that may both relocate behind two entries.
Each insert has six holes still to come (planning, four relocation and write, 60 cycles), the hash and move
timers (20 + 21 cycles), a cycle from the choice to the issue of each of its two read holes that start a
timer, and two decisions, 105 cycles in all. With 9 cycles of wait for the next hole slot, 10 for each of the
two entries and 10 for a planning hole that a later plan may take first, the invariant gives
9 + 20 + 10 + 2 x 105 = 249 cycles after the cycle in which the command is counted as one, so 250 to the
choice of its write hole and 251 to its issue. The bound was 246 cycles while the hole was issued in the
cycle of its choice.

The scrubber leaves these figures as they were. A scrub hole is taken only while the engine holds no plan and
no entry, so it can only take the hole slot just before a command enters, which the wait for the next hole slot
already covers. The scrubber's aging deletes and write-backs enter the plan slots as MAC, trie or write
commands and are timed like a command of their class, and a CPU command that enters behind one counts it among
the plans ahead. The proof leaves the class and the ordered flag of every command free, so it covers them.

The longest case found is a command behind another of its own table that needs as long, with two entries in
the queue when it leaves the FIFO. Cycles below are those of the choice, and each hole issues a cycle later.
For two MAC inserts that both relocate, the entries take their holes by cycle 19, and the insert ahead gets
its planning hole in cycle 29, is told to relocate in 40, takes its relocation holes in cycles 50 to 80 and is
decided in 102. Its write hole in cycle 103 releases the command's own planning hole in 113, and the same steps
end in its write hole in cycle 187, issued in 188. Two prefix updates take less, because the second one reads
while the first is walked: planning holes in 29 and 39, decisions in 105 and 177 (72 cycles after the first,
for its free lists) and the second write hole in cycle 178, issued in 179.

The proof takes ``update_schedule``, which holds every part of the engine that decides when a command moves:
the slots, the readiness timers, the hole cap, the priorities, the hold on planning holes by table and the
trie hold on decisions, the scrub hole and the hole register. The data path
reaches it only through the class of the waiting command, the relocation and write flags of the oldest
plan and the scrubber's request, and the proof leaves all four free in every cycle, with ``ready`` high after
the reset. A command is
picked at will as it leaves the FIFO, and a counter times it to its completion. The bound is proved by
k-induction (SymbiYosys with yices, depth 4) together with an invariant that bounds what is left of the
picked command: the wait for the next hole slot, ten cycles for every entry ahead of it, and for every plan
ahead of it and for itself ten cycles per hole still to come, the timer cycles still to run (with a cycle
for the issue of each read hole not yet chosen) and one per decision, plus ten cycles for the one planning
hole that a later plan may take first. A prefix plan behind
another prefix update that is undecided or unwritten counts the whole 71-cycle trie hold as still to come. An
ordered plan (a prefix hit count read) is counted like any prefix plan, and the invariant adds that it has no
earlier prefix update pending once past its planning hole. Adding ordered plans left the bound as it was,
because the sum already counts the plan ahead of it in full before its own holes and timers. The proof also shows the spacings of trie decisions given under hole scheduling, that a scrub hole is never
chosen while a plan or an entry is held, and that the plans, the entries and a chosen completion never fill
more than the four places. It also shows that only the oldest plan is ever relocated, and that its relocated flag is the
one of the cycle before whenever a settled MAC plan is at the head and whenever a MAC planning or scrub hole
issues, which the MAC planner's late copy of the flag relies on. The schedule needs 188 cycles at the worst intake where the invariant gives 251,
because the invariant adds waits that in fact overlap. Runs of the abc pdr engine on earlier versions of the schedule did not finish within 10 to
15 minutes and were stopped.

Queue bound
-----------

The management endpoint accepts a frame only when its whole batch of up to 64 commands fits, and the command
FIFO holds one batch. At the rated update rate of one million commands a second a batch arrives every 4,800
core cycles. The engine serves MAC updates in 21 cycles each when they follow each other, relocating inserts
in 82, and prefix updates that write in 72 (the trie hold), while updates of different tables overlap. The last
command of a batch therefore waits for at most 63 commands and its own bound: 63 x 21 + 251 = 1,574 cycles
(21.0 us) for a batch of MAC updates, and 63 x 72 + 251 = 4,787 cycles (63.8 us) for a batch of prefix updates.
Only relocating inserts take longer than the 75 cycles that a command has at the rated rate, so the FIFO is
empty again before the next batch unless more than about a third of the batch are moves.

Prefix hit count reads are served one at a time, because each waits for the decision of the prefix plan ahead
of it. Back to back, after four prefix inserts, 64 of them took 4,874 cycles, 76 cycles each, so a batch of
64 prefix hit count reads alone takes about 1.5 % longer than the frame period, and its last command can wait
63 x 76 + 251 = 5,039 cycles (67.2 us). Such a batch is not an update, so the rated update rate is not
affected, but a CPU that sends full batches of them back to back will find the FIFO still busy with part of the
previous batch.

The scrubber adds at most one command to these waits. A MAC aging delete or write-back enters only while the
FIFO is empty, so a batch can find one ahead of it, which is served like a MAC delete in 21 cycles:
64 x 21 + 251 = 1,595 cycles (21.3 us) for a batch of MAC updates. A batch that arrives during a VLAN, trie or
record scrub read waits in the FIFO for the read's return, at most 75 cycles, and then finds the raised
command ahead of it in the plan slots, where the visibility bound of its first command counts it. A scrub hole is taken only while the engine is empty and delays no update that has
left the FIFO. The scrubber itself waits for an empty engine, so under a storm that never lets
the FIFO run empty its sweep stops until the storm ends.

A storm of prefix updates alone is kept up with. Served back to back, 600 prefix inserts and deletes took
39,290 cycles, 65.5 cycles each or 1.15 million a second (deletes of absent prefixes write nothing and hold the
next trie decision for 37 cycles only). A run of prefix updates that all write is served at one per 72 cycles,
1.04 million a second. The testbench's storms at the rated rate, in frames of 1 to 64 commands, measured at
most 2,388 cycles from a command's arrival to its write hole with every command kind and the scrubber running,
and 4,153 cycles with prefix updates and prefix hit counts alone, where a frame of 64 prefix updates is served in
about 4,200 cycles.

Resources and timing
--------------------

The engine alone, without ``lookup_core``, was mapped and then placed and routed out of context at a 100 MHz
target, a third above the core clock to leave room for the full image, on seeds 1, 2 and 3 side by side::

    yosys -p "read_slang <engine files> --top update_engine; synth_ecp5 -nowidelut -top update_engine -json e.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json e.json --freq 100 --placer static \
        --seed <n>

The engine files are those of ``UPDATE_ENGINE_RTL`` in ``sim/unit/update/update.mk``. Every figure of the
tables below comes from the ``-nowidelut`` netlist, which maps every multiplexer into LUT4, and from the working
tree of 22 December 2026, the figures marked before from that tree without the prefix hit counters.

=====================  ================  ===================  ==========================================
Item                   Now               Before               Note
=====================  ================  ===================  ==========================================
LUT4                   15,542            15,706               the requirements estimate 7,000, and
                                                              4,000 for the scrubber and hit counters
flip-flops             8,189             7,844
logic cells placed     18,078 of 83,640  18,016
LUT RAM (DPR16X4)      171               171                  command FIFO, summary words, trie read
                                                              buffer
DP16KD                 2                 2                    free list bitmap
multipliers            0                 0
Fmax, seeds 1, 2, 3    109.7, 111.4,     93.5, 93.2, 92.6
                       108.1 MHz
=====================  ================  ===================  ==========================================

These figures predate the scrubber's reads of the VLAN, trie and record tables and prefix aging, and the
engine was not placed and routed out of context again after them. In the whole image they add 222 LUT4 and
the three DP16KD of the prefix keys to the engine (budgets chapter, Logic).

The same tree mapped by ``synth_ecp5`` without ``-nowidelut`` gives 15,610 LUT4, 1,937 PFUMX and 17 L6MUX21,
and places and routes at 104.7, 106.6 and 105.4 MHz on the same seeds. The figures recorded for that mapping of
the tree before the prefix hit counters were 90.8, 95.7 and 92.3 MHz, and that run was not repeated.

The engine had lost its margin when the scrubber was added, and the prefix hit counters add little logic to
it. About 8 ns of each critical path was routing, so each cut registered the start of a long path or moved a
selection to a cycle where its operands were already in registers, without changing what the engine does in
any cycle. Each row below was placed and routed on the three seeds before the next change was made.

=================================================  ===================  =======================================
Cut                                                Fmax, seeds 1, 2, 3  Critical paths
=================================================  ===================  =======================================
before                                             93.5, 93.2, 92.6     free list lowest index into the first
                                                                        node's word, its release comparison,
                                                                        schedule into the plan slots
prefix hit counters; the free list's new lowest    94.3, 95.3, 97.8     span of depths, the walk's overlay
index written a cycle after its search, its                             comparison, schedule into the hit
release comparison from registers; small counts                         count read's record
in the schedule
span from depth masks; the walk's comparisons      91.2, 96.2, 97.4     schedule through the class decode of
made as each depth is fetched; the slot of a                            the planned and the waiting command
planning hole found from the plans alone
class and ordering kept with each command in the   96.3, 96.9, 98.4     free list pick (seeds 1, 2), the
FIFO; class of the planning hole from the                               relocation scan (seed 3)
schedule; FIFO flags registered
next list picked while the last one reads; the     96.6, 103.7, 94.7    free list summary write enable
bitmap address summed at the block; the scanned
resident's counts selected a cycle ahead
summary write registered                           110.1, 98.6, 99.4    bitmap write data of the reset fill
fill address and data registered (now)             109.7, 111.4, 108.1  scrubber's raised command (1), free
                                                                        list pick index (2), the walk's
                                                                        fetched comparison (3)
=================================================  ===================  =======================================

``make ooc`` places and routes the engine alone at 100 MHz on seeds 1, 2 and 3 from the netlist of
``flow/synth.tcl`` (12,522 LUT4, 1,461 PFUMX, 294 DPR16X4, 8,514 flip-flops and 5 DP16KD). With the hole
registered, the scrub request taken from the scrubber, report and FIFO as they stand, the scrubber busy until
its raised command completes, the trie unit's free flag from a flop and the intake from the slots as they
stand, it reaches 110.39, 107.03 and 106.96 MHz. The steps before, each run on the three seeds, were 103.69,
97.66 and 103.84 MHz with the request changed, when the schedule's trie hold through the trie decision into
the trie unit's context limited seed 2, and 98.53, 106.89 and 99.79 MHz with the trie free flag, when the
planners' outcome through the decision into the intake limited seed 1 and the report's next state limited
seed 3. The hole register alone gave 106.77, 100.58 and 94.62 MHz, with the scrubber's raised command through
its next state into the request on seed 3.

The MAC planner's outcome reaches the decision from flops. Its selects between the first outcome and the move
(``relocate``, the code, the write flags and both count changes) are registered from the next values of the two,
and the written words take a registered move flag. The planner takes the oldest plan's relocated flag a cycle
late, because the route of that flag from the schedule through these selects into the decided payload set the
core clock of release 1.1 on every seed (13.18 ns on seed 7, 11.16 ns of it routing). The flag never changes in
the cycle before a settled MAC plan is at the head, so each outcome is the one of the cycle in which it is used.
The late flag also selects the slot word that is hashed, which ends before the plan's first relocation hole,
and the slot of a write-back or scrub read, which no relocation reaches within ten cycles of its hole. A VLAN
write's injected flips take a term of their own in the payload, and the scrubber's read cost is registered
with the period. ``make ooc`` then gives 105.08, 108.85 and 103.84 MHz (12,621 LUT4 and 8,676 flip-flops),
against 107.39, 104.57 and 104.36 MHz before, and each seed is limited by the scrub budget's sum and compare
into the request. The replays, storms and prefix runs of the update testbench and its 29 protocol cases give the
same events, statuses and summary lines before and after, cycle for cycle.

The free list's new lowest index now reaches its list one cycle later than before. A decision's free list work
therefore ends at most 70 cycles after the decision instead of 69, still inside the 71-cycle trie hold, so the
next trie decision meets idle free lists and registers its first node's word from the final indices, as the
testbench checks at every trie decision. The summary word of a list is written a cycle after its change, and
no later operation of the same decision reads that list. The replay of the update vectors, back to back and
spaced, the back-to-back prefix storm and the storm of seed 1 without its prefix hit count commands (1,173
commands, 4,427 scrub reads, 20 aging deletes) give the same event logs and statuses, cycle for cycle, before
and after these cuts.

Aging and scrubbing
-------------------

The scrubber reads one table word in each scrub hole. Its pointer sweeps every SECDED-protected word in this
order, and starts again:

=====================  ========  ===================================================================
Table                  Words     Order
=====================  ========  ===================================================================
MAC                    12,288    buckets 0 to 1,023 of RAM 0, then of RAM 1, and so on to RAM 11
VLAN                   4,096     VLAN 0 to 4,095
trie                   24,575    depth 0 to 32, at each depth its words from index 0 (``2^d`` words
                                 below depth 10, 1,024 from depth 10)
prefix records         1,024     prefix id 0 to 1,023
sweep                  41,983
=====================  ========  ===================================================================

The port table has no check bits and is not read. A word is named by the pointer as a table ``t`` (as in
``ECC_COUNT``: 0 VLAN, 1 MAC, 2 trie, 3 prefix records) in bits 21:20, a depth in bits 19:14 and an index in
bits 13:0 (for the MAC table the RAM in 13:10 and the bucket in 9:0), which is also the format of
``scrub_select_word``. After a core reset the pointer is at bucket 0 of MAC RAM 0, and the first
``second_pulse`` comes one second after the reset ends.

Every ``second_pulse`` while ``aging_enable`` is high adds 41,983 to a budget of 17 bits, which stops at its
top, and every read that the pointer chooses spends ``AGING_PERIOD``, or 300 when ``AGING_PERIOD`` is 0. The
scrubber asks for a hole while the budget covers a read, so every word is read once per aging period, in a
burst of 41,983 / ``AGING_PERIOD`` reads after each second. At the reset period of 300 s the burst is 140
reads. At a period of 1 s it is 41,983 reads, of which the 12,288 MAC reads take at least 10 cycles each and
the others at least 75 (below), about 2.4 million cycles or 32 ms of every second. The sweep therefore fits
every period that ``AGING_PERIOD`` can hold, and the scrubber never needs more than 42,000 of the 0.5 million
scrub holes a second that the budgets chapter sets aside.

Whether the budget covers a read is decided against four thresholds registered with the cost, one for each
case of a second's credit and a read's debit in the cycle (the cost, the cost less 41,983, twice the cost, and
twice the cost less 41,983), so that no compare waits for the budget's sum. The result is the next budget's
compare against the registered cost, which the engine asserts in simulation in every cycle, and a new
``AGING_PERIOD`` reaches the compare one cycle after it reaches the register, as it reaches the cost. The sum,
its subtraction and the compare in a row had limited the engine alone to 98.15 MHz on seed 2 of ``make ooc``
in the first release run of 1.2 (6d783e6); with the thresholds ``make ooc`` gives 106.85, 108.39 and
107.01 MHz (3b9e119).

The request reaches the schedule from a flop. Its terms are the scrubber idle, no report waiting, no hash
fill, the budget covering a read or ``scrub_select`` high, and for a VLAN, trie or record word an empty FIFO
and a free trie write path. The hash fill, the budget and the trie write path are taken from their next state.
The scrubber's state, the report and the FIFO are taken as they stand, with no scrub hole issuing and no
command written in that cycle, because their next state comes from the schedule's intake and made the request
the engine's longest path. The request therefore rises a cycle after those terms allow it, and it never stands
while a present term forbids it, which the engine asserts in simulation in every test. The scrubber stays busy
from its scrub hole until its raised command completes, so the aging delete's write hole, which raises the
report, finds it busy and the report is waiting before it is idle again. ``scrub_select`` and
``scrub_select_word`` are taken through two registers and ``aging_enable`` through one, so that the test
input is read by flops only: Verilator does not evaluate the request again when a test forces the input.

The scrub hole reads its word at that table's stage on port A:

==============  ====================================================  ======================================
Table           Read                                                  Returned to the scrubber
==============  ====================================================  ======================================
MAC             the slot's bucket, both lanes' counters of the slot   taken in cycle 9, used in cycle 10
VLAN            the VLAN in the hole key                              cycle 74
trie            depth ``d`` at the index, selected by the trie unit   taken in cycle 2d + 4, used in cycle 74
                as in a write hole but with no word written
prefix record   the record at cycle 67, and both lanes' counters at   cycle 74
                cycle 68 while prefix aging is on
==============  ====================================================  ======================================

A scrub read clears the counters it reads, the MAC slot's always and the record's only while prefix aging is
on. A trie or record scrub hole takes the trie unit's record and counter path and the node selects of its
write path, so it is asked for only when at least 74 cycles have passed since the last trie write hole or trie
scrub hole, and the trie unit writes no word in it.

When the read is returned, the scrubber raises:

* an aging delete of the binding, if the word is a MAC slot, readable, holds a valid binding whose quarantine
  flag (bit 77 of the corrected word) is clear, both counters are zero and ``AGING_PERIOD`` is not 0;
* an aging delete of the prefix, if the word is a prefix record, readable and valid, both counters are zero,
  ``AGING_PERIOD`` is not 0 and its bit 16 (prefix aging) is set;
* otherwise a write-back, if the word was corrected;
* otherwise nothing.

A binding or prefix is therefore deleted by the first scrub read that finds both counters clear, one sweep
after the read that cleared them, so it has been idle for between one and two aging periods. A quarantined
binding is never aged. Its scrub reads still clear its counters, which go on counting its hits, and a
corrected word of it is written back with its flag.

The raised command is offered to the plan slots with the opcodes 14 and 13 and these fields:

=========================  ==============  ==========================================================
Raised command             Class           Fields
=========================  ==============  ==========================================================
MAC aging delete           MAC             ``flag`` 0, key as in the MAC delete
prefix aging delete        trie, ordered   ``flag`` 1, prefix as in the prefix delete
MAC write-back             MAC             table 1 in ``mac[47:46]``, slot in ``mac[13:0]``
VLAN write-back            write           table 0, ``vlan``, valid in ``flag``, ``tag``, as a VLAN
                                           write
trie write-back            trie            table 2, depth in ``vlan[5:0]``, index in ``tag[9:0]``,
                                           corrected data in ``mac[32:0]``
record write-back          trie            table 3, prefix id in ``tag[9:0]``, corrected data in
                                           ``mac[17:0]``
=========================  ==============  ==========================================================

A MAC command enters only when the FIFO is empty, behind every CPU command that was waiting, and takes its
own planning hole:

* The aging delete reads the key's candidate buckets and their counters. It writes when the key is held, the
  binding's flag is clear and both counters of its slot are zero, and is cancelled otherwise, without a hole.
  A CPU insert of the key that reaches the FIFO before the aging delete enters is planned and written first
  and sets the counters to one, and a hit after the scrub read sets a counter, so either cancels the delete
  (DR-21). The flag is checked again because a batch can re-insert the key quarantined and then write its hit
  counts to zero between the scrub read and this planning read, which would otherwise delete the binding and
  leave ``quarantined`` one too high (DR-Q1). An insert that arrives
  after the aging delete has entered is applied after it, as a new binding. Its write hole writes an all-zero word and
  clears the counters, and ``report_valid`` rises in the next cycle.
* The write-back selects the slot's bucket in its planning hole and writes the word as corrected by that read,
  if the word still reads as corrected. It is cancelled when the word reads clean (it was rewritten since the
  scrub read) or uncorrectable. Because the write-back reads the slot again, this engine needs no forwarding
  for it, at the cost of one more hole than the updates chapter counts.

A command raised by a VLAN, trie or record scrub read is placed first in update order instead. Such a scrub
hole is asked for only while the FIFO is empty, so that no command enters the plan slots in its cycle and the
sweep never holds back a CPU command that was already waiting. No command leaves the FIFO from the scrub hole
until that read has returned and raised nothing, or until its raised command has entered the plan slots, which
it does ahead of every CPU command that arrived meanwhile. The engine held no plan
or entry at the scrub hole, so no update of any table lies between the read and the raised command:

* The prefix aging delete is planned as a prefix delete of its prefix, which the engine keeps per prefix id
  (below), and is marked ordered. Its planning hole walks the prefix and reads the record's counters, as a
  prefix hit count read does. It writes as a prefix delete when the prefix is held and both counters are
  zero, and is cancelled otherwise. A hit after the scrub read sets a counter and cancels it. A CPU insert of
  the prefix is applied after it, as a new prefix.
* The VLAN write-back is a VLAN write of the corrected entry and takes one write hole.
* The trie and record write-backs take a planning hole, which the schedule gives every trie plan, and are
  decided at the trie outcome, 75 cycles later, from the data of the scrub read. They write always. The trie
  unit writes the node at its depth's stage, with its own check bits, or the record in cycle 67 without its
  counters. The decision replaces neither the update that the trie unit lays over later walks nor its free
  lists, because the data of the word does not change.

None of these has a status. A MAC write-back or aging delete takes an armed ``ERROR_INJECT`` of the MAC table
like any other MAC word written, and a prefix aging delete takes one of the trie or the records as a prefix
delete does. VLAN, trie and record write-backs take none, and an armed injection waits for the next word that
a command writes. A node written with two flipped bits would otherwise have to be laid over the later walks
as uncorrectable.

The engine keeps the prefix of every prefix id in a memory of 1,024 words of 38 bits (``prefix_key``, length
and masked address), written at the decision of every prefix insert that takes a new id. A record that reads
valid belongs to the prefix most recently inserted with its id, because an id is taken only when it is free,
so the memory gives the aging delete its prefix without a walk. An aging delete of a prefix is reported as a
prefix delete (management chapter, report frames), with ``report.prefix`` set, the length in
``report.vlan[5:0]`` and the address in ``report.mac[31:0]``.

A scrub hole is taken only while the engine holds no plan and no entry, so no plan or unwritten entry of any
table is pending at a scrub read, and the scrubber asks for no hole while a raised command is waiting or
being served or a report is waiting. For a MAC scrub read, only CPU commands can be planned between the read and the decision of what it
raised, and each of them is written before the raised command's own planning hole by the MAC serialization.
For the other tables none can. A report waits in its register until ``report_ready``, and the scrubber reads
nothing meanwhile, so no report is lost. While ``aging_enable`` is low the scrubber neither reads nor adds to
its budget, so a binding or prefix seen only on a side that is down is not aged during the outage (DR-10).
With ``AGING_PERIOD`` 0 the sweep goes on at the 300 s pace for write-backs and raises no aging delete.

The hold on the FIFO lies before the FIFO exit, where the visibility bound starts, so the bound does not
change. A command that reaches the FIFO while a VLAN, trie or record scrub read is under way waits there for
at most 75 cycles, until the read has returned and its raised command, if any, has entered ahead of it.

The engine carries out the hit count rules of the lookup chapter with the counter inputs of each hole (lane
chapter), taken from the decided entry in the hole's issue cycle:

==========================  ===================================================================================
Hole                        Counter work in the sub-tables of the slots written
==========================  ===================================================================================
MAC insert                  write 1 in the slot written
MAC insert with a move      copy from the resident's old slot into its new one, write 1 in the old one
MAC delete, aging delete    write 0
hit count write             write the byte
MAC scrub read              write 0 in the slot read, after the read
planning hole               none, the 12 candidate slots are read
prefix insert               write 1 in the record's counters, in cycle 72 of the write hole
prefix delete, prefix       write 0 in the record's counters
aging delete
prefix hit count write      write the byte in the record's counters
record scrub read           write 0 in the record's counters in cycle 72, after the read in 68, while prefix
                            aging is on, and none otherwise
trie or record write-back   none
prefix planning hole        none, the counters of the prefix's record are read when it is held
==========================  ===================================================================================

The record's counters are addressed from registers that the trie unit loads with the record word in cycle 66 of
the write hole and moves along a shift register to the change in cycle 72, because the next trie decision may
replace the entry registers from cycle 67 and the write timer starts again at the next trie write hole.

Verification
------------

=====================================================================  =========================================
Command (from the repository root)                                     Use
=====================================================================  =========================================
``make -f sim/unit/update/update.mk update-unit``                      replay, protocol cases, storms, the
                                                                       prefix storms and the self-test,
                                                                       Verilator, about 8 minutes
``make -f sim/unit/update/update.mk update-lint``                      Verilator lint of the engine with ``-Wall``
``make -f sim/unit/update/update.mk update-sweep``                     one whole sweep of the scrubber in order,
                                                                       outside ``update-unit``, and its
                                                                       self-test
``make -f formal/sby/proof.mk proof``                                  the visibility proof and its self-test
=====================================================================  =========================================

The unit testbench runs ``lookup_core`` with the engine. It replays ``tests/cases/model/updates/updates.txt``
back to back and one command every 200 cycles, and compares every status, hole count and written word with the
vectors, the words taken at the hole inputs in the cycle of their stage. From command 401 on, the vectors move
a quarantined binding, set, clear and delete flags and inject single-bit errors into the copies.
``tests/cases/model/updates/quarantine.txt`` gives ``quarantined`` after each command, with aging deletes and
a write-back among them, for a test that drives the scrubber's commands. The testbench runs every case of
``tests/cases/update_protocol``: the testbench builds keys on the reset hash rows with the bucket pattern of the
case and fills the other ways of every named bucket, and the case's statuses, lookups, copy counts, hit counts,
aging reports and bound are checked together with the model. A case's scrub reads are forced through
``scrub_select``, with ``AGING_PERIOD`` at 300 and no second pulse, and a planted bit is flipped in the word
before the read (data bit 0, in the block model, the LUT RAM copies of both lanes or the root register). The
testbench logs each plant with the lanes' record, and the checker flips the same bit in the model there.
The case ``aging_after_quarantine`` re-inserts an idle binding quarantined and clears its counts between the
scrub read and the aging delete's planning hole, which must then cancel the delete (DR-Q1).

Two random storms at the rated rate, in frames of 1 to 64 commands, run with lookups on both lanes in 95 % of
the cycles. The storm starts by crowding bucket triples, so that moves and full inserts occur, and mixes every
command kind with error injection and hit count reads and writes. Every other key of the crowded triples is
never looked up, and besides the paced sweep (a second every 4,000 cycles, ``AGING_PERIOD`` 48) scrub reads are
forced into the crowded buckets and into the words of every table that injected bits reach, so aging deletes
and write-backs of MAC slots, VLAN entries, trie nodes and records occur. The second storm runs with prefix
aging on and also forces reads of the records of prefix ids 0 to 15, so prefixes are aged under the storm. The
paced sweep reads about 800 MAC slots in a storm and does not reach the other tables, whose reads are the forced
ones. Half of the hit count commands are of kind 1, on prefixes given before and now and then on one never
given. ``report_ready`` is low in half of the cycles. The event log, with every scrub read, aging and
write-back decision and scrubber write hole, is replayed by the unit's checker (``check`` in
``sim/unit/update/update_cases.py``) against the model with a hit counter per lane and MAC slot or held
prefix: it compares every status and hole count, every hit count read's data, every scrub read's word status and counters, every
decision the scrubber raised and whether it wrote, the order of the reports, every result and the four pairs of
error counts.

``update-prefix-storm`` runs 600 prefix updates alone, back to back and at the rated rate, the second run with a
tenth of prefix hit count reads and writes among them, checks both runs in the same way and fails if the
back-to-back run is served slower than 75 cycles a command. It also runs prefix
plans back to back behind an insert whose first node carries one or two injected bit errors, which the trie
unit must lay over the later walks as corrected or uncorrectable. The testbench also checks the hole spacing,
the record of every write hole, the bound on every CPU command, the port rules of the lane chapter, that every
word input is zero without a write, and that every trie decision meets idle free lists and a finished walk.

The self-test corrupts a written word of the vectors, a result and a hit count of a storm log, the data of a
prefix hit count read in a storm's statuses, runs a storm with a bound one cycle below the worst it measured, a
protocol case with a wrong status and one with a wrong number of aging reports, and passes only if all seven
fail. ``proof-selftest`` runs the proof's model without the
invariant as a bounded check with a bound of 80 cycles, which a trace breaks, and ``proof-scrub-selftest`` runs
the proof on a copy of the schedule that takes a scrub hole beside a plan or an entry, which must fail.
