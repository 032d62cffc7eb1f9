================================================================================
032 RTL repairs at every level and the partitions' new layouts
================================================================================

Release 1.2 broke documented rules in six cases, each with a legal input.
This run mends them in the RTL of all three levels, adds a testbench run for
each that fails on release 1.2's RTL and passes on the new one, and starts
the layout of every level again from synthesis. The RTL of release 1.2 is
that of commit 2d99e7f, and ``rtl/`` and ``tb/`` were unchanged from there
to f5daf81, the commit before the repairs. Each failing figure below comes
from the new testbench built on a copy of that RTL outside the repository.

1. Repairs and their tests
================================================================================

The table lists each repair, the new testbench run and what that run read
on release 1.2's RTL and on the new RTL.

==============================  =====================  ===================================  ===============================
Repair (file)                   Run                    Release 1.2                          New RTL
==============================  =====================  ===================================  ===============================
Pool spacing after a malformed  transmit bench         ``single_write`` assertion at        PASS, 36 malformed segments,
segment (``tx_dealer.sv``)      ``malformed_end``      edge 316000, 469 errors with the     each following segment whole
                                                       assertions counted
Lock on an idle line            decoder bench          not locked within 69,647 words in    PASS, locked after 13,232 to
(``frame_lock.sv``)             ``idle_lock``          all six rounds (LOCK_GOOD 0, 1, 2)   65,228 words
Scan pointer at H set           top bench              100 lost numbers not asked for       PASS
(``arq_rescan.sv``)             ``rescan_start``
Scan window near 30,720         ``rescan_wrap``        request for 63552, ahead of every    PASS
                                                       number sent
Scan switched on, distance      ``rescan_enable``      16 and 14 lost numbers not asked     PASS
raised                                                 for
Scan after a jump of H          ``rescan_jump``        1,952 lost numbers left unasked      PASS, no request outside the
                                                                                            window
Quiet link (``arq_rescan.sv``)  ``rescan_quiet``       resends not asked for again in       PASS, asked for after 16,270
                                                       30,000 quiet cycles; 300 numbers     and 16,168 cycles (bound
                                                       not delivered                        16,384)
Lane FIFO of 8 beats            ``phases``             231 requests, 51 aborted copies,     PASS, no request, ABORTS 0
(``arq_lane.sv``)                                      ABORTS 154
Host outputs at reset           ``reset_ports``        ing_tready, egr_tvalid and           PASS, all three low from edge 3
(``arq_control.sv``)                                   req_valid high at edge 3
==============================  =====================  ===================================  ===============================

Sign-off's bench takes twelve runs at most, so ``rescan_wrap`` and
``reset_ports`` run only under ``make bench-top`` and ``make
bench-top-extra``, which CI's top function step calls. Every top run
already checks that the host outputs are low from edge 3 of each reset it
applies, and on release 1.2's RTL every top run failed that check.

The rescan unit bench checks every word read against the window and the
distance for random positions of H, jumps and switch-ons (1,617 errors on
release 1.2, 59,497 reads checked and none wrong on the new RTL), and the
top's control unit bench gained ``phases`` and ``reset_edge``, which fail on
release 1.2 the same way. On the merged tree (commit ad95356) all 14 top
bench runs pass with a payload of 110.93 Gb/s and a verdict to request
latency of 7 cycles. The transmit bench's 9 runs pass at 110.933 Gb/s and
the decoder bench's 13 at a latency of 48 cycles, each on its repair's
commit. The transmit bench and mutant checks of sign-off (``--only
bench,mutants`` on commit 9556c5f) passed with 28 of 30 mutants caught, 18
of 20 in control logic.

On commit 9c049f6, ``signoff run signoff/arq_link.toml -D views=rtl --only
lock,design,bench,coverage,mutants -j 4`` passed all five checks: 12 runs,
98.1% of lines and 97.1% of branches, mutants 100% caught and 95% in
control logic (one survivor, ``tx_pool.sv`` line 298 stuck at 0, as in run
029). ``--only lock,design,bench`` passed for ``tx_engine`` (12 bench items)
and failed ``design`` for ``lane_decoder`` with 13 runs where sign-off's bench
takes 12, so ``idle_lock`` now runs under ``make bench-lane_decoder``, which
CI's decoder function step calls; its bench items passed (16 of 16, latency
48 cycles) and were not run again after that change.

2. What the repairs do not reach
================================================================================

- After a malformed segment whose last beat comes one to three edges before
  a decision edge, that slot is sent idle and the next segment takes the
  slot after it. A pool lane takes one write and one read in four cycles,
  so sending it in the first slot would need a write queue in the pool.
- The lock bound is 69,587 + 60 x LOCK_GOOD line words, within 70,000 up to
  a LOCK_GOOD of 6. The hunt over every phase takes about 68,000 words, and
  each good codeword that LOCK_GOOD asks for adds 60, so at 255 a lane on
  an idle line took 82,787 words (release 1.2 too).
- The lane FIFO of 8 beats covers a decision wait of 28 cycles, the worst
  case while H advances by one number at a time. A cycle model of the
  arbitration read waits of up to 32 cycles where an advance sweeps several
  words. The interface document keeps that case, and a stalled egress, as
  the two ways a copy can be cut.
- The quiet pass met its bound of 16,384 cycles with about 114 cycles to
  spare; time with a full request list or an INFLIGHT entry in the word
  read adds to it.

3. Layout
================================================================================

The partition SDCs now take a port minimum above 0 ps as 0 ps in the flow's
own mode (commit f5daf81), so the flow's hold repair also covers shift mode,
whose minimum is 0 ps. ``make flow-tx_engine`` and ``make
flow-lane_decoder`` were run from an empty build folder at the pinned thread
counts. The stage reports read as follows.

================  ==========  ==========  ==========  ============  =========
Level             Stage       Setup (ps)  TNS (ps)    Hold FF (ps)  Route DRC
================  ==========  ==========  ==========  ============  =========
``tx_engine``     4_2_repair        +0.2         0.0          +0.4  \-
``tx_engine``     6_final          -41.7     -1156.1          -7.8  0
``lane_decoder``  4_2_repair        -0.7        -0.7          -2.0  \-
``lane_decoder``  6_final           -4.1        -5.9          -5.2  0
================  ==========  ==========  ==========  ============  =========

The transmit detailed route took 6,535 s and the decoder's 4,317 s. Both
partitions' ECO stages (``7_eco`` on) were still running when this record
was written, and the top was not laid out. No level of the new RTL has
been through sign-off, so the released layouts and figures in the README
are those of release 1.2.
