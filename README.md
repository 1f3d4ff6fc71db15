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

## Targets and results

The table below holds each target of the requirements against the newest
measurement. "Sign-off" means the installed sign-off command; "own check"
means one of the project's scripts (`make own-checks`). The partition
figures come from its whole sign-off run on the layout of commit 3498fe7,
the top's from its whole run on the layout of commit 77b94fa (both
recorded in runs/signoff.csv), or from the runs named in the row.

| Target | Limit | Measured | Source (commit) |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, and 30 with the recorded figures compared | sign-off, dfr_link (3498fe7; again at 41d1034) |
| Core clock, setup at slow corner with OCV | slack >= 0 | +1.168 ns partition, +0.549 ns top | sign-off whole runs (3498fe7; top 77b94fa) |
| Hold, slow and fast | slack >= 0 | +0.069 ns partition, +0.106 ns top | sign-off whole runs (3498fe7; top 77b94fa) |
| Flat timing across both levels, clk | slack >= 0 | setup +0.985 ns slow, hold +0.065 ns fast | own check, final netlists and SPEF (77b94fa) |
| Clock insertion, port to any register or SRAM | 5.1 ns (plan 3.8) | 3.57 ns slow | own check, flat (77b94fa) |
| Clock skew, any two registers | 0.8 ns (plan 0.5) | 0.37 ns slow | own check, flat (77b94fa) |
| Port budgets: lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns | met against the mean clock arrival | met (sdc and slack checks pass) | sign-off (top whole run, 77b94fa) |
| Partition utilization | 54% | 52.8% final, 54.4% projected at placement | sign-off figures; own check |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.11% | sign-off (3498fe7) |
| Static IR drop, top share | 0.95% | **1.33%** at u_link2 (open) | sign-off (top whole run, 77b94fa) |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst segment at 26.5% (partition, Metal1) and 76% (top, TopMetal2) of the allowed 70% | own check (3498fe7; top 77b94fa) |
| Decode latency, last symbol to first frame | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.308 | sign-off bench figure |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check (77b94fa) |
| Scan shift, all 20 chains, final netlist | pass | all chains, 23,702 flip-flops, no error | own check (77b94fa) |
| Control outputs known after reset (four-state) | no X | none on RTL and netlists | own check (77b94fa) |
| Mutants | 26 of 30, 14 of 20 control | partition 27 and 19; top **24** and 18 (open) | sign-off mutants |
| Coverage, lines and branches | 90% | partition 99.0 / 99.1%, top 98.0 / 97.0% | sign-off coverage |
| Cells | about 17,000 a partition, 15,000 top | 34,841 a partition, 18,815 top (synthesis) | sign-off size; synthesis |

## Status

The design is **not signed off**. The partition `dfr_link` passes its whole
sign-off (SIGNOFF PASS). The top `dfr_top` is routed, streamed to GDS and
passes timing, electrical, DRC, LVS, gate-level simulation and coverage, but
stays open on the items of signoff/pending:

- static IR drop at the top, 1.33% against its share of 0.95%, worst in the
  middle partitions, which are farthest from the side taps;
- the top bench catches 24 of 30 drawn mutants against 26;
- the own IR check of the top, 20.5 mV at 1.25 times peak against the top's
  14.6 mV share (tap currents in doc/grid_note.rst);
- the sample bus's output budget counted from the clock port (second review,
  R2-2), which no script measures yet and which the measured insertion would
  miss by about 0.6 ns.

The top's whole run passed DRC with the kit's main and extra rules (84
minutes) and LVS, on the GDS with the four partitions merged.

The RTL is frozen (doc/plan.rst, section 14). The cell count is twice the
requirements' estimate: the reformulated Berlekamp-Massey array alone is
9,400 cells and the decoder 17,400, and the estimate is corrected in the
specification rather than the function cut.

## Building and testing

The test command is:

    make ci

It runs the sign-off's lock, design, bench and mutant checks on both
levels, the partition's flow through global placement, the equivalence
proof of the placed partition netlist against the RTL, the early sign-off
of both levels and the floorplan and scan check. Other targets:

| Target | Does |
|---|---|
| `make synth LEVEL=dfr_link` | synthesis of one level (`dfr_link` or `dfr_top`) |
| `make place LEVEL=...` | floorplan, scan swap, power grid, placement |
| `make finish LEVEL=...` | clock tree, routing, fill, GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels |
| `make signoff` | every level from a clean checkout to GDS, the sign-off and the own checks |
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density |

The project needs the installed `signoff` command, which is the sign-off of
this block, and the tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step. `build/` holds every output and
is never committed.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification: structure, sizes, latency, floorplan, clocks, grid and drop budgets |
| [doc/interface.rst](doc/interface.rst) | link format, ports, buses, register maps, aligner, TAP, resets |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | table of layout and sign-off runs, and a record of each |
