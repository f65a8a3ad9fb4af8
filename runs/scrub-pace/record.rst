Scrub pace
==========

This run measured the pace of the scrub sweep on 08fc007. It gave the figures of the updates chapter (Scrub
pace under churn), which until then were those of a28dec0 (``runs/scrub-sweep``). Both trees take the scrub
request to the schedule from a flop. Since a28dec0 the hole issues from a register a cycle after its choice
(e1782a3), and the request is formed from the scrubber's state, the report and the FIFO as they stand, so it
rises a cycle after they allow it (a0c9239).

Command
-------

::

    taskset -c 12,13 nice -n 5 make sim-sweep

The tree was 08fc007 with its RTL, testbenches and scripts unchanged (only documents differed), on a
shared 15-core machine at a load average of 5 to 8, with the run held to two cores. The target, its stimulus
and its check are those of ``runs/scrub-sweep``: the lookup core and update engine with 8,192 bindings, 1,024
prefixes, lookups at 62.5 Mpps on both lanes and the phases quiet, churn (MAC updates at 1 M/s in frames of
six every 6 us) and busy (a prefix update every 75 cycles). ``AGING_PERIOD`` is 1, so the budget stays full
and the sweep runs as fast as the engine gives scrub holes. The pace is the time between two scrub reads
charged to the class of the later one (``phase_rates`` of ``sim/sweep/sweep_check.py``), at the 75 MHz core
clock.

Results
-------

The run passed with 0 mismatches with the model. Simulation took 189 s and the check 936 s::

    53950 commands, 83966 scrub reads, 69 aging deletes, 69 reports, 10954410 results, 0 failures
    scrub reads: 83966, 2 whole sweeps of 41983 words, mac 24576, vlan 8192, trie 49150, record 2048
    phase   time (us)   mac reads   per second   other reads   per second   sweep (ms)
    quiet       39112       20472      5747484         34563       972629         32.7
    churn       37440        4103      4097591         24826       682578         46.5
    busy         7703           0            0             0            0          inf
    longest time without a scrub read after the load: 610.1 us from cycle 2879487
    sweep 1: cycles 2071 to 3439644, 45.83 ms
    sweep 2: cycles 3439721 to 6574640, 41.80 ms
    sweep check: 0 mismatches with the model, 0 failures

Of the 24,574 intervals between two consecutive MAC reads, 24,357 are exactly 13 cycles and the rest are
spans in which updates held the scrubber off. Of the intervals between two consecutive reads of the other
tables, 53,353 are exactly 77 cycles. The sweep times are 12,288 MAC words and 29,695 other words at the rate
of each class, as the check computes them.

===============================  ================  ================  ==============
Figure                           a28dec0           08fc007           Change
===============================  ================  ================  ==============
MAC reads, no updates            6.80 M/s          5.75 M/s          11.0 to 13.0
                                                                     cycles a read
other reads, no updates          1.00 M/s          0.97 M/s          75 to 77 cycles
sweep, no updates                31.5 ms           32.7 ms
MAC reads, MAC updates at 1 M/s  4.84 M/s          4.10 M/s
other reads, same                0.71 M/s          0.68 M/s
sweep, same                      44.3 ms           46.5 ms
prefix updates every 75 cycles   no read           no read
longest time without a read      610 us            610.1 us
===============================  ================  ================  ==============

The figures equal those of the run on 8c89751 kept in ``runs/scrub-sweep`` (5.74 and 0.97 M/s, 32.7 ms;
4.09 and 0.68 M/s, 46.5 ms), which has both changes, so the closure changes since then left the pace as it
was.

Not checked
-----------

The pace was measured with lookups at the rated load only, not without lookups, and not at the top level,
where no aging report is timed at the pins. The figures are the testbench's cycles at 75 MHz, not routed
timing.
