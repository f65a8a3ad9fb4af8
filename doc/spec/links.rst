Links
=====

Both directions of a side run each pair at 600 Mb/s beside a 300 MHz forwarded clock, and both carry a
stream of 9-bit lane words. The words sent at the same time on all lanes of a link form a slot, which lasts
15 ns on either link. The formats, CRCs, training pattern and sequence rules are defined in the interface
document. This chapter gives the reasons for them and the rules that follow from them.

Slot formats
------------

A descriptor needs 2 + 6 + 12 + 48 + 32 + 9 + 8 = 117 bits (type, port, VLAN, MAC, IPv4, sequence and
CRC-8), which is 13 words of 9 bits. With 13 of the 26 descriptor pairs on each side, a side carries one
descriptor per word time. A result needs 2 + 9 + 16 + 3 + 6 = 36 bits (type, sequence, tag, source and
CRC-6), which is 4 words on the 4 result pairs of a side. Budgets shows that one descriptor slot per word
time covers the rate of a side with about 5 % to spare, after one slot in 64 is given to sync.

The gearing moves 4 bits per lane in each 150 MHz SCLK cycle. A frame of four words (36 bits) is the
smallest whole number of words that fills a whole number of SCLK cycles. A frame takes 9 cycles, and the
word boundary repeats at the same gearing phase in each frame.

The CRC-8 detects all errors of up to three bits in a descriptor slot, and the CRC-6 all errors of up to
two bits in a result slot. A slot whose CRC fails is not used, because its type and sequence cannot be
trusted.

Sequence numbers
----------------

At 62.51 Mpps a side holds at most 2 us x 62.51 Mpps = 125 descriptors whose results are still due. This is
the largest gap that a working link can show. A gap of 1 to 125 is answered with error results, and a larger
gap means that the receiver has slipped (lost alignment). The 9-bit sequence space has 512 values, four
times the window. A wrap takes 8.2 us at the full rate, four times the 2 us in which a result must leave. A
sequence from before a wrap therefore cannot be mistaken for one inside the window.

Idle and sync slots carry the next expected sequence. A descriptor lost to a bad CRC is therefore revealed
by the next good slot, at most one slot later, and its error result goes out in order. Without this, a bit
error in an idle slot could create a phantom result and shift every later tag by one, and a lost descriptor
on a quiet side would show only at the next descriptor (DR-1).

After training the receiver's expected sequence is unknown, because the switch chip went on numbering its
packets while the link trained. The first good sync slot after training loads the expected sequence, and
the switch chip resumes with the first packet that it has not given the default tag. Without this rule the
first descriptor after training would show a random gap, more than 125 in three cases out of four, and the
link would retrain again (DR-17).

Training handshake
------------------

Each end reports its own receiver state in both directions: ``peer_aligned`` in the descriptor pattern and
in descriptor idle and sync slots, ``aligned`` in the result pattern and in result idle, sync and status
slots. An end sends its training pattern while its peer reports that it is not aligned. After a reset of its
transmit logic an end assumes that its peer is not aligned and sends the pattern.

A receiver that is not aligned reads nothing, so each end keeps the last state it received. If both
receivers of a side lose alignment together, before either end has heard of the other's loss, each end still
believes the other aligned and waits for a pattern that the other does not send. The image breaks this by
sending its result pattern whenever its own descriptor receiver is not aligned, once the results of the
descriptors it had accepted have left and status slots have followed them for 2.4 us. The switch chip's
result receiver then aligns, reads ``aligned = 0`` in the pattern and sends its descriptor pattern. The
2.4 us of status slots cover every packet that the switch chip sent before it learned of the loss (1.0 us
to react, 0.2 us of its own delays and the 500 ns age rule), so in a loss of the descriptor receiver alone
no packet waits for the safeguard. An image whose descriptor receiver is aligned reads the
switch chip's state in every idle and sync slot, so a side cannot stay in a state in which the switch
chip's result receiver is lost and gets no pattern (DR-19).

``formal/murphi/handshake.m`` checks these rules with both ends, each receiver's loss of alignment and each
transmit reset at any moment, up to three faults in all, and the image's drain and status slots as one
step. From every
reachable state the side can reach a state in which both receivers are aligned, both ends know it and
neither sends its pattern (1,020 states). With the image keeping the switch chip's state while its own
receiver is lost and sending no pattern, the model stops in the double loss above (``handshake-kept-state``
fails with a deadlock). The model has no time, so it shows that the side can recover, not how fast. The
time is bounded below.

The top-level tests ``double_loss_a`` and ``double_loss_b`` bring about the double loss at the pins. Four
descriptor slots of one superframe fail their CRC-8, and as the fourth leaves the switch model an error burst
on the result lanes takes the model's result receiver out of alignment before any slot with ``aligned = 0``
has reached it. The side must accept descriptors again within 100 us of the loss, and the model's replay
judges the tag of every result.

Loss detection
--------------

The descriptor receiver declares lost alignment on any of four conditions. Each detects a different fault
and none fires on the isolated bit errors of a working link.

+--------------------------------------+-------------+--------------------------------------+
| Condition                            | Detected in | Fault it covers                      |
+======================================+=============+======================================+
| no receive clock change for 16 core  | 213 ns      | forwarded clock stopped              |
| cycles                               |             |                                      |
+--------------------------------------+-------------+--------------------------------------+
| no good sync slot in slot 0 of two   | 1.92 us     | frame boundary or superframe phase   |
| consecutive superframes              |             | slipped                              |
+--------------------------------------+-------------+--------------------------------------+
| four slots of one superframe fail    | 0.96 us     | a lane slipped by a bit or a word,   |
| their CRC                            |             | or its eye closed                    |
+--------------------------------------+-------------+--------------------------------------+
| gap larger than 125                  | one slot    | sequence slipped                     |
+--------------------------------------+-------------+--------------------------------------+

Two missing sync slots are needed because a single one can be an isolated error. A lane that slips corrupts
nearly every slot, while random errors at a bit error rate of 1e-12 put four bad slots into one superframe
with a probability of about 1e-34. The clock watchdog samples a signal that changes every eighth receive
SCLK cycle (Clocks).

On any of these conditions the receive domain of that side is reset and trained again. No table is
touched.

Retrain time
------------

The link must accept descriptors again within 100 us of the forwarded clock being present again. The time
is the sum of the phases below. The receiver chapter derives each of them. The switch chip's reaction is an
assumed figure, because its design is not part of this project.

=================================================  ================  ==========================
Phase                                              Receiver steps    Bound
=================================================  ================  ==========================
watchdog sees the clock, edge clock restart        1, 2              0.69 us
delay sweep and centring of every lane             3, 4              18.64 us
word framing, deskew and verify                    5 to 7            0.81 us
``aligned = 1`` reaches the result link pins       8                 0.09 us
switch chip stops its pattern                      9                 1.00 us, assumed
first sync slot loads the expected sequence        10                0.22 us
total                                                                21.5 us of 100 us
=================================================  ================  ==========================

A training attempt that fails (for example because the switch chip was still sending slots when the sweep
began) starts again at once, and one failed attempt raises the bound to 41.8 us.

When both receivers of a side lose alignment together, the time counts from the image's loss of alignment.
The descriptor receiver keeps retrying on slots, and the switch chip's pattern can start during an attempt,
which then fails.

=================================================  ==========================
Phase                                              Bound
=================================================  ==========================
results of the accepted descriptors leave          1.80 us
status slots, then the result pattern              2.46 us
switch chip's result receiver aligns               20.0 us, assumed
switch chip starts its descriptor pattern          1.00 us, assumed
descriptor receiver trains with one failed         41.8 us
attempt, first sync slot loads the sequence
total                                              67.1 us of 100 us
=================================================  ==========================

Status periods
--------------

A side stops accepting descriptors when its receiver loses alignment or when the core is reset. The result
link then sends the results of all descriptors already accepted, followed by status slots that carry the
default tag and the sequence ``s`` of the last result it sent. The switch chip gives the default tag only to
held packets after ``s``, and no packet gets both a real result and the default tag (DR-5). While the
descriptor receiver is not aligned, the result pattern takes the place of the status slots 2.4 us after the
first of them (Training handshake).

During a core reset the lookups in the lane are lost. Because ``s`` is the last result actually sent and
not the last descriptor accepted, the packets of the lost lookups also fall after ``s`` and get the default
tag (DR-6, DR-16).

A status period ends at the first descriptor accepted after it. The last status slot leaves the pins at
most 300 ns after the end of that descriptor's slot (derived in the transmitter chapter). The switch chip
defaults a held packet only if it was sent at least 500 ns before the status slot arrived, which is the
300 ns above plus an assumed 200 ns for the switch chip's serializer, deserializer and board traces in both
directions. Every packet accepted after the period was therefore sent less than 500 ns before the last
status slot arrived, and no status slot can default it.

After a power-up the result link starts in a status period with ``s = 511``. The switch chip's 1.9 us
safeguard gives the default tag to the packets that no slot covers: those whose descriptor or result was
lost in a way that no later slot reveals, those held while the result link trains, and those sent within
about 800 ns before the end of a status period (the 300 ns exit bound and the 500 ns age rule). The
safeguard leaves 100 ns of the 2 us buffer time.

Sync slots of a status period carry ``s + 1``, not the next sequence of the period before. The two differ
when a status period ends with no descriptor and the next begins before any result is sent. The top-level
test ``status_sync_sequence`` builds that case on side A with a receive reset, descriptors stopped as the
switch chip's pattern ends, and then a core reset, and it requires at least one sync slot inside the second
period. The switch model checks the sync slots of every status period in every top-level test.

Resets and the link
-------------------

A reset of one domain alone affects the links of its side as follows. Resets are specified in full in the
reset plan.

============  ==============================================  =============================================
Reset         Descriptor link                                 Result link
============  ==============================================  =============================================
receive       receiver retrains and reports ``aligned = 0``,  sends the results of all descriptors written
              so the switch chip sends its pattern, then      into the lane before the reset, then status
              resumes at the first good sync slot             slots, after 2.4 us its pattern until the
                                                              receiver is aligned, then status slots until
                                                              the side accepts again
transmit      keeps accepting, lookups go on                  sends its pattern until ``peer_aligned = 1``,
                                                              discards results meanwhile, then idle and sync
                                                              slots carry sequence 0 until the first result,
                                                              or, if the side is not accepting, status
                                                              slots with ``s = 511``
core          stays aligned, stops accepting while the core   sends the results already written, then status
              is in reset, resumes at the first good slot     slots with the core running flag at 0
              after the lane port opens
============  ==============================================  =============================================

The results discarded during a transmit reset are covered by the switch chip's safeguard. The tables are
never touched by a receive or transmit reset.
