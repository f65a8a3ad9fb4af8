Descriptor receiver
===================

Each side has one descriptor receiver (``descriptor_link``). It turns the 13 data lanes and the forwarded
clock of its link into lane entries for the core, and it trains the link whenever the link is new, its
clock has stopped or its alignment is lost. The module has three parts:

* the I/O cells, one DELAYF and one IDDRX2F per data lane and an ECLKSYNCB and CLKDIVF for the clock
* the fabric part ``descriptor_receiver`` in the receive domain (150 MHz), which trains the lanes, frames
  and deskews them, and checks and decodes the slots
* the clock manager ``descriptor_clock_manager`` in the core domain (75 MHz), which watches the receive
  clock, restarts the edge clock and resets the receive domain

Both sides use the same module. The per-lane logic is in ``descriptor_lane``.

I/O cells
---------

============  ==========================================================================================
Cell          Use
============  ==========================================================================================
ECLKSYNCB     forwarded clock from the PCLK pin to the 300 MHz edge clock (ECLK), ``STOP`` from the
              clock manager
CLKDIVF       ``DIV "2.0"``, ECLK to the 150 MHz receive clock (SCLK), ``RST`` from the clock manager
DELAYF        one per lane, ``DEL_MODE "USER_DEFINED"``, ``DEL_VALUE 0``, ``LOADN``, ``MOVE`` and
              ``DIRECTION`` from the fabric part, ``CFLAG`` unused
IDDRX2F       one per lane, ``ALIGNWD`` tied to 0, ``RST`` is the receive reset, Q0 (oldest) to Q3
============  ==========================================================================================

Word alignment is done in the fabric, so the gearing never slips a bit.

Data path
---------

A lane's four samples per SCLK cycle are registered and kept for four cycles. Two things are taken from
this history. The marker search looks at it directly. The data path first selects four consecutive bits at
a bit shift of 0 to 3, then passes them through a delay line of 10 stages and takes the stage given by the
lane's cycle delay (0 to 9). The total delay of a lane is ``4 x cycle delay + bit shift`` bits, 0 to 37.

After deskew every lane delivers nibble 0 of a frame in the same cycle. A 9-phase frame counter marks the
cycle in which nibble 8 arrives, and the 36 bits of every lane are then copied into a frame register. The
four slots of that frame are taken from it in the next four even cycles, so one slot enters the slot path
at most every other cycle. Lane ``l`` gives bits ``9l+8`` to ``9l`` of the slot.

The slot path has five register stages:

=====  ====================================================================================================
Stage  Work
=====  ====================================================================================================
1      slot selected from the frame register
2      four partial CRC remainders, each a constant XOR of about 27 slot bits, with the received CRC
       folded into the last, so that a good slot sums to zero
3      the sum and the type check (a reserved type is bad), and the training-frame flag of the frame
4      the gap ``n = (q - e) mod 512`` against the expected sequence ``e``, and the flags that ``n`` is 0
       and that it is above 125
5      slot rules below, entry written, ``e`` updated
=====  ====================================================================================================

Because slots are at least two cycles apart, stage 5 updates ``e`` before the next slot computes its gap.
Stage 5 takes both flags from registers and keeps only the low 7 bits of ``n`` for the entry, because a gap
above 125 loses alignment and writes no entry. The unit testbench measures at most 136 ns from the end of
a descriptor slot on the latest lane to its entry, with lane skews of up to 14 bit times.

Training
--------

Training runs after every receive reset. The sequencer steps through the states below. Any check that
fails sends it back to the start without a reset.

==========  =========================================================================================
State       Action
==========  =========================================================================================
load        ``LOADN`` low for 4 cycles, every DELAYF at tap 0, eye trackers cleared
sweep       at every second tap from 0 to 126: wait 15 cycles, check 18 cycles, record pass or fail,
            then two ``MOVE`` pulses (one cycle high, one low) to the next point
centre      ``DIRECTION = 1``, one ``MOVE`` per three cycles to the lanes still above their eye centre
search      after 16 cycles, every lane looks for its frame marker, 160-cycle time-out
deskew      one lane per cycle, bit shift and cycle delay computed against lane 0
flush       28 cycles until the delay lines and frame registers hold new data
verify      two consecutive training frames decoded through the frame register, 16-frame time-out
aligned     ``aligned = 1``, ``peer_aligned`` taken from the last training frame
==========  =========================================================================================

The sweep moves every lane's DELAYF in parallel. A lane passes a point when each of its 18 nibbles equals
the nibble 9 cycles earlier (the training frame repeats every 36 bits) and its data has both ones and
zeros. The check does not need the word boundary, so it runs before framing. Each lane keeps its longest
run of passing points, and the eye centre is the middle of that run. A run shorter than 16 taps (400 ps)
on any lane fails the sweep. The sweep covers 127 taps (3.2 ns), which is more than one bit time (66.7
taps) plus a whole eye, so at least one whole eye lies inside it. A run cut by either end of the sweep is
shorter than a whole eye and is not chosen.

The frame marker is the only run of eight ones. The search checks the 10 bits ``0 1111 1111 0`` at the 4
bit positions of a nibble in each cycle. A lane locks when it sees the marker at the same position in four
consecutive frames. Its position is ``u = 4 f + b`` (0 to 35), with ``f`` the frame counter phase and ``b``
the bit position.

Deskew
~~~~~~

Every lane is aligned to lane 0. The distance ``d`` of lane ``l`` is ``(u_l - u_0) mod 36`` taken in the
range -17 to +17, which picks the marker of lane ``l`` nearest to lane 0's. A distance of exactly 18 is
ambiguous and fails training. The delay of lane ``l`` is ``D_l = 20 - b_0 - d``, 0 to 37 bits, so lane 0
gets 17 to 20 bits and every lane ends on the same bit. The frame counter phase of the frame end follows
from ``f_0``.

The rule is unambiguous for skews of less than 18 bit times between any lane and lane 0, after the
DELAYF settings are added. The board and the switch chip must keep lane skew under 16 bit times (26.7 ns),
which leaves 2 bit times for the difference of the DELAYF settings (up to 3.2 ns).

The verify step decodes the training frame of every lane through the same frame register as the slots. It
checks the marker, the lane number in word 1, word 2 with ``a`` and its complement, and word 3. A lane on
the wrong pin or a wrong deskew therefore fails training. A whole frame of skew on one lane is not seen by
the training frames, which are all equal, and is excluded by the nearest-marker rule.

Slot rules
----------

A frame in which every lane carries its own pattern is a training frame. Its slots are passed down the slot
path marked as training and are neither good nor bad. Every other slot is good when its CRC holds and its
type is not reserved, and bad otherwise. The rules of the interface document apply as follows.

Superframe
~~~~~~~~~~

Before the first sync the receiver waits for a good sync slot in slot 0 of a frame. That slot sets the
superframe phase and loads ``e`` with its sequence. Slots before it are ignored. If 128 slots that are not
in training frames pass without it, alignment is lost.

After the first sync, every slot time counts, training frames included. In slot 0 of each superframe a good
sync slot is expected, and the second consecutive slot 0 without one loses alignment. A good sync slot in
any other position is handled as an idle slot. Four bad slots in one superframe lose alignment.

Sequence and entries
~~~~~~~~~~~~~~~~~~~~

The receiver is accepting when it is aligned and synchronized and the lane port is open, and once it has
taken its first good slot since the port opened. ``accepting`` rises with that slot, and
``resume_sequence`` is loaded with its sequence at the same time and held while ``accepting`` is high.
After training the first good sync slot is that slot.

While accepting, a good slot with gap ``n`` is handled as follows.

================  ===========  ================================================================  ===========
Slot              Gap          Entry                                                             ``e`` becomes
================  ===========  ================================================================  ===========
descriptor        0 to 125     ``ENTRY_DESCRIPTOR``, sequence ``q``, gap count ``n``              ``q + 1``
idle or sync      0            none                                                              ``e``
idle or sync      1 to 125     ``ENTRY_GAP``, sequence ``q``, gap count ``n``                     ``q``
any               above 125    none, alignment lost
================  ===========  ================================================================  ===========

While the port is closed ``e`` follows every good slot and gaps are not checked. When the port opens
again, the first good slot is accepted with gap 0.

An entry is held on ``entry``, with ``entry_valid`` high, until ``entry_ready`` is high or the port closes.
If an entry is still waiting when the next entry is due (the crossing FIFO is full), the new slot is
dropped and ``e`` is left unchanged. Its sequence is then answered as a gap by the next good slot, or the
link loses alignment if more than 125 sequences are dropped.

When alignment is lost while the port is open, the receiver writes ``ENTRY_END`` as soon as no entry
waits. Its sequence and gap count are not defined. The clock manager then resets the receive domain, and
the crossing FIFO reports the writer's reset as well, so the lane can see two stream ends in a row.

``peer_aligned`` is bit 114 of the last good idle or sync slot, or ``a`` of lane 0 in the last training
frame, taken only while aligned. The receive reset clears it, and ``aligned`` rises with the training frame
that loads it.

Counters
~~~~~~~~

===================  ===========  ===================================================================
Counter              Domain       Counts (saturating, cleared only by ``core_power_reset``)
===================  ===========  ===================================================================
``crc_error_count``  receive      bad slots seen while aligned, training frames excluded
``gap_count``        receive      entries written with a gap count above 0
``retrain_count``    core         receive resets caused by a lost clock or lost alignment
===================  ===========  ===================================================================

The two receive-domain counters are kept through receive resets by their own reset synchronizer on
``core_power_reset``. A reader in another domain must cross them itself.

Link margins
------------

The receiver keeps what the latest sweep found on each lane in 13 margin words, one per lane, which the CPU
reads as ``LINK_MARGIN`` (management chapter, Registers). A word holds the lane's longest run of passing
sweep points, the tap at which its DELAYF is left and its deskew. Two fields are common to the side.

========  ====  ==========================================================================================
Field     Bits  Content
========  ====  ==========================================================================================
FIRST     7     first tap of the lane's longest passing run
LAST      7     last tap of that run
TAP       7     the run's centre, ``(FIRST + LAST) / 2``, where the lane's DELAYF is left
SHIFT     2     bit shift, 0 to 3
DELAY     4     cycle delay, 0 to 9
FAILED    1     the capture was made at a failed sweep, the same for every lane of the side
COUNT     3     captures since power-up, modulo 8, the same for every lane of the side
========  ====  ==========================================================================================

The run is the one from which the lane takes its eye centre (Training). Of two runs of equal length the
one at the lower taps is kept. Sweep points are two taps apart, so FIRST and LAST are even and TAP is
exactly their mean. A run spans ``LAST - FIRST + 2`` taps, and the eye rule of 16 taps is met when
``LAST - FIRST`` is at least 14.

Capture
~~~~~~~

All 13 words are written together, in one receive cycle, at two points of training:

* When training reaches ``aligned`` (verify to aligned), each lane's run, centre, bit shift and cycle
  delay are written with FAILED 0, and COUNT is incremented.
* When a sweep ends without an eye on every lane (centre back to load), each lane's run and centre are
  written with SHIFT and DELAY 0 and FAILED 1, and COUNT is incremented. A lane with no passing point
  reads 0 in FIRST, LAST and TAP, as does a lane that passed at tap 0 alone. Every further failed sweep is
  captured in the same way.

A training that fails after a good sweep, at the marker search time-out, a deskew error or the verify
time-out, is not captured, and the words keep the previous capture. Nothing is captured while the side is
aligned, because the taps are not tracked after training, and the sweep's passing points outside the
longest run are not kept.

A weak lane keeps training from reaching ``aligned``, but every failed sweep is captured with its runs, so
the short run of that lane can be read while the side retrains.

The run's first and last tap are recorded in the sweep's record step, where the lane already records its
eye centre, and the capture registers copy those values and the deskew settings. Nothing is added to a
lane's data path (the nibble history, the bit shift select and the delay line).

The words are held in receive-domain registers that only the counter reset clears, like the receive
counters, so a receive reset alone and a core reset alone keep them. A reader in another domain must
cross them itself, as one value for the 13 words with FAILED and COUNT, so that a read never mixes two
captures (clock plan, Crossings).

Clock manager
-------------

The manager runs on the core clock and ``core_power_reset`` only. It samples bit 3 of a free-running 4-bit
counter on the receive SCLK, which is never reset, so it runs whenever the clock does. The bit changes
every 8 SCLK cycles (53 ns). The clock is lost after 16 core cycles (213 ns) without a change and present
after 4 changes.

=========  =============================================================================================
State      Action
=========  =============================================================================================
wait       receive domain held in reset, ``STOP = 0`` and ``RST = 0``, so SCLK runs as soon as the
           forwarded clock returns and the watchdog can see it
sequence   ``STOP = 1``, then ``RST = 1``, then ``RST = 0``, then ``STOP = 0``, 8 core cycles apart,
           while the watchdog is ignored
run        receive reset released, a lost clock leads to wait, lost alignment or a reset request to hold
hold       receive domain held in reset for at least 16 core cycles and while the cause lasts, then
           sequence
=========  =============================================================================================

Every receive reset therefore restarts the edge clock, whatever its cause. The receive reset is asserted
asynchronously by the manager and released by a reset synchronizer on the receive SCLK, two edges after
the manager lets go. While the forwarded clock is absent the receive logic is held in reset, so
``aligned`` and ``accepting`` are low although SCLK does not run.

Retrain time
------------

The time from the forwarded clock being present again to the first descriptor slot that can be accepted is
the sum below, with the parameters of the previous sections. The switch chip's reaction is an assumed
figure.

====  ==========================================================  ===================================  ==========
Item  Step                                                        Derivation                           Bound
====  ==========================================================  ===================================  ==========
1     watchdog sees the clock                                     4 changes x 53.3 ns, 3 core cycles   0.25 us
                                                                  of synchronizer and edge detection
2     edge clock restart                                          4 x 8 core cycles, 2 SCLK release    0.44 us
3     load and sweep                                              4 + 64 x 34 + 63 x 4 = 2,432 cycles  16.21 us
4     centring                                                    4 + 120 x 3 = 364 cycles             2.43 us
5     word framing                                                16 cycles, then 4 markers in at      0.37 us
                                                                  most 39 cycles
6     deskew and flush                                            17 + 28 cycles                       0.30 us
7     verify                                                      two frames and 3 cycles              0.14 us
8     ``aligned`` to the pins of the result link                  2 transmit cycles, one training      0.09 us
                                                                  frame (60 ns), gearing
9     switch chip stops its pattern (assumed)                     deserializer, decision, end of the   1.00 us
                                                                  frame being sent
10    first sync slot decoded                                     one frame, deskew, slot path         0.22 us
====  ==========================================================  ===================================  ==========

The total is 21.5 us, of which 1.0 us is the switch chip's assumed reaction. Step 4 is bounded because an
eye of at least 16 taps puts every centre at tap 7 or above, 119 taps below the end of the sweep. A training
attempt that fails in steps 3 to 7, for example because the switch chip was still sending slots when the
sweep began after lost alignment, starts again at once. The longest failed attempt runs through steps 3 to
6 and then the 16-frame verify time-out, 20.3 us, so one failed attempt gives 41.8 us. Both are within the
specification's 100 us. The unit testbench, whose switch chip reacts after 16 frames (0.96 us), measures
21.0 us from the first clock edge to ``accepting``.

Clock domain crossings
----------------------

=============================  ======================  =============================================
Signal                         Crossing                Mechanism
=============================  ======================  =============================================
SCLK counter bit 3             receive to core         two-flop synchronizer, change detection
``alignment_lost``             receive to core         two-flop synchronizer, held until the receive
                                                       reset
``receive_reset``              core to receive         reset synchronizer: asynchronous assertion,
                                                       release after two SCLK edges
counter reset                  core to receive         reset synchronizer on ``core_power_reset``
``STOP``, ``RST``              core to I/O cells       registered levels, changed 8 core cycles apart
``aligned``, ``accepting``,    receive to transmit     two-flop synchronizers in the result
``peer_aligned``                                       transmitter
``resume_sequence``            receive to transmit     held while ``accepting`` is high, read after
                                                       ``accepting`` has been seen for two cycles
lane entries                   receive to core         crossing FIFO (``entry_ready``, ``port_open``
                                                       are its write side)
``crc_error_count``,           receive to reader       none inside the module, see Counters
``gap_count``
``link_margin``                receive to reader       none inside the module, see Link margins
=============================  ======================  =============================================

The DELAYF controls are driven from the receive domain and take effect asynchronously, which the sweep
allows for by waiting 15 cycles after each move.

Ports
-----

=====================  =========  =====  =========  ==================================================
Port                   Direction  Width  Domain     Use
=====================  =========  =====  =========  ==================================================
``pin_clock``          in         1      pin        forwarded clock
``pin_data``           in         13     pin        data lanes
``core_clock``         in         1                 75 MHz core clock
``core_power_reset``   in         1      core       clock manager and counter reset
``reset_request``      in         1      core       level, resets the receive domain
``clock_present``      out        1      core       watchdog view of the forwarded clock
``receive_clock``      out        1                 150 MHz SCLK
``receive_reset``      out        1      receive    receive-domain reset
``entry_valid``        out        1      receive    an entry is offered
``entry``              out        116    receive    ``lane_entry_t``
``entry_ready``        in         1      receive    the crossing FIFO takes the entry
``port_open``          in         1      receive    the crossing FIFO's write port is open
``aligned``            out        1      receive    trained
``accepting``          out        1      receive    entries are being written
``resume_sequence``    out        9      receive    first sequence answered since ``accepting`` rose
``peer_aligned``       out        1      receive    switch chip's result receiver state, valid while
                                                    aligned
``crc_error_count``    out        16     receive    see Counters
``gap_count``          out        16     receive    see Counters
``link_margin``        out        355    receive    margin words, lane ``l`` in bits ``27l+26`` to ``27l``
                                                    (FIRST lowest, as in ``LINK_MARGIN``), FAILED in
                                                    bit 351, COUNT in bits 354:352
``retrain_count``      out        8      core       see Counters
=====================  =========  =====  =========  ==================================================

Verification
------------

The unit testbench (``sim/unit/descriptor``, ``make -f sim/unit/descriptor/descriptor.mk unit-descriptor``)
drives the pins from a behavioural serializer at 600 Mb/s with a bit time 100 ppm long, random lane skews
of up to 14 bit times either way from lane 0, 60 ps of jitter on every data edge, and the primitive models
of ``sim/models``. Its switch chip model sends the training pattern until it has seen ``aligned`` for 16
frames, then superframes of sync, descriptor and idle slots. The testbench checks every entry against what
was sent: order and gap coverage from ``resume_sequence``, the fields of every descriptor, and that every
descriptor sent with a good CRC got an entry. It covers power-up training, a bad descriptor, a bad idle
slot, a gap of 3, a full crossing FIFO, a closed and reopened port, a forwarded clock stopped for 3 us, a
CRC burst, a change of the switch chip's receiver state, a gap of 200, two missing sync slots, a reset
request, and a reset request with the port opened only after training, and it fails if any retrain takes
more than 40 us or an entry more than 200 ns. It passes in Verilator and in Icarus
(``unit-descriptor-icarus``), where it also checks that no control output is unknown after the power-up
reset. The entry's kind has no reset and is checked only while ``entry_valid`` is high. The
skew limit is set with ``+skew`` in thousandths of a bit time and the jitter with ``+jitter`` in
picoseconds. Eight random seeds pass at 15.9 bit times of skew, four pass at 250 ps and four at 500 ps of
jitter, and at 20 bit times of skew, outside the deskew range, the testbench fails.

The fabric part was placed and routed alone (nextpnr ``--out-of-context``, LFE5U-85F, speed 8) with a
200 MHz target on seeds 1 to 3 and reached 234.25, 231.32 and 237.64 MHz (working tree of a28dec0). It
takes 3,244 logic cells after packing (2,334 LUT4 and 290 carry cells from synthesis) and 3,382 flip-flops.
The clock manager reached 296, 287 and 301 MHz against a 100 MHz target. The I/O cells and the crossings
are timed only in the full design.
