==========================================
023 Release 2.1
==========================================

1. Run
======

``make signoff THREADS=8`` ran on a clean checkout of commit f6e25f5 with
an empty build folder, on 2026-12-21 from 22:34 to 00:05 UTC the next day
(1 hour 31 minutes on 15 cores). It rebuilt release 2.0's partition and
top from the committed flow, synthesized the patched partition, made ECO 2
(``flow/eco2.tcl``), wrote the partition's views and GDS and the top's
merged GDS, proved the ECO's netlist equal to the patched RTL, ran the
whole sign-off runs of ``dfr_link_eco2`` and ``dfr_top_eco2`` with
``--record``, wrote the hand-off views of release 2.1 and ran every own
check on release 2.1. Its exit code was 0.

The rebuilt start DEFs equal release 2.0's release run's (partition
050a5fbebdc3, top 0bf66106960f), and the ECO gave the partition's final
DEF 1d65977ae39b, equal to the one of run B in run record 021.

2. Verdicts
===========

The following lines are the verdicts of the two runs.

.. code-block:: text

   SIGNOFF PASS dfr_link_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  frozen       0 of 1 items passed, 158 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3966 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 7 items passed, 0 s
   SIGNOFF OPEN dfr_top_eco2 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, faults, record

The partition after ECO 2 is signed off. The top with it inside passed
every check but frozen and the five goals that the frozen check measures
(cells added, removed, resized and moved, nets rerouted), which stand in
signoff/pending as tool rows: the check refuses a start whose content
equals the final layout, and ECO 2 leaves the top's own layout unchanged
(run record 021, section 4). The own check ``check-eco2-start`` passed and
its bad case failed as it must, so the top's DEF of release 2.1 is release
2.0's byte for byte. The levels check read the partition's run of the same
build and GDS, and the top's gate-level runs, with the partition as its
ECO 2 netlist, passed the case that sets bit 7 of each link through AXI
and sees an eight-error frame blanked (review DR-26).

3. Figures against release 2.0
==============================

The following table compares the release run's figures with release
2.0's (run record 020).

===========================================  ==================  ==================
Figure                                       Release 2.0         Release 2.1
===========================================  ==================  ==================
Partition cells added, removed, resized,     (start)             0, 0, 0, 0
moved
Partition nets rerouted                      (start)             32 (at most 40)
Spares used                                  none                11 of 980
Partition setup, hold (sign-off)             +0.854, +0.103 ns   +0.854, +0.103 ns
Partition electrical, worst fanout           8 (limit 8)         8 (limit 8)
Partition drop (sign-off)                    0.119%              0.119%
Partition mutants, configured draw           27 and 19           27 and 19
Partition coverage, lines and branches       99.0, 99.1%         99.0, 99.1%
Partition power at the workload              72.7 mW             72.7 mW
Top setup, hold (sign-off)                   +0.258, +0.079 ns   +0.258, +0.079 ns
Top drop (sign-off), VDD and VSS             0.859%, 0.770%      0.859%, 0.770%
Top mutants, configured draw (main bench)    28 and 19 (27, 18)  28 and 19 (27, 18)
Top coverage, lines and branches             98.8, 98.3%         98.8, 98.3%
Flat insertion and skew, slow                3.067, 0.706 ns     3.067, 0.706 ns
Flat port setup, hold (sample_first, lanes)  +0.244, +0.389 ns   +0.244, +0.389 ns
Flat register setup slow, hold fast          +0.757, +0.095 ns   +0.757, +0.095 ns
Timing model against flat timing, worst      42 ps               42 ps
Drop at 1.25 x peak, VDD, both levels        13.2 + 1.8 mV       13.2 + 1.8 mV
Worst current density (top Metal1)           74.8%               74.8%
===========================================  ==================  ==================

The partition's worst setup and hold paths are not on the change, whose
fail flag keeps +1.482 ns (plan, section 17.4), and the top's are release
2.0's paths. The IR workload runs with CORRECTION_LIMIT at 0, so its
figures are those of release 2.0 to within the tap currents' last digit.

4. Own checks
=============

Every own check passed on release 2.1, each bad case failing as it must:
scan shift of all 20 chains (24,167 flip-flops), memory BIST (done 1111,
fail 0000), the four-state check on the patched RTL and the netlists,
flat timing with its three bad cases, IR and current density of both
levels, check-views, the decoder interval on the patched RTL, the
floorplan and scan check with the used spares of ECO 2 and the bad case of
a missing list entry, and ``check-eco2-start``. The IR check wrote the grid
note again; only the tap currents' last digit changed.

5. Not run or open
==================

The release bars (``--release``) are given in section 6. The top's mutants
were run only with the configured draw. Its three survivors have the same
numbers and changes as in release 2.0's draw (run record 019, section 5),
and were read again against the RTL after the run, with scratch copies of
the RTL and bench in which each mutant's register shadows the design's
through all 12 runs of the top's bench (no shadow differed at a port) and
a k-induction proof on a copy of the root search for mutant 110. The
following table gives the reasons. No test was added.

======  ==================================================================
Mutant  Reason
======  ==================================================================
9       Link 2's deskew reads its SRAMs in every cycle after reset, not
        only for issued pairs. Each consumer samples read data only after
        a real read, which overwrites the macro output first, so no port
        changes. The extra reads break the rule of interface section 6.2
        (no read before alignment, no read of a word in the cycle it is
        written), which the RTL's assertions check in RTL simulation, but
        sign-off simulates mutants without assertions. A bench-side check
        of that rule at the SRAM macros' pins would catch it.
21      Slice 2's FIFO ready flag keeps its value through a core reset
        instead of clearing, and reloads at the first edge after it. It
        matters only with ``frame_valid``, which the partition holds low
        during that reset and for thousands of cycles after it, so no
        transfer can differ.
110     Link 0's root select also reloads after the search has ended. The
        hold is invalid from the next edge and the select is loaded again
        at the edge that makes it valid, so the issued positions and values
        are unchanged; the proof on the copy showed this for all inputs
        after reset. Only scan mode, in which the data path is not
        specified, might show it.
======  ==================================================================

The partition's four survivors are in run record 022. Density rules and
metal fill were not run at block level.

6. Release bars
===============

Sign-off's release bars were run on the release run's build after it, one
whole run at a time. ``signoff run signoff/dfr_link_eco2.toml --release``
gave SIGNOFF PASS (31 checks, the record check comparing the figures with
runs/signoff.csv included, 12 minutes). ``signoff run signoff/dfr_top_eco2.toml --release`` gave SIGNOFF FAIL
with 30 checks passed (the main bench alone meeting the mutant bars, the
record check included) and frozen and goals failed, since at the bars a
pending row does not count and the frozen check refuses the top's
unchanged layout as above. At the bars sign-off leaves out the kit's extra
DRC rules for designs over 10,000 cells, which the release run ran and
passed (35 minutes).
