==========================================
001 Partition global-route overflow
==========================================

1. Cause
========

The trial global route at placement overflowed by 9 to 69 tracks over the
adjusted capacity, and the first routed partition still had 29 tracks after
the clock tree. Every overflowing gcell edge lay along the west side of an
SRAM strip, mostly at the corner of ``u_cw_buffer.u_ram_low`` where its pin
edge (y 952.25 um) meets the logic column (x 701.73 um, the halo's west
edge). The congestion report named Chien search nets of the decoder band and
codeword-buffer nets of the band above it. All north-south wires between
those bands pass along the strip, and the band wires turn into the column
at its corners, so cell pins crowd the same gcells that carry the through
wires. The average use of every layer stayed under 42%.

The following lines are from the congestion report of the routed partition
before the fix.

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:23 usage:24 congestion:1
   bbox = (684.0000, 943.2000) - (691.2000, 950.4000)
   srcs: ... net:u_decoder.u_chien._00381_ net:u_decoder.u_chien.locator_term[0][6] ...

2. Trials
=========

Each trial was judged by the trial route at placement, on the same netlist,
at three placement densities so that one placement's luck did not decide it.
The table gives the tracks over the adjusted capacity (layer adjustments
Metal2/Metal3/Metal4/Metal5 as shown).

======================================================  ===========  ====  ====  ====
Variant                                                 Adjustments  0.60  0.62  0.64
======================================================  ===========  ====  ====  ====
No blockage                                             .5/.3/.15    38    14    1
No blockage                                             .3/.2/.1     3     1     0
TopMetal1 straps moved off the corner (offset 62.4 um)  .5/.3/.15    29    17    0
Partial blockages at the strip corners, 40%             .5/.3/.15    8     6     10
Partial blockages at the strip corners, 40%             .3/.2/.1     0     0     1
Partial blockages along the strip sides, 40%            .3/.2/.1     0     0     0
======================================================  ===========  ====  ====  ====

Moving the straps did not help, so the grid was left as it was. A hard
blockage at the corners (40 by 80 um) gave 17, 6 and 1 tracks.

3. Fix
======

Each SRAM strip has a partial placement blockage at 40% density along its
west side, 60 um either side of the halo edge and 50 um beyond each end
(``flow/dfr_link/floorplan.tcl``, settings ``strip_side_*``). Global routing
holds back 0.3, 0.15, 0.1 and 0.1 of Metal2 to Metal5. Metal3 had to go from
0.2 to 0.15, because after the clock tree and hold repair the decoder band
overflowed by 2 tracks at 0.2.

The table compares the routed partition before and after the fix. Slack is
the flow's own, on extracted wires at the slow corner (setup) and over both
corners (hold).

===========================  ==============  ==============
Figure                       Before          After
===========================  ==============  ==============
Flow state (commit)          cddf425         53e71cb
Trial route at placement     1 track         0
Global route after the tree  2 tracks        0
Router violations            0               0
Setup slack                  +1.357 ns       +1.444 ns
Hold slack                   +0.029 ns       +0.065 ns
Cells and SRAMs              1,041,798 um2   1,042,425 um2
===========================  ==============  ==============

4. Not checked
==============

The trials ran on one synthesized netlist. The lower adjustments were not
tried against detailed routing time, which stays under a minute here.
