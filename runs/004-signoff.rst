==========================================
004 First whole sign-off runs
==========================================

1. Partition
============

The first whole run of the routed partition (flow of commit cddf425,
``signoff run signoff/dfr_link.toml -j 8``) ended in SIGNOFF FAIL with 25
checks passed. Timing, routing, DRC, LVS, IR drop and the gate-level
benches passed. Five checks failed:

===========  =================================================  ==========================
Check        Failure                                            Mended by
===========  =================================================  ==========================
structure    23 unread register-bus inputs, not listed          configuration (c5b58fe)
crossings    rst_n into the partition's reset synchronizer      configuration (c5b58fe)
electrical   84 ports meet logic with no buffer between         port buffers, cts stage
sdc          no ``[[timing.port]]`` gave the port budgets       configuration (68e1067)
record       no row in runs/signoff.csv                         ``--record`` run
===========  =================================================  ==========================

The second run, with ``--record`` on the flow of commit 3498fe7, gave
SIGNOFF PASS with 29 checks passed (excerpt in
``signoff/reports/dfr_link-summary.txt``). Its figures at the slow corner
are given in the next table.

==================================  ==========  =========
Figure                              Run 1       Run 2
==================================  ==========  =========
Setup slack (worst mode, corner)    +1.230 ns   +1.168 ns
Hold slack (worst mode, corner)     +0.046 ns   +0.069 ns
Mean clock arrival, slow            not read    1.39 ns
Clock skew (sign-off figure)        not read    0.19 ns
Port skew                           not read    0.09 ns
Clock pin slew, typical             not read    58 ps
Static IR drop                      not read    0.11%
Power (workload)                    not read    70.9 mW
DRC markers                         0           0
Verdict                             FAIL        PASS
==================================  ==========  =========

The DRC ran without the density rules (the kit's density decks were not
configured), and the SRAM macro is a black box to DRC and LVS.

2. Top
======

A quick run (``--only slack,electrical,clocks``) on the top of commit
1a77cf0 passed all three checks: setup slack +0.640 ns, hold +0.106 ns,
clock latency 4.13 ns, clock skew 0.73 ns, clock pin slew 60 ps. The run
before it, with the lane ports left without buffers, failed electrical on
the 256 lane ports (run 003).
