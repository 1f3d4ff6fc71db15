# Dedza-DFR

Dedza-DFR is the cable-link deframer and channel disaggregator of an
ultrasound receive-beamformer chip in IHP SG13G2. It takes four two-lane
links from a 64-element probe (64b/66b block lock, descrambling, lane
deskew, RS(248,232) decoding), aligns the links on the transmit event and
delivers the 64 receive channels as one 768-bit word with a strobe, at
133.3 MHz (7.5 ns at the slow corner). It is built at two levels: the
partition `dfr_link`, hardened once and placed four times, and the top
`dfr_top`.

Release 3.0 is a new base layout of both levels. Its source is release
2.1's with ECO 2 (CORRECTION_LIMIT, LINK_CONFIG bit 7) part of it and three
faults of the RTL mended (doc/plan.rst, section 18): the event time-out now
counts from each partition's `event_ready`, raised when its event frame
would reach the top's FIFO head with no backlog, so that frames stored
ahead of an event frame can no longer let the early links overflow before
the time-out ends the wait (doc/plan.rst, section 3.2); the TAP samples
each link's `bist_fail` once that link's synchronized `bist_done` is 1, so
no capture of the MBIST register shows done without fail (doc/interface.rst,
section 4.7); and both resets reach the register crossing's feeding
registers only at clock edges, so a reset asserted just before an edge can
no longer hand the other domain a partial request, a repeated write or a
mixed answer (doc/interface.rst, sections 5.2 and 5.3). The partition has
one more pin, `event_ready`; both levels were placed and routed again with
new spare-cell clusters.

![Layout of dfr_top](doc/layout.png)

The partition's layout is in [doc/layout_link.png](doc/layout_link.png).

## Targets and results

Every figure of the next table comes from the release run of release 2.1:
`make signoff THREADS=8` on a clean checkout of commit f6e25f5 (section
Releases), unless the row names another run. "Sign-off" is the installed
`signoff` command, "own check" one of the project's scripts (`make
own-checks`). Every port budget of the functional ports counts from the
edge at its clock pin in the functional and BIST modes. The partition
figures are those of the partition after ECO 2 (`dfr_link_eco2`), the top
figures those of the top with it inside (`dfr_top_eco2`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off, dfr_link_eco2 |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF OPEN**: 29 checks pass; frozen and the goals that it measures are open as tool rows (signoff/pending) | sign-off, dfr_top_eco2 |
| ECO 2 metal-only, partition | cells added, removed, resized, moved 0 | 0, 0, 0, 0 | sign-off frozen and goals, dfr_link_eco2 |
| ECO 2 frozen items, partition | ports, pins, pin order, outline, base layers, clock tree and TopMetal1 unchanged | unchanged | sign-off frozen, dfr_link_eco2 |
| ECO 2 nets rerouted, partition (own ceiling) | 40 (29 nets whose pins change, one neighbour a used spare) | 32 | sign-off goals, dfr_link_eco2 |
| ECO 2 spares used | about 20 gates and 4 flip-flops | 9 gates, 1 buffer, 1 flip-flop in clusters 28 and 29 | ECO stage, own floorplan and scan check |
| ECO 2 at the top | no cell or net of the top changed | top DEF equal to release 2.0's byte for byte | own check, eco2 start (sign-off's frozen check refuses it, signoff/pending) |
| Equivalence of the ECO's netlist with the patched RTL | proved | proved | sign-off equiv and rtl, make eco2-equiv |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.854 ns partition, +0.258 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.103 ns partition, +0.079 ns top | sign-off slack |
| Fail flag of the root search, setup | slack >= 0 | +1.482 ns (release 2.0 +2.598 ns) | ECO stage, sign-off's extraction |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met; worst setup `sample_first`, +0.258 ns at slow | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.244 ns (`sample_first`, slow), hold +0.389 ns (lanes, fast) | own check, flat timing |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.757 ns slow, hold +0.095 ns fast | own check, flat timing |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 3.07 ns slow, with the 5% derate | own check, flat timing |
| Clock skew, any two registers, sample branch and spare flip-flops included | 0.8 ns (plan 0.7) | 0.71 ns slow | own check, flat timing |
| Spare cells | clusters within 250 um routed of every logic cell, ties at most 8 pins, outputs open unless used, flip-flops on an allowed clock leaf and in a chain | partition 49 clusters, 11 spares used as listed; top 30; every item passes | own check, floorplan and scan |
| Partition utilization, spares included | 54% | 53.76% (sign-off placement) | sign-off placement |
| Scan chains | at most 1,250 flip-flops, spares included | 1,201 to 1,219 | own check, floorplan and scan |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.119% | sign-off ir, dfr_link_eco2 |
| Static IR drop, top share | 0.95% | 0.859% VDD, 0.770% VSS | sign-off ir, dfr_top_eco2 |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.2 + 1.8 = 15.1 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 74.8% of the allowed (top, a Metal1 rail by the north VDD stub, grid note sections 3 and 4), 26.8% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure and goal |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held, patched RTL | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 24,167 flip-flops, the spare flip-flops and the ECO's included, no error | own check, scan shift |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants, configured draw | 26 of 30, 14 of 20 control | partition 27 and 19; top 28 and 19 (27 and 18 by the main bench alone) | sign-off mutants |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.8 / 98.3% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 35,297 a partition, 18,863 top (synthesis) | sign-off size |

## Status

Release 2.1's partition is signed off: in its release run `dfr_link_eco2`
gives **SIGNOFF PASS** (30 checks), with the metal-only goals met (no cell
added, removed, resized or moved, 32 nets rerouted of at most 40). The top
with the changed partition inside, `dfr_top_eco2`, gives **SIGNOFF OPEN**
and is therefore not signed off by the command: 29 checks pass, among them
the levels check on the partition's run, DRC and LVS of the merged GDS and
the gate-level runs that set bit 7 through AXI, and the frozen check stops
with "frozen.start is the final layout itself". ECO 2 leaves the top's own
layout unchanged, so its DEF is byte for byte release 2.0's, and sign-off
refuses a start equal to the final layout; that check and the five goals
that it measures stand in signoff/pending as tool rows, and the own check
`check-eco2-start`, which holds the top's DEF and both rebuilt start DEFs
to release 2.0's release-run hashes and fails on its bad case, stands in
for it. Every own check passes, each bad case failing as it must (run
record 023).

Closed in release 2.1 (doc/plan.rst, section 17; run records 021 to 023):

- The specification gives CORRECTION_LIMIT and, counted from `cfg_ack`,
  the codewords on either side of a write (doc/interface.rst, section 3.8);
  the model and both benches take it as patches in `eco/`, and the partition
  bench asserts both sides of the boundary, the back-to-back pairs of
  review DR-25 and the reset and BIST cases.
- ECO 2 is one scripted stage (`flow/eco2.tcl`) on release 2.0's rebuilt
  partition: nets found from register names, spares by query, dont_touch
  lifted for each edit, loads counted before each tap (the reset leaf at 8
  loads goes through a spare buffer), the touched nets routed again. Its
  netlist is proved equal to the patched RTL.
- The own floorplan and scan check judges the used spares from the ECO's
  list and every other spare as before, with a bad case for a missing entry;
  doc/spares.rst marks the used spares.
- The top's densest Metal1 rail segment by the north VDD stub is explained
  in the grid note (sections 3 and 4): the VDD strap and ring cut round the
  VSS stub send the tap's current east along Metal1 rails, and the solver
  ties each cell's supply pin into one node, so the rail current crosses
  the 2 um between two flip-flops' pins.

Met with little room, open, or not checked at block level:

- The top's frozen check and the goals that it measures (tool rows above).
- The root search's fail flag keeps +1.482 ns of setup slack after ECO 2,
  down from +2.598 ns, since the degree decode adds two gates on length bit
  3 (doc/plan.rst, section 17.4); the partition's worst path is elsewhere.
- The router shifted three routed neighbours by a track to reach used
  spares' pins (32 nets rerouted against 29 whose pins change); dont_touch
  does not hold them (run record 021).
- Four mutants of the partition and three of the top survive the configured
  draws with the bars met; the partition's are explained in run record 022
  (one shows only above the specified lane skew, one changes no output by a
  scratch proof, two only in one-lane PAD and EVENT cases that the
  specification does not define); of the top's, two change no port and
  one (link 2's deskew reading its SRAMs in every cycle) breaks only the
  SRAM access rule that the RTL's assertions check, which sign-off's
  mutant runs leave out; a bench-side check of that rule was not written
  (run record 023, section 5).
- Against release 1.2, the top's hold slack at sign-off is +0.079 ns (was
  +0.091) and the flat skew 0.71 ns (0.60), within their limits and 6 ps
  over the plan's 0.7 ns skew (run record 020).
- The partition's spare flip-flops take their own leaf buffers after the
  tree is built, and cells added after the spare stage are not judged by
  the reach rule (run record 018). The floorplan check does not see the
  gates' dont_touch, which is not in DEF.
- The output `sample_first` keeps +0.258 ns of setup slack on sign-off's
  extraction, with the budget's 10 fF load.
- Where a scan segment of sample registers spans two slices, shift hold
  between them rests on the flow's hold repair, which sign-off's shift-mode
  timing checks. In shift mode the functional ports' budgets count from the
  mean arrival, since only the locked limits may set a budget's reference.
- The top's gate-level simulations at sign-off run the partition as its
  final netlist.
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).
- The SRAM-fault bench repeats the main bench's BIST poll loop and does not
  count at sign-off's release bars; the reset-reject cases depend on the
  specified crossing latency. A case in the top bench's `tap` run aims its
  reset pulses with a lead read off the RTL simulation.

## Releases

Each release is named by its commit. The figures of a release come from
`make signoff THREADS=8` on a clean checkout of the commit named with them,
on 15 cores. Between that commit and the release commit only documents,
run records, report excerpts and generated pictures and maps changed,
except as the next paragraphs say.

For release 1.1, one Makefile dependency changed: the top's synthesis now
always waits for the partition's views, which `make signoff` builds first
anyway (run record 013). After release 1.1, commit d74a791 moved the
shift-mode sample hold into the constraints' existing shift-mode block; the
effective constraints and the top's layout are the same as the release's
(run record 013).

For release 1.2, the IR check failed in the release run because it read
the top's power sources only from signoff/dfr_top.toml. Commit d7568c9
mends the check, and the own checks ran again on the release run's build
and passed. Commit 99c49e0 added one register read-back to the ECO's
testbench patch after the run (run record 017, section 5); the sign-off's
bench, coverage, mutant and gate-level checks ran again with it on the same
build (run record 017, section 6). Neither changes the layout.

For release 2.0, commit 9b3647d changed only how `make handoff` extracts
the top's SPEF (sign-off's cut resistances through `flow/extract.tcl`, as
release 1.2 did for the top). The layouts are unchanged: `make handoff`
and the flat timing and timing-model checks ran again at that commit on a
build whose final DEFs equal the release run's (run record 020, section 3).
Release 2.0 was not judged with sign-off's release bars (`--release`).

For release 2.1 the release run started from commit f6e25f5 with an
empty build folder; it rebuilt release 2.0's levels, whose final DEFs equal
release 2.0's release run's (050a5fbebdc3 and 0bf66106960f), made ECO 2 and
ran both whole sign-off runs, the hand-off views and the own checks. After
it only documents, run records, report excerpts, the generated grid note
and spare table, the partition's picture and its rule changed.
After release 2.1, commit 0613718 tidied `flow/eco2.tcl`, `flow/eco2.mk`
and the GDS rule of `flow/stages.mk` without changing what they do: the
ECO's final DEF and used-spare list are byte for byte the release's.

Both ECO configurations were judged with sign-off's release bars
(`--release`) on the release run's build: `dfr_link_eco2` gave SIGNOFF PASS
(31 checks, 12 minutes), and `dfr_top_eco2` SIGNOFF FAIL with 30 checks
passed and only frozen and goals failed, the same tool rows, which the
bars do not take (35 minutes; run record 023, section 6).

| Release | Commit | Figures from | Port budgets | Verdict |
|---|---|---|---|---|
| 1.0 | ba491b0 | 795435a, 2026-12-20 (run record 009) | from the mean clock arrival | dfr_link and dfr_top SIGNOFF PASS; the flat timing check failed the budgets from the clock pin |
| 1.1 | 94b0ede | ae7ac86, 2026-12-21 (run record 013) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed |
| 1.2 | 5c2a17c | 507f662 and d7568c9, 2026-12-21 (run record 017) | from the clock pin | dfr_link and dfr_top_eco SIGNOFF PASS; every own check passed; ECO 1 goals met |
| 2.0 | 92d5393 | 5e95e3a and 9b3647d, 2026-12-21 (run record 020) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed; spare cells in both levels |
| 2.1 | a96628c | f6e25f5, 2026-12-21 (run record 023) | from the clock pin | dfr_link_eco2 SIGNOFF PASS; dfr_top_eco2 SIGNOFF OPEN (frozen check, tool rows); every own check passed; ECO 2 metal-only goals met |

Release 1.0 was judged again with sign-off's release bars (`--release`) on
its release run's build, and both levels gave SIGNOFF PASS (run record
011). Release 1.1 was judged with the bars on its release run's build as well:
dfr_link SIGNOFF PASS (30 checks, 11 minutes) and dfr_top SIGNOFF PASS (31
checks, 18 minutes), the top's mutants counting the main bench alone (27
of 30 and 18 of 20); at the bars sign-off leaves out the kit's extra DRC
rules for designs over 10,000 cells, which the release run itself ran and
passed (run record 013). Release 1.2's top was judged with the bars on its
release run's build: dfr_top_eco SIGNOFF PASS (32 checks, 20 minutes), the
mutants counting the main bench alone (27 of 30 and 18 of 20); its
partition is release 1.1's, which passed them (run record 017, section 7).
Release 1.2 builds from its own commit 5c2a17c, which keeps the ECO's
patches, configuration and scripts. Release 2.0's databases are ECO 2's
start, and make rebuilds them from this checkout; its own views come from
`make handoff-2.0`. `make handoff` builds the views of release 2.1
(doc/integration.rst, section 9).

## Building and testing

The test command is:

    make ci

It runs the partition's flow to its final netlist (which the top's
sign-off simulates in place of the partition's RTL), spare cells included,
makes ECO 2 on it, runs the sign-off's lock, design, bench, coverage and
mutant checks on both levels and on the partition after ECO 2 (with its
patched RTL and bench), the lock, design and bench checks of the top with
that partition, the equivalence proof of the partition's netlist after the
spare stage against the RTL, the early sign-off of both levels, and the
floorplan and scan check on the partition after its spare stage with each
of its bad cases. It leaves out the top's mutants with ECO 2 (the top's RTL
is release 2.0's, whose mutants it runs), gate-level runs, layout and
decks, which `make signoff` runs. Other targets:

| Target | Does |
|---|---|
| `make synth LEVEL=dfr_link` | synthesis of one level (`dfr_link` or `dfr_top`) |
| `make place LEVEL=...` | floorplan, scan swap, power grid, placement |
| `make spares LEVEL=...` | the spare-cell clusters on the placed layout |
| `make gds LEVEL=...` | clock tree, routing, ECO repair, fill, GDS |
| `make LEVEL=... check-floorplan check-floorplan-bad` | floorplan, scan and spare-cell check after the spare stage, and its bad cases |
| `make eco2-sources`, `eco2-synth`, `eco2-layout`, `eco2-equiv` | ECO 2: the patched copy of the sources, its synthesis, the metal-only change on release 2.0's partition, and the equivalence proof |
| `make eco2-views`, `eco2-top` | the partition's views after ECO 2 and the top's GDS merged with it |
| `make handoff` | release 2.1's GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, in build/handoff/2.1 |
| `make signoff` | release 2.0's levels from a clean checkout to GDS, ECO 2, both whole sign-off runs with `--record`, the hand-off views and the own checks |
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density, timing model, decoder interval, floorplans with the spare cells' clock and chain items, the partition after ECO 2 with its used spares, and ECO 2's start; `make signoff` runs them on release 2.1 |
| `make doc-picture`, `make eco2-doc-picture`, `make doc-spares` | doc/layout.png, doc/layout_link.png and doc/spares.rst from the final layouts |

`make signoff THREADS=8` took 1 hour 31 minutes on 15 cores in the release
run of release 2.1, the flows' stages taking seconds where the tools'
cache held identical runs. Layouts repeat exactly only at the same thread
count, and the release used 8. The project needs the
installed `signoff` command, which is the sign-off of this block, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` holds every output and is never committed; a
link to a folder with about 15 GB free serves.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: structure, sizes, latency, floorplan, clocks, grid and drop budgets |
| [doc/interface.rst](doc/interface.rst) | link format, ports, buses, register maps, aligner, TAP, resets |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: pins, clocks, port timing, supply taps, views |
| [doc/spares.rst](doc/spares.rst) | spare-cell clusters of both levels, with each spare flip-flop's clock driver and chain, the partition's spares used by ECO 2 and those that remain (generated by `make doc-spares`) |
| [doc/grid_note.rst](doc/grid_note.rst) | tap currents, drop, current density and the densest segment of the top (generated by the own IR check, with the hand-written cause of doc/grid_note_cause.rst) |
| [doc/ir/](doc/ir/) | drop and current-density maps of both levels at 1.25 times peak (generated by the own IR check) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | table of layout and sign-off runs, and a record of each run that decided something |
