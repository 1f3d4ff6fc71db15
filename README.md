# Dedza-DFR

Dedza-DFR is the cable-link deframer and channel disaggregator of an
ultrasound receive-beamformer chip in IHP SG13G2. It takes four two-lane
links from a 64-element probe (64b/66b block lock, descrambling, lane
deskew, RS(248,232) decoding), aligns the links on the transmit event and
delivers the 64 receive channels as one 768-bit word with a strobe, at
133.3 MHz (7.5 ns at the slow corner). It is built at two levels: the
partition `dfr_link`, hardened once and placed four times, and the top
`dfr_top`.

Release 3.2 changes the transmit-event aligner alone: each event wait is
timed from its own event frames, so a wait armed right after a time-out no
longer takes over the earlier wait's count (doc/interface.rst, section 4.6,
and doc/plan.rst, section 3.2). The partition's source is release 3.1's,
and its layout came out the same; the top has a new layout.

![Layout of dfr_top](doc/layout.png)

The partition's layout is in [doc/layout_link.png](doc/layout_link.png).

## Targets and results

Every figure of the next table comes from the release run of release 3.2
(section Releases): the partition built from a clean checkout of commit
311bf45 with an empty build folder and signed off, and the top built on
that build at commit 6abe067 and signed off, with the hand-off views and
the own checks, all at 8 threads, unless the row names another run. "Sign-off" is the
installed `signoff` command, "own check" one of the project's scripts
(`make own-checks`). Every port budget of the functional ports counts from
the edge at its clock pin in the functional and BIST modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks | sign-off, dfr_top |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.735 ns partition, +0.180 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.073 ns partition, +0.097 ns top | sign-off slack |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.165 ns (`sample_data`, slow), hold +0.235 ns (AXI inputs, fast) | own check, flat timing |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.565 ns slow, hold +0.095 ns fast | own check, flat timing |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 3.051 ns slow, with the 5% derate | own check, flat timing |
| Clock skew, any two registers, sample branch and spare flip-flops included | 0.8 ns (plan 0.7) | 0.598 ns slow | own check, flat timing |
| Event time-out against a stored backlog, after a late arming and right after a time-out | the wait ends before any link inside the mask overflows, at the default EVENT_TIMEOUT; no valid set within 128 cycles of skew times out | met: armings 90 to 185 cycles after link 0's EVENT raise `irq` 244 to 250 cycles after it, 23 or more before the overflows of release 3.0 (run records 026 and 027); armings right after a time-out, with link 3 late by 115 to 128 cycles and the next EVENT four or five codewords on, release the set 349 to 382 cycles after the first EVENT, without a second time-out; 6 cycles on each side for armings before `event_ready` (scratch sweep, run record 024) | top bench, timeout_late_arm and timeout_close_events; run records 024, 026, 027 |
| Reset pulse at the register crossing | every access answered, the next with OKAY and the reset value | met for rst_n pulses after each edge a to a+20 of five registers, in function and SCAN_MODE, and for s_axi_aresetn pulses | top bench, reset_pulse |
| MBIST register | no capture with a link's done at 1 before its fail is valid | none with the fail bit one tck late | own check, fault benches |
| Reset assertion at the register crossing | no partial, stale or repeated write, no OKAY with mixed data | none in five cases with skewed clears and late resolutions | own check, fault benches |
| Spare cells | clusters within 250 um routed of every logic cell, ties at most 8 pins, outputs open, flip-flops on an allowed clock leaf and in a chain | partition 52 clusters, top 30; every item passes | own check, floorplan and scan |
| Partition utilization, spares included | 54% (plan 16.2) | 53.49% (53.28% after the clock tree) | own check, floorplan and scan |
| Scan chains | at most 1,250 flip-flops, spares included | partition 1,201 to 1,229, top 1,240 to 1,243 | own check, floorplan and scan |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.161% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.864% VDD, 0.774% VSS | sign-off ir, dfr_top |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.31 + 2.48 = 15.8 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 65.0% of the allowed (top, a Metal1 VDD rail by the north stub), 37.9% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.306 | sign-off bench figure and goal |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 24,333 flip-flops, spare flip-flops included, no error | own check, scan shift |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants, configured draw | 26 of 30, 14 of 20 control | partition 27 and 19; top 26 and 18 (the main bench alone 26 and 17) | sign-off mutants |
| Coverage, lines and branches | 90% | partition 98.8 / 98.8%, top 98.9 / 98.0% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 32,932 a partition, 19,704 top (synthesis) | sign-off size |

## Status

Release 3.2's partition is signed off: `dfr_link` gives **SIGNOFF PASS**
(29 checks) in the release run. The top is signed off as well: `dfr_top`
gives **SIGNOFF PASS** (30 checks) at commit 6abe067. Every own check
passes, each bad case failing as it must.

Closed in release 3.2 (doc/plan.rst, sections 3.2 and 20; run record 027):

- Each event wait is timed from its own event frames. The aligner keeps
  the ages of the first two pending event frames of each link, from their
  `event_ready` edges, and the counter of a wait follows the oldest of
  those of the links inside its mask, so a wait armed right after a
  time-out, while the early links' next event frames already wait, no
  longer takes over the earlier wait's count, and an arming no longer
  carries a count of a link that it puts outside the mask. The top
  bench's run `timeout_close_events` (link 3 late by 115 to 128 cycles,
  the next EVENT four and five codewords after the first) fails on
  release 3.1's RTL in 12 of its 14 cases and passes; the runs of the late
  arming and of the backlog still pass.

Met with little room, open, or not checked at block level:

- The event time-out: a third event frame of one link pending at once
  starts its age at the take that makes it the second, so its wait can
  end later than interface section 4.6 gives; an event frame for which
  the partition gave no `event_ready` rise of its own is timed from when
  it becomes the first; ages are held at 511 cycles. The top bench does
  not reach the limit of 511 (sign-off's coverage lists those branches),
  which the model's unit tests cover. The counter at the release of
  `timeout_close_events` (134 to 137, 23 to 27 cycles before the
  time-out) was read by a probe module that is not kept, and two of its
  cases pass on release 3.1's RTL. In its four-codeword cases with link 3
  late by 125 cycles or less the arming comes 0 to 10 cycles after link
  3's second EVENT is at its pins, not before it (run record 027). The
  bench cannot see that the partition's `event_ready` falls in
  `timeout_late_arm`'s double-event case. The margins for armings before
  `event_ready` (6 cycles each side) still come from release 3.0's scratch
  sweep.
- The top's scan chains hold 1,240 to 1,243 flip-flops of the 1,250
  allowed, so the top has room for a few registers only.
- The late-fail and reset-skew runs model the faults by modules bound into
  the top's RTL, so they run on RTL alone, as an own check outside
  sign-off's bench and mutants. The reset-skew model uses fixed delays and
  the late outcome of each resolution only.
- A done pulse of one or two clk cycles can let the TAP sample a fail bit
  that is changing; an old done can show as a new result only if MBIST is
  left and loaded again within the status round trip.
- The clock's insertion, 3.051 ns, is over the plan's budget of 2.7 ns and
  within its limit of 5.1 ns.
- Mutant survivors: partition 0, 4, 25 and 95, as analysed in run record
  022; top 9 (link 2's deskew reading its SRAMs in every cycle), 15
  (the bridge taking the answer's read data in every cycle), 21 (a FIFO's
  frame_ready without reset) and 25 (a partition's data-path reset
  synchronizer stage stuck at 1), and control 109 and 111; 26 of 30 is at
  the bar, and the top's survivors were not analysed further in releases
  3.1 and 3.2.
- The output `sample_data` keeps +0.165 ns of setup slack in flat timing,
  with the budget's 10 fF load.
- Cells added after the spare stage are not judged by the reach rule (run
  record 018).
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).

## Releases

Each release is named by its commit. The figures of a release come from
`make signoff THREADS=8` on a clean checkout of the commit named with them,
on 15 cores. Between that commit and the release commit only documents,
run records, report excerpts and generated pictures and maps changed,
except as the next paragraphs say.

For release 3.2 the steps of `make signoff THREADS=8` ran one level at a
time. The partition, whose source is release 3.1's, was built from a clean
checkout of commit 311bf45 with an empty build folder and signed off
(05:39 to 06:02 UTC; its final DEF equals release 3.1's). The top was then
built on that build at commit 6abe067, whose changes from 311bf45 lie in
the top's aligner, testbench and documents, and signed off (07:37 to 08:26
UTC), and the hand-off views and the own checks ran on that build.

For release 3.1 the release run started from commit 3ddcee4 with an empty
build folder, 2026-12-23 from 00:28 UTC. `dfr_link` gave SIGNOFF PASS. The
top's sign-off was stopped in its first bench build, whose C++ compile had
run for over an hour; commit 951d719 split the top bench into a process a
run and took disable fork out of it. The layouts do not depend on the
bench and were kept: at commit 3dd3e67 the top's whole sign-off ran again
on the release run's build (03:12 to 04:08 UTC, 8 threads, SIGNOFF PASS with 30 checks), and the hand-off views and own
checks ran on that build.

For release 3.0 the release run started from commit 6b6e907; the top's
sign-off figures came from a second whole run at 159dbc8 (run record 025).

Earlier releases kept their ECOs' scripts at their own commits: release 1.2
builds from 5c2a17c. ECO 2's patches, script, make rules, checks and
configurations (`eco/`, `flow/eco2.*`, `signoff/dfr_*_eco2.toml`,
`designs/dfr_*_eco2.json`) stay in the tree but are no longer built; they
run at commit 69fb35f, which builds release 2.1.

| Release | Commit | Figures from | Port budgets | Verdict |
|---|---|---|---|---|
| 1.0 | ba491b0 | 795435a, 2026-12-20 (run record 009) | from the mean clock arrival | dfr_link and dfr_top SIGNOFF PASS; the flat timing check failed the budgets from the clock pin |
| 1.1 | 94b0ede | ae7ac86, 2026-12-21 (run record 013) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed |
| 1.2 | 5c2a17c | 507f662 and d7568c9, 2026-12-21 (run record 017) | from the clock pin | dfr_link and dfr_top_eco SIGNOFF PASS; every own check passed; ECO 1 goals met |
| 2.0 | 92d5393 | 5e95e3a and 9b3647d, 2026-12-21 (run record 020) | from the clock pin | dfr_link and dfr_top SIGNOFF PASS; every own check passed; spare cells in both levels |
| 2.1 | a96628c | f6e25f5, 2026-12-21 (run record 023) | from the clock pin | dfr_link_eco2 SIGNOFF PASS; dfr_top_eco2 SIGNOFF OPEN (frozen check, tool rows); every own check passed; ECO 2 metal-only goals met |
| 3.0 | b1ee082 | 6b6e907 and 159dbc8, 2026-12-22 (run record 025) | from the clock pin | dfr_link SIGNOFF PASS; dfr_top SIGNOFF PASS (second run at 159dbc8); own checks passed but the partition's utilization |
| 3.1 | af66865 | 3ddcee4 and 3dd3e67, 2026-12-23 (run record 026) | from the clock pin | dfr_link SIGNOFF PASS; dfr_top SIGNOFF PASS (whole run at 3dd3e67); every own check passed |
| 3.2 | 043547a | 311bf45 and 6abe067, 2026-12-23 (run record 027) | from the clock pin | dfr_link SIGNOFF PASS; dfr_top SIGNOFF PASS; every own check passed |

## Building and testing

The test command is:

    make ci

It runs the partition's flow to its final netlist (which the top's
sign-off simulates in place of the partition's RTL), spare cells included,
runs the sign-off's lock, design, bench, coverage and mutant checks on both
levels, the equivalence proof of the partition's netlist after the spare
stage against the RTL, the early sign-off of both levels, the floorplan and
scan check on the partition after its spare stage with each of its bad
cases, and the fault-model runs of the top bench with their bad case. It
leaves out gate-level runs, layout and decks, which `make signoff` runs.
Other targets:

| Target | Does |
|---|---|
| `make synth LEVEL=dfr_link` | synthesis of one level (`dfr_link` or `dfr_top`) |
| `make place LEVEL=...` | floorplan, scan swap, power grid, placement |
| `make spares LEVEL=...` | the spare-cell clusters on the placed layout |
| `make gds LEVEL=...` | clock tree, routing, ECO repair, fill, GDS |
| `make LEVEL=... check-floorplan check-floorplan-bad` | floorplan, scan and spare-cell check after the spare stage, and its bad cases |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, in build/handoff/<level> |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-off runs with `--record`, the hand-off views and the own checks |
| `make own-checks` | scan shift, memory BIST, X propagation, flat timing, IR and current density, timing model, decoder interval, floorplans with the spare cells' clock and chain items, and the fault-model runs |
| `make doc-picture`, `make doc-spares` | doc/layout.png, doc/layout_link.png and doc/spares.rst from the final layouts |

`make signoff THREADS=8` took 1 hour 35 minutes on 15 cores in the release
run of release 3.0, the flows' stages taking seconds where the tools'
cache held identical runs. In release 3.2 the partition's flow and
sign-off took 23 minutes, and the top's flow 4 minutes and its whole
sign-off 45 minutes. Layouts repeat exactly only at the same thread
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
| [doc/spares.rst](doc/spares.rst) | spare-cell clusters of both levels, with each spare flip-flop's clock driver and chain (generated by `make doc-spares`) |
| [doc/grid_note.rst](doc/grid_note.rst) | tap currents, drop, current density and the densest segment of the top (generated by the own IR check, with the hand-written cause of doc/grid_note_cause.rst) |
| [doc/ir/](doc/ir/) | drop and current-density maps of both levels at 1.25 times peak (generated by the own IR check) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | table of layout and sign-off runs, and a record of each run that decided something |
