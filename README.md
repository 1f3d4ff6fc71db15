# Dedza-DFR

Dedza-DFR is the cable-link deframer and channel disaggregator of an
ultrasound receive-beamformer chip in IHP SG13G2. It takes four two-lane
links from a 64-element probe (64b/66b block lock, descrambling, lane
deskew, RS(248,232) decoding), aligns the links on the transmit event and
delivers the 64 receive channels as one 768-bit word with a strobe, at
133.3 MHz (7.5 ns at the slow corner). It is built at two levels: the
partition `dfr_link`, hardened once and placed four times, and the top
`dfr_top`.

Release 2.0 is a new base layout of both levels. Its function is that of
release 1.2, whose ECO 1 (link disable: CONTROL bits 7:4 take links out of
the transmit-event aligner, doc/interface.rst, sections 1.2 and 4.6) is now
part of the source, and both levels were placed and routed again from it.
Both levels carry spare cells for later metal-only changes: clusters of two
scan flip-flops, 13 gates and their tie cells, within 250 um of routed
distance of every logic cell, with the flip-flops on the ungated clock tree
and in the scan chains (doc/plan.rst, section 16; doc/integration.rst,
section 10).

![Layout of dfr_top](doc/layout.png)

The partition's layout is in [doc/layout_link.png](doc/layout_link.png).

## Targets and results

Every figure of the next table comes from the release run of release 2.0:
`make signoff THREADS=8` on a clean checkout of commit 5e95e3a (section
Releases), unless the row names another run. "Sign-off" is the installed
`signoff` command, "own check" one of the project's scripts (`make
own-checks`). Every port budget of the functional ports counts from the
edge at its clock pin in the functional and BIST modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off, dfr_top |
| Function of release 1.2 | RTL, model and bench of release 1.2 with ECO 1 folded in | locked RTL equal to release 1.2's patched RTL; bench keeps every run and case | sign-off lock, bench |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.854 ns partition, +0.258 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.103 ns partition, +0.079 ns top | sign-off slack |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met; worst setup `sample_first`, +0.258 ns at slow | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.244 ns (`sample_first`, slow), hold +0.389 ns (lanes, fast) | own check, flat timing (at 9b3647d, section Releases) |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.757 ns slow, hold +0.095 ns fast | own check, flat timing (at 9b3647d) |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 3.07 ns slow, with the 5% derate | own check, flat timing (at 9b3647d) |
| Clock skew, any two registers, sample branch and spare flip-flops included | 0.8 ns (plan 0.7) | 0.71 ns slow | own check, flat timing (at 9b3647d) |
| Spare cells | clusters within 250 um routed of every logic cell, ties at most 8 pins, outputs open, flip-flops on an allowed clock leaf and in a chain | partition 49 clusters (worst reach 226 um), top 30 (218 um); every item passes | own check, floorplan and scan |
| Partition utilization, spares included | 54% | 53.76% final (sign-off placement), 53.71% without tap cells (own check) | sign-off placement, own floorplan check |
| Scan chains | at most 1,250 flip-flops, spares included | 1,201 to 1,219 | own check, floorplan and scan |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.119% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.859% VDD, 0.770% VSS | sign-off ir, dfr_top |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.2 + 1.8 = 15.1 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 74.8% of the allowed (top, a Metal1 rail by the north VDD stub), 26.8% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure and goal |
| Sample set rate with one link disabled | the latest enabled link's rate | 3.313 | sign-off bench figure |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 24,167 flip-flops, the 452 spare flip-flops of the four partitions and the top included, no error | own check, scan shift |
| Sample registers in one scan segment a chain, closed by a lockup latch | each of the four top chains | 168, 206, 164 and 232 registers, each closed by an `sg13g2_dllrq_1` | own check, floorplan and scan |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants, configured draw | 26 of 30, 14 of 20 control | partition 27 and 19; top 28 and 19 (27 and 18 by the main bench alone) | sign-off mutants |
| Top mutants, draws of seeds 2, 3 and 4 | 26 of 30, 14 of 20 control each | 28/17, 26/19, 27/16 (run record 019) | sign-off mutants, `--seed` |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.8 / 98.3% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 34,841 a partition, 18,863 top (synthesis) | sign-off size |

## Status

Release 2.0 is signed off. In its release run `dfr_link` (29 checks) and
`dfr_top` (30 checks) each give **SIGNOFF PASS**, and every own check
passes with each bad case failing as it must. The hand-off views and the
flat timing and timing-model checks ran again at commit 9b3647d, which
gives the top's hand-off SPEF sign-off's extraction, on a build whose final
DEFs equal the release run's, and passed (run record 020).
signoff/pending is empty.

Closed in release 2.0 (doc/plan.rst, section 16; run records 018 to 020):

- ECO 1 is part of the source: the locked RTL is release 1.2's patched
  RTL, and the model and testbench carry their ECO 1 changes. The
  specification gives the commit of a CONTROL write (six clk edges after
  the AXI accept edge, four before `s_axi_bvalid`) and the two cycles of
  `link_fault` after a lock loss (after edges l+1 and l+3), and the bench
  asserts both (doc/interface.rst, sections 3.4 and 4.4).
- Both levels were laid out again from the source with spare cells, made
  by their own stage right after placement (`flow/spares.tcl`), and the
  floorplan and scan check judges them on the spare-stage, clock-tree and
  final layouts, each item with a bad case.
- The top's testbench meets the mutant bars with the draws of seeds 2, 3
  and 4 as well as the configured one, after new lane-side cases through
  the top (run record 019).

Met with little room, open, or not checked at block level:

- Against release 1.2, the top's hold slack at sign-off fell from +0.091
  to +0.079 ns (shift mode, `scan_in[16]` into a sample register, whose budget
  counts from the mean arrival) and the flat skew rose from 0.60 to 0.71 ns,
  the earliest register now being a partition's spare flip-flop on its own
  leaf buffer and the partition's tree from its pin being later; both are
  within their limits, and the skew is 6 ps over the plan's 0.7 ns (run
  record 020).
- The partition's spare flip-flops are not sinks of the tree builder. As
  sinks they made the partition's tree one level deeper (0.25 ns) for
  every register, so each pair takes a leaf buffer of its own, a copy of
  the nearest leaf's buffer on that leaf's parent net (run record 018).
- The reach rule is judged on the spare stage's layout. Cells added later
  (port buffers, hold delay cells, clock and repair buffers) are not
  judged, and the lane port buffers stand at the bottom of the
  channels beside the partitions, where no cluster fits. The reach is an
  upper bound on a 5 um grid.
- The floorplan check does not see the gates' dont_touch, which is not in
  DEF, or that a spare flip-flop joined the nearest chain.
- The top keeps its logic out of the channels beside the partitions while
  it is placed, which release 1.2 did not.
- Of the top's mutant draws, survivors remain with reasons worked out from
  the RTL, not proved (run record 019). The cause of one, mutant 95 of the
  seed-2 draw in the deskew's mark position, was not found.
- The output `sample_first` keeps +0.258 ns of setup slack on sign-off's
  extraction, with the budget's 10 fF load.
- The top's worst Metal1 rail segment, under the north VDD stub, carries
  74.8% of the allowed current density at 1.25 times peak, where release
  1.2's carried 51.7%. It carries current of the strap beside the stub
  eastward past the VSS stub's cut in the VDD strap and ring, between the
  supply pins of two flip-flops, which the solver joins at one node each
  (doc/grid_note.rst, sections 3 and 4). Which cells stood there in
  release 1.2 cannot be read, since its layout is gone.
- Where a scan segment of sample registers spans two slices, shift hold
  between them rests on the flow's hold repair, which sign-off's shift-mode
  timing checks (doc/plan.rst, section 8.2).
- In shift mode the functional ports' budgets count from the mean arrival,
  since only the locked limits may set a budget's reference.
- The top's gate-level simulations at sign-off run the partition as its
  final netlist.
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).
- The SRAM-fault bench repeats the main bench's BIST poll loop and does not
  count at sign-off's release bars; the reset-reject cases depend on the
  specified crossing latency. A case in the bench's `tap` run aims its
  reset pulses with a lead read off the RTL simulation, so a change of the
  decoder's pipeline would leave it checking less without failing.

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
After release 2.0, commit 733fef5 restructured `flow/spares.tcl` without
changing what it does: the spare-stage DEFs of both levels are byte for
byte the release's.

| Release | Commit | Figures from | Port budgets | Verdict |
|---|---|---|---|---|
| 1.0 | ba491b0 | 795435a, 2026-12-20 (run record 009) | from the mean clock arrival | dfr_link and dfr_top SIGNOFF PASS; the flat timing check failed the budgets from the clock pin |
| 1.1 | 94b0ede | ae7ac86, 2026-12-21 (run record 013) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed |
| 1.2 | 5c2a17c | 507f662 and d7568c9, 2026-12-21 (run record 017) | from the clock pin | dfr_link and dfr_top_eco SIGNOFF PASS; every own check passed; ECO 1 goals met |
| 2.0 | 92d5393 | 5e95e3a and 9b3647d, 2026-12-21 (run record 020) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed; spare cells in both levels |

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
patches, configuration and scripts. `make handoff` builds the views of
release 2.0 (doc/integration.rst, section 9).

## Building and testing

The test command is:

    make ci

It runs the partition's flow to its final netlist (which the top's
sign-off simulates in place of the partition's RTL), spare cells included,
the sign-off's lock, design, bench, coverage and mutant checks on both
levels, the equivalence proof of the partition's netlist after the spare
stage against the RTL, the early sign-off of both levels, and the
floorplan and scan check on the partition after its spare stage with each
of its bad cases. Other targets:

| Target | Does |
|---|---|
| `make synth LEVEL=dfr_link` | synthesis of one level (`dfr_link` or `dfr_top`) |
| `make place LEVEL=...` | floorplan, scan swap, power grid, placement |
| `make spares LEVEL=...` | the spare-cell clusters on the placed layout |
| `make gds LEVEL=...` | clock tree, routing, ECO repair, fill, GDS |
| `make LEVEL=... check-floorplan check-floorplan-bad` | floorplan, scan and spare-cell check after the spare stage, and its bad cases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs with `--record`, the hand-off views and the own checks |
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density, timing model, decoder interval, floorplans with the spare cells' clock and chain items, and the partition after ECO 2 with its used spares |
| `make doc-picture`, `make doc-spares` | doc/layout.png, doc/layout_link.png and doc/spares.rst from the final layouts |

`make signoff THREADS=8` took 1 hour 32 minutes on 15 cores in the release
run of release 2.0, the flows' stages taking seconds where the tools'
cache held identical runs. Layouts repeat exactly only at the same thread count,
and the release used 8. The project needs the
installed `signoff` command, which is the sign-off of this block, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` holds every output and is never committed; a
link to a folder with about 10 GB free serves.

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
