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
specification. This document gives the structure, the floorplan, the
clocks and the budgets that the implementation is held to.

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
Chien positions a cycle       P = 14
Cells, first synthesis        33,497 a partition, 18,830 top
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
The lanes of a link may be skewed by up to 64 blocks (132 cycles) either
way. Pairing starts when both lanes hold an AM with the same marker count.
From then on a pair is read as soon as both lanes hold its block, so the
late lane's store stays at the pipeline depth and the early lane's holds
the skew. At 64 blocks of skew this leaves 64 blocks of margin. The reader
takes a pair in two cycles, which is 0.5 blocks a cycle a lane against
0.485 arriving, so it never falls behind the late lane.

A stored AM whose partner has not arrived within the AM age limit (96
blocks of its lane by default, at most 127) is dropped. The limit lies 32
blocks above the skew and 32 below the store, so a pairing within the skew
is always accepted and never needs a block that has been overwritten. Each
lane also keeps the positions of up to eight EVENT and PAD blocks that are
still in its store. At 64 blocks of skew this allows one such block in
every eight data blocks of a lane, far more than the link carries.

3.2 Codeword buffer and link skew
---------------------------------

The codeword buffer has 8 slots of 31 blocks. At P = 14 a codeword's error
list completes 39 to 46 cycles after its last block, which is less than
two codeword periods (64 cycles). At any time one slot is therefore being
written and at most two wait for their lists. The remaining five slots
hold decoded codewords while a link waits for the others. At 32.01 cycles a
codeword this is 160 cycles of hold room, to which the top's four-frame
FIFO adds 13 cycles, 173 in all, for a buffer whose decoded codewords leave
as soon as they may.

The tolerated link-to-link skew is set at 128 cycles and the default
event time-out at 160 cycles. In the aligned state the early links keep the
skew in their buffers, and a time-out leaves behind the frames that arrived
while they held. Such a backlog drains only at the partition's delivery
rate, one frame in 3 cycles against one in 3.312 arriving, so an event
frame behind it reaches the head of the top's FIFO late, with the buffer
behind it already filling. The time-out counter therefore does not start
when the first event frame reaches the head, but when it would have
reached it with no backlog. Each partition signals that moment with
``event_ready``, a fixed time after its event codeword is decoded
(interface specification, sections 3.2 and 4.6). From that moment the
buffer behind the event frame fills at the line rate, whatever it held and
whether or not the aligner is armed. The aligner therefore keeps an age
for each event frame from then, in every state, while the frame is on its
way to the FIFO head, and each arming loads the counter with the age of
the oldest event frame of its own wait. An arming that comes later, while
the event frames still wait behind a backlog, does not move the counter's
start, and the count of an earlier event's frames, which may still be
pending when a second event follows one that timed out, does not carry
into the next wait. The ages are kept for the first two pending event
frames of each link and held at 511 cycles. Only a frame held at its FIFO
head while armed can wait longer than the 173 cycles of hold room without
an overflow, and the counter itself has 16 bits. A third pending event
frame of a link, which needs a third EVENT within the time that a link
holds or a backlog waits, starts its age at the take that makes it the
second, so its wait can end later than the latency of interface section
4.6 by up to that delay.

Both margins were measured on the RTL over event positions 0 to 28 in the
codeword, up to eight errors a codeword, skews of 0, 80 and 128 cycles, a
second missed event 200 cycles after a time-out and a full set right after
one (run record 024). A set at 128 cycles of skew left with the counter at
154 or less, 6 cycles before the time-out, and at 152 or less right after a
time-out. A missed event was timed out at least 6 cycles before the first
codeword would have found no free slot, in the worst case with the event
in block 8 and eight errors on every codeword of the early links. The
counter starts in the cycle of the first event frame's transfer, two cycles
before its first holding cycle, which balances the two margins. These runs
armed the aligner before the event frames were decoded. A later arming
moves neither the counter's start nor the buffer's fill, and once armed
the frames ahead of the event frame only leave faster, so the margins hold
for every arming before the event frames reach their FIFO heads. The top
testbench's run timeout_late_arm measures the case: with link 3 late by
128 cycles, a backlog from 600 cycles of alignment and tx_event sampled
90 to 185 cycles after link 0's EVENT was at its pins, every wait timed out
240 to 245 cycles after that edge, while the same armings with the
counter started at the arming overflowed the early links at 272 to 276
cycles (run record 026). The room
behind the event frame is therefore about 166 cycles from the counter's
start, less than the 173 above, because a slot is freed some cycles after
the time-out and a late error list delays the freeing. At EVENT_TIMEOUT =
161 three of the worst cases overflowed first, which is counted and also
ends the wait. A skew beyond the hold room overflows the buffer, which is
counted and ends the aligned state. The backpressure run of the partition
testbench throttled frame_ready for 3,000 cycles without an overflow, and a
600-cycle stall gave 14 counted overflows.

3.3 Error lists
---------------

Every slot keeps its own list of up to eight errors (position and value),
its uncorrectable flag, its event and pad positions and its first-after-AM
flag. With a link-to-link skew of 128 cycles, four decoded codewords can
wait in the early link's buffer, so a list shared between codewords would
be overwritten before use.

3.4 Frame FIFO
--------------

Each link's frame FIFO in the top holds four frames. frame_ready is
registered from the count after each edge, so a transfer is only offered
into a free entry and no frame can be lost. A frame transferred at edge a is
counted at a, seen by the aligner at a+1 and can leave the top at a+3. When
a set leaves, the count falls to three at edge p, frame_ready rises from the
same edge and the partition refills the entry at p+1. An early link
therefore always has three frames ready for the next set, and sets leave
at the rate of the latest link. The fourth frame gives the 13 cycles of
hold room counted in section 3.2. The aligner's unit testbench (test align,
links skewed by up to 80 cycles) measured 3.310 cycles a set over 300 sets.

4. Decode latency
=================

The decode latency runs from the clock edge at which the last word of a
codeword's last parity block is on the lane pins to the clock edge at
which the first frame holding a payload block of that codeword leaves the
partition. The limit is 64 cycles and the plan is 56 at most. The
following table gives each stage at P = 14. The decoder's stages are those
checked cycle by cycle by its unit testbench, and the others are counted
from the registers of the RTL.

=====================================================  ==============
Stage                                                  Cycles
=====================================================  ==============
Lane unit (pin register, gearbox, lock, descrambler)   3
Deskew (SRAM write, two-word read, capture, merge)     5 to 6
Syndrome close and Berlekamp-Massey load               2
Berlekamp-Massey                                       16
Chien search, 248 / 14 positions                       18
Root selection, error value and list end               3
Corrector (SRAM read, capture, correction)             2
Frame register and transfer                            1 to 3
Total without shared search cycles                     50 to 53
Roots that share a search cycle                        0 to 7
Total, worst case                                      60
=====================================================  ==============

The deskew takes one cycle more when the codeword's last block is on lane
1, because a pair is merged lane 0 first. The frame stage depends on the
place of the codeword's first payload block in its frame. A block that
completes a frame leaves one cycle after its correction, and a block that
starts one leaves three cycles after. The search delivers one root a cycle,
so each root that shares a search cycle with another and delays the end of
the search adds one cycle, seven at most.

At P = 12 the same count gives 53 to 56 cycles without shared search
cycles. The workload run of the partition testbench measured 58 cycles at
P = 12 (figure decode_latency_cycles), and 58 to 59 with six other traffic
seeds. The figure at P = 14 has not been measured yet. The choice of P is
given in section 12.4.

5. Memories
===========

All 16 SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um),
instantiated through one wrapper. Port A writes and port B reads, the delay
pins are tied high and the bit masks are all ones. Read data leaves the
macro about 5.4 ns after the clock edge at the slow corner, so every read
is captured by a register inside the wrapper with no logic in front of it.
A read and a write to one address in one cycle are never issued. The
reasons are given for each memory in the interface specification, section
6.2. The BIST ports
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
the design. The registers whose outputs feed the register crossing's
unreset registers (the request toggle, address and data on the AXI side,
the acknowledge toggle and read data on the core side) and the register
chain are cleared synchronously instead, by a second synchronizer that
passes the assertion as well as the release. It takes the reset
synchronizer's own output, before the test-mode bypass, which the pin
clears at once and releases two edges after the pin, so every reset that
reaches the asynchronously reset registers, also a pulse between two
edges and in test mode, clears the chain and the crossing that wait for
them. Their outputs then change only at clock
edges, so a reset asserted just before an edge cannot hand the other
domain a partial request or answer. The AXI outputs are gated by the
asynchronous reset, so they still show their reset values at once. Each
slice holds a partition's answer in place and delays only its valid bit by
two stages, so that an answer taken in the cycle of a reset is cleared
before it reaches the crossing. A partition register read takes two
``clk`` cycles longer for it. ``trst_n`` resets the TAP asynchronously and is released
without a synchronizer. Each partition resynchronizes the top's core reset
and returns ``rst_done``. What each reset does alone is specified in the
interface specification, section 5.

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

The core clock enters at the southwest corner. A trunk of inverters runs up
the west channel to the band, and a balanced inverter tree in the band
reaches one leaf repeater above each partition. Three branches leave the
band tree at the net ahead of each leaf repeater, one stage early, so that
each keeps the leaf's polarity:

- the partition's clock pin, on an inverter of its own over the pin;
- the sample branch, an inverter that drives the slice's sample clock gate
  and, for the link below them, the aligner's sample_valid and sample_first
  registers;
- the leaf repeater, whose tree clocks the slice's other registers.

The tree builder builds the trees below the leaf repeaters, the sample
branches and the gates. Each sample gate stands in the middle of its 192
registers, which line the north edge beside their ports. The budget of the
following table holds at the slow corner, flat across both levels. Arrivals
are counted from the clk pin, and skew is the spread of clock arrival
without derate.

=============================================  ===============  =======
Quantity                                       Budget           Limit
=============================================  ===============  =======
Top, clk pin to partition clock pin            1.2 ns
Partition, clock pin to register or SRAM       1.15 to 1.45 ns
Partition registers and SRAM clock pins        2.35 to 2.65 ns
Sample registers (sample branch)               1.95 to 2.15 ns
Band registers                                 about 2.3 ns
Insertion, clk pin to any register or SRAM     2.7 ns           5.1 ns
Skew within a partition                        0.3 ns
Skew, any two registers, sample branch too     0.7 ns           0.8 ns
=============================================  ===============  =======

The release run of release 1.1 (commit ae7ac86, run record 013) measured
flat on the hand-off SPEF at the slow corner: sample registers 2.06 to
2.23 ns, every register 2.06 to 2.68 ns (mean 2.53 ns), insertion 2.81 ns
with the derate (over the budget of 2.7 ns, within the limit) and skew
0.62 ns.

The sample bus sets the sample branch (section 8.1). At the slow corner
sign-off's extraction gives each sample register 0.5 to 0.9 ns from its
clock pin to its port, and puts the tree about 10% later than the router's
extraction, so the sample registers must be clocked by about 2.15 ns on
the router's extraction to keep 0.15 ns of the bus's setup in hand.

The partition's figures are those of its released tree, which is kept:
its registers and SRAM clock pins lie 1.15 to 1.44 ns after its pin (mean
1.36 ns, 98% of them within 1.28 to 1.43 ns), and only its clock gates'
own pins come earlier. With its pin on its own inverter at 1.2 ns, the
partition's registers come at 2.35 to 2.65 ns, so the skew between them
and the sample branch is 0.7 ns. On the band tree instead, the partition
pin would get the tree builder's balancing stages, and the band's
registers would be balanced to the partition's insertion, up to 3.04 ns,
which put 1.1 ns of skew against the sample branch (run record 012).

The band's registers, without the partition pin on their tree, come from
their own trees at about 1.8 ns. Each link's tree takes buffer stages at
its root, one at a time, until the mean arrival of its registers lies
midway between the sample branch's and the partition's mean arrival, about
2.3 ns. A sample group (one slice's gate, or the aligner's registers on one
branch) that comes earlier than the latest band register less 0.65 ns
takes buffer stages in front of its clock pins, but none beyond the latest
sample group, which already sets the bus's setup.

An inverter stage (sg13g2_inv_16, one a millimetre) takes 0.09 to 0.17 ns,
against 0.18 ns for the buffer stage of the first release. The trunk and
band tree nets are marked as clock nets, so that the estimates before
routing price them on Metal4, where they route (0.12 ns a stage instead of
0.32 ns on the signal layers' values).

Sign-off derates each side of a path by 5%, and only the shared part of the
tree earns credit. Paths from the band's registers into the sample
registers lose the sample branch's offset of about 0.3 ns on setup, and
paths between the band and the partitions about the same, which the port
budgets of section 13 leave room for. The axi_clk trunk follows the core
trunk, and a delay line at its root matches its mean latency at the AXI
registers to that of clk. The two trees share no buffer, so the crossing
is repaired for the full derate.

8.1 Port budgets
----------------

Every port budget of the specification counts from the edge at the block's
clock pin, clk or axi_clk, for setup and for hold, because the chip clocks
every sender and receiver of these ports at that edge. The tree's insertion
therefore appears in full on one side of every check. The following table
gives the checks, with T_s the clock arrival at a sample register, T_r at
the capturing register of an input (for a lane, inside the partition), T_a
at an AXI register, t_out the path from the launching clock pin to the port
and t_in the path from the port to the capturing register. Setup is read at
the slow corner with the data path derated by 5% late and the capture clock
5% early, and hold at the fast corner the other way round. The setup
uncertainty is 0.23 ns and the hold uncertainty 0.05 ns.

==================  ==================================================
Check               Condition
==================  ==================================================
Sample bus setup    1.05 (T_s + t_out) <= 7.5 - 3.8 - 0.23 = 3.47 ns
Sample bus hold     0.95 (T_s + t_out) >= 0.05 ns
Input hold          0.95 t_in >= 1.05 T_r + 0.05 ns + t_h
Input setup         d_max + 1.05 t_in <= 7.27 ns + 0.95 T_r - t_su
AXI output setup    1.05 (T_a + t_out) <= 15 - 7.5 - 0.23 = 7.27 ns
==================  ==================================================

Here d_max is the input's maximum delay (3.0 ns for a lane, 3.4 ns for
tx_event, 7.5 ns on the 15 ns axi_clk for an AXI input), and t_h and t_su
are the capturing pin's hold and setup.

The sample bus sets the clock. With 0.15 ns kept in hand, T_s + t_out may
reach 3.16 ns at the slow corner. The first estimate of t_out, 0.46 ns
(run record 010, trial C), allowed sample registers at up to 2.7 ns. On
sign-off's extraction t_out came to 0.5 to 0.9 ns, because a register far
from its port drives a long wire and its scan wire loads it too, and the
tree read about 10% later than on the router's extraction (run record 012).
The layout therefore places each sample register by its port, runs the
scan segment in port order and clocks the sample registers at about 2.0 ns
on the router's extraction (section 8). Hold at the sample outputs is met
by the clock alone, and no hold delay goes on them.

Every clocked input needs about as much delay as its register's clock
arrival. At the fast corner the tree keeps about 0.49 of its slow delay, so
the registers there were budgeted at 0.49 x (2.4 to 3.1) = 1.18 to
1.52 ns (the layout of section 8 clocks them earlier, at 1.0 to 1.4 ns),
and an input needs t_in of up to (1.05 x 1.52 + 0.1) / 0.95 = 1.79 ns. The
port buffer and wire give about 0.15 ns, and the rest is hold delay of six
or seven delay cells (sg13g2_dlygate4sd3_1, 0.28 ns fast and 0.60 ns slow
each in a chain). At the slow corner seven cells take about 4.2 ns, and t_in
is about 4.6 ns. That meets the slow corner's hold, which needs (1.05 x 3.1
+ 0.1) / 0.95 = 3.53 ns, because a delay cell keeps a smaller share of its
slow delay at the fast corner (0.46) than the tree does. Input setup then
leaves a lane (7.27 + 0.95 x 2.46 - 0.15 - 3.0) / 1.05 = 6.15 ns for t_in,
tx_event 5.77 ns and an AXI input 9.0 ns, above 4.6 ns plus the logic ahead
of the first register, which for a lane is none (each lane bit goes straight
into its lane's pin register). The lanes take their hold delay inside the
partition, next to the lane pins (section 13), and tx_event and the AXI
inputs at the top, next to their pins. A stage of the layout flow places it
after the clock tree, sized input by input from its hold slack at the fast
corner and the delay cell's delay. s_axi_aresetn, like rst_n, is an
asynchronous reset into a synchronizer and takes no hold delay.

AXI outputs leave more than 3 ns of their setup budget at the slow corner.
The scan and TAP ports are timed by the tester, which follows the block's
mean arrival, so their budgets keep that reference. So do the functional
ports in shift mode, where they carry no data and only the specification's
locked limits may set a budget's reference. The sample bus's receivers are
still clocked at the clk pin there, at least 1.0 ns before the mean arrival
at every corner (about 1.2 ns at fast), so the sample outputs' hold in shift
mode counts from the mean arrival with a minimum output delay of 1.0 ns,
which is no looser than 0 ns from the pin. With 0 ns, their shift hold at
the fast corner came within the flow's 0.1 ns hold margin, and hold repair
put a delay cell on 535 of the 770 sample outputs, after which 172 missed
their functional setup from the pin, by up to 0.155 ns (run record 013). In the functional modes
the scan outputs change with the last register of each chain, and those of
the partitions' chains cross the die to the west edge. Their outside delay
of 1.0 ns there keeps them timed.

The router's extraction reads less than sign-off's on these paths: 0.35 ns
on the sample bus and 0.6 ns on the scan outputs' cross-die wires (run
record 012). Setup repair therefore takes the sample outputs with 4.25 ns
of outside delay instead of 3.8 ns, and the scan outputs and inputs in the
functional modes with 1.8 ns instead of 1.0 ns and 3.8 ns instead of
3.0 ns, and the mode's own constraints then stand for every other step.

8.2 Scan shift out of the early branch
--------------------------------------

In shift mode a sample register launches at the early branch's arrival and
the next register of a chain captures at the band's, about 0.4 ns later at
the fast corner, with almost no common path. Each scan chain that holds
sample registers therefore holds them as one segment, followed by a lockup
latch (sg13g2_dllrq_1) on the segment's clock, which passes the last bit on
the falling edge. Shift hold out of the segment is then met by half a cycle
of the 40 ns scan clock, and hold into it is met because the segment is
clocked early. The four slices' branches share no buffer below the band
tree and differ by up to 0.3 ns, so where a chain's segment holds sample
registers of two slices, the step between them can miss shift hold by up to
about 0.2 ns at the fast corner. The flow's shift-mode hold repair covers
those steps with delay cells, and sign-off's shift-mode timing checks them.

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

The top's grid has the dimensions of the following table. Section 9.3
derives them.

=========================  ============  ==========  ===================================
Layer                      Width         Pitch       Use
=========================  ============  ==========  ===================================
TopMetal2 straps           26 um         80 um       each net, east to west, die edge to
                                                     die edge; taps at their west and
                                                     east ends
TopMetal1 ring sides       12 um         one a net   edge trunks, 5 um apart, 1 um
                                                     outside the core
TopMetal1 straps           2.2 um        75.6 um     band and channels
Metal1 rails               0.44 um       row         band and lane rows
=========================  ============  ==========  ===================================

The side taps sit on the straps nearest 720 and 1110 um from the south
edge (VDD 720.24 and 1120.24 um, VSS 680.24 and 1080.24 um). The ring's
own TopMetal2 north sides lie between the north edge and the straps, so each
north tap is the end of a 26 um TopMetal2 stub that runs from the north
edge down to its net's northmost strap, VDD 5 um west of the middle of the
die and VSS 5 um east of it. The other net's ring side and strap are cut
back 5 um from each stub.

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

9.3 Top grid sizing
-------------------

The first grid had 10 um TopMetal2 straps at a 40 um pitch for each net,
10 um ring sides and side taps at 540 and 1100 um (VDD). It dropped 1.33%
at u_link2 at the workload's power, against the top's share of 0.95%. The
drop along the path from the east tap to the centre of u_link2 splits as
the following table gives. It was read from the sign-off solution's
current map, as the sum of current times resistance over the segments of
each part (VDD, workload power).

==========================================  ==========  ==========  ===========
Part                                        First grid  Wide        Wide straps
                                                        straps      and ring
==========================================  ==========  ==========  ===========
Tap strap, first 430 um from the tap        8.3 mV      4.3 mV      4.0 mV
Strap from there to the centre of u_link2   5.4 mV      4.1 mV      4.0 mV
Vias and partition pins (the rest)          2.2 mV      2.9 mV      2.8 mV
Drop at u_link2 (sign-off)                  15.9 mV     11.3 mV     10.8 mV
Ring side, tap to midway between taps       6.8 mV      5.9 mV      5.3 mV
==========================================  ==========  ==========  ===========

Half of the drop was the tap strap, which took a whole tap's current (up to
45 mA at the workload, 76% of the allowed density) until the ring and the
partitions' TopMetal1 pins had spread it. The straps were therefore widened
to the most that the layer's density limit allows. Two nets of straps of
width w at pitch p cover 2w/p of TopMetal2, which must stay under the 70%
maximum density, so 26 um at 80 um (65%) is used. Each tap strap then has
2.6 times the width, each net's straps cover 32.5% of the height instead of
25%, and each strap meets the ring through an array of 60 cuts instead of
25. The ring sides, which carry up to 22 mA between the taps, take the whole
30.24 um margin outside the core: two sides of 12 um, 1 um from the core
and 5 um apart, which the kit's recommended spacing of long TopMetal2 lines
wider than 5 um asks of the ring's north and south sides. The lower side taps were tried at 400, 560, 640 and 720 um
(VDD) with the upper ones kept at 1120 um. The drop at the workload's power
fell from 1.01% to 0.94%, 0.87% and 0.83% (VDD, with 10 um ring sides at
the first two), as the lower tap came up to the partitions' mid-height
(756 um), and 720 um is used. With it and 12 um ring sides the top drops
0.833% (VDD) and 0.750% (VSS) in sign-off, and 12.8 mV at 1.25 times peak against its share of
14.6 mV. The densest segment is a partition pin next to an east tap, at
56% of the allowed 70% of the DC limit. The partition's own
grid is unchanged.

10. Test
========

Every flip-flop except those of the TAP is a scan flip-flop. There are four
chains in each partition and four in the top, 20 in all, of at most 1,250
flip-flops each, spare flip-flops included (1,200 before release 2.0). The scan test holds the TAP in its scan-mode instruction
while clk and axi_clk carry the shift clock. Clock gates take the test-mode
bit on their test enable. Memory BIST runs from the TAP instruction at
7.5 ns through each partition's engine, and its result is read back through
the TAP. Both are simulated on the final netlists.

The sample registers take an early branch of the clock tree, ahead of every
other register. In each top chain they form one segment, closed by a lockup
latch (sg13g2_dllrq_1, reset tied high) on the gated clock of the segment's
last register. The latch is transparent while that clock is low, and a bit
that leaves the segment reaches the next flip-flop half a cycle after the
early edge. Shift hold out of the early branch is therefore met by the
chain's structure and not by hold buffers. The entry into a segment needs
no latch, because a late register that feeds an early one gains hold
margin.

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

12. First synthesis
===================

12.1 Partition
--------------

The partition was synthesized whole at P = 14 (``make synth
LEVEL=dfr_link``, slow corner, 7.5 ns, every module border kept). The
counts of the following table are estimates before layout. They count
every instance of the netlist, buffers, ties and the 64 clock gates of the
error lists included, and each SRAM as one cell. Scan, clock tree and
repair buffers are not yet in them.

==============================================  =======  ==========
Unit                                            Cells    Flip-flops
==============================================  =======  ==========
Lane unit 0 (gearbox 1,016, descrambler 323)    1,680    312
Lane unit 1                                     1,679    312
Deskew, with its two SRAMs                      2,968    653
Syndrome                                        2,555    133
Berlekamp-Massey                                9,708    422
Chien search (P = 14)                           5,644    419
Forney                                          695      61
Decoder, other logic                            78       0
Codeword buffer, with its two SRAMs             6,222    1,948
Link registers                                  1,794    379
Memory BIST                                     408      85
Reset synchronizers and partition top           66       6
Total                                           33,497   4,730
==============================================  =======  ==========

The standard cells take 528,810 um2 and the four SRAMs 385,067 um2.
Synthesis's own estimate of the layout meets 7.5 ns with 0.02 ns to spare.
The partition's outline was sized from the first synthesis for 54% at the
final layout, with the scan flip-flops and 15% for repair, clock tree and
hold buffers added. Its core is 1404.48 x 1406.16 um, and the die of the
top becomes 5833.44 x 1670.76 um, still about 3.5 to 1. Placed in that
outline, the synthesis at P = 14 projects to 54.0%.

12.2 Top
--------

The top's own logic was synthesized with the four partitions as black boxes
(``make synth LEVEL=dfr_top``), before its RTL was committed. The counts of
the following table have the same meaning as in section 12.1.

==============================================  =======  ==========
Unit                                            Cells    Flip-flops
==============================================  =======  ==========
Four slices (FIFO, unpacker, sample register)   16,281   4,274
Core registers                                  1,110    188
AXI4-Lite slave                                 572      154
Transmit-event aligner                          313      75
Register crossing, core half                    270      84
TAP                                             251      65
Reset synchronizers, BIST synchronizer, glue    33       6
Total                                           18,830   4,846
==============================================  =======  ==========

The four frame FIFOs take 13,416 cells, 71% of the top, of which 3,104 are
storage flip-flops. The sample registers hold 768 flip-flops. In the first
placement of the top, its four scan chains hold 1,195 and 1,196 flip-flops
of the 1,200 allowed, so the top has almost no room for more registers.

12.3 Correction of the estimate
-------------------------------

The plan estimated about 17,000 cells a partition and 15,000 for the top,
83,000 in all. The first synthesis gives 33,497 a partition and 18,830 for
the top, about 153,000 in all, and the estimate is corrected to these
counts. No logic was added to reach a size and no function was removed to
meet the estimate. P is set by the latency alone (section 12.4).

The decoder alone (18,680 cells) is above the old estimate of the whole
partition. Its Berlekamp-Massey array has 25 processing elements with two
general GF(2^8) multipliers each and takes 9,708 cells, 29% of the
partition. The Chien search evaluates the locator and the evaluator at 14
positions a cycle, and the syndrome unit adds 8 symbols a cycle into 16
syndromes. The codeword buffer keeps eight error lists of eight 16-bit
entries in flip-flops, with the logic that applies them, and its frame
assembly, output and skid registers. The link registers hold nine 32-bit
saturating counters. In the top, the frame FIFOs alone are 13,416 cells.

12.4 Chien positions per cycle
------------------------------

P is the number of positions that the Chien search evaluates in a cycle.
It was first set at 12, the smallest value that met the 56-cycle plan on
paper. At P = 12 the workload run of the partition testbench measured 58
cycles, and eight roots in one search cycle would have added seven more,
65 against the limit of 64. P is therefore 14 in the RTL. At P = 14 the
decoder takes 21 + ceil(248 / 14) = 39 cycles from the last block to the
end of the list, plus one for each extra root in a search cycle, 46 at
most. The worst case of section 4 is then 60 cycles.

P also has a lower bound. The decoder accepts a codeword every 31 cycles,
and below P = 11 a search with roots in its last cycle can still be running
when the next locator arrives. Such a search is cut and its list is flagged
uncorrectable. A run of the decoder's unit testbench at P = 8 lost 36 of
166 back-to-back codewords in this way, 30 of them correctable. P may
therefore range from 11 to 16. The two positions added to reach 14 cost
about 660 cells in the search (4,984 at P = 12 with the unit synthesized
alone, 5,644 at P = 14 in the partition).

13. Partition port budgets
==========================

The partition's port budgets are derived from those of the top. They are
port delays against the mean clock arrival at the partition's own
registers, with the 7.5 ns clock, 0.23 ns of setup uncertainty and 5%
derate, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Ports
     - Input min, max
     - Output min, max
   * - lane0_data, lane1_data
     - -1.55, 1.2 ns
     -
   * - frame_ready, cfg_valid, cfg_write, cfg_addr, cfg_wdata, link_id,
       scan_in
     - 0.0, 3.0 ns
     -
   * - rst_done, frame_data, frame_valid, frame_event, frame_error,
       link_fault, cfg_ack, cfg_rdata, bist_done, bist_fail, scan_out
     -
     - 0.0, 4.0 ns

The lanes enter the top directly under their partition, and the top's
lane budget counts from its clk pin (section 8.1), so the partition's lane
budget follows from the arrival of the partition's own clock. Like every
budget of this table it is given against the mean clock arrival at the
partition's registers, at each corner, which the constraints take from the
built tree. The top's path from a lane pin to the partition pin is an input
buffer and a wire of less than 60 um, at least 0.10 ns at the fast corner
and at most 0.5 ns at the slow corner.

At the fast corner the partition's mean register arrival from the top's clk
pin is at most 0.49 x (1.65 + 1.36) = 1.47 ns. Against it a lane bit arrives
no earlier than 0.10 - 1.47 = -1.37 ns, less 0.04 ns for the 5% derate on
the top's unshared part of the tree and 0.1 ns for the spread between the
four partition pins, which one hardened partition must serve. The minimum
is therefore -1.55 ns. At the slow corner the mean arrival is at least
2.5 ns (run record 010, trial B: 2.58 ns for the earliest register), so a
lane bit arrives no later than 3.0 + 1.05 x 0.5 - 0.95 x 2.5 = 1.15 ns,
taken as 1.2 ns. That leaves 7.5 - 1.2 - 0.23 = 6.07 ns, less 0.09 ns for
the earliest lane register (1.27 ns against the mean of 1.36 ns), for the
partition's input buffer, hold delay and setup.

One minimum serves both corners, because the partition's constraints are
one file for every corner. It is the fast corner's value. Against the slow
corner's mean the lane bit really arrives about 2.8 ns early, but the delay
that meets the fast corner also meets the slow one (section 8.1). The top's
sign-off reads the hold that the partition's timing view gives at each lane
pin at each corner, so a shortfall at either corner shows there.

The hold delay (about 1.6 ns at the fast corner, six or seven delay cells a
bit) is placed in the partition next to its lane pins, by a stage of the
layout flow after the clock tree, sized bit by bit from the lane input's
hold slack at the fast corner with 0.1 ns in hand. The top routes the lanes
with buffers only. The partition's clock tree is kept, because the skew
budget of section 8 holds with it.

The north-edge ports face the slice of the same link, which is clocked from
the partition's branch. Their budgets split the cycle so that each side
keeps at least 3 ns. An output at 4.0 ns leaves the partition 3.27 ns for
clock-to-output (0.4 ns), the output buffer (0.2 ns) and the route from the
codeword band past the north SRAM strip (about 0.6 ns), and the top uses
about 1.2 ns of its 3.77 ns. An input at 3.0 ns leaves the partition
4.27 ns for address decode, write enables and the frame hold logic, and
the top uses about 1.2 ns of its 3.0 ns, with up to 1.5 ns of FIFO flag
logic in front of frame_ready. Hold at the slice registers is repaired in
the top. The scan ports take the same budgets in every mode.

``rst_n`` is timed as a maximum delay of 7.5 ns from the port, without clock
latency and without a hold check, because it asserts asynchronously and in
test mode reaches the registers directly. ``scan_en``, ``test_mode`` and
``bist_run`` are constant in each mode and are set by case analysis.

14. RTL freeze
==============

The RTL is frozen at the commit that last changed rtl/ before the first
whole sign-off runs (3fa8985). A later change of the RTL needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit message and run record, and is made in rtl/ directly. A change asked
for as an ECO is a patch in eco/ with a script on the frozen database. No RTL
change was made after the freeze. The outline of both levels is fixed with
it. The following table gives each level's die as the 54% utilization of
the partition gives it.

===========  ===========  ===========  ============  ==========================
Level        Width (um)   Height (um)  Area (mm2)    Basis
===========  ===========  ===========  ============  ==========================
dfr_link     1,415.52     1,428.84     2.023         54% of the core with the
                                                     four SRAMs (52.8% final)
dfr_top      5,833.44     1,670.76     9.746         four partitions, 20 um
                                                     channels, 170 um band
===========  ===========  ===========  ============  ==========================

The partition's final utilization (52.8%) is that of the whole sign-off run
of the partition recorded in runs/signoff.csv: 657,359 um2 of cells and
385,067 um2 of SRAM in a core of 1,974,920 um2.

15. ECO 1 (link disable)
========================

Release 1.2 made this change as a patch on the routed database of release
1.1. Release 2.0 folds it into the source (section 16). The patches and
scripts that this section names are kept in release 1.2's commit 5c2a17c,
which still builds that release.

ECO 1 adds a per-link disable to the transmit-event aligner (specification,
section 4.6). It is made on the routed database of release 1.1, whose RTL,
testbench and scripts stay as they are, so that make still rebuilds that
database. The RTL change is the patch ``eco/rtl.patch``, which make applies
to a copy of ``rtl/``. The top alone changes, and the partition keeps the
views and sign-off of release 1.1.

15.1 RTL change
---------------

The patch adds the registers of the following table and masks the
aligner's terms with them, so that each new term starts at a register.

==============  ============================================================
Module          Change
==============  ============================================================
dfr_core_regs   LINK_DISABLE register (4 flip-flops) in CONTROL bits 7:4,
                and the mask read in ALIGN_STATUS bits 11:8
dfr_aligner     excluded-link mask (4 flip-flops) and its "mask not empty"
                flag (1 flip-flop), loaded in idle and at each arming;
                masked holding, availability, fault, pop and drop terms;
                IRQ bit 3 from LINK_DISABLE
dfr_slice       zero term (1 flip-flop) loaded from the link's mask bit,
                joined to the blanking select ahead of the unpacker
dfr_top         wiring of LINK_DISABLE and the mask
==============  ============================================================

15.2 Netlist change
-------------------

No tool computes a functional patch, so ``flow/eco_patch.py`` derives it
from three netlists: the final netlist of release 1.1, the synthesized
netlist of release 1.1 and the patched RTL synthesized with the frozen
synthesis script. Every net of each netlist gets a signature by simulating
2,048 random patterns a seed, over the register outputs (paired by register
name), macro outputs and input ports, with the scan enable held at 0. An
endpoint (register data pin, macro input, clock-gate enable or output
port) whose signature in the patched netlist differs from that in the final
netlist is changed. The new cone of each changed endpoint is built from the
patched netlist's gates, reusing every net of the final netlist that
already carries the wanted function. Where a changed function sits at the
root of a buffer tree (the blanking select before the 192 sample registers
of a slice, or a pop term before its repeaters), the root's driver is
replaced, so that the tree and its loads stay. Gates left without a load
are removed. The patch is then applied to the final netlist in simulation,
and every endpoint must equal the patched netlist's.

The following table gives the patch as derived before any layout run.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Count
   * - endpoints changed (aligner 36, core registers 8, slices 194 each)
     - 820
   * - gates added (aligner 92, core registers 24, slices 1 each)
     - 120
   * - flip-flops added
     - 13
   * - cells removed
     - 57
   * - root drivers replaced
     - 26
   * - connections moved
     - 59

The sign-off configuration of the ECO takes twice the cells added, 266, as
its bound on cells added, layout repair included.

15.3 Paths that the change lands on
-----------------------------------

The new logic lands on two timed paths. Their slack on the release
database, read with sign-off's parasitics of release 1.1 and the
functional constraints before the netlist patch was derived, is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Path
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup path
   * - aligner release decision into the slices' pop and release registers
     - +0.977
     - +0.23
     - u_aligner.popped_2[0] to u_slice3.release_q
   * - aligner's own registers
     - +1.06
     - +0.21
     - to u_aligner.dropped[0]
   * - blanking select into the 768 sample registers (early branch)
     - +1.76
     - +0.30
     - u_slice0.blank_q to u_slice0.sample_data[134]
   * - any path into a sample register
     - +0.78
     -
     - a frame FIFO's read pointer

The plan allowed the patch one gate level on each. The blanking select
keeps its depth, because the root driver (an AND of head_error and blank_q)
is replaced by one gate that takes the zero term as well. The release
decision is rebuilt instead. Its new cone is copied from the patched
netlist, so its depth is that of the patched synthesis and not that of the
released logic with one gate more. Section 15.5 gives both paths after the
change.

15.4 Layout change
------------------

``flow/eco1.tcl`` makes the change on the top's final database of release
1.1. Start cells are every cell of that database but the fill. Each new
cell starts at the centre of the nets that it joins, and a few passes draw
chains of new cells together. The fill is taken out, the legalizer places
the new cells with every start cell locked, and the fill is put back at the
end, so that it returns with its name and place wherever no new cell
stands.

New flip-flops hang on a leaf of the band tree that blank_q, the aligner
and the core registers use, the nearest one with fewer than eight loads. A
leaf that clocks a sample register, a sample gate or a sample strobe is on
the early sample branch and is never taken, and the script checks the
choice. New flip-flops are scan flip-flops. Each goes into the top chain
that passes nearest, between two late flip-flops outside the sample
segment and on a link without an inverter, and no chain passes 1,200
flip-flops.

Repair runs on estimated wires, because on extracted ones the router's
repair only sizes cells, and every start cell is locked. Only nets with a
pin on a new cell are open to it, so that the released layout keeps its
buffering where the estimate reads differently from the extraction. The
changed nets lose their wires and are routed again, with an antenna check.
Timing is then read on an extraction that agrees with sign-off's within
28 ps on every port group (run record 014), in every mode at both
corners, and the script fails while any setup, hold, slew, capacitance or
fanout violation remains, or when a start cell moved.

15.5 Result
-----------

The ECO layout meets every mode and corner on sign-off's extraction with 194
cells added (the patch's 133 and 61 of repair), the patch's 57 removed and
no start cell moved (run record 016). The two paths of section 15.3 read
as in the following table after the change, on sign-off's parasitics in
the functional mode.

=======================================  ==============  ==============
Path, setup at slow (ns)                 Release 1.1     After ECO 1
=======================================  ==============  ==============
release decision into pop and release    +0.977          +0.66
aligner's own registers                  +1.06           +0.64
blanking select from blank_q             +1.76           +2.18
any path into a sample register          +0.78           +0.415
=======================================  ==============  ==============

The worst path into a sample register now runs from a FIFO's read pointer
through head_error into the new blanking-select gate and its buffer tree.
Hold at the fast corner is unchanged on both paths.

The release run of release 1.2 rebuilt the same layout from a clean
checkout (final DEF 36529e5a6cae) and signed it off, with the figures of
run record 017.

16. Release 2.0
===============

Release 2.0 is a new base layout of both levels. Its function is that of
release 1.2 exactly: the RTL is release 1.2's patched RTL, and the model
and testbench carry their ECO 1 changes. Both levels are placed and routed
again from that source, with spare cells for later metal-only changes. The
outline, ports, pin placement, clocks, modes, floorplan and grid of release
1.2 are kept.

16.1 Changes from release 1.2
-----------------------------

The following table lists what changed.

=======================  =====================================================
Item                     Change
=======================  =====================================================
RTL                      ECO 1 in the source (section 15.1), no other change
Layout                   both levels from the source, no frozen database
Spare cells              clusters in both levels (section 16.2), placed by
                         their own stage after placement
Top placement            logic kept out of the channels beside the partitions
                         while it is placed, because no cluster fits there
                         (10 um link channels) or may stand there (west clock
                         channel); port and clock buffers still use them
Scan chains              at most 1,250 flip-flops, spare flip-flops included
Retired                  the ECO's patches, configuration, design file, netlist
                         patch script and frozen-start check
=======================  =====================================================

16.2 Spare cells
----------------

A metal-only change is planned at up to about 20 gates and 4 flip-flops
near the logic it changes. Spare cells stand in clusters, each with the
cells of the following table, placed as one group in two rows. The masters
are the most used drive-1 cells of each function in both levels' netlists
(release 1.2) and in ECO 1's netlist change, and the same in both levels.
The exclusive-OR is an XNOR2, the form both levels use most (6,891 in the
partition against 1,494 XOR2). The flip-flop is the scan flip-flop with
asynchronous reset that both levels use most (4,640 in the partition, 4,490
in the top).

=================  ======  =================  ==================================
Cell               Count   Master             Connection
=================  ======  =================  ==================================
Flip-flop          2       sg13g2_sdfrbpq_1   D low, RESET_B high, CLK on the
                                              ungated clock, in a scan chain
NAND2              2       sg13g2_nand2_1     inputs low, output open
NOR2               2       sg13g2_nor2_1      inputs low, output open
Inverter           2       sg13g2_inv_1       input low, output open
AND2, OR2          1 each  sg13g2_and2_1,     inputs low, outputs open
                           sg13g2_or2_1
MUX2               1       sg13g2_mux2_1      inputs low, output open
XNOR2              1       sg13g2_xnor2_1     inputs low, output open
A21OI, O21AI       1 each  sg13g2_a21oi_1,    inputs low, outputs open
                           sg13g2_o21ai_1
Strong buffer      1       sg13g2_buf_8       input low, output open
Tie low            4       sg13g2_tielo       28 pins, at most 8 each
Tie high           1       sg13g2_tiehi       2 reset pins
Total              20                         295.7 um2, 78.2 um of row
=================  ======  =================  ==================================

The cells are named ``spare_<cluster>_<role>`` (for example
``spare_12_nand2_1``). Gates and tie cells are dont_touch, so that repair
and sizing leave them. The flip-flops are sinks of the ungated clock tree
and are stitched into the nearest chain with room, ahead of a flip-flop
whose predecessor lies outside any sample segment. A later change that
uses a spare flip-flop rewires only its D and Q. In the top they are sinks
of the late band tree, never of the sample branch or a gated leaf. In the
partition each pair stands alone at its cluster centre, and with them as
sinks the tree builder made the tree one level deeper for every register
(latency 1.39 to 1.68 ns against 1.13 to 1.43 ns). There they are taken off
the clock while the tree is built, and each pair then gets a leaf buffer
of its own, a copy of the nearest leaf's buffer on that leaf's parent net.

Every logic cell must reach a cluster centre within 250 um of routed
distance, counted round the SRAM strips (partition) or the partitions (top)
and their halos. The stage cuts the core without those obstacles into
rectangles at each obstacle's south and north edge, and tiles each
rectangle with the fewest tiles whose half width plus half height is at
most 200 um. Each tile that holds logic gets a cluster at the clear point
of the tile with the least cell area round it, as long as every corner of
the tile stays within 230 um, which leaves 20 um for the cluster's own
size. A tile without such a point is halved. Further clusters stand at the
centroids of the named control blocks, unless a tile's cluster stands next
to the centroid. No cluster stands over an obstacle, in a placement
blockage (the strip sides), within 20 um of a pin edge, in the top's west
clock channel, or in the partition's Berlekamp-Massey zone (the central
half of the loop's cells in each direction, whose Metal5
tracks stay free). The count follows from the floorplan as in the
following table.

===============================  ==================  =====  ====================
Partition rectangle              Size (um)           Tiles  Grid
===============================  ==================  =====  ====================
Lane band                        1,404 x 40          4      1 x 4
Logic column beside each strip   692 x 157, four     12     1 x 3 each
Deskew band                      1,404 x 90          5      1 x 5
Decoder band                     1,404 x 350         14     2 x 7
Codeword band                    1,404 x 250         10     1 x 10
North band                       1,404 x 48          4      1 x 4
Centroids                        -                   4      deskew control,
                                                            decoder control,
                                                            register block,
                                                            BIST engine
Total, at most                                       53
===============================  ==================  =====  ====================

In the top the band (5,773 x 170 um) takes 26 tiles in one row, and the
centroids of the aligner, the core registers, the AXI slave and the four
slices 7 more, 33 in all. Tiles without logic and centroids served by a
tile's cluster are left out, and halved tiles add one each, so the counts
are estimates. The release layout has 49 clusters in the partition and 29
in the top (doc/spares.rst). A cluster is placed in its two rows and held
there while the design is legalized round it, in this and every later
stage.

The partition's utilization with spares is derived from release 1.1's
measured cell area (657,359 um2 of cells and 385,067 um2 of SRAM in a core
of 1,974,920 um2, 52.8%). At most 53 clusters add 15,672 um2, 0.8 point,
which gives at most 53.6% against the limit of 54%. Should the final layout
pass 54%, the clusters are made fewer or smaller, and the outline stays.
The top's 33 clusters add 9,758 um2. Spare cells do not switch, so the
drop and current density are those of the logic.

The partition's chains hold 1,182 or 1,183 flip-flops and take at most 106
spare flip-flops, the top's hold 1,195 to 1,200 and take at most 66. Each
spare goes to the nearest chain with room, and no chain may pass 1,250.

16.3 Checks
-----------

The spare stage runs right after placement, so the partition's flow in
continuous integration creates the spares, and the own floorplan and scan
check reads that database: clusters and masters, the reach rule, the ties
and their fanout, the open outputs, the keep-out zones and the utilization.
On the databases after the clock tree and at the end it checks that every
spare flip-flop is on an allowed clock leaf and in a chain, and that no
chain passes 1,250. Each item has a bad case that must fail. Sign-off
reads the spare cells as part of the netlist.

16.4 Result
-----------

The release layout has the spare cells of the following table (run record
020, whose layouts equal those of the last trials of run record 018).

===========================================  ==================  ==================
Quantity                                     Partition           Top
===========================================  ==================  ==================
Clusters                                     49                  30
Spare cells, area                            980, 14,492 um2     600, 8,872 um2
Worst reach of a logic cell, routed          226 um              218 um
Spare flip-flops, chains with them           98; 1,201 to 1,219  60; 1,208 to 1,217
Utilization at the final layout, spares in   53.71%              not limited
===========================================  ==================  ==================

The partition has 45 tile clusters and the 4 centroid clusters, where the
floorplan gives 49 tiles: tiles without logic are left out, and the
deskew band's middle tile was halved. Its utilization is 0.1 point above
the estimate, because its hold repair reads the SRAMs' clock pins as
sign-off does (run record 018). The top has 25 tile clusters of the 26
tiles and 5 centroid clusters, since the centroids of the AXI slave and of
slice 0 lie next to a tile's cluster.

17. ECO 2 (correction limit)
============================

Release 2.1 is release 2.0 with ECO 2, a metal-only change of the
partition. It adds CORRECTION_LIMIT, LINK_CONFIG bit 7 (specification,
sections 3.6 and 3.8). The change is made on release 2.0's routed
partition with its spare cells and wiring alone, so that only the masks
from Metal1 to Metal5 and their vias change. The RTL, testbench and scripts
of release 2.0 stay as they are and make rebuilds its databases, which are
the start. The RTL, model and testbench changes are patches in ``eco/``
that make applies to a copy under ``build/eco2/src``. The top's layout does
not change, and it is signed off again with the changed partition inside.

17.1 Reason
-----------

With eight corrections, a received word with more than eight symbol errors
can lie within distance 8 of another codeword. The decoder then delivers
that codeword as a good frame, and the beamformer uses wrong samples
without a flag. For a random word the chance is the share of the space that
the decoding spheres cover, q^k V_t / q^n = V_t / q^16, with
V_t = C(n,t) (q - 1)^t the words at distance t from a codeword. For n = 248
and q = 256 that is 1.66 x 10^-5 at t = 8, close to 1/8! (2.48 x 10^-5 at
the full length of 255). Decoding only up to seven errors gives
2.17 x 10^-9, smaller by V_8 / V_7 = (n - 7)(q - 1)/8 = 7,682. The word is
then flagged uncorrectable and can be blanked (CONTROL bit 0). The limit
costs the correction of codewords with exactly eight errors.

17.2 RTL change
---------------

The patch ``eco/rtl.patch`` changes the modules of the following table.

==============  ============================================================
Module          Change
==============  ============================================================
dfr_link_regs   CORRECTION_LIMIT register (1 flip-flop, reset 0) written
                with LINK_CONFIG, read back in bit 7
dfr_rs_chien    the fail flag loads result_fail OR (CORRECTION_LIMIT AND
                result_length = 8) in the result_valid cycle
dfr_rs_decoder  the limit passed to the root search
dfr_link        the limit from the registers to the decoder
==============  ============================================================

The degree is read only in the result_valid cycle. The root search's
length register still holds the previous codeword's degree then, and
result_length is not the result in other cycles, so neither an earlier nor
a later point gives the codeword's own degree (review DR-25). The patch
decodes the degree exactly, so that it and the gates compute the same
function for every degree value.

17.3 Gate-level change
----------------------

The nets of the change are found from register names, which the release
netlist keeps: the LINK_CONFIG write enable and its inverse share AND terms
of am_age_limit[0]'s next state with request_data[0] and the bit itself,
the read select shares an AND term of cfg_rdata[0]'s next state with
am_age_limit[0], and the load paths of the root search's length and fail
registers give result_length and result_fail. The change uses the spare
cells of the following table, chosen by ``flow/eco2.tcl`` as the nearest
free spare of each master to the centre of the pins that the gate joins,
in routed distance round the SRAM strips. The decode's gates all go to the
centre of the decoder pins, since the limit is static.

===================  =================  ======================================  ========
Spare                Master             Function                                Distance
===================  =================  ======================================  ========
spare_28_ff_0        sg13g2_sdfrbpq_1   CORRECTION_LIMIT                        10 um
spare_28_mux2        sg13g2_mux2_1      hold or write data bit 7, selected by   10 um
                                        the inverse write enable
spare_28_buf         sg13g2_buf_8       branch of the reset leaf, which had     60 um
                                        8 loads (DR-27)
spare_28_and2        sg13g2_and2_1      read select AND the limit               50 um
spare_28_or2         sg13g2_or2_1       into cfg_rdata[7]'s D                   70 um
spare_29_nor2_0      sg13g2_nor2_1      length bits 1:0 zero                    90 um
spare_29_inv_0       sg13g2_inv_1       the limit inverted                      120 um
spare_29_nor2_1      sg13g2_nor2_1      length bit 2 zero and the limit         120 um
spare_29_and2        sg13g2_and2_1      length bits 2:0 zero and the limit      120 um
spare_29_a21oi       sg13g2_a21oi_1     NOT (length bit 3 AND the term above,   100 um
                                        OR result_fail)
spare_29_inv_1       sg13g2_inv_1       into the fail flag's load pin           120 um
===================  =================  ======================================  ========

That is 1 flip-flop, 9 gates and 1 buffer in two clusters, against the
plan's limit of about 20 gates and 4 flip-flops for a metal-only change.
Length bit 3 arrives last of the result, so it enters the last gate. The
flip-flop keeps its clock leaf, scan input and scan enable, and its Q net,
the next chain flip-flop's scan input, takes the three new loads (DR-28).
Its RESET_B leaves its tie for the register block's reset leaf of
am_age_limit[0], which had 8 loads, so the spare buffer takes that leaf's
nearest load (u_regs.increment[20]) and the flip-flop's RESET_B. The
script counts every net's loads before it taps it and stops on a net left
above 8. The spare gates, ties and tie nets are dont_touch, which the
script lifts on each used spare and its tie nets for its edit alone. A used
input leaves its tie, and unused inputs stay tied.

17.4 Paths that the change lands on
-----------------------------------

The following table gives the slack at the changed endpoints on
sign-off's extraction, before the change (``flow/eco2_start.tcl`` on the
start database) and after it (the ECO stage), at the slow corner for setup
and the fast corner for hold.

=============================  ==============  ==============  ==============
Endpoint                       Before          After           Hold after
=============================  ==============  ==============  ==============
u_decoder.u_chien.fail         +2.598 ns       +1.482 ns       +0.315 ns
u_regs.cfg_rdata[7]            +3.724 ns       +3.500 ns       +0.350 ns
=============================  ==============  ==============  ==============

The new flip-flop's D path and the reset branch have more than 3 ns of
setup slack. A first trial decoded the degree with the limit's NAND2 in
the cluster between the register block and the decoder (spare_22) and
length bit 3 four gates from the flag, and left +0.746 ns on the fail
flag, so the decode was rearranged as above.

17.5 Routing and frozen items
-----------------------------

Only nets whose pins change lose their wires, and incremental global and
detailed routing routes them again. TopMetal1, the grid and every pin
shape stay as they are. The change touches 29 nets: 11 signal nets tapped
or cut (request_data[7], the inverse write enable, the limit's Q net, the
reset leaf, the read select, cfg_rdata[7]'s old next state, the four
result_length bits and result_fail), the 8 tie nets of the used spares and
10 new nets. The detailed router may shift a routed neighbour by a track
where it must reach a used spare's pin, and no more than one at each of the
11 spares, so the ceiling on nets rerouted is 29 + 11 = 40. No antenna
diode can be added, so a long new net into a gate must meet the antenna
rule by layer changes. The antenna check after the route found no
violation.

The partition's sign-off configuration (``signoff/dfr_link_eco2.toml``)
keeps ports, pins, pin order, outline, base layers (every cell, fill
included, with its master and place) and the clock tree from the start
database, with TopMetal1 as a kept layer, and holds cells added, removed,
resized and moved at 0 and nets rerouted at 40. The top's
(``signoff/dfr_top_eco2.toml``) keeps every item and every layer of the
top's own layout, with no net rerouted, and names the partition's ECO 2
views, its sign-off report and the patched partition RTL (DR-26).

17.6 Checks
-----------

The patched RTL is synthesized as the reference of the equivalence check,
and the ECO's final netlist is proved equal to it. The partition bench
takes codewords of seven, eight and nine or more errors with the bit at 0
and 1, eight- and two-error codewords back to back in both orders (DR-25),
writes on both sides of the boundary of specification section 3.8, the
bit's read-back, the partition's reset alone and BIST. The top bench sets
the bit of each link through AXI and sees an eight-error frame corrected
with the bit at 0 and blanked with it at 1 (DR-26). The own checks run on
the ECO's final netlists and layouts: scan shift of all 20 chains, memory
BIST, the four-state check, flat timing, IR drop and current density, the
decoder interval on the patched RTL, check-views and the floorplan and scan
check, which judges the spares that the ECO lists as used
(``spares_used.json``) and every other spare as before.

17.7 Result
-----------

The release run of release 2.1 (run record 023) gave the figures of the
following table.

==========================================  ==================================
Quantity                                    Release 2.1
==========================================  ==================================
Cells added, removed, resized, moved        0, 0, 0, 0
Nets rerouted                               32, ceiling 40
Spares used                                 11 of the partition's 980
Partition setup and hold at sign-off        +0.854 and +0.103 ns, as release
                                            2.0
Fail flag setup, sign-off's extraction      +1.482 ns
Partition sign-off                          SIGNOFF PASS, 30 checks
Top sign-off                                SIGNOFF OPEN, 29 checks passed;
                                            the frozen check refuses a start
                                            equal to the final layout
==========================================  ==================================

18. Release 3.0
===============

Release 3.0 is a new base layout of both levels. Its source is release
2.1's with ECO 2 part of it and three faults of the RTL mended: the event
time-out against a stored backlog (section 3.2), the order in which
``bist_done`` and ``bist_fail`` cross into ``tck`` (interface
specification, section 4.7), and the assertion of either reset inside the
register crossing (section 6.3). The outline, clocks, modes, floorplan and
grid of release 2.1 are kept, and the partition gains one port.

18.1 Changes from release 2.1
-----------------------------

The following table lists what changed.

=======================  =====================================================
Item                     Change
=======================  =====================================================
RTL, partition           ECO 2 in the source (section 17.2); the codeword
                         buffer raises ``event_ready`` when a decoded event
                         frame would be three edges from its transfer with
                         no backlog, timed by a countdown from the event
                         codeword's list
RTL, top                 each slice relays ``event_ready``, and the aligner's
                         time-out counter starts from it; the TAP samples
                         each link's ``bist_fail`` once its synchronized
                         ``bist_done`` is 1; a second synchronizer of each
                         reset pin clears the crossing's feeding registers
                         synchronously, the AXI outputs are gated by the
                         asynchronous reset, and each slice delays a
                         partition's answer valid by two stages
Registers                partition 4,738 (4,731 before), top 4,884 (4,860
                         before), by synthesis
Ports and pins           partition output ``event_ready`` on the north edge
                         between the frame bus's controls and the register
                         bus, with the north outputs' budget of 4.0 ns
Scan chains              the top's chains hold up to 1,230 flip-flops before
                         the spare flip-flops are stitched in, and at most
                         1,250 with them
Layout                   both levels from the source, no frozen database,
                         spare clusters placed again by their stage
Retired                  ECO 2's patches, script, make rules, checks and
                         configurations, kept in the tree as they ran at
                         commit 69fb35f and no longer built
=======================  =====================================================

18.2 Result
-----------

The release run of release 3.0 (run record 025) gave the figures of the
following table. The top's sign-off figures come from its second whole run
on the same build.

==========================================  ==================================
Quantity                                    Release 3.0
==========================================  ==================================
Partition sign-off                          SIGNOFF PASS, 29 checks
Top sign-off                                SIGNOFF PASS, 30 checks
Setup and hold at sign-off, partition       +0.856 and +0.077 ns
Setup and hold at sign-off, top             +0.326 and +0.099 ns
Flat insertion and skew, slow               2.950 and 0.734 ns
Spare clusters                              partition 50, top 31
Partition utilization, spares in            54.22%, over the 54% of section
                                            16.2 (run record 024)
Event time-out margins at 160 cycles        6 cycles before an overflow and
                                            6 cycles above the latest valid
                                            set (run record 024)
==========================================  ==================================

19. Release 3.1
===============

Release 3.1 is a new base layout of both levels. Its source is release
3.0's with three faults of the RTL mended: the event time-out against an
arming after the early links' ``event_ready`` (section 3.2), the register
chain left busy by a reset pulse that no clock edge sampled, and the AXI
ports released before the AXI half of the crossing had been cleared
(section 6.3). The outline, clocks, modes, floorplan and grid are
release 3.0's, and the partition's ports and function are unchanged.

19.1 Changes from release 3.0
-----------------------------

The following table lists what changed.

=======================  =====================================================
Item                     Change
=======================  =====================================================
RTL, top                 the aligner's time-out counter runs in every state
                         while an event frame inside the mask is pending,
                         from the rise of its link's ``event_ready`` until
                         an event frame of the link is taken from its FIFO
                         head, and the frame FIFO gives the event flags of
                         all four entries; the chain and crossing clears and
                         the bridge's reset samplers take the reset
                         synchronizers' own outputs; the AXI ports are
                         released by a two-register chain after the clear
RTL, partition           the reset synchronizer's own output is a port of
                         its module, left open in the partition
Registers                top 4,898 (4,884 before), partition
                         4,738, by synthesis
Synthesis                highest effort at both levels, the partition's
                         netlist 1.4% smaller
Partition clock tree     spare flip-flops take copies of leaves that clock
                         registers alone; the leaf clusters have no span
                         bound
Layout                   both levels from the source, spare clusters placed
                         again by their stage
=======================  =====================================================

19.2 Result
-----------

The release run of release 3.1 (run record 026) gave the figures of the
following table.

==========================================  ==================================
Quantity                                    Release 3.1
==========================================  ==================================
Partition sign-off                          SIGNOFF PASS, 29 checks
Top sign-off                                SIGNOFF PASS, 30 checks
Setup and hold at sign-off, partition       +0.735 and +0.073 ns
Setup and hold at sign-off, top             +0.273 and +0.097 ns
Flat insertion and skew, slow               3.033 and 0.602 ns
Spare clusters                              partition 52, top 31
Partition utilization, spares in            53.49% (53.28% after the clock
                                            tree)
Event time-out, arming after event_ready    time-out 240 to 245 cycles after
                                            link 0's EVENT at its pins, 27 or
                                            more cycles before the overflows
                                            of release 3.0 (run record 026)
Reset pulses at the register crossing       every access answered as section
                                            5.2 of the interface
                                            specification gives, and the next
                                            one with OKAY
==========================================  ==================================

20. Release 3.2
===============

Release 3.2 changes the top's transmit-event aligner alone: each event
wait is timed from its own event frames (section 3.2). The partition's
source is release 3.1's and its layout came out the same. The top has a
new layout in release 3.1's outline, clocks, modes, floorplan and grid.

20.1 Changes from release 3.1
-----------------------------

The following table lists what changed.

=======================  =====================================================
Item                     Change
=======================  =====================================================
RTL, top                 the aligner keeps, for each link, the number of
                         ``event_ready`` rises held and the ages of its
                         first two pending event frames; in armed the
                         time-out counter follows the greatest first-frame
                         age of the links inside the mask, and it is 0
                         outside armed
Registers                top 4,974 (4,898 before), by synthesis
Scan chains, top         1,240 to 1,243 flip-flops with spares, of 1,250
Layout                   the top from the source, spare clusters placed
                         again by their stage
=======================  =====================================================

20.2 Result
-----------

The release run of release 3.2 (run record 027) gave the figures of the
following table.

==========================================  ==================================
Quantity                                    Release 3.2
==========================================  ==================================
Partition sign-off                          SIGNOFF PASS, 29 checks
Top sign-off                                SIGNOFF PASS, 30 checks
Setup and hold at sign-off, partition       +0.735 and +0.073 ns
Setup and hold at sign-off, top             +0.180 and +0.097 ns
Flat register-to-register setup, slow       +0.565 ns
Flat insertion and skew, slow               3.051 and 0.598 ns
Spare clusters                              partition 52, top 30
Event time-out, arming right after a        the set leaves 349 to 382 cycles
time-out                                    after link 0's first EVENT, with
                                            link 3 late by 115 to 128 cycles
                                            and the next EVENT four or five
                                            codewords on, without a second
                                            time-out or an overflow
==========================================  ==================================
