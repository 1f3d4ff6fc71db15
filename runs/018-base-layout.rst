=========================================
018 Release 2.0 base layout with spares
=========================================

1. Runs
=======

Both levels were laid out from the folded source on 2026-12-21 between
15:45 and 17:50 UTC, at 8 threads, each flow in two to six minutes. Each
layout was judged by sign-off's ``slack`` and ``clocks`` checks (``--only``)
and, for the top, by the own flat timing check on the hand-off views. The
partition's trials are P1 to P9, the top's T1 to T4, each top built on the
partition trial named.

===  ==========================================================  ==========================================
Run  Change                                                      Result
===  ==========================================================  ==========================================
P1   spare clusters at tile centres (47), loop zone from the     setup +0.273 ns, hold +0.044 ns
     5th to 95th percentile; no trace through inverter pairs     (decoder and Chien paths slowed)
P2   cluster at the sparsest clear point of its tile within      setup +0.666 ns, hold +0.045 ns (BIST
     230 um of the tile's corners; loop zone the central half    address into an SRAM)
P3   hold repaired to 0.15 ns in the partition                   setup +0.751 ns, hold +0.103 ns,
                                                                 utilization 53.82%; tree latency
                                                                 1.39 to 1.68 ns (below)
T2   top on P3                                                   setup +0.259, hold +0.072 ns; flat
                                                                 skew 0.794 ns against the limit 0.8
P4   spare flip-flops off the clock during the tree, then on     leaves with room up to 988 um away;
     the nearest leaf with room                                  not judged
P5   each spare pair on a leaf buffer of its own                 setup +0.703, hold +0.116 ns; latency
                                                                 1.19 to 1.47 ns
T3   top on P5                                                   setup +0.195, hold +0.095 ns; flat
                                                                 insertion 2.844, skew 0.631 ns
P6   clusters held in their two rows while the design is         stopped: two clusters in the strip
     legalized round them                                        sides' partial blockage (DPL-0033)
P7   placement blockages are keep-out zones of the clusters      60 logic cells out of reach (270 um)
P8   a tile without a clear point in reach is halved             every check of the floorplan item
                                                                 passes; setup +0.773, hold +0.032 ns
T4   top on P8; centroid clusters next to a tile's cluster       setup +0.234, hold +0.072 ns; flat
     left out (two had overlapped)                               insertion 2.850, skew 0.632 ns
P9   hold repair back to 0.1 ns, the SRAMs' clock pins 0.1 ns    setup +0.858, hold +0.077 ns,
     more hold uncertainty in the flow's repair                  utilization 53.79%
T5   top on P9                                                   setup +0.297, hold +0.099 ns; flat
                                                                 insertion 2.869, skew 0.644 ns
P10  clusters stay firm in every later stage (the clock tree's   floorplan items pass on the spare,
     legalization had spread them over three to five rows)       clock-tree and final layouts; setup
                                                                 +0.854, hold +0.103 ns
T6   top on P10                                                  setup +0.258, hold +0.079 ns
P11  the spare leaf buffers' nets renamed                        see below
===  ==========================================================  ==========================================

The first release run, on commit 885238d (P10 and T6), stopped in the
partition's sign-off: its netlist reader refused ``clkbuf_spare_0``, a cell
with the name of a net, and parasitics found the 49 nets of those names
without parasitics. The trials before it had run only sign-off's slack and
clocks checks. From P11 the nets are ``clknet_spare_<cluster>``. On P11 and
the top built on it, sign-off's rtl, structure, equiv, crossings,
parasitics, power, ir, gatesim and slack checks passed on both levels
(``--only``), with the same slack as P10 and T6.

2. Causes and fixes
===================

In P1 the clusters stood at the tiles' centres, in the densest logic, and
legalization moved the Chien and Berlekamp-Massey cells round them. The
worst path ran through an a22oi_1 that drove 94 fF with a 1.2 ns slew. From
P2 the stage takes the clear point of the tile with the least cell area
round it, as long as every corner of the tile stays within 230 um, and
setup went back to +0.67 ns.

With the spare flip-flops as sinks (P3), the partition's tree was one level
deeper for every register: latency 1.39 to 1.68 ns, where the same flow
gave 1.13 to 1.43 ns without spares, and 1.19 to 1.47 ns with the spare
gates alone (an experiment with the spare flip-flops off the clock). Two
flip-flops alone at a cluster centre, often in a sparse spot, are sinks
far from all others. The top balances its band to the partition's mean of
1.36 ns, so the flat skew grew to 0.794 ns. Joining the nearest leaf with
room after the tree (P4) found leaves up to 988 um away, because the
builder fills leaves to 8. From P5 each pair takes a leaf buffer of its own,
a copy of the nearest leaf's buffer on that leaf's parent net, and the
flat skew went back to 0.63 ns.

Clusters spread over up to nine rows when legalized with the design. From
P6 they are held in their two rows while the rest is legalized round them.
Two clusters then stood in the partial blockages beside the strips, which
the legalizer does not accept for a held cell, so from P7 every placement
blockage is a keep-out zone. That left the deskew band's middle tile with
no clear point in reach, since the strip sides of both deskew strips cover
its middle, and from P8 such a tile is halved.

Hold into the SRAMs moved from trial to trial between +0.03 and +0.12 ns at
sign-off while the flow read about 0.1 ns more. Sign-off's extraction takes
the technology LEF's cut resistances (run record 014), which delay the
SRAMs' clock pins more than the flow's own. P3 repaired every hold path to
0.15 ns, at 4,400 um2 of delay cells. P9 goes back to 0.1 ns and gives the
SRAMs' clock pins alone 0.1 ns more hold uncertainty in the flow's repair.

3. Result
=========
