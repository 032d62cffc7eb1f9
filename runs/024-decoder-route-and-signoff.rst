================================================================================
024 Decoder route and sign-off, clock split in the ECO, top grid
================================================================================

This run started from run 023's build folder, which the machine kept. The
decoder's detailed route of run 023 had not finished, so it was started
again from its global route, and then from its clock stage once the cause
of its slow route was found (section 2). The figures come from the stage
logs and reports under ``build/<level>/``, from the sign-off runs named
below, and from own analysis scripts run on copies of the databases.

Three detailed routes or ECO sessions side by side took the machine to
46 GB with up to 21 GB of swap in use, and the processor was then mostly
idle while pages came back. Two of them were paused (``SIGSTOP``) in turn
until the third had finished; the stage times below include those pauses
where they say so.

1. Top grid
================================================================================

Run 023's own drop analysis found that the analysis feeds each decoder at
the middle of its M6 supply pins, about 5 um from the nearest M7 pair, and
that more than half of a decoder's drop lay along those pins. The top's M7
straps keep their pitch of 10.8 um, and their offset now puts one VSS and
VDD pair across the decoders' centre line (``flow/2_4_pdn.tcl``, top only).
The top was built again from its grid. Its placement and clock tree came out
the same as in run 023 (the same clock report at 4_1 and the same figures at
4_2), since M7 lies above the placement's blockages.

The same own analysis on the new grid (``analyze_power_grid`` with the
sign-off's bump sites as sources, an assumed 15 mW a decoder, 28 mW for
``u_tx`` and 2 mW a SRAM, M8 and M9 at an assumed 0.40 ohm a square) gave
these worst nodes. They are not sign-off figures; the top's sign-off was not
run in this run.

====  ======================  ======================
Rail  Run 023 grid (mV, %)    Run 024 grid (mV, %)
====  ======================  ======================
VDD   4.90 (0.70%)            3.72 (0.53%)
VSS   5.94 (0.85%)            4.36 (0.62%)
====  ======================  ======================

2. Decoder route
================================================================================

Run 023's decoder route took more than four hours for its first four passes
(15,886, 2,877, 2,110 and 372 violations) and was stopped in its fifth.
Its reports after passes 1 to 3 place the violations at x 60 to 80 um and
y 50 to 70 um: 162 metal spacing, 97 end-of-line keep-out and 66 shorts in
the report after pass 3, on M2 to M5, and most name the root nets of the
trees below the deinterleaver's slot clock gates (``clknet_0_...slot_clk``)
or the gates' own outputs. The global route's congestion report had its
only overflow (one track) in the same place. In the placed database 116 of
the 120 slot gates stand within that 20 x 20 um area, and the tree builder
had given each of their trees' root nets its double-spacing rule (572 nets
with the rule, 556 of them below clock gates).

The decoder's trees below clock gates are now built without that rule
(``gated_tree_ndr 0`` in ``flow/config/lane_decoder_closure.tcl``, applied in
``flow/4_1_cts.tcl``). The rule is a property of the nets only: the clock
stage's report, the repair and the decoder's timing views came out byte for
byte as in run 023, so the top did not need a new build. On the same
placement the global route and the detailed route read:

==========================  ====================  ====================
Figure                      Run 023               Run 024
==========================  ====================  ====================
global route usage          30.65%, one-track     29.29%, no overflow
                            overflow at (66-78,   report
                            55-68) um
wire length (global)        433,445 um            420,867 um
setup at global route       -32.9 ps              -5.2 ps
hold at FF, global route    -73.2 ps              -2.6 ps
register spread, SS         141.0 ps              61.3 ps
route passes (violations)   15,886 / 2,877 /      11,593 / 1,515 /
                            2,110 / 372 / ...     1,029 / 31 / 1 / 1 / 0
route time                  stopped after more    40.8 minutes, clean
                            than 4 hours
==========================  ====================  ====================

The global-route figures are the flow's own (``reports/5_1_grt``); they
estimate the clock wires from the global route, where the double-spaced
root nets had taken detours.

3. Clock split in the ECO
================================================================================

After run 023's route the transmit partition's clock pins reached up to
119.9 ps of slew at SS (101.6 ps at TT against 60 ps). A leaf net of that
partition (``clkbuf_leaf_226_clk_regs``) ran 50 um of its 70 um on M3: the
global router keeps only the tree's root nets on the clock layers, and the
tree builder estimates every clock wire on M5. The ECO stage now splits
clock nets whose slowest load pin exceeds 62 ps at SS (about 53 ps at TT),
routes the split nets and extracts them in a session of its own, and only
then repairs timing (``flow/clock_split.tcl``, ``flow/extract.tcl``,
``flow/7_eco.tcl``).

Two forms were run on the transmit partition's routed layout:

=================================  ==================  ==================
Figure (flow's own, after ECO)     leaves only         every level, buffer
                                                       moved (committed)
=================================  ==================  ==================
nets split                         35                  41
setup, SS                          -38.3 ps            -38.2 ps
TNS                                -71.1 ps            -52.5 ps
hold, FF                           -0.3 ps             -2.7 ps
worst clock pin slew, SS           80.0 ps             114.2 ps
=================================  ==================  ==================

The second form, which also splits the BUFx12f nets above the leaves and
moves each split buffer to the centre of the half it keeps, read -100.3 ps
of setup and -33.9 ps of hold after its split was routed and extracted; the
repair then added 952 hold buffers, and its worst clock pin lies on a leaf
whose sinks still span 40 um. Neither form brings the transmit partition
within 60 ps at TT. The cause lies in the tree itself (leaves of up to 40
sinks and 40 um, sized on M5 wires), which a split after the route does not
undo; the tree was not built again in this run. The committed form is the
second, since the decoder's signed-off ECO ran with it (9 nets split there,
hold after the split -31.0 ps, 372 hold buffers, clean in four passes).

Four trial clock stages on copies of the transmit partition's placed
database (``flow/4_1_cts.tcl`` with changed settings, outside the build
folder) were judged by an own estimate that puts every clock wire on M3
(``set_wire_rc -clock -layer M3``, placement parasitics). On run 023's tree
that estimate read 123.1 ps at the worst clock pin at SS, against 119.9 ps
after the route, so it ranks trees well enough for a first choice; none of
these trees was routed.

==========================  ==========  ============  =========  ===========
Leaves (sinks, um), wires   Worst (ps)  Pins over 62  Spread SS  Clock cells
                                        ps            (ps)
==========================  ==========  ============  =========  ===========
20, 40, M5 (run 023)        123.1       627           86.6       802
12, 40, M5                  110.0       288           86.5       1,201
20, 40, M3 while built      123.1       627           81.6       901
10, 25, M5                  84.6        168           107.9      1,426
==========================  ==========  ============  =========  ===========

The worst pins in every trial sit on leaves that carry more sinks than
their cluster size (41 on ``clkbuf_leaf_18`` with 20, 27 with 10): the flow
joins the gates that drive their registers directly, and the SRAMs, to the
nearest leaf after the tree is built, and nothing bounds how many join one
leaf. Estimating the wires on M3 while the tree is built changed only the
upper levels. A next tree therefore needs both smaller leaves and a bound on
what joins a leaf.

4. Decoder ECO and sign-off
================================================================================

The decoder's extracted route (6_final) read -26.6 ps of setup (TNS
-364.6 ps) and -11.2 ps of hold at FF. Its ECO split 9 clock nets, inserted
one slew buffer and 372 hold buffers, swapped 48 cells' threshold voltage
and rerouted 826 nets (221, 24, 20 and 0 violations); the flow's report then
read -2.4 ps of setup on one endpoint and +2.8 ps of hold at FF. The ECO is
now the decoder's final stage (``FINAL_STAGE_lane_decoder``, and the stage
in ``signoff/lane_decoder.toml``).

A sign-off run of slack, clocks and electrical alone found each of them
passing, with nothing failing under their pending rows, so those rows were
removed. The full run (``signoff run signoff/lane_decoder.toml --record``)
then ended::

    SIGNOFF PASS lane_decoder: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.007637 hold_slack_ns=0.002807
    wire_length_um=3.3185e+05 power_mw=43.203

5. Transmit sign-off
================================================================================

The full run on the second form's ECO (``signoff run
signoff/tx_engine.toml --record``) ended::

    SIGNOFF OPEN tx_engine (not signed off): 25 passed; open: slack, clocks,
    electrical
    fail setup/func/SS: -0.038181 ns ... u_lane0.u_encoder.symbols_q[26] to
    u_lane0.u_encoder.remainder[110]; 5 of 23208 endpoints miss
    fail hold/func/FF: -0.002654 ns ... u_lane3.u_interleaver.ring_data[45]
    to u_lane3.u_bank2.u_sram.u_macro/wd_in[45]; 4 of 23208 endpoints miss
    fail slew/func/TT: 98.354 ps (at most 60) ... 28 of 10885 pins over
    slew/func/SS: 1 pins over; worst _60521_/A1 0.3204 ns (at most 0.32)

Against run 023's run on the unsplit ECO: the clock pins over the limit
fell from 214 (up to 101.6 ps) to 28, the lane outputs now meet their
output budget (-6.7 ps on 4 ports in run 023), and hold at FF went from
+2.2 to -2.7 ps. Drop read 0.62% on VDD and 0.57% on VSS, and routing, drc
and lvs pass.

The decoder's full run read 0.54% on VDD and 0.50% on VSS.

A second ECO round on a copy of the transmit partition's ECO database,
outside the flow (``flow/7_eco.tcl`` with no clock split, its 7_eco as
input), resized 4 cells, added 48 hold buffers and rerouted 108 nets; the
flow's report then read -26.4 ps of setup on one endpoint and -6.3 ps of
hold at FF, against -38.2 and -2.7 ps before it. It is not a stage of the
flow and was not signed off.

6. Top route
================================================================================

The top's global route had no overflow (6.31% of all tracks, 489,584 um)
and read -55.7 ps of setup and +0.5 ps of hold at FF on the partitions'
clock-stage views (run 023: -54.1 and +0.6 ps). Its detailed route ran
beside the two ECOs, was paused for memory for about 35 minutes, and took
2 hours 55 minutes in all (8,115, 561, 227, 37 and 3 violations in its first
passes). It ended after the router's last pass with 2 shorts, both on M6 at
``u_dec2``'s west edge, the core's edge (x 2.160 um): net ``net110`` at y
190.91 um, the same net as run 023's one short, and ``net76`` at y 192.70 um.
Each is a wire to a decoder pin on M4 at the block's edge that the router
brought down from M6 against the partition's obstruction. The short is now
seen in two runs, so it is taken as a fault of the floorplan (decoder pins
on the core's edge, with no room west of them), not of one route.

After extraction (6_final, the flow's own report on the partitions'
clock-stage views) the top read:

===========================  ==============  ==============
Figure                       Run 023         Run 024
===========================  ==============  ==============
setup, SS                    -65.3 ps        -52.5 ps
TNS                          -455.3 ps       -311.9 ps
hold, SS / FF                -13.9 / -26.6   -9.7 / -22.9
top registers, SS            597 to 866 ps   601 to 863 ps
decoder pins apart, SS / FF  4.6 / 3.8 ps    5.0 / 4.1 ps
partition pins vs target,    +4..+19 /       +4..+21 /
SS / FF                      +40..+47 ps     +42..+49 ps
route shorts                 1               2
===========================  ==============  ==============

The worst path is again ``egr_tready`` into
``u_control.g_lane[2].u_lane.read_pointer[1]``.

7. Own checks on the partitions' ECO databases
================================================================================

``scripts/check_floorplan.py`` and ``scripts/check_slvt.py`` on each
partition's 7_eco database, and ``make check-scan-lane_decoder
check-scan-tx_engine CHECKS_STAGE=7_eco``:

- floorplan checks: ``PASS check_floorplan lane_decoder: 0 failed``, the
  same for ``tx_engine``;
- SLVT share: 2.49% of cells (decoder) and 4.06% (transmit), limit 28%;
- scan shift: every chain of both partitions, 512 bits compared each, 0
  mismatches (``PASS scan shift lane_decoder``, ``PASS scan shift
  tx_engine``).

8. Not done in this run
================================================================================

- The top's ECO on the new hand-off views and its full sign-off; the top's
  pending rows keep run 022's figures.
- Flat timing across the levels and the one rebudget of the port budgets.
- A clock tree of the transmit partition built to a slew target on its real
  leaf wires.
