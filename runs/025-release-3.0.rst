==========================================
025 Release run 3.0
==========================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit 6b6e907 with
an empty build folder, on 2026-12-22 from 18:19 to 19:54 UTC (1 hour 35
minutes, on 15 cores, beside a sign-off partial of trial T3 that was
stopped in its DRC). It builds both levels from the source, runs the whole
sign-off of ``dfr_link`` and of ``dfr_top`` with ``--record``, writes the
hand-off views and runs the own checks. The final DEFs equal those of
trial T3 (run record 024): 66614d96770c and 01db10f7eab0.

=============================  ================================================
Step                           Result
=============================  ================================================
dfr_link flow                  GDS and views; 50 spare clusters
dfr_link sign-off              SIGNOFF PASS, 29 checks; setup +0.856, hold
                               +0.077 ns; mutants 27 of 30 and 19 of 20
dfr_top flow                   GDS; 31 spare clusters
dfr_top sign-off               SIGNOFF FAIL: 29 checks passed, mutants in
                               error (section 2); setup +0.326, hold +0.099 ns
hand-off views                 built for both levels
own checks                     all passed but the floorplan and scan check,
                               whose utilization item fails on the partition's
                               clock-tree and final layouts (54.22% against
                               54%, run record 024); each bad case failed as
                               it must
=============================  ================================================

2. The top's mutant check
=========================

Sign-off runs the extra benches of a configuration on its mutants too, and
its mutants are flattened netlists. The late-fail model of the SRAM-fault
bench forced the TAP's ``bist_fail`` input by a hierarchical name inside
the top, which such a netlist lacks, and the mutant check stopped with
"the bench does not build: ... Can't find definition of 'bist_fail' in
dotted variable/method: 'u_tap.bist_fail'". The bench, coverage and every
other check passed. Commit 159dbc8 runs the late-fail and reset-skew runs,
both of whose models are bound into the top's RTL modules, as the own check
``check-fault-benches`` (with a bad case that shows the MBIST register's
done bits a cycle before fail), and leaves the SRAM-fault bench with
``bist_fault`` alone. Nothing of the layout changed.

The top's whole sign-off ran again on the release run's build at commit
159dbc8, from 20:08 to 20:56 UTC with 12 threads, beside a
continuous-integration run of the same commit: SIGNOFF PASS, 30 checks.

=============================  ================================================
Check                          Result of the second run
=============================  ================================================
mutants                        26 of 30 (86.7%, bar 85%) and 19 of 20, the
                               main bench alone 26 and 18; survivors 9, 15,
                               21 and 27
coverage                       lines 98.8%, branches 98.3%
bench, gatesim                 17 and 24 items passed
DRC, LVS                       passed (2,833 s and 1,714 s)
ir                             0.862% VDD, 0.773% VSS of 0.95%
slack                          setup +0.326, hold +0.099 ns
every other check              passed, as in the first run
=============================  ================================================

3. Against release 2.1
======================

The following table compares the release run's figures with release 2.1's
(run record 023). The flat figures come from the own checks on the
hand-off views.

========================================  ===============  ===============
Figure                                    Release 2.1      Release 3.0
========================================  ===============  ===============
Partition setup / hold at sign-off        +0.854 / +0.103  +0.856 / +0.077
Top setup / hold at sign-off              +0.258 / +0.079  +0.326 / +0.099
Flat insertion, slow, with derate         3.067 ns         2.950 ns
Flat skew, slow                           0.706 ns         0.734 ns
Flat sample bus setup, slow               +0.244 ns        +0.258 ns
Partition utilization with spares         53.76%           54.22%
Top registers (synthesis)                 4,860            4,884
Scan shift flip-flops                     24,167           24,229
Drop at 1.25 x peak, VDD                  15.1 mV          15.0 mV
Worst current density, top Metal1         74.8%            90.3%
Timing model against flat timing          42 ps            31 ps
========================================  ===============  ===============

The top's worst current density is on a Metal1 VDD rail under the north
stub, as in release 2.1, at (2891.93, 1636.74); its cause was not studied
again for this layout.

4. Fault-model runs and continuous integration
==============================================

``make check-fault-benches check-fault-benches-bad`` ran on the release
run's build at commit 159dbc8: bist_fail_lag (334 captures, none with done
and no fail), its control and reset_skew passed, and the bad case failed as
it must. ``.ci/run`` passed from a clean clone of 159dbc8 with an empty
HOME in 32 minutes, beside the top's second sign-off run.

5. Not run
==========

The release bars (``--release``) were not run. The top's four mutant
survivors were not analysed beyond the notes that sign-off prints.
