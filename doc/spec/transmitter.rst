Result transmitter
==================

Each side returns its results through a chain of three units. The receive crossing FIFO carries lane entries
from the receive domain (150 MHz) into the core (75 MHz). The lane turns each entry into results after a
fixed delay, and the result crossing FIFO carries them into the transmit domain (150 MHz). There the result
transmitter (``result_transmitter``) frames them into result slots, and the I/O part of the result link
(``result_link``) serializes four data lanes and the clock lane. The lane is one of the two lanes of the lookup
core (lane pipeline chapter). The two sides are identical, and ``link_side`` holds one side's chain up to the
core ends of its two crossings.

Result link
-----------

I/O cells
~~~~~~~~~

============  ==========================================================================================
Cell          Use
============  ==========================================================================================
ECLKSYNCB     PLL CLKOP (300 MHz) to edge clock 0 of the result bank, for the ODDRX2F cells
ECLKSYNCB     the same PLL output to edge clock 1 of the bank, fixed by a placement attribute
              (``X0/Y47/ECLKSYNC1_BK6`` on side A, ``X126/Y47/ECLKSYNC1_BK3`` on side B), for the divider
CLKDIVF       ``DIV "2.0"``, edge clock 1 to the 150 MHz transmit clock (SCLK), on ``CLKDIV1`` of the side
ODDRX2F       one per data lane, D0 sent first
ODDRX2F       clock lane, D0 to D3 tied to 1, 0, 1, 0, so its edges fall on the data edges
============  ==========================================================================================

Both ECLKSYNCB cells take ``STOP`` and the CLKDIVF and ODDRX2F cells take ``RST`` from the reset control.
The divider has its own edge clock because nextpnr puts the receive and transmit dividers of a side on the
same site when both hang on edge clock 0, and then packing fails. SCLK is divided from the same PLL output
as the gearing's edge clock, as in the usual gearing structure, but through a second ECLKSYNCB. The skew
between the two ECLKSYNCB outputs is not checked by place and route. The ODDRX2F needs SCLK stable at the
falling ECLK edge, a quarter of an SCLK period (1.67 ns) after the common rising edge, so the difference of
the two edge clock delays plus the CLKDIVF and SCLK tree delays must stay within that window. This is an
unchecked timing assumption of the design.

Start-up
~~~~~~~~

The reset control in the core domain starts the gearing of a side once the side's PLL has locked, and again
after every transmit reset request. It holds both ECLKSYNCB cells stopped and the CLKDIVF and ODDRX2F cells
in reset, releases the divider and the gearing cells after 8 core cycles, starts the edge clocks after 16
and releases the transmit domain after 24, so SCLK and ECLK always start together.

A transmit reset request, or a loss of the right PLL's lock on side B, puts the transmit domain in reset at
once but stops the edge clocks only 12 core cycles (160 ns) later. The domain takes its reset through two
flops on SCLK (``transmit_stop`` in the link side), so every register of the transmitter, the result FIFO's
read side and the default tag crossing see it on the same clock edge. The lane shift registers are not
reset: the frame loaded before the reset leaves the pins whole, and zeros follow it, because a reset holds
the frame counter at its start and no frame is loaded until the reset ends. A slot of zeros fails its CRC-6
(the CRC of zero content is 0x22). From the core's hold flop this takes at most 2 SCLK cycles to the reset,
9 for the frame and the ODDRX2F's few cycles of latency, about 90 ns, inside the 147 ns before the edge
clocks stop. A cut slot, part content and part zeros, passes its CRC-6 about one time in 64, and a slot left
half sent when the clock stops would be completed by the first bits after the restart, more than 2 us
after its descriptor.

After the restart the pins carry zeros until the first frame of the pattern, which starts at a word boundary
that moves with the moment of the reset. A receiver that keeps its old word boundary reads only bad slots
until it frames on the pattern, because a slot of zeros, every slot across the step from zeros into the
pattern and every boundary of the pattern itself fail their CRC-6 (interface, Training pattern).

The switch model of the top-level testbench keeps its word boundary until the result clock has stopped for
20 ns, so it reads the cut frame but never the pattern at the old boundary. The tests ``reset_tx_cuts_a``
and ``reset_tx_cuts_b`` write ``RESET_REQUEST`` 48 times each at seeded random moments with both links at
0.95 of the slots. They fail on any bad slot between a reset and the clock stop that is not all zeros, which
finds a cut slot whether or not it passes its CRC-6, and on any good slot that breaks the interface's rules.

The tests ``reset_tx_boundary_a`` and ``reset_tx_boundary_b`` give the switch model a result receiver that
keeps its word boundary through the clock stop, bad slots, missing sync slots and training frames, and moves
it only when the frame marker reaches every lane at another bit position in three consecutive frames. They
write ``RESET_REQUEST`` 48 times each, 0.5 to 2 us after the side runs again, with both links at 0.95 of the
slots and bindings of every source loaded, and fail on any good slot read at the old boundary between the
clock stop and the framing on the pattern. The reset lands on the SCLK grid, so the pattern starts 2, 6,
10 and so on up to 34 bits after the old frame boundary, and each test fails unless at least 6 of these 9
offsets are met. With the old word 2 both tests failed, at every reset that met offset 6 (the result slot)
or offset 14 (the status slot).

Framing
~~~~~~~

A frame takes 9 SCLK cycles and carries four slots on every lane. The transmitter builds the four slots of
a frame in cycles 3 to 6 of the frame, registers each slot's fields in the next cycle and its CRC-6 in the
cycle after. The first three slots wait in a frame buffer, and the last goes from the CRC register straight
into the lane shift registers, which are loaded at the end of cycle 8. During the next 9 cycles each lane sends 4 bits per cycle to its ODDRX2F, first bit
in D0. Building late in the frame keeps the slot latency short.

The read data of the result FIFO come straight from a block RAM output (4.26 ns from the clock), so the
transmitter takes each entry into a holding register first and builds slots from that register. A spare
register behind it takes the next entry while the holding register is full, and the FIFO's ready is the
spare register's empty flag, so the slot decision does not reach the FIFO's read pointer or block RAM
enable. The holding register is refilled from the spare, or else from the FIFO, in the cycle it is emptied.

Slot 0 of each superframe of 64 slots is a sync slot. For every other slot the transmitter takes, in this
order:

================================  ==========================================================================
Condition                         Slot
================================  ==========================================================================
a result is held                  result slot
status period                     status slot, a held end marker is dropped
an end marker is held             status slot, a status period starts
otherwise                         idle slot
================================  ==========================================================================

Idle and sync slots carry the next sequence. It is the sequence of the last result sent plus one, zero after
a transmit reset, and the resume sequence after a status period (below). Status slots carry ``s``, the
sequence of the last result sent (511 after a transmit reset), and the default tag. In idle, sync and status
slots bit 8 is ``aligned`` and bit 7 is the core running flag, both taken through two-flop synchronizers.

Training
~~~~~~~~

The transmitter keeps the last peer state it received while its own receiver is aligned. After a transmit
reset the peer state is "not aligned", and it is taken from ``peer_aligned`` again only after 16 training
frames have been sent, so that a stale value from before the reset cannot end training early. Whenever the
peer state is "not aligned" at the end of a frame, the next frame is a training frame on every lane. So is
it while ``aligned`` is 0 and a status period has run for 40 frames (2.4 us), the rule that keeps a loss of
both receivers of a side from stalling the handshake (links chapter, Training handshake). Its ``a`` bit is
``aligned``. Results and end markers that reach the holding register during training are
dropped, and an end marker starts a status period as usual. The first slot after training is a sync slot.

Status periods
~~~~~~~~~~~~~~

A status period starts when an end marker is taken from the holding register, or when the result FIFO
reports ``writer_drained`` (a core reset) and the holding register is empty, so that the last result
written before the reset is still sent. It ends when ``accepting`` has been seen low and then high for two
consecutive cycles, both since the last status period ended. At that moment the next sequence is loaded
from ``resume_sequence``. A result
taken during a status period also ends it. That happens only when ``accepting`` has already risen again
before the end marker reached the transmitter, and the result's own slot then tells the switch chip where
the stream resumes.

The low-then-high rule is what makes a core reset safe. Its ``writer_drained`` pulse can reach the
transmitter before ``accepting`` has fallen, and a status period that ended on the stale high level would
let idle slots promise results that never come.

After a transmit reset the transmitter waits three cycles for its synchronizers. If ``accepting`` is high by
then, no status period is started, and idle and sync slots carry sequence zero until the first result. If it
is low, the link is in a status period with ``s = 511``, as after a power-up.

Latency
-------

All figures below use T = 6.67 ns (the transmit SCLK period) and count from register to pin. The output
buffer delay is taken as at most 5 ns (assumed, not from the device database).

Slot latency
~~~~~~~~~~~~

Slot k of a frame (k = 0 to 3) is built in frame cycle 3 + k. Its last bit leaves the lane register in
cycle 11 + 2k, counted from the same frame start, and the ODDRX2F sends it one cycle later. From the start
of its build cycle to its last bit at the pin a slot takes 10 + k cycles, at most 13 T.

A result that reaches the holding register just after the last build cycle of a frame waits for the next
frame, and one slot more if that slot is a sync slot. From the cycle in which the transmitter reads it from
the FIFO into an empty holding register to its last bit at the pin it takes at most 17 T. A result read
into the spare register waits behind the held one and is counted below as a result ahead of it. A result written by the lane can be read at most
3 T after its write pointer reaches the first synchronizer stage, and that path is bounded by one core
period (Crossings). The transmit latency from the lane's write to the pin is therefore at most

    13.3 ns + 3 T + 17 T + 5 ns = 152 ns

when no result waits ahead of it, within the 155 ns that the latency budget gives result framing and
serialization. Each result ahead of it adds at most one slot time (15.2 ns with the sync slots).

Status period exit
~~~~~~~~~~~~~~~~~~

The interface requires the last status slot to leave the pins no later than 300 ns after the end of the
first descriptor slot accepted after the period. The receiver raises ``accepting`` with the entry of the
first good slot after its port opens, which is no later than that descriptor. Counting from the rising
edge of ``accepting`` at its register in the receive domain:

=======================================================  ===========
Step                                                     Time
=======================================================  ===========
path to the first synchronizer stage (crossing bound)    6.7 ns
first transmit edge after it                             6.7 ns
second stage, second cycle high, status period ends      20.0 ns
last status slot, built in the cycle before that edge,   80.0 ns
to its last bit at the pin (13 T less the cycle
already counted)
output buffer (assumed)                                  5.0 ns
transmit share                                           118.4 ns
=======================================================  ===========

The receive side therefore has 181 ns from the end of the descriptor slot at its pins to the rising edge of
``accepting``. The receiver chapter measures at most 136 ns from the end of a descriptor slot on its latest
lane to its entry, over slots in every position of a frame, so the 300 ns bound holds with about 45 ns to
spare. That receive share is a measured figure, not a derived bound. The result testbench measures the
transmit share from the change of ``accepting`` at the transmitter's input to the last bit of the last
status slot at the lane register, and fails above 15 cycles. It saw at most 14 cycles (93 ns) on 0dec8c0.

Crossing FIFOs
--------------

Both FIFOs of a side, and the batch, refusal and answer queues of the management endpoint (management
chapter, Endpoint queues), are one module, ``crossing_fifo``. Its pointers are Gray coded and cross through
two-flop synchronizers. The read data come from a RAM read register, so an entry appears at the read port one
read cycle after the reader sees it in the write pointer. The answer queue adds the block's output register,
and so one more read cycle.

Reset handshake
~~~~~~~~~~~~~~~

A FIFO is never reset from one side (DR-4). Four levels carry a handshake between the two sides: the
writer's pending flag and clear acknowledgement, and the reader's clear command and open flag.

* A write reset sets the pending flag at once, and the write port closes in the same instant. The reader
  closes its port, goes on reading, and after 8 read cycles judges the FIFO empty against the write
  pointer it sees. It then pulses ``writer_drained`` for one cycle and raises the clear command.
* A read reset raises the clear command at once. The writer sees it within three write cycles and closes its
  port. Entries accepted in those cycles are discarded with the rest of the content.
* The writer, once out of reset, answers the clear command by clearing its pointer and its pending flag and
  raising the acknowledgement. The reader clears its own pointer, drops the command, waits for the
  acknowledgement to fall, and opens. The write port opens when the writer sees the reader open.

A write reset is asserted asynchronously, so an accept in the same instant can resolve either way in each
register it reaches. The write pointer is therefore held only in Gray code, in which an accept flips one
bit, and the slot under the pointer is written with the offered data in every cycle in which it is free.
An entry is thus either counted with its data or not counted at all. The writer's data must come from
registers that its reset does not clear. The lane's results meet this. The pointer
copies in the synchronizers are never reset, because a cleared copy would let the writer overwrite unread
slots.

The 8 read cycles must cover the last pointer step, which can come one write cycle after the reset, plus a
synchronizer cycle: 8 T_read must be at least T_write + T_read. This holds for every FIFO in the image,
where the write period is at most twice the read period.

After the drain the handshake takes two round trips and a last synchronizer step, about ten cycles of
each clock. In the FIFO testbench at depth 8 the write port opened again at most 293 ns after the later of
the two resets ended at 150 MHz writing and 75 MHz reading (receive), 200 ns at 75 MHz writing and 150
MHz reading (result), and 184 ns at 125 MHz on both sides, the drain included.

=====================  ============================================================================
FIFO                   ``writer_drained`` pulse
=====================  ============================================================================
receive (entries)      receive reset, the lane ends the stream with an end marker
result                 core reset, the result transmitter starts a status period
endpoint queues        not used (management chapter, Resets and a stopped receive clock)
=====================  ============================================================================

Depths
~~~~~~

The receive FIFO is 256 entries of 116 bits in four DP16KD, and the result FIFO 256 entries of 29 bits in
one DP16KD. Budgets derives both depths for the lookup lane. A 512 x 36 block holds up to 512 entries, so
the receive FIFO takes four blocks at any depth up to 512.

Crossings
---------

Each side has its own copy of the first group. The bound is the largest routed delay from the source
register to the first register in the destination domain. In the full place and route reported under
Timing results, no path between two domains was longer than 3.5 ns.

=============================  =====================  =========================================  ===============
Crossing                       Direction              Mechanism                                  Bound
=============================  =====================  =========================================  ===============
entry write pointer (9 bits)   receive to core        Gray code, two-flop synchronizer           6.67 ns
entry read pointer (9 bits)    core to receive        Gray code, two-flop synchronizer           13.3 ns
entry RAM                      receive to core        RAM written on the receive clock, read     13.3 ns
                                                      two core cycles after the pointer arrives
entry handshake levels         both ways              two-flop synchronizers                     one destination
                                                                                                 period
result write pointer (9 bits)  core to transmit       Gray code, two-flop synchronizer           13.3 ns
result read pointer (9 bits)   transmit to core       Gray code, two-flop synchronizer           6.67 ns
result RAM                     core to transmit       as the entry RAM                           6.67 ns
result handshake levels        both ways              two-flop synchronizers                     one destination
                                                                                                 period
aligned, accepting,            receive to transmit    two-flop synchronizers                     6.67 ns
peer_aligned
resume sequence (9 bits)       receive to transmit    held while ``accepting`` is high, taken    13.3 ns
                                                      only after two cycles of synchronized
                                                      ``accepting``
core running                   core to transmit       two-flop synchronizer                      6.67 ns
default tag (16 bits)          core to transmit       held copy, toggle request and              6.67 ns
                                                      acknowledge, resent on every round trip
transmit reset                 core to transmit       reset synchronizer (3 stages)              6.67 ns
gearing reset, clock stop      core to transmit I/O   levels 8 core cycles apart                 13.3 ns
core, RGMII resets             core to each domain    reset synchronizer (3 stages)              destination
                                                                                                 period
PLL lock (right, RGMII)        PLL to core            two-flop synchronizer                      none
left PLL lock                  PLL to core            reset synchronizer                         none
=============================  =====================  =========================================  ===============

A Gray pointer bounded by the source period changes at most once while it is in flight, so the destination
sees the old or the new value. The held buses are stable for at least two destination cycles before they
are used. The default tag source has no reset, because a reset asserted while the destination samples it
could tear it, and a reset of the destination heals on the next round trip (about 6 cycles).

Verification
------------

The unit testbenches run under Verilator with ``make -f sim/unit/transmit/transmit.mk transmit-unit``, which
fails unless every run prints its summary and PASS.

=======================  ============================================================================
Testbench                Checks
=======================  ============================================================================
crossing_fifo_tb         depths 8 and 32, clock ratios 150:75, 75:150, 125:124.75, 50:150 and 150:50
                         MHz, two seeds each, 200,000 write cycles with random stalls on both
                         sides, and write resets, read resets and both together at random moments,
                         some with the write clock stopped during the reset. Every word read was
                         written and accepted, words come in order without repeats, no word
                         accepted after the last read reset opened is lost, no word from before a
                         read reset is read, each write reset gives one ``writer_drained`` after its
                         last word, the port is closed during its own reset and within three cycles
                         of the other side's, and a word offered in the first open cycle after each
                         reset is taken in that cycle.
result_transmitter_tb    the lane stream is decoded from the training marker on. CRC-6 of every
                         slot (by residue), training frames of every lane, sync exactly in slot
                         0, results in order with their fields, idle and sync sequences, status
                         sequence and tag, flags, the status period around end markers,
                         ``writer_drained`` and the race where ``accepting`` rises first,
                         training after a peer loss with the results dropped, the held peer state
                         while results drain and the pattern once they have drained with the
                         receiver lost, sync slots carrying s + 1 in a status period that starts
                         with no result since the last one, a transmit reset while accepting and
                         48 at random moments under load (the frame on the lanes runs out whole,
                         then only zeros until the next marker), the exit bound (15 cycles at the
                         lane register), the slot latency (15 cycles from the FIFO read to the
                         lane register) and a drain that arrives while the last result is still
                         held.
lane_issue_tb            20,000 random entries with gaps up to 125, end entries and drained pulses,
                         with one cycle in ten held as by a hole. Every issue in order, with its
                         kind, sequence and descriptor.
reset_control_tb         power-up with the PLLs locking one after the other and their clocks
                         starting only then, a request of one cycle and of 40 cycles for each
                         domain alone, and a loss of the right PLL's lock. Every reset holds its
                         domain for at least 16 core cycles and no other, each release comes right
                         after an edge of the domain's own clock, the gearing is released before
                         the edge clock starts and the domain after both, a transmit request
                         restarts only its own side's gearing and stops the edge clock at least 12
                         core cycles after the transmit reset, and the PHY reset stays low for its
                         count.
bus_crossing_tb          2,000 random changes of a 16-bit value at 75 MHz read at 150 MHz, with
                         destination resets in between. The destination only ever shows values
                         the source held, and follows each change within 200 ns (at most 108 ns
                         was seen).
=======================  ============================================================================

Each check was seen to fail on a changed copy of the RTL. The FIFO testbench failed with the pointer
synchronizers reset by their own side, with the drain judged without the empty test, and with no wait
before the judgement. The result testbench failed with the status period ended on ``accepting`` alone,
with the CRC started from zero, with the resume sequence not loaded, with end markers ignored during
training and with a drain applied ahead of the held result. The lane testbench failed with the delay one
cycle long, with the error sequences off by one and with drain pulses ignored. The reset testbench failed
with a stretch of 5 cycles, with the edge clock started before the gearing was released and with the edge
clock stopped together with the transmit reset. The bus testbench failed with the request never toggled. A
zero-delay simulation cannot show a torn capture, so the crossings' safety against metastability rests on the
design rules and bounds above, not on these tests.

Timing results
--------------

Out-of-context
~~~~~~~~~~~~~~

Each unit was placed and routed alone with ``nextpnr-ecp5 --out-of-context`` (static placer) at about a
third above its clock, on three seeds. The figures are the routed maximum frequencies.

======================  ====================  =======  =======  =======  ===============================
Unit                    Clock (target)        Seed 1   Seed 2   Seed 3   Cells
======================  ====================  =======  =======  =======  ===============================
result_transmitter      150 MHz (200 MHz)     216.4    225.7    234.2    344 LUT4, 374 FF
crossing_fifo, entries  write 150 (200 MHz)   224.9    213.0    226.7    71 LUT4, 75 FF, 4 DP16KD
                        read 75 (100 MHz)     237.2    266.7    246.8
crossing_fifo, results  write 75 (100 MHz)    200.0    185.5    189.4    76 LUT4, 82 FF, 1 DP16KD
                        read 150 (200 MHz)    239.4    225.2    259.9
reset_control           core (100 MHz)        345.2    364.4    348.2    87 LUT4, 99 FF
bus_crossing            source (100 MHz)      532.2    569.2    607.2    3 LUT4, 38 FF
                        destination (200)     548.6    629.7    541.1
======================  ====================  =======  =======  =======  ===============================

Every unit meets its target on all three seeds. The result FIFO and the transmitter timed together
reach 191.0, 189.0 and 192.0 MHz on the transmit clock, short of 200 MHz. That path is the DP16KD's
unregistered read output (4.26 ns from the clock) plus about 1 ns of routing into the holding register,
with no logic between. Yosys maps block RAM only without the output register, so the path cannot be
shortened without instantiating the RAM by hand, and at the real 150 MHz it has 1.4 ns of slack. These
runs time each unit alone with its ports unconstrained.

Whole image
~~~~~~~~~~~

The run record ``runs/shell-seeds`` placed and routed the shell image with ``constraints/ermine.lpf`` and
``constraints/timing.lpf`` on four seeds, and every seed met every clock. On the committed seed 1 the
transmit clocks reached 187.5 MHz (A) and 190.9 MHz (B) against 150 MHz, the core 101.2 MHz against 75 MHz,
the receive clocks 197.1 MHz (A) and 193.2 MHz (B) against 150 MHz, and the RGMII transmit and receive
clocks 223.8 and 212.7 MHz against 125 MHz. The longest path between domains was 3.46 ns (core to transmit
B, bound 6.67 ns or more), so every crossing listed above stayed under its bound, and the hold check of the
flow found no violation. nextpnr gives zero delay to every global and edge clock net, so the run cannot show
the skew between the two ECLKSYNCB outputs of a side.
