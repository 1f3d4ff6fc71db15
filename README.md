# Dedza-DFR

Dedza-DFR is the cable-link deframer and channel disaggregator of an
ultrasound receive-beamformer chip in IHP SG13G2. It takes four two-lane
links from a 64-element probe (64b/66b block lock, descrambling, lane
deskew, RS(248,232) decoding), aligns the links on the transmit event and
delivers the 64 receive channels as one 768-bit word with a strobe, at
133.3 MHz (7.5 ns at the slow corner). It is built at two levels: the
partition `dfr_link`, hardened once and placed four times, and the top
`dfr_top`.

![Layout of dfr_top](doc/layout.png)

The partition's layout is in [doc/layout_link.png](doc/layout_link.png).

## Targets and results

Every figure of the next table comes from the release run of release 1.1:
`make signoff THREADS=8` on a clean checkout of commit ae7ac86 (section
Releases), unless the row names another run. "Sign-off" is the installed
`signoff` command, "own check" one of the project's scripts (`make
own-checks`). Every port budget of the functional ports counts from the
edge at its clock pin in the functional and BIST modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off, dfr_top |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.830 ns partition, +0.166 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.080 ns partition, +0.091 ns top | sign-off slack |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met; worst setup the sample bus, +0.166 ns at slow | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.383 ns (sample bus, slow), hold +0.477 ns (AXI inputs, fast) | own check, flat timing |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.610 ns slow, hold +0.080 ns fast | own check, flat timing |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 2.81 ns slow, with the 5% derate | own check, flat timing |
| Clock skew, any two registers, sample branch included | 0.8 ns (plan 0.7) | 0.62 ns slow, 0.26 ns fast | own check, flat timing |
| Partition utilization | 54% | 53.0% final | sign-off placement |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.152% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.851% VDD, 0.763% VSS | sign-off ir, dfr_top |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.1 + 2.3 = 15.4 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 57.3% of the allowed (top, TopMetal1), 28.0% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 23,702 flip-flops, no error | own check, scan shift |
| Sample registers in one scan segment a chain, closed by a lockup latch | each of the four top chains | 141, 207, 174 and 248 registers, each closed by an `sg13g2_dllrq_1` | own check, floorplan and scan |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants | 26 of 30, 14 of 20 control | partition 27 and 19; top 28 and 19 with its extra SRAM-fault bench, 27 and 18 by the main bench alone | sign-off mutants |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.3 / 97.4% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 34,841 a partition, 18,797 top (synthesis) | sign-off size |

## Status

Both levels pass their whole sign-off in the release run of release 1.1:
`dfr_link` and `dfr_top` each give **SIGNOFF PASS**, with every port budget
counted from the edge at its clock pin, setup and hold, in the functional
and BIST modes at every corner, and every mode and corner closing. Every
own check passes, among them the flat timing check, which
times the same budgets across both levels' netlists on the hand-off SPEF of
each corner, and each own check's bad case fails as it must.
signoff/pending is empty.

The clock structure that meets the budgets from the pin is described in
doc/plan.rst, section 8: an inverter trunk, an early branch for the 770
sample registers (listed to sign-off as registers clocked apart for pin
timing), each partition pin on its own inverter and the band tree levelled
between them, with hold delay on every clocked input next to its pin (the
lanes inside the partition) and none on the sample outputs. Run records 012
and 013 give the layouts and runs that led to it.

Met with little room, or not checked at block level:

- The sample bus keeps 0.166 ns of setup slack on sign-off's extraction
  (plan: about 0.15 ns), with the budget's 10 fF load.
- The clock insertion, 2.81 ns at slow with the derate, is over the plan's
  2.7 ns and within the 5.1 ns limit.
- The worst path into a sample register runs through a chain of `buf_1`
  cells on a frame FIFO's read pointer and a long wire from the unpacker's
  last gate to the register beside its pin (run record 012); it has
  +0.779 ns at slow in the release run.
- Where a scan segment of sample registers spans two slices, shift hold
  between them rests on the flow's hold repair, which sign-off's shift-mode
  timing checks (doc/plan.rst, section 8.2).
- In shift mode the functional ports' budgets count from the mean arrival,
  since only the locked limits may set a budget's reference; the sample
  outputs' hold there is given as a 1.0 ns minimum output delay (doc/plan.rst,
  section 8.1).
- The top's gate-level simulations at sign-off run the partition as its
  final netlist. The flat timing check reads the hand-off SPEF (the
  router's extraction scaled per corner), which reads the sample wires about
  0.2 ns faster than sign-off's extraction.
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).
- The SRAM-fault bench repeats the main bench's BIST poll loop and does not
  count at sign-off's release bars; the reset-reject cases depend on the
  specified crossing latency.

The RTL is frozen (doc/plan.rst, section 14); the cell count is twice the
requirements' estimate, which the specification corrects rather than
cutting function.

## Releases

Each release is named by its commit. The figures of a release come from
`make signoff THREADS=8` on a clean checkout of the commit named with them,
on 15 cores. Between that commit and the release commit only documents,
run records, report excerpts and generated pictures and maps changed, and
for release 1.1 one Makefile dependency: the top's synthesis now always
waits for the partition's views, which `make signoff` builds first anyway
(run record 013). After release 1.1, commit d74a791 moved the shift-mode
sample hold into the constraints' existing shift-mode block; the effective
constraints and the top's layout are the same as the release's (run record
013).

| Release | Commit | Figures from | Port budgets | Verdict |
|---|---|---|---|---|
| 1.0 | ba491b0 | 795435a, 2026-12-20 (run record 009) | from the mean clock arrival | dfr_link and dfr_top SIGNOFF PASS; the flat timing check failed the budgets from the clock pin |
| 1.1 | 94b0ede | ae7ac86, 2026-12-21 (run record 013) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed |

Release 1.0 was judged again with sign-off's release bars (`--release`) on
its release run's build, and both levels gave SIGNOFF PASS (run record
011). Release 1.1 was judged with the bars on its release run's build as well:
dfr_link SIGNOFF PASS (30 checks, 11 minutes) and dfr_top SIGNOFF PASS (31
checks, 18 minutes), the top's mutants counting the main bench alone (27
of 30 and 18 of 20); at the bars sign-off leaves out the kit's extra DRC
rules for designs over 10,000 cells, which the release run itself ran and
passed (run record 013). `make handoff` builds the views of doc/integration.rst,
section 9.

## Building and testing

The test command is:

    make ci

It runs the partition's flow to its final netlist (which the top's
sign-off simulates in place of the partition's RTL), the sign-off's lock,
design, bench, coverage and mutant checks on both levels, the equivalence
proof of the placed partition netlist against the RTL, the early sign-off of
both levels and the floorplan and scan check. Other
targets:

| Target | Does |
|---|---|
| `make synth LEVEL=dfr_link` | synthesis of one level (`dfr_link` or `dfr_top`) |
| `make place LEVEL=...` | floorplan, scan swap, power grid, placement |
| `make gds LEVEL=...` | clock tree, routing, ECO repair, fill, GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs with `--record`, the hand-off views and the own checks |
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density, timing model, decoder interval, floorplans |
| `make doc-picture` | doc/layout.png and doc/layout_link.png from the final layouts |

`make signoff THREADS=8` took 1 hour 48 minutes on 15 cores in the release
run of release 1.1. Layouts repeat exactly only at the same thread count,
and the release used 8. The project needs the
installed `signoff` command, which is the sign-off of this block, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` holds every output and is never committed; a
link to a folder with about 10 GB free serves (the release run left 5.3 GB).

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
