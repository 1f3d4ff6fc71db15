==========================================
011 Release bars on the release layout
==========================================

1. Run
======

The release run (run record 009) ran sign-off without its release bars.
Both levels were therefore judged again with ``--release``, on the build
folder that the release run left (commit 795435a), each with an output
folder of its own, one after the other at 8 cores:

    signoff run -j 8 signoff/dfr_link.toml --release --out build/signoff-release/dfr_link
    signoff run -j 8 signoff/dfr_top.toml --release --out build/signoff-release/dfr_top

The partition's run took 15 minutes and the top's 18. The excerpts were
signoff/reports/dfr_link-release-summary.txt and
dfr_top-release-summary.txt as commit ba491b0 holds them; those files now
hold the same runs on the build of release 1.1 (run record 013).

2. Results
==========

The following table sets the release bars' verdicts beside those of the
release run.

=====================================  ==================  ==================
Figure                                 Release run (009)   With release bars
=====================================  ==================  ==================
dfr_link verdict                       PASS, 29 checks     PASS, 30 checks
dfr_top verdict                        PASS, 30 checks     PASS, 31 checks
Partition mutants, all and control     27, 19              27 (90%), 19 (95%)
Top mutants, all and control           28, 19              27 (90%), 18 (90%)
Mutant bars, all and control           26 of 30, 14 of 20  85%, 70%
Top setup and hold slack               +0.653, +0.109 ns   +0.653, +0.109 ns
=====================================  ==================  ==================

With the bars the top's extra bench (the SRAM faults under memory BIST) no
longer counts toward mutants, so mutants 26 and 91, which only it catches,
survive beside the three of run record 007. The main bench's 27 of 30 and
18 of 20 still pass. Each run counts one check more than in the release
run, because the record check compares the figures with runs/signoff.csv,
which the release run wrote.

3. Not checked
==============

With the bars, sign-off leaves out the kit's extra DRC rules for a design
of over 10,000 cells, and checks no density, at either level. The extra
rules ran and passed in the release run itself. Density and metal fill
remain unchecked at block level (doc/integration.rst, section 8).
