Update protocol models
======================

This run checked the update protocol in Murphi before the update engine's RTL is built on it. It was made
in a clean clone of commit fadc3a9 with rumur 2025.02.02, the generated C compiled with
``cc -O2 -mcx16 -std=c11`` and run on 4 threads with a 300 s limit per configuration::

    make model
    make -f formal/murphi/Makefile model-naive

Results
-------

Every configuration of ``make model`` passes::

    pass messages: 4076280 states in 44s
    pass messages-shared-pair: 1953377 states in 20s
    pass messages-half-shared: 3029450 states in 39s
    pass messages-commands: 1093892 states in 13s
    pass messages-reloc2: 1274348 states in 13s
    pass messages-serialized: 1988645 states in 22s
    pass pipeline-mac: 7817109 states in 43s
    pass pipeline-mac-shared-pair: 4840329 states in 29s
    pass pipeline-prefix: 1686336 states in 9s

Every variant of ``model-naive`` fails on the check it targets::

    fails as expected naive-retention: insert missed a binding the update order holds, 14597 states in 1s
    fails as expected naive-write-back: invariant "data" failed, 21379 states in 1s
    fails as expected naive-aging: aging delete removed a binding renewed since its scrub read, 24497 states in 0s
    fails as expected naive-hit-drain: hit credited to a binding that was deleted, 4995 states in 0s
    fails as expected naive-count-forward: aging delete removed a binding renewed since its scrub read, 4275630 states in 49s
    fails as expected serialized-scrub: invariant "data" failed, 18554 states in 0s
    fails as expected tight-bound: write hole later than the visibility bound, 891430 states in 7s
    fails as expected naive-retention-mac: mac lookup outside the update order, 4257685 states in 23s
    fails as expected naive-retention-prefix: prefix lookup outside the update order, 602034 states in 3s
    fails as expected write-at-issue: prefix lookup outside the update order, 417515 states in 2s
    fails as expected split-move: binding found in two slots, 4351341 states in 25s
    fails as expected tight-bound-pipeline: write hole later than the visibility bound, 4714785 states in 24s

Account
-------

The plan's hazard tracker, which dropped a planned update once it was written, loses a binding in
``naive-retention`` and ``naive-retention-mac``, and the plan's aging delete removes a binding the CPU has
just renewed in ``naive-aging``. The rules that replace them (the updates chapter, Hazard tracker and
Aging) pass in every configuration. The first version of the counter forwarding rule was itself rejected
(``naive-count-forward``) and changed. Each counterexample is a case in ``tests/cases/update_protocol``.

The sizes are the smallest at which requests collide, and what the models leave out is listed in the
updates chapter (Models). Deadlock freedom rests on the visibility check and rumur's stuck detection, not
on rumur's liveness check, which made runs about five times slower. Rumur has no option to undefine idle
fields, so the models undefine them themselves and treat a read of an undefined field as an error.

Hole register
-------------

The hole was chosen and issued in one cycle, and on the routed image of 473a87c the lanes' ``accept`` and the
lookup core's register queue took it across the die (DR-25). ``pipeline.m`` was given the register before
the RTL: with ``HOLE_DELAY`` at 1 a hole chosen in one cycle enters the lane in the next, a lookup can issue in
the cycle of the choice, and the plan slot or entry of the chosen hole is renumbered when the plans or entries
move up. The runs below were made on this machine with rumur 2025.02.02 and 4 threads per configuration, at
7557a2c for the register and with ``HOLE_DELAY=0`` set for the runs without it:

========================  ===========================  ===========================
Configuration             hole issued at its choice    hole from a register
========================  ===========================  ===========================
pipeline-mac              7,817,109 states, pass       10,569,333 states, pass
pipeline-mac-shared-pair  4,840,329 states, pass       6,496,583 states, pass
pipeline-prefix           1,686,336 states, pass       2,214,807 states, pass
bound 3S + 2              fails (4,581,327 states)     fails at 3S + 5 (6,037,618 states)
bound 3S + 3              passes                       fails
bound 3S + 6              passes                       passes (6,496,583 states)
naive-slot                not applicable               fails (1,456,485 states)
========================  ===========================  ===========================

``naive-slot`` keeps the slot of the choice and fails with ``read hole issued for a plan not reading``: a
planning hole chosen for the second plan in the cycle that the first is decided issues for the slot that the
first plan has left. The first run of this variant, with prefix updates, timed out at 300 s without a trace;
with MAC updates only and one hash pair it failed in 21 s. The bound grows by one cycle for each of the three
holes that a MAC insert takes in sequence.

On the RTL, the k-induction proof of ``update_schedule`` proves 250 cycles from the FIFO to the choice of
the write hole, so 251 to its issue, against 246 to the issue before. The proof also passes with 249 and
fails with 248, 247, 246 and 244, so the invariant's sum is one cycle above what the induction needs and the
bound is kept at the sum of the update engine chapter. Its new assertions (a planning hole issues for a plan
in its first reading cycle, a relocation hole for the oldest plan with the matching count) fail within 90
cycles of bounded model checking on a copy that keeps the slot of the choice (``proof-slot-selftest``). The
update engine's testbench measured 179 cycles at worst in the back-to-back replay, against 177 before.

Quarantine flag
---------------

The models were given the quarantine flag before the engine's RTL carries it. Both MAC models hold the flag in
the binding's word beside its tag, and the configurations that set ``FLAGS`` let every insert set or clear it.
``messages.m`` also has a CPU hit count write of 0 and the two aging rules of the flag, and checks that aging
never removes a flagged binding and that the quarantined count kept by the write holes equals the flagged
bindings held. ``pipeline.m`` checks the flag that the observed lookup finds against the update order at its
issue slot. The run was made in the working tree of 6503eac with rumur 2025.02.02, ``cc -O2 -mcx16
-std=c11`` and 4 threads with a 300 s limit per configuration, on the shared 15-core machine::

    make -C formal/murphi model model-naive model-mutants
    make -C formal/murphi fail-mutant-quarantine-count pass-messages-quarantine-plan-check

The three targets took 810 s, 675 s and 120 s of wall time and all passed. The release 1.0 configurations
keep the flag clear and gave the state counts of the hole register runs above. The new rows:

==============================  ===========  ===========  =======  ==============================================
Run                             States       Rules fired  Time     Result
==============================  ===========  ===========  =======  ==============================================
messages-quarantine             5,827,415    9,540,333    64 s     pass
messages-quarantine-plan-check  5,706,647    9,420,969    59 s     pass
messages-quarantine-commands    1,857,303    2,868,528    19 s     pass
pipeline-quarantine             26,877,288   38,228,361   137 s    pass
naive-quarantine                2,119,638    2,594,676    13 s     aging delete removed a quarantined binding
naive-quarantine-plan           5,575,075    8,520,388    53 s     aging delete removed a quarantined binding
naive-flag-forward              17,187,196   23,719,453   78 s     quarantine flag outside the update order
mutant-quarantine-count         50,117       51,791       0 s      invariant "quarantined count" failed
==============================  ===========  ===========  =======  ==============================================

``naive-quarantine-plan`` is the engine without the planning check of DR-Q1. Its trace starts with key 1 idle
and unflagged, takes the scrub hole while an insert of key 1 with the flag is still reading, and queues a hit
count write of 0 behind that insert. The aging delete is decided after both and removes the flagged binding.
``naive-quarantine`` ignores the flag in the scrubber as well and fails at once on a flagged idle binding.
``naive-flag-forward`` forwards the tag of a pending insert without its flag, and a later insert moves the
binding with the flag of its own read. Its shortest trace sets the flag with a first insert; the case uses a
re-insert of a held key with the same tag, where the flag alone changes. ``messages-quarantine-plan-check``
passes with flagged words raising aging deletes, so the planning check alone keeps flagged bindings, and the
scrubber's skip saves holes.

Cases
~~~~~

The counterexamples are ``aging_after_quarantine`` (``naive-quarantine-plan``), ``quarantine_idle``
(``naive-quarantine``) and ``flag_change_during_move`` (``naive-flag-forward``). ``update_cases.py`` gained
``insert mac <K> tag <t> quarantine``, ``preload ... quarantine``, ``write mac <K> value <v>``, the result
``quarantine <tag>`` (source 5) and ``@end expect quarantine-state <n>``. The command file carries the
quarantine bit in bit 1 of its flag column, so earlier files read as before, and the testbench logs its
``quarantined`` input after the end.

``make update-protocol`` then passed the 26 earlier cases and failed the three new ones, which cannot be run
until the Python model's MAC insert has its ``quarantine`` field::

    aging_after_quarantine.txt: cannot be run: the model's MAC insert has no quarantine flag

With a model whose insert only carries the field, ``aging_after_quarantine`` runs on the engine of 6503eac
and fails as DR-Q1 describes: one aging report, the binding gone and both lookups answered with the default
tag. The ``quarantined`` input is undriven on that engine, so its count is arbitrary (8055 in that run).

Not checked
~~~~~~~~~~~

With the flag in every insert, the hit count write and a flagged start binding, ``messages`` passed 30 million
states without finishing in 300 s, so the flag has its own configurations. ``pipeline-quarantine`` with any
key flagged at the start took 46,653,042 states and 235 s, too close to the limit, and now lets key 1 alone
start flagged. ``messages-quarantine`` has no hitting lookup, and no run checks the tight bound with flags.
The models leave out the five flag copies and the hidden quarantined word, the merge and ``PRECEDENCE``, hit
count writes other than 0 and the core reset of the count.
