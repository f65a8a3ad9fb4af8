Training pattern at an old word boundary
========================================

After a transmit reset the result pattern starts at a word boundary that moves with the moment of the
reset. A switch chip that keeps its old boundary until it finds the marker elsewhere follows the interface,
which gives its result receiver no loss rule. ``scripts/check_pattern.py`` reads a slot at every bit
position of the pattern, with ``a`` at either value in each frame, and across the step from zeros into it.
On the pattern of 6dfa38a it fails on the result link:

::

    FAIL result link: pattern, a = 0 then 0, 24 bits after the frame start reads 0x4aa552a95 with a good CRC-6
    FAIL result link: pattern, a = 1 then 1, 14 bits after the frame start reads 0xc56ab95ea with a good CRC-6

The first is a result slot (sequence 85, tag 0x2a95, source 2) and the second a status slot (``s = 43``,
tag 0x55ca). The descriptor link's CRC-8 passed no slot of the old pattern. A search over the six free bits
of word 2 and the eight of word 3 kept word 3 and ended word 2 in ``0 0 1 0 1 1``, two bits from the old
word, with the most transitions of the candidates at that distance. The check passes on it with 164 slots a
link.

Top-level tests
---------------

``reset_tx_boundary_a`` and ``reset_tx_boundary_b`` ran on the RTL of 6dfa38a with the switch model's held
boundary (transmitter chapter, Start-up), 48 resets each. Both failed.

======  ========================  =============================================================
Side    Resets with a good slot   Offsets met (offset in bits: resets)
======  ========================  =============================================================
A       16 of 48                  2:3 6:7 10:6 14:9 18:3 22:3 26:6 30:4 34:7
B       14 of 48                  2:4 6:4 10:2 14:10 18:8 22:11 26:5 30:3 34:1
======  ========================  =============================================================

Every reset at offset 6 or 14 read a good slot. The first on side A:

::

    144640.266 ns side A: ERROR good result slot 4aa552a95 (sequence 85, tag 2a95, bits 8:6 2) read at the
    old word boundary 525.0 ns after the result clock stopped, before the receiver framed on the pattern
    144640.266 ns side A: ERROR second result for sequence 85, 56498.9 ns after its descriptor

and the status slot, from reset 7:

::

    186666.933 ns side A: ERROR status slot carries tag 55ca, default tag is 0def

With the pattern of 31bdf81 both tests passed with no good slot at the old boundary, after resets that met
offset 6 or 14 on 14 (side A) and 13 (side B) of the 48. Side B met 8 of the 9 offsets and not 34, so each
test asks for 6 of 9, as ``reset_tx_cuts`` does for frame phases. The planted fault ``pattern_old``, the old
word forced into side A's training frames, is caught by ``reset_tx_boundary_a`` in ``make sim-selftest``,
first by the check that the first slot after the pattern is a good sync slot and from the second reset on by
good slots at the old boundary. ``make sim`` passed 65 of 65 tests with the mended pattern.

CI
--

The clean-clone CI run of 3e9aa13 failed ``sim-icarus``: Icarus cannot force from a word of an unpacked
array, which the plant's copy of the patched frames was. f9ff1db keeps the copy in a packed array, and the
clean-clone CI run of f9ff1db passed 21 of 21 checks in 1,866 s, with ``reset_tx_boundary_a`` and
``reset_tx_boundary_b`` passing (9 and 8 offsets met, 0 good slots at the old boundary) and
``pattern_old`` caught.

Not checked
-----------

The tests judge a receiver that reframes after three frames of the marker at one new position. The
interface fixes no such count.
