==========================================
014 Extraction against sign-off's
==========================================

1. Runs
=======

Run records 012 and 013 found that sign-off reads the top's long wires
slower than the router's extraction does, so that the hand-off SPEF gave
the sample outputs about 0.2 ns more setup slack than sign-off found. This
record finds the cause and gives the flow an extraction that agrees with
sign-off's. All figures come from the release 1.1 build (2026-12-21,
final.def 72fdad539971). Its hand-off SPEF of each corner
(build/handoff/dfr_top/dfr_top_slow.spef and dfr_top_fast.spef), the
stages' own build/dfr_top/final.spef and sign-off's extraction in
build/signoff/dfr_top/parasitics were read and compared net by net.

Each SPEF was timed by a timing script that is not part of the
repository, both in the router and in OpenROAD's timer, which sign-off
uses. The script reads the final database (for OpenROAD the copy that
sign-off made from final.def), the Liberty of the cells, the SRAM and the
partition (build/dfr_link/dfr_link_slow.lib or dfr_link_fast.lib) at the
corner, and constraints/dfr_top/func.sdc. It reads the parasitics before
and after the constraints, as sign-off does, and reports the worst setup
and hold slack of each port group of checks/flat_timing.tcl and of irq.
With sign-off's own SPEF, OpenROAD's timer gave the slack that sign-off
reported (``timing/func/*/sta.tsv``) on every output port group to 0.1 ps.

2. Cause
========

Both extractions use the same rules. The platform's rcx_patterns.rules is
a byte-for-byte copy of the kit's
$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules,
which sign-off names. The rules give each wire its resistance and
capacitance, but a via's resistance comes from its cut layer in the
database. The platform's setRC.tcl, which flow/load.tcl sources in every
layout session, sets the cut layers with ``set_layer_rc -via``, and the
router writes these values into the database. Sign-off builds its database
from final.def and the technology LEF, and sets each cut layer to the LEF's
value before it extracts. Per cut, the two databases hold the following
values in ohms.

::

    build/dfr_top/final.odb       Via1 2.0   Via2 2.0   Via3 2.0   Via4 2.0   TopVia1 0.4  TopVia2 0.22
    sign-off's extraction script  Via1 20.0  Via2 20.0  Via3 20.0  Via4 20.0  TopVia1 4.0  TopVia2 2.2

The flow's cuts are a tenth of the kit's. The kit's technology LEF,
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef, gives
RESISTANCE 20 on Via1 to Via4 (lines 102, 148, 190 and 231), 4.0 on
TopVia1 (line 274), 2.2 on TopVia2 (line 306) and 22.0 on Cont (line 62),
and the platform's copy of that LEF, which the flow and sign-off read, has
the same values. These are the kit's high-resistance corner in
$PDK_ROOT/ihp-sg13g2/libs.tech/magic/ihp-sg13g2-extract.tech (variants
hrhc and hrlc, lines 119 to 124). Its typical values (lines 92 to 97) and
those of $PDK_ROOT/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf
(RPV, lines 45 to 50) are 9 ohm for Via1 to Via4, 2.2 ohm for TopVia1 and
1.1 ohm for TopVia2, and the low corner's are 5, 1.0 and 0.5 ohm (lines
146 to 151). The platform's 2 ohm is none of them. Sign-off uses the LEF's
values at every corner.

Nothing else differs enough to matter. The wires' resistance comes from
the rules in both extractions, whose tables hold the kit's typical sheet
resistance (0.44 ohm/um on a 0.2 um wire of Metal2 to Metal5, 0.088 ohm
per square). setRC.tcl overwrites the metal layers' values in the database
too, but an extraction with the LEF's metal values set gave the same
resistances. Over all nets the router's extraction finds 2% more
capacitance than sign-off's (483.4 against 473.7 pF at slow), 10% more on
nets under 5 fF and 0.4% more on nets over 0.1 pF. The router keeps more of
it as couplings (523,881 against 268,700), and both timers count couplings
as grounded. Sign-off writes one extraction three times, with C_UNIT 1.12
PF at slow, 1 PF at typical and 0.88 PF at fast, and the same resistance at
every corner. flow/spef_scale.py applies the same factors to the values.

The following table gives long nets of the worst sample path and of the
core clock's trunk and band at slow, with their routed length in um and
their cuts in final.def, resistance in ohm and capacitance in fF. Each cut
of Via1 to Via4 reads 18 ohm less in the hand-off SPEF and each TopVia1 cut
3.6 ohm less, and these cuts account for the difference in resistance
within 2%.

===============================  ======  =====  ==========  ==========  =====  ==========  =====
Net                              Length   Cuts  R hand-off  R sign-off  R new  C sign-off  C new
===============================  ======  =====  ==========  ==========  =====  ==========  =====
net7237 (sample_data[175] wire)   1,108     19         524         870    866         160    163
sample_data[175]                     34      3          21          75     75         3.3    3.3
clk_port_net                        727      8         336         480    480          64     67
clk_trunk_up_2_net                  886     10         410         591    590         148    151
clk_trunk_east_3_net              1,612     19         746       1,093  1,088         235    238
clk_band_west_2_net               2,109     52       1,030       1,973  1,966         316    317
clknet_0_u_slice0__0002_          1,083     38         551       1,240  1,235         156    155
clknet_0_clk_band_link0_1_net     1,549  32+23         623       1,286  1,281         243    236
net1 (test_mode, longest)         3,767    111       1,876       3,890  3,874         749    746
===============================  ======  =====  ==========  ==========  =====  ==========  =====

The capacitance of the hand-off SPEF is that of the new extraction. The
cuts are those of Via1 to Via4, with TopVia1 after the plus sign. Over all
nets the hand-off SPEF holds 28% of sign-off's resistance.

On the worst sample path, sample_data[175] at slow in the router, the
register's clock arrives at 2.321 ns on the hand-off SPEF and at 2.521 ns
on sign-off's. The wire of clk_band_west_2_net alone takes 0.064 ns of
that. The 1.1 mm output wire reads 0.036 ns faster, and the path reaches
the pin 0.217 ns before sign-off has it there. Input paths lose setup slack
instead, because the same tree clocks their capture registers later at
sign-off. The lanes read 0.12 ns less setup slack and 0.17 ns more hold
slack than at sign-off.

The ECO and finish stages read the nominal file (build/dfr_top/final.spef)
at both corners. In the router it put the port groups up to 0.42 ns apart
from sign-off's SPEF at slow (scan_out setup, +1.469 against +1.048 ns) and
0.18 ns at fast (tx_event setup).

3. Fix
======

flow/extract.tcl is sourced in a router session that flow/load.tcl has
opened on a routed database, once the mode constraints have been read,
either by flow/scenes.tcl or by a define_scene for each mode as in
flow/handoff.tcl. It sets each cut layer of the database to its resistance
in the technology LEF (TECH_LEF), and stops if a cut layer has none. It
extracts once with the platform's rules and writes one SPEF for each
corner that the session times, scaled by flow/spef_scale.py with 1.12,
1.00 or 0.88. A scene whose name ends in _slow, _typ or _fast reads that
corner's file, and any other scene that of the session's corner. The files
are ``${spef_stem}_slow.spef`` and so on, with spef_stem set by the caller
before sourcing, or build/LEVEL/extracted without it. The cut values stay
in the database for the rest of the session, so that later extractions
in it take them too.

The script reads the parasitics, then each mode's constraints again
(read_mode_constraints of flow/common.tcl), then the parasitics again.
A budget from the mean clock arrival picks its reference pin when the
constraints are read, on the parasitics then loaded. In a session of
flow/scenes.tcl that read the new files only once, after the constraints,
scan_in setup read 0.077 ns and scan_out hold 0.039 ns apart from
sign-off's SPEF at slow, against 0.005 and 0.001 ns with the second
reading. The existing stages also read their constraints before any
parasitics.

4. Results
==========

The following table gives the worst slack per port group in the functional
mode in OpenROAD's timer, with sign-off's SPEF, the release hand-off SPEF
and the files that flow/extract.tcl wrote in a session of each corner set
up as flow/handoff.tcl sets it up. The AXI groups are those of the flat
timing check, so s_axi_* out includes irq.

========================  ========  ========  ========  ========  ========  ========
Port group and check      Slow,     Slow,     Slow,     Fast,     Fast,     Fast,
                          sign-off  hand-off  new       sign-off  hand-off  new
========================  ========  ========  ========  ========  ========  ========
lanes setup               +0.659    +0.536    +0.674    +3.059    +2.930    +3.064
lanes hold                +1.528    +1.703    +1.524    +0.414    +0.587    +0.413
tx_event setup            +0.769    +0.624    +0.755    +2.920    +2.779    +2.916
tx_event hold             +2.170    +2.329    +2.176    +0.524    +0.676    +0.525
sample_* setup            +0.166    +0.385    +0.156    +1.860    +2.088    +1.858
sample_* hold             +2.528    +2.383    +2.542    +1.201    +1.048    +1.205
s_axi_* in setup          +2.821    +2.775    +2.793    +5.623    +5.589    +5.613
s_axi_* in hold           +1.456    +1.528    +1.463    +0.424    +0.479    +0.428
s_axi_* out setup         +2.697    +2.770    +2.689    +5.331    +5.426    +5.333
s_axi_* out hold          +3.602    +3.554    +3.615    +1.511    +1.430    +1.515
irq setup                 +3.029    +3.103    +3.010    +5.496    +5.585    +5.491
irq hold                  +3.671    +3.604    +3.687    +1.520    +1.437    +1.524
scan_in setup             +1.147    +1.333    +1.141    +2.949    +3.167    +2.953
scan_in hold              +0.437    +0.482    +0.447    +0.107    +0.146    +0.111
scan_out setup            +1.175    +1.309    +1.183    +4.290    +4.486    +4.299
scan_out hold             +1.122    +1.101    +1.123    +0.369    +0.349    +0.369
tms, tdi, trst_n setup    +7.742    +7.733    +7.717    +8.968    +8.975    +8.960
tms, tdi, trst_n hold     +0.706    +0.707    +0.713    +0.218    +0.216    +0.219
tdo setup                 +7.972    +7.978    +7.968    +9.134    +9.143    +9.133
tdo hold                  +21.402   +21.397   +21.405   +20.466   +20.459   +20.467
========================  ========  ========  ========  ========  ========  ========

The largest difference from sign-off is 0.219 ns at slow and 0.228 ns at
fast for the hand-off SPEF (sample_* setup), and 0.028 ns and 0.010 ns for
the new extraction (s_axi_* in setup). Hold agrees within 0.016 ns. The
rest is the capacitance of short nets. The worst AXI input path, from
s_axi_rready, runs through six delay cells and eleven gates, and the
router's extraction reads it 0.028 ns slower, on the side of less slack.
The shift and BIST modes at both corners differ by at most 0.028 ns as
well. In the router, the new files differ from sign-off's by at most 0.027
ns at slow and 0.010 ns at fast, both in a session of flow/scenes.tcl with
all six scenes and in the sessions of one corner.

5. Not checked
==============

No layout was built with the new script, and no ECO stage or hand-off ran
with it. The hand-off Liberty, the flat timing check and the repair margins
in flow/dfr_top/settings.tcl, which were set against this difference, were
not revisited. The typical corner and the partition's extraction were not
compared. Whether the router's estimates after the script take the LEF's
cut values was not tried. The capacitance that the router adds on short
nets was not traced.

The router and OpenROAD's timer read the budgets from the mean clock
arrival differently on the same SPEF. On sign-off's file the router gives
scan_out 0.128 ns less setup and 0.164 ns less hold slack at slow than
OpenROAD's timer and sign-off. The groups that count from the clock pin
agree within 1 ps. This is not parasitics and was not pursued.
