==========================================
003 Top routing and lane port buffers
==========================================

1. Cause
========

The first routed top failed global routing with 3771 tracks of overflow,
the worst gcell at 292% of what detailed routing can fill, all in the south
margin under the partitions. The clock tree stage had put a buffer on every
switching port, and the buffers of the 256 lane ports, which stand straight
under their partition pins, found no row nearer than the channels between
the partitions. Each lane then ran along the margin to a channel and back.

.. code-block:: text

   violation type: Horizontal congestion
   srcs: net:lane4_data[11] net:lane4_data[17] ... net:lane5_data[0] ...
   comment: capacity:22 usage:32 congestion:10
   bbox = (2944.8000, 14.4000) - (2952.0000, 21.6000)

2. Fixes
========

Leaving the lane ports without buffers cured the margin, but the quick
sign-off run then failed the electrical check on all 256 lane ports, since a
partition pin counts as logic. The partitions now stand three rows higher in
the core, and the band gives up the same 11.34 um, so the die and the supply
straps stay where they were. The one row that the partition halo leaves
under each partition holds its lane buffers straight under the lane pins.

The band overflowed by 25 to 37 tracks beside the partitions' north pins
with 0.65 and 0.5 of Metal2 and Metal3 held back. The top now holds back
0.3, 0.15, 0.1, 0.1 and 0.1 of Metal2 to TopMetal1, as the partition does.

The table gives the global-route overflow (first route, and after repair on
global routes), the router's violations and the flow's slack on extracted
wires.

=======================  ==========  ===========  ===========  ===========
Figure                   Ports       Lanes plain  Adjustments  Lane row
=======================  ==========  ===========  ===========  ===========
Commit                   (working)   3498fe7      bb137c9      1a77cf0
Global route, first      3771        37           0            0
After repair             failed      25           1            0
Router violations        not run     0            0            0
Setup slack              not run     +1.195 ns    +1.121 ns    +0.842 ns
Hold slack               not run     +0.101 ns    +0.101 ns    +0.086 ns
Lane ports unbuffered    0           256          256          0
=======================  ==========  ===========  ===========  ===========

3. Not checked
==============

The lane row changes the top's outline inside the core, which the
floorplan derivation describes with a band of 181.44 um; that document was
not updated here. The antenna diodes at the partition pins (3322 on the
last run) were not checked against the stricter copy of the kit's antenna
deck.
