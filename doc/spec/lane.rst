Lane pipeline
=============

The lookup core (``lookup_core``) holds the two lanes and every lookup table. Lane A serves side A and
lane B side B. Both lanes run in lockstep in the 75 MHz core domain and share the table RAMs, lane A on
port A and lane B on port B of every true dual-port block. The port table and the trie levels in LUT RAM
are kept once per lane. Each lane is a pipeline of fixed latency that takes one entry per cycle and reads
every table at its own stage, so results leave in issue order without a reorder buffer. The table formats,
the SECDED codes, the hashes, the walk, the precedence and the counters are those of the lookup chapter.

A result leaves 71 cycles after its entry was issued (947 ns at 75 MHz), within the budget's allowance of
about 80 cycles.

Issue and results
-----------------

The cycle in which an entry is presented at the issue ports is cycle 0 of that entry, and every cycle
number in this chapter counts from it. An entry is taken only while ``ready`` is high and no hole is
presented in the same cycle. A cycle with no entry is a bubble.

=====================  =========  =============================================================================
Port                   Direction  Use
=====================  =========  =============================================================================
``ready``              out        the tables are cleared and entries and holes are taken
``issue_valid[l]``     in         lane ``l`` takes an entry this cycle
``issue_kind[l]``      in         0 lookup, 1 error answer for a gap sequence, 2 end marker
``issue_sequence[l]``  in         sequence of a lookup or of a gap answer, unused for an end marker
``issue_descriptor``   in         port, VLAN, MAC and IPv4 of a lookup (``descriptor_t``)
``result_valid[l]``    out        a result of lane ``l`` in cycle 71 of its entry
``result[l]``          out        ``result_entry_t``: sequence, tag, source, or ``end_marker`` alone
``issued[l]``          out        a lookup or gap answer has been taken since the core reset
``last_sequence[l]``   out        sequence of the last lookup or gap answer taken
=====================  =========  =============================================================================

A lookup is answered as the lookup chapter states. A gap answer carries the default tag and source 7, and an
end marker passes through in its place in the order. Both read no table and count no error. The default tag
and the precedence used by an entry are those in force at its issue, because both registers change only when
a hole reaches the merge stage (below). ``issued`` and ``last_sequence`` are the write-hole record. In the
cycle a hole is presented they cover exactly the entries issued before it.

Front ends
----------

The core (``ermine_core``) puts a front end (``lane_issue``) between each side's receive crossing and its lane.
A lane entry with a gap count of ``n`` becomes ``n`` gap answers for the sequences before its own, followed by
the lookup or end marker that the entry carries, in consecutive issue cycles. An entry that the receive side
leaves behind when its stream drains is followed by one end marker. The front end presents an entry in the
cycle in which the crossing shows it, and takes it only in a cycle in which the lane takes an entry, so every
cycle of a hole holds both front ends where they are.

Results go to each side's result crossing as they leave the lane, because the lane has fixed latency and can
not stall. A result that meets a full crossing is lost and counted in ``dropped_count``, which the budgets
chapter shows cannot happen at the rated load.

The links' core-side ends are held in reset from the start of a core reset until ``ready`` rises, so that the
crossings accept no entry while the tables are cleared. During those 2,048 cycles the transmitters send status
slots and the switch chip gives its packets the default tag, as after any core reset.

Stages
------

=============  ==============================================================================================
Cycle          Work
=============  ==============================================================================================
1              entry registered, hash tables read, four partial parities of the table words per bucket bit
2              parities summed, bucket addresses registered
3              MAC blocks addressed
4              hit counters of the three buckets addressed
5              24 MAC words registered in the fabric
6              MAC syndromes
7              MAC correction and key compare
7              hit counters registered and laid over with the writes they missed
8              first matching slot, MAC error, ECC counts, hit counter of the matching slot changed
9              hit counter written
1 to 67        trie walk, depth ``d`` addressed in cycle ``2d + 1`` and corrected in ``2d + 3``
67             leaf corrected, prefix record addressed with the best match, VLAN entry addressed
68             prefix hit counters addressed with the record's index
69             record and VLAN entry corrected, port table read, sources registered
70             precedence merge
71             result at the outputs
72             prefix hit counter of the record changed if the IPv4 source hit
73             prefix hit counter written
=============  ==============================================================================================

Every block RAM uses its output register (``REGMODE OUTREG``), so a word addressed in cycle ``c`` is at the
block's output in cycle ``c + 2``. The LUT RAM levels of the trie register their address and their output in
the same way, so every level has the same timing. In the cycle a word arrives, it is corrected and its child
index for the next depth is selected and taken to the next level's address, which gives the walk its two
cycles per depth (cycles 1 to 67 for 33 levels). The decode of a node is not waited for. A lane reads every
depth whatever the walk found, and a walk that has stopped only stops counting and updating its match.

The MAC words are not on the walk's path, and the 60 blocks that hold them lie all over the die. Their
addresses therefore leave registers that feed nothing else, and the words are registered in the fabric before
any logic, so the syndrome, the correction and the compare take a cycle each. The VLAN entry and the port
table are read late, when the port and VLAN numbers are all a lane still carries of its descriptor, instead of
carrying their results through the trie stages.

=================  =========  ==========  ================================================================
Table              Access     Word        Organization
=================  =========  ==========  ================================================================
MAC                3          5           12 x 5 blocks of 1K x 18, bucket ``H_m`` to sub-table ``m``
trie depth 0       1          3           one register
trie depths 1-7    2d + 1     2d + 3      LUT RAM, one copy per lane
trie depths 8-31   2d + 1     2d + 3      3 blocks of 1K x 18 per depth, depths 8 and 9 in the low part
trie depth 32      65         67          1 block of 1K x 18
prefix records     67         69          2 blocks of 1K x 18
VLAN               67         69          6 blocks of 4K x 4
port               69         69          LUT RAM, one copy per lane, read without a register
=================  =========  ==========  ================================================================

The tables take 141 blocks. With ``PLACE_TRIE`` set (the default) the trie blocks are fixed by ``BEL``
attributes in walk order, as the floorplan places them: depths 8 to 19 from left to right in the middle nine
groups of the block RAM row at tile row 46, depths 20 to 31 from right to left beneath them in row 70, and the
leaves at X19/Y70. The three blocks of a depth are neighbours, so the address of each depth only travels to
the next group of blocks. The MAC hole inputs are presented in cycle 2 and registered with the lookups' bucket
addresses.

Holes
-----

A hole is a cycle in which both lanes take a hole instead of an entry. It travels down both pipelines like
an entry. At each table's access cycle the hole owns that table's ports, because every other slot in the
pipeline is then at another stage. The update engine drives the access of each table in that table's access
cycle of the hole, and the core presents each table's reads in a fixed later cycle. A hole therefore has two
accesses to every block RAM, one per port. Every lookup issued before the hole sees none of its writes, and
every lookup issued after it sees all of them.

The reads are presented per table and not gathered at the end of the pipeline. Holding every read of a hole
until cycle 71 would need about 4,400 bits for each of the up to eight holes in flight, while an update engine
that follows the stages keeps only the words its plan needs.

Hole inputs
~~~~~~~~~~~

Port ``p`` of each table is the port that lane ``p`` uses for its lookups. The key of a port gives the
addresses that a lookup with that key would read, unless an input below replaces them.

==============================  ======  ====================================================================
Input                           Cycle   Use
==============================  ======  ====================================================================
``hole``                        0       both lanes take a hole (taken only while ``ready`` is high)
``hole_key[p]``                 0       port, VLAN, MAC and IPv4 of port ``p`` (``descriptor_t``)
``hole_default_write``,         0       new ``DEFAULT_TAG``, in force for entries issued after the hole
``hole_default_tag``
``hole_precedence_write``,      0       new ``PRECEDENCE``, in force for entries issued after the hole
``hole_precedence``
``hole_bucket_select[p]``       2       ``hole_bucket[p][m]`` replaces the hashed bucket of every sub-table
``hole_mac_write[p][4m+w]``     2       writes ``hole_mac_word[p]`` to way ``w`` of sub-table ``m``
``hole_node_select[p][d]``      2d + 1  ``hole_node_index[p][d]`` replaces the walk's index at depth ``d``
``hole_node_write[p][d]``       2d + 1  writes ``hole_node_word[p][d]`` (a leaf in bits 15:0 at depth 32)
``hole_record_select[p]``       67      ``hole_record_address[p]`` replaces the best match
``hole_record_write[p]``        67      writes ``hole_record_word[p]``
``hole_vlan_write[p]``          67      writes ``hole_vlan_word[p]`` to the key's VLAN entry
``hole_port_write``             69      writes ``hole_port_entry`` to the port entry of ``hole_key[0]``
``hole_count_select``,          4       ``hole_count_bucket[m]`` replaces the bucket of sub-table ``m`` for
``hole_count_bucket``                   the hit counters of both lanes
``hole_count_mode[m]``,         8       changes the counter of way ``hole_count_way[m]`` in sub-table ``m``
``hole_count_way[m]``                   on both lanes: 0 keeps it, 1 writes ``hole_count_value``, 2 copies
                                        the lane's own counter of RAM ``hole_count_source`` as read in this
                                        hole
``hole_count_value``,           8       value written, RAM whose counter is copied
``hole_count_source``
``hole_prefix_count_select``,   68      ``hole_prefix_count_address`` replaces the record index for the
``hole_prefix_count_address``           prefix hit counters of both lanes
``hole_prefix_count_write``,    72      writes ``hole_prefix_count_value`` to that record's counter on both
``hole_prefix_count_value``             lanes
==============================  ======  ====================================================================

Words are written as stored, check bits included, so the update engine encodes them and applies
``ERROR_INJECT``. Without a select, a hole walks the trie and hashes the key exactly as a lookup does, so a
planning hole with the key of a prefix or a binding in ``hole_key[0]`` returns the words on its path. A hole's
walk stops taking best matches below the depth in the port field of its key, so a planning hole with a prefix
and its length there addresses the prefix hit counters of that prefix's record when it is held. The indices
read along the path do not depend on the port field. Every
input is ignored outside its cycle, and in a cycle without a hole at that stage.

The update engine must keep to these rules:

* The two ports of a block never address the same word in one hole if either of them writes it. The data read
  by a port that writes is not defined.
* The trie depths 0 to 7 and the port table take one write per hole, from port A (``hole_node_write[0][d]``,
  ``hole_port_write``). Port B reads its own copy. The lookup chapter writes each depth at most once in a
  hole.
* At most 16 holes that write ``DEFAULT_TAG`` or ``PRECEDENCE`` are in the pipeline at once. The rated hole
  rate of one in ten cycles allows at most eight holes of any kind in flight.
* Every word input (``hole_mac_word``, ``hole_node_word``, ``hole_record_word``, ``hole_vlan_word`` and
  ``hole_port_entry``) is zero in every cycle in which no hole of the update engine is at its stage. The
  clearing after a reset writes these inputs as presented, which saves a multiplexer on every RAM data bit.

Hole reads
~~~~~~~~~~

Every read is valid in the cycle given below, and the outputs hold it until the next hole reaches the same
stage. A read word is corrected as for a lookup and carries its status (0 clean, 1 corrected, 2
uncorrectable). Reads by a hole are not counted in ``ECC_COUNT``.

===========================  ======  ==========================================================================
Output                       Cycle   Contents
===========================  ======  ==========================================================================
``hole_mac_valid``           8       a hole's MAC reads are presented
``hole_bucket_read[p]``      8       the three buckets read by port ``p``
``hole_mac_read[p][r]``      8       ``mac_read_t`` of RAM ``r = 4m + w``: status, 82 data bits
``hole_node_valid[d]``       2d + 4  a hole's depth ``d`` reads are presented
``hole_node_read[p][d]``     2d + 4  ``node_read_t``: index read, status, 33 data bits (a leaf in the node
                                     format, prefix id in 31:22 and its valid bit in 32)
``hole_done``                71      the hole leaves the pipeline, with the reads below
``hole_record_read[p]``      71      ``record_read_t``: address read, status, 18 data bits
``hole_vlan_read[p]``        71      ``entry_read_t``: status, 18 data bits
``hole_port_read[p]``        71      port entry of ``hole_key[p]``, 17 bits (0 for ports 48 to 63)
``hole_count_valid``         9       a hole's hit counter reads are presented
``hole_count_read[l][r]``    9       lane ``l``'s hit counter of the slot of RAM ``r`` in the bucket read,
                                     before the hole's own change
``hole_prefix_count_read``   73      lane ``l``'s prefix hit counter of the record addressed in cycle 68,
``[l]``                              before the hole's own change
===========================  ======  ==========================================================================

The index returned at each depth is the one read, either the walk's child index or the selected one. The
index of depths below 10 is as presented, and only its low ``d`` bits address the level.

Hit counters
------------

Each lane keeps an 8-bit hit counter for every MAC slot (``lookup_count``, three per lane, one per
sub-table). A sub-table's counters sit in two blocks of 1K x 18, addressed by bucket, with one way in each
9-bit byte, so a counter is written alone through the byte enables. Port A reads and port B writes. A lane
addresses the three buckets of its slot in cycle 4. The words leave the blocks in cycle 6 and are registered in
the fabric, the lane adds one to the counter of the slot that matched in cycle 8, and the counter is written in
cycle 9. A word addressed in cycle 4 misses the writes of the five slots issued just before. The writes of the
four older ones are kept and laid over the word in cycle 7, newest last, and the write of the slot just ahead,
formed in that cycle, replaces the counter in cycle 8 when the two slots share a bucket. The change in cycle 8
therefore starts from registers: the matching way is known from the registered key compare, and because at
most one way matches, its counter is taken by an OR of the ways rather than by the index of the match. A
counter stops at 255.

A hole reads and changes the counters in the same cycles, through the same ports, so lookups and holes reach
the counters in issue order. A lookup issued before a write hole is counted before the hole changes its slot,
and one issued after it is counted after, whatever the distance between them. No hit is held back, moved or
dropped, and the tracker keeps no entry for late hits. The hole's change is one of the modes above in each
sub-table, the same on both lanes. Because each sub-table has one write port, a hole changes at most one
counter per sub-table, which is all that a move needs (the resident's new slot and the new binding's slot lie
in different sub-tables).

The counters are cleared with the tables after a core reset, by the clearing slots in cycle 9.

Each lane keeps an 8-bit hit counter for every prefix record as well, in one more ``lookup_count`` of one
1K x 18 block per lane. The record index that addressed the record in cycle 67 is registered and addresses the
counters in cycle 68, after the hole's select, so the leaf's correction does not also drive the counter block.
The counter is changed in cycle 72, when a lookup whose IPv4 source hit (walk without an uncorrectable node, a
best match, a readable and valid record) adds one, and written in cycle 73. A hole reads the record's counters
in the same cycles and may write them. The lay-over of missed writes is the one of the MAC counters, four
cycles from address to change, and the clearing slots clear these counters in cycle 72.

The counter is 8 bits wide because the hit count write sets one byte on both lanes, and a wider counter
would hold values that no write can set and double the blocks. Aging needs only zero or not zero, and a
counter that stops at 255 keeps that answer. A hit count read returns each lane's counter zero-extended to
16 bits.

Registers
---------

=================================  ==========================================================================
Port                               Use
=================================  ==========================================================================
``hash_fill``                      write port of the lanes' hash tables, driven by the fill in the update
                                   engine
``precedence``, ``default_tag``    the values at the merge stage
``ecc_count_write[t]``,            loads ``ECC_COUNT`` of table ``t``: corrected count from bits 15:0,
``ecc_count_value``                uncorrectable count from bits 31:16
``ecc_corrected[t]``,              ``ECC_COUNT`` of table ``t``
``ecc_uncorrectable[t]``
``ecc_address[t]``,                ``ECC_ADDRESS`` of table ``t``, address and uncorrectable flag
``ecc_address_uncorrectable[t]``
=================================  ==========================================================================

The refusal of a hash row write while the MAC table holds a binding is made by the register bus, which knows
``TABLE_STATE``. The counters add every word the lookup chapter counts, at most four cycles after the word is
corrected, and a load takes the place of the additions of its cycle. Within one cycle the last error address
is taken from lane B before lane A, from the highest MAC RAM number, and in the trie from the lowest depth,
which belongs to the latest lookup.

Reset
-----

A core reset clears every table. For 2,048 cycles after the reset ends, the issue stage puts a clearing slot
into both lanes in every cycle, and each clearing slot writes the word inputs (zero, see the rules above) at
its own address at every table's stage, through both ports and into both copies of every LUT RAM. Port A
counts up and port B counts down from the top, and the VLAN table takes its lower half on port A and its upper
half on port B. The addresses travel in the slot's key, so every table takes its clearing controls from its
own stage registers and no net spans the die. ``ready`` rises 2,048 cycles (27.3 us) after the reset ends, and
the first entry or hole can be presented in that cycle. An entry issued after the last clearing slot reaches
every table after it, so it sees every table cleared.

The hash tables are filled with the reset rows (lookup chapter, Hash tables), ``PRECEDENCE`` returns to 0x2A3 and ``DEFAULT_TAG`` to 0, and the counters
and error addresses to zero. Only the slot kinds, the clearing state, the register queue and the registers are
reset. The data registers of the pipeline are not.

Resources and timing
--------------------

The core was synthesized alone (``read_slang`` and ``synth_ecp5 -top lookup_core``, yosys 0.69) and placed and
routed out of context (``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100
--placer static``, nextpnr 0.11.1) on seeds 1, 2 and 3, on the working tree of 22 December 2026 with the MAC
and prefix hit counters. The ``-nowidelut`` count maps every multiplexer into LUT4. The figures without the
counters are those recorded for the commit before them, except its ``-nowidelut`` count, which was taken in the
same way.

======================  ==========  ==========  ===========================================================
Resource                Used        Before      Note
======================  ==========  ==========  ===========================================================
LUT4 (synthesis)        30,930      28,329      MAC 8,634 and trie levels about 9,100 before the counters,
                                                error counters 2,442
PFUMX and L6MUX21       5,301       4,665       wide multiplexers beside the LUT4
LUT4, ``-nowidelut``    27,861      25,512      the hit counters take about 2,300
TRELLIS_COMB (placed)   33,760      30,847      40 % of the device
TRELLIS_FF              29,532      27,813      35 %, mostly pipeline and hole read registers
TRELLIS_DPR16X4         390         390         trie depths 1 to 7 and the port table, both copies
DP16KD                  155         141         75 %, all with ``REGMODE OUTREG``, 12 for the MAC hit
                                                counters and 2 for the prefix hit counters
======================  ==========  ==========  ===========================================================

The walk's LUT count is close to the estimate of the design review (10,500 for both trie walkers), and the
MAC logic is above its 6,900 because every one of the 24 words has its own decoder and the hole read path.

=============  ===========  ===========  ==========================================================
Seed           Fmax         Before       Critical path
=============  ===========  ===========  ==========================================================
1              108.8 MHz    111.8 MHz    depth 19 block, lane B decoder, depth 20 address
2              107.7 MHz    104.4 MHz    depth 11 block, lane B decoder, depth 12 address
3              108.1 MHz    111.9 MHz    depth 15 block, lane B decoder, depth 16 address
=============  ===========  ===========  ==========================================================

The hit counters are not on any critical path. Their change in cycle 8 starts from registers, because an
earlier cut that selected the counter by the index of the matching way and laid the missed writes over the
word in the same cycle reached only 75 to 82 MHz after placement, and it was not routed. The prefix counters
take their address from a register for the same reason, a cycle after the record.
Every seed meets 100 MHz, a third above the core clock. Five changes decided this, each after a run that
showed its path. The correctable syndromes are a table rather than the OR of every flip signal, which took
3,800 LUT4 out of the MAC logic and shortened the status logic of every decoder. The syndrome is summed in
groups of four that synthesis keeps, because it had built the 16-input parity of a node as a chain of four
LUTs (91.9 MHz before). The MAC words are registered in the fabric before their syndrome (93.6 MHz before,
from a MAC block through the syndrome and the correctable table, which synthesis had moved ahead of the
syndrome register), and the MAC addresses leave registers that feed nothing else (86.4 MHz before, from a
stage register through the bucket multiplexer across the die). The trie blocks sit on fixed sites in walk
order, because the placer had put a depth's blocks more than 50 tiles from the decoder that addresses them
(94.6 and 95.8 MHz before). Hold is not checked in an out-of-context run.

Verification
------------

The unit testbench (``sim/unit/lookup``) resets the core, writes the registers of the model's lookup vectors,
loads every table word of the vectors through write holes at the rated spacing (up to eight holes in the
pipeline at once) and reads every word back through holes. It then runs the 400 cases on both lanes in file
order, with random bubbles, gap answers, end markers and empty holes between them. Every result slot is
compared whole with the vectors (type, sequence, tag, source and CRC-6), every result must leave exactly 71
cycles after its entry, and the four pairs of counts must equal the vectors' counts. For each of the port,
VLAN, MAC and IPv4 sources the testbench then puts a write hole between lookups of one descriptor on both
lanes and checks that every lookup before the hole sees none of its writes and every lookup after it sees
all of them. A hole then sets the hit counters of the MAC binding just written to 250, eight lookups on lane A
and three on lane B follow it back to back, so that lane A's counter stops at 255, and the next hole must read
255 and 253. A copy of those counters into another sub-table and a clear are read back in the same way. With
the write of the slot just ahead left out of the lay-over, this check fails. Then one bad word per table is
written and looked up, and its address and status must appear
in ``ECC_ADDRESS`` with the counts moved by one.

The Verilator build randomizes every register and LUT RAM bit at start, and after the checks above the
testbench resets the core in mid-traffic and runs 60 of the cases again, which must all miss with the reset
default tag and count no error, so a word that the clearing misses fails the run (seen with the clearing slots
removed). The block RAMs are the project's behavioural model (``sim/models/DP16KD.sv``). The self-test runs
the testbench on a copy of the vectors with one bit of one expected result slot flipped and on a copy with a
wrong MAC count, and passes only if both runs fail.

=================================================================  ==============================================
Command (from the repository root)                                 Use
=================================================================  ==============================================
``make -f sim/unit/lookup/lookup.mk lookup-unit``                  build, three seeds and the self-test, about
                                                                   one minute
``make -f sim/unit/lookup/lookup.mk lookup-lint``                  Verilator lint of the core with ``-Wall``
=================================================================  ==============================================

The testbench does not check the error address when words of several lookups fail in the same cycle, and it
has not been run in Icarus or on the synthesized netlist.
