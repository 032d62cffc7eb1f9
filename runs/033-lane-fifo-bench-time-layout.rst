================================================================================
033 Lane FIFO of 16 beats, a shorter top bench, CI queues and new layouts
================================================================================

The lane FIFO of 8 beats from run 032 still cut a good copy while
``egr_tready`` was high, whenever H advanced over a lost number just ahead of
a header. This run sizes the FIFO for that case, cuts the top bench's
simulated time, moves the top's mutant check out of CI, and lays out every
level of the new RTL again from an empty build folder.

1. Lane FIFO
================================================================================

An advance of H over a skipped number sweeps three or four scoreboard words
where an advance by one sweeps one, and each further word holds the
scoreboard pipeline for up to 2 more cycles. With the lanes in one phase,
lane 3's header waited behind three such advances and its copy's ninth beat
found the FIFO full. Specification section 5.3 now bounds the wait with
every advance ahead of the header sweeping up to four words (any advance of
up to 33 numbers) and lane 3's own verdict counted whole: 57 cycles, which
takes 15 entries, so each lane FIFO holds 16 (``arq_lane.sv``, commit
7807d83). Interface sections 2.3 and 2.5 now allow a cut with
``egr_tready`` high only behind a sweep of more than four words.

The top bench's ``phases`` run gained a second part (commit 5bc49c7): the
same four lane offset patterns, 30 rounds each, with one segment of every
round lost, either held back by the host or with its header codeword beyond
correction. The lost places follow a sequence that puts every pair of
places in consecutive rounds, and a loss after one in lane 3 is always held
back, so that the next round's four verdicts all move H, two of them over a
gap. The run checks that every loss has a gap request, that no copy is
aborted and no request has cause 3, that ABORTS reads 0, and that every
loss is delivered after its resend. The results are listed in this table.

===============  ============================================  =====================================
Lane FIFO        ``phases`` seed 9                             Seeds 3 and 1
===============  ============================================  =====================================
8 beats          FAIL, 5 aborted copies, 5 requests of cause   FAIL, 3 and 4 aborted copies
                 3, ABORTS 5 (all in the in-phase pattern)
16 beats         PASS, 120 gap requests, no abort, 120         PASS
                 resends delivered good
===============  ============================================  =====================================

A first version of the lossy part, which damaged slots and had them resent
at once, passed with 8 beats: a bad verdict does not move H, so no round
had four advances. Its worst decision wait was 27 cycles. The part as
committed holds lost numbers back, which is the case that cuts.

2. Top bench time
================================================================================

Sign-off advises at most 40 s for all bench runs together, since gatesim
and mutants repeat them. The twelve runs simulated 521,216 cycles (76 s in
CI). Three runs were restructured (commit 7ecf6ca), with every check kept.

===============  =============  ============  ==============  =============
Run              Cycles before  Cycles after  Seconds before  Seconds after
===============  =============  ============  ==============  =============
reset_far               91,889        38,603            20.4            8.7
rescan_quiet           111,310        87,548            22.0           17.5
rescan_enable           54,383        50,063            12.0           10.1
all twelve             521,216       439,848           112.2           91.8
===============  =============  ============  ==============  =============

The seconds were read one run after the other on a machine with a load
average of about 15. ``reset_far`` released its reset one line word late
for the current RTL, so each lane hunted through all 15 commutator phases
(62,150 cycles to lock); it now slips once and refills, which keeps that
code covered. ``rescan_quiet`` sets up its lost resends and its 300 gap
losses in one stream, so one quiet pass serves both, each held to the
16,384-cycle bound. Lock waits after a reset on a clean line now time out
at interface section 3.4's bound plus the first word's delay, one segment
and egress (about 70,750 cycles, where they waited 600,000), so a mutant
that breaks lock fails in seconds instead of running into the mutant
check's CPU limit (13 of 56 mutants did so in the CI run of a6d99c8 in section 3). The
``phases`` extension of section 1 added about 45,000 cycles.

On the branch of commit 7ecf6ca, ``--only design,bench,coverage`` passed
(98.14% of lines, 97.10% of branches, the same uncovered list as before),
and ``--only mutants`` passed twice (30 of 30, and 18 of 20 in control
logic, 1,008 and 1,086 s at 6 jobs). The second control survivor,
``deinterleaver.sv`` line 272 ``stage_valid`` stuck at 1, changes no output,
but its proof does not finish within sign-off's limit; the unchanged bench
on the commit before gave the same 18 of 20.

3. CI
================================================================================

The last landing's CI took 1,443 s on the CI machine, over the 20-minute
aim. A clean clone of a6d99c8 here, beside two partition routes, took
971 s, and the top's mutant check on 8 cores ended last at 967 s, after
the decoder's checks (784 s), the flow queue (861 s) and the transmit
queue (660 s). Its bench runs are set by the bench's length and its proofs
by sign-off, and the whole of CI took about 13,000 CPU seconds, so no
queue order could bring it well under 20 minutes on the CI machine. CI
now leaves the top's mutant check to sign-off and to ``make
ci-mutants-arq_link`` (commit fe043ae), and runs four queues.

=========  =====  =================================================================
Queue      Cores  Steps in order
=========  =====  =================================================================
top        4      ``arq_link`` lock, design, bench and coverage, the two runs outside
                  sign-off's bench, synthesis and the early run
decoder    5      ``lane_decoder`` lock, design, bench, coverage and mutants, and
                  ``idle_lock``
transmit   3      ``tx_engine`` lock, design, bench, coverage and mutants, beside its
                  synthesis, then its early run, the reference checks and the proof
flow       2      decoder flow through global placement, its checks and early run
=========  =====  =================================================================

``.ci/run`` on a clean clone of e74a9b2 with an empty HOME passed in 555 s
(``ci: every step passed``), beside the transmit partition's ECO on 8
threads. The steps ended as listed in this table, in seconds from the start.

==========================================  =======
Step                                        End (s)
==========================================  =======
top lock, design, bench and coverage        238
top runs outside sign-off's bench           387
decoder checks                              432
transmit checks                             450
decoder ``idle_lock``                       523
top early run                               530
transmit early run                          536
reference checks and proof                  555
==========================================  =======

The CI machine's time for this commit is not known here. At the ratio of
the last landing (1,443 s there against 971 s here) it would be about 825 s.

4. Layout
================================================================================

The build folder was empty at the start, so every stage ran again from
synthesis at the pinned thread counts, the partitions side by side.

The stage reports read as follows (slow-corner setup, fast-corner hold,
flow reports).

================  ============  ==========  ==========  ============  ==============
Level             Stage         Setup (ps)  TNS (ps)    Hold FF (ps)  Route
================  ============  ==========  ==========  ============  ==============
``lane_decoder``  6_final             -6.5       -11.8          -3.7  clean, 2,064 s
``lane_decoder``  7_eco                0.0        -0.2          -0.2  clean
``lane_decoder``  8_vt                +3.0         0.0          +3.1  wires kept
``tx_engine``     6_final            -48.1     -2030.8          -7.3  clean, 2,910 s
``tx_engine``     7_eco              -49.3      -153.6          -5.7  279 violations
``tx_engine``     8_eco              -14.7       -14.9          +2.9  clean
``tx_engine``     9_eco               +4.8         0.0          +3.8  wires kept
``arq_link``      3_place            -48.2      -315.7         -37.0  \-
``arq_link``      4_2_repair        -162.1     -5296.4        -100.6  \-
``arq_link``      5_1_grt           -231.0     -4743.0         -16.8  no overflow
================  ============  ==========  ==========  ============  ==============

The decoder's 6_final differs from run 032's build of the same RTL and
scripts (-4.1 ps, route 4,317 s); the two builds were not compared further.
The transmit ECO's route after its clock split stayed at 279 violations
through its last passes, and its second ECO (``8_eco``) routed clean.

Decoder. The first sign-off run of ``8_vt`` failed one check, clocks: 61.2 ps
of clock slew at the typical corner, against 60 ps, on
``u_deinterleaver.write_word[0]`` (``runs/excerpts/033-lane_decoder-first.txt``).
The threshold voltage stage now reads a level's own settings file
(``flow/config/LEVEL_vt.tcl``, commit 1e296ec), so the earlier ECO stages
keep their inputs, and the decoder's gives every register clock pin over
64 ps at the slow corner an SL driver: two leaf buffers (69.0 and 65.8 ps).
``signoff run signoff/lane_decoder.toml -D stage=8_vt -j 4 --record`` then
ended ``SIGNOFF PASS lane_decoder: 28 passed`` (setup +3.0 ps, hold +2.3 ps,
43.3 mW; ``runs/excerpts/033-lane_decoder-signoff.txt``), and its figures
are in ``runs/signoff.csv``.

Transmit partition. ``9_eco`` was complete at the end of this record and
its sign-off run had been started; its result is not part of this record.

Top. The top was placed on the partitions' views after their repair stage.
Its worst path after global routing runs from ``egr_tready`` to the lane
read pointers, through five long-wire buffers and a chain of eight
``rebuffer`` cells that setup repair left on the pop enable, against a
budget counted from a clock reference of 727.7 ps where the read pointer is
clocked at 619.9 ps. The lane FIFOs, twice as large, fill the centre of
the top's column between the decoders and the transmit partition
(``runs/033-arq_link-5_1_grt.png``, drawn by ``scripts/layout_image.tcl``
from the ``5_1_grt`` database). The
detailed route's first pass ended with 16,173 violations after 54 minutes,
against 6,951 for run 022's top. The route was paused for memory for two
hours, while the transmit ECO and the decoder's sign-off ran, and was still
running at the end of this record.

5. Not done
================================================================================

- The top was not routed, its ECO stages were not run on the new layout,
  and it was not signed off; flat timing was not run. ``signoff/pending``
  keeps the row for the new RTL.
- The top's ECO settings (``flow/config/arq_link_trim.tcl``,
  ``arq_link_skew.tcl``) were measured on release 1.2's layouts and were not
  checked against the new one.
- The transmit partition's sign-off on ``9_eco`` had not ended.
- The CI machine's time for the new CI queues is not known, and no clone
  ran on an idle machine.
- The top's mutant check was not run on the final tree; the branch of
  commit 7ecf6ca passed it (section 2).
