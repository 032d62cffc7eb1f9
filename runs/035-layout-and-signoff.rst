================================================================================
035 Every level laid out again; the decoder signed off on the current sources
================================================================================

The machine was new and the build folder empty, so every level was built
again from synthesis with the committed flow at the pinned thread counts
(``FLOW_THREADS`` 8, detailed routes at 7 or 8). The sources are those of
run 034 (commit 18d2077 for the RTL); this run changed only the flow's
make rules and the decoder's ECO settings (section 1).

1. Flow changes
================================================================================

- ``mk/flow.mk`` (commit d7e6e90): a stage's ``.spef`` now takes the
  stage's end time. The threshold voltage swap stages (``flow/vt_eco.tcl``)
  and the trim stages copy their input's parasitics with ``file copy``,
  which keeps the input's time, so the copied ``8_vt.spef`` of the decoder
  was older than the stage's hash file. A second ``make`` (the decoder's
  hand-off views) therefore ran ``8_vt`` again and wrote its database and
  GDS while a sign-off run was reading them. That sign-off run was stopped
  and started again on the rewritten files (section 3); the second
  ``8_vt`` gave the same figures as the first.
- ``flow/config/lane_decoder_eco.tcl`` (commit 18b0449): a second decoder
  ECO (``8_eco``) on ``7_eco``'s result takes no new clock splits, for a
  ``7_eco`` whose route leaves violations, as run 034's did. This run's
  ``7_eco`` routed clean, so the setting was not used and the decoder's
  final stage stays ``8_vt``.

2. Stage figures
================================================================================

The figures are the flow's own reports (slow-corner setup, fast-corner
hold). The seconds are each stage's wall time from ``logs/seconds.txt``; the
partitions ran side by side with the top and, later, with a sign-off run, at
a load of 8 to 20 on 15 cores, and from about 02:15 the three largest
processes (two ECOs and the top's route, 16 to 24 GB each) filled the 47 GB
of memory and used up to 21 GB of swap.

================  ============  ==========  ==========  ============  ======================
Level             Stage         Setup (ps)  TNS (ps)    Hold FF (ps)  Note
================  ============  ==========  ==========  ============  ======================
``lane_decoder``  4_2_repair          -0.7        -0.7          -2.0
``lane_decoder``  5_1_grt            -10.5       -46.7          -4.4
``lane_decoder``  6_final             -6.5       -11.8          -3.7  routed clean, 1,840 s
``lane_decoder``  7_eco                0.0         0.0          -0.2  routed clean, 3,291 s
``lane_decoder``  8_vt                +3.0         0.0          +3.1  wires kept
``tx_engine``     4_2_repair          +0.2         0.0          +0.4
``tx_engine``     5_1_grt            -13.5      -156.6          -5.6
``tx_engine``     6_final            -43.4    -1,221.7          -7.5  routed clean, 2,699 s
``tx_engine``     7_eco              -22.8      -154.8         -10.5  292 violations, 8,063 s
``tx_engine``     8_eco              -13.6       -13.6          +2.5  38 violations, 5,151 s
``tx_engine``     9_eco               +3.0         0.0          +3.5  wires kept
``arq_link``      3_place            -37.8      -172.4         -37.1
``arq_link``      4_1_cts           -119.2   -23,277.9         -79.5
``arq_link``      4_2_repair         -48.1    -3,561.1         -82.8
``arq_link``      5_1_grt             -0.8        -3.5          -9.1  no overflow
================  ============  ==========  ==========  ============  ======================

- The decoder came out as in runs 033 and not as in runs 032 and 034
  (``6_final`` -6.5 ps against -4.1 ps), from the same sources and thread
  counts; its ``7_eco`` routed clean this time (run 034's left 154
  violations). The cause of the two outcomes was not traced.
- The transmit partition and the top repeated run 034's figures up to the
  last stage that run 034 reached (``tx_engine`` ``6_final`` -43.4 ps;
  ``arq_link`` ``5_1_grt`` -0.8 ps, where run 034's TNS was -3.3 ps). The
  transmit partition loses about 30 ps of setup from global route to the
  routed and extracted ``6_final``; that was not traced in this run.
- The transmit ``7_eco`` stops its routes after 24 passes (commit 7416bb4).
  Its two clock split routes and its final route each ended with 292
  violations, all within 60 um of the block's west edge, most of them
  shorts between clock nets and signal nets (188 shorts, 66 end-of-line
  keep-outs, 25 metal spacing), as run 034's did; ``8_eco`` routes again
  from that result.
- The transmit ``8_eco`` split 29 clock nets and routed them; that route
  ran to the router's end and left 38 violations, which its final route
  (918 nets, with 467 hold buffers added) kept. They are 36 metal spacing
  and 2 shorts on M1 to M4, all within 53 um of the west edge, 26 of them
  against the VDD and VSS rails and most of the rest on clock nets of the
  pool's gated clocks (``u_pool.g_staged[*].staged_clk`` and their tree
  nets) and ``clknet_1_0_1_clk_regs``. ``9_eco`` (threshold voltage swaps,
  every place and wire kept) reads +3.0 ps of setup and +3.5 ps of hold at
  the fast corner in its own report. Sign-off's routing check does not
  count these 38 (section 3).
- The top's global route has no overflow (8.2% of the routing resource
  used over M2 to M7). Its worst path at ``5_1_grt`` runs from
  ``egr_tready`` into ``u_control.u_egress.egr_tdata[52]`` (-0.8 ps), of
  which about 110 ps is the input buffer and three long-wire buffers
  between the port and the egress logic.

3. Sign-off
================================================================================

``signoff run signoff/lane_decoder.toml -D stage=8_vt -j 4 --record`` on
commit d7e6e90 ended ``SIGNOFF PASS lane_decoder: 28 passed`` (not
applicable: frozen, antenna, rebuilt, levels, faults, record;
``runs/excerpts/035-lane_decoder-signoff.txt``). Sign-off read setup
+3.02 ps at SS and hold +2.33 ps at FF in the functional mode (shift mode
+3.87 ps at FF), 58.2 ps of register clock slew, 0.53% IR drop and
43.35 mW: the figures of run 033's sign-off of the same sources, to the
digit. The run before it, on the same files, was stopped after its first
checks because a second ``make`` was writing the decoder's ``8_vt`` again
(section 1). The decoder's own checks on ``8_vt`` passed:
``make check-scan-lane_decoder CHECKS_STAGE=8_vt`` (8 chains, 0
mismatches) and ``make flow-check-lane_decoder CHECK_STAGE=8_vt``
(floorplan check 0 failed, SLVT 2.14% of cells).
``runs/035-lane_decoder-8_vt.png`` is drawn by ``scripts/layout_image.tcl``
from the decoder's ``8_vt`` database.

``signoff run signoff/tx_engine.toml -D stage=9_eco -j 10 --record`` on
commit d7e6e90 ended ``SIGNOFF FAIL tx_engine (not signed off): 27 passed;
failed: electrical`` (``runs/excerpts/035-tx_engine-signoff.txt``).

- ``electrical`` failed on max slew at FF: 13 input pins over the 0.32 ns
  limit in each mode, the worst ``_64693_/B2`` at 0.3267 ns (0.3057 ns at
  SS). Most of them hang on long nets behind ``BUFx16f`` wire buffers, the
  worst on ``net1536`` (43 loads behind ``wire1536``, RVT).
- Every other check passed: setup +2.4 ps at SS, hold +3.5 ps at FF in
  both modes, register clock slew 52.5 ps, IR drop 0.65%, 115.9 mW,
  mutants 93.3% and 90.0% in control logic, lines and branches 100%.
- ``routing`` passed with no router violation of its own count, and
  noted that nets with a non-default rule were held to the LEF's spacing,
  not to the rule's. The 38 violations of the flow's router (section 2)
  lie on nets that carry the rule or next to them, so they are taken to
  break the double-spacing rule and not the LEF's spacing; that was not
  checked violation by violation. ``drc`` passed on the 87 of the die's
  432 windows that its deck ran on.

Two trials on the transmit partition followed; neither changed the
committed flow.

- Threshold voltage swaps for the slew: a copy of ``flow/vt_eco.tcl`` that
  also gives SL drivers to signal nets with an input pin over a set slew
  (300 ps in the flow's own timing, which read the same net about 6 ps
  under sign-off) swapped seven drivers on ``8_eco``. The three
  ``BUFx16f`` wire buffers moved their worst pins by 2.0 to 2.7 ps only
  (``_64617_/B2`` 304.1 to 301.5 ps), since their slew comes from the
  wire; the four short nets went from about 300 to 240 ps. That is too
  little for the 6.7 ps of the worst pin at sign-off, so the change was
  taken out again and ``9_eco`` was built once more from the committed
  flow. The long nets need their loads split by buffers, which an ECO with
  a route must place.
- The double-spacing rule: a scratch session on ``8_eco`` took the rule off
  the 15 of the 25 nets named in the 38 violations that had it, destroyed
  the wires of all 25 and routed again (6 threads, at most 24 passes).
  The route ended with 0 violations after three passes (106, 2, 0), in
  16.8 minutes. The session wrote no database, so the trial's wires were
  not timed or signed off; the ECO's settings can take the rule off
  (``eco_clear_ndr``, as the top's do), which ``8_eco`` of the transmit
  partition does not set.

4. CI
================================================================================

``.ci/run`` on a clean clone of ef05b1a with an empty HOME passed in
889 s (``ci: every step passed``), beside the end of the 6-thread route
of section 3's second trial; the top's mutant check ended last (884 s).
The clone had no lock folder beside it, so its lock check was not
applicable there.

5. Not done
================================================================================

- The transmit partition is not signed off: 13 input pins exceed the slew
  limit at FF by up to 6.7 ps (section 3). Its ECO's slew repair works on
  the flow's own timing, which read the worst net about 6 ps under sign-off;
  splitting the long nets in an ECO with a route was not tried.
- The top's detailed route (``5_2_drt``) started at about 02:10 on
  ``5_1_grt``. It was stopped (SIGSTOP) from 02:41 to 03:08 and from 03:45
  on, while the two partition ECOs and the decoder's sign-off needed the
  memory, and was ended at 05:00 in its second pass (the router's first
  optimization iteration), since it could not end before this record.
  The top's route, ECO stages, sign-off and flat timing, the top's
  hand-off views and the clock figures of integration section 5.2 are
  open; ``signoff/pending`` keeps the row.
- The top's ECO settings (``flow/config/arq_link_trim.tcl``,
  ``arq_link_skew.tcl``) were measured on release 1.2's layouts and were
  not checked against the new one.
