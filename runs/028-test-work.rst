================================================================================
028 Test work: resets, back-pressure, configuration, Murphi cases
================================================================================

The requirements name a set of tests beside the level benches' workloads.
This run confirms each one by running it on the frozen RTL, and adds the
four Murphi counterexamples that had no testbench case yet. Benches were
built with ``make BUILD=<folder>`` in a folder of their own under
``/var/cache`` and run one command a test; the four-state checks ran with
``make check-four-state check-four-state-short``. Logs are not committed;
the lines below are copied from them.

1. Tests named by the requirements
================================================================================

The runs and their results are listed in this table. ``LD``, ``TX`` and
``TOP`` are the lane decoder, transmit and top benches, ``UNIT`` the top's
unit testbench (``tb/unit/arq_control_tb.sv``). Random start means
``+verilator+rand+reset+2`` with the test's seed, so every register and
memory starts from random contents before the first reset.

=============================================  ===============================================  ==========
Requirement                                    Runs                                             Result
=============================================  ===============================================  ==========
each reset alone in mid-traffic                ``LD reset_mid``, ``TX reset_mid``,              pass
                                               ``TOP reset_far`` (receiving end alone, then
                                               the sending end restarted), ``UNIT reset``
an access in the first cycle after reset       ``TX reset_minimum`` (``seg_ready`` at edge 5,   pass
                                               ``tx*_valid`` at 22 and 82),
                                               ``TOP reset_min`` and ``reset_far`` (first
                                               ``STATUS`` read at edge 131 after release)
reset at its minimum length                    ``LD reset_minimum``, ``TX reset_minimum``       pass
                                               (4 cycles), ``TOP reset_min`` (8 cycles)
the same from a random start state             the three above with random start                pass
reset together with the partitions' resets     ``TOP reset_min`` with random start (the top's   pass
                                               reset drives the partitions' through
                                               ``partition_rst_n``)
no control output unknown after reset          four-state runs of every level (Icarus),         pass
                                               800 cycles after an 8-cycle reset
``egr_tready`` held low                        ``TOP egress`` (300-cycle stall that aborts      pass
                                               copies, a stall during a retransmission)
``req_ready`` held low                         ``TOP requests`` (request port held past a       pass
                                               full list), ``UNIT list``, ``UNIT scan_spin``
configuration packets between segments         ``TOP egress`` (``config_traffic``),             pass
                                               ``UNIT config``
malformed ingress packets                      ``TOP egress`` (short, long and underrun         pass
                                               packets), ``TX malformed``
Murphi counterexamples                         ``UNIT pipeline`` (``single_port``,              pass
                                               ``jump_own_word``) and four new tests
                                               (section 2)
mutants and coverage at their bars             sign-off's mutants and coverage checks, which    pass
                                               ``make ci`` runs at every level
=============================================  ===============================================  ==========

Each of these checks was also seen to fail on a bad input:

- A reset of 3 cycles, one less than the partitions' minimum, fails both
  partition benches (``+reset_cycles=3``)::

     ERROR cycle 3304: outputs not at their reset values at edge 1 after release: seg_valid 0 vrd_valid 0 cfg_rdata 00000808
     ERROR cycle 1741: seg_ready first high at edge 1 after reset, expected 5

- A reset of one cycle fails the four-state check at every level
  (``PASS four-state arq_link failed a reset of one cycle``).
- The mutants and coverage figures of the top's sign-off run 028 are 29 of
  30 mutants caught (17 of 20 in control logic) and 98.0% of lines and
  96.7% of branches.

2. Murphi counterexamples as testbench cases
================================================================================

``reset_duplicate``, ``unset_claim_release``, ``claim_on_lost`` and
``scan_spin`` (specification's protocol model, section 5.3) are now tests of
the unit testbench, in ``TOP_UNIT_TESTS``. ``make unit-top`` passed all 15
unit tests with their random-start seeds. Each new case was also run on a
copy of the RTL with the rule that its counterexample led to taken out, and
failed there:

===================  ===========================================  =========================================================
Case                 Rule taken out in the copy                   First error on the copy
===================  ===========================================  =========================================================
reset_duplicate      the scoreboard table cleared at every reset  ``resend of 10 after reset: copy 10 did not leave``
unset_claim_release  a released entry becomes LOST as its         ``entry of 4097 released as 1: no request (expected 1 +1
                     window number                                cause 0)``
claim_on_lost        the scan pointer moves back on a request     ``scan of 101 and 102 after the pull-back: no request
                     dropped on a full list                       (expected 101 +2 cause 2)``
scan_spin            the scan issues only while the list has      ``scan of words 31 to 46, request 1 of 251: request 1001
                     room                                         +1 cause 2, expected 1003 +1 cause 2``
===================  ===========================================  =========================================================

The cases differ from the event sequences of section 5.3 where the unit
testbench or the RTL asks for it:

- The unit testbench has no decoders, so ``reset_duplicate`` sends the
  resend once the table's clearing after reset ends, instead of after a
  new lock.
- The scan reads whole 32-number words, so in ``unset_claim_release`` the
  request of cause 2 comes once H reaches 2,079, not 2,049.
- The request list holds 258 requests before it drops one (256 records, its
  head and its output register), not 256.
- The RTL's scan waits while the list is full, so the literal
  ``claim_on_lost`` sequence never lets the scan pass 101. The test adds a
  second part in which the scan has passed 101 before the dropped request.
- The mutant of ``reset_duplicate`` starts from an uncleared table, so with
  a random start every unit test fails on it; only its run without random
  start tells the case apart.

The Python reference scoreboard does not model a full request list, so
``claim_on_lost`` and ``scan_spin`` are not in ``TOP_REFERENCE_TESTS``.

3. Egress monitor
================================================================================

The top bench's egress monitor now also fails a copy that closes with abort
and ``crc_good`` set (the interface document gives ``crc_good`` = 0 on the
abort beat). On a copy of ``rtl/arq_link/arq_lane.sv`` whose overflow close
writes ``crc_good`` = 1, ``TOP egress`` fails with 11 errors::

   ERROR cycle 7361: lane 1 copy of 12395 closes with abort and crc_good set

A second copy, which sets ``crc_good`` on the abort of a lock loss inside a
segment, passes ``TOP egress``, because that test aborts copies only by
overflow, and fails ``TOP lanes``, which loses lock inside a segment, with
2 errors::

   ERROR cycle 18849: lane 2 copy of 5238 closes with abort and crc_good set

4. Gaps
================================================================================

- The top's reset was not run below its 8-cycle minimum.
- The mutant runs of section 2 used copies of the RTL under ``/var/cache``
  and their own build commands; they are not part of ``make``.
- Four mutants survive the top's sign-off mutant check, one of the whole
  draw (``tx_pool.sv`` line 298) and three of the control draw
  (``deinterleaver.sv`` line 272, ``arq_rescan.sv`` line 76, ``tx_pool.sv``
  line 298); no better test for them was written in this run.
