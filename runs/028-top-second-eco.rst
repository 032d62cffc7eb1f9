================================================================================
028 Top second ECO: a late-enabled clock gate and a register on a branch net
================================================================================

This run started from run 027's build folder, which the machine kept. The
partitions were not rebuilt: the decoder stands at run 024's ``7_eco`` and
the transmit partition at run 026's ``9_eco``, both signed off. The top's
``8_vt`` of run 027 had two sign-off misses left, setup -12.4 ps on one
endpoint and 64.4 ps of clock slew on one register clock pin at TT. Figures
come from the stage logs under ``build/arq_link/logs/``, from the sign-off
run of section 5, and from own probe scripts run on copies of the top's
databases (quoted where a figure comes from them).

1. Causes
================================================================================

Setup: ``egr_tready`` into the enable of
``u_control.u_egress.u_selected_gate.u_icg``. The data path's nets already
lie on M6 and M7 (the port sits at (375, 53) um and the logic at about
(215, 230) um), so the wire is not the cause. The gate itself was clocked at
468 ps at SS, about 215 ps ahead of the budgets' reference, behind seven
balance buffers from ``clkbuf_leaf_5_clk``. The tree builder balances a
gate's gated subtree by taking its delay off ahead of the gate: below this
gate sit ``clkbuf_0``, eight ``clkbuf_3`` buffers, and on each of its 16
paths one single-load balance buffer (``clock_balance_1015`` to ``1030``)
ahead of the 16 leaves of about 160 registers. The enable's hold check had
132.5 ps to spare over the corners (222.6 ps at SS), so the gate could be
clocked later by a good deal.

Clock slew: ``clknet_4_6_0_clk_regs`` feeds ten clock buffers over about
260 um and one register, ``u_control.u_registers.rescan_distance[2]``. The
global router keeps a clock net on the top's clock layers (M4 to M7) only
where it clocks no register itself, so this one register made the net a
leaf, and it was routed on M2 (77.5 um) and M3 (181.5 um) (own script on
the routed DEF, per layer). The SL driver that ``8_vt`` gave it took the pin
from 79.0 to 64.4 ps at TT, not under 60.

The ECO's incremental global route: ``flow/7_eco.tcl`` set the routing layers
and the global route's layer adjustments only ahead of the detailed routes,
so the first incremental global route of the clock change ran without them.

2. Fixes (flow/clock_eco.tcl, 9_eco settings in flow/config/arq_link_eco.tcl)
================================================================================

- ``hoist_gate_balance``: a clock gate whose enable's setup slack is below 10
  ps, where every path below the gate carries a single-load balance buffer,
  loses those buffers and gets one buffer of the same cell (``BUFx4``) ahead
  of it, as often as its enable's hold slack allows (60 ps kept, 16 ps a
  level, at most 3 levels). The gated registers keep about their arrival and
  the gate is clocked one buffer later. The gate takes its SL variant, whose
  enable setup time is about 7 ps shorter at SS.
- ``leaf_branch_registers``: a register on a clock net that also feeds clock
  cells, whose clock pin is slower than 62 ps at SS, gets a buffer of its
  own beside it, which leaves the net to the clock layers.
- ``eco_layers_first``: the routing layers and adjustments are set before
  the first incremental global route, as in ``flow/5_1_grt.tcl``.
- make rules ``9_eco.clock`` (from ``8_vt``) and ``9_eco`` for the top
  (``ECO_AFTER_VT_arq_link`` in ``mk/flow.mk``); the top's final stage is
  ``9_eco``. The port register balance and clock splits of ``7_eco`` are not
  run again.

A first try moved the gate's last two balance buffers from ahead of it to
behind it. That is backwards: it clocked the gate 46 ps earlier and setup
read -58.9 ps after the clock route; it was stopped and not kept.

3. The ECO of run 028
================================================================================

``9_eco.clock`` (28.7 minutes on 8 threads, detailed route on 10): 16
balance buffers below ``u_selected_gate`` replaced by one ahead of it, the
gate now ``ICGx1_ASAP7_75t_SL``; ``rescan_distance[2]`` taken off
``clknet_4_6_0_clk_regs`` onto ``clkbuf_9_eco_leaf_0``; 12 nets rerouted
(52, 1, 0 violations in three passes) and extracted. The stage's own view:
setup -10.3 to +3.2 ps, hold +6.0 ps.

``9_eco`` (31.0 minutes): no setup repair needed; hold repair at an 8 ps
margin found 34 endpoints and inserted 35 hold buffers; 69 nets rerouted
(41, 4, 7, 0 violations in four passes) and extracted. Flow figures: setup
+3.4 ps (TNS 0), hold +17.8 ps at SS and +7.6 ps at FF, port register spread
85.8 ps at SS and 56.7 ps at FF, decoder pin spread 5.2 ps (the stage's
``Figures`` line).

4. Before and after
================================================================================

The sign-off figures of run 027 (``8_vt``) and run 028 (``9_eco``) are
compared in this table, both from full runs of ``signoff run
signoff/arq_link.toml -j 14 --record``. The flat timing rows come from
``make check-flat-timing`` on sign-off's netlists and parasitics, for run 028
on this run's layouts and for the column before on run 026's (flat timing
was not run on ``8_vt``).

=================================  ======================  ======================
Item                               Before                  Run 028, ``9_eco``
=================================  ======================  ======================
setup, SS                          -12.4 ps, 1 endpoint    +3.4 ps
hold, FF                           +3.5 ps                 +6.7 ps
hold, SS                           +17.8 ps                +17.8 ps
worst register clock slew, TT      64.4 ps                 52.5 ps
port registers from their mean     49.9 ps                 49.3 ps
IR drop, VDD and VSS               1.46% and 1.56%         1.46% and 1.56%
power                              315.39 mW               315.37 mW
placed cells                       37,262                  37,283
verdict                            ``SIGNOFF OPEN``, 27    ``SIGNOFF PASS``, 29
flat setup, func, SS               -58.1 ps, 47 endpoints  -27.9 ps, 98 endpoints
flat hold, func, FF                -2.7 ps, 1 endpoint     +1.2 ps
flat hold, shift, FF               -6.7 ps, 24 endpoints   +1.2 ps
=================================  ======================  ======================

The 21 further cells are the 35 hold buffers, the gate's buffer and the leaf
buffer, less the 16 balance buffers taken out.

5. Sign-off of 9_eco
================================================================================

The full run (``signoff run signoff/arq_link.toml -j 14 --record``, 70
minutes, output in ``build/signoff/arq_link``) ended ``SIGNOFF PASS arq_link:
29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, so the
pending rows ``arq_link:slack`` and ``arq_link:clocks`` are gone. The worst
setup path at SS runs from ``u_control.g_lane[1].u_lane.queue_read[0]`` to
``u_control.u_scoreboard_control.arbitrated_subject[10]`` at +3.4 ps. The
worst path from ``egr_tready`` ends at
``u_control.g_lane[3].u_lane.read_pointer[2]`` with +5.3 ps, and its path into
the clock gate's enable is not among the report's five worst. The worst hold
path at FF is ``dsp_rx2_data[4]`` into ``u_dec2`` at +6.7 ps. Every level is
now signed off: the decoder at run 024, the transmit partition at run 026
and the top here. The status lines are in
``runs/excerpts/028-arq_link-9_eco-signoff.txt``.

Flat timing on the same netlists and parasitics
(``runs/excerpts/028-flat-timing.txt``, build/checks028/flat) still misses
setup at SS in func mode by 27.9 ps on 98 endpoints, all of them the receive
inputs (``dsp_rx*``) into the decoders' commutators (-23.4 to -27.9 ps per
decoder). The path from the port to the decoder pin carries three or four
hold buffers at the top and three inside the decoder:

::

   712.4  712.4   clock network delay (propagated)
   650.0 1362.4 v input external delay
    30.2 1398.0 v hold14582/Y (BUFx2_ASAP7_75t_R)
    28.8 1426.8 v hold5866/Y (BUFx2_ASAP7_75t_R)
    22.6 1449.4 v input95/Y (BUFx2_ASAP7_75t_L)
    31.2 1480.6 v hold5867/Y (BUFx2_ASAP7_75t_R)
    32.9 1513.4 v u_dec2/hold6068/Y (BUFx2_ASAP7_75t_R)
   ...
   622.1 1622.1   clock network delay (propagated)
   -27.9   slack (VIOLATED)

An own probe on ``9_eco`` with the decoders as their timing views (the
flow's loading, sign-off's SDC library) timed ``dsp_rx2_data[28]`` at +21.4
ps of setup at SS, 49.3 ps more than flat. The difference has two parts of
about equal size:

- The reference of the budgets. The top's SDC counts the port delays from
  the register whose clock arrival lies nearest the mean of the level's
  registers. On the top with views that is
  ``u_control.u_ingress.skid_data[43]`` (684.3 ps at SS, as in sign-off's
  effective SDC); on the flat netlist the mean takes in the partitions'
  registers as well and the reference lands at 712.4 ps, so every input
  arrives 28.1 ps later in flat timing.
- The decoder's slow view. Measured from the decoder's clock pin, the flat
  paths need the data at the ``rx_data`` pin 145.8 ps after the clock, and
  the view allows 169.2 ps, 23.4 ps more.

The same inputs keep 14.3 to 15.1 ps of hold at FF flat, but only 6.7 ps in
sign-off, where the decoder is its timing view: the view's hold time at
``rx_data`` at FF (144.6 ps after the decoder's clock pin) is about 8 ps more
than the flat paths need, and its setup at SS is looser than the flat
paths. Taking one hold buffer off each receive bit at the top would give
the flat paths about 30 ps of setup at SS for about 12.5 ps of hold at FF,
which closes flat timing by about 2 ps each way but takes sign-off's hold
on the same inputs to about -6 ps. The receive window therefore closes only
with a budget reference that means the same flat and on views, and with
views that agree with the flat paths, which is the one rebudget that is
still to be made. Hold passes flat at every corner and mode
(+1.2 ps at FF in both modes), and the partitions alone pass flat (decoder
+7.6 and +2.8 ps, transmit +3.7 and +3.2 ps).

6. Own checks on 9_eco
================================================================================

- Floorplan (``scripts/check_floorplan.py`` on ``9_eco.odb``): PASS, 0
  failed, chains balanced 697 to 698 flops at the top.
- SLVT share (``scripts/check_slvt.py``): 3.61% of 37,283 cells (LVT
  10,898, RVT 25,040, SLVT 1,345), limit 28%. The gate's SL variant is not
  SLVT.
- Scan shift (``make check-scan-arq_link`` with ``9_eco`` and the
  partitions' ``7_eco`` and ``9_eco``, build/checks028/scan): 8 chains of
  5,500 to 5,506 flops, 512 bits compared each, 0 mismatches.
- Layout picture ``runs/arq_link-placed.png`` redrawn from ``9_eco``.

7. Hand-off views
================================================================================

``make handoff`` collected the views of the signed-off stages (decoder
``7_eco``, transmit ``9_eco``, top ``9_eco``). The top now has timing views
as well: ``flow/6_2_views.tcl`` writes them at SS, TT and FF, each corner in
a session of its own, on the top's extraction and the partitions' hand-off
views at that corner (make rule ``handoff-arq_link``; here run with make's
environment from ``/var/cache``, 46 to 52 s a corner). Their clock-to-output
on ``dsp_tx0_data[0]`` at the smallest load reads 723.0, 558.7 and 464.0 ps.
The collection holds 33 files of 3 levels and, in ``flat/``, the flat
timing reports of section 5 with the budget table (``make handoff
HANDOFF_FLAT=build/checks028/flat``); scripts/check_views.py passed its 5
checks. Its unit tests now include a missing and a damaged top Liberty view,
a manifest without flat timing and one without the budget table (20 tests
pass), and the collection stops on a missing flat timing folder.

8. Release runs
================================================================================

``signoff run signoff/NAME.toml --release`` ran on every level's final stage
with its own ``--out`` (build/signoff_release): the decoder (``7_eco``) and
the transmit partition (``9_eco``) side by side on 7 threads each, then the
top (``9_eco``) on 14. All three ended ``SIGNOFF PASS``, with 29, 29 and 30
checks passed (the top's release run adds its record check, whose 20 items
compare the figures with runs/signoff.csv). The status lines are in
``runs/excerpts/028-*-release.txt``. ``.ci/run`` passed on a clean clone of
356663c with an empty HOME in 1,697 s, at the lowest priority beside the
top's release run, and on one of dd468bd on the idle machine in 870 s.

9. Not done in this run
================================================================================

- Flat timing misses setup on the receive inputs (section 5), and the one
  rebudget is not made. This is the third layout on which flat timing has
  missed after a fix aimed at it (runs 025, 026, 028). Their pending rows carry this run's figures.
- The partitions were not rebuilt. ``flow/clock_eco.tcl`` acts only where a
  level sets ``eco_gate_push`` or ``eco_branch_leaf_ps``, which only the top
  does, and ``eco_layers_first`` defaults to the earlier order.
- ``9_eco.clock`` and ``9_eco`` ran from ``/var/cache`` scripts with make's
  environment (the same commands as the make rules of ``mk/flow.mk``), not
  through make, so the build folder holds no stamps for them. ``make flow``
  on a clean checkout runs every stage again.
- ``make signoff`` from a clean checkout was not run (about ten hours of
  flow over the three levels).
