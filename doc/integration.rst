.. ============================================================================
.. integration.rst
.. Notes for chip integration of the deframer
.. ============================================================================

===========================
Dedza-DFR integration notes
===========================

1. Block
========

``dfr_top`` is a hard block with four placed copies of the partition
``dfr_link`` inside it. It is delivered as the views of the following
table, all built by ``make handoff`` from a clean checkout.

==============  ==========================================================
View            Contents
==============  ==========================================================
GDS             ``dfr_top`` with ``dfr_link`` and the kit's SRAMs as cells
LEF             abstract of ``dfr_top`` (pins, obstructions, supply taps)
Liberty         timing model of ``dfr_top`` at slow, typical and fast
Netlist         final Verilog netlists of ``dfr_top`` and ``dfr_link``
SPEF            extracted parasitics of both levels at each corner
SDC             constraints of ``dfr_top`` for the modes func, shift, bist
==============  ==========================================================

The same views of ``dfr_link`` are delivered for flat timing across the
hierarchy.

2. Placement and pins
=====================

The block is about 3.5 times as wide as it is tall. The lane inputs are on
the south edge, each link's eight lane words under its partition. The
sample bus leaves the north edge in channel order from west to east. The
AXI4-Lite port, reset, transmit event and test pins are on the west edge.
The two clock pins are at the southwest corner and must be placed next to
the chip's clock pad.

3. Clocks
=========

The block takes the clocks of the following table.

==========  =======  ==========================================================
Port        Period   Requirement at the block's pins
==========  =======  ==========================================================
clk         7.5 ns   core clock
axi_clk     15 ns    clk divided by two, rising edges on every other rising
                     edge of clk, timed as synchronous to clk
tck         40 ns    TAP clock, asynchronous to clk
==========  =======  ==========================================================

In shift mode the chip's test clock multiplexer drives clk and axi_clk
with the 25 MHz shift clock.

4. Port timing
==============

The budgets of the following table are those of the specification. They
are counted from the mean clock arrival at the block's registers, which is
the sign-off's rule. The chip's clock tree must therefore deliver the clock
to the lane PHYs' launch registers and to the sample bus's capture
registers balanced with the block's own insertion.

==================  =============  ==============
Ports               Input delay    Output delay
==================  =============  ==============
lane*_data          3.0 ns
tx_event            3.4 ns
sample_*                           3.8 ns
s_axi_*, irq        7.5 ns         7.5 ns
==================  =============  ==============

5. Resets
=========

``rst_n`` and ``s_axi_aresetn`` may be asserted at any time and
independently. Software reads RESET_STATUS until it shows 0x1F before it
accesses a core register, because core addresses answer SLVERR until the
core and the four partitions are out of reset. ``trst_n`` must be asserted
at power-up.

6. Power
========

The supply enters only through five VDD and five VSS taps on TopMetal2,
which the chip's core ring must reach: two on the west edge, two on the
east edge and one at the middle of the north edge. The tap positions and
currents are given in the grid note.

7. Test
=======

The block has 20 scan chains (scan_in[19:0], scan_out[19:0]), four in each
partition and four in the top. A scan test loads the TAP's SCAN_MODE
instruction, holds scan_en high to shift and drives clk and axi_clk with the
shift clock. The memory BIST runs while the TAP holds the MBIST instruction.
Its status register shows done and fail for each partition.
