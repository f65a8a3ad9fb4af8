Scrub and aging sweep
=====================

This run took the scrubber through two whole sweeps of every table with full tables, lookups at the rated load
on both lanes and stretches of churn, and measured how long churn holds the scrubber off. It gave the figures of
the updates chapter (Scrub pace under churn). The tree was the working tree of a28dec0 with the files of this
run (the stimulus generator, the check, the testbench options below and the model's faster SECDED and CRC), on
a shared 15-core machine at a load average of 14 to 15.

Command
-------

::

    make sim-sweep

The target generates the stimulus with ``tests/cases/sweep/generate_sweep.py --macs 8192 --prefixes 1024
--schedule quiet:1000,churn:1000,busy:400 --repeat quiet:3000,churn:3000,busy:600 --total-us 80000``, runs
the unit testbench of the update engine (``update_engine_tb`` with ``lookup_core``) built with optimized C++ until
83,966 scrub reads have been made, and checks the run with ``sim/sweep/sweep_check.py``. ``make sim-sweep-short``
runs the same kind of stimulus over 16,000 scrub reads, and ``make sim-sweep-selftest`` plants faults in the short
run's log.

Level
-----

Two sweeps with churn take about 85 ms of core time. The simulation speed of each level was measured first:

===========================================  ====================  ====================
Level and build                              Simulated us a        Two sweeps (85 ms)
                                             wall second
===========================================  ====================  ====================
top level, CI storm, 200 us                  1.96                  12 h
lookup core and update engine, C++ at -O0    34                    42 min
same, C++ at -O2 (``sim/sweep/sweep.mk``)    164 to 195            8 to 9 min
===========================================  ====================  ====================

The top level does not fit in three hours, so the run is made at the lookup core and update engine. Commands
enter the engine's FIFO directly and the testbench takes the aging reports, so the management endpoint, the
register bus and the links are not part of it. Every tag, status, hit count read, scrub read, aging and
write-back decision, aging report and error count is compared with the bit-exact model by the unit's checker
(``check`` of ``sim/unit/update/update_cases.py``), which now compares results as they arrive so that a log of
ten million results fits in memory.

Scrub pace
----------

``AGING_PERIOD`` is 1 with bit 16 set, the smallest legal period with prefix aging on, and the testbench's second
is 7,500 cycles (100 us). Each second adds 41,983 reads to the budget and each read spends the period of 1, so
the budget stays near its top of 131,071 and the sweep runs as fast as the engine gives scrub holes. At a real period of
1 s the same sweep is the burst that follows each second.

Stimulus
--------

=====================  ==========================================================================================
Phase                  Content
=====================  ==========================================================================================
load                   default tag, 48 port entries, 64 VLAN entries, 8,192 MAC bindings and 1,024 prefixes,
                       back to back, then hit count writes of 0 to the 8 bindings whose aging a lookup cancels
quiet                  no commands
churn                  MAC updates at 1 M/s in frames of six every 6 us: inserts of new keys, deletes of held
                       keys, tag rewrites, hit count reads of bindings and prefixes, and one single-bit
                       injection per stretch into the MAC, VLAN, trie and record tables in turn
busy                   a prefix delete or re-insert every 75 cycles (1 M/s), which keeps a plan or an entry in
                       the engine all the time
=====================  ==========================================================================================

After the load come quiet 1 ms, churn 1 ms and busy 0.4 ms, then twelve times quiet 3 ms, churn 3 ms and busy
0.6 ms, 81.6 ms in all. Each lane is given 62.5 lookups a microsecond on average from a pool of 25,375
descriptors, every held binding but the idle ones, the keys inserted by the churn, misses, and addresses under
the prefixes. A slot lost to a hole is made up in the next.

The events that the run must hold are placed by construction:

* 56 bindings and 32 host routes are never looked up. Their insert sets the counters, the first sweep clears them
  and the second ages them, the two-read path.
* 8 bindings have their counters cleared at the end of the load and are aged by their first scrub read. From the
  cycle in which the engine takes the word of that read, the testbench sends a lookup of the key on both lanes
  for three cycles, so a hit comes before the aging delete's planning hole and cancels it.
* A MAC injection goes into an insert of a key that is never deleted, a VLAN injection into a VLAN written once,
  and a node or record injection into the re-insert of an idle host route four routes away from the last one, so
  that no later command rewrites the word before the sweep reaches it.

Results
-------

========================================  ==================================================================
Figure                                    Value
========================================  ==================================================================
result                                    pass, 0 mismatches with the model
results compared                          10,667,314 (5,333,657 lookups a lane)
lookups a lane                            62.47 Mpps over 6,402,537 cycles (85.4 ms)
commands, holes                           53,934 commands, 192,109 holes, 1,852 hit count reads compared
worst visibility, worst queue             148 cycles (bound 246), 4,826 cycles from arrival to write hole
scrub reads                               87,193: two whole sweeps and 3,227 MAC reads of a third
scrub reads by table                      MAC 27,803, VLAN 8,192, trie 49,150, prefix records 2,048
single-bit errors injected                MAC 4, VLAN 3, trie 3, records 3
write-backs decided and written           MAC 4, VLAN 2, trie 3, records 3
corrected lookup reads (``ECC_COUNT``)    VLAN 13,671, MAC 11,683, trie 0, records 0, none uncorrectable
aging deletes of bindings                 57 written and reported, 8 cancelled by a lookup hit
aging after a whole idle sweep            56 of the 57
aging deletes of prefixes                 28 written and reported
sweep 1, sweep 2                          43.34 ms, 40.73 ms of core time
simulation, check                         494 s at 173 us a second, 2,158 s, 44 min 13 s for the target
========================================  ==================================================================

The 57th aging delete of a binding is one of the 8 whose first aging delete was cancelled. Its second read
cleared the count of the cancelling lookup, and the first reads of a third sweep aged it. The trie and record
injections sit under the idle host routes, which no lookup reads, so only the scrubber found them and their
``ECC_COUNT`` stays at 0.

Scrub pace by phase, the time between two reads charged to the class of the later one:

=====================  ==========  ==============  ==============  ==========
Phase                  Time        MAC reads       other reads     sweep
                                   a second        a second
=====================  ==========  ==============  ==============  ==========
quiet                  36.93 ms    6.80 M          1.00 M          31.5 ms
churn at 1 M/s         37.44 ms    4.84 M          0.71 M          44.3 ms
busy                   7.70 ms     0               0               stopped
load                   3.32 ms     0               0               stopped
=====================  ==========  ==============  ==============  ==========

The quiet phases read 12,265 MAC and 35,112 other words, the churn 15,536 and 24,278, the busy phases none, and
the load one, made before the first command arrived. The longest time without a scrub read after the load was
610.1 us, a busy stretch of 600 us with the frame before it.

Excerpt of the check::

    53934 commands, 87193 scrub reads, 85 aging deletes, 85 reports, 10667314 results, 0 failures
    scrub reads: 87193, 2 whole sweeps of 41983 words, mac 27803, vlan 8192, trie 49150, record 2048
    trie: 3 single-bit errors injected, 3 write-backs decided, 3 written
    aging deletes of bindings: 57 written, 8 cancelled (8 by a lookup hit); 56 after a whole idle sweep
    aging deletes of prefixes: 28 written, 0 cancelled; 85 reports
    churn       37438       15536      4840036         24278       710517         44.3
    busy         7702           0            0             0            0          inf
    sweep check: 0 mismatches with the model, 0 failures

Account
-------

The first full run passed the model's replay but aged 2,224 bindings, 2,168 of them in the lookup pool. Of
1,484,353 lookups in the first 3 million lines of its log, none named one of 200 of those keys, and decoding the
lookups showed descriptors assembled from parts of different pool entries. Verilator evaluates the random index of
``pool[$urandom % pool.size()]`` again for each 32-bit word of the 98-bit descriptor. The paced lookups now draw
the index into a variable first, and every lookup of a probe run named a pool entry. The unit storms of
``make unit`` keep the old draw, so as not to change their stimulus, and the README lists it.

The second run failed the check with ``FAIL the run holds no write-back-trie``. Its node and record injections
went into a prefix delete followed by the re-insert of the same prefix, and the re-insert rewrote the injected
node. The injections were moved between the delete and the re-insert of an idle host route, and a replay of the
commands in the model then showed every flipped bit left in place until the end. Both runs had averaged 61.8 Mpps
a lane instead of 62.5, so the third was stopped after seven minutes. The credit of each lane stopped at 2.0, and
a lookup lost to a hole could lose part of it, about 0.3 lookups a hole. The limit is now 4.0, and the short
run gives 601,736 lookups a lane in 724,232 cycles, the rated load after the start of the run.

In the first short run the testbench sent the cancelling lookup after the scrub read had returned. The aging delete
took its planning hole in the cycle after the return, before the lookup, and all eight bindings were aged. The
lookup now starts a cycle earlier, when the engine takes the word, and all eight are cancelled.

=================================  ============  ==============  ============  ==========
Run                                Aging         Write-backs     Cancelled by  Lookups a
                                   deletes       (MAC, VLAN,     a hit         lane
                                   written       trie, record)
=================================  ============  ==============  ============  ==========
first, descriptors assembled       2,256         1, 2, 0, 0      8             61.8 Mpps
second, injections rewritten       85            4, 2, 0, 3      8             61.8 Mpps
this run                           85            4, 2, 3, 3      8             62.5 Mpps
=================================  ============  ==============  ============  ==========

Self-test
---------

``make sim-sweep-selftest`` checks copies of the short run's log with a result tag changed, the 9,000th scrub read
left out and the first cancelled aging delete said written. Each failed on the changed line::

    sweep self-test result: caught, lane 1 result 5000: expected ResultSlot(kind=1, sequence=392, tag=4132,
        source=1), observed ResultSlot(kind=1, sequence=392, tag=4196, source=1)
    sweep self-test scrub: caught, FAIL scrub read 9000 is mac 2329, out of the sweep's order
    sweep self-test aging: caught, line 945000: aging delete of 5150580ed2f89d9: write 1, expected 0

The short run passed with 1,203,472 results compared and 0 mismatches, 16,000 scrub reads (12,288 MAC and 3,712
VLAN), one MAC and one VLAN write-back and the 8 cancels, in 58 s of simulation and 249 s of check.

Not checked
-----------

The run is not made at the top level, so the aging reports are not carried in report frames and no register is
read over RGMII. The scrub requests are never steered by ``scrub_select``, ``report_ready`` is always high, the hash
rows keep their reset values and there is one stimulus seed. The last VLAN injection came after the second sweep
had passed its VLAN, so it was not corrected. Double-bit errors are not injected. The update engine's hole is
combinational in this tree, and the run was not repeated with the registered hole.

Sweep of 8c89751
----------------

``make sim-sweep`` ran again on main at 8c89751, whose RTL is that of the release candidates 7eaa5c7 and
2810148 (the hole registered, the scrub request from present terms, the scrubber busy until its raised
command completes). Simulation took 354 s for 88 ms of core time and the model check 2,682 s. It passed::

    53934 commands, 83966 scrub reads, 85 aging deletes, 85 reports, 10953902 results, 0 failures
    scrub reads: 83966, 2 whole sweeps of 41983 words, mac 24576, vlan 8192, trie 49150, record 2048
    mac: 4 single-bit errors injected, 2 write-backs decided, 2 written
    vlan: 3 single-bit errors injected, 2 write-backs decided, 2 written
    trie: 3 single-bit errors injected, 3 write-backs decided, 3 written
    record: 3 single-bit errors injected, 3 write-backs decided, 3 written
    aging deletes of bindings: 56 written, 8 cancelled (8 by a lookup hit); 56 after a whole idle sweep
    aging deletes of prefixes: 29 written, 0 cancelled; 85 reports
    sweep 1: cycles 2071 to 3438954, 45.83 ms
    sweep 2: cycles 3439031 to 6574335, 41.80 ms
    sweep check: 0 mismatches with the model, 0 failures

The worst visibility was 148 cycles against the bound of 251. Scrub reads ran at 5.74 M/s of MAC words and
0.97 M/s of other words in the quiet phases (a sweep in 32.7 ms) and at 4.09 M/s and 0.68 M/s under churn
(46.5 ms), with none in the busy phases. Two MAC and one VLAN injection were not written back because the
run ended before the sweep reached them again.
