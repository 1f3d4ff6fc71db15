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

Every figure of the next table comes from the release run: `make signoff
THREADS=8` on a clean checkout of commit 795435a (section Release), unless the
row names another run. "Sign-off" is the installed `signoff` command, "own
check" one of the project's scripts (`make own-checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off, dfr_top |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +1.168 ns partition, +0.653 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.069 ns partition, +0.109 ns top | sign-off slack |
| Flat timing across both levels, clk | slack >= 0 | setup +1.067 ns slow, hold +0.065 ns fast | own check, flat timing |
| Clock insertion, port to any register or SRAM | 5.1 ns (plan 3.8) | 3.50 ns slow | own check, flat timing |
| Clock skew, any two registers | 0.8 ns (plan 0.5) | 0.29 ns slow | own check, flat timing |
| Port budgets (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns), from the mean clock arrival | met | met | sign-off sdc, slack, clocks |
| Port budgets from the clock port edge | met | **open**: sample bus -1.810 ns, lane hold -1.648 ns, tx_event hold -2.167 ns, AXI input hold -2.769 ns (slow) | own check, flat timing |
| Partition utilization | 54% | 52.8% final, 54.4% projected at placement | sign-off placement; floorplan check |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.114% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.838% VDD, 0.751% VSS | sign-off ir, dfr_top |
| Static drop at 1.25 x peak, both levels | 24 mV | 12.9 + 1.8 = 14.7 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 56.4% of the allowed (top, TopMetal1), 26.0% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 23,702 flip-flops, no error | own check, scan shift |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants | 26 of 30, 14 of 20 control | partition 27 and 19; top 28 and 19 with its extra SRAM-fault bench, 27 and 18 by the main bench alone | sign-off mutants |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.3 / 97.4% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 34,841 a partition, 18,845 top (synthesis) | sign-off size |

## Status

Both levels pass their whole sign-off in one release run: `dfr_link` and
`dfr_top` each give **SIGNOFF PASS**. The design is **not signed off** as the
requirements define it, because one own check fails: the flat timing check
reads the port budgets a second time from the clock port edges, and that
reading fails on the sample bus (setup) and on every input group (hold).
Both items stand in signoff/pending with their figures. The block meets its
port budgets only when the chip balances its side of the ports to the
block's published clock latency (doc/integration.rst, section 3). The
changes that would meet both readings (an inverter trunk, a shorter tree
inside the partition and lane hold delay next to the partition's lane
pins, with the partition hardened again) are given in doc/plan.rst,
section 8.1. Four layouts of the top tried the port-edge reading without
hardening the partition again (run records 006 and 010). None met it, and
the best missed the sample bus by 0.47 ns in its own timing.

The rest is closed in the release run: timing in every mode and corner,
static drop and current density of both levels, DRC with the kit's main
and extra rules, LVS, mutants, coverage and every other own check. Density
rules and metal fill were not run at block level (doc/integration.rst,
section 8). The RTL is frozen (doc/plan.rst, section 14); the cell count is
twice the requirements' estimate, which the specification corrects rather
than cutting function.

## Release

Release 1.0 is the commit tagged `v1.0`. Its figures come from `make signoff
THREADS=8` on a clean checkout of commit 795435a, run on 2026-12-20 in
2 hours 1 minute on 15 cores: dfr_link SIGNOFF PASS (sign-off 30 minutes),
dfr_top SIGNOFF PASS (80 minutes, of which the DRC's extra rules take most),
hand-off views built, own checks passed but the flat timing check's
port-edge groups. Between 795435a and the release commit only documents,
run records, report excerpts and the own IR check's tap window changed
(run record 009), and the grid note and maps come from that check run again
on the release run's solution. Commits after the release change only
documents, run records and report excerpts (run records 010 and 011).
Judged again with sign-off's release bars (`--release`) on the release
run's build, both levels give SIGNOFF PASS, the top's mutants counting the
main bench alone (27 of 30 and 18 of 20, run record 011). `make handoff` builds the views of
doc/integration.rst, section 9.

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

`make signoff THREADS=8` takes about two hours on 15 cores. Layouts repeat
exactly only at the same thread count, and the release used 8. The project needs the
installed `signoff` command, which is the sign-off of this block, and the
tools listed in [tools/README.rst](tools/README.rst), which also says which
tool runs each step. `build/` holds every output and is never committed; a
link to a folder with about 10 GB free serves (the release run left 4.7 GB).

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
