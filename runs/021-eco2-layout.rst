==========================================
021 ECO 2 on release 2.0's partition
==========================================

1. Runs
=======

``flow/eco2.tcl`` ran on the final partition of release 2.0, rebuilt by
make from the committed flow (its DEF equal to the release run's,
050a5fbebdc3), on 2026-12-21 between 21:27 and 21:44 UTC, at 4 and 8
threads. Each run took under a minute, the detailed route of the touched
nets under a second. Run A's script was a first draft on top of commit
5da79ad, never committed; runs B and C are the committed script of
89a08a4 and a trial of it. Sign-off's checks ran with ``--only`` on the
layouts of runs A and B, before the testbench patch existed.

===  ===================================================  ====================================
Run  Change                                               Result
===  ===================================================  ====================================
A    first script: the decode as NOR2(L0, L1), NAND2(L3,  10 spares; fail flag setup +0.746 ns
     limit), NOR2(L2, that), AND2 and an OR2 into         (from +2.598); 28 nets with changed
     result_fail, each gate at the nearest spare to       pins and no other net moved;
     all the pins it joins                                sign-off partial: every check run
                                                          passed, nets_rerouted 28
B    length bit 3 into an A21OI as the last gate, its     11 spares in clusters 28 and 29;
     output inverted; the limit inverted once; every      fail flag +1.482 ns; 29 nets with
     decode gate at the nearest spare to the decoder      changed pins, 3 neighbours shifted
     pins alone                                           by a track; sign-off partial with
                                                          DRC and LVS: every check run passed,
                                                          nets_rerouted 32
C    run B with every other signal net dont_touch for     the same 3 neighbours shifted, the
     the detailed route                                   same layout otherwise; not kept
===  ===================================================  ====================================

2. Causes and fixes
===================

In run A the limit's NAND2 joined length bit 3 near the decoder and the
limit's flip-flop by the register block, 260 um away, so it went to
cluster 22 between them. Length bit 3 is the latest bit of the result
(6.21 ns at the slow corner), and it then ran through four new gates and
two wires between clusters 22 and 29 (0.037 pF on the NOR2's output):

.. code-block:: text

   2    0.036    0.494    0.514    6.213 ^ u_decoder.u_bm._16041_/X (sg13g2_xor2_1)
   1    0.004    0.135    0.197    6.410 v spare_22_nand2_0/Y (sg13g2_nand2_1)
   1    0.037    0.500    0.452    6.861 ^ spare_22_nor2_0/Y (sg13g2_nor2_1)
   1    0.003    0.052    0.287    7.148 ^ spare_29_and2/X (sg13g2_and2_1)
   1    0.015    0.116    0.169    7.317 ^ spare_29_or2/X (sg13g2_or2_1)
   ...
                                     0.746   slack (MET)

The limit is static, so from run B it pulls no gate: every gate of the
decode takes the nearest free spare to the decoder pins, which puts all
six in cluster 29, and bit 3 enters the last gate, so that it passes two
new gates (A21OI, inverter) on its way to the flag. The fail flag's setup
slack rose from +0.746 to +1.482 ns.

In run B the detailed router shifted three routed neighbours (net6641,
net9277 and ``u_decoder.u_chien.hold_base[1]``) by a track, all within
2 um of a used spare's pins in clusters 28 and 29, to reach those pins.
Run C held every other signal net dont_touch for the route and found the
same three shifts, so dont_touch does not hold wires for the router, and
the trial was not kept. The ceiling on nets rerouted is therefore the 29
nets whose pins change and at most one neighbour at each of the 11 used
spares, 40 (plan, section 17.5). Sign-off counts 32.

3. Run B against release 2.0
============================

The following table gives the ECO stage's own figures and sign-off's
(``--only``, output folder eco2-link-p2 for the partition and eco2-top-p1
for the top) against release 2.0's release run (run record 020).

==========================================  ==================  ==================
Figure                                      Release 2.0         ECO 2, run B
==========================================  ==================  ==================
Cells added, removed, resized, moved        (start)             0, 0, 0, 0
Nets rerouted (sign-off)                    (start)             32, ceiling 40
Spares used                                 none                11 (1 flip-flop,
                                                                9 gates, 1 buffer)
Partition setup slack, sign-off             +0.854 ns           +0.854 ns
Partition hold slack, sign-off              +0.103 ns           +0.103 ns
Fail flag setup, sign-off's extraction      +2.598 ns           +1.482 ns
cfg_rdata[7] setup                          +3.724 ns           +3.500 ns
Loads of the reset leaf net5635             8                   8 (one behind
                                                                spare_28_buf)
Sign-off electrical (fanout 8)              pass                pass
Partition DRC and LVS                       pass                pass
Top setup and hold, sign-off, partition     +0.258, +0.079 ns   +0.258, +0.079 ns
of ECO 2 inside
==========================================  ==================  ==================

The equivalence of the ECO's final netlist with the patched RTL's
synthesis passed (make eco2-equiv, and sign-off's equiv and rtl). The drop
was not run on these partial runs, since power needs the bench's workload.

4. The top's frozen check
=========================

The top's partial run (eco2-top-p1) passed 20 checks and stopped at
frozen: ``frozen.start is the final layout itself``. Release 2.1's top DEF
is byte for byte release 2.0's (0bf66106960f), which is what ECO 2 asks
of the top, and sign-off refuses a start whose content equals the final
layout's. A start at another stage differs in fill and wires, and an
``.odb`` start stops in the check's own reader (``incompatible database
schema revision 0.139 > 0.129``). The check and the four cell figures and
nets rerouted that it measures stand in signoff/pending as tool rows, and
the own check check-eco2-start holds the top's DEF and both rebuilt start
DEFs to release 2.0's release-run hashes, with a bad case of one fill cell
moved by one site.

5. Not checked here
===================

Bench, coverage, mutants, gate-level runs, power and IR of both ECO
configurations, the top's DRC and LVS, and the levels check waited for the
testbench patch and the release run (run record 022).
