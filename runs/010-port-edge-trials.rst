==============================================
010 Port-edge reading: trunk and branch trials
==============================================

1. Runs
=======

Three more layouts of the top tried to meet the port-edge reading of the
port budgets (specification, section 8.1), after the first of run record
006. All started from commit ba491b0, whose layout inputs are those of the
release run (run record 009), and kept the partition as released. Each ran
the top from floorplan to the ECO stage at 8 threads (about 3 to 4
minutes), and trials A and B then ran ``make check-flat-timing`` on the
final netlists and the router's SPEF. The script changes were not
committed, and the release layout stands. runs/runs.csv lists the trials
as 010-A, 010-B, 010-B2 (trial B with the repair-only constraint) and
010-C, with the flow's own slack on its extraction (final) or on global
routes (routed, where the ECO stage stopped).

- Trial A: repeaters every 2,000 um instead of 1,000 um on the trunk and
  band tree, whose runs took a non-default rule of double width and double
  spacing on Metal4 to TopMetal1.
- Trial B: the trunk and band tree built from sg13g2_inv_16 at 1,000 um,
  with a buffer at the port where the stage count is odd, and no
  non-default rule. A second run of the same layout added, for repair only,
  an output delay of 3.8 ns on the bare clk to the sample bus, so that
  setup repair sized those paths for the port-edge reading while the mode's
  SDC kept the mean-referenced hold check.
- Trial C: trial B with the repair-only output delay, and an early branch
  for the sample bus. Each slice's sample clock gate, and the aligner's
  sample_valid and sample_first registers, hang on a branch inverter driven
  from the net ahead of their link's leaf repeater, so that the tree
  builder's balancing stages below the leaf do not delay them.

2. Results
==========

The following table gives the clock arrival at the leaf repeater over
u_link2's pin from the routed layout, and the flat check's figures at the
slow corner (register arrivals without derate, slack with it).

=================================  ==============  ==============  ==============
Figure                             Release (009)   Trial A         Trial B
=================================  ==============  ==============  ==============
clk port to leaf repeater          1.674 ns        1.492 ns        1.179 ns
Register arrivals                  3.05..3.33 ns   2.88..3.16 ns   2.58..2.87 ns
Port edge, sample setup            -1.810 ns       -1.725 ns       -1.677 ns
Port edge, lane hold               -1.648 ns       -1.433 ns       -1.158 ns
Port edge, tx_event hold           -2.167 ns       -1.959 ns       -1.711 ns
Port edge, AXI input hold          -2.769 ns       -2.107 ns       -2.246 ns
Mean reading, clk setup            +1.067 ns       +1.178 ns       +0.503 ns
Mean reading, clk hold             +0.091 ns       +0.091 ns       +0.091 ns
Skew, all registers                0.29 ns         0.28 ns         0.29 ns
=================================  ==============  ==============  ==============

In trial A the longer runs raised each stage's load from about 0.14 pF to
0.23 to 0.50 pF, and the wide rule added about 40% to the wire's
capacitance, so each sg13g2_buf_16 stage took 0.25 to 0.32 ns instead of
0.18 ns. The wire's resistance was never the limit: a 1,000 um run of
minimum Metal5 adds about 0.025 ns.

In trial B each inverter stage took 0.09 to 0.17 ns, and the trunk lost
0.5 ns. Below the leaf repeater nothing changed, because the tree builder
balances the band's registers against the partition's own tree, which
takes 0.76 to 1.44 ns from its pin (mean 1.36 ns, of which about 0.55 ns
lies behind the partition's clock gates). The mean-reading setup figure
fell to +0.503 ns at scan_out[12], the functional-mode budget of a scan
output, which was not analysed further.

With the repair-only constraint of trial B, setup repair resized the
sample registers to sg13g2_sdfrbpq_2 but could not meet the reading: on
the routed layout 560 of the 770 sample outputs missed it, by up to
0.47 ns on sample_data and 0.73 ns on sample_first, with the registers
clocked at 3.06 ns on global-route parasitics and 0.87 ns from their
clock to the port. The ECO stage stopped with 1,120 setup violations (both
functional modes), as it must.

In trial C the sample registers were clocked at 2.26 to 2.56 ns on
global-route parasitics (branch inverter, gate and the gated tree) and
their clock-to-port path fell to 0.46 ns. The mean reading's hold check at
the sample outputs then failed, and hold repair put one or two delay cells
(0.4 to 1.3 ns at the slow corner) on those outputs. After the ECO stage,
which mended the 387 hold misses, 233 sample outputs still missed the
port-edge reading by up to 0.47 ns (468 violations in both functional
modes).

3. What limits it
=================

On the sample bus the two readings close a window. The mean reading's
hold check needs 0.95 (T_s + t_out) >= T_m + 0.05 ns and the port-edge
reading's setup check needs 1.05 (T_s + t_out) <= 3.47 ns, so every
output's T_s + t_out must lie between (T_m + 0.05 ns) / 0.95 and 3.30 ns at
the slow corner. The window exists only for T_m below 3.09 ns, and it must
hold the spread of T_s + t_out over all 770 outputs. The fast corner
narrows it further. There T_m is about 1.35 ns, so the hold check needs
T_s + t_out of at least 1.47 ns, which a path can meet together with
3.30 ns at the slow corner only if its fast delay is at least 0.445 of its
slow delay. The clock tree keeps about 0.49 of its slow delay, and a
flip-flop's clock-to-output and a delay cell about 0.41 (release run, flat
check), so only the clock can lift a path into the window and hold delay
cells can not fill it. Trial C shows it: its early registers needed delay
cells, and the cells that met hold at the fast corner broke setup at the
slow corner. A layout that meets both readings must clock the sample
registers within about 0.1 ns of one arrival near T_m and reach the port
in about 0.45 ns with no hold delay, which leaves about 0.1 ns of margin on
either side, before the difference between the router's extraction and
sign-off's.

Below trial B the trunk can give little more. It runs about 6.4 mm from the
port to each partition pin, and an optimally spaced sg13g2_inv_16 stage
covers a millimetre in about 0.12 ns, so the floor is near 0.9 ns against
1.18 ns. A wider window needs T_m lower, which must come from the
partition's tree. It takes 1.36 ns on average from the pin and would have
to fall to about 1.0 ns, but the tree builder's five buffer levels to the
leaf buffers (about 0.15 ns each under the kit's fanout limit of 8) and the
clock gates with their own trees (about 0.55 ns) leave little room without
a clock structure of the partition's own, built from inverters, and the
partition hardened again. The band's balancing stages above each partition
pin (0.3 ns) follow the partition's latency and would fall with it. The
input hold of the
port-edge reading needs about 1 ns of delay at the fast corner on each of
the 256 lane bits inside the partition (design review R3-2), whatever the
latency.

4. Status
=========

Four layouts have now tried the port-edge reading (run record 006 and
trials A to C here). None meets it, and the reading stays open in
signoff/pending (sample_bus_port_edge, port_edge_hold) with the release
run's figures. The chip balances its side of the ports to the block's
published mean latency (doc/integration.rst, section 3).
