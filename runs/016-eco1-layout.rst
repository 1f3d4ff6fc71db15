==========================================
016 ECO 1 on the released layout
==========================================

1. Runs
=======

``flow/eco1.tcl`` ran seven times on the frozen top's final database (run
record 015), on 2026-12-21 between 08:02 and 08:52 UTC, at 8 threads. Each
took three to five minutes. The netlist patch was the same in every run:
120 gates and 13 flip-flops added, 57 cells removed, 59 connections moved
(plan, section 15.2). Sign-off's checks were run on the layouts of runs E, F
and G alone, with ``--only``.

===  ===================================================  ====================================
Run  Change                                               Result
===  ===================================================  ====================================
A    first run                                            stopped reading the patch: the
                                                          router's Tcl has no JSON reader
B    patch read through Python; fill taken out around     44 setup, 32 slew misses after the
     the new cells only; repair on extracted wires        first route, 24 after the second;
                                                          the third repair found no free site
                                                          (DPL-0038, 5,938 sites short)
C    all fill taken out and put back at the end; scan     23 setup misses after four rounds,
     chains traced through inverter pairs too             worst -3.41 ns at u_aligner.dropped[0]
D    chains of new cells drawn together over 40 passes    70 setup misses, worst -4.84 ns
E    repair on estimated wires, nets without a new cell   no miss in any mode or corner after
     held by dont_touch                                   the first route, 195 cells added;
                                                          sign-off clocks failed (below)
F    new flip-flops moved next to their leaf's sinks      clocks and frozen passed; sign-off
                                                          parasitics failed (below)
G    new cells and nets named with escaped brackets       every check run passed (section 3)
===  ===================================================  ====================================

2. Causes and fixes
===================

In runs B to D the repair could only size new cells. Every start cell is
locked, and on extracted wires the router's repair buffers nothing, so
start gates sized for their released loads (an inv_1 and a nand2_1 of the
aligner's state decode in run D) drove 0.2 pF of wire to new cells up to
600 um away:

.. code-block:: text

   5    0.208    1.301    1.037    4.224 ^ u_aligner._255_/Y (sg13g2_inv_1)
   7    0.210    2.017    2.254    6.478 v u_aligner._256_/Y (sg13g2_nand2_1)
   ...
                                  -4.841   slack (VIOLATED)

The aligner's per-link registers lie next to their slices, 1.7 mm apart at
the ends, so the new release decision spans the band as the old one did.
From run E the repair runs on estimated wires before the route. Only nets
with a pin on a new cell are open to it, since an estimate that reads a
released net slower than its extraction would otherwise buffer the
released layout. It added 61 cells and resized new ones, and timing met
in every mode and corner after the first route.

In run E the new flip-flops joined the nearest leaf with room, 150 to 650
um away from its sinks, and sign-off's clocks check found the clock slew
at 7 pins of those leaves at 179.3 ps against 150 ps at the typical corner.
From run F each new flip-flop moves next to the sinks of its leaf (10 to 54
um) before the route. Its data paths have a cycle to spare.

In run F the new cells carried bus brackets unescaped, while the released
database writes them escaped (``u_aligner.state\[0\]``). Sign-off's export
then paired the SPEF with the layout under other names, and its parasitics
check found 34 loaded nets with no or partial parasitics (the new
flip-flops' clock leaves among them), and power and ir stopped. From run G
new cells and nets take the escaped form.

3. Run G
========

The following table gives the figures of run G from the script's own
report and from sign-off's checks run on it (``--only``, output folders
eco-try2 for run F and eco-try4 for run G, before the testbench patch
existed).

==========================================  ===============================
Item                                        Run G
==========================================  ===============================
cells added (patch 133, repair 61)          194
cells removed (the patch's)                 57
start cells moved                           0
nets rerouted (sign-off frozen)             452
fill cells not back with name and place     787 of 47,956
violations after the route, six scenes      0
sign-off setup / hold (ns)                  +0.158 / +0.091
sign-off checks passed                      antenna, parasitics, slack,
                                            frozen, clocks, routing,
                                            power, ir
equivalence with the patched RTL            equivalent (make eco-equiv)
==========================================  ===============================

The new flip-flops went into chains 16 to 19, which now hold 1,197, 1,200,
1,200 and 1,198 flip-flops. Two of them (the zero terms of slices 0 and 1)
joined chain 16 825 and 452 um from their neighbour, because the chains
that pass nearer were full.

4. Paths that the change lands on
=================================

The paths of plan section 15.3 were read again on run G with sign-off's
parasitics, in the functional mode, as the following table shows.

=======================================  ==============  ==============
Path, setup at slow                      Release 1.1     After ECO 1
=======================================  ==============  ==============
release decision into pop and release    +0.977          +0.66
aligner's own registers                  +1.06           +0.64
blanking select from blank_q             +1.76           +2.18
any path into a sample register          +0.78           +0.415
=======================================  ==============  ==============

Hold at the fast corner is unchanged on both (+0.23 ns into the slices,
+0.30 ns into the sample registers). The worst path into a sample register
now runs from slice 3's FIFO read pointer through head_error into the new
blanking select gate (a21o_2 in place of the released and2) and its buffer
tree. The plan's bound of one added gate level holds on the blanking
select, which keeps its depth, and not on the release decision, whose cone
was rebuilt by synthesis.

5. Not checked
==============

The runs above were made before the testbench patch existed, so bench,
coverage, mutants and gatesim were not run on them. Sign-off's DRC on run
G was stopped after 90 minutes to free the machine for the release run; the
decks that had ended by then (front end, back end, wells and three of the
extra-rule decks) reported no violation, and the rest were left to the
release run, as was LVS, which needs the partition's own sign-off run
first.
