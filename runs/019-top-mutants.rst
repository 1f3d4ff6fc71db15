==========================================
019 Top mutants over four draws
==========================================

1. Design
=========

Sign-off's mutant check of the top draws 30 mutants over all modules and 20
in control logic, with bars of 26 and 14. Most of the drawn logic lies in the
four copies of the partition ``dfr_link``. The top's testbench reaches the
lane lock, gearbox, descrambler, deskew, decoder, codeword buffer and link
registers only through the lane pins and the link registers, so a draw that
falls mostly in the partitions tests the bench's lane-side cases. The
configured draw passed. Draws with seeds 2, 3 and 4 were run to find what a
passing result owed to the draw, and every survivor of the four draws was
answered with a new case or is listed in section 5 with its reason.

2. Draws before the change
==========================

The design file of the top listed ten of the bench's twelve runs. The fold
of ECO 1 into the source had left ``link_disable`` and ``link_disable_edges``
out of its plusargs, so sign-off no longer ran them, although the bench
still selects them. The following table gives the four draws on the bench
and design file of commit 31cac06. The figure in parentheses is the part
caught by the design's own bench alone, without the ``bist_fault`` extra
bench, which is what binds at a release.

==========  ======================  ======================  ==============================
Draw        All (bar 26 of 30)      Control (bar 14 of 20)  Survivors
==========  ======================  ======================  ==============================
seed 2      25 (25)                 15 (15)                 2 8 19 21 22, 94 95 102 103 106
seed 3      21 (21)                 18 (18)                 4 11 13 14 16 17 18 19 31,
                                                            97 104
seed 4      23 (23)                 15 (15)                 8 12 23 25 26 28 29,
                                                            91 93 102 106 109
configured  28 (27)                 19 (18)                 9 21, 110
==========  ======================  ======================  ==============================

3. Tests added
==============

The design file lists the two ECO 1 runs again, which brings the bench to
sign-off's limit of twelve runs. The new cases therefore stand in existing
runs, after the cases that were there, and no case or assertion was taken
out. The transmitter class gained two things: a codeword whose parity
symbols carry the syndromes of one more error at degree 248 to 254, which
the shortened code does not have (``queue_shortened_error``), and the step
of each lane's latest AM (``am_step``). The following table lists the cases
with the survivors that each catches, by draw and
mutant number (2:19 is mutant 19 of the seed-2 draw).

==========  ==============================================================  ==================
Run         Case                                                            Catches
==========  ==============================================================  ==================
workload    AM lane numbers ``2L`` and ``2L+1`` in LINK_STATUS at every     2:21
            poll, and FRAMES of each link at most the frames sent (also
            at the end of ``link_skew``, ``events`` and ``lock_loss``)
lock_loss   40 invalid headers on all eight lanes: each lane drops lock,    2:19
            LOCK_LOSSES +2, HEADER_ERRORS +32 to +62, DESKEW_RESTARTS +1
            or +2, and LINK_STATUS shows both lanes and the deskew down
lock_loss   AM of a wrong lane number on lane 0, then lane 1, of every      4:109 (reads of
            link (MARKER_ERRORS and DESKEW_RESTARTS +1, the wrong number    every link
            in LINK_STATUS), a missing data block, and a wrong marker       register)
            count on each lane of an aligned deskew
lock_loss   Link 0, then link 3, pauses for 500 cycles: the links behind    2:94
            it overflow their codeword buffers, OVERFLOWS counts, the
            aligner goes idle, and the sets after the next AM and a new
            release must be the sent frames in order
lock_loss   COUNTER_CLEAR of no bit changes nothing, then each bit clears   3:14
            its own counter alone, on all four links
events      PAD and idle on all links at once, then link 0 alone idles      2:2, 2:106
            for 50 cycles while the others wait behind full FIFOs. The
            sets must go on with the sent frames, with no overflow.
blanking    Eight codewords a link with syndromes that point past the       3:4
            shortened code, under blanking, so their frames must leave as
            zero channels
tap         rst_n pulses in SCAN_MODE at either axi_clk phase, after which  4:26
            each bit of RESET_STATUS must be seen low (section 5.6)
tap         A write of EVENT_TIMEOUT, then rst_n low across exactly one     4:23
            clk edge in SCAN_MODE, after which the register must read its
            reset value
tap         rst_n pulses in SCAN_MODE next to the AM of lane 0 of link 3,   3:16
            after which no LINK_STATUS may show an AM lane number
tap         rst_n pulses in SCAN_MODE at the cycle after the decode of a    3:31
            clean even codeword of link 2, after which CODEWORDS and
            CORRECTED must read 0 on every link
==========  ==============================================================  ==================

The column gives the run that caught each mutant first in the final draws.
Several cases catch more than the one listed, and 2:2, 2:21 and 2:106 also
fail run ``lock_loss`` on the simulator, for example. Listing the two ECO 1
runs again catches 3:19, 3:97, 4:12 and 4:28.

The expected values come from the interface specification (sections 2.2,
2.7, 2.11, 3.2, 3.6, 4.6, 5.1, 5.2 and 5.6) and from the transmitter's own
decoder, which flags a root at a position past 247 as uncorrectable, as
section 2.8 does.

4. Draws after the change
=========================

The four draws were run again on the final bench (commit a72ed91), with
the figures of the following table. An earlier form of the bench (commit
6630998) also held links 1 and 2 with an AM age limit of one block in run
``link_skew``. That extension caught nothing new, and on the configured
draw a control mutant (108, a codeword-buffer slot flag) that the original
case catches survived it, because the later pairing moved the run's timing.
It was therefore taken back. Seeds 2, 3 and 4 gave the same figures on
both commits.

==========  ===========================  ===========================
Draw        All, before and after        Control, before and after
==========  ===========================  ===========================
seed 2      25, 28 (28)                  15, 17 (17)
seed 3      21, 26 (26)                  18, 19 (19)
seed 4      23, 27 (27)                  15, 16 (16)
configured  28, 28 (27)                  19, 19 (18)
==========  ===========================  ===========================

The bench and coverage checks passed on commit 6630998: bench 17 of 17
items, coverage 98.8% of lines and 98.3% of branches, and a total RTL
simulation time of 22.8 s (limit 40 s). The run ``lock_loss`` grew to about
39,000 cycles (6.9 s), and ``tap`` to about 17,000 cycles. On the final
commit the bench's twelve runs passed in each mutant check's run without a
mutant, and the bench and coverage checks were not run again.

5. Remaining survivors
======================

The survivors of the final draws are given in the following table. None was
changed by editing the design or the draw. The reasons were worked out from
the RTL and the specification, and none of them was proved with a tool.

==========  ======  ==========================================================
Draw        Mutant  Reason
==========  ======  ==========================================================
seed 2      8       Bit 21 of the saturation value of a link 3 counter is
                    stuck at 0. Only a counter at 0xFFFF_FFFF shows it, and
                    the fastest counter (CORRECTED, at most 8 in 32 cycles)
                    needs more than 10^10 cycles to get there.
seed 2      22      Link 0's data path reset synchronizer loses its SCAN_MODE
                    bypass, so an ``rst_n`` pulse in SCAN_MODE holds that data
                    path in reset for two more ``clk`` edges. The lanes start
                    again from block lock in both cases, and the specification
                    gives no time for the restart, so no port shows the two
                    cycles.
seed 2      95      Link 3's codeword buffer no longer notes a PAD after the
                    first block of a codeword. The PAD case of run ``events``
                    puts a PAD of link 3 at block 5 of a codeword, and the
                    mutant still survives it. The cause was not found. A trial
                    with four pauses in a row, which moves the padded
                    codeword through four buffer slots, did not catch it
                    either, and was not kept.
seed 2      102     The read pointer of lane 0 of link 0's deskew has no
                    reset. It is loaded from the stored AM at every start of
                    alignment, and every use of it (reads, full, marks, AM
                    hits) needs an aligned deskew. Equivalent.
seed 2      103     The invalid-header count of lane 1 of link 0 has no reset.
                    The lock search clears it at every block while unlocked,
                    and it is used only while locked. Equivalent.
seed 3      11      Link 3's core reset synchronizer releases one edge early,
                    so its ``rst_done`` and RESET_STATUS bit 4 rise one
                    ``clk`` cycle sooner after a functional reset. The
                    specification gives the partition's third-edge rule
                    (section 3.4) but no time from the top's ``rst_n`` to
                    RESET_STATUS, and the slave answers link accesses with
                    SLVERR until RESET_STATUS reads 0x1F, so no port shows it.
                    In SCAN_MODE the synchronizer is bypassed.
seed 3      13      Slice 2's reject is removed. Outside SCAN_MODE no access
                    reaches a slice before RESET_STATUS reads 0x1F, and in
                    SCAN_MODE section 5.6 gives OKAY for links 2 and 3 at
                    every issue edge, because their requests reach the slice
                    after ``rst_done`` has passed its synchronizer.
seed 3      17      One codeword-buffer clock gate is no longer forced on by
                    ``test_mode``. This changes only SCAN_MODE with
                    ``scan_en`` low, where the data path is not required to
                    work, and the shift path exists only after scan insertion.
seed 3      18      Slice 2's FIFO raises ``frame_ready`` at the BIST clear
                    instead of dropping it. Partition 2's data path enters
                    reset just after the same edge (e+4+L with L = 2, section
                    5.5), so ``frame_valid`` is 0 whenever the changed ready
                    is seen. For link 2 the mutant is equivalent.
seed 3      104     Slice 1's reject register has no reset. A reset that lasts
                    across a ``clk`` edge clears it through its input. Only a
                    pulse between two edges keeps it, and only while an access
                    is being rejected, which is a request in the register
                    chain at the pulse, outside the rules of section 5.6.
seed 4      8       The block after a PAD pair is flagged too, so the buffer
                    reads one more zero block of the padded codeword, which
                    the frame assembly drops as a partial frame. Only the read
                    schedule moves by a cycle, and no frame changes.
seed 4      25      The descrambler's history loads when no block arrives. The
                    gearbox never emits blocks in two cycles in a row, so the
                    history takes the block register's value in the cycle
                    after each block in both cases. Equivalent.
seed 4      29      Entry 5 of slot 0 loads without ``error_valid`` while the
                    slot counts 5 entries. A list of exactly five never reads
                    entry 5, and a longer one writes entry 5 with its sixth
                    error afterwards. Equivalent.
seed 4      91      The deskew's mark merge is forced. It ORs the type of the
                    lane's latest block into the last mark entry, which that
                    same block made, until the next block replaces the type.
seed 4      93      Every slot takes ``block_am_first`` on every cycle, so the
                    frame restart at an AM is lost. It matters only when the
                    frames are out of step before an AM. In the top's bench
                    every such case (overflow, lane faults) raises
                    ``link_fault``, and the next release's EVENT restarts the
                    frame first. An EVENT on lane 1 alone off a frame boundary
                    would reach it, and the transmitter does not make one.
seed 4      102     After a lock loss the search's header count keeps its
                    value, so the lane could relock on fewer than 64 valid
                    headers. The bench's lock bursts go on with invalid
                    headers after the loss, which clear the count, and the
                    relock time is not checked to the block.
seed 4      106     A stored AM of lane 1 of link 2 no longer ages out.
                    Pairing also needs ``am_held``, which keeps the age test,
                    so alignment is unchanged in every case the bench makes.
configured  9       Link 2's deskew reads its SRAMs on every running cycle.
                    Each consumer samples read data only in the cycles after
                    real reads, and each real read replaces the macro's
                    output first, so the extra reads reach no register that
                    an output depends on.
configured  21      Slice 2's FIFO ready flag has no reset. It matters only
                    together with ``frame_valid``, which the partition holds
                    low during reset and for thousands of cycles after it,
                    until frames decode.
configured  110     The Chien hold select changes in cycles in which the
                    search neither advances nor holds more roots. The hold is
                    invalid from the next edge, and the select is loaded
                    again before it is used, so the issued positions and
                    values are the same.
==========  ======  ==========================================================

6. Weaknesses
=============

- The decode case in run ``tap`` aims its pulses with a lead of 11 cycles
  read off the RTL simulation (``DECODE_LEAD``). If the decoder's pipeline
  changes, the pulses miss the one cycle that matters and the case checks
  less, without failing.
- Behind a pause, only the links with the largest backlog overflow, because
  the first overflow makes the aligner idle and the others drain. Link 2,
  the latest in run ``lock_loss``, never overflows there, so its overflow
  path is not reached through the top.
- The FRAMES check is an upper bound (frames sent), not an exact count.
- Mutant 95 of the seed-2 draw survives a PAD in link 3 that should show it, for a reason not found (section 5).

7. Commands
===========

The draws and checks were run from the worktree's root, at most six threads
together.

.. code-block:: text

   # before, on commit 31cac06
   signoff run -j 3 signoff/dfr_top.toml --only mutants --seed 2 --out build/signoff/mut-s2
   signoff run -j 3 signoff/dfr_top.toml --only mutants --seed 3 --out build/signoff/mut-s3
   signoff run -j 2 signoff/dfr_top.toml --only mutants --seed 4 --out build/signoff/mut-s4
   signoff run -j 2 signoff/dfr_top.toml --only mutants --out build/signoff/mut-s0

   # on commit 6630998 (the first three folders were emptied and reused)
   signoff run -j 2 signoff/dfr_top.toml --only bench,coverage --out build/signoff/bench-final
   signoff run -j 2 signoff/dfr_top.toml --only mutants --seed 3 --out build/signoff/mut-s3
   signoff run -j 2 signoff/dfr_top.toml --only mutants --seed 4 --out build/signoff/mut-s4
   signoff run -j 2 signoff/dfr_top.toml --only mutants --seed 2 --out build/signoff/mut-s2
   signoff run -j 2 signoff/dfr_top.toml --only mutants --out build/signoff/mut-s0-final

   # after, on commit a72ed91
   signoff run -j 3 signoff/dfr_top.toml --only mutants --out build/signoff/mut-s0-final2
   signoff run -j 3 signoff/dfr_top.toml --only mutants --seed 3 --out build/signoff/mut-s3-final2
   signoff run -j 3 signoff/dfr_top.toml --only mutants --seed 2 --out build/signoff/mut-s2-final2
   signoff run -j 3 signoff/dfr_top.toml --only mutants --seed 4 --out build/signoff/mut-s4-final2

New cases were tried on the simulator against the mutated netlists of each
draw (``+signoff_mutant=N``) before the sign-off runs. The partition's bench,
which shares the transmitter class, was compiled and its ``uncorrectable``
run passed, and its other runs were not repeated.
