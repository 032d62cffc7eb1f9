================================================================================
034 The top's mutant check back in CI, and the layout of the new RTL again
================================================================================

The requirements ask every landing's CI for mutants as soon as a level's
testbench passes. Run 033 had left the top's mutant check out of ``make ci``
to bring CI nearer its 20-minute aim. This run puts it back, measures CI,
and lays out every level of the RTL of run 033 again on a new machine with
an empty build folder.

1. CI
================================================================================

``make ci`` now runs five queues (``mk/ci.mk``, commit 7bad531). The top's
mutant check is the longest step, so it starts first in a queue of its own.

=========  =====  =================================================================
Queue      Cores  Steps in order
=========  =====  =================================================================
mutants    7      ``arq_link`` mutants
top        2      ``arq_link`` lock, design, bench and coverage, the two runs outside
                  sign-off's bench, synthesis and the early run
decoder    3      ``lane_decoder`` lock, design, bench, coverage and mutants, and
                  ``idle_lock``
transmit   2      ``tx_engine`` lock, design, bench, coverage and mutants, beside its
                  synthesis, then its early run, the reference checks and the proof
flow       2      decoder flow through global placement, its checks and early run
=========  =====  =================================================================

``.ci/run`` on a clean clone of 7bad531 with an empty HOME passed in
1,219 s (``ci: every step passed``). It ran beside the first stages of the
two partition flows, 8 threads each, with a load average of about 16 on
15 cores. The top's mutant check passed (``mutants 2 of 2 items passed,
1212 s``) and ended last, at about 1,212 s from the start; by the folders'
times every other step had ended by 976 s. CI is therefore over its
20-minute aim here, and the CI machine's time for this commit is not known
(the last landing that ran the top's mutant check in CI took 1,443 s
there).

A clean clone of a708589, which carries the RTL and flow changes of
sections 2 and 3, passed ``.ci/run`` with an empty HOME in 1,934 s
(``ci: every step passed``), beside the transmit partition's ECO on 7
threads with the top's route stopped for the time; the top's mutant check
passed (1,928 s) and ended last, and by the folders' times every other step
had ended by about 1,690 s.

2. Top RTL for timing
================================================================================

The top's first build in this run, on run 033's RTL, repeated run 033's
figures (``3_place`` -48.2 ps, ``4_1_cts`` -167.6 ps). An own timing report
on its ``4_1_cts`` database, with the port budgets counted from the tree as
the flow counts them (placement parasitics, slow corner), listed these
groups of failing endpoints first:

- ``egr_tready`` into the enable of ``u_control.u_egress.u_selected_gate``,
  -182.6 ps. The gate's clock pin is reached 565 ps after the clock pin, and
  the budget's reference register at 807 ps.
- ``ing_tvalid`` into the enable of ``u_control.u_ingress.u_skid_gate``,
  -164.8 ps.
- the lane read pointers into ``u_control.u_egress.selected_data``,
  -149.7 ps, through the 16-entry read select and about twenty repeaters on
  the pointer's fanout.
- ``u_control.u_scoreboard_control.open`` into the lane event queues,
  -130.1 ps.

Run 033's global route had ended on the first of these as well
(``egr_tready`` into the lane read pointers, -231.0 ps). The RTL was
changed in four steps, each judged at placement and after the clock tree
(section 3):

- ``arq_egress.sv`` (commit 4a01bb2): a skid register behind the egress
  output register. The selected stage moves when the skid register is
  empty, so ``egr_tready`` no longer reaches the lane pops or the selected
  stage's gate.
- ``arq_ingress.sv`` (same commit): the ingress skid register's gate is
  enabled whenever the port is ready and the head stays, without
  ``ing_tvalid``. While the skid register holds a beat, ``ing_tready`` is
  low, so it keeps its beat.
- ``arq_lane.sv`` (commit 11b249c): the FIFO reads through a one-hot copy of
  the read pointer, rotated with it, with an assertion
  (``read_select_onehot``) that the two agree.
- ``arq_control.sv`` and ``arq_egress.sv`` (commit 18d2077): the reset's
  second stage is one kept register per unit, each fed by the same first
  stage; the egress output register takes its enable at its data inputs,
  not through a clock gate; the skid register's gate copies the selected
  beat whenever the skid register is empty, so that ``egr_tready`` reaches
  no clock gate.

Checks run on the RTL of commit 18d2077: ``make bench-top`` (all 14 runs
pass, including ``reset_min`` and ``reset_ports``, which check the reset
edges), ``make unit-top`` (17 tests pass), and ``signoff run
signoff/arq_link.toml -D views=rtl --only
lock,design,bench,coverage,mutants -j 5``: every check passed, mutants 30
of 30 and 19 of 20 in control logic (the survivor is ``tx_pool.sv`` line 298
stuck at 0, listed in the README; ``deinterleaver.sv`` line 272 was proved
equivalent this time). The same run on commit 11b249c gave the same
figures (``runs/excerpts/034-arq_link-function.txt``). The partitions' RTL
is unchanged.

The one-hot assertion was seen to fail once: the top bench, built with
``verilator --assert`` on a copy of the RTL in which the select rotates by
two, stopped in run ``egress`` seed 4 at 4,203 ns with
``read_select_onehot`` failed in lane 0; the same build of the real RTL
passed that run.

3. Layout
================================================================================

The machine was new and the build folder empty, so every level was built
again from synthesis at the pinned thread counts, the partitions side by
side with the top and the checks of sections 1 and 2, at a load of 14 to
19 on 15 cores. The stage reports read as follows (slow-corner setup,
fast-corner hold, flow reports).

================  ============  ==========  ==========  ============  ==================
Level             Stage         Setup (ps)  TNS (ps)    Hold FF (ps)  Route
================  ============  ==========  ==========  ============  ==================
``lane_decoder``  6_final             -4.1        -5.9          -5.2  clean, 4,231 s
``lane_decoder``  7_eco               +1.3         0.0          -0.2  154 violations
``lane_decoder``  8_vt                +2.8         0.0          +3.3  wires kept
``tx_engine``     6_final            -43.4     -1221.7          -7.5  clean, 6,250 s
================  ============  ==========  ==========  ============  ==================

The decoder came out as in run 032's build and not as in run 033's
(``6_final`` -4.1 ps against -6.5 ps), from the same sources and thread
counts. Its ``7_eco`` routed its clock split for all 64 passes and ended
with 154 router violations, which its final route kept; run 033's decoder
``7_eco`` had routed clean. The transmit partition's ``7_eco`` now stops its
routes after 24 passes (commit 7416bb4), since run 033's took about 2.6
hours and left 279 violations for ``8_eco`` to clear; its two clock routes
stopped there, the second with 292 violations, and its repair was running
when this record was last written.

Top. Each RTL step of section 2 was placed and taken through the clock
tree before the next; the figures are the flow's, and the first row is run
033's RTL.

=========  ======================================  ==========  ==========  ==========  ==========
Commit     Change                                  3_place     3_place     4_1_cts     4_1_cts
                                                   setup (ps)  TNS (ps)    setup (ps)  TNS (ps)
=========  ======================================  ==========  ==========  ==========  ==========
f8582fb    run 033's RTL                                -48.2      -315.7      -167.6   -15,465.8
4a01bb2    egress skid register                         -64.1    -5,042.6      -167.8   -24,291.7
995e50d    one-hot read; egress stage at its pins       -57.8    -2,545.8      -152.2   -47,880.9
dd4d24c    egress stage with its logic                  -71.1    -4,413.8      -187.8   -38,061.3
fbcc263    long clock wires buffered                    -71.1    -4,413.8      -182.1   -19,567.2
18d2077    reset per unit; output enable at data        -37.8      -172.4      -119.2   -23,277.9
=========  ======================================  ==========  ==========  ==========  ==========

- With the skid register alone, the lane read pointers into the selected
  stage read -217.1 ps after the clock tree, the worst group, and
  ``egr_tready`` into the skid register's gate -208.1 ps.
- Commit 11b249c also moved the egress output and skid stage, with its
  gates and the logic from ``egr_tready``, to the egress pins after global
  placement (613 cells), and 995e50d moved the output register's inverters
  after it. The read pointer group then left the worst list, but after the
  clock tree the transmit output stage's lane-0 leaf buffer, in the
  north-west corner, hung on a buffer of the builder's fourth level in the
  middle of the die, about 440 um away (742 ps at the slow corner; output
  ``dsp_tx0_valid`` -485.3 ps). With the stage left where its logic is
  (dd4d24c) the same leaf came back (-396.4 ps), so its cause was the top's
  tree, which had no repair of long clock wires. The top's clock stage now
  runs ``repair_clock_nets`` at 100 um after its trunk and branches, as the
  partitions' does (commit fbcc263; 19 buffers on 13 nets), and the move of
  the egress stage was taken out again.
- After fbcc263 the worst groups were ``egr_tready`` into the skid gate
  (-212.5 ps) and into the output gate (-142.3 ps), and the reset register
  into the scoreboard's sweep registers (-112.8 ps). Commit 18d2077 took
  ``egr_tready`` off every clock gate and gave each unit its own reset
  register.

The top of commit 18d2077 was then taken on (own timing report on its
``4_1_cts``, then the flow's stages):

============  ==========  ==========  ============  ======================
Stage         Setup (ps)    TNS (ps)  Hold FF (ps)  Note
============  ==========  ==========  ============  ======================
4_2_repair         -48.8    -3,929.1         -82.6
5_1_grt             -0.8        -3.3          -9.1  no overflow
============  ==========  ==========  ============  ======================

Run 033's top read -162.1 ps (TNS -5,296.4 ps) at ``4_2_repair`` and
-231.0 ps (TNS -4,743.0 ps) at ``5_1_grt``. After its clock tree the new
top's worst groups were the lanes' entry clock gates from
``u_scoreboard_control.decision_forward`` (-147.9 ps), the read pointers into
the selected stage (-103.2 ps) and ``egr_tready`` into the output register's
enable (-102.6 ps), and its global route read -40.1 ps before the repair
there. ``runs/034-arq_link-5_1_grt.png`` is drawn by
``scripts/layout_image.tcl`` from the ``5_1_grt`` database. The top's
detailed route was started on it and was still in its first pass when this
record was last written.

4. Sign-off
================================================================================

No level was signed off in this run. The decoder's new ``8_vt`` carries the
154 router violations of its ``7_eco``, so its sign-off run was not started;
run 033's ``SIGNOFF PASS`` of the decoder was read on a layout of the same
sources that this build did not reproduce. The transmit partition's ECO
stages had not ended, and the top was not routed.

5. Not done
================================================================================

- No level has a signed-off layout of the current sources: the decoder's
  ``7_eco`` route left 154 violations, the transmit partition's ``7_eco``,
  ``8_eco`` and ``9_eco`` and its sign-off were not reached, and the top's
  detailed route, its ECO stages, its sign-off and flat timing were not
  run to their end. ``signoff/pending`` keeps the row.
- The top's ECO settings (``flow/config/arq_link_trim.tcl``,
  ``arq_link_skew.tcl``) were measured on release 1.2's layouts and were not
  checked against the new one.
- The decoder's two outcomes from the same sources (runs 032 and 034
  against run 033) were not traced to their cause.
