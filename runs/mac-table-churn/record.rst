MAC table churn
===============

This run measured how often a MAC insert needs the one allowed move, and how often it reports table full,
with 8,192 bindings held in the 12,288 slots. It decided that the one-move limit of DR-8 holds and gave the
figures of the lookup chapter (Table-full probability). The runs were made with the Python model of the
working tree that was committed as 0109bda, on 3 processes.

Commands
--------

::

    PYTHONPATH=model python3 -m ermine_model.churn --trials 48 --inserts 150000 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --keys structured --seed 2 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --keys sequential --seed 3 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --matrices reset --seed 4 --processes 3
    PYTHONPATH=model python3 -m ermine_model.churn --trials 12 --inserts 100000 --keys sequential --matrices reset --seed 5 --processes 3

Results
-------

==========================  ==========  ===========  =====================  ================  ======  =======
Keys                        Matrices    Inserts      Moved (95 % interval)  Moved per trial   Full    Time
==========================  ==========  ===========  =====================  ================  ======  =======
random                      random      7,200,000    0.1274 % (0.1248 to    0.112 to 0.146 %  0       375 s
                                                     0.130 %)
16 VLANs, 4 vendors         random      1,200,000    0.1279 %               0.108 to 0.150 %  0       62 s
serial numbers, one VLAN    random      1,200,000    1.674 %                0.007 to 5.673 %  0       80 s
random                      reset       1,200,000    0.1311 %               0.107 to 0.162 %  0       62 s
serial numbers, one VLAN    reset       1,200,000    0.0274 %               0.020 to 0.033 %  0       52 s
==========================  ==========  ===========  =====================  ================  ======  =======

Excerpt of the first run::

    moved: 9174 of 7200000 churn inserts, 0.1274 % (95% interval 0.1248 % to 0.13 %)
    full: 0 of 7200000 churn inserts, 0 % (95% interval 0 % to 5.123e-05 %)
    moved per trial: 0.112 % to 0.146 %
    fill: 0 moves, 0 full in 393216 inserts

Account
-------

No insert reported table full in any run, so the one-move relocation is enough at the rated table size,
with a table-full rate below 5.1e-7 per insert (95 %). The serial-number runs showed the one weakness: five
of the twelve random matrices had rank 9 on the 13 low key bits in one hash, and 2.6 to 5.7 % of their
inserts needed a move. The lookup chapter therefore asks for rank 10 on those bits in any matrix the CPU
writes. The reset matrices meet it. Not checked here: keys chosen against a known matrix, and the hardware,
which does not exist yet.
