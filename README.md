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

Every figure of the next table comes from the release run of release 3.0:
`make signoff THREADS=8` on a clean checkout of commit 6b6e907 (section
Releases), unless the row names another run. The top's sign-off figures
come from its second whole run on that build, at commit 159dbc8, after the
first had failed on the mutant check alone (section Releases). "Sign-off"
is the installed `signoff` command, "own check" one of the project's
scripts (`make own-checks`). Every port budget of the functional ports
counts from the edge at its clock pin in the functional and BIST modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | sign-off, dfr_link |
| Top sign-off, every check | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (second run on the release build) | sign-off, dfr_top |
| Core clock, setup at slow corner with 5% OCV | slack >= 0 | +0.856 ns partition, +0.326 ns top | sign-off slack |
| Hold, slow and fast | slack >= 0 | +0.077 ns partition, +0.099 ns top | sign-off slack |
| Port budgets from the clock pin, setup and hold (lanes 3.0, tx_event 3.4, sample bus 3.8, AXI 7.5 ns) | met in func and bist at every corner | met | sign-off sdc, slack, clocks |
| The same budgets across both levels' netlists | slack >= 0 | setup +0.258 ns (`sample_data`, slow), hold +0.263 ns (AXI inputs, fast) | own check, flat timing |
| Flat timing across both levels, clk, register to register | slack >= 0 | setup +0.602 ns slow, hold +0.099 ns fast | own check, flat timing |
| Clock insertion, clk pin to any register or SRAM | 5.1 ns (plan 2.7) | 2.950 ns slow, with the 5% derate | own check, flat timing |
| Clock skew, any two registers, sample branch and spare flip-flops included | 0.8 ns (plan 0.7) | 0.734 ns slow | own check, flat timing |
| Event time-out against a stored backlog | the wait ends before any link inside the mask overflows, at the default EVENT_TIMEOUT; no valid set within 128 cycles of skew times out | met with 6 cycles to spare on each side in a scratch sweep (run record 024); the top bench's backlog runs pass | top bench, run record 024 |
| MBIST register | no capture with a link's done at 1 before its fail is valid | none in 334 captures with the fail bit one tck late | own check, fault benches |
| Reset assertion at the register crossing | no partial, stale or repeated write, no OKAY with mixed data | none in five cases with skewed clears and late resolutions | own check, fault benches |
| Spare cells | clusters within 250 um routed of every logic cell, ties at most 8 pins, outputs open, flip-flops on an allowed clock leaf and in a chain | partition 50 clusters, top 31; every item passes | own check, floorplan and scan |
| Partition utilization, spares included | 54% (plan 16.2) | **54.22%, over** (run record 024, section 4) | own check, floorplan and scan; sign-off placement |
| Scan chains | at most 1,250 flip-flops, spares included | partition 1,203 to 1,221, top 1,217 to 1,220 | own check, floorplan and scan |
| Channels between partitions | at most 40 um | 20 um | own floorplan check |
| Static IR drop, partition share | 0.6% | 0.113% | sign-off ir, dfr_link |
| Static IR drop, top share | 0.95% | 0.862% VDD, 0.773% VSS | sign-off ir, dfr_top |
| Static drop at 1.25 x peak, both levels | 24 mV | 13.27 + 1.74 = 15.0 mV (VDD) | own IR check |
| Current density at 1.25 x peak | under 70% of the LEF DC limit | worst 90.3% of the allowed (top, a Metal1 VDD rail by the north stub), 27.7% (partition, Metal1) | own IR check |
| Decode latency, last symbol to first word | 64 cycles (plan 56) | 55 cycles | sign-off bench figure |
| Sample set rate | at most 3.33 cycles a set | 3.307 | sign-off bench figure and goal |
| Codeword rate per link | one per 31 cycles | 31-cycle interval held | own check, decoder interval |
| Memory BIST, final netlist | pass | done 1111, fail 0000 | own check, memory BIST |
| Scan shift, all 20 chains, final netlist | pass | 24,229 flip-flops, spare flip-flops included, no error | own check, scan shift |
| Control outputs known after reset | no X | none on RTL and netlists | own check, four-state |
| Mutants, configured draw | 26 of 30, 14 of 20 control | partition 27 and 19; top 26 and 19 (the main bench alone 26 and 18) | sign-off mutants |
| Coverage, lines and branches | 90% | partition 98.8 / 98.8%, top 98.8 / 98.3% | sign-off coverage |
| Outline | plan, section 14 | 2.023 mm2 partition, 9.746 mm2 top | sign-off goals |
| Cells | about 17,000 a partition, 15,000 top | 34,933 a partition, 19,045 top (synthesis) | sign-off size |

## Status

Release 3.0's partition is signed off: `dfr_link` gives **SIGNOFF PASS**
(29 checks) in the release run. The top is signed off as well: its second whole run on the release run's build, at commit 159dbc8, gives **SIGNOFF PASS** (30 checks), after the release run's own top run had stopped in the mutant check alone (section Releases). Every own check passes, each
bad case failing as it must, except the floorplan and scan check's
utilization item on the partition's clock-tree and final layouts (54.22%
against the plan's 54%), which stays a listed miss (run record 025).

Closed in release 3.0 (doc/plan.rst, sections 3.2, 6.3 and 18; run records
024 and 025):

- The event time-out counts from each partition's `event_ready`, so a
  backlog stored in the early links' buffers no longer lets them overflow
  before the time-out. The top bench runs the two backlog cases (link 3
  late by 128 cycles; a second missed event 200 cycles after a time-out),
  which fail on release 2.1's RTL, and the partition bench checks
  `event_ready`'s edges.
- The TAP samples each link's `bist_fail` once its synchronized
  `bist_done` is 1 and hides a done left from an earlier run; the
  late-fail run captures the MBIST register at every tck cycle around the
  end of the test with the fail bit one tck period late, and fails on
  release 2.1's RTL.
- The registers that feed the register crossing's unreset registers are
  cleared synchronously from a second synchronizer of each reset pin, the
  AXI outputs keep their reset values at once, and a slice delays only a
  partition answer's valid bit; the reset-skew run places both resets
  just before the crossing's edges with skewed clears and late
  resolutions, and fails on release 2.1's RTL.
- The specification states the core access's boundary at rst_n, an AM
  that fails a check, the link_fault edges of a marker error, what a
  restart loses, the aligner's counter edges, the first tx_event after
  rst_n, irq and the LINK_STATUS lane numbers, each checked against the RTL.
- ECO 2 is part of the source; both levels were laid out again.

Met with little room, open, or not checked at block level:

- The partition's utilization with spares is 54.22%, over the plan's 54%:
  the partition's clock tree takes leaf clusters of at most 60 um, which
  keeps the flat skew at 0.734 ns but adds 6,956 um2 of clock buffers.
  Wider clusters brought the tree's depth back or the skew to its limit,
  and fewer spare clusters would break the reach rule (run record 024).
- The event time-out's margins, 6 cycles on each side at EVENT_TIMEOUT =
  160, come from a scratch sweep with internal probes that is not kept;
  only link 3 was delayed, with one bit phase and one seed.
- The late-fail and reset-skew runs model the faults by modules bound into
  the top's RTL, so they run on RTL alone, as an own check outside
  sign-off's bench and mutants. The reset-skew model uses fixed delays and
  the late outcome of each resolution only.
- A done pulse of one or two clk cycles (bist_run falling as a test ends,
  or a core reset within about two tck cycles of done) can let the TAP
  sample a fail bit that is changing; an old done can show as a new result
  only if MBIST is left and loaded again within the status round trip.
- The top's worst Metal1 current density rose to 90.3% of the allowed
  (74.8% in release 2.1); the grid note's hand-written cause was written
  for release 2.0's layout and is left out of this note.
- Mutant survivors: partition 0, 4, 25 and 95, as analysed in run record
  022; top 9 (link 2's deskew reading its SRAMs in every cycle, as in release 2.1), 15 (the bridge taking the answer's read data in every cycle, which the one-access-at-a-time chain hides), 21 (a FIFO's frame_ready without reset) and 27 (the core clear's test-mode mux inverted, which only the reset-skew own check, outside sign-off's mutants, can see); 26 of 30 is at the bar, and the top's survivors were not analysed further in this release.
- The output `sample_data` keeps +0.258 ns of setup slack in flat timing,
  with the budget's 10 fF load; the top's hold at sign-off is +0.099 ns.
- The partition's spare flip-flops take their own leaf buffers after the
  tree is built, and cells added after the spare stage are not judged by
  the reach rule (run record 018).
- Density rules and metal fill were not run at block level
  (doc/integration.rst, section 8).

## Releases

Each release is named by its commit. The figures of a release come from
`make signoff THREADS=8` on a clean checkout of the commit named with them,
on 15 cores. Between that commit and the release commit only documents,
run records, report excerpts and generated pictures and maps changed,
except as the next paragraphs say.

For release 3.0 the release run started from commit 6b6e907 with an
empty build folder, 2026-12-22 18:19 to 19:54 UTC. `dfr_link` gave SIGNOFF
PASS; `dfr_top` gave SIGNOFF FAIL with 29 checks passed and the mutant
check in error, because sign-off builds its extra benches on its mutants,
flattened netlists in which the late-fail model's bind into the top's TAP
finds nothing. Commit 159dbc8 moved the late-fail and reset-skew runs out
of sign-off's extra benches into the own check `check-fault-benches`;
the layouts are unchanged by it. The top's whole sign-off then ran again on
the release run's build at 159dbc8 (20:08 to 20:56 UTC, 12 threads, SIGNOFF PASS with 30 checks), and the new own check ran
there too. The own checks of the release run failed only on the
partition's utilization item.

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
| [doc/spares.rst](doc/spares.rst) | spare-cell clusters of both levels, with each spare flip-flop's clock driver and chain (generated by `make doc-spares`) |
| [doc/grid_note.rst](doc/grid_note.rst) | tap currents, drop, current density and the densest segment of the top (generated by the own IR check, with the hand-written cause of doc/grid_note_cause.rst) |
| [doc/ir/](doc/ir/) | drop and current-density maps of both levels at 1.25 times peak (generated by the own IR check) |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [runs/](runs/) | table of layout and sign-off runs, and a record of each run that decided something |
