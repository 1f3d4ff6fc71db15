============================================
012 Port budgets from the clock pin: layouts
============================================

1. Runs
=======

From release 1.1 every port budget of the top counts from the edge at its
clock pin (specification, section 8.1). The layouts of the following list
led to the present clock structure. Each ran the top from floorplan to the
end of the flow at 8 threads in a scratch build, most with the partition
hardened again with lane hold delay (384 delay cells, six a lane bit). Where named, ``signoff run --only`` judged the result. Arrivals are
from the router's extraction without derate, slack from sign-off unless
marked as the flow's own.

- Layout A (commit 5fc466e, released partition): inverter trunk, sample
  branch, no lane delay in the partition.
- Layout B (5e20216): the partition with its lane delay, tx_event and AXI
  hold delay at the top, trunk nets priced as clock nets before routing.
- Layout C (7c42486, 134aa63): sample groups levelled to the latest
  group.
- Layout D (ce35eeb): the scan segment in port order, placement told the
  sample bus's expected insertion.
- Layout E (29b0d3d): each sample gate moved to the middle of its
  registers.
- Layout F (d17af55): each partition pin on its own inverter.
- Layout G (9e67a78): each link's band tree levelled midway between the
  sample branch and the partitions.
- Layout H (733e769): setup repair of the scan outputs 0.8 ns tighter.

2. Results
==========

The following table gives the figures of each layout at the slow corner.

==========  ===============  =============  =============  ==============================
Layout      Sample regs      Latest reg     Skew           Sign-off setup / hold
==========  ===============  =============  =============  ==============================
A           not routed       not routed                    global route overflow
B           2.06..2.41 ns    3.04 ns        0.98 ns        -0.146 / +0.092 ns
C           later            later                         flow: -0.156 ns, 140 misses
D           2.15..2.50 ns    3.01 ns        0.86 ns        -0.254 ns
E           1.93..2.07 ns    3.04 ns        1.11 ns        +0.228 / +0.100 ns
F           1.95..2.05 ns    2.64 ns        not measured   not run
G           1.95..2.10 ns    2.65 ns        0.71 ns        -0.451 ns (scan_out[13])
H           1.95..2.09 ns    2.65 ns        0.70 ns        +0.137 / +0.085 ns
==========  ===============  =============  =============  ==============================

The latest register of layouts F to H is a partition register, its pin at
1.18 to 1.21 ns plus the 1.44 ns of the partition's latest register inside
(specification, section 8). In layout F the band's
registers came earlier than the sample branch (mean 1.84 ns), and its skew
was not measured. In layouts G and H the earliest register is a sample
register, and the skew is the latest less the earliest. The flat timing
check of the release run measures it across both levels' netlists.

3. Causes and fixes
===================

Layout A: placement estimates priced the trunk's inverter stages on the
signal layers' wire values (0.25 to 0.39 ns a stage against 0.10 to 0.17 ns
routed), so the lanes looked 1 ns short of hold, and hold repair put 1,246
buffers into the lane buffer row, which overflowed in global routing (404
nets across the row). The trunk nets are now marked as clock nets, which
prices them on Metal4.

Layout B: the sample bus missed by 0.146 ns at sample_data[105]. Its
register drove 112 fF: the port buffer and a scan wire of 574 um to the
next register of its chain, which gave a clock-to-output of 0.63 ns and
0.28 ns in the port buffer. The scan segment now runs in port order, and
placement times the sample bus with the tree's expected insertion of
2.4 ns, so each register sits by its port (layout D: the slices' registers
within 0.03 ns of each other).

Layout C: levelling every sample group to the latest one clocked the whole
bus later, against its setup, and was taken out again.

Layout D: slice 0's gate stood 1.7 mm from its registers, where placement
had put it by its enable logic, and the tree behind it took 1.09 ns
against 0.69 to 0.77 ns for the other slices. Moving each gate to the
middle of its registers (layout E) put the bus at +0.228 ns in sign-off,
with every other timing check passing, but the band's registers were
balanced by the tree builder to the partition's insertion, up to 3.04 ns,
which left 1.11 ns of skew against the sample branch.

Layouts F and G: with each partition pin on its own inverter the
partitions' registers came at 2.35 to 2.65 ns, and the band's registers,
now on their own trees, at 1.8 ns. Buffers at the root of each link's band
tree brought them to about 2.3 ns, and the skew to 0.71 ns. The lower mean
arrival then showed the scan outputs of the partitions' chains, which are
timed in the functional modes against the mean with 1.0 ns outside: 
scan_out[13] crosses the die from u_link3 on four sg13g2_buf_2 stages of
about 1 ns each, and sign-off read the path 0.6 ns slower than the router.

Layout H: setup repair takes the scan outputs in the functional modes with
1.8 ns outside (sample outputs with 4.25 ns, as from layout B), and the
mode's own constraints stand for every other step. Sign-off's slack check
passed in every mode and corner (+0.137 ns setup at scan_in[10] into
u_link2, +0.217 ns on the sample bus, +0.085 ns hold), as did clocks, sdc
and electrical. The partition passed slack (+0.830 / +0.080 ns), clocks,
sdc, electrical, constrained, exceptions, structure and crossings.

The paths into the sample registers lose the branch's offset on setup
(launch at 2.39 ns, capture at 1.99 ns on the router's extraction). The
worst of them, read on layout H, has +0.931 ns: slice 0's frame FIFO read
pointer selects the entry for all 192 sample bits, and repair drives that
fan-out through a string of eleven sg13g2_buf_1 stages (3.3 ns). A balanced
buffer tree would take about 1 ns less. It was left as it is, because the
path meets its setup with that margin.

4. Partition tree trials
========================

Two settings of the partition's tree builder were tried at the clock tree
stage, on placement estimates, to shorten the partition's insertion for
the skew budget. With inverters allowed in the tree, the mean arrival fell
from 1.44 ns to 1.41 ns. With sink clusters up to 200 um across and
buffers up to 400 um apart it rose to 1.91 ns. Neither was kept, and the
partition's tree is as released. Its eight buffer levels (binary branching
above the leaf clusters) are what a clock structure of the partition's own
would shorten.

5. Not checked here
===================

These layouts were judged by the sign-off checks named above only. The
release run judges the whole sign-off and the own checks.
