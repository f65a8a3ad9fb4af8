Edge clocks of the result banks
===============================

Each result bank drives its ODDRX2F cells from one ECLKSYNCB and its transmit CLKDIVF from a second
ECLKSYNCB on the same PLL output, and the skew between the two outputs is not checked. These runs tried the
usual arrangement, one ECLKSYNCB feeding both the gearing cells and the divider, with the pins and PLL sites
of the image. ``edge_clock_test.sv`` holds the PLL, the receive gearing of one lane, the four result lanes
and the result clock of one side, and ``left.lpf`` and ``right.lpf`` place them on the balls of side A and
side B with the sites and I/O types of ``constraints/ermine.lpf`` (one extra output on the ball of the
second descriptor lane keeps the receive cells). The runs used
Yosys 0.69 and nextpnr-ecp5 0.11.1 on the working tree of 2026-12-21, with ``right.lpf`` for side B and a
``-D`` option of ``read_slang`` in place of DEFINES for each name of the table below.

::

  yosys -q -p "read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v DEFINES edge_clock_test.sv \
    --top edge_clock_test; synth_ecp5 -top edge_clock_test -json test.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json test.json --lpf left.lpf --textcfg test.config

============================================  ====  ==================================
Variant (DEFINES)                             Side  Result
============================================  ====  ==================================
one ECLKSYNCB (none)                          A     packing fails
divider fixed to CLKDIV1 (``PIN_DIVIDER``)    A     packing fails, the same way
ECLKSYNCB fixed to ECLKSYNC1_BK6              A     packing fails, the same way
(``PIN_SYNC``)
both attributes (``PIN_SYNC PIN_DIVIDER``)    A     packing fails, the same way
one ECLKSYNCB (``RIGHT``)                     B     packing fails
divider fixed (``RIGHT PIN_DIVIDER``)         B     packing fails, the same way
through ECLKBRIDGECS (``BRIDGE``)             A     packs, places and routes
through ECLKBRIDGECS (``RIGHT BRIDGE``)       B     packing fails
============================================  ====  ==================================

Every failure on side A reads as follows, and side B gives the same with bank 3 and 2 and
``X126/Y46/CLKDIV0``.

::

  Info: Promoted 'transmit_edge' to bank 6 ECLK0.
  Info: Promoted 'receive_edge' to bank 7 ECLK0.
  ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI

The packer gives each edge clock the first free index of its bank, so the transmit clock takes index 0 of
bank 6 while the receive clock takes index 0 of bank 7. A divider takes the index of its edge clock, and in
the routing database of the ECLK_L tile divider 0 selects ECLK0 of bank 6 or 7 and divider 1 ECLK1, so both
dividers ask for CLKDIV0. The placement attributes change nothing because the packer sets the divider's and
the buffer's sites itself.

Through the bridge on side A the transmit clock is promoted to bank 6 ECLK1, and the routed configuration
shows the intended path (``W2_CLKI1 G_BANK6ECLK1`` to the divider, ``S1W2_JECLK1 S1W2_JBRGECLK1`` to the
gearing cells, ``BRGECLKSYNC1.MODE ECLKSYNCB``). The transmit clock reached 427.90 MHz of 150.01 MHz. The
configuration has no ``ECLKBRIDGECS1.MODE`` entry, so the bridge's mode bit stays at its default, and
whether the bridge passes the clock in that state is not documented. On side B the bridge feeds index 0,
and the conflict stays.

The image therefore keeps two ECLKSYNCB cells per result bank. The Project Trellis timing data for speed 8
(``cells.json`` and ``interconnect.json``) has no entry for ECLKSYNCB, CLKDIVF, the bridge or the edge clock
wires, and its ODDRX2F entry checks SCLK against ECLK with setup and hold of zero, so the skew between the
two buffers cannot be bounded from it. It stays an unchecked assumption of the clock plan.
