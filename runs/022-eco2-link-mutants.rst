==========================================
022 Partition mutants after ECO 2
==========================================

1. Design
=========

Sign-off's mutant check of the partition after ECO 2 (``dfr_link_eco2``)
draws 30 mutants over all modules and 20 in control logic, with bars of 26
and 14. On the bench of commit f6e25f5 (the release run of release 2.1, run
record 023) the configured draw passed with 27 of 30 and 19 of 20, the
same figures as release 2.0's partition, and four mutants survived, all in
release 2.0's logic. The RTL, the draw and release 2.0's bench stay as
they are, so an answer would be a case in the ECO's testbench patch
(``eco/tb.patch``). None was added; each survivor's reason is given
below.

The survivors are listed in the following table.

======  ================================  =====================================================
Mutant  Place                             Change
======  ================================  =====================================================
0       ``dfr_deskew_lane.sv:259``        bit 3 of lane 1's stored AM position stuck at 0 in the
                                          reference for dropping stale EVENT and PAD entries
4       ``dfr_deskew.sv:368``             ``stage_valid[2]`` inverted in the load of ``block_pad``
25      ``dfr_cw_buffer.sv:155``          entry 6 of slot 2 of the error lists written without
                                          ``error_valid`` and ``error_slot``
95      ``dfr_deskew_lane.sv:249``        lane 1's ``keep_last`` stuck at 0 (control draw)
======  ================================  =====================================================

2. Mutant 0
===========

While the deskew pairs, lane 1 drops its EVENT and PAD entries that lie
behind its stored AM (``reference = am_position``, line 259). Mutant 0 makes
the reference 8 blocks early whenever bit 3 of the position is set. An
entry from 1 to 8 blocks behind the AM is then kept, but no such entry can
exist, because the entries behind the write pointer are dropped one a cycle
before the AM arrives. An entry 121 to 128 blocks ahead of the AM reads as
behind it and is dropped. Lane 1 holds such an entry unaligned only when
its partner AM arrives more than 120 blocks later, which is beyond the
64 blocks of skew that the interface specification gives the lanes
(sections 2.6 and 7), though inside the AM age limit of 127 and the
128-block store. A lost lane 1 entry shows only when lane 0 has no entry at
the same block, which is an EVENT on lane 1 alone (section 2.10).

A case was written in a scratch copy of the bench: lane 0 late by 125
blocks, LINK_CONFIG = 0x7F, pairing at lane 1's second AM (write pointer
232, bit 3 set), and an EVENT on lane 1 alone 122 blocks after that AM,
which must mark link block 245. It caught the mutant (28 of 30 and 19 of 20
on the configured draw, all runs 4.3 s, sign-off's lock, design, bench,
coverage and mutants checks passing on the scratch build), and the
unchanged RTL passed it. The case was not kept, because it asserts a
result at a skew that the specification does not give, so the mutant stays
a survivor with this reason.

3. Mutants 25, 4 and 95
=======================

Mutant 25 changes no output. The corrector reads entry ``e`` of a slot
only while ``e`` is below the slot's count (``dfr_cw_buffer.sv``, the
correction mask), so entry 6 of slot 2 is read only at a count of 7 or 8.
The mutant loads the entry in every cycle in which the count is 6, and the
error that takes the count to 7 loads it with the same value as the design
does. A proof by k-induction (SymbiYosys, 12 steps) on a scratch copy of
the buffer showed that a shadow loaded that way equals the entry whenever
the count is 7 or 8, on release 2.0's and ECO 2's RTL. It assumes what
assertion ``error_slot_written`` checks in every simulation, that the
decoder gives at most eight errors a codeword, which follows from its
error locator's nine coefficients (``dfr_rs_chien.sv``, line 39) but was
not proved. The entry's clock gate is taken as a load enable in the copy.
Without the bound the proof fails at step 10. The proof is not among the
project's checks, and sign-off counts the mutant as a survivor.

Mutants 4 and 95 change the ports only under inputs for which the
specification gives no result. No test was added for them, and neither
was proved with a tool. The reasons are given in the following table.

======  ==================================================================
Mutant  Reason
======  ==================================================================
4       The first block of a pair takes its PAD flag from the cycle before
        the pair is issued, and the second block takes lane 0's flag one
        cycle after it, which is 0. A PAD reaches both lanes, so the lane
        that falls behind has a slot without data in front of the padded
        block, and that block's pair is issued at least three cycles after
        the pair before it. The read pointer and lane 0's entry are then in
        place a cycle before the issue, so lane 0's flag is the same,
        and the second block's flag is set only by a PAD on lane 1 alone,
        for which section 2.10 gives no rule.
95      Lane 1 no longer merges an EVENT and a PAD in front of one block,
        and at a restart it drops an entry for its next block. Lane 0 holds
        the same flags for every control slot on both lanes, so only an
        EVENT on lane 1 alone shows the change. Merged with a PAD, the
        interplay of the padded codeword and the marked block ``n+1`` is
        not specified. An entry kept through a restart matters only when
        the AM that arrives with the restart is kept for pairing, as one
        that fails its 744 check is. The EVENT then marks block 1 after
        that AM, which shifts the frames, and the transmitter class has no
        model of that. The mutant also fills lane 1's store one
        entry sooner, but section 7 counts EVENT and PAD blocks, not
        entries, and does not say that two blocks in front of one block
        share an entry.
======  ==================================================================

A copy of the RTL with ``keep_last`` stuck at 0 on both lanes fails run
``pad_idle`` at its EVENT and PAD case, so the change on lane 0 is covered.
Sign-off's mutant 95 is on lane 1 alone.
