================================================================================
029 Mutant tests: late beats and a raised rescan distance
================================================================================

Run 028 left four survivors in the top's sign-off mutant check, one of the
whole draw and three of the control draw. This run answers each with a
better test or with the reason that no test can see it. The testbench is
the only part of the repository that changed (``tb/arq_bench_pkg.sv``,
``tb/arq_host.sv``, ``tb/arq_link_tb.sv``). Each test was shown to fail on
the mutant with the mutated netlist of run 028's mutant check, built with
the new testbench in a build folder of its own and selected by
``+signoff_mutant=N`` with random start (``+verilator+rand+reset+1``), and
to pass on the RTL. Logs are not committed. The lines below are copied from
them.

1. Survivors
================================================================================

The survivors of run 028 are listed in this table.

======  =======  ===========================================================
Number  Draw     Change
======  =======  ===========================================================
11      all      ``tx_pool.sv`` line 298, ``placed_keep[1]`` stuck at 1 in
                 the bypass of pool lane 0, bank 0
95      control  ``deinterleaver.sv`` line 272, ``stage_valid`` stuck at 1
                 as the load enable of ``request_pair`` in ``u_dec1``
100     control  ``arq_rescan.sv`` line 76, ``moved_before`` stuck at 0
101     control  ``tx_pool.sv`` line 298, ``placed_keep[1]`` stuck at 0 in
                 the bypass of pool lane 0, bank 2
======  =======  ===========================================================

2. Staging pool bypass (11 and 101)
================================================================================

A beat that ``u_tx`` takes in the cycle before its pool lane compares the
beat's window is found by the bypass, whose terms carry the beat's keep
bits so that a dropped word is not read. Pool lanes 0 and 2 compare in the
cycles with ``now[1:0]`` = 01. Since every decision edge D(j) = 5 + 60j is
1 modulo 4, the beat that is placed in such a compare cycle was taken by
``u_tx`` at D(j) + 4 + 60c + 4x, three cycles after the last cycle that
keeps its low word and one after the last that keeps its high word. Both
of its words are dropped. In pool lanes 1 and 3 the beat placed in the
compare cycle is taken one cycle earlier and keeps its high word.

Mutant 11 therefore turns the bypass on for a dropped high word in bank 0,
and the word is sent as read from ingress instead of as zeros. The old
testbench could not see this. Its only late beats came 200 cycles late, and
it accepted every byte of an underrun segment as either zero or the
ingress byte.

Mutant 101 can only turn off a bypass of pool lane 0 that carries a kept
high word, and there is none. A kept word in that compare cycle would need
a beat taken at least 508 cycles before its window (the tags are 7-bit
window numbers), or a read buffer that has moved on to a later segment of
the same lane, and neither can happen while the segment is in transfer. A
probe on the pool's compare cycles, run outside the repository on every run
of both benches, found the cases in this table. Bank 2 of pool lane 0 met a
placed high word 27 times, always dropped.

===========================  =====================  =====================
Pool lane, keep bits         Top bench, 7 runs      Transmit bench, 8 runs
===========================  =====================  =====================
0, both dropped (00)         192                    4
2, both dropped (00)         0                      8
1, high word kept (10)       70                     0
3, high word kept (10)       68                     6
===========================  =====================  =====================

The test is a new segment shape in the top bench. Eight late segments in the
``egress`` run take beat 13c + x at e cycles after decision + 60c + 4x, with
e = 3 for the beats of pool lane 0 and e stepping through 0, 1 and 2 for
the others. The eight segments fall on all four lanes. The line monitor now
applies the interface document's rule to every late or underrun segment
exactly. Word w = 26c + r is expected as read when its beat was taken at or
before decision + 60c + 2r at the ingress port, which is one cycle ahead of
``u_tx``, and as zeros otherwise. The relaxed check (each byte zero or as
read) is gone, so the 200-cycle underrun segment of the same run is held to
the rule as well.

On mutant 11 the ``egress`` run fails with 8 errors, one for each late
segment::

   ERROR cycle 26682: lane 1 slot 95 (late beats): codeword 0 byte 72 is 5b, expected 00

Byte 72 of codeword 0 is the high word of beat 4, which is in pool lane 0.
Mutant 101 passes all seven runs, as it must.

3. Deinterleaver read request (95)
================================================================================

The mutant loads ``request_pair`` from ``stage_index`` in every cycle
instead of only with ``stage_valid``. ``stage_index`` changes only with
``write_any``, which also sets ``stage_valid`` for the next edge, so both
registers load the same value at every edge at which ``request_valid`` is
set. ``request_pair`` is read only through ``return_pair_1`` to
``return_pair_3`` and ``pair_land``, which is gated by ``return_valid_3``.
The mutant changes no output of the deinterleaver from any start state.

This is proved with SymbiYosys (``smtbmc z3``, prove mode) by ``make
formal``, which CI runs. ``scripts/deinterleaver_proof.py`` builds the
proof copy from ``rtl/lane_decoder/deinterleaver.sv`` at each run and adds
shadow registers for the mutant's ``request_pair`` and its three return
stages, started equal to the design's. The assertion that each stage
equals its shadow while its valid bit is set passes basecase and
induction. Induction closes at depth 4, so the result holds for every
cycle from any start state in which the shadows equal the design, with
every input free. A second copy, whose shadow loads the next
``stage_index`` one cycle early, must fail and does so at step 1, so the
property is not vacuous. The target fails on any other outcome, among them
a tool error, a timeout (60 s) or an undecided induction, and the
generator stops when the loads that it copies are no longer in the RTL.
The lines of the target were::

   [deinterleaver_proof] summary: engine_0 (smtbmc z3) returned pass for basecase
   [deinterleaver_proof] summary: engine_0 (smtbmc z3) returned pass for induction
   [deinterleaver_wrong] summary: engine_0 (smtbmc z3) returned FAIL for basecase
   [deinterleaver_wrong] summary:   failed assertion deinterleaver._witness_.check_3142 at deinterleaver.sv:405.28-405.73 step 1

The copy leaves out two parts of the module. It drops the one-access
assertion, which holds only under the lane schedule and would fail with
free inputs, so the proof says nothing of the bank schedule. It replaces
the clock gates by the clock, because no register of the property sits
behind one. The word registers behind the gates therefore load in every
cycle of the copy, which changes nothing that the property reads. The
mutant also passes all seven runs, among them the mid-traffic resets of
``reset_far`` and ``reset_min`` from a random start. No test can catch
it.

4. Rescan distance (100)
================================================================================

The scan's pointer tests are registered, and ``word_ready`` follows the
distance through two registers (``trail``, then ``word_ready``). With
``moved_before`` stuck at 0 the scan waits one quiet cycle instead of two,
so in the second cycle after a move it can read with the readiness of the
old values. After a move of H or of the pointer the old readiness is never
larger than the new, because H only rises and the pointer tests are fresh
after one cycle. After the distance is raised, the scan can read a word
that no longer trails H by the distance, if it is granted in exactly that
cycle.

The test sits in the ``requests`` run, where the request port is held and
the list is full with the scan waiting at the word of the seven numbers
whose requests were dropped (distance 16). A CONTROL write raises the
distance to 4095. In the edge after ingress takes that packet the write
acts and the host takes one request, which gives the list room two cycles
later. After 100 cycles the port is released and the list drains for 800
cycles. A scan request for any of the seven numbers in that time fails the
run. The distance is then set back to 16, and the scan must still ask for
all seven, as before. On mutant 100 the run fails::

   ERROR cycle 29011: scan asked for 65527 (count 9) before it trailed H by the rescan distance

The interface document gives no cycle for a register write relative to the
ingress port, and the test depends on two latencies taken from the RTL: the
write acts one edge after ingress takes the packet, and the list has room
two edges after it hands out a request. The design still passes if the
write takes one cycle longer. With two more cycles the scan would read the
word before the write, and the test would fail on a correct design.

5. Results
================================================================================

The mutant check was run again as ``signoff run signoff/arq_link.toml
--only design,bench,mutants -D views=rtl -j 4`` into a folder of its own.
It drew the same mutants as run 028. Its lines were::

   PASS  design       14 of 14 items passed, 61 s
   PASS  bench        10 of 10 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 1235 s

The verdicts before and after are listed in this table.

==========================  =====================  =========================
Mutant                      Run 028                This run
==========================  =====================  =========================
11                          survived               caught (``egress``)
95                          survived               survived (no output
                                                   changes, section 3)
100                         survived               caught (``requests``)
101                         survived               survived (no output
                                                   changes, section 2)
whole draw                  29 of 30               30 of 30
control draw                17 of 20               18 of 20
==========================  =====================  =========================

The new tests add 3,040 cycles to ``egress`` (30,682 to 33,722) and 420 to
``requests`` (34,325 to 34,745). The times of the seven runs are given in
this table. The first two columns ran one run at a time on one core each,
old and new bench side by side. The sign-off figure is the sum that the
bench check reports, from run 028 and from this run, which shared the
machine with other work (load average about 14).

======================  ==========  ==========  ===============
Run                     Old bench   New bench   Sign-off
======================  ==========  ==========  ===============
workload                3.60 s      3.03 s
requests                4.88 s      4.98 s
headers                 4.87 s      4.77 s
egress                  4.16 s      4.70 s
lanes                   4.28 s      4.40 s
reset_far               13.50 s     13.12 s
reset_min               3.44 s      3.33 s
all seven               38.73 s     38.33 s     44.3 s, 40.8 s
======================  ==========  ==========  ===============

On a loaded machine the bench check still notes that the runs took 41 s,
over its 40 s. Most of it is ``reset_far``, whose relock after the aligned
reset takes 62,150 cycles, and which this run did not change.

6. Gaps
================================================================================

- Mutants 95 and 101 change no output, and no test can catch them. The
  proof of 95 runs as ``make formal`` (section 3). The probe of 101 ran
  outside ``make`` on copies under a build folder of its own, and 101
  rests on the timing argument of section 2 and on the probe, not on a
  proof.
- The test of mutant 100 depends on the RTL latencies given in section 4.
- The rescan unit testbench (``tb/unit/arq_rescan_tb.sv``) was not changed.
- Coverage, gate simulation and the partitions' own mutant checks were not
  run again. The bench was run only on the RTL and on the mutated netlist.
- The bench's time stays close to its 40 s limit on a loaded machine.
