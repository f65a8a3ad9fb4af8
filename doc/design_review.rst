Design review
=============

The plan was checked before design work by working concrete cases through it and recomputing its budgets.
Every finding below has a failing case. DR-1 to DR-15 come from the first reading. DR-16 to DR-21 come
from a second reading of the plan after the first fixes, and each was kept only after its case was traced
through the plan as written. DR-22 to DR-24 come from a reading of the LUT RAM hash tables of 326c424, whose
cases were simulated on the RTL. DR-25 comes from the routed runs of 473a87c and was reviewed in the same way
before the registered hole was modelled. DR-26 comes from reading the result training pattern at every word
boundary after a transmit reset, in the tree after release 1.2, and its tests have not run in a release. A
finding that is not yet covered is marked open with the reason.

The tests and make targets named in the last column all passed in the release run of release 1.0 (``make
full`` of c9eb40c, ``runs/release-1.0``). A figure that names another commit or a record of its own comes
from that run.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 A bad slot could not be answered in order
     - At 62.51 Mpps in 65.63 M slots/s at least 4.8 % of slots are idle. A bit error in an idle slot
       between sequences 200 and 201 made a phantom error result and shifted every later tag by one. A
       corrupted descriptor on a quiet side showed only at the next descriptor, possibly milliseconds later.
     - serious
     - Idle and sync slots carry the next expected sequence, a bad slot produces nothing, and a gap is
       answered in order with error results (Interface, Sequence continuity).
     - testbench ``bad_crc``, receiver unit testbench (``sim/unit/descriptor``), model ``test_slots.py``
   * - DR-2 Dropping a command frame reordered updates
     - In a storm, frame 41 (insert M) finds the command FIFO full and is dropped, frame 42 (delete M) is
       applied as a no-op, and the resent frame 41 binds M after the CPU deleted it. A lost answer replays
       a frame the same way.
     - serious
     - Only the next expected frame is accepted, and only when its whole batch fits. Other frames are
       answered with the expected number, and a repeat of the last accepted frame gets its stored answer
       (Management, Acceptance).
     - endpoint unit testbench (``sim/unit/management``: answers decoded from the transmit pins, out of order,
       repeat before and after its batch finished, no room, malformed, bad FCS, resets at every offset around
       a frame's end), testbench ``answers`` and ``storm`` (every answer byte compared with the model)
   * - DR-3 The model could not be bit-exact in storms
     - An insert's write hole at core cycle c and a descriptor for the same MAC that issues at c - 1 or
       c + 1, depending on synchronizer phase and clock drift, get different tags from the same stimulus.
     - serious
     - Each write hole records the last sequence issued on each lane. The scoreboard applies the update
       to the model at that point, and the visibility bound is measured from the same record.
     - model ``test_updates.py`` (``test_record_orders_updates_and_lookups``), update engine unit testbench
       (``update-storm``), testbench ``storm`` and ``make -f sim/tb.mk sim-storm-full``, whose logs the model
       replays at the recorded points
   * - DR-4 A reset of one side tore a crossing FIFO
     - A 32-deep receive FIFO holds write pointer 23 and read pointer 21. A receive reset clears the write
       pointer, and the core sees (0 - 21) mod 64 = 43 entries, or a torn value, and emits stale
       descriptors. A transmit reset does the same to a result FIFO.
     - serious
     - The resetting side requests, the other side drains what was written whole and acknowledges, and
       both pointers clear together (Resets, Crossing FIFO resets).
     - testbench ``reset_rx_a``, ``reset_rx_b``, ``reset_tx_a``, ``reset_tx_b``, ``reset_core``, with the FIFO
       monitor bound into every crossing FIFO, and the crossing FIFO unit testbench (``sim/unit/transmit``)
   * - DR-5 Real results and training defaults had no boundary
     - When alignment is lost, about 80 descriptors are still in the lane. If the switch chip defaults
       everything at the first status slot, 80 real results arrive for released packets. If they are held
       until training ends, they leave 100 us late.
     - serious
     - The result link sends every result of the accepted descriptors, then status slots with the last
       sequence sent and the default tag, and the switch chip defaults only the packets after it. Sync
       slots of a status period carry the sequence after it. A transmit reset lets the frame on the pins
       leave whole and then zeros, so no cut slot can pass its CRC-6 as a result.
     - testbench ``clock_drop``, ``clock_stuck_high``, ``bit_slip``, ``crc_burst``, ``sync_loss``,
       ``sequence_jump``, ``status_sync_sequence``, ``reset_tx_cuts_a``, ``reset_tx_cuts_b``
   * - DR-6 A core reset lost descriptors silently and could tear a write hole
     - A core reset drops about 72 lookups per side with neither a result nor a status slot. A reset in
       the middle of a /24 insert leaves depth 15 pointing at a freed node.
     - serious
     - A core reset clears every table and the CPU reloads them. The result links send default-tag status
       slots from the reset until the lanes run, from state held in the transmit domain (with the sequence
       of DR-16).
     - testbench ``reset_core``, ``core_in_flight``, with the clearing of the lookup core in the image, and the
       lookup core unit testbench (``sim/unit/lookup``), which resets the core in mid-traffic
   * - DR-7 Hash keys could change under a full table
     - Writing one sub-table's key hides about 4,096 bindings at once, deletes miss the old copies, and a
       reload needs 16,384 slots of 12,288. Keys that only XOR a constant into a fixed network leave 2^18
       MACs colliding in all three buckets whatever the key.
     - serious
     - Each hash is a 60 x 10 matrix (H3), writable only while the MAC table is empty. Every reader holds it
       as LUT RAM tables of one 4-bit key slice each, rewritten after a row write while the update engine
       holds the next command.
     - model ``test_hashing.py``, ``test_updates.py`` (``test_hash_matrix_written_only_when_empty``),
       testbench ``hash_rows`` (rows written while empty, one just ahead of the first insert in the same
       frame, then used by inserts and lookups, and a write refused once a binding is held), ``storm`` (a
       row swap while empty, a refused write once loaded) and ``make unit-hash`` (every table copy against
       the matrix after random row writes and resets)
   * - DR-8 A two-move relocation search needed 38 holes
     - With all 12 candidate ways full, a second level reads 192 buckets in 32 more holes, about 620
       cycles per insert, so the 7 M holes/s left for updates serve only 184 K such inserts a second. A
       random churn at 8,192 bindings needed one move in 0.13 to 1.6 % of inserts and two moves in none.
     - serious
     - Relocation stops at one move (6 holes at most) and table full is reported otherwise. The holes per
       update and the table-full probability are in the lookup chapter.
     - model ``test_updates.py`` (``test_one_move``, ``test_table_full``), the churn measurement of the
       lookup chapter, update engine unit testbench (``update-replay``, every hole count compared)
   * - DR-9 PLL count and reach
     - A left edge clock can be driven only by a left PLL, a bank 6 or 7 PCLK pin or fabric, and 125 MHz
       cannot come from a 600 MHz VCO.
     - minor
     - Three PLLs (left transmit with the core clock, right transmit, RGMII), with the oscillator on A6
       and A19 (Clocks).
     - ``make pack`` in CI, ``runs/shell-seeds``, which placed and routed the three PLLs on four seeds, and
       ``runs/image-routed``, which places and routes the image with its three PLLs on their fixed sites on
       four seeds
   * - DR-10 Aging during a side outage
     - An outage longer than the aging period deletes the bindings seen only on that lane.
     - minor
     - Aging pauses while either side is not aligned.
     - testbench ``churn_recovery_a`` and ``churn_recovery_b`` (no scrub read while the side is not aligned,
       with ``AGING_PERIOD`` at 1 and the counts of the bindings that only that side looks up at zero, every
       binding read back through lookups afterwards, model replay of every scrub)
   * - DR-11 Hit counts across a two-move chain
     - A two-move chain needs three accesses to one counter block in one hole.
     - minor
     - None needed, the case is removed by the one-move limit of DR-8.
     - none of its own, because the case cannot occur under the one-move limit, which ``test_one_move`` and
       ``test_table_full`` check (DR-8)
   * - DR-12 The port split was stated too strictly
     - 13 x 3.720 + 11 x 1.488 = 64.73 Mpps fits the 65.63 M slots/s of a link, and 14 multigigabit ports
       do not.
     - minor
     - At most 13 multigigabit ports per side (Budgets, Packet rate).
     - arithmetic only, Budgets
   * - DR-13 Trie block count
     - A count of 75 blocks put depth 32 in three columns. Depth-32 nodes have no children, so a 16-bit
       word in one column holds them and the count stays 73.
     - minor
     - No change to the design. Both node formats are stated (Budgets, Block RAM).
     - synthesis of the image (``make synth``): 175 DP16KD on c9eb40c, and on be76428, whose trie and MAC
       table RTL c9eb40c keeps, 73 of them hold the trie and 60 the MAC table (Budgets, Block RAM)
   * - DR-14 RGMII receive hold depends on the clock insertion delay
     - The device database does not give the insertion delay of the receive clock tree, so the hold
       margin at the IDDRX1F cannot be computed.
     - minor
     - Release 1.0 and 1.1 sampled RXD and RX_CTL in IDDRX1F cells with no input delay, and the budget only
       stated the condition that the insertion had to meet. Release 1.2 passes both through DELAYG cells in
       ``SCLK_CENTERED`` mode, whose data sheet setup and hold at the pins include the clock's insertion, and
       the RGMII receive budget (External timing) closes with 0.58 ns on each side.
     - closed in release 1.2 by the fix of DR-B1, which makes sure that the mode reaches the bitstream
   * - DR-15 LUT estimate
     - The 33-depth walk with a SECDED decoder per depth and lane comes to about 10,500 LUTs against
       8,000, and the MAC engine to about 6,900 against 9,000.
     - minor
     - None. The total is tracked against the synthesis report, neither padded nor cut (Budgets, Logic).
     - ``make unit-sizes`` of c9eb40c: 47,063 LUT4 with every unit but the quarantine flag, the trie walkers
       12,996 against 8,000, the MAC engines 8,565 against 9,000 and the update engine 10,220 against 7,000
       (Budgets, Logic)
   * - DR-16 Core reset status carried the last accepted sequence
     - Holds for the plan, whose DR-6 fix sends status slots with the last sequence accepted. The about
       72 lookups per side lost in the core reset fall at or before that sequence, so the switch chip
       neither gets their results nor defaults them.
     - serious
     - Status slots carry the last result actually sent (Interface, Results and status slots).
     - testbench ``core_in_flight``
   * - DR-17 No rule set the expected sequence after training
     - Holds for the plan, which keeps the receiver's expected sequence across training while the switch
       chip numbers on. The first descriptor after training shows a gap of more than 125 in three cases
       of four, so the link is declared lost again and can retrain indefinitely.
     - serious
     - The first good sync slot after training loads the expected sequence, and the switch chip resumes
       with the first packet it has not defaulted (Links, Sequence numbers).
     - testbench ``clock_drop``, ``clock_stuck_high``, receiver unit testbench (``sim/unit/descriptor``)
   * - DR-18 The hazard tracker dropped an update too early
     - Holds for the plan, which keeps an update only until it is written. Insert B's planning reads are
       issued just before insert A's write hole and return after it. A has then left the tracker, B's
       reads show A's slot as free, and B overwrites A.
     - serious
     - Each update is kept, and forwarded, until every plan whose reads were issued before its write hole
       has been decided (updates chapter).
     - Murphi ``make -f formal/murphi/Makefile model-naive`` (``naive-retention``, ``naive-retention-mac``,
       ``naive-write-back``, ``naive-retention-prefix`` fail, ``make model`` passes, ``runs/update-protocol-models``),
       cases ``insert_same_bucket`` and ``reinsert_same_key`` in ``tests/cases/update_protocol``, which pass on
       the update engine (``make update-protocol``), and the testbench ``storm``. The engine serializes the
       MAC plans and the scrub reads of each table, so no MAC plan or write-back needs a forwarded word; the
       case ``write_back_after_insert`` passes for that reason, not by reproducing its interleaving. For trie
       and record write-backs, ``scrub.m`` (``naive-trie-write-back``, ``naive-record-write-back``,
       ``scrub-beside-plan`` fail) and the cases ``trie_write_back_after_insert``,
       ``record_write_back_after_insert`` and ``scrub_beside_prefix_plan``
   * - DR-19 The switch chip could not report its result receiver's alignment
     - Holds for the plan, whose descriptor slot has no field for it. After a transmit reset the image
       cannot tell whether the switch chip's result receiver has realigned, and if it has not, every
       result of that side is lost and the side stays untagged.
     - serious
     - Each end reports its receiver state in its pattern and in idle and sync slots, and the image sends
       the result pattern after every transmit reset, and while its own descriptor receiver is not aligned
       once its results have drained and 2.4 us of status slots have followed, so a loss of both receivers of a side cannot leave both ends waiting
       (Interface, Training handshake).
     - testbench ``reset_tx_a``, ``reset_tx_b``, ``double_loss_a``, ``double_loss_b``; Murphi
       ``handshake`` passes and ``handshake-kept-state`` fails
   * - DR-20 The board always booted the fallback
     - Holds for the plan, which puts the fallback at address 0. The device loads address 0 at power-up,
       the fallback passes its check, and the primary never runs.
     - serious
     - Primary at address 0, fallback in a protected upper region, jump command at the end of the flash
       (Management, Flash layout).
     - ``make flash`` (``scripts/check_flash.py``, and the self-test that rejects a swapped image)
   * - DR-21 Aging could delete a binding the CPU had just renewed
     - Holds for the plan, whose scrubber decides from hit counters read in a scrub hole and deletes in a
       later hole. An insert of the same binding between the two is deleted at once.
     - serious
     - Every insert restarts the binding's age, and a planned aging delete is cancelled if the binding
       was inserted or hit since the scrub read.
     - Murphi ``model-naive`` (``naive-aging`` and ``naive-count-forward`` fail, ``make model`` passes,
       ``runs/update-protocol-models``), cases ``aging_after_renew`` and ``aging_after_move`` in
       ``make update-protocol`` (an engine without the cancel fails four checks), testbench ``storm`` (every
       aging decision replayed by the model). For prefixes, ``scrub.m`` (``naive-prefix-aging`` and
       ``naive-aging-order`` fail) and the cases ``prefix_aging_after_hit`` and ``prefix_aging_after_renew``
   * - DR-22 A row fill hashed lane A's lookups with the fill's address
     - Insert VLAN 0 and MAC 0 (bucket 0 under any matrix), inject a two-bit error into its word, delete it,
       then write ``HASH_LOW`` while both lanes look up another key in every cycle. The lane A lookup whose
       cycle 1 falls on the first fill read is hashed with the key 0, reads the stale word and gives source
       7 with one more uncorrectable MAC count, which the model does not predict. The tag is the default
       tag either way.
     - moderate
     - The fill is placed in the update engine and reads the MAC planner's copy, so both lanes always hash
       their own keys, each key slice of the written half with the old or the new row as the lookup chapter
       gives (Hash tables), which can mix the two matrices. No relocation hole uses a resident that the planner hashed during a fill. The fill keeps
       its 17 cycles and the update engine its cycle counts, and the 60 address multiplexers move from lane
       A's copy to the planner's. ``make synth`` gives 49,589 LUT4 for 7eda983 against 49,681 for 0a939c2,
       with the same flip-flops and LUT RAM cells.
     - testbench ``hash_fill_lookups`` (the stale word, low and high half rows written 12 times each under
       full-rate lookups of keys whose bucket is 0 under the old rows, the new rows or only a mix, every
       tag, count and read replayed by the model), its replay self-tests ``fill_late`` and ``fill_ignored``,
       model ``test_updates.py`` (``HashFillTest``), ``make unit-hash``
   * - DR-23 The LUT cost of a LUT RAM cell was understated
     - A packing run of 300 DPR16X4 and 5,499 LUT4 gives 7,300 logic cells: each cell takes six LUT places,
       not four, so the tables save about 450 places rather than 1,170.
     - minor
     - ``runs/hash-tables`` corrected.
     - packing figures of ``runs/hash-tables``
   * - DR-24 The hash replay after a reset delayed more commands than stated
     - A frame of an ``ERROR_INJECT`` write and a ``SCRATCH`` read sent when the reset ends is answered 961
       cycles later, because the register bus waits for the held engine command; the chapter said 960
       cycles and named only the commands that need no hole.
     - minor
     - The lookup chapter gives 961 cycles and every command delayed. No answer time after a reset is
       specified, so the delay is within the specification.
     - testbench ``reset_replay``: a write offered in cycle 54 after a core reset leaves the FIFO in cycle 961
       and reports in cycle 964
   * - DR-25 The core clock depended on where the hole's consumers were placed
     - The schedule decided the hole combinationally and the lanes' ``accept`` and the lookup core's register
       queue took it in the same cycle. 473a87c, which changed only the receiver, placed them across the die
       and missed the 75 MHz core clock on all four seeds (68.62 to 74.88 MHz) with 11.3 to 12.2 ns of routing
       on those paths.
     - serious
     - The hole, its kind, slot and relocation index and the completion are chosen a cycle ahead and leave
       ``update_schedule`` from flops (update engine chapter, Hole scheduling). The visibility bound becomes
       251 cycles.
     - ``make model`` (``pipeline.m`` with its hole register) passes and ``model-naive`` (``naive-slot``)
       fails, ``make proof`` with
       ``proof-slot-selftest``, ``make update-protocol``, ``make sim``, and the four routed seeds of c9eb40c,
       which meet the core clock at 76.91 to 83.47 MHz with no worst path from the hole to its consumers
       (``runs/image-routed``)
   * - DR-26 The training pattern read as a good slot at an old word boundary
     - After a transmit reset the pattern starts at a word boundary that moves with the moment of the reset.
       With word 2 ending in ``1 0 1 0 1 0``, a switch chip that keeps its old boundary until it finds the
       marker elsewhere reads the result slot 0x4aa552a95 (sequence 85, tag 0x2a95, source 2) 6 bits after
       the pattern's boundary and, with ``a = 1``, the status slot 0xc56ab95ea (``s = 43``, tag 0x55ca)
       5 bits after it, and applies a wrong tag to held packets.
     - serious
     - Word 2 ends in ``0 0 1 0 1 1``, so no boundary of the pattern, and no slot across the step from zeros
       into it, passes CRC-6 on the result lanes or CRC-8 on the descriptor lanes (Interface, Training
       pattern).
     - ``scripts/check_pattern.py`` in ``make unit-scripts``, which fails on the old word with both slots,
       and testbench ``reset_tx_boundary_a`` and ``reset_tx_boundary_b``, which fail on the old word. The
       old word forced into side A's training frames is caught in ``make sim-selftest`` (``pattern_old``)

Quarantine change
-----------------

The quarantine flag on MAC bindings (release 1.1) was checked in the same way against the requirements, the
plan's quarantine section and the chapters that it touches, by working cases in ordinary operation, at
errors and mode changes, and against the budgets. Moves, write-backs that race a flag change and MAC plans
back to back held up, because MAC plans are serialized and a write-back reads its slot again before it
writes. The tests named in the last column passed in ``make full`` of release 1.1 (4b9a32d,
``runs/release-1.1``) and before on d839a31 (``runs/quarantine-1.1``); the failing Murphi variants were run
on the models of 69bf5ed.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-Q1 An aging delete could remove a quarantined binding
     - Binding K is idle and unflagged, and a scrub read raises its aging delete, which waits for an empty
       FIFO. A queued batch re-inserts K with the flag and then writes K's hit counts to 0. The aging
       delete's planning read finds K held with both counts clear and deletes it, so the station leaves
       remediation and ``QUARANTINE_STATE`` stays one too high.
     - serious
     - The aging delete is cancelled when its own planning read finds the flag set, and every MAC write
       takes its change of ``QUARANTINE_STATE`` from the word that it replaces (update engine chapter,
       Quarantine flag).
     - ``make model`` passes, and ``model-naive`` and ``model-mutants`` of ``formal/murphi/Makefile``
       (``naive-quarantine-plan`` and ``mutant-quarantine-count`` must fail, and did on 4b9a32d), protocol case
       ``aging_after_quarantine``, testbench ``aging_after_quarantine`` and ``quarantine_state``, model
       ``test_updates.py``
   * - DR-Q2 Fail-closed on any uncorrectable MAC word sent unrelated stations to the default tag
     - A double-bit error in an empty slot of bucket 357 made every unbound station whose key reaches that
       bucket (about one in 1,024) get the default tag with source 7 instead of its prefix tag, and no insert,
       delete or write-back could remove the word.
     - serious
     - The flag is held in the five spare bits 81:77, and an uncorrectable word counts as a hidden
       quarantined binding only when at least three raw copies are set. Any other bad word keeps its
       release 1.0 rule (lookup chapter, Hidden quarantined bindings).
     - lookup unit testbench (``sim/unit/lookup``, double-bit cases in empty, unflagged and flagged words),
       testbench ``quarantine_double_bit``, lookup vectors of ``tests/cases/model/lookup``
   * - DR-Q3 A release 1.0 precedence write cleared the safe setting
     - Software that restores 0x2A3 clears bit 12, and a quarantined binding behind an uncorrectable word
       then lost to a later IPv4 or VLAN hit.
     - minor
     - Bit 12 set keeps the MAC error in its list place, and it resets to 0, so a write of bits 11:0 alone
       keeps the override (management chapter, Registers).
     - testbench ``quarantine_double_bit`` (rewrite to 0x2A3), ``registers``, register unit testbench
       (``sim/unit/registers``)
   * - DR-Q4 Reloads lifted quarantine for milliseconds
     - After a core reset a station's port or prefix entry can be written up to about 8 ms before its
       flagged binding, and a hash matrix change empties the MAC table while the other tables stay loaded.
     - minor
     - The CPU loads flagged bindings before the port, VLAN and prefix entries, and writes an empty precedence
       list while the MAC table is held empty for a matrix change (interface chapter, Loading quarantined
       bindings). The image cannot enforce the order, so it is a rule of the CPU's software.
     - none in the image, because the rule binds the CPU's software. The testbench loads in that order
       (``quarantine_precedence``, and ``quarantine_state`` after its core reset)
   * - DR-Q5 The growth limit allowed exactly a tenth
     - 10,220 x 1.1 = 11,242.0 is not under a tenth, and unchanged units move by up to about 100 LUT4 between
       runs, half of the merge's room.
     - minor
     - The limits are 11,241 and 2,267 LUT4, and release 1.0 and 1.1 are synthesized and split in the same
       run with the same tools (budgets chapter, Logic).
     - ``make unit-sizes-compare``

Bring-up change
---------------

The bring-up changes of release 1.2 (the RGMII input delay, the RGMII transmit and flash budgets, the link
margin registers and the answer queue's output register) were checked in the same way against the
requirements, the plan's bring-up section and the released design, by working cases through operation,
limits and mode changes, and by recomputing the budgets. Every test and target in the last column ran and
passed in both release runs of 1.2, on 6d783e6 and on 3b9e119 (``runs/release-1.2``), with each planted
fault caught.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-B1 The RGMII input delay could be packed as zero
     - A DELAYG declared with ``DEL_MODE "SCLK_CENTERED"`` and no ``DEL_VALUE`` reaches the netlist with
       the integer 0 that synthesis takes from the cell declaration's default, and nextpnr's packer lets that
       value override the mode's. RXD and RX_CTL are then packed with no delay, as in release 1.1, while the
       RGMII receive budget counts on the centred interface's setup and hold. No timing report covers a
       path from a pad to an IOLOGIC cell, so nothing shows it.
     - serious
     - The input delay check of the bitstream target reads the delay setting of the five inputs back from
       the packed bitstream and fails unless it is the mode's (External timing, RGMII receive).
     - ``make input-delay-check`` and its planted fault (``DEL_MODE`` removed), in ``make flash`` of the
       release runs (five inputs at 39 taps in both bitstreams) and, with the planted fault, in ``make ci``
       as ``input-delay-small``
   * - DR-B2 The configuration clock failed the pin and clock comparison
     - ``make pins-unchanged`` counts every flow line that sets a frequency as a clock setting, so the
       ``ecppack --freq`` option reads as a change against release 1.0 and fails CI and the release run.
       Dropping such lines from the comparison would also let a real change of a clock target through.
     - serious
     - The comparison keeps every frequency statement and clock target of release 1.0 and checks the
       configuration clock on its own against the 19.4 MHz of the flash budget (External timing,
       Configuration flash).
     - ``make pins-unchanged`` in the release runs and in ``make ci``, and its self-test of a changed
       frequency statement in ``make unit-scripts``
   * - DR-B3 Margin reads could not show a retraining side or a weak lane
     - The CPU writes the rx_a bit of ``RESET_REQUEST`` and reads the 13 margin words of side A in the same
       batch. Training starts about 48 core cycles after the write, so every read returns the previous
       training's taps as current. A lane with a 14-tap eye fails every sweep, the side never reaches
       ``aligned``, and words captured only at ``aligned`` never show which lane is weak.
     - minor
     - VALID is cleared in the core domain while the side's reset request or its clock manager's hold is
       active, COUNT tells captures apart, and a failed sweep is captured with each lane's passing run and
       FAILED set (receiver chapter, Link margins, and management chapter, Link margins).
     - top-level tests ``link_margin_train``, ``link_margin_reset``, ``link_margin_weak_lane`` and
       ``link_margin_retrain`` in ``make sim``, with 13 planted faults in ``make sim-selftest``, among them
       two lanes' words swapped and VALID left set on leaving the running state, each caught

Field update change
-------------------

The field update of release 1.3 (the flash controller with its commands and registers, the restart address
of both images, the field update file and the board's rules) was checked in the same way against the
requirements, the plan's field update section and the released management, timing, interface and pin
chapters, by working cases through operation, limits and mode changes and by recomputing the budgets. The
last column names the tests and runs that cover each finding. No release run of 1.3 has passed them yet.

.. list-table::
   :header-rows: 1
   :widths: 12 38 8 26 16

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-F1 A restart after an update loaded the fallback
     - The CPU writes a new primary, its CRC matches and it pulses PROGRAMN. The device loads the image at
       0x800000, because ``ecpmulti`` in its plain multiboot mode writes the next image's address into the
       primary, and the CPU reads the fallback's usercode as a failed update. An update file built from the
       primary bitstream alone would also differ from the bytes that the factory wrote at address 0.
     - serious
     - Both images name address 0 as the image that a restart loads, and the flash check fails unless they
       do. The field update file is cut from the assembled flash image, and every test writes that file.
       The device's behaviour is assumed, and boards built before this release need a power cycle for their
       first restart into a new primary (management chapter, Restart address and Field update file,
       interface chapter, Field update).
     - ``make flash`` with ``scripts/check_flash.py`` reading the restart address of both images, and
       ``make flash-selftest``, which rejects the images of one ``ecpmulti`` run as release 1.2 assembled
       them, both run on the bitstreams of 3b9e119 (8582a37). ``make unit-flash-release`` wrote that field
       update file (2,333,631 bytes) through the controller into the flash model, byte for byte equal and
       with the CRC of ``zlib`` (e047ec1). The images of release 1.3 itself have not been assembled by a
       release run yet. A restart on a board is not checked
   * - DR-F2 A core reset cut a page program and left no record
     - The CPU sends 32 buffer writes and a program of page 0 in one frame, answered at once, and a core
       reset lands 20 us later, inside the page's data phase (55 us at the controller's 37.5 MHz). Chip
       select rises, the flash cuts or cancels the page, and ``FLASH_STATUS`` reads idle with nothing
       recorded, so the CPU takes page 0 as written. An erase in a discarded batch also runs while its
       repeat is refused as busy.
     - serious
     - The controller, ``FLASH_STATUS`` and ``FLASH_RESULT`` are on the power-up reset and the command port
       is closed while the core reset is asserted, so no core reset cuts an operation. ``FLASH_STATUS``
       counts finished operations and holds the last address, and the CPU reads it after any core reset or
       unanswered frame (Resets, interface chapter, Requests that meet).
     - top-level tests ``flash_program_reset`` (a core reset in the write enable, its check, the program
       command, the address, the data and the status poll of a page program) and ``flash_erase_reset`` (a
       core reset in each of the four selects of a block erase, and an erase discarded with its batch), each
       with ``FLASH_STATUS`` read by the first command after the reset and judged by the model, and the unit
       test ``core_reset``. The planted open port is caught by the unit test only, because the management
       core holds its flash request low while the core reset is asserted
   * - DR-F3 A restart during an erase left no bootable image
     - The CPU starts a block erase of address 0 and loses the management link, and its watchdog pulses
       PROGRAMN 0.5 s later while the erase runs. The flash answers only its status register, the device
       finds no preamble at 0 and all ones at the jump block, and neither image loads.
     - serious
     - Board rules in the interface chapter (Field update). PROGRAMN only after ``FLASH_STATUS`` has read
       idle since the last flash command, a CPU out of contact waits the longest erase (3 s, assumed) after
       its last flash command, and DONE reaches the CPU, which pulses PROGRAMN again if DONE is not high
       within the longest boot that falls back plus that erase (5.3 s).
     - none in the image, because the rules bind the board and the CPU's software. The updates of the
       top-level tests read ``FLASH_STATUS`` idle after their last flash command, as the rules ask. The
       window without a preamble at address 0 is stated and assumed, and nothing here is checked on a board
   * - DR-F4 A patched image identifier broke the read-back check
     - An ``IMAGE_ID`` LUT patched in the packed bitstream breaks the CRC of its frame, and the check that
       lets only that LUT and the usercode differ between the images fails on the 32 ``USERCODE`` LUTs,
       which already tell the images apart.
     - minor
     - No ``IMAGE_ID``. The CPU reads ``USERCODE`` to learn which image runs.
     - ``make usercode-check`` in ``make flash``, which passed in the release runs of 1.2
       (``runs/release-1.2``). It is pending on the images of this release
   * - DR-F5 A protected or absent flash was reported done or held the controller busy
     - A flash whose block locks are set at power-up drops every erase and program, write in progress never
       rises, and the controller reports done. With D1 open the line reads all ones, so the status poll
       after power-up never ends and even a flash ID is answered busy.
     - minor
     - The write enable latch is checked after 06h and write in progress after 02h and D8h, every poll is
       bounded by the flash's longest time for its operation (assumed), and ``FLASH_STATUS`` reports a
       protected flash and one that does not answer as errors 1 and 2 (management chapter, Flash
       controller).
     - top-level tests ``flash_locked`` (ERROR 1, no byte changed) and ``flash_silent`` (ERROR 2 after the
       bound) and the unit tests ``locked`` and ``silent``. A poll bound removed is caught by ``flash_silent``
       in ``make sim-selftest`` and by the unit test's planted fault
   * - DR-F6 The CRC had no room in the status register
     - The CRC-32 takes 32 bits and does not fit in ``FLASH_STATUS`` beside BUSY, OPERATION and ERROR.
     - minor
     - ``FLASH_RESULT`` holds the CRC or the flash ID, valid once ``FLASH_STATUS`` shows the operation
       ended.
     - ``sim/unit/flash`` (a whole field update file written and its CRC checked against ``zlib.crc32``,
       and the ID and CRC of ``id_crc``) and the top-level tests ``flash_page`` and ``flash_load``, in which
       the model judges every ``FLASH_RESULT`` read. An unreflected polynomial, a wrong expected CRC and an
       unlogged ``FLASH_RESULT`` read are each caught in ``make sim-selftest``
