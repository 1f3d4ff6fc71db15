.. Cause of the densest segment, written by hand for one layout and segment.
.. scripts/check_ir.py takes it into the grid note only while the run's
.. layout and densest segment are those of the next line.
.. written for: final.def 0bf66106960f, Metal1 VDD (2894.33, 1629.18)-(2894.59, 1629.18)

The segment carries current that the strap next to the north VDD tap sends
east, and little of it is drawn by the cells round it. The VDD stub joins
only the west parts of the VDD TopMetal2 strap at y = 1600.24 um and of the
ring's north side, because both are cut from x = 2916.72 to 2952.72 um round
the VSS stub. The band's north rows east of the cut are reached from this
tap through the TopMetal1 strap at x = 2878.84 um and the Metal1 rails below
it, or round by the full-width strap at y = 1520.24 um, and the voltages of
section 3 fall eastward along the rail from that strap.

The solver joins all supply pin shapes of a cell at one node. The pin of
sg13g2_sdfrbpq_1 touches the rail at 0.975 um and 16.03 um from the cell's
west edge, so rail current passes through that node over 15.06 um of the
cell's 16.8 um, and the rail itself carries it only between the contacts of
neighbouring cells. Here the stack at x = 2878.84 um lands on the rail at the
first contact of u_core_regs.align_losses[15], the rail edges inside that
cell carry at most 0.24 uA, and the whole current crosses the 2.005 um to
u_core_regs.align_losses[13] at the rail's width. In the cell library's LEF
the pin's long shape is the rail itself and the other shapes run into the
cell, so the join adds no metal beside the rail. The density is that of the
solver's model, and the solution gives no figure for the rail without the
join.

The grid has not changed since release 1.0 (flow/dfr_top/pdn.tcl and the
grid values of flow/dfr_top/settings.tcl). The own IR check's report and
grid note of each release place the densest Metal1 segment on a VDD rail at
the same TopMetal1 strap, as the following table gives. The figure moved
with each new placement of the top and hardly with ECO 1, which kept release
1.1's placement, while the north VDD tap's current stayed between 20.5 and
22.1 mA.

=======  ======================  ========  ==================  ======  ================
Release  Top placement           Metal1 %  Metal1 place        Via1 %  North VDD tap mA
=======  ======================  ========  ==================  ======  ================
1.0      flow                    35.0      (2877.6, 1636.74)   6.6     20.53
1.1      flow, again             51.4      (2877.76, 1591.38)  9.1     20.82
1.2      release 1.1 with ECO 1  51.7      (2877.76, 1591.38)  9.1     20.89
2.0      flow, with spare cells  74.8      (2894.33, 1629.18)  11.8    22.05
=======  ======================  ========  ==================  ======  ================

Release 1.2's build is gone, so its rails can be compared only in the maps of
doc/ir committed with that release, at 4.9 um a pixel. Across the cut (x =
2921 to 2950 um), on the pixel rows from y = 1575 to 1638 um, the rails read
25 to 47% of the allowed density in release 1.2 and 43 to 68% in release 2.0,
higher on every row. Between the columns of the two straps the drop maps
differ by 0.4 to 1.5 mV on those rows in release 1.2 and by 0.7 to 1.5 mV in
release 2.0, with no consistent rise. The rails thus carry more current
without a matching rise of the potential difference, which in the solver's
model means less rail resistance, set by the cells whose pins join the
rails. Which cells stood on these rails in release 1.2 cannot be read, and
neither its rail currents nor its cell powers remain. The nearest spare
clusters (12 and 26) stand at y = 1523 to 1546 um, south of the rails that
carry the most.
