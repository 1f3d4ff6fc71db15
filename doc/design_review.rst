.. ============================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ============================================================================

=======================
Design review findings
=======================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. The following table keeps each fault that was shown with a
failing case, its severity, the change made and the test or run that
covers it. Bench runs are named by their plusargs (``dfr_link`` bench:
tb/dfr_link_tb.sv, ``dfr_top`` bench: tb/dfr_top_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At P = 8 a corrector that waits for the full list gives 61 cycles at
       best and 64 to 66 with ordinary pipelining, against a limit of 64.
     - Serious
     - The corrector starts a codeword once its search is complete. The plan
       is 56 cycles, and P is the smallest value that meets it.
     - ``dfr_link`` test=workload (figure decode_latency_cycles)
   * - DR-2
     - With 100 cycles of link-to-link skew about three decoded codewords
       wait in the early link's buffer. A list one or two deep is
       overwritten and a codeword leaves uncorrected and unmarked.
     - Serious
     - One error list and one uncorrectable flag per codeword slot (8 slots).
     - ``dfr_top`` test=link_skew (128 cycles, 8 errors a codeword)
   * - DR-3
     - A link that loses lock after alignment returns after the others have
       filled their buffers, and its frames pair with frames 58 sets older
       while sample_valid stays high.
     - Serious
     - Lock loss, deskew restart, marker error or overflow on any link ends
       the aligned state until the next event set. Each wait is timed
       from the first moment at which one of its own event frames would
       reach the top's FIFO head with no backlog, which each partition
       signals with event_ready. The aligner keeps each pending event
       frame's age from then in every state and loads the oldest into the
       time-out counter at the arming, so neither a backlog in the early
       links' buffers nor an arming after their event_ready shortens the
       room left at the time-out, and no count of an earlier event's frames
       carries into a later wait (plan, section 3.2).
     - ``dfr_top`` test=lock_loss, test=timeout_backlog_skew,
       test=timeout_backlog_repeat, test=timeout_late_arm,
       test=timeout_close_events, ``dfr_link`` test=lock_loss,
       test=event_ready
   * - DR-4
     - Lanes that lock about 130 blocks apart with a marker between the
       two lock moments pair marker m with m+1, and every codeword fails.
     - Serious
     - Markers pair only on equal marker counts, a stored marker older than
       the age limit is dropped, and pairing restarts after any lock loss.
     - ``dfr_link`` test=marker_period
   * - DR-5
     - rst_n during a link-counter read leaves rvalid low for ever. A write
       in the first AXI cycle after the top's reset reaches a partition
       still in reset. s_axi_aresetn during a read leaves a stale response.
     - Serious
     - Each partition returns rst_done. Core addresses answer SLVERR until
       the top and all partitions are out of reset. An access that the
       core has not answered when rst_n is asserted ends with SLVERR, one
       answered before ends with OKAY (interface specification, section
       5.2). Either reset clears both halves of the crossing.
     - ``dfr_top`` test=core_reset, test=axi_reset, ``dfr_link`` test=reset
   * - DR-6
     - The last flip-flop of the core reset synchronizer carries chain data,
       so a shift pattern resets the design during shift.
     - Serious
     - In test mode the reset synchronizer passes the pin straight through.
     - Scan shift simulation through every chain on the final netlists
   * - DR-7
     - BIST entry with the links up breaks the SRAM's rule of idle ports
       around a BIST_EN change, and after exit stale pointers release March
       data as frames.
     - Serious
     - bist_run holds the partition data path, the top's FIFOs and the
       aligner in reset. The engine keeps both ports idle around each
       BIST_EN change. Every link restarts from block lock after BIST.
     - ``dfr_link`` test=bist, ``dfr_top`` test=bist, memory BIST simulation
       on the final netlist
   * - DR-8
     - Only about 0.5 ns of the tree is shared between the band's west end
       and link 3, so 5% derate on about 4 ns of unshared tree adds
       0.41 ns to the planned spread. The AXI crossing shares no path.
     - Serious
     - Insertion planned at 3.8 ns (top 2.4, partition 1.4), spread at
       0.5 ns. Slices are clocked from their partition's branch. Signals
       crossing the band get a register stage in every slice.
     - Flat timing across the hierarchy at every corner, clock insertion and
       skew figures at the first clock tree
   * - DR-9
     - The line-rate workload reaches only 97.4% of the defined peak, so a
       1.6% split of the drop budget would allow 24.6 mV at 1.25 times peak.
     - Minor
     - The split is 1.55% (top 0.95%, partition 0.6%), peak re-estimated at
       0.25 W.
     - Sign-off ir check at both levels against the locked ir_drop_pct
   * - DR-10
     - P chosen to reach a cell count would be logic added for size.
     - Minor
     - P is chosen for latency, and the size estimate is corrected.
     - First synthesis cell counts by unit (specification, section 12)
   * - DR-11
     - Partition clock and reset pins on the south edge cannot be reached
       from the top, and a mid-north clock pin lies over an SRAM strip.
     - Minor
     - Both on the north edge, the clock pin above the logic column.
     - Floorplan check (pin sides) on the placed partition
   * - DR-12
     - trst_n released through a tck synchronizer delays the TAP by two tck
       edges after release.
     - Minor
     - Asynchronous release, with recovery to tck timed.
     - ``dfr_top`` test=tap, recovery check of the sign-off timing
   * - DR-13
     - With the sample bus read from the clock pin and the inputs from the
       mean arrival, a chip that clocks its registers at the mean misses
       sample hold at the fast corner by 0.1 to 0.25 ns, and one that clocks
       them at the pin misses lane hold by 1.2 to 1.4 ns on 257 inputs.
     - Serious
     - Every port budget counts from the clock pin. Each clocked input
       carries hold delay of about its register's clock arrival at the fast
       corner: the lanes inside the partition at its lane pins, tx_event and
       the AXI inputs at the top.
     - Sign-off timing in func and bist at both corners, flat timing check
       (input hold groups at both corners); both passed in the release run
       of release 1.1 (run record 013), worst input hold +0.477 ns (AXI,
       fast, flat)
   * - DR-14
     - The clock table allowed 2.4 ns to a partition pin and 1.4 ns inside,
       so against sample registers at 2.3 ns the skew reached 1.5 ns (the
       first release's layout: 3.47 - 2.26 = 1.21 ns).
     - Moderate
     - Inverter trunk, partition pins at about 1.65 ns, sample registers at
       2.4 to 2.7 ns, every other register at most 3.1 ns, skew budget
       0.7 ns (specification, section 8).
     - Flat timing check, insertion and skew over every register, sample
       branch included; in the release run of release 1.1 skew 0.62 ns and
       insertion 2.81 ns at slow (run record 013)
   * - DR-15
     - At the fast corner an early sample register launches at 1.05 ns and
       its output reaches the next scan input by 1.23 ns, while a late
       register captures at 1.53 to 1.65 ns, so shift hold fails by 0.30 to
       0.42 ns at every exit from the sample group of a chain ordered by
       placement.
     - Moderate
     - The sample registers form one segment of each chain that holds
       them, closed by a lockup latch on the segment's clock
       (specification, section 8.2).
     - Sign-off timing in shift at both corners, scan shift simulation of
       all 20 chains on the final netlist, floorplan and scan check (sample
       segments, with a bad case); all passed in the release run of
       release 1.1 (run record 013)

2. Second review
================

A second reading of the plan gave the cases of the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - One sync-header bit error turns a data block into an invalid block.
       If it is not stored, the link loses one block before the next AM,
       the last codeword of the period never completes and ten frames go
       missing, shifting this link against the others without a flag.
     - Serious
     - A block is a control block only with a control header and an exact
       type code. Every other block, including one with an invalid header,
       is stored as data and left to the code. Each lane must receive
       exactly 744 data blocks between markers, and a mismatch restarts
       deskew, which ends the aligned state.
     - ``dfr_link`` test=header_error
   * - R2-2
     - Port budgets counted from the mean clock arrival assume that the
       outside registers are clocked as late as the block's own. Counted
       from the clock port instead, the sample bus misses its output delay
       by about 0.9 ns with the tree on budget, and the lane inputs need
       about 4 ns of hold delay.
     - Serious
     - Release 1.0 left it open. From release 1.1 every port budget counts
       from the clock pin (DR-13), with an inverter trunk, an early branch
       for the sample registers and hold delay on every clocked input
       (specification, sections 8 and 13). Outcome: met in the release run
       of release 1.1 (run record 013), the sample bus with +0.166 ns of
       setup slack at sign-off and +0.383 ns in the flat timing check.
     - Sign-off timing (port budgets against the pin), flat timing check
   * - R2-3
     - An asynchronous assertion of one domain's reset clears the crossing
       registers of both halves just before the other domain's clock edge,
       which can capture a partial write enable, address or data.
     - Serious
     - The registers that feed the crossing's unreset registers and the
       register chain are cleared synchronously on both sides, by a second
       synchronizer that takes each reset synchronizer's own output and
       passes assertion as well as release. That output is low at a clock
       edge for every reset, also a pulse between two edges and in
       SCAN_MODE, so the chain and the crossing are cleared whenever the
       registers that they wait for are reset, and open again. The AXI
       outputs are gated by the asynchronous reset, so the ports show their
       reset values at once.
     - ``dfr_top`` test=core_reset, test=axi_reset, test=reset_pulse, and
       the reset-skew
       bench (test=reset_skew, tb/dfr_reset_skew.sv), which clears the
       remaining asynchronously cleared registers at skewed instants and
       resolves every synchronizer late within 1 ns of its edge
   * - R2-4
     - The last frames before a pause stay in an incomplete codeword, which
       cannot be decoded, and are dropped at the next event.
     - Serious
     - Before it idles, the transmitter completes the codeword with a PAD
       block, zero padding and parity. The partition decodes it and
       discards the padding.
     - ``dfr_link`` test=pad_idle

3. Third review
===============

A change of the clock plan for the port-edge reading of the port budgets
(an early branch for the sample registers, a faster trunk and hold delay on
the inputs) was reviewed against the requirements before it was built. The
review gave the cases of the following table. The change was not made in
this release, and the specification (section 8.1) states the corrected
budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - With the top at 1.5 ns to the partition pin and the partition's tree
       at up to 1.52 ns behind it, the latest partition register comes at
       3.02 ns. A sample register at the planned 2.2 ns is then 0.82 ns
       earlier, over the skew limit of 0.8 ns.
     - Serious
     - The early branch is bounded by the skew budget (no earlier than
       0.75 ns before the latest register) and by sign-off's window for
       registers on port paths (0.5 ns of the mean), and the pin budget is
       1.45 ns.
     - Flat timing check, clock skew and port-edge sample group
   * - R3-2
     - The partition's own lane hold delay sits behind its pin and is
       already part of the pin's hold value, so it cannot count toward the
       port-edge reading. The top's lanes are then about 0.5 to 0.7 ns short
       of hold at the fast corner, and delay in the top's lane buffer row
       would take about 1 ns of the partition's setup room.
     - Serious
     - Open. The port-edge lane hold belongs in the partition's budget (lane
       input minimum of about -1.1 ns and hold delay beside its lane pins),
       which needs the partition hardened again.
     - Flat timing check, port-edge lane group (fails)
   * - R3-3
     - Hold delay was sized without the 5% derate, and the tx_event setup
       room assumed a capture at the partition pin's arrival. With derate
       tx_event needs 1.38 ns of delay at the fast corner against the
       stated 2.6 ns of room.
     - Moderate
     - The budget table applies the derate to both sides of every check,
       and each room is taken from its own capturing register.
     - Specification, section 8.1
   * - R3-4
     - Double width halves the resistance of a Metal5 run, not a tenth of
       it, because Metal5 is as thin as Metal4. Only TopMetal1 runs gain
       more.
     - Minor
     - The trunk estimate uses the layers' own sheet resistance.
     - Run record 006

4. Fourth review
================

The clock and port budget from the clock pin (specification, sections 8,
8.1, 8.2 and 13) was read against the requirements before the partition
was hardened again, by a reading that had no part in writing it. It gave
the cases of the following table, and the specification was corrected
before the layout runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The partition's tree was given as 0.76 to 1.44 ns from its pin and
       its skew as 0.3 ns. With the pin at 1.7 ns the latest register comes
       at 3.14 ns, over the 3.1 ns cap, and a sample register at 2.26 ns is
       0.88 ns earlier, over the 0.8 ns limit.
     - Serious
     - The partition's registers and SRAM clock pins lie 1.15 to 1.44 ns
       from its pin (only its clock gates' own pins come earlier), and the
       pin budget is 1.65 ns. The early branch is placed no earlier than
       2.4 ns.
     - Flat timing check, insertion and skew over every register
   * - R4-2
     - The fast-corner register range (1.25 to 1.45 ns) did not follow from
       0.49 x (2.4 to 3.1 ns), and the lane minimum of -1.35 ns took the
       first release's 1.40 ns mean as a bound for a tree with a later
       partition pin, with no allowance for the spread of the four pins.
       Lane bits would then miss hold at the top by 0.10 to 0.16 ns.
     - Serious
     - Range 1.18 to 1.52 ns, hold delay of six or seven cells, lane
       minimum -1.55 ns from 0.49 x (1.65 + 1.36) ns with derate and 0.1 ns
       for the pin spread.
     - Top sign-off hold in func and bist, flat timing check lane group
   * - R4-3
     - The partition's lane budget did not say which reference its delays
       take, and the maximum left out the derate on the top's path (1.15 ns
       with it, against the stated 1.0 ns).
     - Moderate
     - The budget is stated against the mean arrival at each corner, as the
       constraints take it, and the maximum is 1.2 ns.
     - Partition sign-off sdc check, top sign-off setup
   * - R4-4
     - One segment through the sample registers of two slices steps between
       branches that share no buffer and differ by up to 0.3 ns, which can
       miss shift hold by about 0.2 ns at the fast corner.
     - Minor
     - The specification states that the flow's shift-mode hold repair
       covers those steps (section 8.2).
     - Sign-off timing in shift at both corners

5. ECO 1 review
===============

ECO 1 (specification, plan section 15 and interface sections 4.4 to 4.6,
5 and 6.3) was read against the requirements, the plan and the released
aligner, registers and resets by a reading that had no part in writing it.
Its listing of the specification ran on to the end of the file, and no
finding rests on that part. It gave the cases of the following table, and
the plan was corrected before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - Link 3's cable is out and its link_fault keeps pulsing. With
       LINK_DISABLE = 1000 written and the mask loaded only at an arming,
       the mask is still 1111, so the fault in the arming cycle takes the
       first row of the priority table and every tx_event that meets a
       pulse is lost, as in release 1.1. The same happens after a cable
       fails while aligned.
     - Serious
     - In idle the mask follows LINK_DISABLE every cycle, and it is held
       only through armed and aligned. A fault of a link outside the mask
       stops no arming.
     - Testbench run link_disable (link_fault held high on a disabled link
       across tx_event, from idle and after an alignment lost to that
       link's fault); model unit tests of the held fault. The run passed in
       the sign-off bench and gate-level checks of the release run of
       release 1.2 (run record 017).
   * - DR-17
     - With LINK_DISABLE = 1110 when tx_event is sampled at edge e, a write
       of 1111 committed at e+2 arms the aligner at e+4 with an empty mask.
       All links of an empty mask hold, so a set of zeros leaves, and in
       aligned one leaves every cycle with no fault to end it.
     - Serious
     - The empty test and the mask load read the same cycle's
       LINK_DISABLE, and a registered "mask not empty" flag gates every
       release.
     - Testbench run link_disable_edges (the write committed at each edge
       from e to e+4, and LINK_DISABLE = 1111 at the arming), passed in the
       release run of release 1.2 (run record 017)
   * - DR-18
     - With the mask in ALIGN_STATUS bits 11:8 and a reset of 1111, the
       register reads 0x0F00 after reset and 0x0F02 when aligned, so a
       release 1.1 poll of the whole word for 0x2 never matches.
     - Moderate
     - Bits 11:8 hold the links outside the mask, reset 0000.
     - Every release 1.1 run of the testbench unchanged on the ECO design;
       run link_disable (CONTROL and ALIGN_STATUS read in the first cycle
       after each reset); both passed in the release run of release 1.2
       (run record 017)
   * - DR-19
     - A zero-term flip-flop placed among the sample registers joins a
       sample-branch leaf and is stitched between late flip-flops, and
       that shift step needs about 0.4 ns of hold at the fast corner. A
       mask flip-flop on a sample leaf driving the aligner's late
       registers through one or two gates fails functional hold at fast.
       Equivalence sees neither.
     - Moderate
     - New flip-flops go on the band tree that blank_q and the aligner
       use, chosen by branch and then by distance, and the ECO script
       stops if one lands on a leaf that clocks a sample register, sample
       gate or sample strobe.
     - flow/eco1.tcl's branch check; sign-off timing in every mode at
       both corners and its clocks check; flat timing skew; scan shift of
       all 20 chains on the ECO netlist (run record 016); the same checks
       passed in the release run of release 1.2 (run record 017)
   * - DR-20
     - The plan takes fill out next to the aligner and allows a start cell
       to be removed with its reason, while the frozen table holds the
       placement of every start cell, so the ECO's sign-off would fail on
       the first filler or listed removal.
     - Minor
     - Start cells are the logic, clock and tap cells of release 1.1. The
       patch's removals are the frozen check's only exceptions, with their
       reason. Sign-off's frozen check does not judge fill, and the clock
       tree is not among the kept kinds.
     - Sign-off frozen check on the ECO layout, with cells added, removed
       and moved and nets rerouted in run record 016; it passed in the
       top's whole sign-off run of release 1.2 (run record 017)
   * - DR-21
     - A cluster of 2 flip-flops, 13 gates and the 5 tie cells that 34
       tied pins need at a fanout of 8 is about 20 cells and 250 to 300
       um2, so 25 clusters are about 500 cells, not some 1% of a
       partition. On a core sized at exactly 54% they put the partition at
       about 54.5%, and on the released outline they add about 0.4 point.
     - Moderate
     - The plan gives 20 cells and 295.7 um2 a cluster and derives the
       utilization from release 1.1's measured cell area, at most 53.6%
       for at most 53 clusters (plan section 16.2). Clusters are made
       fewer or smaller, not the outline grown, if it would pass 54%.
     - The floorplan and scan check's utilization item with spares, on
       the partition's spare-stage database in continuous integration
       (51.96%) and on the final database in the release run of release
       2.0 (53.71%, run record 020); its bad case at 55% fails
   * - DR-22
     - A deskew-band register at the strip's flush end and a cluster just
       north of deskew SRAM 1 are about 140 um apart, so a straight-line
       reach rule passes, but no wire crosses a strip and a change that
       uses that cluster routes round it, some 1.6 mm each way.
     - Moderate
     - Reach is the routed distance with the strips (partition) or the
       partitions (top) and their halos as obstacles. The spare stage
       tiles each rectangle between obstacles on its own, so each band
       holds its own clusters.
     - The floorplan and scan check's reach item (a search round the
       obstacles): every logic cell within 226 um in the partition and
       218 um in the top (run record 020). Its bad case moves the deskew
       band's clusters across strip 0, and a cell 191 um away in a
       straight line is 823 um away routed, so the item fails
   * - DR-23
     - Continuous integration runs the partition only through global
       placement and then the floorplan and scan check, while the spares
       were planned after global placement and their clock and chain
       items need the clock tree, so the check would find no clusters or
       skip its items.
     - Moderate
     - The spare stage runs right after placement, before the clock tree,
       inside the flow that continuous integration runs. Counts, masters,
       ties, open outputs, keep-out zones, reach and utilization are
       checked on that database; clock leaves and chains on the databases
       after the clock tree and at the end, under make signoff.
     - make ci (check-floorplan and check-floorplan-bad on the partition's
       spare-stage database); make signoff (the own floorplan checks on the
       clock-tree and final databases of both levels, run record 020)
   * - DR-24
     - A change that uses spare flip-flops for new state leaves that state
       out of scan, and stitching them in by metal adds flip-flops to
       chains already at 1,200 (the top's at 1,195 to 1,200); in the
       partition the change lands in all four instances.
     - Minor
     - Spare flip-flops are stitched into the nearest chain with room in
       the base layout (in the top outside the sample segments), D tied
       low, so a used spare needs only D and Q rewired. The chain limit is
       1,250 from release 2.0, spares included.
     - Scan shift simulation of all 20 chains on the final netlists, spare
       flip-flops included; the floorplan and scan check's chain items on
       the final databases, chains of 1,201 to 1,219 flip-flops (run record
       020), with bad cases of a spare taken out of its chain and a chain
       of 1,251

6. ECO 2 review
===============

ECO 2 (plan section 17, specification sections 3.6 and 3.8) was read
against the requirements and the plan, with the partition's register map,
the decoder's root search and register RTL, the spare-cell stage and the
sign-off configurations of release 2.0, before the patch and the script
were written. The following table keeps the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - With the degree taken from the root search's length register at
       the result_valid load, an eight-error codeword A followed by a
       two-error codeword B flags B, whose load still sees A's degree 8,
       and corrects A. Taken from result_length in every cycle, the next
       codeword's first Berlekamp-Massey iterations read degree 8, so a
       codeword of up to seven errors whose last root comes late is
       flagged.
     - Serious
     - The bit and the degree are read once a codeword, in the
       result_valid cycle, and the fail flag loads result_fail OR (bit AND
       degree 8). The patch and the spare gates decode the degree exactly,
       for every value (plan sections 17.2 and 17.3).
     - ``dfr_link`` bench cases of an eight-error codeword back to back
       with a two-error one in both orders, with the bit at 1; the
       equivalence proof of the ECO's final netlist against the patched
       RTL (make eco2-equiv, sign-off equiv and rtl)
   * - DR-26
     - A top configuration that includes a shared file fixing the
       partition's views at release 2.0's paths signs off the top with the
       unchanged partition, since included files cannot override each
       other: its gate runs read bit 7 as 0, and the levels check reads
       release 2.0's partition run.
     - Moderate
     - The partition's views move out of the top's shared settings into
       each top configuration. ``signoff/dfr_top_eco2.toml`` names the
       partition's ECO 2 views, its sign-off report and the patched RTL.
     - ``dfr_top`` bench case through AXI that sets bit 7 of each link
       and sees an eight-error frame corrected with it at 0 and blanked
       with it at 1, on RTL and on the final netlists at sign-off; the
       top's levels check on the dfr_link_eco2 run
   * - DR-27
     - The spare flip-flop's RESET_B joins a leaf of the register block's
       reset tree that repair filled to 8 loads, so sign-off's fanout
       check fails, and no buffer may be added.
     - Moderate
     - The script counts a net's loads before each tap. A net at 8 gives
       its load nearest to the new pin to a spare buffer driven from the
       net, and the script stops on any net left above 8. The reset leaf
       of am_age_limit[0] is such a net (plan section 17.3).
     - Sign-off's electrical check (fanout) on the ECO layout; the
       script's stop on a net above 8
   * - DR-28
     - The spare gates, ties and tie nets are dont_touch, which the
       database enforces on connect and disconnect, so the first edit
       stops. Moving a used spare flip-flop's Q to a new net leaves the
       next chain flip-flop's scan input undriven.
     - Minor
     - The script lifts dont_touch on each used spare and its tie nets for
       its edit alone and sets it again, and keeps the flip-flop's Q net,
       adding the new loads to it.
     - Scan shift simulation of all 20 chains on the ECO's final
       netlists; the floorplan and scan check's chain item with the used
       spare list
