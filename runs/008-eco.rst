==========================================
008 ECO stage
==========================================

1. Stage
========

flow/eco.tcl runs between routing and the finish stage on the routed
database. It extracts the routed wires with the platform's extraction
rules, times every mode at the slow and fast corners and counts setup,
hold, recovery, removal, slew, capacitance and fanout violations, each from
two reports that must agree. With nothing to repair it copies routed.odb
and routed.def to eco.odb and eco.def. Otherwise it locks every existing
instance, repairs with incremental global routing, legalizes only the new
and resized cells, destroys the wires of the nets whose pins changed,
reroutes them and fails if any violation remains, any existing instance
moved or the antenna or routing checks find anything.

2. Runs
=======

The next table gives the runs of the stage. The three bad cases
(tests/cases/eco, run by run_case.py on a copy of the routed partition)
change one constraint each. They test a build script, so they left main
after release 2.0; they stand at commit 07ae235 and in every commit up to
5a9b780.

=================================  ==================================================  ========
Case                               Result                                              Exit
=================================  ==================================================  ========
dfr_link, routed (3498fe7 flow)    no-op, eco.def equal to routed.def                  0
dfr_top, routed (77b94fa layout)   no-op, final.def equal to the flow's without it     0
hold uncertainty 0.05 -> 0.15 ns   16 hold misses to 0, worst -0.035 to +0.094 ns;     0
                                   3,435 cells added, 3,228 nets rerouted, none
                                   moved
north input delay 3.0 -> 4.7 ns    30 setup misses to 0, worst -0.220 to +0.111 ns;    0
                                   426 cells added, 372 nets rerouted, none moved
link_fault output delay 7.4 ns     4 setup misses remain at -1.131 ns                  2
=================================  ==================================================  ========

Every existing instance kept its location, master and placement status in
each case, which the stage checks on the database. With every cell locked
the repair resizes nothing and adds buffers only; with cells free the
setup case was mended by resizing ten cells, but hold repair then moved 20
existing cells, so the stage keeps them locked. A repair round pads every
hold endpoint below the flow's 0.1 ns margin, so any round on the routed
partition (+0.065 ns hold) adds about 330 hold buffers.

3. Not checked
==============

No sign-off run judged a repaired layout (DRC, LVS and sign-off timing ran
only on the no-op layouts of the closing run). Minimum capacitance and
minimum pulse width are not counted by the stage.
