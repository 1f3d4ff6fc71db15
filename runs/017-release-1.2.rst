==========================================
017 Release run 1.2
==========================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit 507f662 with
an empty build folder, on 2026-12-21 from 10:49 to 12:39 UTC (1 hour 50
minutes, on 15 cores, on a machine that had just been replaced). It builds
the partition and the frozen top of release 1.1, applies ECO 1, runs the
whole sign-off of ``dfr_link`` and of ``dfr_top_eco`` with ``--record``,
writes the hand-off views and runs the own checks on the top as ECO 1 left
it (``CHECK_TOP=dfr_top_eco``). The flows up to the clock tree took
seconds a stage, which the tools' cache of identical runs gives, as in run
record 015.

=============================  ================================================
Step                           Result
=============================  ================================================
dfr_link flow                  GDS and views; final DEF 309d2001d7b6, the
                               partition of release 1.1
dfr_link sign-off              SIGNOFF PASS, 29 checks passed, DRC the longest
                               (1,427 s); setup +0.830, hold +0.080 ns
dfr_top flow (frozen)          GDS; final DEF 72fdad539971, equal to release
                               1.1's (``check-frozen-start``); its bad case
                               failed as it must
ECO 1 patch                    120 gates and 13 flip-flops added, 57 cells
                               removed, 59 connections moved, 820 endpoints
                               changed; verification passed; the altered case
                               failed as it must
ECO 1 layout                   no violation in any of six scenes at the start
                               or after route 1; 194 cells added, 57 removed,
                               no start cell moved; final DEF 36529e5a6cae,
                               the same as run G of run record 016
ECO 1 equivalence              the final netlist equal to the patched RTL
                               (``make eco-equiv``)
dfr_top_eco sign-off           SIGNOFF PASS, 31 checks passed, DRC the longest
                               (4,290 s); setup +0.158, hold +0.091 ns
hand-off views                 built, the partition's and the top's
own checks                     stopped on the IR check (section 2); every other
                               own check passed
=============================  ================================================

The top's sign-off found every goal met: cells added 194 (at most 266),
cells moved 0 (at most 0), the sample set rate 3.308 cycles (at most 3.33)
and the die area. Its frozen check found no change of ports, pins, pin
order, outline or placement beyond the 57 listed removals, and 452 nets
rerouted. The bench check passed all 17 items: 12 runs, the 10 runs of
release 1.1 unchanged among them, and the design's clocks and reset. The
set rate with one link disabled was 3.313 cycles
(``bench_link_disabled_set_cycles``). Mutants caught 28 of 30 and 19 of 20,
whose survivors (9, 21 and 110) are those of release 1.1 that run record
007 studied. Coverage reached 98.5% of lines and 97.9% of branches.

2. IR check
===========

The IR check of the release run stopped with "signoff/dfr_top.toml names no
VDD and VSS sources". The top's power sources had moved to
signoff/dfr_top_shared.toml, which both top configurations include, and the
check read only signoff/dfr_top.toml. It also named the run's layout by the
first DEF among the run's inputs, which for the ECO's run is the frozen
start (72fdad539971), not the layout that was judged. Commit d7568c9 reads
the configuration given by ``--config`` with the files it includes and
names the layout by its ``[files] def``. ``make own-checks
CHECK_TOP=dfr_top_eco`` then ran again on the same build at that commit,
from 12:46 to 12:55 UTC, and every own check passed, each bad case failing
as it must. Its figures are those below, and its output is in
``signoff/reports/own-*.txt``.

3. Figures
==========

The main figures of the run are given in the next table, beside those of
release 1.1 (run record 013). The partition is the same layout in both.

========================================  ==================  ==================
Figure                                    Release 1.1 (013)   Release 1.2
========================================  ==================  ==================
Top verdict                               PASS (30), dfr_top  PASS (31),
                                                              dfr_top_eco
Top setup slack, worst mode and corner    +0.166 ns           +0.158 ns (sample
                                                              bus from the pin)
Top hold slack                            +0.091 ns           +0.091 ns
Top cells (synthesis)                     18,797              18,861
Top registers                             4,847               4,860
Top clock latency (sign-off, slow)        2.53 ns             2.55 ns
Top static drop (VDD, VSS)                0.851%, 0.763%      0.851%, 0.763%
Top power (workload)                      324.0 mW            324.2 mW
Top mutants, all and control              28, 19              28, 19
Top coverage, lines and branches          98.3%, 97.4%        98.5%, 97.9%
Partition verdict                         PASS (29)           PASS (29)
Partition setup and hold slack            +0.830, +0.080 ns   +0.830, +0.080 ns
Flat insertion, skew (slow)               2.81, 0.62 ns       3.00, 0.60 ns
Flat sample bus setup from the pin        +0.383 ns           +0.149 ns
Flat clk register to register, slow       +0.610 ns           +0.357 ns
setup
Flat hold, fast                           +0.080 ns           +0.080 ns
Own IR check, top, 1.25 x peak (VDD)      13.1 mV             13.1 mV
Timing model against flat, worst port     34 ps               34 ps
Scan flip-flops in 20 chains              23,702              23,715
========================================  ==================  ==================

The flat figures of release 1.2 read the hand-off SPEF of
``flow/extract.tcl`` (run record 014), which takes the cut resistances of
the technology LEF; release 1.1's hand-off SPEF took a tenth of them. Part
of the change in insertion (2.81 to 3.00 ns) and in the flat sample bus
slack (+0.383 to +0.149 ns) is therefore the extraction and not ECO 1:
sign-off, whose extraction did not change, moved the sample bus only from
+0.166 to +0.158 ns. The register-to-register setup of +0.357 ns is the
path from slice 3's FIFO read pointer through the new blanking select into
a sample register, which sign-off reads at +0.415 ns (plan, section 15.5).

The hand-off hashes are those of doc/integration.rst, section 9. The top's
views equal those that run G of run record 016 wrote, apart from the GDS,
whose stream holds the time it was written. The partition's views equal
release 1.1's, apart from the GDS for the same reason.

4. Hand-off extraction against sign-off's on the ECO layout
===========================================================

Run record 014 showed the hand-off extraction within 28 ps of sign-off's on
every port group of release 1.1's layout, timing both SPEF files in the
same timer. On the ECO layout the comparison below sets the flat timing
check (both levels' netlists with the hand-off SPEF) beside sign-off's
slack check (the partition by its Liberty, sign-off's own extraction),
worst port of each group in the functional mode, read from
signoff/reports/own-flat-timing.txt and the sign-off run's
``timing/func/*/sta.tsv``. The two differ in the partition's model as
well as in the extraction.

=============  ======  =========  =========  ====
Group          Check   Flat (ns)  Sign-off   Diff
                                  (ns)       (ps)
=============  ======  =========  =========  ====
lanes          setup   +0.697     +0.665     32
lanes          hold    +1.493     +1.520     27
tx_event       setup   +0.755     +0.768     13
tx_event       hold    +2.174     +2.168     6
sample bus     setup   +0.149     +0.158     9
sample bus     hold    +2.561     +2.547     14
AXI inputs     setup   +2.793     +2.821     28
AXI inputs     hold    +1.463     +1.494     31
AXI outputs    setup   +2.689     +2.696     7
AXI outputs    hold    +3.615     +3.602     13
=============  ======  =========  =========  ====

The table gives the slow corner. At the fast corner the same groups differ
by 1 to 31 ps (lanes hold +0.421 against +0.411, AXI inputs setup +5.613
against +5.644, sample bus setup +1.855 against +1.857). Every port group
whose budget counts from the pin therefore agrees within 50 ps. The scan and
TAP groups count from the mean clock arrival, and the two checks take that
mean over different registers (the flat check over all 23,559 clk registers
of both levels, 2.711 ns at slow; sign-off over the top's own, 2.549 ns), so
their slacks differ by up to 0.31 ns for that reason and are not compared
here.

5. Mutant draws
===============

The top's mutant check draws 30 mutants over all modules and 20 in control
logic from each expression's text. To see how far the figure depends on
that draw, ``signoff run signoff/dfr_top_eco.toml --only mutants --seed N``
ran on the patched sources of commit 507f662 for seeds 2, 3 and 4, each with
its own output folder.

====  ============  ================  =====================================
Seed  All (bar 26)  Control (bar 14)  Mutants in lines that ECO 1 changed
====  ============  ================  =====================================
      28            19                none
2     25            15                none
3     21            19                link_holding (caught by axi_reset),
                                      mask_load (caught by
                                      link_disable_edges)
4     25            15                counted (caught by link_disable)
====  ============  ================  =====================================

The first row is the release run's own draw. The other draws miss the bar
of all modules by one to five mutants. Their survivors lie mostly in the
partition's logic (deskew, codeword buffer, lane lock, link counters, reset
synchronizers, Chien search), which the top's bench reaches only through
the lanes, and in the top's reset reject, FIFO ready flag and interrupt
enable. The draws put three mutants into lines that ECO 1 changed, and the
bench caught all three.

One survivor of seed 3 lay in the interrupt enable, whose bit 3 ECO 1 gave
a new source: IRQ_ENABLE bit 3 held at 0 after any write of another
register. Run link_disable wrote IRQ_ENABLE last before each interrupt it
checked, so it could not see that. The testbench patch
now reads IRQ_ENABLE back after writes of CONTROL and IRQ_STATUS (commit
99c49e0), and the sign-off bench passed 17 of 17 with it. The results of
seed 3 again with that bench, and of the release run's draw on the same
build, are in section 6.

The survivors in the partition's logic and the other top survivors of
seeds 2 to 4 were not given new tests. The frozen testbench of release 1.1
misses them as well, and they are listed as a weakness in README.md.

6. After the release run
========================

With the testbench patch of commit 99c49e0, ``signoff run -j 8
signoff/dfr_top_eco.toml --only mutants --seed 3`` on the patched sources
caught the interrupt-enable mutant (run link_disable), 22 of 30 in all.
On the release run's build, with the sources patched again at that commit,
``signoff run -j 6 signoff/dfr_top_eco.toml --only
bench,coverage,mutants,gatesim`` (13:02 to 13:23 UTC) passed all four
checks with the release run's figures: bench 17 of 17, coverage 98.5% of
lines and 97.9% of branches, mutants 28 of 30 and 19 of 20 with the same
survivors, gate-level runs 24 of 24. The ECO's synthesis and layout stages
hash the patched RTL only, so the testbench patch does not redo them.

7. Release bars
===============

``signoff run signoff/dfr_top_eco.toml -j 8 --release`` ran on the release
run's build with the sources patched at commit 99c49e0. Its first run
(13:32 to 13:57 UTC) passed every check but record, which found no row for
``dfr_top_eco`` in runs/signoff.csv: the release run had written the rows
into its own checkout, and they were not yet committed. Commit 2943251
added them, and the second run (13:57 to 14:17 UTC) gave SIGNOFF PASS
with 32 checks passed, record among them (17 of 17 figures). At the bars
the mutants count the main bench alone, 27 of 30 and 18 of 20, with
survivors 9, 21 and 26 and, in control logic, 91 and 110; 26 and 91 are
the memory BIST faults that the SRAM-fault bench catches (run record 007).
Sign-off leaves out the kit's extra DRC rules at the bars for a design of
over 10,000 cells, which the release run ran and passed. The partition is
the layout that passed the bars in release 1.1 (run record 013), and the
bars were not run on it again. The output is in
signoff/reports/dfr_top_eco-release-summary.txt.

8. Not checked
==============

Density and metal fill were not checked at block level
(doc/integration.rst, section 8). The top's DRC and LVS took ``dfr_link``
as a black box checked by the partition's own run.
