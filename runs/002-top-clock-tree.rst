==========================================
002 Top clock structure
==========================================

1. Design
=========

The core clock enters at the southwest corner. A trunk of sg13g2_buf_16
repeaters (one per 1000 um at most) climbs the west channel and runs east in
the band, 15 um above the partitions' north edge, to the middle of the four
partition pins. A balanced tree (middle to pair, pair to pin, equal runs)
ends in one leaf repeater over each partition pin, and every core clock load
of the band joins the leaf of the partition below it. The tree builder then
fills in below each leaf, balancing the slice registers against the
partition's own tree, which the partition's timing view gives as the pin's
insertion delay. The AXI clock's trunk follows the core trunk, 10 um to the
east, and a line of sg13g2_dlygate4sd3_1 cells at its port is sized so that
its mean arrival matches the core clock's (``flow/dfr_top/clock_tree.tcl``,
``clock_balance.tcl``).

2. Trials
=========

The trials ran on the placed top (estimates, slow corner). The first leaf
trees left the four sample-register clock gates' nets (192 loads each)
without a tree, since the tree builder only builds listed nets: slew reached
10 ns and the core registers spread over 2.03 ns. With the gated nets listed
in the same call they got trees but were not balanced against the rest
(spread 2.14 ns, the sample registers 1 ns late). Building the gated trees
first and the leaf trees second lets the leaf trees see the time behind each
gate, and the spread fell to 0.74 ns, derates included.

The repeater step did not move the trunk delay on placement estimates
(port to partition pin 3.30, 3.23 and 3.31 ns at steps of 700, 1000 and
1400 um), so 1000 um was kept for the fewer cells. On extracted wires the
same trunk takes 2.0 ns, because the trunk nets route on Metal4 to TopMetal1.

The AXI delay line sized on placement estimates took 5 cells and left the
AXI registers 0.73 ns after the core registers once routed. It is now sized
again after the first global route, which agreed with extraction within
0.1 ns; one cell came out.

3. Result
=========

The following figures are from the routed top of commit 1a77cf0 (AXI line
of 5 cells), the flow's extraction and the quick sign-off run
``build/signoff/dfr_top-quick`` on the same layout, slow corner.

================================================  ========  ========  =======
Quantity                                          Measured  Budget    Limit
================================================  ========  ========  =======
clk port to partition clock pin (all four)        2.00 ns   2.4 ns
Top registers, latest arrival                     3.58 ns   3.8 ns    5.1 ns
Mean arrival, top registers (sign-off)            3.55 ns
Mean arrival, AXI registers (sign-off)            4.13 ns
Skew, sign-off figure (clock_skew_ns)             0.73 ns   0.5 ns    0.8 ns
Clock pin slew, typical corner                    60 ps               150 ps
================================================  ========  ========  =======

The skew figure includes the 5% derates on both sides of a 3.5 ns tree; the
plan's budget counts spread without derate. The partitions' pins are 1.8 ns
before the top registers, which is the partitions' own tree.

After the AXI line was sized again on global routes (commit 77b94fa, 4
cells) the whole sign-off run gave a clock latency of 3.55 ns and a clock
skew of 0.23 ns (run 004).

4. Not checked
==============

Flat timing across both levels was not run here; the top's checks count
only its own registers and time the partitions by their Liberty views. The
sample registers are clocked with the rest of the band, 3.0 to 3.4 ns after
the port, which leaves the sample bus's output budget counted from the
port edge open (listed in signoff/pending).
