==========================================
009 Release run
==========================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit 795435a, with
an empty build folder, on 2026-12-20 from 13:44 to 15:46 UTC (7,278 s). It
built both levels to GDS, ran both whole sign-off runs with ``--record``,
built the hand-off views and ran the own checks. Its figures are recorded
in runs/signoff.csv and the excerpts in signoff/reports/.

=========================  ===================================================
Step                       Result
=========================  ===================================================
dfr_link flow              GDS; ECO stage a no-op; setup +1.444, hold +0.065 ns
                           (router's extraction)
dfr_link sign-off          SIGNOFF PASS, 29 checks passed, 1,827 s
dfr_top flow               GDS; ECO stage a no-op; setup +0.984, hold +0.106 ns
dfr_top sign-off           SIGNOFF PASS, 30 checks passed, 4,815 s (DRC with the
                           extra rules is the longest check)
hand-off views             built (both levels, three corners, three modes)
own checks                 all passed but the flat timing check, which fails
                           on its port-edge groups only
=========================  ===================================================

2. Figures
==========

The main figures of the run are given in the next table, with those of the
top's first whole run (layout of commit 77b94fa) beside them.

========================================  ==============  ==============
Figure                                    77b94fa         Release run
========================================  ==============  ==============
Top verdict                               FAIL (25)       PASS (30)
Top setup slack, worst mode and corner    +0.549 ns       +0.653 ns
Top hold slack                            +0.106 ns       +0.109 ns
Top clock latency (sign-off)              3.55 ns         3.52 ns
Top clock skew (sign-off)                 0.23 ns         0.14 ns
Top static drop                           1.33%           0.838% (VDD)
Top mutants, all and control              24, 18          28, 19
Partition verdict                         PASS (29)       PASS (29)
Partition setup and hold slack            +1.168, +0.069  +1.168, +0.069
Partition static drop                     0.11%           0.114%
Flat insertion, skew (slow)               3.57, 0.37 ns   3.50, 0.29 ns
Own IR check, top, 1.25 x peak            20.5 mV         12.9 mV (VDD)
========================================  ==============  ==============

3. Own checks
=============

Scan shift of all 20 chains (23,702 flip-flops at the top, 4,730 in the
partition), memory BIST through the TAP (done 1111, fail 0000), control
outputs known after reset on the RTL and both netlists, IR and current
density of both levels, the timing model against flat timing, the decoder
interval and the floorplans of both levels passed, and each bad case failed
as it must. The flat timing check passed its mean-referenced groups (setup
+1.067 ns slow, hold +0.065 ns fast for clk) and failed its port-edge
groups (sample bus setup -1.810 ns, lane hold -1.648 ns, tx_event hold
-2.167 ns, AXI input hold -2.769 ns at the slow corner), which stay in
signoff/pending.

The grid note that the IR check wrote in this run gave tap currents that
did not add up: the check counted current across a 10 um square around
each tap, and the solver's nearest nodes to a tap on a 26 um strap lie up
to 20 um away. The check now uses a 60 um square and fails when a net's
taps do not add up to its current within 5% (with the old window it fails
so, at 44.5 mA of 266.1 mA). doc/grid_note.rst and the maps in doc/ir/
come from the corrected check run again on this run's sign-off solution,
which was not otherwise changed.

4. Not checked
==============

Both sign-off runs were made without the release bars (``--release``), at
which the top's extra bench would not count toward mutants (the main bench
alone catches 27 of 30). Run record 011 judged both levels again with the
bars on this run's build folder, and both passed. Density rules and metal fill were not run at
either level (doc/integration.rst, section 8).
