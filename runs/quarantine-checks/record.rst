Growth and pin checks of release 1.1
====================================

Release 1.1 must keep the insert, relocation and hazard tracker under 11,241 LUT4 and the precedence merge
and result framer under 2,267 LUT4, and must keep the pins, clock targets and PLL settings of release 1.0
(c9eb40c). Two targets check this, and both are stages of ``make full``.

``make unit-sizes-compare`` exports c9eb40c with ``git archive`` into ``build/growth/base/source``, copies
in the synthesis scripts of the tree, and synthesizes it beside the working tree with ``make -j2``. Both
netlists and their elaborated hierarchies are split with ``scripts/unit_sizes.py`` of the tree, and
``scripts/unit_growth.py`` compares each unit with its own base figure of the same run. A unit fails at or
over its limit (``INSERT_LIMIT``, ``MERGE_LIMIT``). ``RELEASE_BASE`` names the base, c9eb40c by default.

``make pins-unchanged`` (``scripts/pins_unchanged.py``) lists from c9eb40c and from the working tree every
statement of ``constraints/*.lpf``, the flow lines that set a frequency (``Makefile``, ``flow/*.mk``,
``flow/*.tcl``), and the site, parameters and clock ports of every ``EHXPLLL`` and ``CLKDIVF`` in the RTL,
and fails on any difference. It reads the base from git and so runs only at the top of a clone, which CI
has. It also fails when a listing is empty. It is a check of ``make ci`` of its own and not part of
``make lint``, because the planted-fault runner runs ``lint`` in plain copies without git.

Growth
------

``make unit-sizes-compare`` on 6503eac with the flow changes of this branch (the RTL is that of 6503eac),
both syntheses side by side in 576 and 562 s on a shared 15-core machine (11 min 45 s for the whole target
in its second run, with two routes and other work beside it):

=====================================  =======  =======  ======  ======  ======  ======
Unit (LUT4)                            c9eb40c  6503eac  Change  Growth  Limit   Result
=====================================  =======  =======  ======  ======  ======  ======
insert, relocation and hazard tracker  10,220   10,221   +1      +0.0 %  11,241  pass
precedence merge and result framer     2,061    1,992    -69     -3.3 %  2,267   pass
  merge blocks of the lookup core      776      728      -48     -6.2 %  -       -
whole image                            47,063   46,793   -270    -0.6 %  -       -
=====================================  =======  =======  ======  ======  ======  ======

The base netlist is byte for byte that of the release run (SHA-256 6f9ee38f...), and its split gives the
release figures exactly, so the exported tree and the copied scripts reproduce release 1.0. 6503eac adds
only the quarantine bit to the engine's command and the source code 5 to the package, with nothing that
reads either, yet its netlist has 270 fewer LUT4 with the same 44,846 flip-flops. The merge row lost 69
LUT4 and the trie walkers 246. This is the spread of the mapping on a shifted command word, and it is the
reason the base is synthesized in the same run.

The merge blocks keep their own row although the design is flattened. Their registers (``result`` and
``result_valid`` of the lookup core) keep their names in the flat netlist, and so do the signals of the
``merge`` generate blocks. The split takes these registers as the merge blocks and the rest of the merge row
(sequence numbers, register queue, precedence and default tag registers, result crossings, transmitters) as
the framers. Logic is shared among the units that it feeds as before, and a merge row's share is then shared
again between the two parts that it feeds, so the two parts always add up to the row.

The check was seen to fail with the tracker's limit lowered to its own figure::

    $ make unit-sizes-compare INSERT_LIMIT=10221
    insert, relocation and hazard tracker  10,220   10,221         +1      +0.0 %  10,221  FAIL
    unit_growth: FAIL, insert, relocation and hazard tracker has 10,221 LUT4, at or over its limit of 10,221
    make: *** [Makefile:165: unit-sizes-compare] Error 1

Pins and clocks
---------------

``make pins-unchanged`` on the same tree::

    pins and I/O: 120 lines in c9eb40c, 120 in the working tree, identical
    clock targets: 8 lines in c9eb40c, 8 in the working tree, identical
    clock primitives: 45 lines in c9eb40c, 45 in the working tree, identical
    constraint files: constraints/ermine.lpf constraints/timing.lpf
    pins and clocks unchanged against c9eb40c (c9eb40c98868)

The difference is empty. The clock targets are the five ``FREQUENCY`` statements and the three lines of
``flow/ooc.mk`` that carry ``OOC_FREQ``. The primitives are the three PLLs and the clock dividers of the descriptor and result link modules.

It was seen to fail on a changed copy of the tree, with side B's oscillator input at LVCMOS25, the RGMII
receive clock at 126 MHz and the core clock's ``CLKOS_DIV`` at 7 (the files were restored afterwards)::

    pins and I/O: 120 lines in c9eb40c, 120 in the working tree, DIFFERENT
    -constraints/ermine.lpf: IOBUF PORT "osc_right" IO_TYPE=LVCMOS33;
    +constraints/ermine.lpf: IOBUF PORT "osc_right" IO_TYPE=LVCMOS25;
    clock targets: 8 lines in c9eb40c, 8 in the working tree, DIFFERENT
    -constraints/timing.lpf: FREQUENCY PORT "rgmii_rx_clock" 125 MHZ;
    +constraints/timing.lpf: FREQUENCY PORT "rgmii_rx_clock" 126 MHZ;
    clock primitives: 45 lines in c9eb40c, 45 in the working tree, DIFFERENT
    -rtl/top/ermine_top.sv EHXPLLL left_pll parameter CLKOS_DIV = 8
    +rtl/top/ermine_top.sv EHXPLLL left_pll parameter CLKOS_DIV = 7
    pins and clocks CHANGED against c9eb40c (c9eb40c98868)

Run from a folder that is not the top of a clone, or from a copy without git, it fails with a message
instead of comparing. ``make ci`` was not run with the new check, only ``make ci-pins-unchanged`` alone,
which passed.

Limits of the checks
--------------------

The flow lines are found by the word ``freq``, so an edit of any other part of such a line fails the check as
well, and a clock setting written without that word would not be seen. Statements of the constraint files are
compared in file order, so reordering them fails the check although nothing changed.
