Run records
===========

A run record keeps the figures of one tool run that decided something, whether it passed or
failed, together with a short account of what was wrong and what was changed. Each record is a
folder ``runs/<name>/`` named after what the run was for (``shell-seeds`` or ``core-75mhz-retry``).

Contents
--------

``make pnr SEED=n`` writes ``record.rst``, ``summary.json``, ``crossings.csv`` and
``placement.png`` into ``build/pnr/seed<n>/``, and ``make pnr-seeds`` adds ``build/pnr/seeds.rst``
with the four seeds side by side. ``scripts/run_record.py`` generates all of them from the
nextpnr log, its ``--report`` JSON and the output of ``flow/post_route.py``. A record copies
these files and adds its own account.

=================  ==============================================================================
File               Content
=================  ==============================================================================
``record.rst``     generated figures followed by the account written for the record
``summary.json``   pass or fail, the problems found, per-clock figures and utilization (of the
                   other seeds as ``summary-seed<n>.json``)
``crossings.csv``  every connection between flops of different clocks, with its routed delay
``placement.png``  the placed design, one pixel block per tile in the colour of its top-level unit,
                   and ``placement-core.png`` the same in the colours of the core's units
``seeds.rst``      the comparison of the committed seed with three others, where seeds were run
=================  ==============================================================================

Logs, netlists, bitstreams and flash images are never copied into a record.

Generated part
--------------

The generated part of ``record.rst`` has these sections in order.

Run
  The nextpnr command line, the seed, the commit at the start of the run (written by ``make pnr``
  before nextpnr starts into ``source.txt``) and at its end, each marked when the tree had local
  changes, and the first version line of yosys, nextpnr-ecp5 and ecppack.

Route
  The wall time of the whole nextpnr run, placement included, as ``flow/stage.py`` took it into
  ``elapsed.txt``, and router1's time, iterations and arcs from its progress lines. ``seeds.rst``
  tables the same figures per seed and names every route that left less than a third of
  ``PNR_TIMEOUT``, the time a release asks to be left. That line is a finding, not part of the pass
  rule.

Clocks
  One row per clock net: the target from the constraints, the achieved Fmax, the setup slack
  (target period less the period at Fmax), the worst hold slack, the number of hold
  violations among the paths checked and the spread of the modelled clock arrival.

Utilization
  LUT4 (``TRELLIS_COMB``), ``TRELLIS_FF``, ``DP16KD``, ``EHXPLLL`` and I/O (``TRELLIS_IO``), used
  and available.

Clock crossings
  A line that says PASS or FAIL, and a table with a row for each row of
  ``flow/crossing_bounds.csv`` on each link side that it names: the number of crossing
  connections that it matches, their largest delay, the bound and the slack. The delay is the
  slow clock-to-q, the routed delay and a slow LUT delay per gate. Connections that match no row
  are listed below it. A second table gives, per pair of clocks, the number of connections of each
  kind, the largest route and the largest delay. ``crossings.csv`` lists each connection with its
  delay (``delay_ps``), its row and the row's bound. A ``direct`` connection joins two flops, a
  ``buffered`` one passes gates that a single flop feeds, and a ``memory`` one reads distributed
  RAM written on the other clock. A ``logic`` connection combines several flops before the
  capture flop, so it can glitch, and the run fails on it. Records written before the bounds
  file call the delay ``bound_ps`` in ``crossings.csv`` and "Bound" in their table, and compare
  it with nothing.

Placement
  The colour of each top-level unit and its cell count, and the same for the core's own units
  (both lanes, MAC tables, trie, update engine, scrubber with the hit counters, other logic grey)
  in ``placement-core.png``, drawn from the routed netlist. ``scripts/run_record.py
  --core-picture`` draws the second picture from any netlist that nextpnr wrote after placing.

Tool messages
  Error and FAIL lines of the nextpnr log, when there are any.

Hold
----

nextpnr-ecp5 reports setup only. ``flow/post_route.py`` runs inside nextpnr after routing and
checks hold on every path of one clock net between flops and block RAM ports, through any number
of LUTs and distributed RAM read ports. Slack is the fast clock-to-q of the slice or block RAM,
plus the routed delay scaled by ``HOLD_ROUTE_FACTOR``, less the slow hold time of the input pin
and the clock skew between the two ends taken from the routed clock net. The factor is 0.5 in
``flow/settings.mk``, and in the Trellis interconnect data of speed grade 8, 305 of the 318 wire
classes with a nonzero delay have a minimum delay above half their maximum delay. The other 13
are almost all connections into LUT input C (for example ``q_to_c`` and ``span0hl_to_c``), where
the scaled delay can exceed the minimum by up to about 55 ps, and each such wire feeds a LUT whose
delay the check leaves out. Logic delays are taken as zero, so the data path is pessimistic,
while the skew is the modelled one with no allowance for on-chip variation of the clock tree.
Paths that start at IOLOGIC or PLL cells are not checked there, and are left to the I/O timing
budgets.

Account
-------

The account follows the generated part. A few short paragraphs give the cause of every failure
and the fix, quote the lines of the reports that show it, and end with a before-and-after table
of the figures that changed. Anything that was not run or not checked is named.

Pass rule
---------

A single run passes when nextpnr exits without error (no ``--timing-allow-fail`` and no
``--lpf-allow-unconstrained`` anywhere in the flow), every clock reaches its target, the hold
check ran and found no violation, every crossing connection matches exactly one row of the
bounds file and is within its bound, every row of that file matches a connection, and every
report section is present. A set of seeds passes when the committed seed (the first line of
``flow/seeds``) passes and at least one of the other three passes.
