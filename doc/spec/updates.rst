Table update protocol
=====================

Table updates share the lanes' RAMs with the lookups through holes. The update engine plans each update from
reads taken in holes, the hazard tracker keeps every decided update until no later plan can need it, and an
update becomes visible in the issue slot of its write hole. This chapter gives the rules that make updates
correct while both lanes run at full rate. The lookup chapter gives the table rules and the hole count of
every update, and the update engine chapter gives the implementation and its visibility bound. The rules
were checked with two Murphi models before the engine was written (Models, below).

Holes
-----

When an update is ready, both lanes skip the same issue slot. This hole travels down both pipelines, and
the update engine reads or writes each table RAM, on both of its ports, in the cycle in which the hole passes
that RAM's stage. Because lookups and holes pass every RAM at the same fixed stage, the order of accesses at
each RAM is the order of issue. A lookup issued before a hole therefore sees none of the hole's writes at any
stage, and a lookup issued after it sees all of them. Holes are at most one in ten core cycles.

There are four kinds of hole:

==================  ==================================================================================
Hole                Use
==================  ==================================================================================
planning            reads the words a plan needs (the three candidate buckets, or the trie path)
relocation          reads the other buckets of the residents when all 12 candidate ways are taken
write               writes every word of one decided update
scrub               reads one table word for the scrubber, with the hit counters of a MAC slot or a
                    prefix record
==================  ==================================================================================

In a cycle that may take a hole, the engine takes the write hole of the oldest entry, else the next
relocation hole of the oldest plan, else the planning hole of the oldest plan still waiting for one. A scrub
hole is taken only when no update hole is due. The scrubber's updates add to the hole counts of the lookup
chapter: a scrub read takes one hole, a write-back one write hole (its reads were the scrub read), and an
aging delete a planning hole and, if it is not cancelled, a write hole. The update engine takes a scrub hole
only while it holds no plan or entry. Its MAC write-back reads the slot again in a planning hole of its own,
and its trie and record write-backs take a planning hole that reads nothing they use, so each of these costs
one hole more (update engine chapter).

Plans and entries
-----------------

A command leaves the command FIFO into one of two plan slots. Its planning hole reads the table, and the
reads reach the planner a fixed number of cycles later. Plans are decided in update order, oldest first, so
a plan whose reads return early waits for the plans ahead of it. A decision turns the plan into an entry of
the hazard tracker, which holds four places shared with the plans, and a command is taken from the FIFO only
while a place is free. Write holes issue in entry order. An entry that writes nothing (not found, table full,
a cancelled aging delete or write-back) completes, without a hole, once every earlier entry has completed.
Each CPU command gets its status in command order, in the cycle after its write hole or at its completion.

Hazard tracker
--------------

A plan is decided from words read in its holes, but earlier updates may change those words after the reads
were taken. Before it decides, the planner therefore overlays the words it read with the entries of the
tracker. The rules are:

* Forwarding: a plan sees every entry whose write hole has not issued and every entry whose write hole issued
  after the plan's first read, applied in update order over the words it read. A write-back's first read is
  its scrub read, and an aging delete's is its own planning hole. Hit counters are forwarded only from
  entries whose write hole issued after the read that returned the counter, because the lanes also change
  counters and a forwarded copy would hide their hits.
* Retention: an entry is kept until its write hole has passed the last stage it writes, every plan whose first
  read was issued before that write hole has been decided, and every lookup issued before that write hole has
  delivered its hit report (one lane latency after the hole).

Retention that ended at the write hole would lose updates. With an 80-cycle lane and the MAC read near its
start, insert K1 has its planning hole in cycle 0, picks the free slot X in cycle 80 and writes it in a write
hole in cycle 90. Insert K2 into the same bucket has its planning hole in cycle 60 and reads X while it is
still free. Its data returns in cycle 140, when K1 would already have left the tracker, so K2 would pick X
too and overwrite K1. A scrub write-back would restore an old word in the same way.

An engine may instead hold back the planning hole of a table until every earlier update of that table has
been written, which the update engine chapter does for the MAC table. No entry of that table is then ever
forwarded. For the trie it lets a plan read while one earlier prefix update is pending and forwards that
update, keeping it until the next prefix update that writes nodes is decided. The scrub read must be
ordered in the same way: a scrub hole of a table is issued only when no plan or unwritten entry of that table
is pending, and no later command of that table is planned until the write-back or aging delete that the
scrub read raised has been decided. Without that, a write-back restores a slot that an insert planned after
the scrub read has written (``write_back_after_insert`` below), and a trie write-back restores a node that a
prefix insert has since pointed at a new child (``trie_write_back_after_insert``).

A command raised by a scrub read of the VLAN table, the trie or the prefix records is therefore placed first
in update order. No command leaves the command FIFO from the scrub hole until the raised command has entered
the plan slots, or until the read has returned and raised nothing, and the raised command enters ahead of
every CPU command that waits. Because the scrub hole found no plan or entry, the raised command is the first
update of every table after the scrub read, and it is decided from that read. A later prefix plan may read
while a trie write-back is pending without taking it from the tracker, because the write-back changes the
check bits of a word and not its data.

Relocation and table full
-------------------------

Relocation stops at one move. The relocation holes belong to the plan that needs them, so the plan's first
read stays its planning hole and the forwarding rule covers the relocation reads too. The resident's new
copy and the new binding are written in the one write hole, at most two writes per physical RAM, so a lookup
finds the resident in exactly one slot before, during and after the move. The resident's hit counters move
with it in the same hole. They are read at the counter read stage and written, with the new binding's
counters, at the counter write stage. An insert that finds no single move reports table full after its
relocation reads and writes nothing.

Free lists
----------

A MAC insert finds its free way from the words of its plan, after forwarding. Trie nodes and prefix ids come
from free lists held by the planner, which are taken and released at the decision, so the next decision may
take a node or id freed by the one before it. Freed nodes are not written. A lookup issued before the hole
that unlinks a node reads every depth before the next hole passes that depth, so it never sees the node's
new contents.

Visibility
----------

An update becomes visible in the issue slot of its write hole. Each write hole records the last sequence
number issued on each lane, so the scoreboard applies the update after exactly those lookups, and the
visibility bound is measured from the same record. The bound is counted from the cycle a command leaves the
command FIFO to that issue slot, or to its completion if it writes nothing. The update engine chapter states
and proves it for the engine as built.

For a planner that overlaps plans of one table, as the models do, the longest path is two inserts in a row
whose candidates are all taken. The second can start its relocation reads only after the first has been
decided. With ``S`` the cycles from a hole's issue to the planner's use of its reads, ``G`` the hole spacing
and ``R`` the relocation holes of a plan, the bound is 3S + (2R - 1)G + 3 cycles, which is 313 cycles for
S = 80, G = 10 and R = 4.

Hit counters and aging
----------------------

Each lane counts the hits of every MAC slot at the end of its pipeline. A scrub hole reads the counters of its
slot on both lanes and clears them, so a counter that is set at the next scrub read means a hit since the last
one. Every insert that writes a binding sets its slot's counters, which restarts the binding's age, and a
delete clears them.

A scrub read that finds a valid binding with every counter clear raises an aging delete of that key, and the
scrubber reads nothing more until that delete has been decided. The aging delete is planned like a CPU delete.
Its planning hole reads the key's candidate buckets and their counters, and it is cancelled when the binding
is absent or any of its counters is set after forwarding. An insert or a hit of the key after the scrub read
therefore cancels it. A hit counted after the aging delete's planning hole does not, since the binding was
idle for a whole aging period up to that read. Only an aging delete that writes is reported to the CPU.

Prefixes are aged in the same way while prefix aging is on (management chapter, ``AGING_PERIOD``). A scrub
read of a prefix record reads both lanes' counters of the record and clears them. When the record is readable
and valid and both counters are clear, the scrub read raises an aging delete of the prefix that holds the
record's id. That delete is planned like a prefix delete and reads the record's counters in its planning
hole, as a prefix hit count read does, and it is cancelled when the prefix is not held, a node on its path is
uncorrectable, or a counter is set. A hit after the scrub read therefore cancels it. An insert of the prefix
cannot come between the scrub read and the aging delete, because the aging delete is placed first in update
order. Such an insert is applied after the aging delete and restarts the prefix as a new one, as a MAC insert
does after an aging delete that has entered. While prefix aging is off, a scrub read of a record neither
reads nor clears its counters, so the counts of the prefix hit count commands run on until the CPU writes
them.

A hit report carries the slot and the lane's sequence number. If a retained entry whose write hole issued
after that lookup has rewritten the slot, the tracker moves the report to the resident's new slot when the
entry moved it, and drops the report when the entry deleted or replaced the binding. Hit counts therefore
follow each binding exactly.

A lane that changes its counters at the stage where the holes change them needs no report at all. The lane
chapter's lanes count in cycle 8, and a hole reads, copies, sets and clears the counters in the same cycles,
so the counters see lookups and holes in issue order. A lookup issued before a write hole is counted before
the hole moves or clears its slot, which is what moving or dropping its report achieves, and the tracker keeps
no entry for late hits.

The prefix records have hit counters of the same kind, changed at the end of the pipeline by lookups and by the
write holes of prefix inserts, deletes and hit count writes, so they too see lookups and holes in issue order. A
prefix plan may read the trie before the write hole of the prefix update ahead of it and takes that update from
the tracker, but counters cannot be forwarded that way, because the update's own reset of the counters to one
or zero and every hit before its write hole would both be missing. A hit count read of a prefix, which takes its
counts in its planning hole, therefore waits for every earlier prefix update to be written, as a MAC plan waits
for the MAC updates. A hit count write of a prefix writes in its own write hole, after the update ahead of it,
and needs no such wait.

Scrub write-back
----------------

A scrub read that finds a corrected error in a word raises a write-back of the corrected word, unless it also
raised an aging delete. The write-back takes a plan slot with the scrub read as its first read, and the
scrubber waits for its decision before the next scrub read. It is
cancelled when a forwarded entry writes the same slot, because that slot then holds a newer word with fresh
check bits. Otherwise its write hole writes the corrected word. A write-back that reads its slot again in a
planning hole of its own, after every earlier update of the table has been written, needs no forwarding. It
writes the word as that read corrected it, and is cancelled when the word reads clean or uncorrectable.

A write-back of a VLAN entry, a trie node or a prefix record is placed first in update order (Hazard
tracker), so no entry can be forwarded to it and it always writes the data of its scrub read. A node is
written at its depth's stage and a record in cycle 67, in the write path of the prefix updates, and the
record's hit counters are left as they are. A freed node is scrubbed like any other, and its write-back
rewrites the stale word that no lookup can reach. The port table has no check bits and is not scrubbed.

Scrub pace under churn
----------------------

The scrubber uses only the hole slots that updates leave. A MAC scrub read is taken while the engine holds no
plan and no entry, and a VLAN, trie or record read also needs an empty command FIFO and a trie write path that
has been free for 74 cycles, because it holds the FIFO until it returns. While the budget covers a read, the pace
of the sweep is therefore set by the update traffic alone:

======================================  ==============  ==============  ==========
Update traffic                          MAC reads       other reads     sweep
                                        a second        a second
======================================  ==============  ==============  ==========
none                                    5.75 M          0.97 M          32.7 ms
MAC updates at 1 M/s, in frames of six  4.10 M          0.68 M          46.5 ms
every 6 us
prefix updates, one every 75 cycles     0               0               stopped
table load, commands back to back       0               0               stopped
======================================  ==============  ==============  ==========

With no updates a MAC read takes a hole every 13 core cycles, and the other words one every 77 cycles, since
each holds the FIFO until its read returns in cycle 74. A sweep therefore takes 12,288 / 5.75 M + 29,695 /
0.97 M = 32.7 ms. A frame of six MAC updates keeps the engine busy for about 130 of its 450 cycles, and a VLAN,
trie or record read cannot start while a frame waits in the FIFO, so the sweep takes about 40 % longer. A
prefix update that writes holds the trie for 72 cycles, so at one every 75 cycles the engine never runs
empty, and relocating inserts, which take 82 cycles each, do the same at that rate. Such a churn holds the
scrubber off for as long as it lasts. In the run no read was made in any of its 13 busy stretches of 400 and 600
us, and the longest time without a read after the table load was 610 us. The figures come from ``make
sim-sweep`` on 08fc007 at the lookup core and update engine, with lookups at 62.5 Mpps on both lanes
(``runs/scrub-pace``).

At the smallest legal ``AGING_PERIOD`` of 1 s, every second adds one sweep of reads to the budget, which holds at
most 131,071, so it keeps 3.1 s of budget at any period. A re-authentication storm of MAC updates at the rated
1 M/s stretches the burst after each second from 32.7 to 46.5 ms, and bindings and prefixes still age once per
period. A storm that never lets the engine run empty stops scrub reads, write-backs and aging deletes for its
whole length. The budget keeps up to 3.1 s of the reads that were missed, and the scrubber makes them at the
quiet pace once the storm ends, so aging and the repair of corrected words come late by the length of the storm,
and never early. A single-bit error that lookups find meanwhile stays in its word, and a second error in the same
word during a long storm would leave it uncorrectable.

Models
------

``formal/murphi/messages.m`` checks the messages between the command FIFO, the planner, the hazard tracker,
the holes, the scrubber and the lanes' hit reports. One step is one hole slot, and every RAM access of a hole
is taken at its issue, an order that ``pipeline.m`` shows to hold stage by stage. A message that its receiver
does not expect in its present state is an error (read data for a plan that is not reading, a relocation
return out of turn, scrub data with no scrub read, a write hole for a written entry, a status out of command
order).

``formal/murphi/pipeline.m`` steps the lane cycle by cycle. Holes and one observed lookup pass the stages, and
each touches the port table (both lanes' copies), the VLAN table, the two MAC sub-tables, the three trie
depths and the prefix records at that table's stage. The only stalls are the holes and the only bypass is the
tracker's forwarding. The observed lookup can be issued in any cycle, for any key and address, and its
expected results are fixed at its issue slot, which is where the write-hole record places it. Each hole is
chosen a cycle ahead of its issue, as ``update_schedule`` registers it (``HOLE_DELAY``), so a lookup can issue
in the cycle of a choice, and the plan slot or entry that a chosen hole serves is renumbered when the plans or
the entries move up before it issues.

=========================  ==================================================  ===================================
Item                       messages.m                                          pipeline.m
=========================  ==================================================  ===================================
step                       one hole slot                                       one core cycle
MAC table                  2 sub-tables of 2 buckets of 1 way, 3 keys          same
hashes                     every key on one pair, each key its own pair,       the first two
                           two keys sharing a pair
trie                       none                                                depths 0 to 2, one node per depth,
                                                                               2 prefix ids, 3 prefixes
port and VLAN              none                                                one entry each, two port copies
latency                    2 slots                                             6 stages, reads returned at the end
hole spacing               one per slot                                        2 cycles
hole choice to issue       within the slot                                     1 cycle
relocation holes           1 (2 in one run)                                    1
plans, tracker places      2, 4                                                2, 4
commands                   2 (4 without scrub and lookups)                     2
scrubber, hit lookups      one scrub read, one hitting lookup                  none
start                      any legal placement, counters clear                 any legal placement, 5 tries
quarantine flag            in the quarantine runs                              in ``pipeline-quarantine``
=========================  ==================================================  ===================================

Both models check ownership (a key in at most one slot, and only a candidate slot, between write holes, and
one copy for every lookup in ``pipeline.m``), data (``messages.m`` compares the table with the update order
after every hole slot, ``pipeline.m`` checks every table the observed lookup reads, at its stage), order
(statuses in command order, and every decision consistent with the update order) and visibility (a plan or
entry that is still pending when the bound is reached is an error). ``messages.m`` also checks that an aging
delete never removes a binding inserted or hit since its scrub read, and that every hit report is credited to
the binding it hit or to none. Deadlock freedom follows from the visibility check, because time always
advances and so a stuck engine reaches the bound, and rumur's stuck detection is on as well.

The models leave out the third sub-table and the other ways, error correction (a scrub read may report a
corrected error at will), the per-lane counters (one counter per slot, set or clear), the length of the
aging period (every scrub read ends one), the placement rule beyond what one way per bucket shows, trie depths
beyond the third and more than one node per depth (so a trie full outcome occurs that the full trie never gives),
the management frames, resets, and more than one scrub read in flight. ``pipeline.m`` has no scrubber or hit
counters, and ``messages.m`` no trie, port or VLAN table. Both return planning reads at the end of the lane,
which is the longest window. The lane chapter returns reads per table earlier, which only shortens it.

``formal/murphi/scrub.m`` checks the scrubber against prefix updates and hits, at the messages level of
``messages.m`` (one hole slot a step, every access at the hole's issue, reads returned two slots later). The
trie has depths 0 to 2 with one node each, two prefix ids and two prefixes, 0/1 held at depth 1 and 00/2 at
depth 2, so inserting 00/2 into an empty trie takes a node at each depth below the root and deleting it frees
them, and each prefix reuses the other's node. The words are the three nodes and the two records, each record
with one hit counter. The planner takes a planning hole for every command, decides in update order with the
forwarding rule of the Hazard tracker section, and holds a planning hole back while two earlier prefix
updates are pending, or any when the plan is ordered. Freed nodes are not written and keep their stale words,
as in the engine. The scrubber reads any of the five words, may report a corrected error at will, and raises
an aging delete from a valid record with a clear counter (prefix aging on) or a write-back from a corrected
word, with the prefix taken from the planner's own record of each id. Two CPU commands (inserts and deletes
of either prefix with either tag), one scrub read and one lookup of 00 or 01, which counts at its issue, are
run from every legal trie with any counters.

``scrub.m`` checks data (a lookup of each prefix finds it held with the tag of the update order as of the last
write hole), ownership (held prefixes have their own ids, and a valid record belongs to a held prefix), order
(statuses in command order, every plan decided from the words of the update order, and every write-back
writing the word that the update order holds), aging (an aging delete never removes a prefix inserted or hit
since its scrub read) and visibility, as the other models do. It leaves out the MAC table, the VLAN table,
whose write-back keeps the same rule and is not modelled, the per-lane counters, more than one node per
depth, the trie unit's overlay (the model forwards every retained entry, which ``pipeline.m`` and the
testbench check against the overlay), the hit count commands, resets and the reports' wait for the CPU.

Both MAC models carry the quarantine flag as part of a binding's word, beside its tag. An empty or deleted
slot holds the flag clear, a relocation copies it with the word and the tracker forwards it with the word.
With ``FLAGS`` set every MAC insert may set or clear it, so a re-insert of a held key with the same tag changes
the flag alone, and one binding of the start state may hold it (``messages.m`` any key, ``pipeline.m`` key 1,
set by ``MARKED``). In ``pipeline.m`` the observed lookup must see the flag of the update order at its issue
slot, in whichever slot it finds the binding, which covers a flag changed by one plan while another moves the
binding. ``messages.m`` adds a hit count write of 0 (``COUNT_WRITES``), which the CPU can queue behind an
insert, the scrubber raises no aging delete for a flagged word (``SCRUB_FLAG``), and an aging delete whose
own planning read finds the flag after forwarding is cancelled (``AGING_PLAN_FLAG``). It checks that no aging
delete removes a binding that the update order holds flagged, and that the quarantined count kept by the write
holes equals the flagged bindings in the table after every hole slot. Each write changes the count by its new
flag less the flag of the word it replaces, as the plan saw that word, and a write-back or a hit count write
changes nothing.

A hit count write of 0 declares the binding idle, so hits counted before its write hole no longer renew it
and an aging delete decided after it may remove an unflagged binding. This is the release 1.0 behaviour,
and it is the path by which a binding flagged after its scrub read reaches an aging delete with clear
counters. An insert alone cannot, because it sets the counters.

The release 1.0 configurations run with ``FLAGS`` clear, so the flag stays 0 and they keep their state
counts. With the flag in every insert, the hit count write and a flagged start binding, ``messages`` passed
30 million states without finishing within 300 s, against 4.1 million with the flag clear. The quarantine runs
therefore have their own configurations. ``messages-quarantine`` has no hitting lookup, because the flag does
not change how hits are reported, and ``pipeline-quarantine`` has MAC updates alone. The models leave out
the five copies of the flag and the hidden quarantined word of the lookup (an uncorrectable word among the
12), the merge and ``PRECEDENCE``, hit count writes of other values than 0, and the clearing of the count by
a core reset.

Findings
~~~~~~~~

Each rule above that a model rejects is kept in its model as a constant, so the counterexample can be made
again. ``make -C formal/murphi model-naive`` runs them all and passes only if each fails on its own check. The
counterexamples are the directed cases of ``tests/cases/update_protocol``.

=======================  ============================================  ====================================  =============================
Run                      Rule checked                                  Failing check                         Case
=======================  ============================================  ====================================  =============================
naive-retention-mac      entry dropped at its write hole               MAC lookup outside the update order   ``insert_same_bucket``
naive-retention          same, one key inserted twice                  insert missed a held binding          ``reinsert_same_key``
naive-write-back         same, scrub write-back                        table differs from the update order   ``write_back_after_insert``
naive-retention-prefix   same, trie delete then insert                 prefix lookup outside the order       ``prefix_delete_then_insert``
naive-aging              aging delete not checked at planning          renewed binding removed               ``aging_after_renew``
naive-quarantine         aging ignores the flag                        quarantined binding removed           ``quarantine_idle``
naive-quarantine-plan    flagged words not raised, flag not checked    quarantined binding removed           ``aging_after_quarantine``
                         at planning
naive-hit-drain          entry not kept for late hit reports           hit credited to a deleted binding     ``hit_after_delete``
naive-count-forward      counters forwarded from the scrub read        renewed binding removed               ``aging_after_move``
serialized-scrub         per-table serialization, scrub read free      table differs from the update order   ``write_back_after_insert``
write-at-issue           every RAM written at the hole's issue         prefix lookup outside the order       ``record_write_stage``
split-move               move written in two holes                     binding found in two slots            ``move_in_one_hole``
naive-flag-forward       tag forwarded without the flag                flag outside the update order         ``flag_change_during_move``
tight-bound              bound one hole slot below the model's         write hole later than the bound       ``visibility_worst_case``
tight-bound-pipeline     bound one cycle below the model's             write hole later than the bound       ``visibility_worst_case``
naive-slot               chosen hole keeps its plan slot when the      read hole issued for a plan not       ``proof-slot-selftest``
                         plan ahead is decided                         reading
naive-trie-write-back    raised command enters behind CPU commands     write-back restores a changed word    ``trie_write_back_after_insert``
naive-record-write-back  same, records only                            write-back restores a changed word    ``record_write_back_after_insert``
naive-prefix-aging       prefix aging decided from the scrub read      renewed prefix removed                ``prefix_aging_after_hit``
naive-aging-order        raised behind, aging delete not ordered       renewed prefix removed                ``prefix_aging_after_renew``
scrub-beside-plan        scrub hole while a prefix plan reads          write-back restores a changed word    ``scrub_beside_prefix_plan``
naive-retention-scrub    entry dropped at its write hole (scrub.m)     plan outside the update order         ``prefix_insert_twice``
tight-bound-scrub        bound one hole slot below the model's         write hole later than the bound       ``insert_behind_trie_write_back``
=======================  ============================================  ====================================  =============================

``prefix_aging_idle`` and ``prefix_aging_off`` check the two settings of prefix aging on an idle prefix, and
``write_back_of_every_table`` checks that a node, record and VLAN write-back writes its word, by the error
counts of the lookups that follow. It fails with a trie and VLAN write hole that writes nothing. These have no
model run behind them. Three cases come from the RTL rather than a model, because the models have no
prefix hit counters.
``prefix_read_behind_insert`` reads the hit counts of a prefix right behind its insert, and it fails with
counts of zero when the prefix hit count read is allowed to pass the pending insert like other prefix plans.
``prefix_write_then_read`` reads a prefix's counts, writes them and reads them again, and it fails with the
old counts when the write hole of a prefix hit count write does not reach the trie unit.
``prefix_write_beside_mac`` writes a prefix's counts behind a MAC insert, and it fails with the binding's
counters cleared when that write hole is also taken as MAC counter work.

``make -C formal/murphi model-mutants`` plants faults for the checks that no rule above reaches: one lane's
port copy not written, the VLAN written a stage late, an insert placed in a slot that is not a candidate (in
each model), a command FIFO that serves the newest command first, a relocation return sent as planning
data, and a write-back that adds its word's flag to the quarantined count. Each fails on the check it targets
(port, VLAN, ownership, status order, unexpected message, quarantined count).

The models also settled these points:

* A flagged binding is safe from aging only if the aging delete checks the flag in its own planning read.
  ``naive-quarantine-plan`` skips flagged words at the scrub read alone and fails: the scrub read finds the
  binding idle and unflagged, a re-insert sets the flag, a hit count write of 0 clears the counters the
  insert set, and the aging delete removes the binding. The check at planning alone passes with the scrubber
  raising aging deletes for flagged words as well (``SCRUB_FLAG`` clear), so the scrubber's skip only saves
  the holes of deletes that would be cancelled.
* The quarantined count stays exact when each write takes its change from the word it replaces as the plan
  saw it after forwarding, including a move (the resident's copy adds its flag and the overwritten slot takes
  it off again) and an aging delete. A write-back must change nothing.
* The flag has to travel with the tag wherever the tracker forwards a word. ``naive-flag-forward`` forwarded
  the tag of a pending re-insert but kept the flag of the plan's read, and a binding moved by a later insert
  lost the flag set by the re-insert. The update engine holds every MAC plan until the earlier MAC updates
  are written, so no MAC word is forwarded there, and ``flag_change_during_move`` checks the moved copy on
  the engine.

* Forwarding has to be counted from each read. ``naive-count-forward`` forwarded counters to an aging delete
  from its scrub read. A move's counter copy, written before the aging delete's own planning read, was then
  applied again over a counter that a later delete had cleared, and a binding hit since the scrub read was
  deleted.
* Retention has to last a lane latency beyond the write hole for the hit reports of lookups issued before it.
* Plans are decided in update order, and a plan whose reads return early waits.
* An aging delete is cancelled from the counters read in its own planning hole, which the scrub read's
  clear, the insert's restart and the lanes' hits make exact.
* The tight visibility bound is 3L + 2R - 1 hole slots in ``messages.m`` (checked for L = 2 with R = 1, 2
  and 3, and for L = 3) and 3S + 3 cycles in ``pipeline.m`` with the hole issued in the cycle of its choice
  (checked for S = 6 and 8 with G = 2, 3 and 4). The cycle from choice to issue adds one cycle to each of the
  three holes of a MAC insert in sequence, planning, relocation and write, so the bound of ``pipeline.m`` is
  3S + 6 cycles with the register. The formula of the Visibility section covers both.
* A hole chosen a cycle ahead must follow its plan when the plans move up. ``naive-slot`` keeps the slot of the
  choice, and a planning hole chosen for the second plan in the cycle that the first is decided then issues
  for a slot that holds another plan or none. Its counterexample is checked on the RTL by the visibility
  proof, which asserts that every planning hole issues for a plan in its first reading cycle and every
  relocation hole for the oldest plan with the matching relocation count. ``proof-slot-selftest`` keeps the
  slot of the choice in a copy of ``update_schedule`` and must fail that assertion. No directed case of
  ``tests/cases/update_protocol`` produces the interleaving, which needs a planning hole chosen in the exact
  cycle of a decision.
* A per-table serialized engine is correct without forwarding (``messages-serialized``) only with the scrub
  read serialized as well.
* A trie or record write-back decided from its scrub read is correct only as the first update after that read.
  Placed behind the CPU commands that waited (``naive-trie-write-back``), or raised by a scrub hole taken beside
  a prefix plan (``scrub-beside-plan``), it writes back a node or record that a prefix update had changed.
* Prefix aging needs no hold when the aging delete is ordered and reads the counters again
  (``scrub-ordered-aging`` passes), and an unordered one behind an insert removes the renewed prefix
  (``naive-aging-order``). The engine places the aging delete first all the same, because the hold is there for
  the write-backs, and keeps it ordered.
* The tight bound of ``scrub.m`` is 4 hole slots. A command held in the FIFO behind a scrub read counts from
  its intake, so the hold does not change it.

Runs
~~~~

``make -C formal/murphi model`` checks that rumur is installed, writes each configuration's model with its
constants, generates the verifier with ``rumur --deadlock-detection stuck --threads 4``, compiles it with
``cc -O2 -mcx16 -std=c11 -lpthread`` and runs it under a 300 s time-out. A time-out, a missing tool or any
error fails the target. Rumur has no option that undefines fields, so the models undefine every field that
holds nothing (free plan and tracker places, the tag of an empty word or an absent binding, a finished
lookup), and the verifier reports a read of an undefined field as an error. The figures below are from one
run of the three targets on a shared 15-core machine, which took 810 s, 675 s and 120 s of wall time with about
20 s of C compilation per run. ``messages-quarantine-plan-check`` and ``mutant-quarantine-count`` were run
on their own afterwards. Every failing run of ``model-naive`` stops within 80 s. Its state count changes a
little from run to run, because the four threads reach the first error in different orders.

==============================  ==========================================  ===========  ===========  =======
Run                             Configuration                               States       Rules fired  Time
==============================  ==========================================  ===========  ===========  =======
messages                        default (hash: each key its own pair)       4,076,280    7,937,611    52 s
messages-shared-pair            every key on one pair                       1,953,377    3,782,258    23 s
messages-half-shared            two keys sharing a pair                     3,029,450    5,885,584    38 s
messages-commands               4 commands, no scrub or lookup              1,093,892    1,900,562    12 s
messages-reloc2                 as above, 2 relocation holes                1,274,348    2,201,492    13 s
messages-serialized             serialized planner with serialized scrub    1,988,645    3,696,952    23 s
messages-quarantine             flags, hit count writes, no lookup          5,827,415    9,540,333    64 s
messages-quarantine-plan-check  same, flagged words raise aging deletes     5,706,647    9,420,969    59 s
messages-quarantine-commands    flags, 3 commands, one pair, no scrub       1,857,303    2,868,528    19 s
pipeline-mac                    port, VLAN and MAC updates                  10,569,333   15,104,629   53 s
pipeline-mac-shared-pair        same, every key on one pair                 6,496,583    9,254,887    33 s
pipeline-prefix                 port, VLAN and prefix updates               2,214,807    3,184,181    11 s
pipeline-quarantine             MAC updates with flags, key 1 may start     26,877,288   38,228,361   137 s
                                flagged
scrub                           default                                     160,436      450,688      2 s
scrub-wide                      3 commands, 2 scrub reads, 2 lookups        2,810,291    8,962,735    34 s
scrub-no-prefix-aging           no prefix aging, 3 commands, 2 scrub reads  976,473      3,005,319    12 s
scrub-ordered-aging             no hold, no write-back, ordered aging       108,522      284,104      1 s
==============================  ==========================================  ===========  ===========  =======

The visibility bound did not move. The quarantine runs pass at the bounds of the release 1.0 runs (3L + 2R - 1
hole slots, 3S + 6 cycles with the hole register), because setting or clearing the flag is a re-insert and
takes the holes of one.

Directed cases
--------------

Each file of ``tests/cases/update_protocol`` is one case for the update engine's testbench. A line holds one
directive or one timed action, and ``#`` starts a comment. Keys are named ``K1`` to ``K3``. A key line names
the key's bucket in sub-table 0 and in sub-table 1 with a letter, and keys with the same letter share that
bucket. The testbench picks keys and hash rows that give this pattern and fills sub-table 2 and the other ways
of every named bucket beforehand with bindings that cannot move, so each named bucket has one usable way.
``mac none`` is a MAC address with no binding, and the address 192.0.2.1 matches no prefix. The precedence is
MAC, IPv4, VLAN, port.

==========================================================  ==================================================
Line                                                        Meaning
==========================================================  ==================================================
``case <name>``                                             name of the case
``found <model> <run> <check>``                             the model run whose counterexample this is
``key <K> <bucket> <bucket>``                               buckets of the key in sub-tables 0 and 1
``preload mac <K> sub <s> tag <t> [idle] [quarantine]``     binding written before cycle 0, counters clear
                                                            when ``idle``, flagged when ``quarantine``
``preload prefix <a.b.c.d/n> tag <t> [idle]``               prefix written before cycle 0, its record's
                                                            counters cleared when ``idle``
``aging prefixes on``                                       ``AGING_PERIOD`` bit 16 set from the start
``@<c> <action>``                                           action in core cycle ``c`` of the case
``+<n> after <event> <action>``                             action ``n`` cycles after the issue of an event
``stream from <event> to <time> <lookup>``                  the lookup in every issue slot of the interval
``status <i> done|full|absent [data <hex>]``                status of the ``i``-th command of the case, and
                                                            its data
``bound <i>``                                               command ``i`` completes within the engine's bound
``@end <lookup or expect>``                                 after every command has completed
==========================================================  ==================================================

An event is ``plan <i>``, ``write <i>`` (the planning or write hole of the ``i``-th command) or ``scrub`` (the
forced scrub hole), and a time is either ``@<c>`` or ``+<n> after <event>``. The actions are ``insert mac <K>
tag <t> [quarantine]``, ``delete mac <K>``, ``write mac <K> value <v>`` (a hit count write of kind 0),
``insert prefix <p> tag <t>``, ``delete prefix <p>``, ``read prefix <p>`` (a hit count read of kind 1),
``scrub sub <s> of <K> [corrected]``, ``scrub depth <d> of <p> [corrected]`` (the
node at depth ``d`` on the path of prefix ``p`` after the preloads, the root for depth 0),
``scrub record of <p> [corrected]`` (the record of the preloaded prefix ``p``), ``scrub vlan of <K|none>
[corrected]`` (the VLAN entry of the key) and ``lookup <lookup>``, where a
lookup is ``lane <A|B> mac <K|none> ip <address> expect <result>``. A command is pushed into the command FIFO at its time. A scrub action makes the
scrubber's next read that slot, granted when no update hole is due, and ``corrected`` plants a single-bit
error in the word first. A result is ``mac <tag>``, ``ipv4 <tag>``, ``quarantine <tag>`` (source 5) or
``default``, and ``<result> until write
<i> then <result>`` changes at that write hole. The final checks are ``expect copies <K> <n>`` (slots holding
the key), ``expect hits sub <s> of <K> lane <L> <n>``, ``expect aging-reports <n>`` and ``expect
quarantine-state <n>`` (the engine's ``quarantined`` output after the end). Every lookup is also
checked by the scoreboard with the write-hole records. The cycles in the cases are set for the 80-cycle lane
so that the interleaving of the counterexample occurs, rather than copied from the models, except in
``hit_after_delete``, whose lookup must fall between a planning hole and a write hole that the update engine
issues 10 to 20 cycles apart. A preload marked ``idle`` is followed by a scrub read of its slot or record, which
clears the counters that its insert set (for a record only while prefix aging is on). ``expect hits`` is read by a scrub read of the slot after the end, and ``expect
aging-reports`` counts the reports the engine raised.
