================================================================================
026 Receive rows, the budgets' reference pin, port register clocks
================================================================================

This run started from run 025's build folder, which the machine kept. The
figures come from the stage logs and reports under ``build/<level>/``, from
the sign-off runs named below, and from own analysis scripts run on copies
of the databases (their output is quoted where a figure comes from them).

1. Transmit views timed on placement estimates
================================================================================

``flow/6_2_views.tcl`` read a stage's SPEF only for ``6_final`` and
``7_eco``. Since run 025 the transmit partition's final stage is ``8_eco``,
so its hand-off views, which the top's ECO and sign-off read, were written
on placement estimates of its wires. Every stage from ``6_final`` on now
reads its SPEF, and a routed stage without one stops the view stage. The
views written again from the same ``8_eco`` database moved by tens of ps:

==========================================  ==========  ==========
Arc at SS (transmit view, ps)               estimates   extracted
==========================================  ==========  ==========
``tx0_data[0]`` clock to output             432.7       405.9
``tx2_data[12]`` clock to output            455.8       453.5
``seg_valid`` setup                         195.6       204.0
``scan_in[2]`` setup                        204.7       205.7
==========================================  ==========  ==========

2. The port budgets' reference pin
================================================================================

The SDC counts each port budget from the register clock pin nearest the
registers' mean clock arrival, which ``at_mean_arrival`` picks when the SDC
is read. Every stage read the SDC with its database, ahead of any
parasitics, so from the clock tree on the pin was picked on timing without
wires, and the wires then put it away from the mean. Sign-off picks it on
its extracted parasitics. Read again once the parasitics were in:

===================================================  ==========  ==========
Worst slack in the stage's own view (ps)             SDC read    read again
                                                     at load     on wires
===================================================  ==========  ==========
transmit ``8_eco`` (run 025), ``tx2_data[12]``       -13.6       -15.9
top ``7_eco`` (run 025), ``egr_tready``              -36.8       -53.7
top ``5_1_grt`` (run 026, first build)               -110.1      -22.6 (1)
top ``7_eco`` start (run 026)                        -72.5       -30.6
===================================================  ==========  ==========

(1) the rebuilt ``5_1_grt``, with its repair on the re-read budgets.

Sign-off read -15.6 and -53.5 ps on the first two. In the top's first
global route of this run the budget of ``egr_tready`` counted from a pin at
769.2 ps while its capture register lay at 589.3 ps, and the stage's setup
repair strung ten ``rebuffer`` cells on that path. From the clock tree on,
each stage now reads the SDC again after it estimates or reads its
parasitics (``flow/budgets.tcl``, called from ``4_1_cts``, ``4_2_repair``,
``5_1_grt``, ``6_1_final`` and the ECO after each clock change). The top was
built again from its tree stage.

The partitions' databases were built before this change; their results
stand as signed off, and a rebuild from the committed scripts would differ
from them.

3. Top floorplan: receive rows
================================================================================

Run 025 kept the 148 receive nets as bare port-to-pin wires, which removed
the two shorts at ``u_dec2`` but left the ports without a top buffer
(sign-off's ``port_buffers``) and without hold repair (-44.2 ps at FF). The
decoder column now stands 5.184 um east of the core's west edge
(``RX_GAP`` in ``scripts/outline.py``: three times 1.728 um, a whole number
of the site and of every vertical layer's pitch), and the spine gives up the
same width (128.898 to 123.714 um), so the die (379.566 x 531.360 um) and
``u_tx`` keep their places. The decoders' 2.16 um halo leaves 3.0 um of
rows over the core's height. The receive nets are buffered again.

A make fault showed up on the way: the macro and pin stages did not depend
on the outline, and the floorplan stage's database came out the same, so
the first build kept the decoders at their old places. Both stages now
depend on ``outline.tcl``.

The floorplan check gained two items (decoders at the gap; each receive
port drives one top cell, lying in the receive rows). On run 025's top
``7_eco`` it fails five items (four decoders at 0.000 um, 148 ports with no
top cell); on run 026's ``5_1_grt`` and ``6_final`` it passes.

4. Top build and its ECO
================================================================================

The top was built again from its tree stage with the re-read budgets and
the receive rows. Flow figures (own view, budgets re-read on the stage's
parasitics):

=============================  ===============  ===============
Figure (flow reports)          Run 025          Run 026
=============================  ===============  ===============
setup after global route       -19.4 ps         -22.6 ps
hold after global route (FF)   -33.7 ps         +1.2 ps
detailed route                 clean, 47.7 min  clean, about 50 min
setup at 6_final (SS)          -33.2 ps         -30.6 ps
hold at 6_final (FF)           -57.7 ps         -10.9 ps
port registers (SS, 6_final)   594 to 766 ps    533.6 to 832.9 ps
=============================  ===============  ===============

Run 025's figures were read with the budgets picked at load, run 026's
with the budgets re-read, so the setup rows compare different references.
The port register range is the own script's (606 registers that a signal
port reaches or that reach one, through combinational cells only); the
late end is the transmit output stage's flops at the DSP pins (63 of the 65
registers over 760 ps), each behind a chain of four ``clock_balance``
buffers that the tree stage gave them on placement estimates.

The ECO (``flow/7_eco.tcl``) was to run two clock split rounds, the new
port register balance round (``flow/clock_balance.tcl``: take out balance
buffers above subtrees whose port registers are all late, add them ahead of
leaves whose port registers are early; a dry run on run 025's top ``7_eco``
took out 17, added 18 ahead of 8 leaves and expected the port registers
within 37.5 ps of their mean, against 114.1 ps), and then its timing repair.
Its first clock round split 8 nets and rerouted 23, but the detailed route
read 654, 461 and 460 violations after three passes (19, 24 and 6.5
minutes; 312 of the first pass's violations M1 spacing, 146 M2 spacing, the
rest shorts and cut spacing on M2 to M6). Run 025's ECO routed its split
round clean. The route was stopped 68 minutes into the stage, since the
remaining rounds and the sign-off would not have fitted in the session.

A probe after the sign-off run read ``6_final``, took the filler out,
opened and closed an incremental global route with no change, and ran the
detailed route's first pass: 459 violations, 312 of them M1 spacing, 146
M2 spacing and 1 M3, the same set that the ECO's route kept. The stuck
violations therefore come with the filler's removal on this database, not
with the clock changes; their places were not read (the probe was stopped
after its first pass for time).

In its place the top takes ``7_vt``: the threshold voltage swaps of
``flow/vt_eco.tcl`` on ``6_final`` (section 5), which need no routing.
``7_vt`` read setup -30.6 to -30.9 ps (the worst path is ``egr_tready``
into ``u_control.u_config.state[0]``, through a chain of seven
single-fanout ``rebuffer`` cells and into a register clocked 127 ps before
the budgets' reference) and hold -10.9 to -5.0 ps at FF, with 4 cells to SL
and 189 one step slower.

5. Transmit partition: 9_eco
================================================================================

``8_eco`` run again with the re-read budgets (commit e876493, margins 0 and
8 ps) passed the lane outputs (-15.6 ps in run 025) and left sign-off's
setup at -3.5 ps on two endpoints and hold at -1.0 ps on one, as before.
Run once more with margins of 6 and 12 ps, its detailed route stopped with
DRT-1231 on ``u_lane0.u_encoder.remainder[76]``'s SI pin, a cell it had not
changed; that result was not used.

``flow/vt_eco.tcl`` (stage ``9_eco`` on ``8_eco``) swaps cells between the
kit's L, R and SL variants, which have the same size and pins, so places,
wires and the extracted parasitics stay: every cell of a path under the
setup margin becomes SL, and on a path under the hold margin a flop,
buffer or inverter whose own setup slack is at least 30 ps becomes one step
slower. Clock network cells are left as built. With 3 ps margins it made
154 cells SL and 3 flops (``ring_data[5]``, ``[13]``, ``[28]`` of the
interleavers) R.

A path's points include its launch clock network, so cells that drive a
clock net are skipped and the tree stays as built; and hold swaps are
limited to flops, buffers and inverters, since the kit's fast RVT views of
some XOR, XNOR and half adder cells have arcs that their slow views lack
(STA-1111). The timing read right after the swaps gave -1391.8 and
-1361.3 ps of setup in two runs, where the same database with its SDC and
parasitics read again gave +2.5 and +3.0 ps; the cause of the first read
was not found, and the stage's figures come from the second.

6. Sign-off
================================================================================

``signoff run`` at full scope, each with ``--record``:

``tx_engine`` (``9_eco``): ``SIGNOFF PASS`` with 28 checks passed; setup
+3.3 ps at SS and hold +3.2 ps at FF (func), clock slew 55.1 ps at TT, port
registers within 45.1 ps of their mean at SS, IR drop 0.607% VDD and 0.573%
VSS, drc and lvs clean on the re-streamed GDS, 115.63 mW. The quick run
ahead of it (slack, clocks, electrical) failed only on the pending row that
no longer had a miss, which was then removed. Own checks on ``9_eco``:
floorplan PASS, SLVT 4.28% of cells, scan shift 0 mismatches on all 8
chains.

``arq_link`` (``7_vt``): ``SIGNOFF OPEN`` with 26 checks passed; open
slack, clocks and electrical; ``levels`` passes now that both partitions
pass, and ``port_buffers`` passes with the receive rows.

=================================  ==================  ==================
Top, sign-off                      Run 025 (7_eco)     Run 026 (7_vt)
=================================  ==================  ==================
setup at SS                        -53.5 ps, 40 ends   -33.1 ps, 4 ends
hold at FF                         -44.2 ps (rx)       -6.2 ps, 15 ends
port registers from mean (SS)      94.7 ps             136.4 ps
clock slew at TT                   118.0 ps, 1 pin     157.0 ps, 4 pins
electrical                         148 ports unbuf.,   3 clock leaf inputs
                                   1 slew pin          0.367 ns, 1 cap pin
IR drop VDD / VSS                  1.49% / 1.61%       1.47% / 1.56%
routing, drc, lvs                  pass                pass
checks passed                      25                  26
=================================  ==================  ==================

The worst setup path is ``egr_tready`` into ``u_control.u_config.state[0]``
through seven single-fanout ``rebuffer`` cells (about 95 ps); the worst
hold paths are receive inputs into ``u_dec0``. The port register and
clock leaf misses are the transmit output stage's flops at the DSP pins,
which the balance round of the stopped ECO would have taken up.

Own checks on ``7_vt``: floorplan PASS (decoders 5.184 um east of the core
edge, each of the 148 receive ports drives one top cell in the receive
rows), SLVT 3.71% of cells. The top's scan shift through its partitions was
run on ``7_vt`` with the partitions' final databases (decoder ``7_eco``,
transmit ``9_eco``): all 8 chains, 5,501 to 5,506 flops each, 0
mismatches.

7. Flat timing
================================================================================

``make check-flat-timing`` with ``FLAT_SIGNOFF=build/signoff`` reads each
level's sign-off netlist and SPEF. A first call without ``CHECKS_STAGE`` ran
with ideal clocks (the rule chose the clock mode from the stage name alone);
flat timing on sign-off's layouts now always propagates the clocks, and
only propagated results are given here. Run 025's layouts were read as well,
since that was the first set of routed and extracted layouts of all three
levels. Tables of each port group's budget and flat slack:
``runs/026-budget-table.rst``.

=======================  ==================  ==================
Flat, worst slack (ps)   Run 025 layouts     Run 026 layouts
=======================  ==================  ==================
func setup SS            -88.4               -58.1 (47 ends)
func hold SS             -23.3               +14.4
func hold FF             -28.0               -2.7 (1 end)
shift hold FF            -35.5               -6.7 (24 ends)
decoder alone, SS / FF   +7.6 / +2.8         +7.6 / +2.8
transmit alone, SS / FF  -15.0 / -1.0        +3.7 / +3.2
=======================  ==================  ==================

In context the decoders' receive inputs went from -20.2 to -28.0 ps of
hold (run 025) to 0.0 to +4.3 ps, and their setup from +79.5 to +88.3 ps to
-2.0 to -5.6 ps: the receive window in context is closed, since at FF the
decoders' clock pins come about 40 ps after the top's registers and at SS a
few ps. The one rebudget was not made (``signoff/pending``).

8. Stage figures and CI
================================================================================

``runs/runs.csv`` rows 026-1 to 026-5 give the stages' own figures
(worst setup and total negative slack at SS, worst hold at FF, global
route overflow, router violations). ``.ci/run`` passed on a clean clone of
03c7e51 with an empty HOME ("ci: every step passed", 1,320 s at low
priority beside the top's sign-off run).

9. Not done
================================================================================

- The top's ECO with its clock rounds and timing repair (section 4): its
  detailed route did not converge; the probe ties the violations to the
  filler's removal, and their places and cause are not known.
- The one rebudget of the partition port budgets (``signoff/pending``).
- The decoder's stages were not run again with the changed scripts.
- A make target run for the transmit partition's own checks
  (``flow-check-tx_engine CHECK_STAGE=9_eco``) started the partition's
  stages from ``2_2_macros`` again, since their inputs' hashes had changed;
  it was stopped in ``5_2_drt``. Its ``2_2_macros`` to ``5_1_grt``
  databases in the build folder are from that rebuild; ``6_final`` to
  ``9_eco``, which sign-off read, are not. The own checks were then run by
  their scripts directly.
