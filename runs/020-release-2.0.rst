==========================================
020 Release run 2.0
==========================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit 5e95e3a with
an empty build folder, on 2026-12-21 from 18:33 to 20:05 UTC (1 hour 32 minutes,
on 15 cores). The flows' stages took seconds where the tools' cache held
identical runs. It builds both levels from the source, spare cells included, runs
the whole sign-off of ``dfr_link`` and of ``dfr_top`` with ``--record``,
writes the hand-off views and runs the own checks. An earlier start on
commit 885238d stopped in the partition's sign-off on the spare leaf
buffers' names (run record 018) and was not completed.

=============================  ================================================
Step                           Result
=============================  ================================================
dfr_link flow                  GDS and views; final DEF 050a5fbebdc3, 49 spare
                               clusters
dfr_link sign-off              SIGNOFF PASS, 29 checks passed, DRC the longest
                               (1,378 s); setup +0.854, hold +0.103 ns
dfr_top flow                   GDS; final DEF 0bf66106960f, 30 spare clusters
dfr_top sign-off               SIGNOFF PASS, 30 checks passed, DRC the longest
                               (3,497 s); setup +0.258, hold +0.079 ns
hand-off views                 built for both levels
own checks                     all passed, each bad case failed as it must
=============================  ================================================

The final DEFs of both levels equal those of the last trials of run record
018 (P11 and the top built on it), which were built at 8 threads from the
same flow files.

2. Against release 1.2
======================

The following table compares the figures with release 1.2's release run
(run record 017). Sign-off's figures are the whole runs' own; the flat
figures come from the own checks on the hand-off views (section 3).

=======================================  ==============  ==============
Figure                                   Release 1.2     Release 2.0
=======================================  ==============  ==============
Partition setup, slow (sign-off)         +0.830 ns       +0.854 ns
Partition hold, fast (sign-off)          +0.080 ns       +0.103 ns
Top setup, slow (sign-off)               +0.158 ns       +0.258 ns
Top hold, fast (sign-off)                +0.091 ns       +0.079 ns
Sample bus from the pin, flat            +0.149 ns       +0.244 ns
Insertion, slow, flat with derate        3.00 ns         3.067 ns
Skew, slow, flat                         0.60 ns         0.706 ns
Partition utilization (sign-off)         53.0%           53.76%
Partition drop (sign-off)                0.152%          0.119%
Top drop (sign-off)                      0.851% VDD      0.859% VDD
Top Metal1 rail, share of the allowed     51.7%           74.8%
current density (own IR check)
=======================================  ==============  ==============

The top's hold slack is worse by 12 ps. Its worst path is
``scan_in[16]`` into the first register of chain 16, a sample register, in
shift mode, whose budget counts from the mean clock arrival. In release 1.2
the same path, into another sample register, had a hold buffer; in release
2.0 the flow read its hold above its 0.1 ns margin and added none, and
sign-off reads it lower. The insertion and
skew are worse because the partition's tree is later from its pin (1.19
to 1.47 ns against 1.13 to 1.43 ns in the flow's estimate) after the spare
gates were placed among its logic, while the top balances its band to the
partition's mean of 1.36 ns; and because the earliest register is now a
partition's spare flip-flop, whose pair has a lightly loaded leaf buffer of
its own. Both stay within the limits (5.1 and 0.8 ns); the skew is 6 ps
over the plan's budget of 0.7 ns. The sample bus gained 0.1 ns on the
flat reading.

3. Hand-off views and flat timing
=================================

The release run wrote the top's hand-off SPEF with the flow's own
extraction, which takes a tenth of the technology LEF's cut resistances.
Its flat timing check then read ``sample_first`` at +0.417 ns, 0.17 ns
more than sign-off's +0.258 ns, on a wire of some 2.9 mm. Commit 877fca1
gave both levels sign-off's extraction (``flow/extract.tcl``); the timing
model check then failed on the lanes, model against flat 99 ps apart at
the slow corner, because the top's model times the lanes through the
partition's Liberty view, written from the flow's extraction. Commit
9b3647d keeps the flow's extraction for the partition and sign-off's for
the top, as release 1.2 did. On a build whose final DEFs equal the release
run's, ``make handoff`` and the flat timing and timing-model checks with
their bad cases then passed: ``sample_first`` +0.244 ns, 14 ps from
sign-off; lanes model against flat within 42 ps (tolerance 50 ps).

4. Figures of the whole runs
============================

The top's sign-off found every goal met: the sample set rate 3.308 cycles
(at most 3.33) and the die area. The bench check passed all 17 items, the
12 runs among them, and the set rate with one link disabled was 3.313
cycles. Mutants caught 28 of 30 and 19 of 20 (27 and 18 by the design's
own bench alone), coverage reached 98.8% of lines and 98.3% of branches
(98.5% and 98.1% by the design's own bench). The partition's mutants caught
27 and 19, its coverage 99.0% and 99.1%. The top's drop was 0.859% VDD and
0.770% VSS of the supply (at most 0.95%), the partition's 0.119%. The
partition's sign-off placement check gave a utilization of 53.76%, and the
own floorplan check 53.71% without the tap cells. Density and metal fill
were not run, as in every release.

The own IR check found the top's worst current density on a Metal1 rail
next to the north VDD stub, 74.8% of the allowed at 1.25 times peak, where
release 1.2 had 51.7% on a rail nearby; the cause was not studied. The
partition's worst fell from 28.0% to 26.8%, on Metal1.

The top's figure of the mutant draws with seeds 2, 3 and 4 is that of run
record 019, on the same bench and RTL.
