================================================================================
031 Clean-checkout build of the partitions
================================================================================

A clean clone of commit 4d6709b (the rebudgeted constraints of cfa0553 and
the route retry of 4d6709b) was built with ``make flow-tx_engine`` and
``make flow-lane_decoder`` into an empty build folder, at the flow's pinned
thread count (``FLOW_THREADS`` 8, the detailed routes at 7). The clone was
pulled to later commits of this run between stages; each is named below
with what it changed. The top was not built: its flow takes longer than
what was left of the session once the partitions' ECOs were found not to
close. Figures come from the stage logs and the sign-off runs named.

1. Synthesis and route
================================================================================

Both partitions' ``1_synth.v`` equal those of the build folder that the
releases come from, byte for byte. Their routed ``6_final`` differ from the
released ones, since the flow scripts changed after runs 024 and 026 (its
stage logs: decoder setup -10.7 ps, hold -7.6 ps at FF; transmit -69.1 ps
and -10.8 ps).

2. Transmit partition: the route of its ECO
================================================================================

- ``7_eco`` (scripts of 4d6709b): the hold repair added 1,765 buffers and
  3,372 nets were routed again. The final route had 14,832 violations after
  its first pass and 771 after its second, then stopped with DRT-1231 on
  the SI pin of ``u_lane2.u_interleaver.ring_data[15]``. The retry moved
  that flop one site and routed again in the same session: 17,148
  violations after the first pass, 501 after all 65 passes, spread over the
  whole partition (143 end-of-line keep-out, 115 shorts, 104 spacing, 129
  of them against VDD or VSS). The stage wrote its database with those 501
  violations (setup -33.7 ps in its session).
- ``8_eco`` on that result, a new session, cleared the 501 violations in
  four passes of its first route (354, 45, 1, 0), then its final route
  stopped with DRT-1231 on ``u_lane2.u_interleaver.first_visit[243]`` after
  a first pass of 5,458 violations, and its retry in the same session began
  with 16,842. The run was stopped there.
- So a route taken again in the session of a stopped router does not
  converge, where a new session routes the same database. Commit 1a99da4
  takes the final route of an ECO stage again in a new session: the stage
  writes ``STAGE.preroute.odb`` ahead of the route, and on DRT-1231 a new
  session reads it, moves every cell named so far by one site and routes
  (flow/eco_route.tcl). A trial of the new session on the decoder's
  ``7_eco.split.odb`` with one flop named moved it and routed to 0
  violations; it then stopped on its scratch folder, which lacked the
  ``reports`` folder that every build folder has, so its filler, extraction
  and report steps were not run there.
- ``7_eco`` again with 1a99da4: DRT-1231 on the same pin; the new session
  moved the flop one site and routed clean in five passes (14,920, 819,
  501, 9, 0 violations). The stage then read setup -39.7 ps at SS and hold
  -6.8 ps at FF in its session (the released transmit ``7_eco`` of run 026:
  -5.1 and -5.0 ps), which its ``8_eco`` and ``9_eco`` are to take.
- ``8_eco`` (a new session, scripts of 1a99da4) routed clean in its final
  route and read setup -2.6 ps and hold +2.5 ps at FF; ``9_eco`` (threshold
  voltage swaps) read +3.7 ps and +4.1 ps in its session.
- ``signoff run signoff/tx_engine.toml -D stage=9_eco -j 6`` (its own
  ``--out``, from the worktree of 2e8bc72) ended ``SIGNOFF FAIL
  tx_engine (not signed off): 27 passed; failed: slack, record``; setup
  +3.7 ps at SS, 115.6 mW (``runs/excerpts/031-clean-tx_engine-signoff.txt``).
  The ``slack`` check failed on hold in shift mode: -34.8 ps at SS,
  -35.9 ps at TT and -35.5 ps at FF, from ``scan_in[1]`` to
  ``u_lane0.u_bank0.enable_q`` and from ``scan_in[7]`` to
  ``u_lane0.u_interleaver.first_visit[351]`` (9 or 10 of 23,208 endpoints
  at each corner); func mode passed.
  The ``record`` check failed because that hold figure differs from the
  one that runs/signoff.csv records for the released layout.
- Cause, read from constraints/tx_engine.sdc: the flow repairs hold in its
  own mode, func with ``scan_en`` free, which takes the functional budgets.
  The rebudget raised the transmit ``scan_in*`` minimum outside delay from
  0 to 90.5 ps, while shift mode keeps 0 ps, so the flow no longer sees the
  shift mode's hold on the chain inputs. A probe session (openroad, the
  flow's flow/load.tcl on the clean ``9_eco`` with its SPEF and the SDC in
  the flow's own mode) read +56.0 ps of hold at FF on
  ``u_lane0.u_bank0.enable_q`` from ``scan_in[1]`` and +55.8 ps on
  ``u_lane0.u_interleaver.first_visit[351]`` from ``scan_in[7]``, where
  sign-off's shift mode reads -35.5 ps at FF on the second (and -35.9 ps
  at TT on the first): about the 90.5 ps of the minimum apart. The released layout was built with
  a minimum of 0 ps and passes shift mode. The decoder's ``scan_in*``
  minimum rose by 5.9 ps only, and its clean build passed. The fix is to give
  the flow's own mode, on each input, the lower of its functional and shift
  minimum, so that its hold repair covers both; it changes the SDC that
  every stage reads, so the partitions must be built again, which was not
  begun in this run.

3. Decoder: its receive inputs
================================================================================

- ``7_eco`` (scripts of 4d6709b) routed clean and read -1.0 ps of setup and
  -0.6 ps of hold at FF in its session. A sign-off run on it (``--only
  sdc,slack,constrained,exceptions,clocks``, its own ``--out``) read
  -1.4 ps of setup at SS on ``rx_data[18]`` to
  ``u_commutator.step_data[18]`` (three hold buffers and the input buffer
  after the port) and +0.3 ps of hold at FF on ``rx_erase[3]``. The rebudget
  left the decoder 2.5 ps of setup and 5.6 ps of hold there on the
  released layout; on this one the window between the two is thinner.
- A setup margin of 3 ps in the ECO's repair (commit c1ff9b8) left the
  stage's log the same line for line, timings aside: the repair had reached
  +3.7 ps before the hold repair added its 352 buffers.
- Threshold voltage swaps on the routed ``7_eco`` (flow/vt_eco.tcl, margins
  3 ps), tried on a copy: setup +3.5 ps and hold +4.4 ps in the stage's
  session after six swaps: four cells of the ``rx_data[18]`` path to SL
  (``hold5973``, ``input36``, ``hold3415`` and the flop), and ``input62``
  and ``u_commutator.step_erase[3]`` one step slower. Commit 2e8bc72 makes
  ``8_vt`` the decoder's final stage and drops the margin.
- ``make flow-lane_decoder`` with 2e8bc72 ran ``7_eco`` again without the
  margin (the same figures as the first) and then ``8_vt``, whose netlist
  equals the trial's byte for byte. ``signoff run
  signoff/lane_decoder.toml -D stage=8_vt -j 4`` (its own ``--out``, from
  a worktree of 2e8bc72 whose build folder is the clean build's) ended
  ``SIGNOFF PASS lane_decoder: 29 passed``: setup +3.0 ps at SS, hold
  +4.5 ps at FF, 43.19 mW
  (``runs/excerpts/031-clean-lane_decoder-signoff.txt``). The released
  decoder (run 024's ``7_eco``, signed off with the rebudgeted set in run
  031) reads +2.5 and +0.6 ps.

4. What stands
================================================================================

- ``make signoff`` from a clean checkout still does not reproduce the
  released figures, and the ``clean_build`` row stays in
  signoff/pending. The flow as committed now builds a decoder that passes
  sign-off from an empty build folder, and a transmit partition whose ECO
  routes clean, with the one shift-mode hold miss above.
- Next: the flow's own mode takes the lower of each input's functional and
  shift minimum (both partitions' SDCs), the partitions are built again
  from a clean clone, then the top on their hand-off views. Along one
  straight path of stages the transmit partition took about 4.6 h here
  (its two ``7_eco`` runs and the stopped ``8_eco`` aside), the decoder
  about 1.8 h, and the top's stages took about 4 h in the build folder, so
  the whole build needs more than one session and is resumed stage by
  stage; make reruns a stage only when the content of its inputs changed.
- The released layouts stay those of runs 024, 026 and 030.
