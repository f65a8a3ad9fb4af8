Full-size table storm
=====================

Storms of a2a84cb
-----------------

``make sim-storm-full`` ran on main at 3f9a394, whose RTL and testbench are those of d911fcb (the scrub request
from a flop and the MAC scrub word taken a cycle before its use), on a machine that also ran four
place-and-route jobs. The storm checks of all four runs passed with 0 mismatches, and chain-2, chain-3 and
hosts-3 passed. hosts-2 failed in the switch model at the closing core reset::

    error result 490 with tag 0def, default tag is 0000

The descriptor of that result was sent while the default tag was 0def; the testbench set the model's default
tag to 0 for the reset before the result came back. The switch model compared an error result with the tag in
force when the result arrived, so any run with an error result in flight at the change could fail; one
stimulus seed of the CI storm had shown the same race.

In a2a84cb the switch model keeps the tag before the last change and the time of the change, and accepts the
earlier tag for an error result whose descriptor was sent before the change. A new planted fault of
``make sim-selftest``, ``inject:error_tag``, judges every error result against the default tag with one bit
flipped, and the ``inject`` test then fails with ``error result 359 with tag 0000``. The target ran again on
the tree of a2a84cb before that planted fault was added (the fault is off unless ``+plant=error_tag`` is
given), on a machine that also ran four place-and-route jobs; each storm took 2,173 to 2,298 s of wall time.

=========  ======  ==========  ============  ==========  =========  =============  ===========
Run        Result  Results     Commands      Worst       Scrub      Aging deletes  Write-backs
                   A / B       (write        visibility  reads      written,
                               holes)        (cycles)    (MAC)      cancelled
=========  ======  ==========  ============  ==========  =========  =============  ===========
chain-2    pass    329,695 /   11,265        168         7,720      30, 1          5
                   329,554     (11,086)
chain-3    pass    329,695 /   11,271        168         7,346      32, 1          1
                   329,554     (11,115)
hosts-2    pass    329,695 /   11,274        177         6,157      25, 1          3
                   329,554     (11,103)
hosts-3    pass    329,695 /   11,278        177         6,230      28, 1          2
                   329,554     (11,116)
=========  ======  ==========  ============  ==========  =========  =============  ===========

Every tag, status, answer byte, register read, scrub read and aging decision agreed with the model (0
mismatches in each run), the churn ran at 1.000 to 1.001 M/s with lookups at 65.63 and 65.62 Mpps a side, the
load at 61.75 and 61.71 Mpps, the worst wait from FIFO entry to write hole was 1,741 cycles, and each of the
twelve planted faults of the storm check was caught in every run. The switch models counted 0 errors on
both sides of every run, with worst latencies of 1,526.3 ns on side A and 1,301.1 ns on side B. The MAC
scrub reads are fewer than in the storms of 245454d (6,157 to 7,720 against 6,738 to 8,463); the cause was not
examined. No storm reached the VLAN, trie or record scrub reads or prefix aging.

Storms of 245454d
-----------------

``make sim-storm-full`` ran on the tree of 245454d (the scrubber over every table, the narrower update engine,
the hash fill that reads the planner's copy) in a work tree of that commit, on a machine that also ran four
place-and-route jobs and the netlist smoke test. Each storm took about 1,410 s of wall time.

=========  ======  ==========  ============  ==========  =========  =============  ===========
Run        Result  Results     Commands      Worst       Scrub      Aging deletes  Write-backs
                   A / B       (write        visibility  reads      written,
                               holes)        (cycles)    (MAC)      cancelled
=========  ======  ==========  ============  ==========  =========  =============  ===========
chain-2    pass    329,674 /   11,265        168         8,463      29, 1          4
                   329,538     (11,086)
chain-3    pass    329,674 /   11,271        168         8,045      33, 1          1
                   329,538     (11,115)
hosts-2    pass    329,674 /   11,274        177         6,738      25, 1          3
                   329,538     (11,103)
hosts-3    pass    329,674 /   11,278        177         6,816      29, 1          2
                   329,538     (11,116)
=========  ======  ==========  ============  ==========  =========  =============  ===========

Every tag, status, answer byte, register read, scrub read and aging decision agreed with the model (0
mismatches in each run), the churn ran at 1.000 to 1.001 M/s with lookups at 65.63 Mpps a side, the worst
wait from FIFO entry to write hole was 1,741 cycles, and each of the twelve planted faults of the storm
check was caught in every run. The sweep starts with the 12,288 MAC slots and no storm made more than 8,463
scrub reads, so the VLAN, trie and record scrub reads and prefix aging were not reached at full size; the
unit storms, ``scrub_tables`` and ``prefix_aging`` run them.

Storms with aging
-----------------

``make sim-storm-full`` now runs four storms side by side: the host-route and chain prefix sets, each with
stimulus seeds 2 and 3, with the scrubber and the hit counters running, ``AGING_PERIOD`` set to one second
of the testbench's clock (7,500 core cycles, 100 us) and register reads of every counter in quiet frames.
The tree was the working tree of 2026-12-22 01:27 UTC (482d5d2 with the hash row copy, the restructured
testbench and an unfinished usercode change that simulation does not see), on a machine that also ran four
place-and-route runs (load average 12 to 18). Each storm took about 2,230 s of wall time for 5.3 ms of
simulated time (2.48 us a second), and the whole target 42 minutes.

=========  ======  ==========  ============  ==========  =========  ========  ===========================
Run        Result  Results     Commands      Worst       Scrub      Aging     Failure
                   A / B       (write        visibility  reads      deletes
                               holes)        (cycles)
=========  ======  ==========  ============  ==========  =========  ========  ===========================
chain-2    pass    329,146 /   11,248        168         8,458      8         none
                   329,006     (11,088)
chain-3    pass    329,146 /   11,251        168         8,492      3         none
                   329,006     (11,073)
hosts-2    fail    329,146 /   11,241        168         7,071      5         churn rate 0.988 M/s
                   329,006     (11,090)                                       against the check's 0.99
hosts-3    fail    329,146 /   11,254        177         7,181      1         2 mismatches at one scrub
                   329,006     (11,092)                                       read
=========  ======  ==========  ============  ==========  =========  ========  ===========================

Every tag, status, answer byte and register read agreed with the model in all four runs except the two
lines of hosts-3 below. The churn ran at 65.63 and 65.62 Mpps a side, the worst wait from FIFO entry to
write hole was 1,741 cycles, and every one of the twelve planted faults of the storm check was caught in
every run. All aging deletes of these runs were written; none was cancelled, so the cancel rule (DR-21) is
covered by the protocol cases and the unit storms only.

hosts-3 failed on an engine fault::

    line 1029394: scrub of mac 0xbbf read counters (0, 0), expected (255, 255)
    line 1030331: aging_delete 42e 8d3008d430a2 decided, but no scrub read raised it

A hit count write of a prefix was decoded as a MAC hit count write as well and cleared the counters of the
last MAC slot that the engine had decided, here a binding whose counts a MAC hit count write had set to
255, so the scrubber aged it out. The same decode kept the prefix write from reaching its own counters,
which the top-level test ``prefix_hit_counts`` found. Both are fixed in 331f1d4, with the protocol cases
``prefix_write_then_read`` and ``prefix_write_beside_mac``, which fail on the old engine.

hosts-2 failed the rate check only. The storm check takes the churn rate from the commands that reach the
update engine, and 25 of the 2,000 churn commands of this seed are register reads and refused commands
that the management core answers itself, so the engine saw 1,975 commands in 1,998.7 us. Each command was
answered, and the queue and visibility bounds held for every one. The chain runs had 18 and 15 such
commands and stayed within the check's 1 % margin. The check is not changed yet, so the target fails on
this seed until it counts every command of the phase.

Rerun of the host-route storms
------------------------------

hosts-2 and hosts-3 were run again on the tree of 866b831 (the decode fix of 331f1d4), with the storm check
of 930c6e8 and 1764176, which counts the commands that the management core answers in a phase's rate. The
machine also ran CI and four place-and-route runs.

=========  ======================================  ========  ========  ===================================
Run        Result                                  Scrub     Aging     Check
                                                   reads     deletes
=========  ======================================  ========  ========  ===================================
hosts-2    pass, 0 mismatches, worst visibility    7,071     5         churn 1,975 engine and 24 core
           168 cycles                                                  statuses in 1,998.7 us, 1.000 M/s;
                                                                       12 of 12 planted faults caught
hosts-3    0 mismatches, worst visibility 177      7,182     0         churn 1,988 and 12 statuses,
           cycles; the target fails                                    1.000 M/s; the self-test cannot
                                                                       run
=========  ======================================  ========  ========  ===================================

With the fault fixed, the binding that hosts-3 had aged out keeps its counts, and no other binding of that
seed goes idle for a whole sweep, so the run has no aging decision and no report frame. The storm check's
self-test plants a fault in an aging decision and a report and stops with ``cannot run: the run has no
report, aging decision line to corrupt``, which fails the target. Run without the self-test, the check
passed. The storm generator does not yet make sure that every seed ages a binding.

Idle bindings in every seed
---------------------------

A binding needs two scrub reads of its slot to age after an insert or a hit. The insert sets both counters of
the slot to one and a scrub read clears them (``update_engine``, hit counter work), so the first read after the
insert finds them set and only the next one, with no hit in between, raises the aging delete. The pointer
steps through all 12,288 slots in order (the 1,024 buckets of way 0 of the first sub-table, then way 1, and so
on), so the second read comes a whole sweep later, and the budget of one sweep per ``AGING_PERIOD`` makes that
at least one period. A hit count write of 0 clears the counters as well, and the binding then ages at its
next scrub read. In the storms the FIFO never empties during the load, so the first scrub read comes at the
end of the load, and a run makes 6,700 to 8,500 reads, 55 to 69 % of a sweep. No slot is read twice, so an
earlier aging delete needed a hit count write of 0 or a move after the binding's first scrub read. In hosts-2 two
of the five followed a hit count write of 0, and the other three bindings were moved by churn inserts from slots of
the first sub-table, already read, to slots of the second that were read later. hosts-3 had neither.

``--idle 24`` now places 24 bindings at slots 0 to 23 by construction. Their keys are solved to hash to buckets 0
to 23 of the first sub-table and are inserted first into the empty table, so each lands in way 0. A hit count
write of 0 at the end of the load clears their counters, and they are kept out of the lookup pool and every later
command. The load runs with ``AGING_PERIOD`` at 65,535, so the scrubber's budget (131,071 at most) allows two reads
before the churn. The second churn frame writes the storm's period of 1 and then renews the idle keys of slots 0 to
3. The engine has been idle for microseconds when that frame arrives, so the scrubber reads the slot at its
pointer in the cycle after the write, before the renewals reach the FIFO. The aging delete that this read raises
enters only once the FIFO is empty, after the renewal of its own key, and is cancelled. The full-size storms
therefore age slots 0 and 1 at the end of the load, cancel the aging delete of slot 2, and age slots 4 to 23 in the
churn. The CI storm's load of 0.45 ms leaves a budget below 65,535, so it reads nothing before the churn and cancels
at slot 0.

The run used the tree of dd8cb34 with the generator, storm check and option changes of this section (working tree
of 2026-12-22), on a machine that also ran four to eight place-and-route jobs. Each storm took about 2,525 s of
wall time for 5.3 ms of simulated time, and the target 47 minutes. The target was run again with the same changes
on the tree of a750e5d, whose update engine has the schedule's own ready flop and the prefixes masked at intake of
919589f. All four storms passed again with the same figures in every column of the table below, in 2,434 to
2,483 s each.

=========  ======  ==========  ============  ==========  ========  ========  =========  ==========
Run        Result  Results     Commands      Worst       Scrub     Aging     Cancelled  Churn rate
                   A / B       (write        visibility  reads     deletes
                               holes)        (cycles)              written
=========  ======  ==========  ============  ==========  ========  ========  =========  ==========
chain-2    pass    329,620 /   11,265        168         8,460     29        1          1.001 M/s
                   329,486     (11,086)
chain-3    pass    329,620 /   11,271        168         8,040     33        1          1.000 M/s
                   329,486     (11,115)
hosts-2    pass    329,620 /   11,274        177         6,736     25        1          1.000 M/s
                   329,486     (11,103)
hosts-3    pass    329,620 /   11,278        177         6,811     29        1          1.000 M/s
                   329,486     (11,116)
=========  ======  ==========  ============  ==========  ========  ========  =========  ==========

Every run had 0 mismatches, and every one of the twelve planted faults of the storm check was caught, the aging
decision and the report number included. Of the 24 idle bindings, 22 were aged and reported and one was cancelled in
each run. The other aging deletes came from hit count writes and moves as before. The churn lookups ran at 65.63 and
65.62 Mpps a side, the load at 2.918 M/s, the worst wait from FIFO entry to write hole was 1,741 cycles, and the worst
result latency 1,526 ns. The scrub reads changed by +2 to -452 against the earlier runs. Part of that is the read of
the cancel, which spends the budget left by the long period, so the scrubber then waits up to one second (100 us)
for the next, and the rest comes from the changed stimulus.

The cancel in hosts-3, from its log::

    command raw 070010000000010000000000
    scrub ed 79 mac 2 0 0 0
    hole fe 8b raw 0104138063421b6092cc3500
    hole 111 9d raw 0109c647e6c7b317d9db0900
    hole 124 b0 raw 01073075cd18418117695a00
    hole 136 c2 raw 010cecfe32651c5253115400
    aging 151 dd 730 75cd18418117 0

and the check's new scrubber line::

    scrubber: 6811 mac scrub reads, 29 aging deletes written and 1 cancelled, 2 write-backs decided, 29 report frames

===========  ==================================  ==================================
Run          Aging deletes written, cancelled    Aging deletes written, cancelled
             before (c2305a8 and 482d5d2)        after
===========  ==================================  ==================================
chain-2      8, 0                                29, 1
chain-3      3, 0                                33, 1
hosts-2      5, 0                                25, 1
hosts-3      0, 0 (self-test cannot run)         29, 1
===========  ==================================  ==================================

The CI storm (``make sim``, seed 1 with 1,024 bindings) passed with 423 scrub reads, 20 aging deletes written and
one cancelled, and a churn rate of 1.029 M/s. All 28 tests of ``make sim`` passed on the same tree. An earlier
version of the stimulus put a MAC insert ahead of the period write in the first churn frame. The write then came
within the hole spacing of that insert's write hole, the renewals were planned before the scrub read and nothing was
cancelled, so the write now opens a frame of its own timing. On a750e5d the CI storm gave the same figures, and all
28 tests of ``make sim`` passed there as well.

Not checked: the cancel through a lookup hit, which the stimulus cannot place, since a pooled key is hit every few
tens of microseconds and so never idles; an aging delete after a whole idle sweep (the two-read path), which needs a
run of more than a sweep and was not run at full size. The storm check reports the cancelled aging deletes but
does not require one, so a change of engine timing that moves the scrub read behind the renewals would go unseen. Once the idle bindings have aged, the table holds up to 20 fewer bindings during the
churn than the 8,192 of the load, because the churn keeps the other bindings at 8,168 at most.

The earlier version of the CI stimulus also failed the storm test on a testbench rule::

    637443.600 ns side B: ERROR error result 337 with tag 0def, default tag is 0000

A table error result arrived with the old default tag after the testbench had taken the default tag of 0 at the
closing core reset. The switch model compares an error result with the default tag in force when the result
arrives, so a lookup that meets an uncorrectable word just before that reset fails any seed in the same way. That
stimulus was replaced because it cancelled nothing, and the rule is unchanged.

Storms of 5235f13 and 60dc6a8
-----------------------------

This run drove the whole image with full-size tables while commands arrived through the RGMII pins at the
rated update rate and both descriptor links carried lookups. Both runs passed: the Python model agreed with
every result, status and error count, and no update took longer than the visibility bound. The tree was
commit 5235f13 with local changes to the testbench (the storm's closing core reset, the double-bit
injections and the lookup rate per phase), on a shared 15-core machine at a load of about 10.

The target was run again on the tree of 60dc6a8 (the update engine with overlapping prefix plans), with the
MAC block sites of the following commit, which simulation does not see. Both runs passed again with the same
result counts and worst visibility (168 and 177 cycles), at 4.33 us of sim per wall second (1,229 s a run).
The figures below are from the first run.

Command
-------

::

    make -f sim/tb.mk sim-storm-full SIM_DIR=<folder>

The target generates both inputs with ``tests/cases/storm/generate_storm.py --macs 8192 --prefixes 1024
--churn-us 2000 --crowded 6 --inject 32 --double 8 --seed 2`` and ``--prefix-set hosts`` or ``chain``,
runs the two storms side by side in the Verilator build of ``ermine_tb`` (``+test=storm``), and checks each
log with ``sim/tb/storm_check.py``, which replays it through ``ermine_model.check`` and plants its own faults.

Storm
-----

Each run powers up, loads the tables, churns them, and ends with a core reset. Every command travels in a
management frame on the RGMII receive pins, and the frame sequence starts from 0.

=====================  ==========================================================================================
Phase                  Content
=====================  ==========================================================================================
load                   default tag, 8 port and 8 VLAN entries, 8,192 MAC bindings and 1,024 prefixes, in frames
                       of 32 commands sent whenever the FIFO has room, after one frame out of order, one with a
                       bad FCS and one repeat, none of which may reach the FIFO. Lookups at 62.5 Mpps a side.
churn                  2,000 commands in frames of 6 every 6 us (1 M/s): MAC inserts of new keys and deletes of
                       held ones, tag rewrites, deletes of absent keys, prefix deletes and inserts (a quarter),
                       port and VLAN writes, two precedence writes, six crowded bucket triples of 18 inserts
                       that force moves and table full, and 39 error injections (single-bit spread over the
                       churn, double-bit in its last tenth). Lookups in every slot, 65.6 Mpps a side.
reset                  64 inserts of held keys, a core reset after 4 of them, then 20 us of lookups that must all
                       get the reset default tag with source 0, and 4 deletes of held keys that must find nothing
=====================  ==========================================================================================

The lookups draw from a pool of 4,096 descriptors: held bindings that never change, keys inserted or deleted
in the churn, keys of the crowded triples, misses on written and unwritten VLANs, and addresses under each
prefix set (neighbours of the host routes, the chain address with one bit flipped at every depth, and
addresses inside the other prefixes).

==========  =====================================================================================================
Run         Prefix set
==========  =====================================================================================================
hosts       1,024 host routes whose first 10 bits take every value once, so every trie depth from 10 to 32 holds
            1,024 nodes and every prefix id is used. A churned route is deleted and another with the same first
            10 bits inserted after it.
chain       the 33 prefixes /0 to /32 of one address, and 991 random prefixes of lengths 4 to 32
==========  =====================================================================================================

Results
-------

=========================================  =====================  =====================
Figure                                     hosts                  chain
=========================================  =====================  =====================
commands (statuses)                        11,233                 11,233
write holes                                11,124                 11,127
moves, table full                          55, 14                 60, 13
results compared with the model            661,188                661,188
mismatches                                 0                      0
results with source 7 (table errors)       45                     6
corrected / uncorrectable reads (VLAN)     1,488 / 88             3,160 / 40
corrected / uncorrectable reads (MAC)      1,098 / 66             916 / 20
corrected / uncorrectable reads (trie)     339 / 58               704 / 9
corrected / uncorrectable reads (record)   102 / 0                1,077 / 0
load rate                                  2.906 M/s              2.906 M/s
churn rate                                 1.000 M/s              1.000 M/s
most statuses in one microsecond (churn)   6                      5
churn lookups, side A / side B             65.63 / 65.62 Mpps     65.63 / 65.62 Mpps
worst visibility (bound 246 cycles)        168 cycles             177 cycles
worst FIFO entry to write hole             1,554 cycles           1,554 cycles
sim time, wall time                        5.32 ms, 1,058 s       5.32 ms, 1,075 s
=========================================  =====================  =====================

Visibility is counted from the cycle a command leaves the command FIFO to the issue cycle of its write hole,
or to its status when it writes nothing, as the update engine chapter states it. The FIFO entry to write
hole figure is checked against the Queue bound of that chapter, 82 cycles for every command ahead in the
FIFO plus the visibility bound. The churn rate is the status count over the time from the first to the last
churn status. The simulation ran at 5.0 us of sim per wall second in each process, and the target took
20 min 45 s with a 2 min build. The self-test of each check caught a changed result tag, status code and
corrected count, a write hole one cycle past the bound, a FIFO wait past the queue bound, and rates demanded
10 % higher.

Excerpt of the hosts check::

    lane 0: 330669 results expected, 330669 observed
    lane 1: 330519 results expected, 330519 observed
    0 mismatches
    11233 commands, 11124 write holes, worst visibility 168 cycles (command 9320, bound 246)
    phase churn: 2000 statuses in 1998.0 us, 1.000 M/s from first to last status; lookups 65.63 and 65.62 Mpps

Account
-------

An earlier run of the same storm, with lookups in every slot from the start, failed at 4.78 ms in both runs.
A link returns at most 63 results in 64 slots of the image's own transmit clock, and the side A switch model
runs up to 180 ppm fast, so its result backlog grew by about 12 results a millisecond until results left
1.84 us after their descriptors and the switch model's 1.9 us safeguard fired. The interface only promises
the latency bound at the rated load of 62.5 Mpps, so the load phase now runs at the rated load and only the
2 ms churn fills every slot, which adds about 0.4 us at most.

Each write hole record names lookups by their 9-bit sequence, so the model's replay can only place an update
when fewer than 512 lookups of a lane were sent since the previous write hole. The switch models hold back
descriptors once 450 have been sent since the last write hole. That happened for 124 and 128 slots at the
start of the load phase, while the refused frames went by, and never in the churn.

Not covered: answer frames (not built), so acceptance was read from the receiver's expected sequence; the
scrubber, aging and hit counters (not built); hash row writes and refused commands, which the model's log
format cannot carry; link errors and resets other than the one core reset during the storm; the results
between that core reset and the end of its status period, which only the switch model's rules check; one
seed per prefix set.
