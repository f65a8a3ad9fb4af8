Scrub protocol model
====================

This run checked the scrubber's reads, write-backs and prefix aging deletes against prefix updates and hits
in ``formal/murphi/scrub.m`` before the scrubber RTL was extended. The model is that of commit 65c9cdf, run in
the working tree of 5e837e7 with rumur 2025.02.02, the generated C compiled with ``cc -O2 -mcx16 -std=c11``
and run on 4 threads with a 300 s limit per configuration, on a shared 15-core machine::

    make -C formal/murphi pass-scrub pass-scrub-wide pass-scrub-no-prefix-aging pass-scrub-ordered-aging \
        fail-naive-trie-write-back fail-naive-record-write-back fail-naive-prefix-aging fail-naive-aging-order \
        fail-scrub-beside-plan fail-naive-retention-scrub fail-tight-bound-scrub fail-mutant-fifo-order-scrub \
        fail-mutant-record-ownership

The thirteen runs took 157 s of wall time, most of it C compilation.

Results
-------

The four configurations of ``make model`` that use ``scrub.m`` pass::

    pass scrub: 160436 states in 2s
    pass scrub-wide: 2810291 states in 30s
    pass scrub-no-prefix-aging: 976473 states in 11s
    pass scrub-ordered-aging: 108522 states in 1s

Every naive rule and planted fault fails on the check it targets::

    fails as expected naive-trie-write-back: write-back restores a word the update order has changed, 107857 states in 0s
    fails as expected naive-record-write-back: write-back restores a word the update order has changed, 49688 states in 1s
    fails as expected naive-prefix-aging: aging delete removed a prefix renewed since its scrub read, 21144 states in 0s
    fails as expected naive-aging-order: aging delete removed a prefix renewed since its scrub read, 59220 states in 1s
    fails as expected scrub-beside-plan: write-back restores a word the update order has changed, 83206 states in 2s
    fails as expected naive-retention-scrub: plan decided from words outside the update order, 4294 states in 0s
    fails as expected tight-bound-scrub: write hole later than the visibility bound, 40442 states in 0s
    fails as expected mutant-fifo-order-scrub: status out of command order, 2933 states in 0s
    fails as expected mutant-record-ownership: invariant "ownership" failed, 2816 states in 0s

What it decided
---------------

A write-back decided from its scrub read restores a node or record that a prefix insert changed when it is
placed behind the CPU commands that waited, as the MAC write-back is, so the engine holds the FIFO from a VLAN,
trie or record scrub hole until the raised command has entered first. The same counterexample appears when the
scrub hole is taken beside a prefix plan that is still reading. A prefix aging delete must read the record's
counters again in its own planning hole, and an unordered one placed behind an insert of its prefix removes the
renewed prefix. The five counterexamples are the cases ``trie_write_back_after_insert``,
``record_write_back_after_insert``, ``scrub_beside_prefix_plan``, ``prefix_aging_after_hit`` and
``prefix_aging_after_renew``. On the engine of 5e837e7 they all pass, and the first four that the engine can
reach fail when the raised command is placed behind the FIFO and the aging recheck is removed (the fifth,
``scrub_beside_prefix_plan``, cannot fail on it, because its schedule takes no scrub hole beside a plan).

Not run
-------

The other configurations of ``make model`` were not run again here, because ``messages.m`` and
``pipeline.m`` did not change. The model leaves out the VLAN table, more than one node per depth and the
trie unit's overlay, as the updates chapter lists.
