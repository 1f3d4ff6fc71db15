.. ============================================================================
.. integration.rst
.. Notes for chip integration of the deframer
.. ============================================================================

===========================
Dedza-DFR integration notes
===========================

1. Block
========

``dfr_top`` is a hard block of 5,833.44 by 1,670.76 um in IHP SG13G2. Four
copies of the partition ``dfr_link`` (``u_link0`` to ``u_link3``) stand in a
row along the south edge, link 0 in the west. The top's own logic (frame
FIFOs, transmit-event aligner, sample register, AXI4-Lite registers, TAP and
BIST control) fills a band of 170 um along the north edge. The core clock
runs at 133.3 MHz (7.5 ns at the slow corner), and supply enters only at ten
taps on TopMetal2.

Release 3.2 changes the top's transmit-event aligner alone: each event
wait is timed from its own event frames (interface specification, section
4.6, revision 3.2). The partition's source is release 3.1's and its layout
came out the same; the top has a new layout. The top's ports, their pin
placement, the outline, clocks, modes, floorplan and grid are those of
release 3.0, and so are the partition's ports and pins.

Every figure in these notes comes from the release run of release 3.2
(run record 027), unless it names another run. In that run the partition
was built from a clean checkout of commit 311bf45 with an empty build
folder and signed off, and the top was built on the same build at commit
6abe067, whose changes from 311bf45 are in the top's aligner, testbench
and documents alone, and signed off; the hand-off views and the own checks
ran on that build.

2. Pins
=======

Every signal pin is a shape of 0.20 by 0.72 um on the die edge, Metal3 on
the west edge and Metal4 on the north and south edges. The following table
gives the pins by group, read from the final DEF of the release run of
release 1.1 (commit ae7ac86, run record 013). Releases 2.0, 3.0, 3.1 and 3.2 place
every pin by the same floorplan script, so the pins stand where they stood. Positions
are pin centres in um from the die's southwest corner. The capacitance is
that of release 1.1's hand-off Liberty at the slow corner
(``dfr_top_slow.lib``), which counts the port's own wire up to its first
buffer. It was not read again from the later releases' Liberty.

=============================  =====  ======================================  ==================
Pins                           Edge   Position (um)                           Input cap. (pF)
=============================  =====  ======================================  ==================
``clk``                        west   y = 39.90                               0.0234
``axi_clk``                    west   y = 49.98                               0.0081
``lane0_data`` to              south  x = 95.52 to 5,042.40, 10 um apart      0.0208 to 0.1590
``lane7_data``                        (next table)
``scan_en``, ``scan_in``,      west   y = 1,470.84 to 1,514.52                0.0060 to 0.3447
``scan_out``
``tck``, ``tms``, ``tdi``,     west   y = 1,515.78 to 1,519.98                0.0093 to 0.0681
``tdo``, ``trst_n``
``rst_n``                      west   y = 1,521.24                            0.0085
``tx_event``                   west   y = 1,522.08                            0.0754
``irq``                        west   y = 1,523.34                            output
``s_axi_*``                    west   y = 1,524.60 to 1,640.10                0.0001 to 0.0270
``sample_data[767:0]``         north  x = 34.08 (bit 0) to 5,782.56 (bit      output
                                      767), in bit order
``sample_valid``,              north  x = 5,790.72 and 5,798.88               output
``sample_first``
=============================  =====  ======================================  ==================

``scan_in[18]`` carries a long net inside the block (0.345 pF at the slow
corner), so the chip's driver for it should be no weaker than the
constraints' ``sg13g2_buf_4``. ``tx_event`` drives its hold delay next
to its pin, and ``make check-views`` in the release run puts the slew at
the ``tx_event`` pin at up to 0.140 ns at the slow corner with that driver.

The lanes enter under their partitions, bit 0 in the west, as the following
table gives.

=========  ==========  =============  ==============
Lane       Partition   Bit 0, x (um)  Bit 31, x (um)
=========  ==========  =============  ==============
lane0      u_link0     95.52          405.60
lane1      u_link0     425.76         735.36
lane2      u_link1     1,531.20       1,841.28
lane3      u_link1     1,861.44       2,171.04
lane4      u_link2     2,966.88       3,276.96
lane5      u_link2     3,297.12       3,606.72
lane6      u_link3     4,402.56       4,712.64
lane7      u_link3     4,732.80       5,042.40
=========  ==========  =============  ==============

The clock pins stand at the south end of the west edge, next to the chip's
clock pad. Channel ``c`` of the sample bus is ``sample_data`` bits
``12c+11`` to ``12c``, so the channels leave in order from west to east.

3. Clocks
=========

The block takes the clocks of the following table.

==========  ===============  =======  ===================================================
Clock       Port             Period   Requirement at the block's pins
==========  ===============  =======  ===================================================
clk         ``clk``          7.5 ns   core clock
axi_clk     ``axi_clk``      15 ns    clk divided by two outside the block, rising edges
                                      on every other rising edge of clk, timed as
                                      synchronous to clk
tck         ``tck``          40 ns    TAP clock, asynchronous to clk
scan_clk    ``clk``,         40 ns    shift mode only, driven into both ports by the
            ``axi_clk``               chip's test clock multiplexer
==========  ===============  =======  ===================================================

Both functional clocks are timed with 0.23 ns of setup and 0.05 ns of hold
uncertainty and a derate of 5% on every cell and net, early and late.

The chip clocks every sender and receiver of the block's ports at the edge
of the block's ``clk`` and ``axi_clk`` pins. The port budgets of section 4
count from that edge, setup and hold, and the block's clock latency lies
inside them. Nothing in the chip needs to be balanced to the block's
latency.

The block's trees deliver clk and axi_clk to its registers with the
arrivals of the following table, measured flat by ``make check-views`` on
the hand-off views of the release run of release 3.2, with the hand-off
SPEF of each corner and without derate. The port registers are those that
capture the group's inputs or launch its outputs. The sample registers
hang on an early branch of the tree, so that the sample bus meets its
budget from the pin.

=================================  ========  ===========  =============  ===========  =============
Registers                          Clock     Slow mean    Slow range     Fast mean    Fast range
=================================  ========  ===========  =============  ===========  =============
every register (24,173)            clk       2.698 ns     2.307..2.905   1.313 ns     1.129..1.388
lane capture (256)                 clk       2.731 ns     2.675..2.779   1.312 ns     1.281..1.336
``tx_event`` capture               clk       2.522 ns     one register   1.253 ns     one register
sample bus launch (770)            clk       2.364 ns     2.307..2.534   1.180 ns     1.129..1.278
every register (160)               axi_clk   2.176 ns     2.171..2.184   0.989 ns     0.984..0.992
AXI input capture (103)            axi_clk   2.176 ns     2.171..2.184   0.989 ns     0.984..0.992
AXI output launch (7 slow, 5 fast) axi_clk   2.175 ns     2.173..2.182   0.989 ns     0.988..0.991
``irq`` launch                     axi_clk   2.179 ns     one register   0.989 ns     one register
=================================  ========  ===========  =============  ===========  =============

The clk register count holds the spare flip-flops of both levels (98 in
each partition, 60 in the top). The spare flip-flops' pairs take copies of
leaves that clock registers alone, and the flat timing check of the
release run reads an insertion of 3.051 ns with the 5% derate and a skew
of 0.598 ns at the slow corner, from a sample register to a partition's
register. The table reads the registers' clock pins without derate.

For the chip's own timing and for the Liberty model, the block's clock
latency is the mean over every register of a clock. In release 3.2 it is
2.70 ns for clk and 2.18 ns for axi_clk at the slow corner, and 1.31 and
0.99 ns at the fast corner. The chip needs it only where it times paths
inside the block itself, since the port budgets already hold it.

4. Port timing
==============

4.1 Budgets
-----------

The budgets of the following table are port delays against the edge at the
block's clock pin, except those of the scan and TAP ports, which count from
the mean clock arrival at the block's registers, as the tester's timing
does. The hand-off SDC gives the first with ``-clock`` alone and the second
with ``-reference_pin`` on the register nearest the mean. The budgets hold
with an ``sg13g2_buf_4`` driving every input and 10 fF on every output.

==========================================  =========  ===================  ===================
Ports                                       Clock      Input delay (ns),    Output delay (ns),
                                                       max / min            max / min
==========================================  =========  ===================  ===================
``lane0_data`` to ``lane7_data``            clk        3.0 / 0.0
``tx_event``                                clk        3.4 / 0.0
``sample_data``, ``sample_valid``,          clk                             3.8 / 0.0
``sample_first``
``s_axi_*`` inputs                          axi_clk    7.5 / 0.0
``s_axi_*`` outputs, ``irq``                axi_clk                         7.5 / 0.0
``scan_in``                                 clk        3.0 / 0.0
``scan_out``                                clk                             1.0 / 0.0
``tms``, ``tdi``, ``trst_n``                tck        10.0 / 0.0
``tdo``                                     tck                             10.0 / 0.0
==========================================  =========  ===================  ===================

In shift mode the same delays apply against the 40 ns scan clock, counted
from the mean clock arrival for every port, and the sample outputs' minimum
output delay is 1.0 ns there: the chip clocks their receivers at the pin,
which the mean arrival follows by more than 1.0 ns at every corner. ``rst_n``
and ``s_axi_aresetn`` have no input delay. They are bounded to 7.5 ns and
15 ns from the pin to their synchronizers (``rst_n``, in test mode, to every
register), without clock latency and without a hold check, because each
asserts asynchronously and is released through its synchronizer.
``scan_en`` is constant in each mode.

Every clocked input carries hold delay of about its register's clock
arrival at the fast corner, because its minimum delay of 0 ns counts from
the pin: the lanes inside the partition next to its lane pins, ``tx_event``
and the AXI inputs at the top next to their pins. The sample outputs carry
none.

The flat timing check (``make check-flat-timing``) of the release run, on
that run's hand-off views, times every group from the
reference of its budget across both levels' netlists, on the hand-off SPEF
of each corner, with the constraints' derate and uncertainty. Its worst
slack by group, in the functional mode, is given in the following table.

========================  =====  ==========  ==========  ==========  ===========
Ports                     From   Slow setup  Slow hold   Fast setup  Fast hold
========================  =====  ==========  ==========  ==========  ===========
lanes                     pin    +0.808 ns   +1.457 ns   +3.102 ns   +0.413 ns
``tx_event``              pin    +1.484 ns   +1.550 ns   +3.208 ns   +0.275 ns
sample bus                pin    +0.165 ns   +2.584 ns   +1.890 ns   +1.208 ns
AXI inputs                pin    +2.982 ns   +1.108 ns   +5.662 ns   +0.235 ns
AXI outputs and ``irq``   pin    +2.467 ns   +3.416 ns   +5.260 ns   +1.418 ns
``scan_in``               mean   +0.477 ns   +0.610 ns   +2.317 ns   +0.196 ns
``scan_out``              mean   +1.132 ns   +0.918 ns   +3.907 ns   +0.165 ns
TAP inputs                mean   +6.134 ns   +1.320 ns   +8.328 ns   +0.471 ns
``tdo``                   mean   +7.226 ns   +21.969 ns  +8.795 ns   +20.752 ns
========================  =====  ==========  ==========  ==========  ===========

Sign-off's slack check reads the same budgets on its own extraction. The
top's hand-off SPEF comes from ``flow/extract.tcl``, which takes each cut
layer's resistance from the technology LEF as sign-off does (run record
014). The partition's hand-off SPEF keeps the flow's extraction, from which
its Liberty view was written, so that the top's timing model and flat
timing read the lanes alike. In the release run every port group passes in
every mode and corner of the top's whole sign-off, and the flat timing
check's worst output setup slack is the sample bus's, +0.165 ns at the slow
corner. The sample registers stand in the band's slices, and the pins of
the sample bus along the north edge.

4.2 Timing model
----------------

The hand-off Liberty ``dfr_top_<corner>.lib`` times the block from its pins.
``make check-views`` in the release run found the following conventions in
that run's hand-off views, by comparing every port of the
groups below with flat timing of both levels' netlists and SPEF:

- The setup and hold arcs hold the constraints' 5% derate. The chip must
  not derate them again.
- The clock-to-output arcs hold no derate. The chip's own cell delay derate
  applies to them.
- No arc holds clock uncertainty or an input driver. Check tables are read
  at the slew at the pin, and delay tables at the total capacitance of the
  output net, of which the model's pin capacitance is the block's own
  part.

Under these conventions the model and flat timing differ by the amounts of
the following table, model minus flat, as the largest difference of any
port of each group and side. The check fails a port that differs by more
than 50 ps.

=============  ==============  ==============  ==============  ==============
Ports          Slow setup      Slow hold       Fast setup      Fast hold
=============  ==============  ==============  ==============  ==============
lanes          +0.038 ns       -0.042 ns       -0.022 ns       +0.027 ns
``tx_event``   +0.007 ns       +0.007 ns       +0.001 ns       -0.002 ns
sample bus     +0.004 ns       +0.001 ns       +0.001 ns       0.000 ns
AXI inputs     +0.001 ns       +0.001 ns       0.000 ns        0.000 ns
AXI outputs    +0.006 ns       -0.005 ns       +0.002 ns       -0.001 ns
``irq``        +0.004 ns       -0.003 ns       +0.001 ns       -0.001 ns
=============  ==============  ==============  ==============  ==============

The lanes are timed in the model through the partition's own Liberty view,
which accounts for their larger differences. Note that at the slow corner
the model asks up to 42 ps less lane hold than flat timing, so the chip's
hold margin on the lanes should cover it there.

The typical corner, the shift and bist modes, the scan and TAP ports and
``rst_n`` are not compared.

5. Resets
=========

The block has three resets, each asserted asynchronously and each acting
alone as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 14 28 20 38

   * - Reset
     - Resets
     - Keeps
     - While asserted and at release
   * - ``rst_n``
     - the four partitions, the frame FIFOs, the aligner (to idle), the
       core registers, the register chain and both halves of the register
       crossing
     - ID, RESET_STATUS and the AXI channels
     - lane inputs and ``tx_event`` are ignored, ``sample_valid`` and
       ``sample_first`` are 0 and ``sample_data`` holds. Core accesses end
       with SLVERR until RESET_STATUS reads 0x1F. ``tx_event`` is sampled
       as given in the interface specification, section 5.2.
   * - ``s_axi_aresetn``
     - the AXI channels, the ``irq`` register, the RESET_STATUS sampling
       and both halves of the register crossing
     - the core, the aligner, the counters, the core registers and the
       partitions
     - the ready and valid outputs, ``s_axi_rdata`` and ``irq`` are 0 and
       the responses OKAY, up to the fourth ``axi_clk`` edge after release.
       An open core access is abandoned cleanly. The ready outputs rise at
       the fifth ``axi_clk`` edge after release.
   * - ``trst_n``
     - the TAP
     - everything outside the TAP
     - the TAP is in Test-Logic-Reset with IDCODE current, ``test_mode``,
       ``bist_run`` and ``tdo`` are 0, and a BIST in progress stops. It is
       released without a synchronizer.

At power-up the clocks must run while ``rst_n`` and ``s_axi_aresetn`` are
held low for at least four clk cycles, because the reset synchronizers have
no reset of their own. ``trst_n`` must be asserted at power-up. The two
functional resets may then be released in any order. Software reads
RESET_STATUS (0x004) until it shows 0x1F before it accesses any address
from 0x010 up.

While SCAN_MODE is current, ``rst_n`` reaches the registers without its
synchronizer (interface specification, section 5.6), so it must stay high
during a scan test unless a reset of the scan state is intended. A pulse
of either reset of any length, also one between two clock edges, ends an
open core access and leaves the register crossing ready for the next.

6. Test
=======

6.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Shift
registers take ``tdi`` into their most significant bit, so the least
significant bit is shifted in first. ``tdo`` changes on the falling edge of
``tck``. The instructions for test are given in the following table.

=====  ==========  ==================================  ====================================
IR     Name        Data register                       Effect while current
=====  ==========  ==================================  ====================================
0001   IDCODE      32 bits, captures 0x1DF0_1001       none, current after reset
1000   SCAN_MODE   BYPASS                              ``test_mode`` = 1
1001   MBIST       9 bits, bit 0 ``run``, bits 4:1     ``bist_run`` = 1 to all partitions
                   ``bist_done[3:0]``, bits 8:5
                   ``bist_fail[3:0]``
other  BYPASS      1 bit, captures 0                   none
=====  ==========  ==================================  ====================================

The instruction, ``test_mode`` and ``bist_run`` change on the falling edge
of ``tck`` in Update-IR.

6.2 Scan test
-------------

A scan test runs in these steps:

1. Reset the TAP with ``trst_n`` or five ``tck`` edges with ``tms`` high.
2. Load SCAN_MODE (1000) through Shift-IR and Update-IR.
3. Switch ``clk`` and ``axi_clk`` to the 25 MHz shift clock.
4. Hold ``scan_en`` high and shift all 20 chains together through
   ``scan_in[19:0]`` and ``scan_out[19:0]``, 1,219 cycles for the longest.
5. To leave, set ``scan_en`` low, return the functional clocks, load IDCODE
   or reset the TAP, and apply ``rst_n`` and ``s_axi_aresetn``, because the
   registers then hold scan data.

Of the scan test, only shift is timed (mode shift). The data path is not
specified to work while SCAN_MODE is current, because its clock gates are
held open. The chains are given in the following table, with lengths
traced on the final layouts of the release run, spare flip-flops included
(each chain may hold at most 1,250).

==============  ==========================  ===============================
Chains          Ports                       Flip-flops
==============  ==========================  ===============================
``u_linkL``     ``scan_in[4L+3:4L]``,       1,204, 1,201, 1,204, 1,219
                ``scan_out[4L+3:4L]``       (4,828 a partition, 98 spares)
top             ``scan_in[19:16]``,         1,208, 1,215, 1,217, 1,215
                ``scan_out[19:16]``         (4,855, 60 spares)
==============  ==========================  ===============================

In the release run, ``make check-scan`` shifted the 24,167
flip-flops through all 20 chains of the final netlists without error. The
TAP's own flip-flops are in no chain.

6.3 Memory BIST
---------------

The memory BIST runs the March C- test on the four SRAMs of each partition
at the functional clock, in these steps:

1. With the clocks running and the core out of reset, load MBIST (1001).
2. Wait about 1,550 clk cycles (11.6 us), after which ``bist_done`` of
   each partition rises.
3. Read the 9-bit data register through Capture-DR and Shift-DR, repeating
   until bits 4:1 read 1111. The test passes when bits 8:5 read 0000.
4. Load another instruction or reset the TAP. The data paths leave reset,
   the lanes lock again and the aligner waits for the next ``tx_event``.
   The registers and counters keep their values.

Traffic in flight when MBIST is loaded is lost. In the release run,
``make check-mbist`` ran the test on the final netlists, and it
ended with done 1111 and fail 0000.

7. Supply and layers
====================

7.1 Supply taps
---------------

VDD and VSS enter only at the ten taps of the following table. Each tap is
a TopMetal2 pin on the die edge, 26 um along the edge and 10 um deep, at
the end of one of the block's TopMetal2 straps or, for the north taps, of a
stub (section 7.2). The positions are pin centres from the final DEF of the
release run, and the sign-off configuration (``signoff/dfr_top_shared.toml``,
which ``signoff/dfr_top.toml`` includes) places its supply sources at the
same points.

=====  ========  ==========  ==========
Net    Tap       x (um)      y (um)
=====  ========  ==========  ==========
VDD    west 0    5.00        720.24
VDD    west 1    5.00        1,120.24
VDD    east 0    5,828.44    720.24
VDD    east 1    5,828.44    1,120.24
VDD    north     2,898.72    1,665.76
VSS    west 0    5.00        680.24
VSS    west 1    5.00        1,080.24
VSS    east 0    5,828.44    680.24
VSS    east 1    5,828.44    1,080.24
VSS    north     2,934.72    1,665.76
=====  ========  ==========  ==========

The block draws 273.7 mA on each net at the workload (328.4 mW at 1.2 V)
and 351.2 mA at 1.25 times peak power (the workload's current times
1.2834), from the top's whole sign-off run in the release run.

The currents split between the taps as the following table gives, from the
grid note that the own IR check wrote from that run (doc/grid_note.rst).
The taps of each net add up to the net's current within 5%.

=====  ========  ==============  ================
Net    Tap       Workload (mA)   1.25 x peak (mA)
=====  ========  ==============  ================
VDD    west 0    81.30           104.34
VDD    west 1    44.38           56.96
VDD    east 0    81.58           104.70
VDD    east 1    44.31           56.87
VDD    north     22.05           28.30
VSS    west 0    78.81           101.14
VSS    west 1    47.02           60.34
VSS    east 0    75.54           96.95
VSS    east 1    44.69           57.35
VSS    north     27.64           35.47
=====  ========  ==============  ================

The chip's core ring must carry these currents at no more than 70% of
TopMetal2's DC limit of 16 mA/um from the technology LEF, which gives the
widths of the following table.

===================================  ============  ==================
Ring segment carries                 Current       Minimum width
===================================  ============  ==================
one tap (VDD east 0)                 104.7 mA      9.3 um
one edge's two taps (VDD east)       161.6 mA      14.4 um
the whole block from one feed        351.2 mA      31.4 um
===================================  ============  ==================

Each ring segment must also cover its tap over the whole 26 um along the
edge.

7.2 Layers
----------

The block uses every metal layer over its whole outline, as the following
table gives, and its LEF obstructs all of them, so the chip routes around
the block and reaches it only at its pins and taps.

===========  ===========================================================
Layer        Use in the block
===========  ===========================================================
Metal1       cell rails and pins of both levels
Metal2       signal routing of both levels
Metal3       signal routing, west edge pins
Metal4       signal routing, north and south edge pins, SRAM supply pins
Metal5       signal routing and supply straps of the partitions
TopMetal1    top signal routing and clock trunks, partition supply pins,
             top supply straps and the east and west ring sides
TopMetal2    supply straps (26 um at 80 um), north and south ring sides,
             north tap stubs, supply taps
===========  ===========================================================

Each north tap is the end of a 26 um TopMetal2 stub that runs from the
north edge down to its net's northmost strap. The VDD stub at
x = 2,898.72 um reaches the VDD strap at y = 1,600.24 um, and the VSS stub
at x = 2,934.72 um the VSS strap at y = 1,560.24 um. Where a stub crosses
the other net's TopMetal2, that shape is cut with 5 um to each side of the
stub. The two north ring sides therefore each have a 36 um gap, one on each
side of the middle of the north edge (x = 2,916.72 um), as the following
table gives from the final DEF of the release run, where the grid script
of release 1.2 built them again. The south ring sides run unbroken.

=================  =====  ==========  ======================  ===========
Shape              Net    y (um)      Gap, x (um)             Stub in gap
=================  =====  ==========  ======================  ===========
north ring side    VSS    1,647.52    2,880.72 to 2,916.72    VDD
north ring side    VDD    1,664.52    2,916.72 to 2,952.72    VSS
northmost strap    VDD    1,600.24    2,916.72 to 2,952.72    VSS
=================  =====  ==========  ======================  ===========

8. Physical verification
========================

The block's layout was checked by the two whole sign-off runs of the
release run (``dfr_link`` and ``dfr_top``) as the following table
gives, with the time from the start of each run at which the check ended.

===========  ================================================  ===============================================
Check        Scope                                             Result
===========  ================================================  ===============================================
Antenna      sign-off's antenna check of every net, each       pass, no net breaks a rule: partition (114 s),
             level                                             top (50 s)
DRC          the kit's main and extra rules (862 rules), each  pass, no marker: partition (1,378 s), top
             level, ``dfr_link`` a black box at the top        (3,497 s)
LVS          each level, ``dfr_link`` a black box at the top   pass, no open, short or port fault: partition
             and its cell compared with its own GDS            (561 s), top (541 s)
SRAM         a black box to the partition's DRC and LVS        not checked inside
Density      not run                                           none
Metal fill   not added                                         none
===========  ================================================  ===============================================

The partition's LVS compared 112,867 instances, 41,738 nets and 352 ports,
and the top's 76,546 instances, 27,169 nets and 1,194 ports. Both levels'
DRC and LVS also found every shape and cell of the database in the GDS.

The LEF gives each pin its gate area and the antenna ratios that the block's
own wiring reaches, so the chip's router can judge its wiring to the pins
against the kit's rules and add a diode where they ask for one.

The kit's density rules judge windows of the finished die after metal fill.
No fill was added at block level, so that the signed-off timing and the
hand-off SPEF describe the block as drawn, and windows at the block's edge
hold the chip's shapes too. The sign-off configuration of both levels
therefore leaves the density rules out. The chip must fill the whole die,
the block's area included, with the kit's fill, run the density rules on the
merged GDS and, where its flow asks for it, time the block again with the
fill's capacitance. The SRAM macro (RM_IHPSG13_2P_256x32_c2_bm_bist, 16 in
the block) was a black box to the partition's DRC and LVS, and the top's
DRC and LVS took ``dfr_link`` as checked by the partition's run, so the
chip's verification must cover the SRAM as the kit delivers it.

9. Hand-off views
=================

``make handoff`` writes the views of release 3.2 in the following table to
``build/handoff/<level>``, from the final databases of both levels. The
hashes are the first 12 hex digits of the SHA-256 of the views that the
release run of release 3.2 wrote (run record 027). A GDS stream holds the
time of writing, so a GDS written by another run differs in its hash alone.

.. list-table::
   :header-rows: 1
   :widths: 26 14 28 32

   * - File (SHA-256)
     - Made by
     - Comes from
     - Checked against
   * - ``dfr_top.gds`` (534ccb391c32)
     - ``make gds LEVEL=dfr_top``, copied by ``make handoff``
     - the top's final DEF with the partition's GDS and the kit's GDS merged
     - the same file as ``build/dfr_top/final.gds``, which passed DRC and
       LVS in the top's whole sign-off run
   * - ``dfr_top.lef`` (282c5e46f148)
     - ``make handoff``
     - the top's final database (abstract with every layer obstructed)
     - not checked by another run
   * - ``dfr_top_slow.lib``, ``dfr_top_fast.lib`` (11e6d99294b7,
       5b3e648d04b2)
     - ``make handoff``
     - the top's final database with the hand-off SPEF and the partition's
       Liberty, functional mode with ``scan_en`` free
     - ``make check-views``: flat timing of both levels at the ports
       (section 4.2), pass
   * - ``dfr_top_typ.lib`` (fd1214c8d888)
     - ``make handoff``
     - as the slow and fast views
     - not compared
   * - ``dfr_top.v`` (349ea7525e7b)
     - ``make handoff``
     - the top's final database, spare cells included
     - the same netlist as ``build/dfr_top/final.v``, on which the own
       scan, memory BIST, X propagation and flat timing checks pass
   * - ``dfr_top_slow.spef``, ``_typ``, ``_fast`` (db5ff2dff33b,
       571685ac9823, 97e872fb2034)
     - ``make handoff``
     - extraction of the top's final database by ``flow/extract.tcl``,
       with each cut layer's resistance from the technology LEF,
       capacitance scaled by 1.12, 1.00 and 0.88 as sign-off does for its
       corners
     - slow and fast read by ``make check-views`` and the flat timing
       check (pass)
   * - ``dfr_top_func.sdc``, ``_shift``, ``_bist`` (8f966583e17f,
       9a8550c27d8b, 3564c23762a1)
     - ``make handoff``
     - ``constraints/dfr_top`` as read on the top's final database
     - sign-off's sdc check reads the source constraints, not these files
   * - ``dfr_link.gds`` (75a6363c2f75)
     - ``make gds LEVEL=dfr_link``, copied by ``make handoff``
     - the partition's final database
     - the same file as ``build/dfr_link/final.gds``, which passed the
       partition's DRC and LVS; the top's LVS found the merged cell equal
       to it
   * - ``dfr_link.lef``, ``dfr_link_slow.lib``, ``_typ``, ``_fast``
       (b20393ec7ae7, d14e0ac7c027, 2e886deb2268, bc6e9c203ca4)
     - ``make abstract LEVEL=dfr_link``, copied by ``make handoff``
     - the partition's final database, one corner a session
     - the views that the top's whole sign-off run read. The slow and fast
       Liberty time the lanes inside the top's model, which ``make
       check-views`` compares.
   * - ``dfr_link.v`` (49fff0d7adee)
     - ``make handoff``
     - the partition's final database, spare cells included
     - the same netlist as ``build/dfr_link/final.v``, read by the own
       checks and proved equal to the RTL by sign-off's equiv and rtl
   * - ``dfr_link_slow.spef``, ``_typ``, ``_fast`` (d1f5ce5c1f26,
       74934cd7d7fd, 5e7d0f1bc5b3)
     - ``make handoff``
     - extraction of the partition's final database with the platform's
       cut resistances, a tenth of the technology LEF's (run record 014),
       capacitance scaled by 1.12, 1.00 and 0.88, the extraction from
       which its Liberty view was written
     - slow and fast read by ``make check-views`` (pass)
   * - ``dfr_link_func.sdc``, ``_shift``, ``_bist`` (c55c8ae860f8,
       7fecb70fad69, 7afae205e3e0)
     - ``make handoff``
     - ``constraints/dfr_link`` as read on the final database
     - as for the top

10. Spare cells
===============

Both levels carry spare cells for metal-only changes. Each cluster holds
two scan flip-flops with asynchronous reset (``sg13g2_sdfrbpq_1``), two
each of NAND2, NOR2 and inverter, one each of AND2, OR2, MUX2, XNOR2,
A21OI and O21AI (all drive 1), a strong buffer (``sg13g2_buf_8``), four tie
low cells and one tie high cell, 20 cells named ``spare_<cluster>_<role>``.
The partition's clusters are in every instance of the partition. Every
logic cell of a level lies within 250 um of routed distance of a cluster
centre, counted round the SRAM strips or the partitions (design
specification, section 16.2).

A metal-only change must keep the following, so that the changed layout
still passes the checks of the base layout.

- Only spare cells and wiring change. No cell is added, moved or removed,
  and the base layers (front end, contacts and Metal1 shapes of the cells)
  stay.
- A used gate's inputs are taken off their tie cells and its output is
  connected. Inputs left unused stay tied. The ties drive at most 8 pins.
- A used flip-flop keeps its clock, SCE and scan chain position. Its D
  comes from the new logic, its RESET_B stays tied high or takes a reset
  net of the logic it joins, and its Q net keeps the next scan input and
  takes the new loads. Its clock leaf is in the table below. In the top, every spare flip-flop is on a leaf of the
  late band tree, so it may drive and take data from the top's band
  registers with the usual hold repair. In the partition, each pair has a
  leaf buffer of its own (``clkbuf_spare_<cluster>``) at the depth of the
  other leaves.
- A change in the partition is made once and lands in all four instances,
  and the partition's views are written again. The top's frozen check then
  keeps base layers, ports, pins and the placement of every cell.

.. include:: spares.rst

11. Open items
==============

In the release run of release 3.2 the partition gave SIGNOFF PASS (29
checks), and the top's whole run on the same build gave the verdict that
the README gives with its commit. The following points are not checked at
block level, or are met with little room, and the chip's integration
should know them:

- Density rules and metal fill (section 8).
- The output ``sample_data`` keeps +0.165 ns of setup slack in flat timing
  at the slow corner, with the 10 fF load of the budget (section 4.1). A
  larger load on the chip's side comes out of that slack.
- The clock's insertion, 3.051 ns at the slow corner with the 5% derate in
  the flat timing check, is over the design specification's budget of
  2.7 ns and within its limit of 5.1 ns. The skew, 0.598 ns, is within its
  budget of 0.7 ns. The budgets of section 4 hold them.
- After an ``s_axi_aresetn`` release the ready outputs rise at the fifth
  ``axi_clk`` edge, two edges later than in release 3.0.
- Cells added after the spare stage, such as the port buffers in the lane
  strip and the clock buffers, are not judged by the reach rule, and no
  cluster stands in the channels where the lane port buffers are
  (section 10).
