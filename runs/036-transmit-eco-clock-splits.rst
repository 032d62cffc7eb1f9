================================================================================
036 Every level laid out again; the transmit ECO's clock splits measured
================================================================================

The machine was new and the build folder empty, so every level was built
again from synthesis with the committed flow at the pinned thread counts
(``FLOW_THREADS`` 8, detailed routes at 7 threads). The RTL is that of
commit 18d2077. This run changed the transmit partition's ECO settings
(section 1); the transmit partition did not reach a final stage, and no
level but the decoder, whose layout equals run 035's, was signed off
(sections 4 and 7).

1. Flow changes
================================================================================

- ``flow/config/tx_engine_eco.tcl`` (commit 8335be7): the ECO takes the
  clock tree's double-spacing rule off before its routes
  (``eco_clear_ndr 1``, as the top's ECO does), and the repair of
  ``8_eco``, the last one that is routed, works to 12% under the slew limit
  (``eco_slew_margin 12``; ``7_eco`` keeps 5%). The grounds are run 035's:
  ``8_eco`` left 38 router violations on or next to nets with the rule,
  which a scratch route without the rule cleared, and its ``9_eco`` failed
  sign-off's max slew at FF on 13 pins, worst 0.3267 ns. This run's
  ``7_eco`` took the rule off 15 nets (its log); ``8_eco``, where the new
  margin applies, was not reached.
- ``flow/clock_split.tcl`` (comment only): the split moves arrivals by tens
  of ps, not by a few ps as the comment said (section 3).

2. Stage figures
================================================================================

The figures are the flow's own reports (slow-corner setup, fast-corner
hold), the seconds each stage's wall time from ``logs/seconds.txt``. The
three levels ran side by side at a load of 13 to 16 on 15 cores; from about
15:30 the decoder's ECO, the transmit ECO and the top's detailed route held
17 to 27 GB each, and up to 25 GB of swap was in use.

================  ============  ==========  ==========  ============  ======================
Level             Stage         Setup (ps)  TNS (ps)    Hold FF (ps)  Note
================  ============  ==========  ==========  ============  ======================
``lane_decoder``  4_2_repair          -0.7        -0.7          -2.0
``lane_decoder``  5_1_grt            -10.5       -46.7          -4.4
``lane_decoder``  6_final             -6.5       -11.8          -3.7  routed clean, 2,962 s
``tx_engine``     4_2_repair          +0.2         0.0          +0.4
``tx_engine``     5_1_grt             -9.5      -113.3          -4.6
``tx_engine``     6_final            -48.1    -2,030.8          -7.3  routed clean, 4,302 s
``tx_engine``     7_eco.split        -91.7    -5,981.4         -59.4  266 violations
``arq_link``      3_place            -37.8      -172.4         -37.1
``arq_link``      4_1_cts           -119.2   -23,277.9         -79.5
``arq_link``      4_2_repair         -48.1    -3,561.1         -82.8
``arq_link``      5_1_grt             -0.8        -3.5          -9.1  no overflow, 2,523 s
================  ============  ==========  ==========  ============  ======================

- The decoder and the top came out to the digit as in run 035 up to the
  stages they share in this table. The transmit partition did not: its
  ``4_2_repair`` equals run 035's, but its ``5_1_grt`` read -9.5 ps where
  run 035's read -13.5 ps, and its ``6_final`` -48.1 ps against -43.4 ps.
  The cause was not traced.
- ``7_eco.split`` is the database that the transmit ``7_eco`` writes after
  its first round of clock net splits, read in a scratch session with its
  extracted parasitics (``report_worst_slack``, ``report_tns``).

3. Transmit partition
================================================================================

Slew at FF on ``6_final``. A scratch session that read ``6_final`` with
its extracted parasitics in both corners (``report_check_types
-max_slew``) put 30 pins over the 0.32 ns limit at SS, worst 362.7 ps, and
none at FF, where ``_64693_/B2``, the worst pin of run 035's sign-off,
read 290.8 ps. It hangs on ``net1536``, 43 loads behind the ``BUFx16f``
wire buffer ``wire1536`` (RVT) with 20.9 fF of wire. The loads' pin
capacitance is 26.5 to 36.9 fF at FF against 21.8 to 30.7 fF at SS, so
the net's far pins are slower at FF, where the driver is faster. The
repair of ``7_eco`` and ``8_eco`` reads the extracted parasitics of both
corners, so a margin on the limit reaches such nets; the ``8_eco`` margin
of section 1 takes them to 281.6 ps in the flow's own timing.

``runs/036-tx_engine-6_final.png`` is drawn by ``scripts/layout_image.tcl``
from the transmit ``6_final`` database.

The ECO's clock split. The transmit ``7_eco`` started at 15:42. Its first
round split 50 clock nets, and the route of the 122 nets that changed ran
all 24 passes it is allowed and ended at 17:27 with 266 violations (177
shorts, 66 end-of-line keep-outs; each of the 266 names a clock net, with
a signal net or a cell beside it). After that round the slack read -91.7 ps of setup and
-59.4 ps of hold at FF, against -48.1 and -7.3 ps on ``6_final``. The worst
endpoints, read on both databases with ``report_checks -format
full_clock_expanded``, show why:

- setup, ``u_lane2.slot_offset[0]`` to
  ``u_lane2.u_encoder.symbols_q[30]`` at SS (-37.7 to -91.7 ps): the
  capture leaf ``clkbuf_leaf_302_clk_regs`` went from 58.5 to 30.7 ps once
  split, and the launch branch ``clkbuf_5_4_0_clk_regs``, which took a new
  buffer as a load, from 46.9 to 64.9 ps;
- hold, ``u_lane1.u_bank3.write_q`` into the SRAM's ``we_in`` at FF (to
  -59.4 ps): the launch leaf ``clkbuf_leaf_83_clk_regs`` went from 46.6 to
  18.6 ps behind the new ``clkbuf_split_10``, and its register was clocked
  27 ps earlier.

The stage was stopped at 17:45 in the route of its second split round,
since its repair, its final route, ``8_eco`` and ``9_eco`` could not end
within this session (run 035's ``7_eco`` took 8,063 s and its ``8_eco``
5,151 s). It wrote ``7_eco.split.odb`` and its parasitics, and no
``7_eco.odb``.

Three trials at ``4_2_repair`` in scratch build folders, from this run's
``3_place``, judged by the register clock pins over 62 ps at SS on
placement estimates (the split limit of the ECO) and by the stage's own
report. None was kept.

==============================  =========  ======  =========  ==========  ==========  ==========
Tree                            Nets over  Worst   Pins over  Spread SS   Latency SS  Hold FF
                                62 ps      (ps)    62 ps      (ps)        (ps)        (ps)
==============================  =========  ======  =========  ==========  ==========  ==========
committed (20 sinks, 40 um)            34   130.6        666       109.7       453.6        +0.4
split ahead of the route               --      --         --       151.3       453.6       -60.9
leaves of 12 sinks, 30 um              26    89.6        274       113.5       457.7        -4.4
leaves of 16 sinks, 20 um              30    91.1        456        91.4       435.7        -2.9
==============================  =========  ======  =========  ==========  ==========  ==========

- The committed tree's ``6_final`` had 37 such nets (worst 113.7 ps), so
  the estimate at ``4_2_repair`` names nearly the nets that the ECO splits.
- Split ahead of the route (pins over 62 ps not counted): the ECO's split (``split_slow_clock_nets``,
  limit 62 ps, up to three rounds) run at the end of ``flow/4_1_cts.tcl``
  on the platform's wire values split 68, 24 and 6 nets. The spread rose
  by 41.6 ps and the repair left -53.9 ps of hold at SS and -60.9 ps at FF
  (setup -0.3 ps).
- Smaller leaves halve the pins over the limit and take the worst from
  130.6 to about 90 ps, but 26 to 30 nets stay over 62 ps, so the ECO would
  still split them after the route. Leaves of 16 sinks within 20 um gave a
  smaller spread (91.4 ps) and a shorter tree (435.7 ps).

4. Lane decoder
================================================================================

The decoder's ``7_eco`` (12,330 s of wall time, stopped from 15:32 to
17:45 while the top's detailed route ran, see section 5) routed clean with
0.0 ps of setup and -0.2 ps of hold at FF, and ``8_vt`` read +3.0 ps and
+3.1 ps, as in runs 033 and 035.

``signoff run signoff/lane_decoder.toml -D stage=8_vt -j 8 --record`` on
commit 8335be7 ended ``SIGNOFF PASS lane_decoder: 28 passed`` in 1,557 s
(``runs/excerpts/036-lane_decoder-signoff.txt``): setup +3.02 ps at SS,
hold +2.33 ps at FF, register clock slew 58.2 ps, IR drop 0.53%,
43.35 mW, 0 router violations, the figures of runs 033 and 035 to the
digit. ``runs/signoff.csv`` was rewritten with the same figures. The
decoder's own checks (scan shift, floorplan, SLVT share) and its hand-off
views were not run on this build.

5. Top
================================================================================

The top came out as in run 035 up to ``5_1_grt`` (section 2). Its
detailed route (``5_2_drt``) started at 15:32 and was held (SIGSTOP) until
15:38, while the transmit route ran; it held 27 GB. At 19:09 it was in the
router's first optimization pass (80% of it done, 4,560 violations) and
was ended, since it could not finish within this session; the top's
``6_final`` and all that follows were not reached. Run 035's top route was
likewise stopped in its second pass.

6. CI
================================================================================

``.ci/run`` on a clean clone of c038474 with an empty HOME passed in
1,162 s (``ci: every step passed``), with no other run on the machine. The
clone had no lock folder beside it, so its lock check was not applicable
there.

7. Not done
================================================================================

- Of this run's layouts only the decoder's ``8_vt`` was signed off; it
  equals run 035's. The transmit partition
  stopped in its ``7_eco`` (section 3), so the ECO settings of commit
  8335be7 were not run to a final stage and its slew at FF is not shown
  mended; run 035's ``9_eco`` (``SIGNOFF FAIL``, electrical) stays the last
  transmit layout signed off or tried.
- The transmit ECO's clock split moves arrivals by 20 to 30 ps and its
  route of a few score nets runs all its passes: run 035's ``7_eco`` took
  8,063 s and this run's first split round alone 105 minutes. A tree that
  meets the 62 ps split limit at ``6_final``, so that the ECO splits
  nothing, was not found in the three trials above.
- The top's ECO stages, sign-off, flat timing, hand-off views and the
  clock figures of integration section 5.2 are open, as in run 035.
