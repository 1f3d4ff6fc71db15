.. ============================================================================
.. plan.rst
.. Dedza-DFR specification: structure, floorplan, clocks, budgets
.. ============================================================================

==========================================
Dedza-DFR deframer: design specification
==========================================

1. Design
=========

Dedza-DFR receives the four two-lane cable links of a 64-element ultrasound
probe, recovers the 64b/66b blocks of each lane, removes lane skew, corrects
each Reed-Solomon codeword and delivers the 64 receive channels as one
768-bit word with a strobe. It is one block of the receive beamformer chip,
built in IHP SG13G2 at 133.3 MHz (7.5 ns at the slow corner, 1.08 V,
125 C).

The block is built at two levels. The partition ``dfr_link`` decodes one link
and is hardened once and placed four times. The top ``dfr_top`` holds the four
partitions, the transmit-event aligner, the output register, the AXI4-Lite
registers and the test access port. Everything seen at the ports and
registers, including the link format, is specified in the interface
document (interface.rst). This document gives the structure, the floorplan,
the clocks and the budgets that the implementation is held to.

The following table lists the main figures.

============================  ==========================================
Quantity                      Value
============================  ==========================================
Core clock                    133.3 MHz (7.5 ns), slow corner with OCV
AXI4-Lite clock               66.7 MHz, core divided by two, synchronous
Test clocks                   TAP 25 MHz, scan shift 25 MHz
Links, lanes                  4 links of 2 lanes, 32 bits a lane a cycle
Code                          RS(248,232) over GF(2^8), t = 8
Output                        64 channels of 12 bits, one 768-bit word
Sample set rate               one per 3.312 cycles at line rate
SRAMs                         16 two-port 256 x 32, four a partition
Planned cells                 about 17,000 a partition, 15,000 top
============================  ==========================================

2. Data flow and throughput
===========================

2.1 Line rate
-------------

Each lane carries 32 bits a cycle. A lane sends 744 data blocks and one
alignment marker (AM) in every marker period, so a period takes
745 x 66 / 32 = 1,536.56 cycles. A link therefore carries 1,488 data blocks,
48 codewords and 464 frames a period. The rates that follow from this are
given in the next table.

================================  ===========================
Quantity                          Rate at line rate
================================  ===========================
Blocks a lane                     0.4848 a cycle
Data blocks a link                0.9684 a cycle
Codewords a link                  one per 32.01 cycles
Frames a link                     one per 3.312 cycles
Sample sets                       one per 3.312 cycles
================================  ===========================

The requirement is one sample set per 3.7 cycles on average (36 MS/s) with
10% spare, which is one set per 3.33 cycles. Line rate gives 3.312, so
every unit after the lane units must keep up with the line without gaps of
its own. Each unit accepts at most one block a cycle with a valid flag, so
gaps from the gearbox and markers pass through.

2.2 Partition units
-------------------

The partition contains the units of the following table, in data-flow order.

=====================  ==============================================  ==============================
Unit                   Function                                        Rate
=====================  ==============================================  ==============================
Lane unit (x2)         gearbox 32 to 66 bits, block lock with slip,    0.485 blocks a cycle a lane
                       descrambler, control block decode
Deskew                 one SRAM a lane, AM pairing by marker count,    up to one 64-bit block a cycle
                       lane merge
Syndrome               16 syndromes, 8 symbols a cycle, double         31 cycles a codeword
                       buffered
Berlekamp-Massey       reformulated inversionless, one iteration a     16 cycles a codeword
                       cycle
Chien and Forney       P positions a cycle, error values               248 / P cycles a codeword
Codeword buffer        two SRAMs, 8 codeword slots with error lists,   one block a cycle
                       corrector, frame assembly
Link registers         configuration and status counters               on the register bus
Memory BIST            March C- on the four SRAMs                      at speed
=====================  ==============================================  ==============================

The decoder accepts one codeword every 31 cycles, against one every 32.01
cycles from the line. The corrector reads one block a cycle, so a backlog
of frames drains at one frame per 3 cycles, faster than the line fills it.

2.3 Top units
-------------

The top contains the units of the following table.

=======================  ==================================================
Unit                     Function
=======================  ==================================================
Frame FIFO (x4)          four frames a link, covering the ready round trip
Unpacker (x4)            frame to sixteen 12-bit channels
Transmit-event aligner   releases the four links' event frames together
Output register          768 data bits, strobe and first-set flag
AXI4-Lite registers      configuration, status, counters, interrupt
TAP, scan and BIST       IEEE 1149.1 TAP, scan mode, memory BIST control
Clock and reset          reset synchronizers, AXI crossing, wrappers
=======================  ==================================================

3. Sizes and margins
====================

3.1 Deskew
----------

Each deskew SRAM holds 128 blocks (256 words of 32 bits, two words a block).
The lanes of a link may be skewed by up to 64 blocks either way. The early
lane stores its blocks until the late lane's matching marker arrives, and
both lanes are then read at 0.5 blocks a cycle against 0.485 arriving, so
the store drains to the pipeline depth. A stored AM whose partner has not
arrived within the AM age limit (96 blocks by default) is dropped. The
limit lies above the 64-block skew and below the 128-block store, so a
pairing never needs a block that has been overwritten.

3.2 Codeword buffer and link skew
---------------------------------

The codeword buffer has 8 slots of 31 blocks. At any time one slot is being
written and up to two wait for their error lists (Berlekamp-Massey and the
search take about 40 cycles after the last block). The remaining five slots
hold decoded codewords while a link waits for the others. At 32 cycles a
codeword this is 160 cycles of hold room, to which the top's four-frame
FIFO adds 13 cycles. The tolerated link-to-link skew is set at 128 cycles,
and the default event time-out at 128 cycles, both inside that room. A
skew beyond it overflows the buffer, which is counted and ends the aligned
state.

3.3 Error lists
---------------

Every slot keeps its own list of up to eight errors (position and value),
its uncorrectable flag, its event and pad positions and its first-after-AM
flag. With a link-to-link skew of 128 cycles, four decoded codewords can
wait in the early link's buffer, so a list shared between codewords would
be overwritten before use.

4. Decode latency
=================

The decode latency runs from the clock edge at which the last word of a
codeword's last parity block is on the lane pins to the clock edge at
which the first frame holding a payload block of that codeword leaves the
partition. The limit is 64 cycles and the plan is 56 at most. The
following table gives the plan by stage at P = 12. The measured values are
given in section 12.

===========================================  ==============
Stage                                        Cycles (plan)
===========================================  ==============
Lane unit (gearbox, descrambler, decode)     3
Deskew (write, SRAM read, capture, merge)    5
Syndrome close and hand-over                 2
Berlekamp-Massey                             16
Chien search, 248 / 12 positions             21
Forney and list completion                   3
Corrector (SRAM read, capture, correct)      4
Frame assembly and output register           2
Total                                        56
===========================================  ==============

P is the smallest value that meets 56 cycles. P = 8 would add 10 cycles of
search and miss the plan.

5. Memories
===========

All 16 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um),
instantiated through one wrapper. Port A writes and port B reads, the delay
pins are tied high and the bit masks are all ones. Read data leaves the
macro about 5.4 ns after the clock edge at the slow corner, so every read
is captured by a register inside the wrapper with no logic in front of it.
A read and a write to one address in one cycle are never issued. The
reasons are given for each memory in the interface document. The BIST ports
are driven by the partition's BIST engine, and both ports are idle in the
cycle before and the cycle after BIST_EN changes.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The block has the clocks of the following table. The names are those of
the constraints.

==========  ================  =======  ===================================================
Clock       Port              Period   Use
==========  ================  =======  ===================================================
clk         clk               7.5 ns   core, every partition register, most of the top
axi_clk     axi_clk           15 ns    AXI4-Lite interface, timed as synchronous to clk
tck         tck               40 ns    TAP, asynchronous to clk
scan_clk    clk and axi_clk   40 ns    shift mode only
==========  ================  =======  ===================================================

axi_clk is the core clock divided by two outside the block, with its rising
edges on every other rising edge of clk. The setup uncertainty is 0.23 ns
and the hold uncertainty 50 ps. Sign-off derates every cell and net by 5%
early and late.

6.2 Modes
---------

There are three modes: ``func``, ``shift`` and ``bist``. In shift,
``scan_en`` is 1, the TAP's test-mode bit is 1 and the shift clock drives
both clock ports. In bist, the TAP's BIST bit is 1 and the SRAMs take their
BIST ports. All three modes are timed at the slow and fast corners.

6.3 Resets
----------

``rst_n`` (core) and ``s_axi_aresetn`` (AXI) are asserted asynchronously
and released through a synchronizer of their own domain. In test mode the
synchronizer passes the pin straight through, so shift data never resets
the design. ``trst_n`` resets the TAP asynchronously and is released
without a synchronizer. Each partition resynchronizes the top's core reset
and returns ``rst_done``. What each reset does alone is specified in the
interface document.

7. Floorplan
============

7.1 Outline
-----------

The outline is about 3.5 to 1. The four partitions stand in a row along the
south edge, link 0 in the west, with channels of at most 40 um between
them. The top's own logic is a band across the north, with a narrow channel
on the west side for the clock trunk. Lanes enter each partition's south
edge, the sample bus leaves the north edge in channel order, and the AXI,
reset, test and transmit-event pins are on the west edge. The clock pins
are at the southwest corner, by the chip's clock pad.

7.2 Partition
-------------

The partition is sized so that its standard cells (without fill, decap and
tap cells) and its four SRAMs fill 54% of its core at the final layout. The
SRAMs are horizontal strips flush against the east side of the core, in R0
or MX, so that each pair faces one logic band with its pin edges. All
north-south traffic uses the logic column on the west side, because the
SRAMs block Metal1 to Metal4 and the partition routes only up to Metal5,
which runs east and west. The bands are listed in the following table from
south to north.

=================  ===============================================================
Band               Contents
=================  ===============================================================
Lane band          lane pins, both lane units
Deskew pair        deskew SRAM 0 (MX) below, deskew SRAM 1 (R0) above, pins facing
                   the deskew logic between them
Decoder band       syndrome, Berlekamp-Massey in the middle, Chien and Forney
Codeword pair      codeword SRAMs, pins facing the corrector and frame assembly
North edge         frame, register, test and clock pins toward the top
=================  ===============================================================

The clock pin sits above the logic column, not over an SRAM strip.

7.3 Top band
------------

Each link's FIFO, unpacker and output-register slice sits above its
partition, so the frame bus runs straight north and the sample bus leaves
in channel order. The aligner sits in the middle of the band. The AXI
registers, the TAP and the BIST control sit at the west end by their pins.
Signals that cross the band (register bus, test and BIST controls, the
aligner's release) get a register stage in every slice.

8. Clock distribution
=====================

The core clock enters at the southwest corner. A trunk runs up the west
channel to the band, and a balanced tree in the band feeds the four
partition clock pins. Each link's slice of the band is clocked from the same
branch as its partition's pin. The budget of the following table holds at
the slow corner, flat across both levels. Skew is the spread of clock
arrival without derate.

=============================================  ========  =======
Quantity                                       Budget    Limit
=============================================  ========  =======
Top, clk port to partition clock pin           2.4 ns
Partition, clock pin to register               1.4 ns
Insertion, clk port to any register or SRAM    3.8 ns    5.1 ns
Skew within a partition                        0.3 ns
Skew between partition pins and band groups    0.2 ns
Skew, any two registers                        0.5 ns    0.8 ns
=============================================  ========  =======

Sign-off derates each side of a path by 5%, and only the shared part of the
tree earns credit. Two leaves about 3.4 ns apart in the tree therefore lose
about 0.35 ns more on setup and hold, which is why no path runs between
distant leaves in one cycle. The axi_clk trunk follows the core trunk, and
a delay line at its root matches its latency at the AXI registers to that
of clk there. The two trees share no buffer, so the crossing is repaired for
the full derate.

9. Power grid and IR drop
=========================

9.1 Grid
--------

Supply enters only at five VDD and five VSS taps on TopMetal2 from the
chip's core ring: two on the west edge, two on the east edge and one at
the middle of the north edge. The top's grid is TopMetal2 straps running
east and west over the whole die, and TopMetal1 in the top's own area and
on edge trunks that gather the tap currents. The partition's grid is Metal5
straps, running east and west and crossing the SRAMs' Metal4 supply pins,
and TopMetal1 straps, which are the partition's supply pins. Straps over the
Berlekamp-Massey region are spaced to leave its Metal5 tracks free.

9.2 Drop budget
---------------

The limit is 24 mV (2% of 1.2 V) per rail at 1.25 times peak power. Peak
power is all links at line rate, eight symbol errors in every codeword and
every SRAM read and written each cycle. Sign-off runs the workload at 1.0
times its own power, and static drop scales with current. Line rate
accesses each SRAM in about 97% of cycles (0.968 writes and 0.906 to 0.968
reads), so the workload reaches about 97.4% of the defined peak. The drop
at the workload's power may therefore be at most 2% / 1.25 x 0.974 = 1.56%.
The drops of the two levels add, so the budget is shared as the following
table shows.

============================  =========================  ====================
Level                         Share at workload power    At 1.25 times peak
============================  =========================  ====================
Top (taps to partition pins)  0.95% (11.4 mV)            14.6 mV
Partition (pins to cells)     0.6% (7.2 mV)              9.2 mV
Total                         1.55%                      23.8 mV
============================  =========================  ====================

Current density at 1.25 times peak must stay under 70% of the technology
LEF's DC limit. Via4 onto the SRAM supply pins (0.4 mA a cut) is expected
to bind first. Peak power is estimated at 0.25 W before the first run, of
which the SRAMs take 127 mW (33.4 pJ a write and 26.0 pJ a read at the
typical corner).

10. Test
========

Every flip-flop except those of the TAP is a scan flip-flop. There are four
chains in each partition and four in the top, 20 in all, of at most 1,200
flip-flops each. The scan test holds the TAP in its scan-mode instruction
while clk and axi_clk carry the shift clock. Clock gates take the test-mode
bit on their test enable. Memory BIST runs from the TAP instruction at
7.5 ns through each partition's engine, and its result is read back through
the TAP. Both are simulated on the final netlists.

11. Risks
=========

The main risks and the plan for each are given in the following table.

==============================================  =====================================================
Risk                                            Plan
==============================================  =====================================================
Clock reaching the east partition and the       balanced band tree, budget of section 8, measured at
768-bit register within 5.1 ns                  the first clock tree
SRAM read path (5.4 ns of 7.5 ns)               capture register at every read port, pins facing
                                                their logic
Berlekamp-Massey loop                           reformulated loop, compact placement in the middle of
                                                the decoder band, Metal5 straps spaced there
Drop in the two middle partitions               north center tap, TopMetal2 straps sized from the
                                                first power run
Link-to-link skew beyond the codeword buffer    stated limit, overflow detected, counted and ending
                                                the aligned state
Decode latency at 64 cycles                     plan of 56, P chosen for it, measured by the
                                                partition testbench
==============================================  =====================================================
