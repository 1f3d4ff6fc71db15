==========================================
013 Release run 1.1
==========================================

1. Runs
=======

``make signoff THREADS=8`` ran on a clean checkout with an empty build
folder twice. It builds both levels to GDS, runs both whole sign-off runs
with ``--record``, builds the hand-off views and runs the own checks.

The first run (commit fe6e4d4, from 23:49 UTC) was stopped after the top's
sign-off had reported two failures. dfr_link gave SIGNOFF PASS (29 checks),
and the top passed slack, clocks, sdc, constrained, exceptions, electrical,
structure, crossings, routing, power, ir, lvs, bench, equiv and the rest
that had run, but failed two checks:

- lock: signoff/dfr_top.toml set ``against = "pin"`` on the functional
  ports in shift mode, which only the locked limits may do. The entries
  lost the key, and the shift-mode budgets of those ports now count from
  the mean arrival (constraints/dfr_top/interface.sdc). Sign-off's sdc
  check passed with the change on the layout of run record 012, layout H,
  and the slack check found shift-mode output hold 0.018 ns short at
  s_axi_bresp[1] there, which the flow's hold repair now sees.
- gatesim: 10 of 20 runs failed from the second random start, at 4 ns, on
  the assertion a_block_spacing inside u_link0's deskew. At the top the
  partition ran as its RTL, and its assertions saw the random state of the
  first clock edge, before the top's core reset synchronizer had asserted
  the partition's reset. The top's sign-off now simulates the partition by
  its final netlist (``model`` of the dfr_link macro), so that the whole
  design runs as gates. ``--only gatesim`` passed 20 of 20 with it on the
  same layout, and CI builds the partition's final netlist first.

The second run (commit 7c531b6, on 2026-12-21; its layouts
are those of 9daa05c, since only documents and CI changed between them) ran
to its end (02:24 to 04:10 UTC). dfr_link gave SIGNOFF PASS (29 checks, the
same slack as layout H of run record 012: +0.830 ns setup, +0.080 ns hold),
and every own check passed. The top passed every check (gatesim 20 of 20
with the partition's netlist, DRC, LVS) but slack, which failed four
items:

- output setup in func and bist at slow: -0.155 ns at sample_data[38], 172
  of 833 endpoints short. Hold repair had put a delay cell
  (sg13g2_dlygate4sd1_1 to 4sd3_1, up to 0.77 ns at slow) on 535 of the 770
  sample outputs. Their shift-mode hold now counted from the mean arrival
  (1.179 ns at fast) with a minimum output delay of 0 ns, and a sample
  register launching at 1.06 to 1.10 ns reached the pin about 0.08 ns after
  that without the delay cell, inside the flow's 0.1 ns hold margin. The
  chip clocks the bus's receivers at the clk pin in shift mode too, so the
  sample outputs' shift-mode budget is now [1.0, 3.8] ns from the mean
  arrival (commit 1ecc40a), no looser than 0 ns from the pin, and hold
  repair has nothing to do there.
- setup in func and bist at slow: -0.031 ns from scan_in[12] to u_link3's
  scan_in[0], 1 of 9,980 endpoints. The path crosses the die from the west
  edge through a chain of five sg13g2_inv_4 and buf_2 cells with slews up to
  0.55 ns, 3.06 ns in all on sign-off's extraction; layout H had the same
  kind of path at +0.137 ns. Setup repair now takes the scan inputs in the
  functional modes with 3.8 ns of outside delay instead of 3.0 ns, as the
  scan outputs already were (commit ae7ac86).

The third run (commit ae7ac86, on 2026-12-21 from 03:41 to 05:29 UTC, 6,453 s) is the
release run of release 1.1.

=========================  ===================================================
Step                       Result
=========================  ===================================================
dfr_link flow              GDS; ECO stage a no-op; setup +0.861, hold +0.088 ns
                           (router's extraction)
dfr_link sign-off          SIGNOFF PASS, 29 checks passed, 1,416 s (DRC the
                           longest)
dfr_top flow               GDS; ECO stage a no-op; setup +0.514, hold +0.094 ns
                           (router's extraction)
dfr_top sign-off           SIGNOFF PASS, 30 checks passed, 4,367 s (DRC with the
                           extra rules the longest)
hand-off views             built (both levels, three corners, three modes)
own checks                 all passed, and each bad case failed as it must
=========================  ===================================================

While the release run signed off the partition, a scratch build of the
same commit ran the top's flow, ``signoff run --only
slack,clocks,sdc,electrical`` and the hand-off and own checks ahead of it.
Started with ``make LEVEL=dfr_top gds`` on an empty build folder, it
synthesized the top before the partition's views existed (18,715 cells
against 18,801 with them), because the top's synthesis listed the
partition's slow Liberty as an input only when the file was there. The
next ``make`` synthesized the top again with the views and gave the
release run's layout (the same area, slack and chains), on which the
checks named passed. The top's synthesis now always waits for the
partition's views, whatever target starts it. ``make signoff`` builds the
partition first, so the release run is not affected.

2. Figures
==========

The main figures of the run are given in the next table, with those of
release 1.0 (run record 009) beside them. Release 1.0 counted the port
budgets from the mean clock arrival, and release 1.1 from the clock pin.

========================================  ==================  ==================
Figure                                    Release 1.0 (009)   Release 1.1
========================================  ==================  ==================
Port budgets counted from                 mean arrival        clock pin
Top verdict                               PASS (30)           PASS (30)
Top setup slack, worst mode and corner    +0.653 ns           +0.166 ns (sample
                                                              bus from the pin)
Top hold slack                            +0.109 ns           +0.091 ns
Top clock latency (sign-off, slow)        3.52 ns             2.53 ns
Top static drop (VDD)                     0.838%              0.851%
Top mutants, all and control              28, 19              28, 19
Top synthesis cells                       18,845              18,797
Partition verdict                         PASS (29)           PASS (29)
Partition setup and hold slack            +1.168, +0.069 ns   +0.830, +0.080 ns
Partition clock latency (sign-off, slow)  not in record 009   1.35 ns
Partition static drop (VDD)               0.114%              0.152%
Flat insertion, skew (slow)               3.50, 0.29 ns       2.81, 0.62 ns
Flat sample bus setup from the pin        -1.810 ns           +0.383 ns
Flat input hold from the pin, worst       -2.769 ns (AXI)     +0.477 ns (AXI,
                                                              fast)
Own IR check, top, 1.25 x peak (VDD)      12.9 mV             13.1 mV
Timing model against flat, worst port     46 ps               34 ps
========================================  ==================  ==================

The worst path into a sample register was read with the timer on the top
sign-off run's database and slow extraction, with the functional
constraints: +0.779 ns from u_slice0.u_fifo.read_pointer[0] to
u_slice0.sample_data[72], through the chain of ``sg13g2_buf_1`` cells on
the read pointer that run record 012 describes and a ``sg13g2_nor2b_1`` in
the unpacker that drives 0.091 pF of wire to the register beside its pin
(1.14 ns).

After the release commit the shift-mode minimum output delay of the sample
bus was moved into the existing shift-mode block of
constraints/dfr_top/interface.sdc, in place of a second mode test that
overwrote the functional value. The top's flow, run again on this run's
build, gave the same placed, routed and final DEF, netlist and SPEF
(final.def 72fdad539971), and ``signoff run --only
sdc,constrained,slack,clocks`` read the same constraints in every mode and
corner and passed with the same figures (+0.166 ns setup, +0.091 ns hold).

3. Own checks
=============

Scan shift of all 20 chains (23,702 flip-flops at the top, 4,730 in the
partition), memory BIST through the TAP (done 1111, fail 0000), control
outputs known after reset on the RTL and both netlists, the flat timing
check, IR and current density of both levels, the timing model against
flat timing, the decoder interval, the floorplans of both levels and the
scan segments (141, 207, 174 and 248 sample registers, each closed by an
``sg13g2_dllrq_1``) passed, and each bad case failed as it must. The flat
timing check read the hand-off SPEF of each corner and timed every port
group from the reference of its budget: the worst slack was the sample
bus's setup at the slow corner (+0.383 ns) and the AXI inputs' hold at the
fast corner (+0.477 ns). Sign-off's extraction reads the sample bus's long
output wires about 0.2 ns slower (+0.166 ns). The 532 drivers without
parasitics are the 512 unused A_DOUT pins of the partitions' SRAMs and 20
buffer outputs without a net, each named with its reason in the check's
output (signoff/reports/own-flat-timing.txt).

doc/grid_note.rst, the maps in doc/ir/ and the layout pictures come from
this run's build.

4. Not checked
==============

The kit's density rules and metal fill were not run at block level, as in
release 1.0.

5. Release bars
===============

After the release run, both levels were judged with sign-off's release
bars on its build folder, one after the other at 8 cores, as in run record
011:

    signoff run -j 8 signoff/dfr_link.toml --release --out build/signoff-release/dfr_link
    signoff run -j 8 signoff/dfr_top.toml --release --out build/signoff-release/dfr_top

dfr_link gave SIGNOFF PASS (30 checks, 640 s) and dfr_top SIGNOFF PASS (31
checks, 1,079 s). At the bars the top's mutants count the main bench alone
(27 of 30 and 18 of 20, against bars of 85% and 70%), coverage the main
bench alone (98.0% of lines and 97.2% of branches), and DRC leaves out the
kit's extra rules for designs over 10,000 cells, which the release run
itself ran and passed. The excerpts are in
signoff/reports/dfr_link-release-summary.txt and
dfr_top-release-summary.txt.
