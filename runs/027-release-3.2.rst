==========================================================
027 Release 3.2: each wait timed from its own event frames
==========================================================

1. Time-out counter shared between waits
========================================

Release 3.1 kept one time-out counter for every pending event frame. It
ran in every state while an event frame of a link inside the mask was
pending and was cleared in idle and aligned only after a cycle with none
pending. When a second event followed one that timed out, the early links'
``event_ready`` rose again for their second event frames before the first
ones were dropped at the time-out, so the counter never returned to 0, and
the arming that followed took over the first wait's count. With link 3 late
by 123 cycles and the second EVENT four codewords after the first, the
second wait timed out when link 3 first held, about 14 cycles before links
0 to 2's event frames reached their FIFO heads. An arming could also carry
a count begun by a link that it put outside the mask.

The aligner now keeps, for each link, the number of ``event_ready`` rises
held (up to three) and the ages of its first two pending event frames,
from 0 in the cycle of the rise, held at 511 (commit 4900cdb). A take
passes the second frame's age to the first. An arming loads the counter
with the oldest age of the links that it puts inside the mask, after the
pops of the arming cycle, and the counter counts only while armed. The
plain ``event_ready`` level no longer makes a frame pending, so the cycles
after a take, in which the aligner's view of it is still high, no longer
count. The rule is in interface section 4.6 and plan section 3.2; the
aligner model follows it, with five new unit tests that fail on the old
model (commit 311bf45).

The top has 76 registers more (4,974 in synthesis against 4,898). Its four
scan chains hold 1,226 and 1,227 flip-flops before the spare stage and
1,240 to 1,243 with spares in the kept layout, against the limit of
1,250.

In its first form (commit 4900cdb) the arming loaded the counter from the
ages after the pops of the arming cycle. The path from the pop history
through the take, the age update and the greatest age into the counter
became the top's worst register path: +0.199 ns in sign-off's slack check
and +0.075 ns register to register in the flat timing check, against
+0.738 ns in release 3.1. That layout was signed off (section 3) but not
kept. In armed no event frame of a link inside the mask is taken before
the wait ends, so the greatest first-frame age inside the mask, read from
the age registers, is the wait's age in every armed cycle. The kept form
(commit 6abe067) takes the greater of that age and its own count, which it
needs beyond the ages' limit of 511, in every armed cycle, so the decision
no longer waits for the pops. The counter is the same in every cycle, by
that argument and by the runs: the joined time-out entry, events,
link_disable, link_disable_edges, lock_loss, workload and bist gave the
same edges on the simulator and passed. No formal proof of the two forms'
equality was run.

2. Test
=======

The top testbench's run ``timeout_close_events`` (commit 671385c) powers
on once for each delay of link 3 (115, 117, 119, 121, 123, 125 and 128
cycles, one bit phase) and makes two cases in each: the second EVENT four
and five codewords after the first. Each case aligns on every link, sends
tx_event and an EVENT on links 0 to 2 alone 600 cycles later, an EVENT on
every link four or five codewords after it (130 and 161 cycles), and
samples ``tx_event`` at the edge after ``irq`` is seen. It expects the
second set to leave with its event frames (EVENT_SETS +1), TIMEOUTS +1 over
the case, IRQ_STATUS 0x3, no overflow or alignment loss, and the state
aligned. Edges are counted from the edge that sampled link 0's first EVENT
(p).

The edges of the next table are those that the run printed in sign-off's
bench check of the release run (the top's RTL with the partition's final
netlist). The column for release 3.1's RTL comes from runs of the
simulator on the RTL of both levels before the mend, whose edges differ
from these by a cycle or two.

======  =========  ==========  ==========  ========  ============  ===============  ============
Delay   Codewords  Second      Link 3's    irq       tx_event      Release 3.1's    sample_first
                   EVENT (p+)  EVENT (p+)  (p+)      sampled (p+)  RTL              (p+)
======  =========  ==========  ==========  ========  ============  ===============  ============
115     4          130         243         248       249           second time-out  349
115     5          161         274         249       250           second time-out  379
117     4          130         245         248       249           second time-out  349
117     5          161         276         249       250           second time-out  379
119     4          130         247         248       249           second time-out  349
119     5          161         278         249       250           set leaves       379
121     4          130         249         248       249           second time-out  349
121     5          161         280         249       250           second time-out  379
123     4          130         251         248       249           second time-out  349
123     5          161         282         249       250           set leaves       379
125     4          130         253         248       249           second time-out  349
125     5          161         284         249       250           second time-out  379
128     4          130         256         248       249           second time-out  349
128     5          161         287         252       253           second time-out  382
======  =========  ==========  ==========  ========  ============  ===============  ============

On release 3.1's RTL the failing cases read TIMEOUTS +2, EVENT_SETS +0 and
IRQ_STATUS 0x2, with no overflow; the bench itself stops at its error limit
after nine cases, and the table's column comes from a scratch copy with the
limit raised. With the mend every case passes. A probe module in a scratch
copy, not kept, read the counter at 134 to 137 at the release, 23 to 27
cycles before the time-out. The runs timeout_late_arm, timeout_backlog_skew
and timeout_backlog_repeat pass with the mend. The run joins the design's
entry ``link_skew,timeout_backlog_skew,timeout_late_arm,timeout_close_events``,
which grows from 19,749 to 52,207 cycles.

The bench's edges come about 15 cycles later than those of the fault as it
was first described (irq at p+234, an arming at p+239), because the
aligner sees links 0 to 2's ``event_ready`` at p+82 to p+84 here (read
by the probe). In the four-codeword cases with link 3 late by 115 to 125
cycles the arming therefore comes 0 to 10 cycles after link 3's second
EVENT is at its pins, but always before link 3's event frame reaches its
FIFO head, which the release with that frame shows. Two five-codeword
cases pass on release 3.1's RTL (there the second EVENT came 160 cycles
after the first), so those cases sit at the edge of the fault.

3. Release run
==============

The steps of ``make signoff THREADS=8`` ran one level at a time, because
the partition's source did not change. The partition was built from a
clean checkout of commit 311bf45 with an empty build folder and signed off
from 05:39 to 06:02 UTC; its final DEF equals release 3.1's
(64b5c5e38e0c). The top was first built on that build at commit 81956cd,
with the first form of the mend, and its whole sign-off gave SIGNOFF PASS
(30 checks, setup +0.189, hold +0.097 ns, DRC 3,739 s); the flat timing
check then read +0.075 ns on the aligner's counter (section 1), and that
layout was not kept. At commit 6abe067 the top was built again on the same
build (final DEF 5418be712490) and signed off from 07:42 to 08:26 UTC, and
``make handoff`` and ``make own-checks`` ran on that build.

=============================  ================================================
Step                           Result
=============================  ================================================
dfr_link sign-off              SIGNOFF PASS, 29 checks, at 311bf45; setup
                               +0.735, hold +0.073 ns; mutants 27 of 30 and 19
                               of 20 (survivors 0, 4, 25 and 95); lines 98.8%,
                               branches 98.8%; IR 0.161% VDD
dfr_top sign-off               SIGNOFF PASS, 30 checks, at 6abe067; setup
                               +0.180, hold +0.097 ns; mutants 26 of 30 and 18
                               of 20 (survivors 9, 15, 21, 25, control 109 and
                               111, as in release 3.1); lines 98.9%, branches
                               98.0%; IR 0.864% VDD; DRC (2,690 s) and LVS pass
hand-off views                 built for both levels
own checks                     all passed, each bad case failing as it must
=============================  ================================================

The branches that coverage lists as not taken in the aligner are the
ages' hold at 511 and the counter above the greatest age, which only an
age past 511 reaches; the bench does not reach them.

The following table compares the figures with release 3.1's (run record
026). The flat figures come from the own checks on the hand-off views.

========================================  ===============  ===============
Figure                                    Release 3.1      Release 3.2
========================================  ===============  ===============
Top setup / hold at sign-off              +0.273 / +0.097  +0.180 / +0.097
Flat register-to-register setup, slow     +0.738 ns        +0.565 ns
Flat sample bus setup, slow               +0.258 ns        +0.165 ns
Flat insertion, slow, with derate         3.033 ns         3.051 ns
Flat skew, slow                           0.602 ns         0.598 ns
Top synthesis cells / registers           19,048 / 4,898   19,704 / 4,974
Top scan chains with spares               1,221 to 1,225   1,240 to 1,243
Top spare clusters                        31               30
Scan shift flip-flops                     24,259           24,333
Drop at 1.25 x peak, VDD                  13.30 + 2.48 mV  13.31 + 2.48 mV
Worst current density, top Metal1         91.2%            65.0%
========================================  ===============  ===============

The sample bus output and the top's current density change with the top's
new placement; the sample bus keeps its budget with +0.165 ns, and the
densest Metal1 segment lies on a VDD rail by the north stub, as in release
3.1. Neither cause
was studied further. CI (``.ci/run``) passed from clean clones of 81956cd
and of 6abe067 with an empty HOME, in 18 minutes each.

4. Not run or not kept
======================

The probe module that read the counter, and the scratch copy of the bench
with the error limit raised, are not in the repository. Limits of the
mend, stated in plan section 3.2 and not simulated: a third pending event
frame of one link starts its age at the take that makes it the second, so
its wait ends later than the latency of interface section 4.6; an event
frame for which the partition gave no rise of its own (the list of the
next event codeword completing before the frame's countdown ended) is
timed from when it becomes the first; and ages are held at 511 cycles.
The release bars (``--release``) were not run.
