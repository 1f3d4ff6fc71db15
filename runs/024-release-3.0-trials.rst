==========================================
024 Release 3.0: mends and layout trials
==========================================

1. Mends and their measurements
===============================

Three faults of release 2.1's RTL were mended on 2026-12-22 (design
specification, section 18). Each mend was run against the existing
benches of both levels (12 runs each, and the SRAM-fault bench) before it
was merged, and each fault has a test in the project's testbench that
failed on the RTL before the mend (section 3).

The event time-out's margins were measured on the mended RTL with a
scratch testbench that reads the codeword buffers' slots and the aligner's
counter through hierarchical names, which the project's bench may not do,
so it is not kept. It swept the event block's position in its codeword (0
to 28), errors (none, or eight a codeword at symbols 238 to 245, the
latest list, on every or every other codeword of the early links), the AM
before or after the event codeword, link 3 late by 0, 80 and 128 cycles,
the customer's case a and case b (a second missed event 200 cycles after a
time-out) and a full set right after a time-out. Only link 3 was delayed,
with no lane skew, one bit phase and seed 1.

=========================================  ==========================  ==========================
Quantity                                   event_ready at the no-       event_ready two edges
                                           backlog transfer edge        earlier (kept)
=========================================  ==========================  ==========================
missed events timed out, no overflow       every case at 160, but      every case at 160
                                           codewords refused 4 to 14
                                           cycles after the decision
                                           at event blocks 0 to 8, 27
                                           and 28 with eight errors
least cycles, decision to first refusal    4                           6
largest counter at release, 128 cycles     152                         154
skew
largest EVENT_TIMEOUT with no overflow     below 160                   160 (161 overflowed three
                                                                       of the worst cases)
=========================================  ==========================  ==========================

Before the mend the same bench gave three overflows and no time-out in
case a, and overflows in case b's second wait. An earlier form that
started the counter when the first event codeword was decoded, with no
countdown, timed out valid sets at 128 cycles of skew when the event lay
in block 27 or 28 of its codeword (3 of 34 sets), because the late link's
event frame then waits for the next codeword's list; it was not kept.

The register crossing's first mend added two 33-bit stages to each slice's
partition answer, 268 registers in all (5,132 at the top), and the top's
four chains would have needed 1,266 flip-flops each against 1,250 with the
spares. The kept form holds the answer in the slice's existing register
and delays only its valid bit, 12 registers in all (4,884 at the top, with
the time-out's relay registers).

The register crossing's mend was preceded by an audit of every register
without reset, in a domain that keeps running, whose data or enable comes
from registers that a reset able to assert alone clears without a clock
edge. The audit read the RTL; it was not simulated register by register.

=============================================  ==========================================
Registers                                      Verdict
=============================================  ==========================================
AXI request toggle, busy, acknowledge seen,    mended: their terms now clear
request write, address and data                synchronously
AXI write address, data, strobe, read address  mended: enables from the synchronously
                                               cleared ready registers
bridge request seen, waiting, acknowledge      mended
toggle, error and read data, chain registers
slice request registers and read data          mended: enables now synchronous
slice partition read data, from the            kept: a mixed capture lies three or more
partition's asynchronously cleared cfg_ack     stages from the bridge, whose finish the
                                               synchronous clear has stopped by then
core registers' read data                      kept: three stages before the bridge
slice reject and cfg_valid, through the        kept: the worst outcome is SLVERR or a
reset-done synchronizer                        dropped request answered SLVERR
reset-done relay into the AXI side             kept: changes only at clk edges
irq relay into the AXI irq register            kept: feeds the port only
slice BIST status into tck during a core       partly covered by the TAP's mend; a done
reset                                          pulse of one or two cycles stays a
                                               weakness
TAP data shift register                        kept: reloaded at Capture-DR before a shift
partition register side during the BIST hold   kept: the hold starts from a clk register
                                               and its clear arcs are timed
=============================================  ==========================================

2. Layout trials
================

Each trial built both levels from the source at 8 threads. The flat figures
come from ``make check-flat-timing`` on the hand-off views.

=====  ==============================================  ==========================================
Trial  Change                                          Result
=====  ==============================================  ==========================================
T1     the mended RTL, flow as release 2.1             flow: partition +0.907/+0.086 ns, top
                                                       +0.529/+0.062 ns; sign-off partials: top
                                                       setup +0.244, hold +0.030 ns, crossings
                                                       11 of 11; partition sdc failed on
                                                       event_ready without a budget (mended);
                                                       flat check FAIL: skew 0.929 ns over 0.8,
                                                       insertion 3.369 ns
T2     partition leaf clusters of at most 60 um        partition tree latency 1.21 to 1.48 ns by
                                                       the tree builder; flat skew 0.727 ns,
                                                       insertion 2.967 ns; flat check FAIL:
                                                       scan_in[15] into link 3, -0.022 ns in
                                                       func and bist at slow
T3     the top's scan inputs repaired at 4.0 ns        flat check PASS, skew 0.734 ns, insertion
       (3.8 before)                                    2.950 ns
=====  ==============================================  ==========================================

3. Causes and fixes
===================

In T1 the partition's clock tree came out two levels deeper than in the
base layout that the same flow built from the source before the mends
(path depth 9 to 12 against 7 to 10). The tree's latest branch ran from the
root, 360 um below the clock pin, to a first branch point 750 um further
south-east, and back north-west to the frame registers beside the clock
pin, through nine levels with no balancing buffers. The top clocks each
partition pin from a fixed point of its trunk, so the 0.2 ns of extra
latency went straight into the flat skew against the early sample branch.
Three tree-builder trials on T1's placement read the tree's latency:
leaf clusters of at most 60 um (1.21 to 1.48 ns, depth 7 to 9), a skew
bound of 0.25 ns (1.31 to 1.58 ns) and a 300 um buffer distance (2.19 to
2.48 ns). The first keeps the leaf nets short (slew at a register 84.5 ps
against 103 ps) and was kept.

With the partition's registers earlier, a scan input's path into link 3
lost 0.24 ns against the top's mean arrival, from which its budget counts.
The chains carry data only on the 40 ns scan clock, but the constraints
time them in the functional modes too, and the top's repair of the scan
inputs was taken 0.2 ns tighter.

4. Partition utilization
========================

The own floorplan check reads the partition's final layout at 54.22% with
its spare cells, over the plan's limit of 54% (design specification,
section 16.2). The base layout from the source before the mends stood at
53.98%; the 60 um leaf clusters add 6,956 um2 of clock buffers (1,549
clock cells against 941), while hold and repair buffers fell by 3,472 um2
and the fiftieth spare cluster adds 296 um2. Two further tree-builder
trials on the same placement, run after the release run had started,
bound the trade:

==========  =========================  ==================  ================
Leaf span   Tree latency (builder)      Clock cells, area   Utilization
==========  =========================  ==================  ================
none (T1)   1.53 to 1.86 ns             943 (CTS stage)     53.90%
60 um       1.21 to 1.48 ns             1,549, 24,890 um2   54.22%
90 um       1.64 to 1.96 ns             1,542, 19,908 um2   53.93%
120 um      1.29 to 1.56 ns             1,255, 20,978 um2   53.98%
==========  =========================  ==================  ================

The tree's depth does not follow the span in order (90 um gave the deep
tree again), and 120 um keeps the latency about 0.08 ns above 60 um,
which would leave the flat skew at about 0.81 ns against its 0.8 ns limit;
neither was laid out at the top. The plan's remedy, fewer spare clusters,
would need 15 of the 50 removed to recover 4,400 um2, and the reach rule
of 250 um would then fail. The release keeps 60 um and the utilization
stays a listed miss of the own check.

5. Not run or not kept
======================

The margin bench of section 1 is not in the repository. The reset-skew and
late-fail benches model the faults by bound modules and run on the RTL
alone, since sign-off runs only the design file's bench at gate level.
