Lookup
======

A lane issues one lookup per core cycle and reads every table at a fixed stage. The lookup reads the port
entry of the ingress port, the VLAN entry, the four ways of one bucket in each of the three MAC sub-tables,
one trie node per depth along the source address, and the record of the longest matching prefix. Every
table word except the port entry is protected by SECDED and is corrected as it is read. The precedence
register then picks the tag from the sources that hit.

The Python model in ``model/ermine_model`` defines this chapter bit for bit. The lookup RTL is checked
against it tag for tag, and the testbench's scoreboard applies updates to it at the points recorded by the
write holes. The model uses the standard library of Python 3.11 only.

Tables
------

=====================  ===================  ======  ==========  ====================================  ======
Table                  Words                Width   SECDED      Organization                          Blocks
=====================  ===================  ======  ==========  ====================================  ======
port                   48                   17      none        LUT RAM, one copy per lane            0
VLAN                   4,096                24      6 bits      4K x 4, 6 wide                        6
MAC                    12 ways x 1,024      90      8 bits      1K x 18, 5 wide per way               60
trie, depths 0 to 7    255                  40      7 bits      LUT RAM                               0
trie, depths 8 to 31   256, 512, 22 x 1K    40      7 bits      1K x 18, 3 wide per depth             72
trie, depth 32         1,024                16      5 bits      1K x 18                               1
prefix records         1,024                24      6 bits      1K x 18, 2 wide                       2
=====================  ===================  ======  ==========  ====================================  ======

The tables take 141 blocks, and the hit counters of the MAC slots 12 more (lane chapter). Every block is true
dual port, with lane A on port A and lane B on port B, and
the update engine uses both ports in a hole. The DP16KD is at most 18 bits wide in that mode (1K x 18,
2K x 9, 4K x 4, 8K x 2 or 16K x 1), so a 90-bit MAC word needs five 1K x 18 columns per way and a 40-bit
trie node three per depth. The 24-bit VLAN entry takes six 4K x 4 columns. Depths 8 and 9 hold only 256
and 512 nodes but still need three columns for the width.

The requirements estimate 48 blocks for the MAC table, as 8K words of 88 bits in three 512 x 36 columns
16 deep. The 512 x 36 organization exists only in pseudo dual-port mode, with one read and one write port,
and the two lanes need two read ports on every column. The table must also hold 8,192 bindings with room
for hashed placement, and at 100 % load almost every insert would fail. The table has 12,288 slots, so
8,192 bindings fill 67 %, and it takes 12 x 5 = 60 blocks. The trie takes 73 blocks rather than the
requirements' 48 because every depth from 10 to 32 can hold 1,024 nodes (1,024 host routes whose first 10
bits differ).

Word formats
------------

Every protected word is stored as the check bits above the data bits. Spare and reserved bits are written
as zero and ignored on reading, but they are covered by the check bits. An all-zero word is a valid code
word with every valid bit clear, so a table is empty after its RAM is cleared.

Port entry (no SECDED):

======  ===========================
Bits    Field
======  ===========================
15:0    tag
16      valid
======  ===========================

VLAN entry and prefix record (24 bits, 18 data bits):

======  ===========================
Bits    Field
======  ===========================
15:0    tag
16      valid
17      spare (reserved for a flag)
23:18   check bits 5:0
======  ===========================

MAC slot (90 bits, 82 data bits):

======  ===========================================
Bits    Field
======  ===========================================
59:0    key, VLAN in 59:48 and MAC in 47:0
75:60   tag
76      valid
81:77   quarantine flag, five copies
89:82   check bits 7:0
======  ===========================================

The update engine writes all five copies of the flag equal to the binding's quarantine flag. An empty or
deleted slot is written as zero, so its copies are 0. The copies take the bits that release 1.0 left spare,
which the check bits already covered, so the code and the width are unchanged.

Trie node, depths 0 to 31 (40 bits, 33 data bits):

======  ===========================================
Bits    Field
======  ===========================================
9:0     child 0, node index at the next depth
10      child 0 valid
20:11   child 1
21      child 1 valid
31:22   prefix id
32      prefix valid
39:33   check bits 6:0
======  ===========================================

Trie leaf, depth 32 (16 bits, 11 data bits):

======  ===========================================
Bits    Field
======  ===========================================
9:0     prefix id
10      prefix valid
15:11   check bits 4:0
======  ===========================================

SECDED
------

The four codes are Hsiao codes. A code with ``r`` check bits gives data bit ``j`` the column ``h(j)``, the
value at position ``j`` (from 0) in the list of ``r``-bit values of odd weight 3 or more, sorted by weight
and then by value.
Check bit ``i`` is the XOR of the data bits whose column has bit ``i`` set. Check bit ``i`` itself has the
column with only bit ``i`` set.

=======  ===========  ===========  =============================================
Word     Data bits    Check bits   Columns
=======  ===========  ===========  =============================================
90       82           8            all 56 of weight 3, the first 26 of weight 5
40       33           7            all 35 of weight 3 but the last two
24       18           6            the first 18 of weight 3
16       11           5            all 10 of weight 3, and 11111
=======  ===========  ===========  =============================================

The equations below list the data bits that each check bit covers (``Secded.equations`` in the model). The
widest check bit of the 90-bit code covers 40 data bits.

::

    90-bit word
    c0 = 0 1 2 4 5 7 10 11 13 16 20 21 23 26 30 35 36 38 41 45 50 56 57 58 59 60 62 63 64 65 67 68 69 71 72 74 77 78 79 80
    c1 = 0 1 3 4 6 8 10 12 14 17 20 22 24 27 31 35 37 39 42 46 51 56 57 58 59 61 62 63 64 66 67 68 70 71 73 75 77 78 79 81
    c2 = 0 2 3 5 6 9 11 12 15 18 21 22 25 28 32 36 37 40 43 47 52 56 57 58 60 61 62 63 65 66 67 69 70 72 73 76 77 78 80 81
    c3 = 1 2 3 7 8 9 13 14 15 19 23 24 25 29 33 38 39 40 44 48 53 56 57 59 60 61 62 64 65 66 68 69 70 74 75 76 77 79 80 81
    c4 = 4 5 6 7 8 9 16 17 18 19 26 27 28 29 34 41 42 43 44 49 54 56 58 59 60 61 63 64 65 66 71 72 73 74 75 76 78 79 80 81
    c5 = 10 11 12 13 14 15 16 17 18 19 30 31 32 33 34 45 46 47 48 49 55 57 58 59 60 61 67 68 69 70 71 72 73 74 75 76
    c6 = 20 21 22 23 24 25 26 27 28 29 30 31 32 33 34 50 51 52 53 54 55 62 63 64 65 66 67 68 69 70 71 72 73 74 75 76
    c7 = 35 36 37 38 39 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 77 78 79 80 81

    40-bit word
    c0 = 0 1 2 4 5 7 10 11 13 16 20 21 23 26 30
    c1 = 0 1 3 4 6 8 10 12 14 17 20 22 24 27 31
    c2 = 0 2 3 5 6 9 11 12 15 18 21 22 25 28 32
    c3 = 1 2 3 7 8 9 13 14 15 19 23 24 25 29
    c4 = 4 5 6 7 8 9 16 17 18 19 26 27 28 29
    c5 = 10 11 12 13 14 15 16 17 18 19 30 31 32
    c6 = 20 21 22 23 24 25 26 27 28 29 30 31 32

    24-bit word
    c0 = 0 1 2 4 5 7 10 11 13 16
    c1 = 0 1 3 4 6 8 10 12 14 17
    c2 = 0 2 3 5 6 9 11 12 15
    c3 = 1 2 3 7 8 9 13 14 15
    c4 = 4 5 6 7 8 9 16 17
    c5 = 10 11 12 13 14 15 16 17

    16-bit word
    c0 = 0 1 2 4 5 7 10
    c1 = 0 1 3 4 6 8 10
    c2 = 0 2 3 5 6 9 10
    c3 = 1 2 3 7 8 9 10
    c4 = 4 5 6 7 8 9 10

On a read the syndrome is the stored check bits XOR the check bits computed from the stored data bits.

==============================================  =================  ==========================================
Syndrome                                        Status             Data used
==============================================  =================  ==========================================
zero                                            clean              as stored
equal to ``h(j)``                               corrected          data bit ``j`` inverted
one bit set                                     corrected          as stored (a check bit was wrong)
any other value (even weight, or odd and not    uncorrectable      none, the word counts as unreadable
a column)
==============================================  =================  ==========================================

Every single-bit error is corrected and every double-bit error is reported uncorrectable. For example the
VLAN entry with tag 0x2002 and valid set (data 0x12002) is stored as 0x4D2002, and the MAC slot of VLAN 100
and MAC 00:16:3E:11:22:33 with tag 0x3003 is stored as 0xD81300306400163E112233, or as
0x2DBF300306400163E112233 when the binding is quarantined.

MAC hashes
----------

The MAC table is a three-choice cuckoo table. Sub-table ``m`` (0 to 2) holds 1,024 buckets of 4 ways, and a
key may sit in any way of bucket ``H_m(key)`` of any sub-table. The key is ``{VLAN, MAC}``, 60 bits with the
VLAN in 59:48. Each hash is an H3 hash, a 60 x 10 binary matrix held in 30 registers of 60 bits
(``HASH_LOW`` and ``HASH_HIGH`` in the register map of the management chapter). Row ``10 m + i`` is a key
mask, and bit ``i`` of bucket ``H_m(key)`` is the parity of ``key & row``. For example the key of VLAN 100
and MAC 00:16:3E:11:22:33 hashes to buckets 357, 143 and 704 with the reset rows.

The reset rows come from xorshift32 (``s ^= s << 13``, ``s ^= s >> 17``, ``s ^= s << 5``, all on 32 bits),
started from ``s = 0x6A09E667``. Row ``r`` is ``{a, b}`` cut to its low 60 bits, where ``a`` and ``b`` are
the outputs of steps ``2r + 1`` and ``2r + 2``. Every hash has rank 10, so every bucket can be reached, and
the three together have rank 30.

::

    row  reset value       row  reset value       row  reset value
     0   E608DA565582BAF   10   ACA21EA3015C4B1   20   C5A4BA6B0FEA711
     1   5928C99B43765B9   11   8F7BEF08A18A5E4   21   78A16FF0FE12EF5
     2   88D56D9A896F9B2   12   A293C76D95E9E05   22   DCCE6AAD2221AE6
     3   3B0CE22D4ECA018   13   959520A101D5B46   23   EACD97995FE9CB8
     4   D1F8D8F396940D8   14   5CD197CAAB6E3AD   24   B5E4E0C11620723
     5   F3B4441A1DABC98   15   EAC614C723BF1CE   25   14FB3E0714CF759
     6   F71303C37A12C67   16   C44CE2FA5A5B90F   26   B53B1CAC032289F
     7   7956B51A519F3EE   17   20E59EDAF4413F4   27   110CBEF35CBCCF9
     8   7EBB5DCAB5EDBF4   18   A6A2849230E90F8   28   6CD90B3EFA2911E
     9   42C1F640FDC7404   19   32CE670B3BAF1A1   29   DA0F41E77448C6F

A row can be written only while the MAC table holds no binding, as counted by the update engine
(``TABLE_STATE``). A write at any other time is refused and changes nothing, because the bindings already
placed would no longer be found (DR-7). A row write needs no hole, because an empty table gives every lookup
a MAC miss whatever the hash. A different matrix changes only which empty words are read, and so only which
stale errors are counted.

Hash tables
~~~~~~~~~~~

The hash is linear over GF(2), so no lane reads the rows. The key is cut into 15 slices of 4 bits, slice
``s`` being key bits ``4s + 3`` to ``4s``. Table ``T_s`` has 16 words of 30 bits, and bit ``r`` of word
``v`` is the parity of ``v`` AND bits ``4s + 3`` to ``4s`` of row ``r``. Bit ``r`` of the three buckets
(bit ``r - 10 m`` of ``H_m``) is then bit ``r`` of the XOR of ``T_s[slice s]`` over the 15 slices. The
function is exactly that of the rows for every key and every matrix.

=====================  ====================================================================================
Item                   Value
=====================  ====================================================================================
tables                 15 per copy, 16 words of 30 bits each
storage                LUT RAM (``TRELLIS_DPR16X4``), 8 cells per table of rows ``4c`` to ``4c + 3``, the
                       last cell holding rows 28 and 29, so 120 cells per copy
copies                 lane A and lane B (``lookup_core``), the MAC planner (``update_mac_plan``), 360 cells
write port             ``hash_fill_t``, shared by the three copies: word address, 4 data bits per table,
                       and a write enable for each register half and cell
lane read              cycle 1, each lane with its own key, the four partial parities of slices 0 to 3, 4 to
                       7, 8 to 11 and 12 to 14 registered in ``hash_part``, summed in cycle 2 as before
planner read           one resident per cycle, the 15 words summed before ``resident_bucket``, and the fill's
                       reads while it fills
=====================  ====================================================================================

The register bus reads the rows from their own copy in ``hash_row_copy``, because the tables cannot give
them back.

A row write changes bit ``r`` of every word of the 8 tables of the low half (slices 0 to 7) or the 7 tables of
the high half (slices 8 to 14). ``lookup_hash_fill``, which is placed in the update engine beside the MAC
planner, refills them in 16 cycles, one word address ``v`` per cycle. It reads word ``v`` of every table from
the planner's copy, replaces bit ``r`` in the cell of rows ``4 floor(r / 4)`` to ``4 floor(r / 4) + 3`` by the
new parity, and writes that cell of every table of the half into all three copies in the next cycle. The other
three rows of the cell are written back as they were read. ``hash_filling`` is high from the cycle after the
write to the cycle of the last table write, 17 cycles. Rows 30 and 31 start no fill. A write while a fill
reads is lost, and the update engine never sends one (below).

While the fill reads, the planner's copy is addressed by the fill and not by the planner's resident key. The
planner hashes the 12 residents read by every plan hole and scrub hole, and only the relocation holes of the
same plan use those hashes. A plan that relocates is decided only after its relocation holes, and a hash row
write completes after every earlier command, so no relocation hole uses a resident hashed during a fill. A
plan without relocations or a scrub hole can have its residents hashed during a fill, and those hashes are
never used.

Lookups go on during a fill, and both lanes hash their own keys in every cycle. The cycles in which
``hash_filling`` is high are numbered 1 to 17, cycle 1 being the cycle after ``hash_write``. In cycle ``j``
words 0 to ``j - 3`` of every table of the written half hold the new parities and the other words the old
ones. A lookup whose cycle 1 falls in cycle ``j`` of the fill therefore reads, for each slice ``s`` of the
written half, the new word if its key's slice value is below ``j - 2`` and the old word otherwise. A lookup
whose cycle 1 falls in cycle 1 or 2 reads only old words, and one whose cycle 1 comes after cycle 17 reads
only new words. The old and the new matrix differ only in row ``r``, so only bit ``r - 10 m`` of ``H_m``
(``m`` being ``floor(r / 10)``) can change. That bit is the parity of the key with the old row in the slices
that read old words and with the new row in the others, which is not always its value under either matrix.
For example, in cycle 5 a key whose slices of the written half are all below 3 reads its new buckets, and one
whose slices there are all 3 or above reads its old ones. When row 0 moves from key bit 0 to key bits 12 and
28, the key 0xF001 has bucket 1 in ``H_0`` under both matrices but reads bucket 0 in cycles 4 to 17, because
slice 0 reads its new word and slice 3 its old one.

The MAC table is empty while a row can be written, so these lookups miss. A stale uncorrectable word (a
binding deleted after an ``ERROR_INJECT`` of two bits) gives source 7 and an uncorrectable MAC count only to a
lookup whose buckets under the rule above hold it (design review, DR-22).

The update engine holds the commands behind a hash row write from the write's intake until its completion,
and after that while ``hash_write`` or ``hash_filling`` is high. It takes no scrubber command and issues no
scrub hole while ``hash_filling`` is high. The next command therefore leaves the FIFO at the earliest 19
cycles after the cycle in which the write completes, the cycle after the last table write, and its planning
hole and every resident hash of its plan use the new matrix in all three copies, whether or not it came in the
same frame. No command is planned with a half-filled table.

After a core reset the fill engine replays the reset matrix as 60 row writes, the high half of each row before
its low half, each value the next xorshift32 output. This takes 960 cycles of table reads and one write, and
``hash_filling`` is high from the first cycle after the reset, so the update engine takes no command before
the tables hold the reset matrix, and a command offered in the first cycle after the reset is taken 961
cycles later. ``ready`` rises only after 2,048 cycles, so the replay delays only the commands that need no
hole (a hash row or ``ERROR_INJECT`` write, a refused command) sent within it, and every register access
queued behind one of them, because the register bus waits until no engine command is outstanding. A reset during a fill or the replay stops it, clears the
pending table write and starts the replay again.

Sources
-------

A lookup resolves each of the four sources to a hit with a tag, a miss, or an error. An error is a miss
caused by an uncorrectable word.

Port
    Ingress ports 0 to 47 read their entry, and the source hits when the entry is valid. Ports 48 to 63
    miss.

VLAN
    The entry of the descriptor's VLAN (all 4,096 values) is read and corrected. A valid entry hits, and an
    uncorrectable one gives an error.

MAC
    The 12 slots of buckets ``H_0``, ``H_1`` and ``H_2`` are read and corrected. A slot hits when it is
    valid, readable and its key equals the descriptor's key. The update engine never places a key twice, so
    at most one slot hits, and a hit elsewhere is trusted even when another of the 12 words is
    uncorrectable. With no hit, any uncorrectable word among the 12 gives an error. The hit carries the
    quarantine flag of the slot that hits, which is bit 77 of its corrected word.

IPv4
    The walk starts at the root, node 0 of depth 0. At depth ``d`` (0 to 31) the node is read and corrected,
    its prefix id is kept as the best match when its prefix valid bit is set, and the walk follows child
    ``ipv4[31 - d]`` to depth ``d + 1`` if that child is valid and stops otherwise. At depth 32 the leaf is
    read and its prefix id is kept if valid. An uncorrectable node or leaf on the path stops the walk with an
    error, even if a shorter prefix matched above it, because a longer match may sit below. After a clean
    walk with a best match, the prefix record of that id is read. A valid record hits with its tag, and an
    uncorrectable record gives an error. The RAM of a depth below 10 has ``2^d`` words and is addressed by
    the low ``d`` bits of the child index.

The lane pipeline reads every depth at its own stage whether or not the walk has stopped. Only the words
on the walk's path (the nodes up to the one where it stopped) count as read in this chapter.

Hidden quarantined bindings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An uncorrectable MAC word cannot tell whether it held a quarantined binding or whose key it held. Such a
word among the 12 counts as a hidden quarantined binding when at least 3 of its 5 raw copies are 1, the copies
being bits 81:77 as read from the RAM before correction. Any other uncorrectable word keeps the rule of
release 1.0, so a bad empty word does not move unrelated stations to the default tag (DR-Q2).

A word written by the engine holds 0 or 5 copies set. A double-bit error changes at most two bits of the
word and so at most two copies, which leaves 0, 1 or 2 copies set in a word written with the flag clear and
3, 4 or 5 in a word written with it set. A double-bit error can therefore neither fake a hidden binding nor
hide one. A single-bit error is corrected before the flag is taken, so a flipped copy in a readable word
changes nothing. An error of three or more bits lies outside the code's guarantee in any case.

Precedence and result
~~~~~~~~~~~~~~~~~~~~~

``PRECEDENCE`` bits 11:0 hold four 3-bit source codes (1 port, 2 VLAN, 3 MAC, 4 IPv4), the first in bits
2:0. The list ends at the first field that holds a code other than 1 to 4, so a source after that field, or
in no field, is never used. Bit 12 keeps a hidden quarantined binding's error in its list place. The reset
value 0x2A3 orders the sources MAC, IPv4, VLAN, port, with bit 12 clear.

The first rule of the table that applies gives the result:

====  ===========================================================  ================  ========
Rule  Condition                                                    Tag               Source
====  ===========================================================  ================  ========
1     a gap entry (the descriptor receiver's error slot)           ``DEFAULT_TAG``   7
2     a MAC hit with the quarantine flag set                       that binding's    5
                                                                   tag
3     no MAC hit, a hidden quarantined binding among the 12, and   ``DEFAULT_TAG``   7
      ``PRECEDENCE`` bit 12 clear
4     a source in the list hits, the first such in list order      that entry's tag  1 to 4
      gives the tag
5     no source in the list hits and one in the list has an error  ``DEFAULT_TAG``   7
6     no source in the list hits or has an error                   ``DEFAULT_TAG``   0
====  ===========================================================  ================  ========

Rule 2 applies whatever ``PRECEDENCE`` holds, whether or not MAC is in the list, so a quarantined station
keeps its remediation tag while its port, VLAN and prefix entries stay in place. Rule 3 fails closed, because
the flag of a hidden binding cannot be read. In rules 4 to 6 the MAC source's error is still any uncorrectable
word among the 12, so with bit 12 set a hidden binding's error keeps its release 1.0 place in the list, where a
hit in an earlier or a later listed source wins over it. Software that writes only bits 11:0 clears bit 12 and
keeps rule 3 (DR-Q3).

Note that a hit in a later source wins over an error in an earlier one. The result slot carries the
descriptor's sequence, the tag and the source. ``DEFAULT_TAG`` and ``PRECEDENCE`` are read at the lookup's
issue slot and change only at a write hole (Updates below).

For example the descriptor slot 0x08A0C8002C7C224466140204062A91 (port 5, VLAN 100, MAC
00:16:3E:11:22:33, IPv4 10.1.2.3, sequence 42, CRC-8 0x91) with that binding in the MAC table and the reset
precedence is answered with the result slot 0x4546006CD (sequence 42, tag 0x3003, source 3, CRC-6 0x0D). With
the binding quarantined the answer is 0x454600747 (source 5, CRC-6 0x07) under any precedence.

Errors and counters
-------------------

Corrected data is used as if it had been read clean, and the stored word is not changed by a lookup. The
scrubber reads every word of the VLAN, MAC, trie and prefix record tables once per aging period and writes
corrected words back (update engine chapter).
Each table number ``t`` (0 VLAN, 1 MAC, 2 trie, 3 prefix records) has a corrected and an uncorrectable count
in ``ECC_COUNT``. Every word that a lookup uses adds one to the
count of its status, so a lookup can add up to 12 to the MAC counts and up to 33 to the trie counts. The
words used are the VLAN entry, the 12 MAC slots, the trie words on the walk's path, and the prefix record
when it is read. Reads by the update engine are not counted. The 16-bit counts wrap.

An uncorrectable trie node on the path of a held prefix stays until a core reset, because the scrubber writes
back only corrected words and every update that would rewrite the node walks through it and is not applied
(status 4). An uncorrectable root node answers every later prefix update with status 4 and gives every
lookup's IPv4 source an error, and the CPU recovers with a core reset and a reload. An uncorrectable prefix
record is rewritten by the next insert or delete of its prefix, whose walk does not read the record.

``ECC_ADDRESS`` keeps the address of the last word counted in table ``t``, and bit 31 tells whether it was
uncorrectable. Within one lookup the words count in the order of the addresses below (MAC by sub-table and
way, trie by depth). When both lanes count an error in the same table in the same cycle, lane B's word is
taken. The scoreboard can therefore check the address only when a single word is bad.

================  ================================================================
Table             Address
================  ================================================================
VLAN              VLAN
MAC               ``(4 m + way) x 1024 + bucket``, ``m`` the sub-table
trie              ``depth x 1024 + node``, the leaves at depth 32
prefix records    prefix id
================  ================================================================

``ERROR_INJECT`` flips one bit, or two, of the next word written to table ``t`` after it has been armed,
after the check bits have been computed. Arming it again replaces a request that has not been used. For the
trie it applies to the next node or leaf, and a position at or above the width of that word flips nothing.
If both positions are equal, that bit is flipped once.
The words of one update are written in this order:

* MAC insert with a move: the moved resident in its new slot, then the new binding;
* prefix insert: the nodes by rising depth (the leaf last), then the record;
* prefix delete: the surviving node that is changed, then the cleared record.

A double-bit injection is the way to test error reporting, because a lookup that reads the word returns
source 7 or a lower source.

Updates
-------

An update changes the tables in its write hole, in the slot where both lanes skip an issue. A lookup issued
before that slot sees none of the update, and a lookup issued after it sees all of it, at every stage. Each
write hole records the last sequence issued on each lane since the last core reset (or none). The model
applies the update after those lookups and before any later ones (``Scoreboard.update`` with the record),
so it gives every lookup exactly the tag the hardware gives, whatever the clock phases. The hazard tracker
keeps each planned update, and forwards it to later plans, until every plan whose reads were issued before
its write hole has been decided (the retention rule of the updates chapter). The plan of each update
therefore sees every earlier update, and the model applies updates in command order.

``DEFAULT_TAG`` and ``PRECEDENCE`` writes take a hole of their own and take effect in it. Port and VLAN
writes take one hole. The other updates take a planning hole, whose reads come back at the end of the
pipeline, and a write hole if the plan changes anything.

==========================================  =======  ============  ==========  =========================
Update and outcome                          Holes    Write hole    Status      Reads
==========================================  =======  ============  ==========  =========================
port, VLAN, default tag, precedence         1        yes           done
MAC insert, key held (tag, flag rewritten)  2        yes           done        3 buckets
MAC insert, a free way                      2        yes           done        3 buckets
MAC insert, one resident moved              6        yes           done        3 buckets, then 24
MAC insert, no move possible                5        no            full        3 buckets, then 24
MAC delete, key held                        2        yes           done        3 buckets
MAC delete, key not held                    1        no            not found   3 buckets
prefix insert or delete                     2        yes           done        the path
prefix insert, no free prefix id            1        no            full        the path
prefix delete, prefix not held              1        no            not found   the path
prefix update, uncorrectable node on path   1        no            error       the path
hit count read, key held                    1        no            done        3 buckets and counters
hit count write, key held                   2        yes           done        3 buckets
hit count read or write, key not held       1        no            not found   3 buckets
prefix hit count read, prefix held          1        no            done        the path and counters
prefix hit count write, prefix held         2        yes           done        the path
prefix hit count, prefix not held           1        no            not found   the path
prefix hit count, uncorrectable node        1        no            error       the path
hash row or ``ERROR_INJECT`` write          0        no            done
==========================================  =======  ============  ==========  =========================

An update that reports full, not found or error changes nothing. The management chapter answers these
outcomes with status 2, 1 and 4.

Hit counts
~~~~~~~~~~

Each lane counts, for every MAC slot, the lookups whose MAC compare hit that slot, whatever the precedence
makes of the hit. A count is 8 bits and stops at 255. Counts change in issue order with the updates: a lookup
issued before a write hole is counted before the hole's update, one issued after it after. An insert that
writes a binding sets both lanes' counts of its slot to one, also when it only rewrites the tag or the flag.
A move carries the resident's counts to its new slot and sets the new binding's to one. A delete, an aging
delete and a scrub read set them to zero (the scrub read after reading them), and a hit count write sets both
to its byte. A hit count read answers with the counts as they were at its planning hole, lane A in bits 31:16
and lane B in 15:0.
A core reset clears every count.

Each lane also counts, for every prefix record, the lookups whose IPv4 source hit with that record, that is the
record of the longest prefix held on the walk, readable and valid, whatever the precedence. These counts follow
the same rules: 8 bits that stop at 255, issue order with the updates, one after an insert that writes the
prefix (also a tag rewrite), zero after its delete and the byte of a hit count write of kind 1. The prefix of a
hit count command of kind 1 is given as in a prefix delete, and it is held when its own node at its length has
a valid prefix. A hit count read of kind 1 is planned only after every earlier prefix update has been written,
so the counts it reads at its planning hole include the effect of every earlier command. While prefix aging is
on (``AGING_PERIOD`` bit 16), a scrub read of a record reads its counts and sets them to zero, and the
prefixes are aged by them as the bindings are. While it is off, the scrubber leaves them as they are.

MAC insert
~~~~~~~~~~

The planning hole reads the three candidate buckets. If a readable valid slot holds the key, its tag and its
quarantine flag are rewritten in place, so setting or clearing the flag is a re-insert with the holes and the
visibility bound of a tag rewrite. Otherwise the key goes to the bucket with the most free ways, the lowest
sub-table on a tie, in its lowest free way. A way is free when its word is readable and its valid bit is clear,
so an uncorrectable word is never overwritten by an insert.

When all 12 ways are taken, 4 more holes read the two other buckets of each readable resident. A hole reads two
buckets per sub-table through the two ports, and each sub-table has 8 such buckets to read. Each pair of a
resident and one of its other sub-tables is a candidate move. The move into the bucket with the most free ways
is chosen, and on a tie the first in the order of the resident's sub-table, its way, then the target sub-table.
The resident goes to the lowest free way of its target with its word unchanged, flag included, and the new key
takes the resident's old slot. Both words are written in the one write hole, so the resident is never absent
for a lookup. If no candidate has a free way the insert reports full.

Placing a key in the emptiest bucket keeps the three sub-tables evenly loaded. Taking the first free way in
sub-table order instead fills sub-table 0 first, and far more inserts then find all 12 ways taken.

MAC delete reads the three buckets and writes an all-zero word into the slot that holds the key.

Prefix insert and delete
~~~~~~~~~~~~~~~~~~~~~~~~

Address bits below the prefix length are ignored. The planning hole reads the path from the root as far as
it exists, up to the depth of the prefix length. If the node at that depth exists with a valid prefix, only
the record is rewritten with the new tag, and the prefix keeps its id. Otherwise the lowest free prefix id
is taken, and a new node is taken at every depth below the last existing one, each the lowest free index of
its depth. The write hole then writes the last existing node with the new child (or with the prefix id, if
it is at the prefix's depth), every new node, and the record with the tag and valid set.

A delete clears the prefix valid bit of the prefix's node. Going up from that node, a node with no valid
child and no valid prefix is freed (never the root), and its parent's child is cleared. The write hole
writes only the first node that survives, and writes the record as zero. Freed nodes are not written,
because no lookup issued after the hole can reach them, and a freed node or prefix id can be taken by the
next insert. A lookup issued before the hole reads each depth before the next hole passes it, so the reused
node is never seen by a walk that started on the old path.

A prefix never moves once it is written. Each node below the root lies on the path of a held prefix at
least as long as its depth, so no depth holds more than 1,024 nodes, and the node lists never run out while
at most 1,024 prefixes are held. Each depth RAM receives at most one write in a hole.

Table-full probability
----------------------

The churn measurement fills an empty table with 8,192 bindings and then repeats a delete of a random held
binding and an insert of a new key, so the table holds 8,191 or 8,192 bindings at each insert. Each trial
draws its own random hash matrices. The intervals are two-sided 95 % Clopper-Pearson intervals over all
churn inserts of a run.

==========================  ======  =============  ==================  ======================  =================
Keys                        Trials  Inserts        Moved               Moved, per trial        Table full
==========================  ======  =============  ==================  ======================  =================
random                      48      7,200,000      0.127 %             0.112 to 0.146 %        none,
                                                   (0.125 to 0.130 %)                          below 5.1e-7
16 VLANs, 4 vendors         12      1,200,000      0.128 %             0.108 to 0.150 %        none,
                                                   (0.122 to 0.134 %)                          below 3.1e-6
serial numbers, one VLAN    12      1,200,000      1.67 %              0.007 to 5.67 %         none,
                                                                                               below 3.1e-6
==========================  ======  =============  ==================  ======================  =================

No insert of the filling phases (8,192 per trial) reported full, and only one, with serial numbers, needed
a move. The runs took 375 s, 62 s and 80 s with three processes, from these commands::

    PYTHONPATH=model python3 -m ermine_model.churn --trials 48 --inserts 150000 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --keys structured --seed 2 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --keys sequential --seed 3 --processes 3

The interval treats the inserts as independent, which they are not within one trial. For random keys the
spread between trials is about that of independent inserts (one standard deviation of a 150,000-insert
trial is 0.009 %), so the interval holds. A table-full rate below 5.1e-7 per insert still allows one
failure in every two million inserts, about one every two seconds of a storm at the rated update rate. The
CPU must therefore handle status 2, for example by retrying the insert after other deletes.

Serial numbers are a linear set of keys, and an H3 hash maps such a set onto a subspace of the buckets. In
the five trials where one hash had rank 9 on the 13 low key bits, that hash used half of its buckets for a
window of 8,192 serial numbers, and 2.6 to 5.7 % of inserts needed a move. The other seven trials stayed
at or below 1.0 %. A matrix written by the CPU should therefore have rank 10 on the 13 low key bits in each
hash, as the reset matrices do. With the reset matrices, 12 trials of 100,000 churn inserts needed a move in
0.131 % of inserts with random keys (``--matrices reset --seed 4``, 62 s) and in 0.027 % with serial
numbers (``--keys sequential --matrices reset --seed 5``, 52 s), and none reported full.

Model and test vectors
----------------------

The model's entry points are ``Model.lookup``, ``Model.apply`` for a command, and ``Scoreboard``, which
takes the lane entries in arrival order and each update with its write-hole record. Gap entries are
answered with the default tag and source 7 at their issue point.

=========================================================  ===================================================
Command (from the repository root)                         Use
=========================================================  ===================================================
``python3 -m unittest discover -s model/tests``            unit tests of the model and of the vectors
``python3 tests/cases/model/generate_lookup_cases.py``     writes the lookup vectors to
                                                           ``tests/cases/model/lookup/``
``python3 tests/cases/model/generate_update_cases.py``     writes ``updates.txt`` and ``quarantine.txt`` to
                                                           ``tests/cases/model/updates/``
``PYTHONPATH=model python3 -m ermine_model.churn``         table-full measurement
``PYTHONPATH=model python3 -m ermine_model.check LOG``     checks a testbench log, exits with 0 when every
                                                           result matches, 1 on a mismatch and 2 on a log it
                                                           cannot use
=========================================================  ===================================================

The log for ``ermine_model.check`` has one event per line, written in the order the events happened, so a
``hole`` line comes after the lookups it names. Values are hexadecimal, and commands are written as in
``updates.txt`` below. A log with no lookup and no result cannot pass. A record names a lookup by its 9-bit
sequence, so the replay can place an update only while fewer than 512 lookups of a lane have been logged
since the previous ``hole`` line, and a testbench must hold back descriptors to keep to that.

================================================  ==================================================================
Line                                              Event
================================================  ==================================================================
``lookup`` lane, descriptor slot                  a descriptor accepted into the lane
``gap`` lane, sequence                            a sequence to be answered with an error result
``hole`` sequence A, sequence B, command          a command that took a write hole, with its record (``-`` when no
                                                  lookup was issued on that lane since the core reset)
``command`` command                               a command that took no write hole
``status`` code, holes, write hole                the status of the command on the line before (decimal), compared
                                                  with the model's code, hole count and write-hole flag
``result`` lane, result slot                      a result slot sent on that lane, in order
``counters`` table, corrected, uncorrectable      the counts after the run (decimal), for ``vlan``, ``mac``,
                                                  ``trie`` or ``record``
================================================  ==================================================================

The vectors are generated and must not be edited. Every value in them is hexadecimal except the counts,
the status words and the hash row numbers of ``registers.txt``, which are decimal. The lookup vectors hold
tables with full-size formats but few entries (12 ports, 24 VLANs, 95 MAC bindings, 27 of them written
quarantined and two of them moved, and 40 prefixes), with single-bit errors injected into every table and
uncorrectable words in the VLAN, MAC and trie tables. Besides random descriptors, six descriptors each go to
these MAC cases:

* a quarantined binding moved by a relocation;
* an unbound key whose buckets hold an empty slot with two copies flipped and another empty slot with two
  other bits flipped;
* an unflagged binding with a double-bit error that flips one copy;
* a quarantined binding with two copies flipped, and one with two other bits flipped;
* an unbound key whose three buckets are those of the last binding;
* a quarantined binding and an unflagged one, each with one copy flipped and corrected.

The set in ``tests/cases/model/lookup/`` uses the reset precedence 0x2A3. The sets in its folders ``keep``
(0x12A3, bit 12 set) and ``unlisted`` (0x111, port, VLAN and IPv4 without MAC) hold the same tables,
descriptors and counts with the results of their own precedence.

==================  ============================================================================================
File                Lines
==================  ============================================================================================
``registers.txt``   ``precedence`` value, ``default_tag`` value, and ``hash`` row value for rows 0 to 29
``tables.txt``      table, index, address and stored word for every nonzero word. The tables are ``port``,
                    ``vlan``, ``mac`` (index ``4 m + way``, address the bucket), ``node`` (index the depth),
                    ``leaf`` and ``record``, and every word not listed is zero
``cases.txt``       lane, descriptor slot and expected result slot, to be run in file order
``counters.txt``    table, corrected and uncorrectable counts after every case has run
``updates.txt``     534 commands from empty tables and reset registers. Each ``cmd`` line (command and its
                    operands as in the management chapter, ``inject`` with the table and one or two bits) is
                    followed by an ``out`` line (status, holes, 1 if it took a write hole) and a ``wr`` line
                    for each word written, in write order (table, index, address, stored word). A
                    ``mac_insert`` of a quarantined binding carries a fourth operand 1
``quarantine.txt``  scrubber work (``aging_delete``, ``write_back``) among MAC commands, from empty tables, in
                    the format of ``updates.txt`` with a ``quarantined`` line after each command that gives
                    ``QUARANTINE_STATE``. An aging delete cancelled by the flag has the status ``cancelled``
==================  ============================================================================================

A lookup test loads the RAMs and registers from the first two files and compares each result slot. The
update vectors include a move and a full insert on one crowded bucket triple. The last 134 commands of
``updates.txt`` move a quarantined binding on a second triple, then set, clear and delete flags among writes
of ``PRECEDENCE`` with and without bit 12 and single-bit injections into the copies. The unit tests replay every
file into a fresh model, check that the generators reproduce them exactly, and check that the lookup replay
fails when one port entry is cleared.
