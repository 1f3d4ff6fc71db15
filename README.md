# Dedza-DFR

Dedza-DFR is the cable-link deframer and channel disaggregator of an
ultrasound receive-beamformer chip in IHP SG13G2. It takes four two-lane
links from a 64-element probe (64b/66b block lock, descrambling, lane
deskew, RS(248,232) decoding), aligns the links on the transmit event and
delivers the 64 receive channels as one 768-bit word with a strobe, at
133.3 MHz (7.5 ns at the slow corner). It is built at two levels: the
partition `dfr_link`, hardened once and placed four times, and the top
`dfr_top`.

Release 1.2 adds ECO 1, link disable: CONTROL bits 7:4 take links out of
the transmit-event aligner, so that a probe on fewer links, or a system
with a cable out of service, keeps imaging (doc/interface.rst, sections 1.2
and 4.6). The change was made as a functional ECO on the routed database of
release 1.1: the frozen RTL, testbench and scripts still rebuild that
database, the RTL, testbench and model changes are patches in `eco/`, and
`flow/eco1.tcl` changes the layout (doc/plan.rst, section 15). Only the top
changed. The partition is that of release 1.1.

![Layout of dfr_top](doc/layout.png)

The partition's layout is in [doc/layout_link.png](doc/layout_link.png).

## Targets and results

Every figure of the next table comes from the release run of release 1.2:
`make signoff THREADS=8` on a clean checkout of commit 507f662, with the
own checks run again on the same build at commit d7568c9 (section
Releases), unless the row names another run. "Sign-off" is the installed
`signoff` command, "own check" one of the project's scripts (`make
own-checks`). The top is signed off as ECO 1 left it (`dfr_top_eco`); the
partition is that of release 1.1. Every port budget of the functional
ports counts from the edge at its clock pin in the functional and BIST
modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off after ECO 1, every check | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks | sign-off, dfr_top_eco |
| ECO 1: frozen start equal to release 1.1's top | same final DEF | 72fdad539971, equal | own check, frozen start |
| ECO 1: cells added | at most 266 (twice the 133 that the patch adds) | 194 (133 of the patch, 61 of repair) | sign-off goals |
| ECO 1: start cells moved | 0 | 0; 57 removed, as the patch lists | sign-off goals and frozen |
| ECO 1: ports, pins, pin order, outline | unchanged | unchanged | sign-off frozen |
| ECO 1: final netlist against the patched RTL | equivalent | equivalent | equivalence (`make eco-equiv`), sign-off equiv |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.830 ns partition, +0.158 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.080 ns partition, +0.091 ns top | sign-off slack |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met; worst setup the sample bus, +0.158 ns at slow | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.149 ns (sample bus, slow), hold +0.421 ns (lanes, fast) | own check, flat timing |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.357 ns slow, hold +0.080 ns fast | own check, flat timing |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 3.00 ns slow, with the 5% derate | own check, flat timing |
| Clock skew, any two registers, sample branch and ECO 1's flip-flops included | 0.8 ns (plan 0.7) | 0.60 ns slow, 0.25 ns fast | own check, flat timing |
| Partition utilization | 54% | 53.0% final | sign-off placement |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.152% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.851% VDD, 0.763% VSS | sign-off ir, dfr_top_eco |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.1 + 2.3 = 15.4 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 57.3% of the allowed (top, TopMetal1), 28.0% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure and goal |
| Sample set rate with one link disabled | the latest enabled link's rate | 3.313 | sign-off bench figure |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 23,715 flip-flops, ECO 1's 13 included, no error | own check, scan shift |
| Sample registers in one scan segment a chain, closed by a lockup latch | each of the four top chains | 141, 207, 174 and 248 registers, each closed by an `sg13g2_dllrq_1` | own check, floorplan and scan |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants | 26 of 30, 14 of 20 control | partition 27 and 19; top 28 and 19 | sign-off mutants |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.5 / 97.9% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 34,841 a partition, 18,861 top (synthesis) | sign-off size |

## Status

Release 1.2 is signed off. In its release run `dfr_link` and `dfr_top_eco`
each give **SIGNOFF PASS**, the frozen top rebuilds to release 1.1's final
DEF, ECO 1 meets its goals (194 cells added against at most 266, no start
cell moved) and its final netlist is equivalent to the patched RTL. Every
own check passes on the top as ECO 1 left it, and each own check's bad case
fails as it must. signoff/pending is empty.

ECO 1 was made as a functional ECO (doc/plan.rst, section 15; run records
015 to 017):

- The RTL, testbench and model changes are patches in `eco/`, which make
  applies to a copy of the frozen sources in the build folder. The frozen
  synthesis script synthesizes the patched RTL, and `flow/eco_patch.py`
  derives the netlist change from it: 120 gates and 13 flip-flops added, 57
  cells removed, 59 connections moved.
- `flow/eco1.tcl` applies that change to the frozen top's final database:
  start cells locked, new cells in the free sites next to the aligner and
  the slices, the new flip-flops on leaves of the late band tree and
  stitched into the nearest top chain, repair only on nets of new cells,
  the touched nets routed again, fill put back, GDS. Its timing reads an
  extraction that agrees with sign-off's.
- `signoff/dfr_top_eco.toml` signs the ECO off with the top's locked limits,
  a `[frozen]` table whose only exceptions are the patch's removals, and
  the ECO's goals.
- The top's hand-off SPEF and Liberty now come from `flow/extract.tcl`,
  which takes the technology LEF's cut resistances as sign-off does
  (run record 014); the flows' own settings are unchanged.

Met with little room, open, or not checked at block level:

- The sample bus keeps 0.158 ns of setup slack on sign-off's extraction
  (plan: about 0.15 ns), with the budget's 10 fF load.
- The clock insertion, 3.00 ns at slow with the derate in the flat timing
  check, is over the plan's 2.7 ns and within the 5.1 ns limit. Part of the
  rise from release 1.1's 2.81 ns is the hand-off extraction's truer cut
  resistance (run record 017, section 3).
- ECO 1 rebuilt the aligner's release decision by synthesis, where the plan
  allowed one added gate level: its setup slack into the slices fell from
  +0.977 to +0.66 ns at slow. The worst path into a sample register now
  runs from a FIFO's read pointer through the new blanking-select gate,
  +0.415 ns on sign-off's extraction (plan, section 15.5).
- Two of ECO 1's flip-flops (the zero terms of slices 0 and 1) joined scan
  chain 16 825 and 452 um from their neighbours, since the nearer chains
  were full (1,200 flip-flops). Shift timing passes in every corner.
- The top's mutant figure depends on the draw: with seeds 2, 3 and 4 the
  top's bench caught 25, 21 and 25 of 30 against a bar of 26, the
  survivors mostly in the partition's logic, which the top's bench reaches
  only through the lanes (run record 017, section 5). Only the survivor in
  the interrupt enable got a new test; the frozen bench of release 1.1
  misses the rest too.
- Points of the testbench patch left open: the commit latency of a CONTROL
  write is not specified, and the bench measures it (6 edges); after a lock
  loss the partition raises `link_fault` in two cycles two edges apart,
  where interface section 3.4 reads "two successive cycles", which the
  frozen partition keeps; a `link_fault` held high cannot be driven from
  the lanes, so the bench uses repeated faults; `tx_event` during the BIST
  hold is not run; the full-FIFO case of a disabled link is reached by
  inference from the FIFO's count. The reference model has no cycle timing
  and no BIST hold.
- `flow/eco1.tcl` repeats `flow/eco.tcl`'s search for changed wires, since
  the frozen flow's file may not change, and has four lookup procedures of
  one shape.
- Where a scan segment of sample registers spans two slices, shift hold
  between them rests on the flow's hold repair, which sign-off's shift-mode
  timing checks (doc/plan.rst, section 8.2).
- In shift mode the functional ports' budgets count from the mean arrival,
  since only the locked limits may set a budget's reference; the sample
  outputs' hold there is given as a 1.0 ns minimum output delay (doc/plan.rst,
  section 8.1).
- The top's gate-level simulations at sign-off run the partition as its
  final netlist.
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).
- The SRAM-fault bench repeats the main bench's BIST poll loop and does not
  count at sign-off's release bars; the reset-reject cases depend on the
  specified crossing latency.

The RTL is frozen (doc/plan.rst, section 14), and ECO 1 changes it only
through `eco/rtl.patch`; the cell count is twice the requirements'
estimate, which the specification corrects rather than cutting function.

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

| Release | Commit | Figures from | Port budgets | Verdict |
|---|---|---|---|---|
| 1.0 | ba491b0 | 795435a, 2026-12-20 (run record 009) | from the mean clock arrival | dfr_link and dfr_top SIGNOFF PASS; the flat timing check failed the budgets from the clock pin |
| 1.1 | 94b0ede | ae7ac86, 2026-12-21 (run record 013) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed |
| 1.2 | 5c2a17c | 507f662 and d7568c9, 2026-12-21 (run record 017) | from the clock pin | dfr_link and dfr_top_eco SIGNOFF PASS; every own check passed; ECO 1 goals met |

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
`make handoff` builds the views of release 1.1,
and `make eco-handoff` the top's views of release 1.2 (doc/integration.rst,
section 9).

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
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density, timing model, decoder interval, floorplans with the spare cells' clock and chain items |
| `make doc-picture`, `make doc-spares` | doc/layout.png, doc/layout_link.png and doc/spares.rst from the final layouts |

`make signoff THREADS=8` took 1 hour 50 minutes on 15 cores in the release
run of release 1.2. Layouts repeat exactly only at the same thread count,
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
| [doc/grid_note.rst](doc/grid_note.rst) | tap currents, drop and current density of the top (generated by the own IR check) |
| [doc/ir/](doc/ir/) | drop and current-density maps of both levels at 1.25 times peak (generated by the own IR check) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | table of layout and sign-off runs, and a record of each run that decided something |
