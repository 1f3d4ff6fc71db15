=====================================================
026 Release 3.1: mends, layout trials and release run
=====================================================

1. Event time-out after a late tx_event
=======================================

Release 3.0 started the time-out counter in the first armed cycle in which
a link inside the mask held or showed ``event_ready``. The codeword buffer
behind an event frame fills from ``event_ready`` whether or not the aligner
is armed, so an arming after the early links' ``event_ready``, which
section 4.6 allows while their event frames still wait behind the skew
backlog, started the counter late by that time. The counter now runs in
every state while an event frame of a link inside the mask is pending,
from the aligner's view of ``event_ready`` until an event frame of the link
is taken from its FIFO head (commit 5978d9d). The frame FIFO gives the
event flags of all four entries for it.

The top testbench's run ``timeout_late_arm`` delays link 3 by 128 cycles,
aligns the links, waits 600 cycles in aligned, lets links 0 to 2 send an
EVENT without link 3 and samples ``tx_event`` 90, 115, 135, 160 and 185
edges after the edge that sampled link 0's EVENT at its pins (edge p). The
edges below come from scratch runs with a probe module that the bench does
not contain.

=========  ==============  ==============  ==================  ==========================
tx_event   event_ready     first holding   time-out, mended    release 3.0's RTL
           seen (p+)       cycle (p+)      RTL (p+)
=========  ==============  ==============  ==================  ==========================
90         81              188             244                 time-out at 255, passes
115        82              194             245                 overflow 277, IRQ 0xA
135        77 to 81        191 to 193      240                 overflow 272, IRQ 0xC
160        79 to 81        198 to 199      242                 overflow 276, IRQ 0xC
185        78 to 81        201 to 204      244                 overflow 274, IRQ 0xC
=========  ==============  ==============  ==================  ==========================

With the mend every wait times out at the first ``event_ready`` plus 3 plus
EVENT_TIMEOUT, whatever the arming, 27 or more cycles before the overflows
that release 3.0's RTL gave for the same armings.

A second case of the same cause came out of these runs. ``event_ready``
covers one event frame at a time: when the list of a second event codeword
of a link completes while its first event frame waits, the partition holds
``event_ready`` at 0 for about 17 cycles until the second frame's countdown
ends. In aligned the first mend then saw nothing pending and cleared the
counter, and with two EVENTs two codewords apart and the arming at p+185
the early links overflowed at p+292 (OVERFLOWS 1, IRQ_STATUS 0xC, TIMEOUTS
0). The aligner now holds each rise of a link's ``event_ready`` until it
takes an event frame of that link from the FIFO head, or the link faults
(commit b9644ed). ``timeout_late_arm`` runs this case first: it failed on
the RTL before commit b9644ed (counter 29 at the arming) and passes after
it (counter 106 at the arming, time-out at p+244, no overflow). Scratch
runs of the case with the arming at 150 to 200 cycles and the second EVENT
0 to 40 cycles into its codeword all timed out once.

The whole run takes 10,449 cycles and joins the design's entry
``link_skew,timeout_backlog_skew,timeout_late_arm`` (19,749 cycles). The
aligner model follows the same rule, with unit tests for an arming after
``event_ready`` and for ``event_ready`` falling while the frame waits, each
of which failed on the model before.

2. Register chain after a short rst_n pulse
===========================================

The register chain and both halves of the crossing were cleared
synchronously from each reset pin, sampled at clock edges, while the
partitions and core registers are reset by the reset synchronizers
without a clock edge. An ``rst_n`` pulse between two ``clk`` edges reset a
partition with a request in it and left ``chain_busy`` set, so every later
core access hung; in SCAN_MODE the same pulse hung the chain past an AXI
reset. The clears and the bridge's reset samplers now take the reset
synchronizers' own outputs, before the test-mode bypass, which the pin
clears at once and which rise two edges after it (commit ee17b6d). The
sign-off configuration's two synchroniser entries from the reset pins into
the clear synchronizers matched nothing afterwards, and were removed
(commit c700897).

The top testbench's run ``reset_pulse`` pulses ``rst_n`` low for 3 ns, 1 ns
after each ``clk`` edge from the accept edge a to a+20, during reads of
LINK_CONFIG of each link and of EVENT_TIMEOUT, waits for RESET_STATUS
0x1F and reads the register again; then the issue's read of 0x144 with the
pulse after a+5; the same sweeps in SCAN_MODE followed by an AXI reset and
a core write; and ``s_axi_aresetn`` pulses between two ``axi_clk`` edges
with an access open. Every access has a time-out of 200 cycles.

=========================  ====  ================================================
Access                     N     Response for a pulse after edge a+0 to a+20
=========================  ====  ================================================
EVENT_TIMEOUT (core)       7     SLVERR to a+6, OKAY with the old value from a+7
LINK_CONFIG, link 0        8     SLVERR to a+7, OKAY from a+8
LINK_CONFIG, link 1        10    SLVERR to a+9, OKAY from a+10
LINK_CONFIG, link 2        13    SLVERR to a+12, OKAY from a+13
LINK_CONFIG, link 3        15    SLVERR to a+14, OKAY from a+15
=========================  ====  ================================================

The boundaries are those of interface section 5.2, and at the edge a+N-1,
where either answer is allowed, every answer was SLVERR. The next access
read the reset value each time, and the SCAN_MODE sweeps gave the same
table. On release 3.0's RTL the run hangs: in the sweeps at a+4 to a+6
(link 0) up to a+7 to a+9 (link 3), in the issue's case, after the AXI
reset in SCAN_MODE, and after every AXI pulse.

The AXI pulses found a second case on the mended RTL. The channel outputs
were forced by the AXI reset synchronizer's output, which rises at the
second edge after the pin, while the channel registers are cleared at the
third or fourth: ready was high at the second edge, a held response's
valid came back, and a read taken at the third edge was dropped by the
clear and never answered, in 48 of 48 pulses. The ports are now gated by
a two-register chain cleared by the reset and fed by the synchronizer's
own output, which releases them at the fourth edge after the pin rises
(commit 9f8fe97); the ready signals rise at the fifth edge, the access of
the first cycle after the pin is accepted at the sixth, and the
``axi_reset`` run checks both. ``reset_pulse`` takes 22,025 cycles and
joins ``core_reset`` (24,601 cycles together).

3. Partition utilization
========================

Release 3.0's partition stood at 54.22% with its spare cells, over the
plan's 54%. The 60 um bound on its leaf clusters, taken to bring the flat
skew under 0.8 ns, had added 6,956 um2 of clock buffers (run record 024,
section 4). Reading the flat skew of release 3.0 again showed where it
came from: its earliest pin was a spare flip-flop (u_link2/spare_33_ff_0),
and on the partition's extracted layout, func at the slow corner, the
spare flip-flops were the only early sinks.

==============================  ===========  ===========  ===========
Clock arrival at the            Earliest     1st          Latest
partition's registers, ns                    percentile
==============================  ===========  ===========  ===========
Release 3.0                     0.765        1.334        1.492
Leaf fix, no bound (released)   1.290        1.320        1.495
==============================  ===========  ===========  ===========

Each spare flip-flop pair takes a copy of the nearest clock leaf, on that
leaf's parent net. The nearest leaf could be one that drives clock gates,
which the tree builder balances earlier by the gate's delay, and its copy
clocked the spare flip-flops up to 0.6 ns before every register. The flow
now copies only leaves whose loads are all registers (commit d027702), and
the 60 um bound, which only treated the symptom, is dropped.

The layout's other cells were read by kind on release 3.0's final
partition: 4,738 registers (301,092 um2), 27,939 logic cells (292,587 um2),
5,524 buffers and inverters of the placement's repair (38,130 um2), the
clock tree (24,890 um2), 555 hold cells (7,005 um2) and the spare cells
(14,787 um2). The repair buffers serve the fanout limit of 8, which
sign-off holds on IHP, and 794 tie cells drive the SRAMs' unused port pins,
one or two pins each. Neither was changed. Synthesis at its highest effort
gives a netlist 1.4% smaller, which carries through the layout.

The trials ran each variant through the whole partition flow on scratch
copies, four threads each.

=====  ===========================  ================  ============  ===========  ===============
Trial  Synthesis, clock tree        Synthesis area,   Final cells   Utilization  Clock arrivals
                                    SRAMs in (um2)    and SRAMs                  (ns)
=====  ===========================  ================  ============  ===========  ===============
3.0    default, 60 um, old leaves   923,480           1,070,850     54.22%       0.765 to 1.492
U1     high effort, 60 um           913,448           1,061,992     53.77%       1.35 to 1.61 *
U2     max effort, 60 um            910,135           1,061,742     53.76%       1.10 to 1.44 *
U3     U2 with the leaf fix         910,135           1,061,244     53.74%       1.238 to 1.428
U4     U3 without the 60 um bound   910,135           1,056,364     53.49%       1.290 to 1.495
=====  ===========================  ================  ============  ===========  ===============

The arrivals are those of every register and spare flip-flop on the final
layout, func at the slow corner, except where marked with an asterisk,
which gives the tree builder's own range at the clock-tree stage. In U1 and
U2 the spare flip-flops still took early copies.

U4 was taken. Its tree has six to eight levels, its latest register is as
late as release 3.0's, and the own floorplan check reads 53.49% on the
final layout and 53.28% after the clock tree.

4. Release run
==============

``make signoff THREADS=8`` started on a clean checkout of commit 3ddcee4
with an empty build folder on 2026-12-23 at 00:28 UTC. Both levels were
built from the source, and the partition's whole sign-off gave SIGNOFF
PASS. The final DEFs equal those of the trial layouts in the working build
(64b5c5e38e0c and 542a6d1495ab).

The top's whole sign-off then spent over an hour compiling the top
testbench to C++ for its first bench build, where release 3.0's bench took
six minutes. The bench had become one coroutine of 371,387 lines, with the
new runs' bounded accesses built on fork, join_any and disable fork, and
every bench, coverage and mutant build of that sign-off would have paid the
same. The run was stopped; the checks that had finished (lock, size,
structure, placement, antenna, grid, parasitics, corners, crossings,
electrical, equiv, slack, macros, rtl, clocks, constrained, exceptions,
design, sdc and routing) had passed. Commit 951d719 puts each run of the
top bench into a process of its own and gives the AXI driver its own
access limit in place of disable fork: the compile takes 2 minutes 43
seconds, and the twelve design runs pass on the simulator. The layouts do
not depend on the testbench, so the build stayed; ``make LEVEL=dfr_top
gds`` found nothing to redo at commit 3dd3e67.

On that build at commit 3dd3e67 the top's whole sign-off ran with
``--record`` from 03:12 UTC, ``make handoff`` wrote the views and the own
checks ran, all but the IR check before the top's sign-off had finished and
the IR check after it. A first call of the IR check before the top's run
had written its report stopped with a missing input, as it must.

=============================  ================================================
Step                           Result
=============================  ================================================
dfr_link sign-off              SIGNOFF PASS, 29 checks; setup +0.735, hold
                               +0.073 ns; mutants 27 of 30 and 19 of 20
                               (survivors 0, 4, 25 and 95, as in release 3.0);
                               lines 98.8%, branches 98.8%; IR 0.161% VDD
dfr_top sign-off               SIGNOFF PASS, 30 checks, at 3dd3e67; setup
                               +0.273, hold +0.097 ns; mutants 26 of 30 and
                               18 of 20 (survivors 9, 15, 21, 25, control 109
                               and 111); lines 98.9%, branches 98.4%; IR
                               0.864% VDD; DRC (3,326 s) and LVS pass
hand-off views                 built for both levels
own checks                     all passed, each bad case failing as it must;
                               the IR check ran after the top's sign-off
=============================  ================================================

The following table compares the release run's figures with release 3.0's
(run record 025). The flat figures come from the own checks on the
hand-off views.

========================================  ===============  ===============
Figure                                    Release 3.0      Release 3.1
========================================  ===============  ===============
Partition setup / hold at sign-off        +0.856 / +0.077  +0.735 / +0.073
Top setup / hold at sign-off              +0.326 / +0.099  +0.273 / +0.097
Flat insertion, slow, with derate         2.950 ns         3.033 ns
Flat skew, slow                           0.734 ns         0.602 ns
Flat sample bus setup, slow               +0.258 ns        +0.258 ns
Partition utilization with spares         54.22%           53.49%
Partition synthesis cells                 34,933           32,932
Top registers (synthesis)                 4,884            4,898
Scan shift flip-flops                     24,229           24,259
Drop at 1.25 x peak, VDD                  15.0 mV          13.30 + 2.48 = 15.8 mV (VDD)
Worst current density, top Metal1         90.3%            91.2%
Timing model against flat timing          31 ps            33 ps
========================================  ===============  ===============

5. Not run or not kept
======================

The probe modules that read the aligner's counter and the codeword buffers
for the edges of section 1, and the scratch cases of the double event at
other armings, are not in the repository. The top testbench cannot see
that the partition's ``event_ready`` actually falls in the double-event
case, so a later partition change could make that case pass without
testing it. Weaknesses read from the model and not simulated on the RTL:
an arming can carry a count started by a link that the arming puts outside
the mask, and a train of EVENTs closer than the backlog can end a wait
early, because the count runs from the train's first event frame. A rise
of ``event_ready`` in the same cycle as an event frame of that link is
taken is held only by the level that follows it. In SCAN_MODE the AXI
pulses were not run. The release bars (``--release``) were not run.
